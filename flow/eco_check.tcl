# ----------------------------------------------------------------------------
# eco_check.tcl    Setup and slew at SS after every ECO swap
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/edits.tcl
read_db build/route/$design.odb
read_lef $hold_eco_lef
source flow/load.tcl
read_liberty $hold_eco_lib

foreach path {build/eco/vt_swaps.txt build/eco/clock_swaps.txt build/eco/hold_swaps.txt build/eco/hold_shift_swaps.txt} {
  apply_twin_swaps $path eco
}

# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef build/eco/routed.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]

report_worst_slack -max
report_tns
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/eco/setup.rpt

# The hold swaps slow only their own paths, which must still meet setup
set worst [sta::worst_slack_cmd max]
if {$worst < 0} {
  error "eco: setup misses by [expr {-$worst}] after the swaps"
}
