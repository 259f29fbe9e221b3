# The top's design, macros, modes, supplies, inserted scan and crossings, shared by its sign-off
# before and after the kit-update ECO
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the hardened partition, from its own routed run (the including file names its views, GDS and
# sign-off report)
[[macro]]
name = "mxq_slice"
lef = "$slice_views/mxq_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/mxq_slice_slow.lib", typical = "$slice_views/mxq_slice_typical.lib", fast = "$slice_views/mxq_slice_fast.lib" }
report = "$slice_report"

[[mode]]
name = "func"
sdc = ["constraints/mxq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxq.shift.sdc"]

# chip bumps at 50 um per rail, each a 16 um pad feeding the M9 straps of its net beneath it
# (written by signoff/scripts/bump_sources.py)
[power]
sources.VDD = [
  ["M9", 6.400, 17.800],
  ["M9", 6.400, 21.400],
  ["M9", 6.400, 25.000],
  ["M9", 6.400, 28.600],
  ["M9", 6.400, 32.200],
  ["M9", 11.800, 17.800],
  ["M9", 11.800, 21.400],
  ["M9", 11.800, 25.000],
  ["M9", 11.800, 28.600],
  ["M9", 11.800, 32.200],
  ["M9", 17.200, 17.800],
  ["M9", 17.200, 21.400],
  ["M9", 17.200, 25.000],
  ["M9", 17.200, 28.600],
  ["M9", 17.200, 32.200],
  ["M9", 6.400, 67.800],
  ["M9", 6.400, 71.400],
  ["M9", 6.400, 75.000],
  ["M9", 6.400, 78.600],
  ["M9", 6.400, 82.200],
  ["M9", 11.800, 67.800],
  ["M9", 11.800, 71.400],
  ["M9", 11.800, 75.000],
  ["M9", 11.800, 78.600],
  ["M9", 11.800, 82.200],
  ["M9", 17.200, 67.800],
  ["M9", 17.200, 71.400],
  ["M9", 17.200, 75.000],
  ["M9", 17.200, 78.600],
  ["M9", 17.200, 82.200],
  ["M9", 6.400, 117.800],
  ["M9", 6.400, 121.400],
  ["M9", 6.400, 125.000],
  ["M9", 6.400, 128.600],
  ["M9", 6.400, 132.200],
  ["M9", 11.800, 117.800],
  ["M9", 11.800, 121.400],
  ["M9", 11.800, 125.000],
  ["M9", 11.800, 128.600],
  ["M9", 11.800, 132.200],
  ["M9", 17.200, 117.800],
  ["M9", 17.200, 121.400],
  ["M9", 17.200, 125.000],
  ["M9", 17.200, 128.600],
  ["M9", 17.200, 132.200],
  ["M9", 6.400, 167.800],
  ["M9", 6.400, 171.400],
  ["M9", 6.400, 175.000],
  ["M9", 6.400, 178.600],
  ["M9", 11.800, 167.800],
  ["M9", 11.800, 171.400],
  ["M9", 11.800, 175.000],
  ["M9", 11.800, 178.600],
  ["M9", 17.200, 167.800],
  ["M9", 17.200, 171.400],
  ["M9", 17.200, 175.000],
  ["M9", 17.200, 178.600],
  ["M9", 60.400, 17.800],
  ["M9", 60.400, 21.400],
  ["M9", 60.400, 25.000],
  ["M9", 60.400, 28.600],
  ["M9", 60.400, 32.200],
  ["M9", 65.800, 17.800],
  ["M9", 65.800, 21.400],
  ["M9", 65.800, 25.000],
  ["M9", 65.800, 28.600],
  ["M9", 65.800, 32.200],
  ["M9", 60.400, 67.800],
  ["M9", 60.400, 71.400],
  ["M9", 60.400, 75.000],
  ["M9", 60.400, 78.600],
  ["M9", 60.400, 82.200],
  ["M9", 65.800, 67.800],
  ["M9", 65.800, 71.400],
  ["M9", 65.800, 75.000],
  ["M9", 65.800, 78.600],
  ["M9", 65.800, 82.200],
  ["M9", 60.400, 117.800],
  ["M9", 60.400, 121.400],
  ["M9", 60.400, 125.000],
  ["M9", 60.400, 128.600],
  ["M9", 60.400, 132.200],
  ["M9", 65.800, 117.800],
  ["M9", 65.800, 121.400],
  ["M9", 65.800, 125.000],
  ["M9", 65.800, 128.600],
  ["M9", 65.800, 132.200],
  ["M9", 60.400, 167.800],
  ["M9", 60.400, 171.400],
  ["M9", 60.400, 175.000],
  ["M9", 60.400, 178.600],
  ["M9", 65.800, 167.800],
  ["M9", 65.800, 171.400],
  ["M9", 65.800, 175.000],
  ["M9", 65.800, 178.600],
  ["M9", 109.000, 17.800],
  ["M9", 109.000, 21.400],
  ["M9", 109.000, 25.000],
  ["M9", 109.000, 28.600],
  ["M9", 109.000, 32.200],
  ["M9", 114.400, 17.800],
  ["M9", 114.400, 21.400],
  ["M9", 114.400, 25.000],
  ["M9", 114.400, 28.600],
  ["M9", 114.400, 32.200],
  ["M9", 109.000, 67.800],
  ["M9", 109.000, 71.400],
  ["M9", 109.000, 75.000],
  ["M9", 109.000, 78.600],
  ["M9", 109.000, 82.200],
  ["M9", 114.400, 67.800],
  ["M9", 114.400, 71.400],
  ["M9", 114.400, 75.000],
  ["M9", 114.400, 78.600],
  ["M9", 114.400, 82.200],
  ["M9", 109.000, 117.800],
  ["M9", 109.000, 121.400],
  ["M9", 109.000, 125.000],
  ["M9", 109.000, 128.600],
  ["M9", 109.000, 132.200],
  ["M9", 114.400, 117.800],
  ["M9", 114.400, 121.400],
  ["M9", 114.400, 125.000],
  ["M9", 114.400, 128.600],
  ["M9", 114.400, 132.200],
  ["M9", 109.000, 167.800],
  ["M9", 109.000, 171.400],
  ["M9", 109.000, 175.000],
  ["M9", 109.000, 178.600],
  ["M9", 114.400, 167.800],
  ["M9", 114.400, 171.400],
  ["M9", 114.400, 175.000],
  ["M9", 114.400, 178.600],
  ["M9", 157.600, 17.800],
  ["M9", 157.600, 21.400],
  ["M9", 157.600, 25.000],
  ["M9", 157.600, 28.600],
  ["M9", 157.600, 32.200],
  ["M9", 163.000, 17.800],
  ["M9", 163.000, 21.400],
  ["M9", 163.000, 25.000],
  ["M9", 163.000, 28.600],
  ["M9", 163.000, 32.200],
  ["M9", 168.400, 17.800],
  ["M9", 168.400, 21.400],
  ["M9", 168.400, 25.000],
  ["M9", 168.400, 28.600],
  ["M9", 168.400, 32.200],
  ["M9", 157.600, 67.800],
  ["M9", 157.600, 71.400],
  ["M9", 157.600, 75.000],
  ["M9", 157.600, 78.600],
  ["M9", 157.600, 82.200],
  ["M9", 163.000, 67.800],
  ["M9", 163.000, 71.400],
  ["M9", 163.000, 75.000],
  ["M9", 163.000, 78.600],
  ["M9", 163.000, 82.200],
  ["M9", 168.400, 67.800],
  ["M9", 168.400, 71.400],
  ["M9", 168.400, 75.000],
  ["M9", 168.400, 78.600],
  ["M9", 168.400, 82.200],
  ["M9", 157.600, 117.800],
  ["M9", 157.600, 121.400],
  ["M9", 157.600, 125.000],
  ["M9", 157.600, 128.600],
  ["M9", 157.600, 132.200],
  ["M9", 163.000, 117.800],
  ["M9", 163.000, 121.400],
  ["M9", 163.000, 125.000],
  ["M9", 163.000, 128.600],
  ["M9", 163.000, 132.200],
  ["M9", 168.400, 117.800],
  ["M9", 168.400, 121.400],
  ["M9", 168.400, 125.000],
  ["M9", 168.400, 128.600],
  ["M9", 168.400, 132.200],
  ["M9", 157.600, 167.800],
  ["M9", 157.600, 171.400],
  ["M9", 157.600, 175.000],
  ["M9", 157.600, 178.600],
  ["M9", 163.000, 167.800],
  ["M9", 163.000, 171.400],
  ["M9", 163.000, 175.000],
  ["M9", 163.000, 178.600],
  ["M9", 168.400, 167.800],
  ["M9", 168.400, 171.400],
  ["M9", 168.400, 175.000],
  ["M9", 168.400, 178.600],
  ["M9", 206.200, 17.800],
  ["M9", 206.200, 21.400],
  ["M9", 206.200, 25.000],
  ["M9", 206.200, 28.600],
  ["M9", 206.200, 32.200],
  ["M9", 211.600, 17.800],
  ["M9", 211.600, 21.400],
  ["M9", 211.600, 25.000],
  ["M9", 211.600, 28.600],
  ["M9", 211.600, 32.200],
  ["M9", 217.000, 17.800],
  ["M9", 217.000, 21.400],
  ["M9", 217.000, 25.000],
  ["M9", 217.000, 28.600],
  ["M9", 217.000, 32.200],
  ["M9", 206.200, 67.800],
  ["M9", 206.200, 71.400],
  ["M9", 206.200, 75.000],
  ["M9", 206.200, 78.600],
  ["M9", 206.200, 82.200],
  ["M9", 211.600, 67.800],
  ["M9", 211.600, 71.400],
  ["M9", 211.600, 75.000],
  ["M9", 211.600, 78.600],
  ["M9", 211.600, 82.200],
  ["M9", 217.000, 67.800],
  ["M9", 217.000, 71.400],
  ["M9", 217.000, 75.000],
  ["M9", 217.000, 78.600],
  ["M9", 217.000, 82.200],
  ["M9", 206.200, 117.800],
  ["M9", 206.200, 121.400],
  ["M9", 206.200, 125.000],
  ["M9", 206.200, 128.600],
  ["M9", 206.200, 132.200],
  ["M9", 211.600, 117.800],
  ["M9", 211.600, 121.400],
  ["M9", 211.600, 125.000],
  ["M9", 211.600, 128.600],
  ["M9", 211.600, 132.200],
  ["M9", 217.000, 117.800],
  ["M9", 217.000, 121.400],
  ["M9", 217.000, 125.000],
  ["M9", 217.000, 128.600],
  ["M9", 217.000, 132.200],
  ["M9", 206.200, 167.800],
  ["M9", 206.200, 171.400],
  ["M9", 206.200, 175.000],
  ["M9", 206.200, 178.600],
  ["M9", 211.600, 167.800],
  ["M9", 211.600, 171.400],
  ["M9", 211.600, 175.000],
  ["M9", 211.600, 178.600],
  ["M9", 217.000, 167.800],
  ["M9", 217.000, 171.400],
  ["M9", 217.000, 175.000],
  ["M9", 217.000, 178.600],
  ["M9", 260.200, 17.800],
  ["M9", 260.200, 21.400],
  ["M9", 260.200, 25.000],
  ["M9", 260.200, 28.600],
  ["M9", 260.200, 32.200],
  ["M9", 265.600, 17.800],
  ["M9", 265.600, 21.400],
  ["M9", 265.600, 25.000],
  ["M9", 265.600, 28.600],
  ["M9", 265.600, 32.200],
  ["M9", 260.200, 67.800],
  ["M9", 260.200, 71.400],
  ["M9", 260.200, 75.000],
  ["M9", 260.200, 78.600],
  ["M9", 260.200, 82.200],
  ["M9", 265.600, 67.800],
  ["M9", 265.600, 71.400],
  ["M9", 265.600, 75.000],
  ["M9", 265.600, 78.600],
  ["M9", 265.600, 82.200],
  ["M9", 260.200, 117.800],
  ["M9", 260.200, 121.400],
  ["M9", 260.200, 125.000],
  ["M9", 260.200, 128.600],
  ["M9", 260.200, 132.200],
  ["M9", 265.600, 117.800],
  ["M9", 265.600, 121.400],
  ["M9", 265.600, 125.000],
  ["M9", 265.600, 128.600],
  ["M9", 265.600, 132.200],
  ["M9", 260.200, 167.800],
  ["M9", 260.200, 171.400],
  ["M9", 260.200, 175.000],
  ["M9", 260.200, 178.600],
  ["M9", 265.600, 167.800],
  ["M9", 265.600, 171.400],
  ["M9", 265.600, 175.000],
  ["M9", 265.600, 178.600],
  ["M9", 308.800, 17.800],
  ["M9", 308.800, 21.400],
  ["M9", 308.800, 25.000],
  ["M9", 308.800, 28.600],
  ["M9", 308.800, 32.200],
  ["M9", 314.200, 17.800],
  ["M9", 314.200, 21.400],
  ["M9", 314.200, 25.000],
  ["M9", 314.200, 28.600],
  ["M9", 314.200, 32.200],
  ["M9", 319.600, 17.800],
  ["M9", 319.600, 21.400],
  ["M9", 319.600, 25.000],
  ["M9", 319.600, 28.600],
  ["M9", 319.600, 32.200],
  ["M9", 308.800, 67.800],
  ["M9", 308.800, 71.400],
  ["M9", 308.800, 75.000],
  ["M9", 308.800, 78.600],
  ["M9", 308.800, 82.200],
  ["M9", 314.200, 67.800],
  ["M9", 314.200, 71.400],
  ["M9", 314.200, 75.000],
  ["M9", 314.200, 78.600],
  ["M9", 314.200, 82.200],
  ["M9", 319.600, 67.800],
  ["M9", 319.600, 71.400],
  ["M9", 319.600, 75.000],
  ["M9", 319.600, 78.600],
  ["M9", 319.600, 82.200],
  ["M9", 308.800, 117.800],
  ["M9", 308.800, 121.400],
  ["M9", 308.800, 125.000],
  ["M9", 308.800, 128.600],
  ["M9", 308.800, 132.200],
  ["M9", 314.200, 117.800],
  ["M9", 314.200, 121.400],
  ["M9", 314.200, 125.000],
  ["M9", 314.200, 128.600],
  ["M9", 314.200, 132.200],
  ["M9", 319.600, 117.800],
  ["M9", 319.600, 121.400],
  ["M9", 319.600, 125.000],
  ["M9", 319.600, 128.600],
  ["M9", 319.600, 132.200],
  ["M9", 308.800, 167.800],
  ["M9", 308.800, 171.400],
  ["M9", 308.800, 175.000],
  ["M9", 308.800, 178.600],
  ["M9", 314.200, 167.800],
  ["M9", 314.200, 171.400],
  ["M9", 314.200, 175.000],
  ["M9", 314.200, 178.600],
  ["M9", 319.600, 167.800],
  ["M9", 319.600, 171.400],
  ["M9", 319.600, 175.000],
  ["M9", 319.600, 178.600],
  ["M9", 357.400, 17.800],
  ["M9", 357.400, 21.400],
  ["M9", 357.400, 25.000],
  ["M9", 357.400, 28.600],
  ["M9", 357.400, 32.200],
  ["M9", 362.800, 17.800],
  ["M9", 362.800, 21.400],
  ["M9", 362.800, 25.000],
  ["M9", 362.800, 28.600],
  ["M9", 362.800, 32.200],
  ["M9", 368.200, 17.800],
  ["M9", 368.200, 21.400],
  ["M9", 368.200, 25.000],
  ["M9", 368.200, 28.600],
  ["M9", 368.200, 32.200],
  ["M9", 357.400, 67.800],
  ["M9", 357.400, 71.400],
  ["M9", 357.400, 75.000],
  ["M9", 357.400, 78.600],
  ["M9", 357.400, 82.200],
  ["M9", 362.800, 67.800],
  ["M9", 362.800, 71.400],
  ["M9", 362.800, 75.000],
  ["M9", 362.800, 78.600],
  ["M9", 362.800, 82.200],
  ["M9", 368.200, 67.800],
  ["M9", 368.200, 71.400],
  ["M9", 368.200, 75.000],
  ["M9", 368.200, 78.600],
  ["M9", 368.200, 82.200],
  ["M9", 357.400, 117.800],
  ["M9", 357.400, 121.400],
  ["M9", 357.400, 125.000],
  ["M9", 357.400, 128.600],
  ["M9", 357.400, 132.200],
  ["M9", 362.800, 117.800],
  ["M9", 362.800, 121.400],
  ["M9", 362.800, 125.000],
  ["M9", 362.800, 128.600],
  ["M9", 362.800, 132.200],
  ["M9", 368.200, 117.800],
  ["M9", 368.200, 121.400],
  ["M9", 368.200, 125.000],
  ["M9", 368.200, 128.600],
  ["M9", 368.200, 132.200],
  ["M9", 357.400, 167.800],
  ["M9", 357.400, 171.400],
  ["M9", 357.400, 175.000],
  ["M9", 357.400, 178.600],
  ["M9", 362.800, 167.800],
  ["M9", 362.800, 171.400],
  ["M9", 362.800, 175.000],
  ["M9", 362.800, 178.600],
  ["M9", 368.200, 167.800],
  ["M9", 368.200, 171.400],
  ["M9", 368.200, 175.000],
  ["M9", 368.200, 178.600],
  ["M9", 406.000, 17.800],
  ["M9", 406.000, 21.400],
  ["M9", 406.000, 25.000],
  ["M9", 406.000, 28.600],
  ["M9", 406.000, 32.200],
  ["M9", 411.400, 17.800],
  ["M9", 411.400, 21.400],
  ["M9", 411.400, 25.000],
  ["M9", 411.400, 28.600],
  ["M9", 411.400, 32.200],
  ["M9", 416.800, 17.800],
  ["M9", 416.800, 21.400],
  ["M9", 416.800, 25.000],
  ["M9", 416.800, 28.600],
  ["M9", 416.800, 32.200],
  ["M9", 406.000, 67.800],
  ["M9", 406.000, 71.400],
  ["M9", 406.000, 75.000],
  ["M9", 406.000, 78.600],
  ["M9", 406.000, 82.200],
  ["M9", 411.400, 67.800],
  ["M9", 411.400, 71.400],
  ["M9", 411.400, 75.000],
  ["M9", 411.400, 78.600],
  ["M9", 411.400, 82.200],
  ["M9", 416.800, 67.800],
  ["M9", 416.800, 71.400],
  ["M9", 416.800, 75.000],
  ["M9", 416.800, 78.600],
  ["M9", 416.800, 82.200],
  ["M9", 406.000, 117.800],
  ["M9", 406.000, 121.400],
  ["M9", 406.000, 125.000],
  ["M9", 406.000, 128.600],
  ["M9", 406.000, 132.200],
  ["M9", 411.400, 117.800],
  ["M9", 411.400, 121.400],
  ["M9", 411.400, 125.000],
  ["M9", 411.400, 128.600],
  ["M9", 411.400, 132.200],
  ["M9", 416.800, 117.800],
  ["M9", 416.800, 121.400],
  ["M9", 416.800, 125.000],
  ["M9", 416.800, 128.600],
  ["M9", 416.800, 132.200],
  ["M9", 406.000, 167.800],
  ["M9", 406.000, 171.400],
  ["M9", 406.000, 175.000],
  ["M9", 406.000, 178.600],
  ["M9", 411.400, 167.800],
  ["M9", 411.400, 171.400],
  ["M9", 411.400, 175.000],
  ["M9", 411.400, 178.600],
  ["M9", 416.800, 167.800],
  ["M9", 416.800, 171.400],
  ["M9", 416.800, 175.000],
  ["M9", 416.800, 178.600],
  ["M9", 460.000, 17.800],
  ["M9", 460.000, 21.400],
  ["M9", 460.000, 25.000],
  ["M9", 460.000, 28.600],
  ["M9", 460.000, 32.200],
  ["M9", 465.400, 17.800],
  ["M9", 465.400, 21.400],
  ["M9", 465.400, 25.000],
  ["M9", 465.400, 28.600],
  ["M9", 465.400, 32.200],
  ["M9", 460.000, 67.800],
  ["M9", 460.000, 71.400],
  ["M9", 460.000, 75.000],
  ["M9", 460.000, 78.600],
  ["M9", 460.000, 82.200],
  ["M9", 465.400, 67.800],
  ["M9", 465.400, 71.400],
  ["M9", 465.400, 75.000],
  ["M9", 465.400, 78.600],
  ["M9", 465.400, 82.200],
  ["M9", 460.000, 117.800],
  ["M9", 460.000, 121.400],
  ["M9", 460.000, 125.000],
  ["M9", 460.000, 128.600],
  ["M9", 460.000, 132.200],
  ["M9", 465.400, 117.800],
  ["M9", 465.400, 121.400],
  ["M9", 465.400, 125.000],
  ["M9", 465.400, 128.600],
  ["M9", 465.400, 132.200],
  ["M9", 460.000, 167.800],
  ["M9", 460.000, 171.400],
  ["M9", 460.000, 175.000],
  ["M9", 460.000, 178.600],
  ["M9", 465.400, 167.800],
  ["M9", 465.400, 171.400],
  ["M9", 465.400, 175.000],
  ["M9", 465.400, 178.600],
  ["M9", 508.600, 17.800],
  ["M9", 508.600, 21.400],
  ["M9", 508.600, 25.000],
  ["M9", 508.600, 28.600],
  ["M9", 508.600, 32.200],
  ["M9", 514.000, 17.800],
  ["M9", 514.000, 21.400],
  ["M9", 514.000, 25.000],
  ["M9", 514.000, 28.600],
  ["M9", 514.000, 32.200],
  ["M9", 519.400, 17.800],
  ["M9", 519.400, 21.400],
  ["M9", 519.400, 25.000],
  ["M9", 519.400, 28.600],
  ["M9", 519.400, 32.200],
  ["M9", 508.600, 67.800],
  ["M9", 508.600, 71.400],
  ["M9", 508.600, 75.000],
  ["M9", 508.600, 78.600],
  ["M9", 508.600, 82.200],
  ["M9", 514.000, 67.800],
  ["M9", 514.000, 71.400],
  ["M9", 514.000, 75.000],
  ["M9", 514.000, 78.600],
  ["M9", 514.000, 82.200],
  ["M9", 519.400, 67.800],
  ["M9", 519.400, 71.400],
  ["M9", 519.400, 75.000],
  ["M9", 519.400, 78.600],
  ["M9", 519.400, 82.200],
  ["M9", 508.600, 117.800],
  ["M9", 508.600, 121.400],
  ["M9", 508.600, 125.000],
  ["M9", 508.600, 128.600],
  ["M9", 508.600, 132.200],
  ["M9", 514.000, 117.800],
  ["M9", 514.000, 121.400],
  ["M9", 514.000, 125.000],
  ["M9", 514.000, 128.600],
  ["M9", 514.000, 132.200],
  ["M9", 519.400, 117.800],
  ["M9", 519.400, 121.400],
  ["M9", 519.400, 125.000],
  ["M9", 519.400, 128.600],
  ["M9", 519.400, 132.200],
  ["M9", 508.600, 167.800],
  ["M9", 508.600, 171.400],
  ["M9", 508.600, 175.000],
  ["M9", 508.600, 178.600],
  ["M9", 514.000, 167.800],
  ["M9", 514.000, 171.400],
  ["M9", 514.000, 175.000],
  ["M9", 514.000, 178.600],
  ["M9", 519.400, 167.800],
  ["M9", 519.400, 171.400],
  ["M9", 519.400, 175.000],
  ["M9", 519.400, 178.600],
]
sources.VSS = [
  ["M9", 31.000, 17.800],
  ["M9", 31.000, 21.400],
  ["M9", 31.000, 25.000],
  ["M9", 31.000, 28.600],
  ["M9", 31.000, 32.200],
  ["M9", 36.400, 17.800],
  ["M9", 36.400, 21.400],
  ["M9", 36.400, 25.000],
  ["M9", 36.400, 28.600],
  ["M9", 36.400, 32.200],
  ["M9", 41.800, 17.800],
  ["M9", 41.800, 21.400],
  ["M9", 41.800, 25.000],
  ["M9", 41.800, 28.600],
  ["M9", 41.800, 32.200],
  ["M9", 31.000, 67.800],
  ["M9", 31.000, 71.400],
  ["M9", 31.000, 75.000],
  ["M9", 31.000, 78.600],
  ["M9", 31.000, 82.200],
  ["M9", 36.400, 67.800],
  ["M9", 36.400, 71.400],
  ["M9", 36.400, 75.000],
  ["M9", 36.400, 78.600],
  ["M9", 36.400, 82.200],
  ["M9", 41.800, 67.800],
  ["M9", 41.800, 71.400],
  ["M9", 41.800, 75.000],
  ["M9", 41.800, 78.600],
  ["M9", 41.800, 82.200],
  ["M9", 31.000, 117.800],
  ["M9", 31.000, 121.400],
  ["M9", 31.000, 125.000],
  ["M9", 31.000, 128.600],
  ["M9", 31.000, 132.200],
  ["M9", 36.400, 117.800],
  ["M9", 36.400, 121.400],
  ["M9", 36.400, 125.000],
  ["M9", 36.400, 128.600],
  ["M9", 36.400, 132.200],
  ["M9", 41.800, 117.800],
  ["M9", 41.800, 121.400],
  ["M9", 41.800, 125.000],
  ["M9", 41.800, 128.600],
  ["M9", 41.800, 132.200],
  ["M9", 31.000, 167.800],
  ["M9", 31.000, 171.400],
  ["M9", 31.000, 175.000],
  ["M9", 36.400, 167.800],
  ["M9", 36.400, 171.400],
  ["M9", 36.400, 175.000],
  ["M9", 41.800, 167.800],
  ["M9", 41.800, 171.400],
  ["M9", 41.800, 175.000],
  ["M9", 85.000, 17.800],
  ["M9", 85.000, 21.400],
  ["M9", 85.000, 25.000],
  ["M9", 85.000, 28.600],
  ["M9", 85.000, 32.200],
  ["M9", 90.400, 17.800],
  ["M9", 90.400, 21.400],
  ["M9", 90.400, 25.000],
  ["M9", 90.400, 28.600],
  ["M9", 90.400, 32.200],
  ["M9", 85.000, 67.800],
  ["M9", 85.000, 71.400],
  ["M9", 85.000, 75.000],
  ["M9", 85.000, 78.600],
  ["M9", 85.000, 82.200],
  ["M9", 90.400, 67.800],
  ["M9", 90.400, 71.400],
  ["M9", 90.400, 75.000],
  ["M9", 90.400, 78.600],
  ["M9", 90.400, 82.200],
  ["M9", 85.000, 117.800],
  ["M9", 85.000, 121.400],
  ["M9", 85.000, 125.000],
  ["M9", 85.000, 128.600],
  ["M9", 85.000, 132.200],
  ["M9", 90.400, 117.800],
  ["M9", 90.400, 121.400],
  ["M9", 90.400, 125.000],
  ["M9", 90.400, 128.600],
  ["M9", 90.400, 132.200],
  ["M9", 85.000, 167.800],
  ["M9", 85.000, 171.400],
  ["M9", 85.000, 175.000],
  ["M9", 90.400, 167.800],
  ["M9", 90.400, 171.400],
  ["M9", 90.400, 175.000],
  ["M9", 133.600, 17.800],
  ["M9", 133.600, 21.400],
  ["M9", 133.600, 25.000],
  ["M9", 133.600, 28.600],
  ["M9", 133.600, 32.200],
  ["M9", 139.000, 17.800],
  ["M9", 139.000, 21.400],
  ["M9", 139.000, 25.000],
  ["M9", 139.000, 28.600],
  ["M9", 139.000, 32.200],
  ["M9", 144.400, 17.800],
  ["M9", 144.400, 21.400],
  ["M9", 144.400, 25.000],
  ["M9", 144.400, 28.600],
  ["M9", 144.400, 32.200],
  ["M9", 133.600, 67.800],
  ["M9", 133.600, 71.400],
  ["M9", 133.600, 75.000],
  ["M9", 133.600, 78.600],
  ["M9", 133.600, 82.200],
  ["M9", 139.000, 67.800],
  ["M9", 139.000, 71.400],
  ["M9", 139.000, 75.000],
  ["M9", 139.000, 78.600],
  ["M9", 139.000, 82.200],
  ["M9", 144.400, 67.800],
  ["M9", 144.400, 71.400],
  ["M9", 144.400, 75.000],
  ["M9", 144.400, 78.600],
  ["M9", 144.400, 82.200],
  ["M9", 133.600, 117.800],
  ["M9", 133.600, 121.400],
  ["M9", 133.600, 125.000],
  ["M9", 133.600, 128.600],
  ["M9", 133.600, 132.200],
  ["M9", 139.000, 117.800],
  ["M9", 139.000, 121.400],
  ["M9", 139.000, 125.000],
  ["M9", 139.000, 128.600],
  ["M9", 139.000, 132.200],
  ["M9", 144.400, 117.800],
  ["M9", 144.400, 121.400],
  ["M9", 144.400, 125.000],
  ["M9", 144.400, 128.600],
  ["M9", 144.400, 132.200],
  ["M9", 133.600, 167.800],
  ["M9", 133.600, 171.400],
  ["M9", 133.600, 175.000],
  ["M9", 139.000, 167.800],
  ["M9", 139.000, 171.400],
  ["M9", 139.000, 175.000],
  ["M9", 144.400, 167.800],
  ["M9", 144.400, 171.400],
  ["M9", 144.400, 175.000],
  ["M9", 182.200, 17.800],
  ["M9", 182.200, 21.400],
  ["M9", 182.200, 25.000],
  ["M9", 182.200, 28.600],
  ["M9", 182.200, 32.200],
  ["M9", 187.600, 17.800],
  ["M9", 187.600, 21.400],
  ["M9", 187.600, 25.000],
  ["M9", 187.600, 28.600],
  ["M9", 187.600, 32.200],
  ["M9", 193.000, 17.800],
  ["M9", 193.000, 21.400],
  ["M9", 193.000, 25.000],
  ["M9", 193.000, 28.600],
  ["M9", 193.000, 32.200],
  ["M9", 182.200, 67.800],
  ["M9", 182.200, 71.400],
  ["M9", 182.200, 75.000],
  ["M9", 182.200, 78.600],
  ["M9", 182.200, 82.200],
  ["M9", 187.600, 67.800],
  ["M9", 187.600, 71.400],
  ["M9", 187.600, 75.000],
  ["M9", 187.600, 78.600],
  ["M9", 187.600, 82.200],
  ["M9", 193.000, 67.800],
  ["M9", 193.000, 71.400],
  ["M9", 193.000, 75.000],
  ["M9", 193.000, 78.600],
  ["M9", 193.000, 82.200],
  ["M9", 182.200, 117.800],
  ["M9", 182.200, 121.400],
  ["M9", 182.200, 125.000],
  ["M9", 182.200, 128.600],
  ["M9", 182.200, 132.200],
  ["M9", 187.600, 117.800],
  ["M9", 187.600, 121.400],
  ["M9", 187.600, 125.000],
  ["M9", 187.600, 128.600],
  ["M9", 187.600, 132.200],
  ["M9", 193.000, 117.800],
  ["M9", 193.000, 121.400],
  ["M9", 193.000, 125.000],
  ["M9", 193.000, 128.600],
  ["M9", 193.000, 132.200],
  ["M9", 182.200, 167.800],
  ["M9", 182.200, 171.400],
  ["M9", 182.200, 175.000],
  ["M9", 187.600, 167.800],
  ["M9", 187.600, 171.400],
  ["M9", 187.600, 175.000],
  ["M9", 193.000, 167.800],
  ["M9", 193.000, 171.400],
  ["M9", 193.000, 175.000],
  ["M9", 230.800, 17.800],
  ["M9", 230.800, 21.400],
  ["M9", 230.800, 25.000],
  ["M9", 230.800, 28.600],
  ["M9", 230.800, 32.200],
  ["M9", 236.200, 17.800],
  ["M9", 236.200, 21.400],
  ["M9", 236.200, 25.000],
  ["M9", 236.200, 28.600],
  ["M9", 236.200, 32.200],
  ["M9", 241.600, 17.800],
  ["M9", 241.600, 21.400],
  ["M9", 241.600, 25.000],
  ["M9", 241.600, 28.600],
  ["M9", 241.600, 32.200],
  ["M9", 230.800, 67.800],
  ["M9", 230.800, 71.400],
  ["M9", 230.800, 75.000],
  ["M9", 230.800, 78.600],
  ["M9", 230.800, 82.200],
  ["M9", 236.200, 67.800],
  ["M9", 236.200, 71.400],
  ["M9", 236.200, 75.000],
  ["M9", 236.200, 78.600],
  ["M9", 236.200, 82.200],
  ["M9", 241.600, 67.800],
  ["M9", 241.600, 71.400],
  ["M9", 241.600, 75.000],
  ["M9", 241.600, 78.600],
  ["M9", 241.600, 82.200],
  ["M9", 230.800, 117.800],
  ["M9", 230.800, 121.400],
  ["M9", 230.800, 125.000],
  ["M9", 230.800, 128.600],
  ["M9", 230.800, 132.200],
  ["M9", 236.200, 117.800],
  ["M9", 236.200, 121.400],
  ["M9", 236.200, 125.000],
  ["M9", 236.200, 128.600],
  ["M9", 236.200, 132.200],
  ["M9", 241.600, 117.800],
  ["M9", 241.600, 121.400],
  ["M9", 241.600, 125.000],
  ["M9", 241.600, 128.600],
  ["M9", 241.600, 132.200],
  ["M9", 230.800, 167.800],
  ["M9", 230.800, 171.400],
  ["M9", 230.800, 175.000],
  ["M9", 236.200, 167.800],
  ["M9", 236.200, 171.400],
  ["M9", 236.200, 175.000],
  ["M9", 241.600, 167.800],
  ["M9", 241.600, 171.400],
  ["M9", 241.600, 175.000],
  ["M9", 284.800, 17.800],
  ["M9", 284.800, 21.400],
  ["M9", 284.800, 25.000],
  ["M9", 284.800, 28.600],
  ["M9", 284.800, 32.200],
  ["M9", 290.200, 17.800],
  ["M9", 290.200, 21.400],
  ["M9", 290.200, 25.000],
  ["M9", 290.200, 28.600],
  ["M9", 290.200, 32.200],
  ["M9", 284.800, 67.800],
  ["M9", 284.800, 71.400],
  ["M9", 284.800, 75.000],
  ["M9", 284.800, 78.600],
  ["M9", 284.800, 82.200],
  ["M9", 290.200, 67.800],
  ["M9", 290.200, 71.400],
  ["M9", 290.200, 75.000],
  ["M9", 290.200, 78.600],
  ["M9", 290.200, 82.200],
  ["M9", 284.800, 117.800],
  ["M9", 284.800, 121.400],
  ["M9", 284.800, 125.000],
  ["M9", 284.800, 128.600],
  ["M9", 284.800, 132.200],
  ["M9", 290.200, 117.800],
  ["M9", 290.200, 121.400],
  ["M9", 290.200, 125.000],
  ["M9", 290.200, 128.600],
  ["M9", 290.200, 132.200],
  ["M9", 284.800, 167.800],
  ["M9", 284.800, 171.400],
  ["M9", 284.800, 175.000],
  ["M9", 290.200, 167.800],
  ["M9", 290.200, 171.400],
  ["M9", 290.200, 175.000],
  ["M9", 333.400, 17.800],
  ["M9", 333.400, 21.400],
  ["M9", 333.400, 25.000],
  ["M9", 333.400, 28.600],
  ["M9", 333.400, 32.200],
  ["M9", 338.800, 17.800],
  ["M9", 338.800, 21.400],
  ["M9", 338.800, 25.000],
  ["M9", 338.800, 28.600],
  ["M9", 338.800, 32.200],
  ["M9", 344.200, 17.800],
  ["M9", 344.200, 21.400],
  ["M9", 344.200, 25.000],
  ["M9", 344.200, 28.600],
  ["M9", 344.200, 32.200],
  ["M9", 333.400, 67.800],
  ["M9", 333.400, 71.400],
  ["M9", 333.400, 75.000],
  ["M9", 333.400, 78.600],
  ["M9", 333.400, 82.200],
  ["M9", 338.800, 67.800],
  ["M9", 338.800, 71.400],
  ["M9", 338.800, 75.000],
  ["M9", 338.800, 78.600],
  ["M9", 338.800, 82.200],
  ["M9", 344.200, 67.800],
  ["M9", 344.200, 71.400],
  ["M9", 344.200, 75.000],
  ["M9", 344.200, 78.600],
  ["M9", 344.200, 82.200],
  ["M9", 333.400, 117.800],
  ["M9", 333.400, 121.400],
  ["M9", 333.400, 125.000],
  ["M9", 333.400, 128.600],
  ["M9", 333.400, 132.200],
  ["M9", 338.800, 117.800],
  ["M9", 338.800, 121.400],
  ["M9", 338.800, 125.000],
  ["M9", 338.800, 128.600],
  ["M9", 338.800, 132.200],
  ["M9", 344.200, 117.800],
  ["M9", 344.200, 121.400],
  ["M9", 344.200, 125.000],
  ["M9", 344.200, 128.600],
  ["M9", 344.200, 132.200],
  ["M9", 333.400, 167.800],
  ["M9", 333.400, 171.400],
  ["M9", 333.400, 175.000],
  ["M9", 338.800, 167.800],
  ["M9", 338.800, 171.400],
  ["M9", 338.800, 175.000],
  ["M9", 344.200, 167.800],
  ["M9", 344.200, 171.400],
  ["M9", 344.200, 175.000],
  ["M9", 382.000, 17.800],
  ["M9", 382.000, 21.400],
  ["M9", 382.000, 25.000],
  ["M9", 382.000, 28.600],
  ["M9", 382.000, 32.200],
  ["M9", 387.400, 17.800],
  ["M9", 387.400, 21.400],
  ["M9", 387.400, 25.000],
  ["M9", 387.400, 28.600],
  ["M9", 387.400, 32.200],
  ["M9", 392.800, 17.800],
  ["M9", 392.800, 21.400],
  ["M9", 392.800, 25.000],
  ["M9", 392.800, 28.600],
  ["M9", 392.800, 32.200],
  ["M9", 382.000, 67.800],
  ["M9", 382.000, 71.400],
  ["M9", 382.000, 75.000],
  ["M9", 382.000, 78.600],
  ["M9", 382.000, 82.200],
  ["M9", 387.400, 67.800],
  ["M9", 387.400, 71.400],
  ["M9", 387.400, 75.000],
  ["M9", 387.400, 78.600],
  ["M9", 387.400, 82.200],
  ["M9", 392.800, 67.800],
  ["M9", 392.800, 71.400],
  ["M9", 392.800, 75.000],
  ["M9", 392.800, 78.600],
  ["M9", 392.800, 82.200],
  ["M9", 382.000, 117.800],
  ["M9", 382.000, 121.400],
  ["M9", 382.000, 125.000],
  ["M9", 382.000, 128.600],
  ["M9", 382.000, 132.200],
  ["M9", 387.400, 117.800],
  ["M9", 387.400, 121.400],
  ["M9", 387.400, 125.000],
  ["M9", 387.400, 128.600],
  ["M9", 387.400, 132.200],
  ["M9", 392.800, 117.800],
  ["M9", 392.800, 121.400],
  ["M9", 392.800, 125.000],
  ["M9", 392.800, 128.600],
  ["M9", 392.800, 132.200],
  ["M9", 382.000, 167.800],
  ["M9", 382.000, 171.400],
  ["M9", 382.000, 175.000],
  ["M9", 387.400, 167.800],
  ["M9", 387.400, 171.400],
  ["M9", 387.400, 175.000],
  ["M9", 392.800, 167.800],
  ["M9", 392.800, 171.400],
  ["M9", 392.800, 175.000],
  ["M9", 430.600, 17.800],
  ["M9", 430.600, 21.400],
  ["M9", 430.600, 25.000],
  ["M9", 430.600, 28.600],
  ["M9", 430.600, 32.200],
  ["M9", 436.000, 17.800],
  ["M9", 436.000, 21.400],
  ["M9", 436.000, 25.000],
  ["M9", 436.000, 28.600],
  ["M9", 436.000, 32.200],
  ["M9", 441.400, 17.800],
  ["M9", 441.400, 21.400],
  ["M9", 441.400, 25.000],
  ["M9", 441.400, 28.600],
  ["M9", 441.400, 32.200],
  ["M9", 430.600, 67.800],
  ["M9", 430.600, 71.400],
  ["M9", 430.600, 75.000],
  ["M9", 430.600, 78.600],
  ["M9", 430.600, 82.200],
  ["M9", 436.000, 67.800],
  ["M9", 436.000, 71.400],
  ["M9", 436.000, 75.000],
  ["M9", 436.000, 78.600],
  ["M9", 436.000, 82.200],
  ["M9", 441.400, 67.800],
  ["M9", 441.400, 71.400],
  ["M9", 441.400, 75.000],
  ["M9", 441.400, 78.600],
  ["M9", 441.400, 82.200],
  ["M9", 430.600, 117.800],
  ["M9", 430.600, 121.400],
  ["M9", 430.600, 125.000],
  ["M9", 430.600, 128.600],
  ["M9", 430.600, 132.200],
  ["M9", 436.000, 117.800],
  ["M9", 436.000, 121.400],
  ["M9", 436.000, 125.000],
  ["M9", 436.000, 128.600],
  ["M9", 436.000, 132.200],
  ["M9", 441.400, 117.800],
  ["M9", 441.400, 121.400],
  ["M9", 441.400, 125.000],
  ["M9", 441.400, 128.600],
  ["M9", 441.400, 132.200],
  ["M9", 430.600, 167.800],
  ["M9", 430.600, 171.400],
  ["M9", 430.600, 175.000],
  ["M9", 436.000, 167.800],
  ["M9", 436.000, 171.400],
  ["M9", 436.000, 175.000],
  ["M9", 441.400, 167.800],
  ["M9", 441.400, 171.400],
  ["M9", 441.400, 175.000],
  ["M9", 484.600, 17.800],
  ["M9", 484.600, 21.400],
  ["M9", 484.600, 25.000],
  ["M9", 484.600, 28.600],
  ["M9", 484.600, 32.200],
  ["M9", 490.000, 17.800],
  ["M9", 490.000, 21.400],
  ["M9", 490.000, 25.000],
  ["M9", 490.000, 28.600],
  ["M9", 490.000, 32.200],
  ["M9", 484.600, 67.800],
  ["M9", 484.600, 71.400],
  ["M9", 484.600, 75.000],
  ["M9", 484.600, 78.600],
  ["M9", 484.600, 82.200],
  ["M9", 490.000, 67.800],
  ["M9", 490.000, 71.400],
  ["M9", 490.000, 75.000],
  ["M9", 490.000, 78.600],
  ["M9", 490.000, 82.200],
  ["M9", 484.600, 117.800],
  ["M9", 484.600, 121.400],
  ["M9", 484.600, 125.000],
  ["M9", 484.600, 128.600],
  ["M9", 484.600, 132.200],
  ["M9", 490.000, 117.800],
  ["M9", 490.000, 121.400],
  ["M9", 490.000, 125.000],
  ["M9", 490.000, 128.600],
  ["M9", 490.000, 132.200],
  ["M9", 484.600, 167.800],
  ["M9", 484.600, 171.400],
  ["M9", 484.600, 175.000],
  ["M9", 490.000, 167.800],
  ["M9", 490.000, 171.400],
  ["M9", 490.000, 175.000],
  ["M9", 533.200, 17.800],
  ["M9", 533.200, 21.400],
  ["M9", 533.200, 25.000],
  ["M9", 533.200, 28.600],
  ["M9", 533.200, 32.200],
  ["M9", 538.600, 17.800],
  ["M9", 538.600, 21.400],
  ["M9", 538.600, 25.000],
  ["M9", 538.600, 28.600],
  ["M9", 538.600, 32.200],
  ["M9", 533.200, 67.800],
  ["M9", 533.200, 71.400],
  ["M9", 533.200, 75.000],
  ["M9", 533.200, 78.600],
  ["M9", 533.200, 82.200],
  ["M9", 538.600, 67.800],
  ["M9", 538.600, 71.400],
  ["M9", 538.600, 75.000],
  ["M9", 538.600, 78.600],
  ["M9", 538.600, 82.200],
  ["M9", 533.200, 117.800],
  ["M9", 533.200, 121.400],
  ["M9", 533.200, 125.000],
  ["M9", 533.200, 128.600],
  ["M9", 533.200, 132.200],
  ["M9", 538.600, 117.800],
  ["M9", 538.600, 121.400],
  ["M9", 538.600, 125.000],
  ["M9", 538.600, 128.600],
  ["M9", 538.600, 132.200],
  ["M9", 533.200, 167.800],
  ["M9", 533.200, 171.400],
  ["M9", 533.200, 175.000],
  ["M9", 538.600, 167.800],
  ["M9", 538.600, 171.400],
  ["M9", 538.600, 175.000],
]

# Scan flops and chains are put in by the flow after synthesis, at both levels.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after global placement"

# AHB-Lite: a transfer starts on HTRANS[1] alone (NONSEQ and SEQ alike), so HTRANS[0] is unread.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on HTRANS[1] alone; NONSEQ and SEQ are served alike (MXQ plan, Units and pipelines, mxq_ahb)"

# The register handshake between hclk and clk (MXQ plan, Clocks and crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_csr.ack_toggle", "u_ahb.ready_pipe"]
reason = "each side flips a toggle, and the hclk side raises and drops hs_ready, through the two stages of mxq_sync (MXQ plan, Clocks and crossings)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_hclk.capture", "u_reset_hclk.stable", "u_reset_hclk_in_clk.capture", "u_reset_hclk_in_clk.stable"]
modes = ["func"]
reason = "hresetn is released in each domain through its own mxq_reset_sync (MXQ plan, Clocks and crossings)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.capture", "u_reset_clk.stable", "u_reset_clk_in_hclk.capture", "u_reset_clk_in_hclk.stable"]
modes = ["func"]
reason = "rst_n is released in each domain through its own mxq_reset_sync (MXQ plan, Clocks and crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to = ["u_csr.write_q", "u_csr.wdata_q", "u_csr.address_q"]
reason = "held by the hclk side while its request toggle is in flight; the clk side loads them on the synchronised toggle's edge (MXQ plan, Clocks and crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_error", "u_csr.ack_rdata"]
to = ["u_ahb.state", "u_ahb.ahb_hrdata"]
reason = "held by the clk side while its acknowledge toggle is in flight; the hclk side takes them on the synchronised toggle's edge (MXQ plan, Clocks and crossings)"
