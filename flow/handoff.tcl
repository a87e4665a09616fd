# ----------------------------------------------------------------------------
# handoff.tcl    Layout, abstract, netlists and model constraints
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/handoff_kit.tcl
set handoff_db [handoff_setting HANDOFF_DB]

set gds [handoff_setting HANDOFF_GDS]
if {![file exists $gds]} {
  error "handoff: no layout $gds"
}
file mkdir $handoff_dir
read_db $handoff_db

# ============================================================================
# Layout and abstract
# ============================================================================
file copy -force $gds $handoff_dir/$design.gds
view_written GDS $handoff_dir/$design.gds

write_abstract_lef $handoff_dir/$design.lef
view_written "abstract LEF" $handoff_dir/$design.lef

# ============================================================================
# Netlists
# ============================================================================
write_verilog $handoff_dir/$design.v
view_written netlist $handoff_dir/$design.v

write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
view_written "netlist, supply pins" $handoff_dir/${design}_pg.v

# ============================================================================
# Timing model constraints
# ============================================================================
# The model maker sets port delays, loads and derates aside, and it counts a
# driving cell on the clock port into every arc, so the model's constraints
# keep only the clock and the mode of the functional constraints. It hangs
# arcs only on clock ports, so the control clock is left out. Its registers
# are then timed from clk through the clock gate, whose edges they share.
read_corner SS
read_sdc constraints/func.sdc
write_sdc -no_timestamp $handoff_dir/func_as_read.sdc

set kept {current_design create_clock set_clock_uncertainty set_case_analysis}
set lines [list \
  "# $design timing model constraints, derived by flow/handoff.tcl from" \
  "# constraints/func.sdc. They keep clk, its uncertainty and the mode." \
  ""]
set source [open $handoff_dir/func_as_read.sdc]
while {[gets $source line] >= 0} {
  if {[lindex [split $line] 0] in $kept && [string first clk_ctl $line] < 0} {
    lappend lines $line
  }
}
close $source
file delete $handoff_dir/func_as_read.sdc
lappend lines {set_propagated_clock [all_clocks]}

if {[llength [lsearch -all -regexp $lines {^create_clock .*get_ports \{clk\}}]] != 1} {
  error "handoff: the functional constraints define no clk on its port"
}
set model_sdc [open $handoff_dir/${design}_model.sdc w]
puts $model_sdc [join $lines \n]
close $model_sdc
view_written "model constraints" $handoff_dir/${design}_model.sdc
