# ----------------------------------------------------------------------------
# shift.sdc    Sign-off constraints, scan shift at 100 MHz
# ----------------------------------------------------------------------------

# scan_en is left free, so that its paths to the scan flops' SE pins and to
# the clock gates' test enables are timed at the shift period, within the
# 2.0 ns port budget below. Each flop's D and SI paths are both timed.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk -period 10000 [get_ports clk]

# The gate's test enable passes clk unchanged, so the control registers
# shift on an undivided copy of it.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 1 -combinational \
  [get_pins {u_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram7_64x256/*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram7_64x256/*}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
