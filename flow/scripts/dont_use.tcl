# the floorplan's timing repair runs before any stage has barred cells
set_dont_use $::env(DONT_USE_CELLS)
