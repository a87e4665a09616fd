# ----------------------------------------------------------------------------
# kit_eco_common.tcl    Paths and procedures shared by the kit ECO
# ----------------------------------------------------------------------------

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "kit_eco: $name is not set"
  }
  return $::env($name)
}

set kit_dir     [env_or KIT_DIR build/kit]
set kit_eco_dir [env_or KIT_ECO_DIR build/kit_eco]
set kit_input   [env_or KIT_ECO_INPUT build/final/$design.odb]
file mkdir $kit_eco_dir/reports

# ============================================================================
# Settings
# ============================================================================
# The margins cover part of the gap between the estimates on the nets that
# an edit touches and their extraction after routing. In the first run setup
# came out 20 ps worse after routing than estimated, which the trim stage
# takes up by Vt swaps on the routed wires.
set eco_setup_margin_ps  5
set eco_hold_margin_ps   5
set eco_slew_margin      10
set eco_cap_margin       10
set eco_hold_passes      6
set eco_trim_margin_ps   3
set eco_clock_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# ============================================================================
# Banned cells
# ============================================================================
proc read_banned {path} {
  if {![file exists $path]} {
    error "kit_eco: no banned-cell list $path"
  }
  set names {}
  set list [open $path]
  while {[gets $list line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z0-9_]+$} $line]} {
      error "kit_eco: unreadable line in $path: $line"
    }
    dict set names $line 1
  }
  close $list
  if {[dict size $names] == 0} {
    error "kit_eco: $path lists no cell"
  }
  return $names
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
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
  puts [format "kit_eco: SLVT share %.2f%% (%d of %d cells)" $percent $slvt $cells]
  if {$percent > 100.0 * $::slvt_share_max} {
    error [format "kit_eco: SLVT share %.2f%% over %.0f%%" $percent [expr {100.0 * $::slvt_share_max}]]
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
    error "kit_eco: no timing view for [join [dict keys $missing] {, }]"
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
      error "kit_eco: clock trunk net [$net getName] was touched"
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
  puts "kit_eco: $estimated nets without wires on placement estimates"
  return $estimated
}

# Markers left in the router's report. The router writes an empty report
# when it leaves none, and a report that holds no marker line is not read.
proc drc_count {path} {
  if {![file exists $path]} {
    error "kit_eco: no router report $path"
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
    error "kit_eco: no marker read from the router report $path"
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
    puts [format "kit_eco: %-24s %s" $name $value]
  }
}
