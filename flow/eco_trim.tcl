# ----------------------------------------------------------------------------
# eco_trim.tcl    Routed repair: setup and slew at SS by Vt swaps
# ----------------------------------------------------------------------------
# Every net is routed and extracted again here. What the new wires cost
# setup or slew is taken by SLVT twins, which share the layout but for the
# implant, so that no wire changes. The final stage applies the list.

source flow/settings.tcl
source flow/edits.tcl
set start [clock seconds]
# Setup margin at SS on the extracted wires, as in the kit ECO's trim stage
set trim_margin_ps 3

read_db build/eco_route/$design.odb
source flow/load.tcl
read_liberty $hold_eco_lib
check_timing_views
# Parasitics of the routed wires, extracted by flow/extract.tcl
set figures_before [time_routed build/eco_route/trim.spef constraints/$design.sdc]
report_tns

# ============================================================================
# Vt swaps
# ============================================================================
# Every net is routed and extracted here. What setup or slew misses is taken
# by SLVT twins (flow/edits.tcl), so that no wire changes; the final stage
# applies the list to the routed database.
# Scan flops may take SLVT twins, as in the swap ECO (flow/eco.tcl)
unset_dont_use [get_lib_cells */SDF*_ASAP7_75t_SL]
set swaps [trim_by_twins $trim_margin_ps build/eco_route/slew.rpt]
set figures_after [timing_figures]
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/eco_route/reports/trim_setup.rpt
set slvt [check_slvt_share]
write_swap_list build/eco_route/trim_swaps.txt $swaps

stage_report build/eco_route/reports/trim.rpt "Setup and slew at SS on the routed wires, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed after_ $figures_after] \
  [list vt_swapped [llength $swaps] slvt_share_pct [format %.2f $slvt] \
        minutes [expr {([clock seconds] - $start) / 60}]]]
