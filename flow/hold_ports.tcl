# ----------------------------------------------------------------------------
# hold_ports.tcl    Port hold at FF after the clock tree: HOLD_PORTS=inputs
#                   (functional constraints) or outputs (shift mode)
# ----------------------------------------------------------------------------

# The flow's constraints time the control registers on the divided clock.
# In shift mode clk_ctl runs undivided, and the s_axil_ outputs, launched by
# its registers about 55 to 70 ps before the mean arrival of clk, against
# which the outputs are held, came within a few ps of hold at FF: run C
# missed by 1.2 ps at sign-off, and in run D the flow read -17.2 ps after
# routing, where the RVT swaps of the routed ECO mend at most about 12 ps.
# This session repairs the outputs' hold in shift mode on placement
# estimates, with delay cells, while they can still be placed and routed.

#
# The port delays count from the register nearest the mean arrival of clk.
# Sign-off picks it on extracted parasitics, and a pick made before routing
# can lie 13 to 17 ps away from it: in run D the rec_data inputs, which the
# functional session had repaired with its 10 ps margin, missed hold at FF
# by 8.7 ps at sign-off (130 endpoints). The inputs session repairs the
# paths from input ports on the flow's constraints with a wider margin.

source flow/settings.tcl
source flow/gate_view.tcl
set port_side [expr {[info exists ::env(HOLD_PORTS)] ? $::env(HOLD_PORTS) : ""}]
if {$port_side ni {inputs outputs}} {
  error "hold: HOLD_PORTS '$port_side' is neither inputs nor outputs"
}
read_db [expr {$port_side eq "inputs" ? "build/cts/hold_func.odb" : "build/cts/hold_inputs.odb"}]
set timing_corner FF
if {$port_side eq "outputs"} {
  set cell_libs [lmap lib $cell_libs {
    expr {[string match *_SEQ_* $lib] ? [open_gate_view [string map {_SS_ _FF_} $lib] build/cts/liberty] : $lib}
  }]
}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc [expr {$port_side eq "inputs" ? "constraints/$design.sdc" : "constraints/shift.sdc"}]
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]

# Only the ports' paths are repaired here: every other path's hold is the
# functional session's, whose constraints leave scan_en free and so cover
# the shift paths between registers
# The SRAMs are found by their masters: a filter on is_macro matched no cell,
# so neither false path below was ever set, and the port sessions mended
# SRAM pin paths at their 30 and 35 ps margins (about 1,000 delay cells that
# sign-off did not need in release 1.0)
set macros {}
foreach name $macro_names {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $name" *]]
}
if {[llength $macros] == 0} {
  error "hold_ports: no SRAM macro of $macro_names found"
}
if {$port_side eq "outputs"} {
  set_false_path -hold -to [all_registers -data_pins]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
  if {[llength $macro_inputs] > 0} {
    set_false_path -hold -to $macro_inputs
  }
} else {
  set_false_path -hold -from [all_registers -clock_pins]
  set macro_clocks [get_pins -quiet -of_objects $macros -filter "name == $sram_clock_pin"]
  if {[llength $macro_clocks] > 0} {
    set_false_path -hold -from $macro_clocks
  }
}
report_worst_slack -min
set before [sta::worst_slack_cmd min]

# The margins cover the gap from estimates to extraction (10 ps, as for
# every endpoint) and the distance of the flow's reference register from
# sign-off's (5.5 ps in run C, 13.7 ps on the rec_data inputs of run D),
# and for the outputs the drift of the flow's reference between routings of
# the same tree (17 ps from run C to run D)
set port_hold_margin_ps [dict get {inputs 30 outputs 35} $port_side]
repair_timing -hold -hold_margin $port_hold_margin_ps -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -min
puts [format "hold: hold of the %s at FF from %.2f to %.2f ps" $port_side \
  [expr {1e12 * $before}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/cts/reports/hold_$port_side.rpt

write_db [expr {$port_side eq "inputs" ? "build/cts/hold_inputs.odb" : "build/cts/$design.odb"}]
