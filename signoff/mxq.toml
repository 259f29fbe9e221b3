include = "signoff/mxq.limits.toml"
design = "design.json"
patience = 4

# CI points the slice's views at those of its placed database (-D slice_views=build/ci_views)
[vars]
slice_views = "build/mxq_slice/results/asap7/mxq_slice/base"

[files]
synth = "build/mxq/results/asap7/mxq/base/1_2_yosys.v"
odb = "build/mxq/results/asap7/mxq/base/6_final.odb"
gds = "build/mxq/results/asap7/mxq/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the hardened partition, from its own routed run
[[macro]]
name = "mxq_slice"
lef = "$slice_views/mxq_slice.lef"
gds = "build/mxq_slice/results/asap7/mxq_slice/base/6_final.gds"
lib = { slow = "$slice_views/mxq_slice_slow.lib", typical = "$slice_views/mxq_slice_typical.lib", fast = "$slice_views/mxq_slice_fast.lib" }
report = "build/signoff/mxq_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mxq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxq.shift.sdc"]

# chip bumps at 50 um per rail, each on its nearest M9 strap (written by signoff/scripts/bump_sources.py)
[power]
sources.VDD = [
  ["M9", 4.800, 25.000],
  ["M9", 4.800, 75.000],
  ["M9", 4.800, 125.000],
  ["M9", 4.800, 175.000],
  ["M9", 69.600, 25.000],
  ["M9", 69.600, 75.000],
  ["M9", 69.600, 125.000],
  ["M9", 69.600, 175.000],
  ["M9", 112.800, 25.000],
  ["M9", 112.800, 75.000],
  ["M9", 112.800, 125.000],
  ["M9", 112.800, 175.000],
  ["M9", 156.000, 25.000],
  ["M9", 156.000, 75.000],
  ["M9", 156.000, 125.000],
  ["M9", 156.000, 175.000],
  ["M9", 220.800, 25.000],
  ["M9", 220.800, 75.000],
  ["M9", 220.800, 125.000],
  ["M9", 220.800, 175.000],
  ["M9", 264.000, 25.000],
  ["M9", 264.000, 75.000],
  ["M9", 264.000, 125.000],
  ["M9", 264.000, 175.000],
  ["M9", 307.200, 25.000],
  ["M9", 307.200, 75.000],
  ["M9", 307.200, 125.000],
  ["M9", 307.200, 175.000],
  ["M9", 372.000, 25.000],
  ["M9", 372.000, 75.000],
  ["M9", 372.000, 125.000],
  ["M9", 372.000, 175.000],
  ["M9", 415.200, 25.000],
  ["M9", 415.200, 75.000],
  ["M9", 415.200, 125.000],
  ["M9", 415.200, 175.000],
  ["M9", 458.400, 25.000],
  ["M9", 458.400, 75.000],
  ["M9", 458.400, 125.000],
  ["M9", 458.400, 175.000],
  ["M9", 523.200, 25.000],
  ["M9", 523.200, 75.000],
  ["M9", 523.200, 125.000],
  ["M9", 523.200, 175.000],
]
sources.VSS = [
  ["M9", 28.800, 25.000],
  ["M9", 28.800, 75.000],
  ["M9", 28.800, 125.000],
  ["M9", 28.800, 175.000],
  ["M9", 93.600, 25.000],
  ["M9", 93.600, 75.000],
  ["M9", 93.600, 125.000],
  ["M9", 93.600, 175.000],
  ["M9", 136.800, 25.000],
  ["M9", 136.800, 75.000],
  ["M9", 136.800, 125.000],
  ["M9", 136.800, 175.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 75.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 175.000],
  ["M9", 244.800, 25.000],
  ["M9", 244.800, 75.000],
  ["M9", 244.800, 125.000],
  ["M9", 244.800, 175.000],
  ["M9", 288.000, 25.000],
  ["M9", 288.000, 75.000],
  ["M9", 288.000, 125.000],
  ["M9", 288.000, 175.000],
  ["M9", 331.200, 25.000],
  ["M9", 331.200, 75.000],
  ["M9", 331.200, 125.000],
  ["M9", 331.200, 175.000],
  ["M9", 396.000, 25.000],
  ["M9", 396.000, 75.000],
  ["M9", 396.000, 125.000],
  ["M9", 396.000, 175.000],
  ["M9", 439.200, 25.000],
  ["M9", 439.200, 75.000],
  ["M9", 439.200, 125.000],
  ["M9", 439.200, 175.000],
  ["M9", 482.400, 25.000],
  ["M9", 482.400, 75.000],
  ["M9", 482.400, 125.000],
  ["M9", 482.400, 175.000],
  ["M9", 525.600, 25.000],
  ["M9", 525.600, 75.000],
  ["M9", 525.600, 125.000],
  ["M9", 525.600, 175.000],
]
