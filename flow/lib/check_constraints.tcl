# Constraint and supply checks on a placed or routed block, one mode a session

source [file join [file dirname [info script]] open.tcl]
read_db $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
# CHECK_SDC replaces the mode's constraints, for the check's bad case.
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set sdc_$mode]}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set failures {}

# Endpoints, clocks and loops
# In shift OpenSTA passes no edge through a clock gate whose test enable is held high, so the
# registers behind the gates are only judged in the functional mode.
set report $reports/check_setup_$mode.txt
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
} else {
  check_setup -verbose -multiple_clock -loops -generated_clocks > $report
}
if {[file size $report] > 0} {
  puts [read [open $report]]
  lappend failures "check_setup in $mode"
}

# Supply pins
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}
# The grid is checked on its own shapes, because cells off their rows before legalization touch no rail.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  error "constraint checks failed: [join $failures {; }]"
}
puts "Constraint checks passed in $mode"
