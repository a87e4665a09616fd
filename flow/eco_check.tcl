# ----------------------------------------------------------------------------
# eco_check.tcl    Setup and slew at SS after every ECO swap
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/edits.tcl
read_db build/route/$design.odb
read_lef $hold_eco_lef
source flow/load.tcl
read_liberty $hold_eco_lib

foreach path {build/eco/vt_swaps.txt build/eco/clock_swaps.txt} {
  apply_twin_swaps $path eco
}

# Masters ahead of the hold swaps
set block [ord::get_db_block]
set hold_masters {}
foreach path {build/eco/hold_swaps.txt build/eco/hold_shift_swaps.txt} {
  set list [open $path]
  while {[gets $list line] >= 0} {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: hold swap of $name names no instance"
    }
    dict set hold_masters $name [[$inst getMaster] getName]
  }
  close $list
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

# A hold swap can slow a cell on a path with no setup to spare (run S: a
# merge-tree head flop, -3.8 ps at SS). Such swaps are undone, and their
# hold paths are left to the routed repair's delay cells.
set reverts {}
for {set round 0} {$round < 4 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $hold_masters $name] && ![dict exists $chosen $name]} {
        dict set chosen $name $inst
      }
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {name inst} $chosen {
    set master [dict get $hold_masters $name]
    replace_cell $inst [get_lib_cells $master]
    lappend reverts [list $name $master]
    dict unset hold_masters $name
  }
  puts "eco: setup round $round, [dict size $chosen] hold swaps undone"
}
write_swap_list build/eco/hold_reverts.txt $reverts

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/eco/setup.rpt

# The remaining hold swaps slow only their own paths, which must still meet
# setup
set worst [sta::worst_slack_cmd max]
if {$worst < 0} {
  error "eco: setup misses by [expr {-$worst}] after the swaps"
}
puts "eco: [llength $reverts] hold swaps undone for setup"
