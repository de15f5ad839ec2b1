# the floorplan's timing repair otherwise takes any cell, SLVT flops among them
set_dont_use $::env(DONT_USE_CELLS)
