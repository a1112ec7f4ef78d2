# Parasitics of the routed database for the ECO stage, in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so the ECO session
# reads this SPEF instead of extracting, and its database keeps them.

source [file join [file dirname [info script]] open.tcl]
# The routed database, or the ECO's own once it has repaired
if {[info exists ::env(ECO_PARASITICS_DB)]} {
  read_db $::env(ECO_PARASITICS_DB)
} else {
  read_db $build/5_2_route.odb
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
