# Bad case for the flat timing script: the functional constraints with 600 ps of setup uncertainty,
# which no register-to-register path in the design can meet
source flow/sdc/coal_top_func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
