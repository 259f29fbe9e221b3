# mxq_slice: clock tree and repair settings, read after flow/common/cts.mk

# The first build, repaired to 10 ps of hold, signed off at 7 ps (FF) on its register paths,
# and flat timing of the block loses another 4 to 6 ps, so the slice's hold is repaired to 20 ps.
export HOLD_SLACK_MARGIN = 20
