# Written by flow/floorplan.tcl (make outline) at RTL freeze, from 1080003 um2 of cells and 889114 um2
# of macros at a utilization of 0.52
set die_width 2461.92
set die_height 1538.4599999999998
