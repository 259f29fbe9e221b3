# mxq_slice: floorplan and placement settings

# floorplan, sized in flow/README.rst
export DIE_AREA = 0 0 124.74 124.74
export CORE_AREA = 1.08 1.08 123.66 123.66
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# pins by rule (pins.tcl), and after global placement the port buffers beside their pins
export POST_GLOBAL_PLACE_TCL = $(MXQ_FLOW)/mxq_slice/global_place.tcl
# At 0.62 the datapath between the macro columns packed to 55-68% of its area while the strips
# under the macros stayed nearly empty, and the first detailed route took 1 h 48 min.
export PLACE_DENSITY = 0.55

# repair of slew and capacitance (placement and global route)
# Repair works on estimates, and extraction read up to 11% more slew on the long nets of the
# first build (354 ps against the 320 ps limit), so it aims 20% under each limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan
export MXQ_SCAN_EXCLUDE = *reset_retime_n*
export MXQ_SCAN_CHAINS = clk 0 1 2 3
