# ----------------------------------------------------------------------------
# hold.tcl    Hold repair at FF after the clock tree
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/cts/tree.odb
set timing_corner FF
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# The kit's delay cells are xp67 drives, outside the xp33 ban. Freed here,
# one of them replaces two or three buffers on a scan path.
unset_dont_use [get_lib_cells $hold_cells]

# The margin covers the gap between placement estimates and extraction
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

file mkdir build/cts/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/cts/reports/hold.rpt
tee -quiet -file build/cts/reports/hold_summary.rpt {report_worst_slack -min}
tee -quiet -append -file build/cts/reports/hold_summary.rpt {report_design_area}

write_db build/cts/hold_func.odb
