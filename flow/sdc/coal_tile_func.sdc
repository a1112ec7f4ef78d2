# coal_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test control
# scan_en is low in functional operation, which selects the D input of every scan flop and leaves
# each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress, south edge
set ingress_inputs [get_ports {in_valid in_addr[*] in_data[*] in_be[*]}]
set_input_delay {*}$outside -max 450 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress, north edge
# The valid bits drive the push and slot decode of the input buffer above, up to its slot gates'
# enables, so they leave the top 450 ps. The reset gates them too, which leaves its pin-to-pin path
# 889 - 27 - 200 - 450 = 212 ps inside the tile.
set egress_valid [get_ports {out_valid out_word_valid[*]}]
set egress_outputs [get_ports {out_addr[*] out_data[*] out_be[*]}]
set_output_delay {*}$outside -max 450 $egress_valid
set_output_delay {*}$outside -min 0 $egress_valid
set_output_delay {*}$outside -max 300 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 300 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Register port and reset, north edge
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -max 300 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

# The reset also gates in_ready on the south edge, so its pin-to-pin path crosses the whole tile.
# The top places each tile's last reset-pipeline flop beside this pin, which leaves 200 ps outside.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$outside -max 300 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Read-return bus, west to east
set_input_delay {*}$outside -max 455 [get_ports {rr_in_valid rr_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rr_in_valid rr_in_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {rr_out_valid rr_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rr_out_valid rr_out_data[*]}]

# Scan chain ends, north edge
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
