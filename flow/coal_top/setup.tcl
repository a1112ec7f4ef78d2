# coal_top flow settings

# Every stage
set block_dir [file dirname [file normalize [info script]]]
set flow_threads 8
set sdc_func flow/sdc/coal_top_func.sdc
set sdc_scan flow/sdc/coal_top_scan.sdc
set tile_master coal_tile
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/coal_tile/views"}]
set tile_lef $tile_views/coal_tile.lef
lappend cell_lefs $tile_lef

# Synthesis
# The tiles are hardened blocks, so coal_tile is read as a black box.
set synth_top coal_top
set synth_parameters {}
set synth_period_ps 889
set synth_args {}
set abc_load_ff 3.9
# The delay script without its closing buffering and sizing. The top's nets are long and their fanout
# is repaired after placement with real wire loads, so ABC's own fanout trees only add cells.
set abc_script flow/lib/abc_speed_unbuffered.script

# Timing views
# SLVT is loaded for timing repair alone, which may take it for at most a quarter of the cells.
set liberty_flavours {L SL}
set reserved_cells {*_ASAP7_75t_SL}
# The tile's timing model, one file a corner
set macro_liberty $tile_views/coal_tile_@CORNER@.lib

# Floorplan
# The tile row sits on a south margin of port and hold buffers, with tile t at x = 1.8 + 90t.
# The margin is a multiple of 0.192 um, so the tile's M4 and M6 pins land on the top's tracks. At
# 3.84 um it could not hold the ingress pins' hold buffers (about 4,400 pins, 40 ps each at FF).
# Five bump rows: at four (180 um) the 124.7 um tile left 50.9 um for the strip, which its
# global routing could not clear (design review T6).
set die_width 720.0
set die_height 225.0
set row_height 0.27
set tile_pitch 90.0
set tile_first_x 1.8
set tile_y 9.6
set tile_halo_x 0.2
set tile_halo_y 0.54
set tap_distance 25
set strip_min 67.3
set pin_length 0.2
set north_pin_pitch 0.108
set north_pin_layers {M3 M5}
# North pins keep this far (um) beside the core grid's M7 straps (floorplan.tcl)
set pin_strap_clearance 0.1

# Power grid
# Bump columns at x = 22.5 + 45k alternate VDD and VSS, in five rows 45 um apart.
set bump_pitch 45.0
set bump_first_x 22.5
set bump_first_y 22.5
set bump_rows 5
set bump_pad 20.0
set bump_columns 16
set bump_feed_offsets {-6.0 0.0 6.0}
set m9_width 2.0
set m9_spacing 4.4
set m9_straps 7
set m8_width 2.0
set m8_spacing 1.0
set m7_width 0.544
set m7_tile_pitch 2.16
# The core grid's M7 straps stand in the gaps of the tiles' south pin rows, this far (um) from the
# pins on either side, which is more than the 0.072 um that M4 to M6 want beside a wide shape. The
# gaps are 0.708 um and more, so every strap keeps the full width.
set m7_pin_clearance 0.08
set m7_strap_step_max 6.5
set margin_strap_width 0.288

# Scan
# Fifteen chains take the 13,255 clk flops and the last takes the 79 reg_clk flops, so that no chain
# mixes domains. They are bits 64 to 79, after the tiles' 64 chains.
set scan_chains 16
set scan_chain_first 64
set scan_domains {clk 15 reg_clk 1}
set scan_no_chain_end *first_stage*
set scan_chain_limit 1000

# Placement
set place_density 0.45
set place_padding 1
set signal_layers M2-M7
set clock_layers M4-M7

# Repair
set port_buffer BUFx4_ASAP7_75t_L
set tie_separation 0.5
# Slew and capacitance are repaired 20% under the Liberty limits, and nets held to 32 loads, as in
# the tile. At 10% and no limit, top-eco-1 read 68 pins over 0.32 ns at SS and 73 at FF once routed:
# among the worst, net15551 (78 loads over 37.5 x 14.3 um, 0.380 ns at FF) and wires of 108 and
# 133 um with three and five loads (0.367 and 0.377 ns), each of which left placement under 10%.
set slew_margin 20
set cap_margin 20
set max_fanout 32
# No tighter input delays in the flow at the top (see the tile's flow_input_delays).
set flow_input_delays {}
set repair_setup 1
set setup_margin 0

# Clock tree
set clock_cluster_size 16
set clock_cluster_diameter 20
# A clock gate with at most clock_gate_own_max registers drives leaf buffers of our own, each for at
# most clock_gate_leaf_size registers within clock_gate_leaf_span (um), through levels of branch
# buffers where there are more than clock_gate_fanout leaves or they lie wider apart than
# clock_gate_span (um), and branches still more than clock_gate_reach apart are paired under
# buffers of their own. The gates take ICGx5, which has the ICGx2's clock pin load and setup time
# and drives the leaves' wires at about half the slew. The ICGx8DC's setup time is 35 ps longer.
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_gate_leaf_size 34
set clock_gate_leaf_span 30.0
set clock_gate_fanout 4
set clock_gate_span 30.0
# A reach of 60 um left two slot gates' branches of 57.7 and 57.2 um at 61.3 and 60.1 ps (top-cts-7,
# trial 1), so branches pair from 50 um on.
set clock_gate_reach 50.0
set clock_gate_own_max 300
# Designed trunks (clock.tcl): BUFx16f at every level, a size that the tree builder's own list
# leaves out, so that it takes the taps as roots and not as trees that it built itself. The tile
# trunk runs 2.4 um north of the tiles' clock pins (y = 134.34), the strip trunk along the strip's
# middle, after a delay chain that stands for part of the tile's own insertion delay. A BUFx16f
# keeps the slew of a clock_trunk_span (um) wire within 45 ps at SS on the platform's clock RC, so
# trunk wires get a repeater at least that often.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_tile_trunk_y 136.8
set clock_strip_trunk_y 180.0
set clock_strip_chain 2
set clock_trunk_span 45.0
# Pads that balance the register groups after the tree builder, and their delay at SS as counted
# (a BUFx4 into the next pad measured 25 to 28 ps on the platform's clock RC). The pad at a tile's
# clock pin (13 fF) is a BUFx12f.
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_delay 25.0
set clock_tile_pad_buffer BUFx12f_ASAP7_75t_L
set clock_balance_share 0.99
# A group whose launch paths cannot take its pads may stay this far (ps) ahead of the target. At 20
# the reset and grant registers' groups took seven pads and missed setup by 25 ps after the global
# route (top-cts-10); at 60 the global route's repair ends at -13.0 / +0.2 ps (top-cts-11).
set clock_launch_lead 60.0
# The tiles' flops are balanced this much (ps, late arrival at SS) after the median of the strip's
# registers, which puts the middle of the tile's own insertion within 7 ps of the strip's mean at
# SS, TT and FF. Ingress hold then leans on repair (3,574 tile pins before repair, the worst
# -15.3 ps at FF).
set clock_tile_offset 1.0
set hold_margin 4
# Hold repair took 9,292 buffers at 15% and stopped (RSZ-0060) with the 3.84 um margin.
set hold_buffer_percent 30
# Hold repair may also take the kit's four-stage hold buffer, which the fractional-drive rule keeps
# out of every other step. Repair picks the buffer with the most delay per area, which was BUFx2
# (12 ps at FF): the tiles' ingress and read-return pins missed hold by 10 to 38 ps at FF, and
# top-cts-8 took 14,868 of them, after which global routing did not clear its overflow. HB4xp67
# gives 30 to 35 ps at FF in 1.4 times the area.
set hold_cells {HB4xp67_ASAP7_75t_L}
# The tree stage's hold repair leaves this much setup slack (ps) on placement estimates. At 0 an
# HB4xp67 went onto an input buffer's storage path that then read -9.9 ps at global route, where the
# cell took 113 ps at SS (top-cts-9); hold that the tree stage leaves is repaired on the global
# route's wires, where setup is nearer the routed figure.
set hold_setup_margin 40

# Routing
# Global routing keeps more of M2 and M3 free and less of M5 and M7, so that long runs leave M2,
# where top-route-3's detailed route spent its first hours. On top-route-4's repaired placement this
# took M2's demand from 397,806 to 228,949 and its guides of 10 um or more from 78,514 to 30,613 um,
# with no overflow and 7% more wire (top-floorplan-1).
set layer_adjustments {M2 0.65 M3 0.45 M4 0.25 M5 0.15 M6 0.25 M7 0.15}

# Route repair
# Repair on the routes that the detailed router follows (flow/coal_top/route_repair.tcl): setup to
# this margin (ps) at SS, and hold keeping this much setup slack. The route of the legalized
# placement (flow/coal_top/route_legal.tcl) stops where it leaves more overflow than the routing
# stage allows (units), or more than two units in a cell.
set route_repair_setup_margin 5
set route_repair_hold_setup_margin 0
set route_overflow_limit 200

# Detailed route
# The router's first stubborn-tiles iteration (its eighth, numbered 7) ran out of memory at this
# size: at twelve threads it grew from 28 to 47 GB (top-route-5), and at eight from 30 to 49 GB in
# four minutes (top-route-6), both killed for memory with 25 and 34 violations left and no database
# written. The router runs the iteration numbered by -droute_end_iter too: at 7 it ran the
# stubborn-tiles iteration again and was killed the same way (top-route-7). Its guides-tiles
# iterations (numbered 5 and 6) already stand still (34 and 34 in top-route-6 and -7), so the
# router is given 5, which keeps it short of the stubborn tiles whether or not the iteration named
# runs (not yet run at 5); it then writes the database and its violation report, and what is left
# is mended at its cause from that report.
set route_iterations 5
# The detailed route runs alone on the machine (47 GB, 15 cores) at its own pinned thread count:
# twelve, on cores 3 to 14 (TOP_CPUS=3-14). Through the iterations before the stubborn tiles eight
# threads peaked at 32.5 GB (top-route-6) and twelve stood at 28 GB (top-route-5).
set route_threads 12

# ECO
# The ECO reroutes only what it touched and the nets that the routing stage's violation report
# names (flow/coal_top/eco.tcl). It ends with iteration 5, as the routing stage does (see
# route_iterations): the router's next iteration is its first over stubborn tiles, which ran out of
# memory on the whole top.
set eco_route_iterations 5
# Repair with cells on the routed database, as on the tile: slew and capacitance (design) where a
# pin is over its limit on the extracted wires, at eco_repair_margin (%), and hold after a first
# round of threshold swaps on what they leave under eco_hold_margin (ps) at FF. It was off at the
# top while the ECO's route stopped with DRT-1231 on tile-route-3's tile; the stray wire ends that
# caused that are now rerouted (flow/lib/eco.tcl), and the tile's ECO routed its repair (34 cells)
# to no violation in tile-route-7. The routing stage's violations are rerouted only inside this step.
# Setup repair runs between them at the top: the legalized placement's fresh route read setup
# -52.12 ps at SS where the repair on the route before legalization had left -15.02 ps (top-route-9),
# on long strip nets such as input buffer 6's have_second to the arbiter's granted positions.
set eco_route_repair {design setup hold}
set eco_repair_margin 5
set eco_hold_margin 3
# Clock nets over this slew (ps) on the extracted wires are routed again (0: off). Off at the top
# until its routed tree is read with it: the top's current tree is not yet detail-routed.
set eco_clock_slew_limit 0
# Threshold swaps on the routed database (flow/lib/vt_swap.tcl), which move no cell and change no
# wire: SLVT on the paths under the setup margin at SS and on the drivers of nets over the slew
# limit, then RVT from the launch side of paths under the hold margin at FF, where setup keeps its.
# The margins cover the gap between this stage's extraction (the routed database before fill) and
# sign-off's.
set eco_vt_swap 1
set eco_vt_setup_margin 3
set eco_vt_hold_margin 3
set eco_vt_rounds 4
