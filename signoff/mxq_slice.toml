include = ["signoff/mxq_slice.limits.toml", "signoff/mxq_slice.design.toml"]

[files]
synth = "build/mxq_slice/results/asap7/mxq_slice/base/1_2_yosys.v"
odb = "build/mxq_slice/results/asap7/mxq_slice/base/6_final.odb"
gds = "build/mxq_slice/results/asap7/mxq_slice/base/6_final.gds"
