# ----------------------------------------------------------------------------
# kit_eco_clock.tcl    Clock pin slew at TT by larger leaf buffers
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/cells/$design.odb
set timing_corner TT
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

# ============================================================================
# Slow leaves
# ============================================================================
# The driver of each clock pin within the margin of the limit takes the next
# buffer up, and the round repeats while any such pin is left. The leaf
# keeps its extracted wire here, which the larger buffer's pin barely moves,
# and is routed again after the last edit.
set target [expr {$clock_slew_limit_ps - $clock_slew_margin_ps}]
start_edits
set before [snapshot]

proc slow_leaf_drivers {target} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[pin_slew $pin] <= $target} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set resized {}
set stuck {}
for {set round 0} {$round < 4} {incr round} {
  set drivers [slow_leaf_drivers $target]
  set changed 0
  foreach name $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set position [lsearch -exact $eco_clock_buffers $master]
    if {$position < 0 || $position == [llength $eco_clock_buffers] - 1} {
      dict set stuck $name $master
      continue
    }
    set larger [lindex $eco_clock_buffers [expr {$position + 1}]]
    replace_cell $inst [get_lib_cells */$larger]
    dict set resized $name $larger
    incr changed
    puts "kit_eco: $name from $master to $larger"
  }
  puts [format "kit_eco: clock round %d, %d slow leaf drivers, %d resized, worst clock pin slew %.2f ps" \
    $round [llength $drivers] $changed [worst_clock_pin_slew]]
  if {$changed == 0} break
}
set figures_estimated [timing_figures]
dict for {name master} $stuck {
  puts "kit_eco: $name ($master) has no larger clock buffer"
}

# ============================================================================
# Placement and guides of the changes
# ============================================================================
set touched 0
if {[dict size $resized] > 0} {
  legalize $before
  set touched [close_edits $before]
}
trunk_rule_on
set changes [change_counts $before]
file mkdir $kit_eco_dir/clock
write_db $kit_eco_dir/clock/$design.odb

stage_report $kit_eco_dir/reports/clock.rpt "Clock pin slew at TT, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed estimated_ $figures_estimated] \
  $changes \
  [list leaf_drivers_resized [dict size $resized] leaf_drivers_without_larger_buffer [dict size $stuck] \
        nets_touched $touched slvt_share_pct [format %.2f [check_slvt_share]] \
        minutes [expr {([clock seconds] - $start) / 60}]]]
