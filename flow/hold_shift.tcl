# ----------------------------------------------------------------------------
# hold_shift.tcl    Output hold of shift mode at FF, after the clock tree
# ----------------------------------------------------------------------------

# The flow's constraints time the control registers on the divided clock.
# In shift mode clk_ctl runs undivided, and the s_axil_ outputs, launched by
# its registers about 55 to 70 ps before the mean arrival of clk, against
# which the outputs are held, came within a few ps of hold at FF: run C
# missed by 1.2 ps at sign-off, and in run D the flow read -17.2 ps after
# routing, where the RVT swaps of the routed ECO mend at most about 12 ps.
# This session repairs the outputs' hold in shift mode on placement
# estimates, with delay cells, while they can still be placed and routed.

source flow/settings.tcl
source flow/gate_view.tcl
read_db build/cts/hold_func.odb
set timing_corner FF
set cell_libs [lmap lib $cell_libs {
  expr {[string match *_SEQ_* $lib] ? [open_gate_view [string map {_SS_ _FF_} $lib] build/cts/liberty] : $lib}
}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]

# Only the output ports are repaired here: every other endpoint's hold is
# the functional session's, whose constraints leave scan_en free and so
# cover the shift paths between registers
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro"] -filter "direction == input"]
set_false_path -hold -to [all_registers -data_pins]
if {[llength $macro_inputs] > 0} {
  set_false_path -hold -to $macro_inputs
}
report_worst_slack -min
set before [sta::worst_slack_cmd min]

# The margin covers the gap from estimates to extraction (10 ps, as for
# every endpoint), the flow's one-corner reading of the output delays'
# reference against sign-off's (5.5 ps in run C) and the drift of that
# reference between routings of the same tree (17 ps from run C to run D)
set shift_output_hold_margin_ps 35
repair_timing -hold -hold_margin $shift_output_hold_margin_ps -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -min
puts [format "hold_shift: output hold in shift at FF from %.2f to %.2f ps" \
  [expr {1e12 * $before}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/cts/reports/hold_shift.rpt

write_db build/cts/$design.odb
