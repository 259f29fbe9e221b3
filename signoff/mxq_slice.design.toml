# The slice's design, modes, port budgets and inserted scan, shared by its sign-off before and after
# the kit-update ECO
design = "designs/mxq_slice.json"
patience = 2

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# the bench runs the whole top, whose queues use this macro
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mxq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxq_slice.shift.sdc"]

# The slice's own port budgets, from the top's timing (doc/plan.rst, Port budgets): the north
# face is fed by the top's registers above the slice, the lane pins that the top shares cross
# the slice on M7, and the rest of the lane goes straight to the block's engine pins.
[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "slice_index*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "eng_row_ready*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "eng_row_valid"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "eng_row_slot*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flops and chains are put in by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after global placement"
