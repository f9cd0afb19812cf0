# ----------------------------------------------------------------------------
# rop_constant_patch.sdc : synthesis constraints of the ECO patch
# ----------------------------------------------------------------------------
# Times in ps. The patch is synthesized alone, so its ports stand for the
# release 1.1 nets at the cut: factor select outputs arrive late and the
# multipliers behind them need the rest of the cycle.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk        -period 1176  [get_ports clk]
create_clock -name active_clk -period 1176  [get_ports active_clk]
create_clock -name ring_clk   -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Cut nets
# ----------------------------------------------------------------------------
# The constant's term must be ready before the release 1.1 factor, about
# 300 ps after the clock, so that the product stage keeps its depth. The
# factor itself passes one gate of 40 ps.
set_input_delay  -clock clk 260 [get_ports factor_in*]
set_output_delay -clock clk 876 [get_ports factor_out*]
set_input_delay  -clock ring_clk 5000 [get_ports ring_data_in*]
set_output_delay -clock ring_clk 4000 [get_ports ring_data_out*]

# ----------------------------------------------------------------------------
# Register outputs
# ----------------------------------------------------------------------------
set_input_delay -clock clk      100 [get_ports {rst_n record_valid_n record_stage_valid_n hold_valid_n state_n*}]
set_input_delay -clock ring_clk 100 [get_ports {word_n* ring_rst_n}]
set_input_delay -clock ring_clk 100 [get_ports scan_en]

# The shadow crosses into clk only while the ring refuses writes, as in the
# slice's own constraints.
set_clock_groups -asynchronous -group ring_clk -group {clk active_clk}
