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

# chip bumps at 50 um per rail, each on its nearest M9 strap (written by signoff/scripts/bump_sources.py)
[power]
sources.VDD = [
  ["M9", 6.400, 25.000],
  ["M9", 6.400, 75.000],
  ["M9", 6.400, 125.000],
  ["M9", 6.400, 175.000],
  ["M9", 71.200, 25.000],
  ["M9", 71.200, 75.000],
  ["M9", 71.200, 125.000],
  ["M9", 71.200, 175.000],
  ["M9", 114.400, 25.000],
  ["M9", 114.400, 75.000],
  ["M9", 114.400, 125.000],
  ["M9", 114.400, 175.000],
  ["M9", 157.600, 25.000],
  ["M9", 157.600, 75.000],
  ["M9", 157.600, 125.000],
  ["M9", 157.600, 175.000],
  ["M9", 222.400, 25.000],
  ["M9", 222.400, 75.000],
  ["M9", 222.400, 125.000],
  ["M9", 222.400, 175.000],
  ["M9", 265.600, 25.000],
  ["M9", 265.600, 75.000],
  ["M9", 265.600, 125.000],
  ["M9", 265.600, 175.000],
  ["M9", 308.800, 25.000],
  ["M9", 308.800, 75.000],
  ["M9", 308.800, 125.000],
  ["M9", 308.800, 175.000],
  ["M9", 352.000, 25.000],
  ["M9", 352.000, 75.000],
  ["M9", 352.000, 125.000],
  ["M9", 352.000, 175.000],
  ["M9", 416.800, 25.000],
  ["M9", 416.800, 75.000],
  ["M9", 416.800, 125.000],
  ["M9", 416.800, 175.000],
  ["M9", 460.000, 25.000],
  ["M9", 460.000, 75.000],
  ["M9", 460.000, 125.000],
  ["M9", 460.000, 175.000],
  ["M9", 503.200, 25.000],
  ["M9", 503.200, 75.000],
  ["M9", 503.200, 125.000],
  ["M9", 503.200, 175.000],
]
sources.VSS = [
  ["M9", 47.200, 25.000],
  ["M9", 47.200, 75.000],
  ["M9", 47.200, 125.000],
  ["M9", 47.200, 175.000],
  ["M9", 90.400, 25.000],
  ["M9", 90.400, 75.000],
  ["M9", 90.400, 125.000],
  ["M9", 90.400, 175.000],
  ["M9", 133.600, 25.000],
  ["M9", 133.600, 75.000],
  ["M9", 133.600, 125.000],
  ["M9", 133.600, 175.000],
  ["M9", 176.800, 25.000],
  ["M9", 176.800, 75.000],
  ["M9", 176.800, 125.000],
  ["M9", 176.800, 175.000],
  ["M9", 241.600, 25.000],
  ["M9", 241.600, 75.000],
  ["M9", 241.600, 125.000],
  ["M9", 241.600, 175.000],
  ["M9", 284.800, 25.000],
  ["M9", 284.800, 75.000],
  ["M9", 284.800, 125.000],
  ["M9", 284.800, 175.000],
  ["M9", 328.000, 25.000],
  ["M9", 328.000, 75.000],
  ["M9", 328.000, 125.000],
  ["M9", 328.000, 175.000],
  ["M9", 392.800, 25.000],
  ["M9", 392.800, 75.000],
  ["M9", 392.800, 125.000],
  ["M9", 392.800, 175.000],
  ["M9", 436.000, 25.000],
  ["M9", 436.000, 75.000],
  ["M9", 436.000, 125.000],
  ["M9", 436.000, 175.000],
  ["M9", 479.200, 25.000],
  ["M9", 479.200, 75.000],
  ["M9", 479.200, 125.000],
  ["M9", 479.200, 175.000],
  ["M9", 522.400, 25.000],
  ["M9", 522.400, 75.000],
  ["M9", 522.400, 125.000],
  ["M9", 522.400, 175.000],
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
from = ["u_ahb.req_toggle", "u_csr.ack_toggle"]
reason = "each side flips a toggle that crosses through the two stages of mxq_sync (MXQ plan, Clocks and crossings)"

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
