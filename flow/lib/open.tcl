# Start of every OpenROAD stage: kit, block settings and the slow corner's Liberty

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $::env(BLOCK_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl

foreach flavour $liberty_flavours {
  foreach lib [kit_liberty $flavour SS] {
    read_liberty $lib
  }
}

# Cells that synthesis and repair never take, and the reserved ones that only setup repair may
# take; set once the design is read
proc restrict_cells {} {
  set_dont_use $::dont_use_cells
  set_dont_use $::reserved_cells
}
