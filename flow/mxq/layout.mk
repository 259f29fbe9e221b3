# mxq: floorplan and placement settings

# floorplan, sized in flow/README.rst
# The width takes four slices of 124.74 um and three channels of 10.8 um. The north strip is
# 70.74 um tall, because the east-west buses above the slices need that many M4 and M6 tracks.
export DIE_AREA = 0 0 540.0 195.48
# The core stops a row short of the south and north edges, so that its outer rails stand inside
# the die and the straps' via stacks reach them.
export CORE_AREA = 0 0.27 540.0 195.21
# Rows stop one row short of a macro, not the kit's 2 um, so that the lane strip under the
# slices keeps eleven whole rows, each with its rails on the grid.
export MACRO_ROWS_HALO_Y = 0.27
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The cells fill about a fifth of the free area. At this density they spread over about half
# of the strip and leave the local wiring room beside the buses.
export PLACE_DENSITY = 0.40

# The placer's routability mode judges each tile by the boxes of the nets over it (RUDY). Over
# the slices the top has M7 alone, so every net whose box crosses a slice marks half the die as
# overflowed, and the mode cannot converge (runs/mxq-place-2.rst). Global routing judges
# routability instead.
export GPL_ROUTABILITY_DRIVEN = 0

# after global placement: scan chains, then each store merge into its band above its slice
export POST_GLOBAL_PLACE_TCL = $(MXQ_FLOW)/mxq/regions.tcl

# Port and repair buffers that global placement leaves over a slice or in a channel, where no row
# is left, must climb to the strip, up to the slice's height of 452 rows (runs/mxq-place-5.rst).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 500}

# scan: chains 16 to 19 on clk, 20 on hclk; the slices own chains 0 to 15.
# The reset synchronizers (u_reset_*) and the handshake synchronizers (mxq_sync) stay off.
export MXQ_SCAN_CHAINS = clk 16 17 18 19 hclk 20
export MXQ_SCAN_EXCLUDE = *u_reset_* *_sync.*
