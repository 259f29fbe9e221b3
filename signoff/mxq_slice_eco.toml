# The slice after the kit-update ECO, on the updated kit (make eco-kit-slice)
include = ["signoff/mxq_slice.limits.toml", "signoff/mxq_slice.design.toml"]

[files]
synth = "build/mxq_slice/results/asap7/mxq_slice/base/1_2_yosys.v"
odb = "build/mxq_slice/results/asap7/mxq_slice/kit/6_final.odb"
gds = "build/mxq_slice/results/asap7/mxq_slice/kit/6_final.gds"

# The ports, pins and outline stay as frozen. Logic and placement are not held, since they count the
# replacements of the banned cells, and the ECO's own check holds the changes beyond them to 5%.
# No layer is held either: the slice's grid lies on M1, M2, M5 and M6, where its signals also run,
# so the first wire of a new cell would fail it, and M7 to M9 carry nothing. The ECO's own check
# compares each supply net's special wires and vias with the frozen database's.
[frozen]
start = "build/mxq_slice/results/asap7/mxq_slice/kit/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The updated kit: its Liberty, with the banned cells dont_use, and its extraction rules with the
# raised wire capacitance. The Liberty files are those of the platform's dates and of the LVT, RVT
# and SLVT flavours, since the FF folder also holds a later view of the RVT SIMPLE cells that would
# define them twice.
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

# The ECO's own targets: setup with room for the top's flat timing, and hold with the 4 to 6 ps that
# flat timing takes inside the slice.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.006
