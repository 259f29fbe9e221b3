# The top after the kit-update ECO, on the updated kit (make eco-kit-top), with the slice after its own
include = ["signoff/mxq.limits.toml", "signoff/mxq.design.toml"]

[vars]
slice_views = "build/mxq_slice/results/asap7/mxq_slice/kit"
slice_gds = "build/mxq_slice/results/asap7/mxq_slice/kit/6_final.gds"
slice_report = "build/signoff/mxq_slice_eco/report.json"

[files]
synth = "build/mxq/results/asap7/mxq/base/1_2_yosys.v"
odb = "build/mxq/results/asap7/mxq/kit/6_final.odb"
gds = "build/mxq/results/asap7/mxq/kit/6_final.gds"

# The ports, pins, outline and the layers above the top's signal range stay as frozen: M8 and M9
# carry only the grid, and V7 joins it to M7. Logic and placement are not held, since they count the
# replacements of the banned cells, and the ECO's own check holds the changes beyond them to 5%.
[frozen]
start = "build/mxq/results/asap7/mxq/kit/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The updated kit: its Liberty, with the banned cells dont_use, and its extraction rules with the
# raised wire capacitance, as for the slice's ECO.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/kit/asap7/rcx_patterns.rules"

# The ECO's own target: setup with room for the updated kit's later releases. Hold keeps the
# specification's bar.
[[goal]]
figure = "setup_slack_ns"
min = 0.015
