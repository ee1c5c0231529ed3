# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]

# MODE
# scan_en and test_mode stay free here, so that repair also sees the shift paths at the functional clock.
set_input_delay -clock clk_core 0.0 [get_ports {scan_en test_mode}]
# Paths that start at them are not timed, since every sign-off mode holds both by case analysis; repair would
# otherwise pad the reset bypass with delay cells. Paths through the scan multiplexers stay timed.
set_false_path -from [get_ports {scan_en test_mode}]

# SCAN PORTS
# Outside shift, scan data ports keep the egress budget so that they stay constrained.
set scan_port_delay 3.9
