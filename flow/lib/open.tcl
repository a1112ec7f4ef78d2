# Start of every OpenROAD stage: kit, block settings and Liberty
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets
# stage_corners to {SS FF} before sourcing this file, so that hold is repaired at the fast corner too.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $::env(BLOCK_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl

if {![info exists stage_corners]} {
  set stage_corners {SS}
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  set corner_args [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $liberty_flavours {
    foreach lib [kit_liberty $flavour $corner] {
      read_liberty {*}$corner_args $lib
    }
  }
  if {[info exists macro_liberty]} {
    read_liberty {*}$corner_args [string map [list @CORNER@ $corner] $macro_liberty]
  }
}

# Cells that synthesis and repair never take, and the reserved ones that only setup repair may
# take; set once the design is read
proc restrict_cells {} {
  set_dont_use $::dont_use_cells
  set_dont_use $::reserved_cells
}
