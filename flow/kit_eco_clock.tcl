# ----------------------------------------------------------------------------
# kit_eco_clock.tcl    Clock pin slew at TT by larger leaf buffers
# ----------------------------------------------------------------------------
# The driver of each clock pin within the margin of the limit takes the next
# buffer up (flow/edits.tcl). The leaf keeps its extracted wire here, which
# the larger buffer's pin barely moves, and is routed again after the last
# edit.

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/cells/$design.odb
set timing_corner TT
source flow/kit_eco_load.tcl
check_timing_views
set figures_before [time_routed $kit_eco_dir/cells/updated.spef constraints/$design.sdc]
set rows [leaf_edit $leaf_clock_drivers [expr {$clock_slew_limit_ps - $clock_slew_margin_ps}]]
file mkdir $kit_eco_dir/clock
write_db $kit_eco_dir/clock/$design.odb

stage_report $kit_eco_dir/reports/clock.rpt "Clock pin slew at TT, flow constraints" [concat \
  [prefixed before_ $figures_before] $rows [list minutes [expr {([clock seconds] - $start) / 60}]]]
