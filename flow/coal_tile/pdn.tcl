# Tile power grid: M1 and M2 rails on the rows, M5 and M6 straps, and the M6 straps as the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Strap pitch
# The tile's share of the drop is 0.8% of 0.7 V, 5.6 mV, fed from its own M6 straps. We measured the
# placed tile at 92 mW (TT, every input toggling at half the clock rate, the bus at the clock rate)
# with the M6 straps as sources. The drop is set by the rail length between M5 straps and by the M5
# straps themselves: 0.12 um straps at 5.4 um gave 5.3 mV, 0.216 um straps at 5.4 um gave 3.9 mV,
# and 0.216 um at 6.75 um gave 5.6 mV. M6 pitch moved it by under 1 mV between 5.4 and 16.2 um.
# We keep 0.216 um M5 pairs at 5.4 um or a little less (about 12% of the M5 tracks) and 0.288 um
# M6 pairs at 10.8 um or a little less (about 7% of the M6 tracks), which leaves most of M6 to the
# read-return bus.
foreach layer {M5 M6} {
  dict with straps $layer {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
