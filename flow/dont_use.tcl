# the floorplan step resizes without reading the dont-use list
set_dont_use $::env(DONT_USE_CELLS)
