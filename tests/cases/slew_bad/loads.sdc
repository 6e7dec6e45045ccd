# Loads that no driver of the block meets: an output port and a clock net
set_load 1.0 [get_ports apb_pready]
set_load 0.5 [get_nets -of_objects [get_pins u_binner.sample_first_reg/CLK]]
