# ----------------------------------------------------------------------------
# kit_eco_trim.tcl    Setup and slew at SS after routing, by Vt swaps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/route/$design.odb
source flow/kit_eco_load.tcl
check_timing_views
# Every net has its wires here, so the parasitics are all extracted
set figures_before [time_routed $kit_eco_dir/route/updated.spef constraints/$design.sdc]
report_tns

# ============================================================================
# Vt swaps
# ============================================================================
# Every net is routed and extracted here. What setup or slew misses is taken
# by SLVT twins (flow/edits.tcl), so that no wire changes; the final stage
# applies the list to the routed database.
#
# A hold cell already on its SLVT twin has no faster twin, and the Vt swap
# then takes a buffer of the same function in its place: in run U it made
# hold22093 (HB4xp67 SLVT, which the frozen swap ECO had given it) a BUFx4
# LVT, which has another layout, and the stage stopped on its twin check.
# Such cells are held while the swaps run.
set held [get_cells -quiet -filter "ref_name =~ HB*_ASAP7_75t_SL" *]
if {[llength $held] > 0} {
  set_dont_touch $held
}
set swaps [trim_by_twins $eco_trim_margin_ps $kit_eco_dir/trim/slew.rpt]
if {[llength $held] > 0} {
  unset_dont_touch $held
}
puts "kit_eco: [llength $held] hold cells on their SLVT twins held"
set figures_after [timing_figures]
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $kit_eco_dir/trim/setup.rpt
set slvt [check_slvt_share]
write_swap_list $kit_eco_dir/trim/swaps.txt $swaps

stage_report $kit_eco_dir/reports/trim.rpt "Setup and slew at SS on the routed database, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed after_ $figures_after] \
  [list vt_swapped [llength $swaps] slvt_share_pct [format %.2f $slvt] \
        minutes [expr {([clock seconds] - $start) / 60}]]]
