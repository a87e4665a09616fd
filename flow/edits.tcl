# ----------------------------------------------------------------------------
# edits.tcl    Edits and incremental routing on a routed database
# ----------------------------------------------------------------------------
# Shared by the frozen flow's swap ECO (flow/eco.tcl and the sessions after
# it), its routed repair (flow/eco_leaf.tcl and the stages after it) and the
# kit-update ECO. Messages carry ::edit_tag.

if {![info exists ::edit_tag]} {
  set ::edit_tag eco
}
source flow/keepout.tcl

# Cells that a slow leaf's driver may take, smallest first. A clock gate
# copy drives its flops as a leaf buffer does; ICGx8DC is the strongest gate
# (run H's routed repair left one ICGx5 copy of 20 flops at 82.2 ps of clock
# pin slew at TT).
set leaf_clock_drivers {
  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
}
# ============================================================================
# Database figures
# ============================================================================
# SLVT share of the standard cells, with taps, fill and macros left out as
# in the figures script
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc check_slvt_share {} {
  lassign [slvt_share] slvt cells percent
  puts [format "$::edit_tag: SLVT share %.2f%% (%d of %d cells)" $percent $slvt $cells]
  if {$percent > 100.0 * $::slvt_share_max} {
    error [format "$::edit_tag: SLVT share %.2f%% over %.0f%%" $percent [expr {100.0 * $::slvt_share_max}]]
  }
  return $percent
}

# Signal nets with at least two pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# ============================================================================
# Timing figures
# ============================================================================
# A cell without a timing view drops out of every path unseen
proc check_timing_views {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[dict exists $missing [$master getName]]} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      dict set missing [$master getName] 1
    }
  }
  if {[dict size $missing] > 0} {
    error "$::edit_tag: no timing view for [join [dict keys $missing] {, }]"
  }
}

proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set worst [expr {max($worst, [get_property $pin $property])}]
  }
  return $worst
}

# Register and SRAM clock pins, in ps
proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}

# ============================================================================
# Edits and incremental routing
# ============================================================================
# Master, place and nets of every instance, to find what an edit touched
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Instances that are new or changed master, place or nets since the snapshot
proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    if {$now ne [dict get $before $name]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets on changed or removed instances, and new nets
proc touched_nets {before} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [changed_instances $before] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $state 3] {
        dict set names $net_name 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Unchanged cells are locked while the placer legalizes, so that only new
# and resized cells move
proc legalize {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [changed_instances $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [dict size $changed]
}

# The global router charges and refunds a net with a non-default rule at
# different costs when it rips the net up (GRT-0229, usage=65535), so the
# trunk nets lose their rule while it runs, as in the frozen flow
proc trunk_rule_off {} {
  set ::trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::trunk_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
}

proc trunk_rule_on {} {
  if {![info exists ::trunk_nets]} return
  foreach entry $::trunk_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  set ::trunk_nets {}
}

proc start_edits {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
  remove_fillers
  trunk_rule_off
  global_route -start_incremental
}

# Touched nets lose their wires and get new guides from the global router.
# The detailed router takes them all in one pass after the last edit.
# Returns the number of nets touched.
proc close_edits {before} {
  set nets [touched_nets $before]
  foreach net $nets {
    if {[lsearch -index 0 $::trunk_nets $net] >= 0} {
      error "$::edit_tag: clock trunk net [$net getName] was touched"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  trunk_rule_on
  global_connect
  return [llength $nets]
}

# Extracted parasitics where the wires are those of the extraction, and
# placement estimates on the kit's scaled RC for the nets that an earlier
# stage left without wires. The estimates are made first, because the
# estimator needs its own set-up for a single net, and the parasitics read
# after them replace theirs.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  read_spef $spef
  set estimated 0
  foreach name [unrouted_nets] {
    est::estimate_parasitic_net [get_nets $name]
    incr estimated
  }
  puts "$::edit_tag: $estimated nets without wires on placement estimates"
  return $estimated
}

# Markers left in the router's report. The router writes an empty report
# when it leaves none, and a report that holds no marker line is not read.
proc drc_count {path} {
  if {![file exists $path]} {
    error "$::edit_tag: no router report $path"
  }
  set count 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp -nocase {violation type} $line]} {
      incr count
    }
  }
  close $report
  if {$count == 0 && [file size $path] > 0} {
    error "$::edit_tag: no marker read from the router report $path"
  }
  return $count
}

# Added, removed, swapped, resized and moved cells since the snapshot
proc change_counts {before} {
  set block [ord::get_db_block]
  set counts [dict create added 0 removed 0 vt_swapped 0 resized 0 moved 0]
  foreach inst [changed_instances $before] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master old_location
    set new_master [[$inst getMaster] getName]
    if {$old_master ne $new_master} {
      regsub {_ASAP7_75t_(L|SL|R)$} $old_master {} old_stem
      regsub {_ASAP7_75t_(L|SL|R)$} $new_master {} new_stem
      dict incr counts [expr {$old_stem eq $new_stem ? "vt_swapped" : "resized"}]
    } elseif {[$inst getLocation] ne $old_location} {
      dict incr counts moved
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  return $counts
}

# ============================================================================
# Stage reports
# ============================================================================
proc timing_figures {} {
  sta::find_timing -full_update
  return [list \
    setup_wns_ps      [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    setup_tns_ps      [format %.2f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
    hold_wns_ps       [format %.2f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    hold_tns_ps       [format %.2f [expr {1e12 * [sta::total_negative_slack_cmd min]}]] \
    slew_failing      [sta::max_slew_violation_count] \
    cap_failing       [sta::max_capacitance_violation_count] \
    clock_pin_slew_ps [format %.2f [worst_clock_pin_slew]]]
}

proc prefixed {prefix rows} {
  set out {}
  foreach {name value} $rows {
    lappend out $prefix$name $value
  }
  return $out
}

proc stage_report {path title rows} {
  set out [open $path.new w]
  puts $out "# $title"
  foreach {name value} $rows {
    puts $out [format "%-24s %s" $name $value]
  }
  close $out
  file rename -force $path.new $path
  foreach {name value} $rows {
    puts [format "$::edit_tag: %-24s %s" $name $value]
  }
}

# ============================================================================
# Slow clock leaves
# ============================================================================
# Drivers of the leaves whose slowest register or SRAM clock pin lies above
# target (ps)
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

# The driver of each clock pin above target takes the next cell of its
# ladder, and the round repeats while any such pin is left, up to rounds.
# The leaf keeps its present parasitics here, which the larger buffer's pin
# barely moves, and is routed again after the last edit. Returns a dict of
# two dicts: resized (instance to new master) and stuck (instance to its
# master, already the largest or no clock buffer of the list).
proc resize_slow_leaves {ladders target rounds} {
  set resized {}
  set stuck {}
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [slow_leaf_drivers $target]
    set changed 0
    foreach name $drivers {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set buffers {}
      foreach ladder $ladders {
        if {[lsearch -exact $ladder $master] >= 0} {
          set buffers $ladder
        }
      }
      set position [lsearch -exact $buffers $master]
      if {$position < 0 || $position == [llength $buffers] - 1} {
        dict set stuck $name $master
        continue
      }
      set larger [lindex $buffers [expr {$position + 1}]]
      replace_cell $inst [get_lib_cells */$larger]
      dict set resized $name $larger
      incr changed
      puts "$::edit_tag: $name from $master to $larger"
    }
    puts [format "$::edit_tag: clock round %d, %d slow leaf drivers, %d resized, worst clock pin slew %.2f ps" \
      $round [llength $drivers] $changed [worst_clock_pin_slew]]
    if {$changed == 0} break
  }
  dict for {name master} $stuck {
    puts "$::edit_tag: $name ($master) has no larger clock buffer"
  }
  return [dict create resized $resized stuck $stuck]
}

# ============================================================================
# Detailed routing of the open nets
# ============================================================================
# Each net left without wires must have the guides of its incremental
# global route. The router works over the whole die however few nets are
# open (it peaked at 22 GB on this design). Writes its markers to
# drc_report and returns the number of nets routed; fails on a net left
# without wires.
proc route_open_nets {drc_report} {
  set block [ord::get_db_block]

  # Nets whose pins an earlier session's router found without access point
  set access_list [file rootname $drc_report]_access.txt
  if {[file exists $access_list]} {
    set list [open $access_list]
    foreach name [split [string trim [read $list]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$::edit_tag: $access_list names no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$::edit_tag: $name loses its wires ahead of routing, after DRT-1231 in a session before"
    }
    close $list
  }

  set unrouted [unrouted_nets]
  foreach name $unrouted {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "$::edit_tag: net $name has neither wires nor guides"
    }
  }
  puts "$::edit_tag: [llength $unrouted] nets to route"
  file delete $drc_report
  if {[llength $unrouted] == 0} {
    close [open $drc_report w]
    return 0
  }
  route_with_retries $drc_report

  # Run I's routed repair left 15 markers, shorts and spacing on M3 between
  # a rerouted net and its neighbours, which the router's own iterations
  # did not clear. Every net of a marker loses its wires and is routed
  # again, twice at most.
  for {set round 0} {$round < 2 && [drc_count $drc_report] > 0} {incr round} {
    set report [open $drc_report]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
      dict set names $name 1
    }
    close $report
    set cleared 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {$cleared == 0} break
    puts "$::edit_tag: [drc_count $drc_report] markers left, $cleared of their nets routed again"
    route_with_retries $drc_report
  }

  set left [unrouted_nets]
  if {[llength $left] > 0} {
    error "$::edit_tag: [llength $left] nets without wires after routing, first [lindex $left 0]"
  }
  return [llength $unrouted]
}

# The router can stop with DRT-1231 on a pin of a net that no edit touched
# (run H: a scan flop's SE pin beside no new cell). By then it has written
# part of its first iteration into the database, and a second run in the
# same session kept those wires and their markers (run S: 175 left). So the
# pin's net goes on the access list and the session stops; the next session
# starts again from the database before routing, without that net's wires.
proc route_with_retries {drc_report} {
  set block [ord::get_db_block]
  set router_log [file rootname $drc_report]_router.log
  set command [list detailed_route \
    -output_drc      $drc_report \
    -droute_end_iter $::route_iterations \
    -save_guide_updates \
    -verbose 1]
  grid_keepout_on
  set failed [catch {tee -file $router_log $command} message]
  grid_keepout_off
  if {!$failed} {
    return
  }
  set log [open $router_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "$::edit_tag: detailed routing failed: $message"
  }
  set list [open [file rootname $drc_report]_access.txt a]
  foreach {line pin_name} $pins {
    set inst [$block findInst [file dirname $pin_name]]
    set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      close $list
      error "$::edit_tag: no net on $pin_name"
    }
    puts $list [[$pin getNet] getName]
  }
  close $list
  error "$::edit_tag: DRT-1231 at [lindex $pins 1], to be routed again in a new session"
}

# ============================================================================
# Setup and slew on routed wires by Vt swaps
# ============================================================================
# Setup within margin (ps) is taken by SLVT twins, then the drivers of pins
# over the slew limit get theirs (slew_report holds the last violator
# report). Twins share the layout but for the implant, so no wire changes;
# the router's callbacks drop the wires of every net on a swapped cell,
# though, so the session's database must not be written: the swaps are
# returned as a list of {instance master} to apply in a session of its own.
proc trim_by_twins {margin slew_report} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The repair's database callbacks need the router's grid, although no net
  # is routed again
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
  trunk_rule_off
  global_route -start_incremental

  # The platform bars the hold cells' SLVT twins (*xp*), and the repair's
  # Vt swap then takes another cell of the same function for a hold cell on
  # a failing path: in run U it made an input's HB4xp67 a BUFx4 SLVT, which
  # is no twin and has another layout. The twins are allowed here, so that
  # such a hold cell takes its own SLVT twin.
  set hold_twins [get_lib_cells -quiet */HB*_ASAP7_75t_SL]
  if {[llength $hold_twins] > 0} {
    unset_dont_use $hold_twins
  }
  repair_timing -setup -setup_margin $margin -max_passes $::setup_passes -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  if {[llength $hold_twins] > 0} {
    set_dont_use $hold_twins
  }

  file mkdir [file dirname $slew_report]
  for {set round 0} {$round < 3} {incr round} {
    tee -quiet -file $slew_report {report_check_types -max_slew -violators}
    set report [open $slew_report]
    set drivers {}
    foreach line [split [read $report] \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[regsub {_ASAP7_75t_L$} [get_property $inst ref_name] {_ASAP7_75t_SL} twin]
            && [get_lib_cells -quiet */$twin] ne ""} {
          dict set drivers [get_full_name $inst] $twin
        }
      }
    }
    close $report
    if {[dict size $drivers] == 0} break
    dict for {name twin} $drivers {
      replace_cell [get_cells $name] [get_lib_cells */$twin]
      puts "$::edit_tag: $name to $twin for slew"
    }
  }

  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "$::edit_tag: $name was added"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
    regsub {_ASAP7_75t_(L|SL|R)$} $new {} new_stem
    if {$old_stem ne $new_stem} {
      error "$::edit_tag: $name from $old to $new is no Vt swap"
    }
    lappend swaps [list $name $new]
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "$::edit_tag: cells were removed"
  }
  return $swaps
}

# One {instance master} a line, written whole or not at all
proc write_swap_list {path swaps} {
  file mkdir [file dirname $path]
  set list [open $path.new w]
  foreach swap $swaps {
    puts $list $swap
  }
  close $list
  file rename -force $path.new $path
}

# Applies a swap list to a routed database, each line checked: the instance
# and master exist, the new master is a Vt twin of the old one (same cell
# but for the implant, so every pin shape and wire stays) and differs from
# it. Returns the number of swaps.
proc apply_twin_swaps {path tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set list [open $path]
  while {[gets $list line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "$tag: cannot swap $name to $master_name"
    }
    set old [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} new_stem
    if {$old_stem ne $new_stem || $old eq $master_name} {
      error "$tag: $name from $old to $master_name is no Vt swap"
    }
    if {![$inst swapMaster $master]} {
      error "$tag: swap of $name to $master_name refused"
    }
    incr swaps
  }
  close $list
  return $swaps
}

# ============================================================================
# Repair sessions on a routed database
# ============================================================================
# Parasitics before the constraints: the port delays count from the
# register nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's). Nets that an earlier edit left without wires get
# placement estimates. Returns the timing figures before any edit.
proc time_routed {spef sdc} {
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  relax_scan_enable
  set_propagated_clock [all_clocks]
  return [timing_figures]
}

# Slow clock leaves: each driver of a clock pin above target (ps) takes the
# next buffer of buffers; resized drivers are legalized and both of their
# nets lose their wires and get incremental global routes. Returns the
# report rows.
proc leaf_edit {ladders target} {
  start_edits
  set before [snapshot]
  set leaves [resize_slow_leaves $ladders $target 4]
  set resized [dict get $leaves resized]
  set figures [timing_figures]
  set touched 0
  if {[dict size $resized] > 0} {
    legalize $before
    set touched [close_edits $before]
  }
  trunk_rule_on
  return [concat [prefixed estimated_ $figures] [change_counts $before] \
    [list leaf_drivers_resized [dict size $resized] \
          leaf_drivers_without_larger_buffer [dict size [dict get $leaves stuck]] \
          nets_touched $touched slvt_share_pct [format %.2f [check_slvt_share]]]]
}

# Hold at the session's corner: paths under margin (ps) get the delay cells
# of $::hold_cells, freed as in the hold stage, and each new or moved cell
# is legalized and its nets routed globally again. Setup is judged at this
# corner only, so a later session must hold every path to setup at SS.
# Writes the worst hold paths to report and returns the report rows.
proc hold_edit {margin passes report} {
  start_edits
  set before [snapshot]
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -max_passes $passes
  set figures [timing_figures]
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $report
  legalize $before
  set touched [close_edits $before]
  return [concat [prefixed estimated_ $figures] [change_counts $before] \
    [list nets_touched $touched slvt_share_pct [format %.2f [check_slvt_share]]]]
}
