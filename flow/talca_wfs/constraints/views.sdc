# Constraints of the timing models. Inputs get a transition but no driving cell, because
# write_timing_model counts a driver's delay into every arc, and the level that places the
# block times its own drivers and adds its own uncertainty.

# clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# scan_mode is held at 0, because the reset bypass would otherwise give the model an arc
# from each reset pin to the handshake outputs, which no constant at the level above can
# switch off. scan_en stays free, so the scan inputs keep their arcs for the shift mode.
set_case_analysis 0 [get_ports scan_mode]

# input transition, about what a port buffer or a neighbor's output register gives
set_input_transition 20 [all_inputs]

# No derate here: write_timing_model leaves it out of the arcs anyway, and the level
# that places the block derates the block's arcs by its own 5%.
