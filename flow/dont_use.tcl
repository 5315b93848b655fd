# The floorplan step repairs timing before any stage has barred cells, which
# would let flops swap to SLVT or to cells without a scan twin
set_dont_use $::env(DONT_USE_CELLS)
