# Floorplan stage: the block's outline, rows, tracks, taps, grid and pins

source [file join [file dirname [info script]] open.tcl]
read_db $build/2_1_scan_swap.odb

source $block_dir/floorplan.tcl

write_db $build/2_floorplan.odb
