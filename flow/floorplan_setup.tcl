# The stock floorplan step repairs timing before any step has read the cell bans.
set_dont_use $::env(DONT_USE_CELLS)
