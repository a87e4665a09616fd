# ----------------------------------------------------------------------------
# kit_eco_shift.tcl    Output hold of shift mode at FF, by RVT twins
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
source flow/hold_twins.tcl
set start [clock seconds]

read_db $kit_eco_dir/route/$design.odb
set timing_corner FF
source flow/kit_eco_load.tcl
apply_twin_swaps $kit_eco_dir/trim/swaps.txt kit_eco
check_timing_views

# ============================================================================
# Shift mode
# ============================================================================
# The repair stages time the flow's constraints, which keep the control
# registers on the divided clock. In shift mode clk_ctl runs undivided, and
# the s_axil_ outputs, launched by its registers, are held against the mean
# arrival of clk: their output hold at FF is seen only with the shift
# mode's constraints. Twins share the layout, so the swaps need no routing.
# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef $kit_eco_dir/route/updated.spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set figures_before [timing_figures]
report_worst_slack -min

# Output ports get a wider margin, for the gap between the flow's reading
# of their output delays and sign-off's, as in the frozen flow's hold ECO
set swaps [hold_twin_swaps $eco_hold_margin_ps "kit_eco shift" [expr {$eco_hold_margin_ps + 10}]]
set figures_after [timing_figures]
report_worst_slack -min
set banned_swaps [lmap swap $swaps { expr {[dict exists $banned [lindex $swap 1]] ? $swap : [continue]} }]
if {[llength $banned_swaps] > 0} {
  error "kit_eco: swap to a banned cell, [lindex $banned_swaps 0]"
}

file mkdir $kit_eco_dir/shift
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $kit_eco_dir/shift/hold.rpt
write_swap_list $kit_eco_dir/shift/swaps.txt $swaps

stage_report $kit_eco_dir/reports/shift.rpt "Hold at FF on the routed database, shift mode's constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed after_ $figures_after] \
  [list rvt_swapped [llength $swaps] minutes [expr {([clock seconds] - $start) / 60}]]]
