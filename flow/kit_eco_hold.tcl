# ----------------------------------------------------------------------------
# kit_eco_hold.tcl    Hold repair at FF after the setup repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/setup/$design.odb
set timing_corner FF
source flow/kit_eco_load.tcl
check_timing_views
# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_parasitics $kit_eco_dir/cells/updated.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
set figures_before [timing_figures]
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================
# The delay cells are xp67 drives, outside the ban, and freed as in the
# frozen flow's hold stage. Setup is judged here at FF only, so the stages
# after routing hold every path to setup at SS.
start_edits
set before [snapshot]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_passes $eco_hold_passes
set figures_estimated [timing_figures]
report_worst_slack -min
set slvt [check_slvt_share]

# ============================================================================
# Placement and guides of the changes
# ============================================================================
legalize $before
set touched [close_edits $before]
set changes [change_counts $before]
file mkdir $kit_eco_dir/hold
write_db $kit_eco_dir/hold/$design.odb

stage_report $kit_eco_dir/reports/hold.rpt "Hold at FF, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed estimated_ $figures_estimated] \
  $changes \
  [list nets_touched $touched slvt_share_pct [format %.2f $slvt] minutes [expr {([clock seconds] - $start) / 60}]]]
