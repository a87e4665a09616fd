# ----------------------------------------------------------------------------
# dedup_engine.sdc    Flow constraints, functional clocks with scan_en free
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk -period 1000 [get_ports clk]

# The control clock is made on the gate output, not on the divider flop,
# because the tree builder stops on a generated clock at a divider's output.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 \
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
# Delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set port_budgets {
  m_axi_   {clk     400}
  rec_     {clk     550}
  wrn_     {clk     500}
  mc_      {clk     450}
  s_axil_  {clk_ctl 900}
}
set other_budget {clk 500}

proc budget_of {name} {
  foreach {prefix budget} $::port_budgets {
    if {[string match ${prefix}* $name]} {
      return $budget
    }
  }
  return $::other_budget
}

set inputs  {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  dict lappend inputs [budget_of [get_full_name $port]] $port
}
foreach port [all_outputs] {
  dict lappend outputs [budget_of [get_full_name $port]] $port
}

dict for {budget ports} $inputs {
  lassign $budget clock delay
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}
dict for {budget ports} $outputs {
  lassign $budget clock delay
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}
