# ----------------------------------------------------------------------------
# place.tcl    Port buffers, design repair and detailed placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/place/global.odb
source flow/load.tcl
read_sdc constraints/$design.sdc
relax_scan_enable

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Setup repair by sizing, buffering and Vt swaps, before legalization
repair_timing -setup -skip_pin_swap -max_passes 5

# ============================================================================
# Legalization
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
file mkdir build/place/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/place/reports/setup.rpt
tee -quiet -file build/place/reports/summary.rpt {report_worst_slack -max}
tee -quiet -append -file build/place/reports/summary.rpt {report_tns}
tee -quiet -append -file build/place/reports/summary.rpt {report_design_area}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
set summary [open build/place/reports/summary.rpt a]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

# Supplies of the cells added in this stage
global_connect

write_db build/place/$design.odb
write_def build/place/$design.def
