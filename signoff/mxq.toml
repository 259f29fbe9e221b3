include = ["signoff/mxq.limits.toml", "signoff/mxq.design.toml"]

# CI points the slice's views at those of its placed database (-D slice_views=build/ci_views)
[vars]
slice_views = "build/mxq_slice/results/asap7/mxq_slice/base/views"
slice_gds = "build/mxq_slice/results/asap7/mxq_slice/base/6_final.gds"
slice_report = "build/signoff/mxq_slice/report.json"

[files]
synth = "build/mxq/results/asap7/mxq/base/1_2_yosys.v"
odb = "build/mxq/results/asap7/mxq/base/6_final.odb"
gds = "build/mxq/results/asap7/mxq/base/6_final.gds"
