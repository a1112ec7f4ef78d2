# Bad case for the constraint check (make top-constraints): the top's core clock alone, so the
# register port's clock, its registers' constraints and every port's delay are missing, and the
# check must report unconstrained endpoints.
create_clock -name clk -period 889 [get_ports clk]
