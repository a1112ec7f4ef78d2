# coal_top abstract LEF and Liberty timing model for one corner (openroad -exit)

set flow_lib [file join [file dirname [file normalize [info script]]] .. flow lib]
source $flow_lib/platform.tcl
source $flow_lib/timing_model.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Top database, kit timing and the tile's model
read_db $::env(TOP_DB)
foreach flavour {L SL R} {
  foreach lib [kit_liberty $flavour $corner] {
    read_liberty $lib
  }
}
read_liberty $::env(TILE_VIEWS)/coal_tile_$corner.lib

# Parasitics
# One corner in the session, so the extraction read back from SPEF annotates it.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/coal_top_$corner.spef
read_spef $views_dir/coal_top_$corner.spef

# Constraints without driving cells
set view_sdc $views_dir/coal_top_views_$corner.sdc
write_view_sdc $::env(TOP_SDC) $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Views
write_abstract_lef -bloat_occupied_layers $views_dir/coal_top.lef
set model_file $views_dir/coal_top_$corner.lib
write_timing_model -library_name coal_top_$corner -cell_name coal_top $model_file

# Early twins and derated checks
set checks [measure_derated_checks]
set arrivals [measure_early_arrivals $model_file]
lassign [rewrite_timing_model $model_file $checks $arrivals] twins raised most_raised
puts "top views for $corner: [llength [get_cells u_tile*]] tiles, parasitics extracted"
puts [format "top views for %s: %d early arcs, %d check values raised to their derated margins (at most %.1f ps)" \
        $corner $twins $raised $most_raised]
