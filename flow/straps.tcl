# PARTITION STRAPS
# The M5 straps of the partitions' grid, in um. They run in pairs, VSS and VDD side by side,
# each pair's first centre line at the core's west edge plus the offset and then every pitch.
# flow/power.tcl lays them, and the lane's floorplan keeps its M5 pins clear of them.
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
