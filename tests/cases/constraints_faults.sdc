# Constraint faults for the constraint check

# clock only, so every port path is unconstrained
create_clock -name clk -period 1000 [get_ports clk]

# a name that matches nothing
set_input_delay -clock clk -max 400 [get_ports s_particle_tdata*]
