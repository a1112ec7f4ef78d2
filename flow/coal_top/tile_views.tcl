# coal_tile abstract LEF and Liberty timing model for one corner (openroad -exit)

set flow_lib [file dirname [file normalize [info script]]]/../lib
source $flow_lib/platform.tcl
source $flow_lib/timing_model.tcl

set corner $::env(VIEW_CORNER)
set tile_db $::env(TILE_DB)
set tile_sdc $::env(TILE_SDC)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Tile database and kit timing
read_db $tile_db
foreach flavour {L SL R} {
  foreach lib [kit_liberty $flavour $corner] {
    read_liberty $lib
  }
}

# Clock state of the database
set ::clock_tree_built 0
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}

# Constraints without driving cells
set view_sdc $views_dir/coal_tile_views_$corner.sdc
write_view_sdc $tile_sdc $view_sdc
read_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timing engine sees extracted parasitics only once they are read back from SPEF.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/coal_tile_$corner.spef
  read_spef $views_dir/coal_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

# Views
write_abstract_lef -bloat_occupied_layers $views_dir/coal_tile.lef
set model_file $views_dir/coal_tile_$corner.lib
write_timing_model -library_name coal_tile_$corner -cell_name coal_tile $model_file

# Early twins and derated checks
set checks [measure_derated_checks]
set arrivals [measure_early_arrivals $model_file]
lassign [rewrite_timing_model $model_file $checks $arrivals] twins raised most_raised
puts "tile views for $corner: clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics [expr {$routed ? "extracted" : "estimated"}]"
puts [format "tile views for %s: %d early arcs, %d check values raised to their derated margins (at most %.1f ps)" \
        $corner $twins $raised $most_raised]
