# ----------------------------------------------------------------------------
# figures.tcl    Clock tree, Vt mix and outline against targets
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Limits
# ============================================================================
set utilization_band {50.0 54.0}
set outline_ratio    1.5
set outline_margin   0.01
set sinks_per_buffer 100

set limits [dict create \
  clk_insertion_max_ps      {max 350} \
  clk_ctl_insertion_max_ps  {max 420} \
  clk_skew_ps               {max 80} \
  clk_ctl_skew_ps           {max 80} \
  slvt_share_pct            [list max [expr {100.0 * $slvt_share_max}]] \
  utilization_pct           [list band $utilization_band] \
  outline_ratio             [list band [list [expr {$outline_ratio * (1 - $outline_margin)}] \
                                             [expr {$outline_ratio * (1 + $outline_margin)}]]]]

# FIGURES_TIGHTEN="name value ..." narrows a limit, so that a check can be
# seen to fail. It refuses to widen one.
set tightened {}
if {[info exists ::env(FIGURES_TIGHTEN)]} {
  dict for {name value} $::env(FIGURES_TIGHTEN) {
    if {![dict exists $limits $name]} {
      error "FIGURES_TIGHTEN names no limit $name"
    }
    lassign [dict get $limits $name] kind limit
    if {$kind eq "max"} {
      set narrower [expr {$value <= $limit}]
    } else {
      set narrower [expr {[lindex $value 0] >= [lindex $limit 0] && [lindex $value 1] <= [lindex $limit 1]}]
    }
    if {!$narrower} {
      error "FIGURES_TIGHTEN would widen $name beyond $limit"
    }
    dict set limits $name [list $kind $value]
    lappend tightened $name
  }
}

# ============================================================================
# Inputs
# ============================================================================
set corner   [string toupper [expr {[info exists ::env(FIGURES_CORNER)] ? $::env(FIGURES_CORNER) : "SS"}]]
set database [expr {[info exists ::env(FIGURES_DB)] ? $::env(FIGURES_DB) : "build/place/$design.odb"}]
set out_dir  [expr {[info exists ::env(FIGURES_DIR)] ? $::env(FIGURES_DIR) : "build/figures"}]
if {$corner ni {SS TT FF}} {
  error "FIGURES_CORNER is $corner, not SS, TT or FF"
}
file mkdir $out_dir
file delete $out_dir/$corner.txt

# The flow's views are SS; the other corners are the same families by name.
# The SRAM macros have a single typical view, read at every corner.
set cell_libs  [lmap lib $cell_libs { string map [list _SS_ _${corner}_] $lib }]
set driver_lib [string map [list _SS_ _${corner}_] $driver_lib]
set rvt_flops  [string map [list _SS_ _${corner}_] $hold_eco_lib]

# FIGURES_KIT names a folder of cell views that stands in for the kit's, by
# file name: the updated kit of the ECO, whose views lack the banned cells
set views "the flow's"
if {[info exists ::env(FIGURES_KIT)] && $::env(FIGURES_KIT) ne ""} {
  set kit_dir $::env(FIGURES_KIT)
  if {![file isdirectory $kit_dir]} {
    error "FIGURES_KIT $kit_dir is no folder"
  }
  proc kit_view {lib} {
    return [file join $::kit_dir [regsub {\.gz$} [file tail $lib] ""]]
  }
  set cell_libs  [lmap lib $cell_libs { kit_view $lib }]
  set driver_lib [kit_view $driver_lib]
  set rvt_flops  [kit_view $rvt_flops]
  set views "$kit_dir's"
}
foreach lib [concat $cell_libs $macro_libs [list $driver_lib]] {
  if {![file exists $lib]} {
    error "no Liberty view $lib for corner $corner"
  }
}

read_db $database
source flow/load.tcl

# The ECO's RVT flops
if {![file exists $rvt_flops]} {
  error "no Liberty view $rvt_flops for corner $corner"
}
read_liberty $rvt_flops

# A cell without a timing view drops out of the clock network unseen
set unmapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
    dict set unmapped [$master getName] 1
  }
}
if {[dict size $unmapped] > 0} {
  error "no timing view for [join [dict keys $unmapped] {, }]"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
  set spef $::env(FIGURES_SPEF)
  if {[file isdirectory $spef]} {
    set found [lsearch -all -inline -regexp [glob -nocomplain -directory $spef *.spef *.spef.gz] \
                 "(?i)(^|\[^a-z\])${corner}(\[^a-z\]|$)\[^/\]*$"]
    if {[llength $found] != 1} {
      error "expected one SPEF for $corner in $spef, found [llength $found]"
    }
    set spef [lindex $found 0]
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}

# ============================================================================
# Judging
# ============================================================================
set rows    {}
set figures {}

proc show {label value} {
  lappend ::rows [list $label $value "" ""]
}

# A value of "none" could not be read and fails
proc judge {name label value {kind ""} {limit ""}} {
  if {$kind eq ""} {
    lassign [dict get $::limits $name] kind limit
  }
  set bound [join [lmap number $limit { format %g $number }] ..]
  switch $kind {
    max  { set text "<=$bound" }
    min  { set text ">=$bound" }
    band { set text $bound }
  }
  if {$value eq "none"} {
    set pass 0
  } elseif {$kind eq "max"} {
    set pass [expr {$value <= $limit}]
  } elseif {$kind eq "min"} {
    set pass [expr {$value >= $limit}]
  } else {
    set pass [expr {$value >= [lindex $limit 0] && $value <= [lindex $limit 1]}]
  }
  set result [expr {$pass ? "PASS" : "FAIL"}]
  set note   [expr {$name in $::tightened ? " (tightened)" : ""}]
  lappend ::rows [list $label $value $text$note $result]
  lappend ::figures [list $name $value $text $result]
}

# ============================================================================
# Clock sinks
# ============================================================================
# Each register and macro clock pin is a sink. Its latency is the late
# arrival of its active edge less the time of the source edge, so it counts
# from the clock port for the generated clock too.
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set key  "[$cell name]/[$pin port_name]"
  if {![info exists ::active_edges($key)]} {
    set ::active_edges($key) rise
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arcs from] name] eq [$pin port_name]} {
        set ::active_edges($key) [[lindex [$arcs timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::active_edges($key)
}

# Late latency of a pin's clocks with the pins of each latest clock path
proc clock_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator $edge max]
  set latest {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {[\^v](?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set source  [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
    if {![dict exists $latest $clock] || $latency > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $latency [$path pins]]
    }
  }
  $paths finish
  return $latest
}

# Clock gates are the cells the kit marks as integrated clock gating cells.
# Every other cell a clock passes must be a buffer or an inverter.
proc cell_kind {inst} {
  set cell [$inst liberty_cell]
  set name [$cell name]
  if {![info exists ::cell_kinds($name)]} {
    if {[get_property $inst is_clock_gate]} {
      set ::cell_kinds($name) gate
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set ::cell_kinds($name) repeater
    } else {
      set ::cell_kinds($name) other
    }
  }
  return $::cell_kinds($name)
}

# Gates and other cells that drive a pin of a clock path
proc path_cells {pins} {
  set gates  {}
  set others {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    set inst [$pin instance]
    switch [cell_kind $inst] {
      gate  { lappend gates [get_full_name $inst] }
      other { lappend others [get_full_name $inst] }
    }
  }
  return [list $gates $others]
}

sta::find_timing -full_update

set sinks        {}
set sink_latency [dict create]
set gate_sinks   [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict for {clock arrival} [clock_arrivals $pin [active_edge $pin]] {
    lassign $arrival latency pins
    lassign [path_cells $pins] gates others
    if {[llength $others] > 0} {
      set kind other
    } elseif {[llength $gates] > 0} {
      set kind gated
    } else {
      set kind free
    }
    dict lappend sinks $clock [list $name $latency $kind [lindex $others 0]]
    foreach gate [lsort -unique $gates] {
      dict incr gate_sinks $gate
    }
    if {![dict exists $sink_latency $name] || $latency > [dict get $sink_latency $name]} {
      dict set sink_latency $name $latency
    }
  }
}

# Setup skew of the timer, for reference only. The timer counts the setup
# check of a clock gate's enable as skew, so the worst pair is kept with its
# latencies to tell the two apart.
sta::with_output_to_variable skew_report { report_clock_skew -setup -digits 1 }
set timer_skew {}
foreach line [split $skew_report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {![info exists clock]} continue
  if {[regexp {^\s*(-?[0-9.]+) (source|target) latency (\S+) [\^v]$} $line -> value end pin]} {
    dict set timer_skew $clock $end [list $pin $value]
  } elseif {[regexp {^\s*(-?[0-9.]+) (clock uncertainty|CRPR|setup skew)$} $line -> value item]} {
    dict set timer_skew $clock $item $value
  }
}
dict for {clock items} $timer_skew {
  foreach item {source target {setup skew}} {
    if {![dict exists $items $item]} {
      error "report_clock_skew gives no $item for $clock"
    }
  }
}

# Drivers left without parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  set unannotated([string map {\\ ""} [string trim $line]]) 1
}

# Buffers and inverters between a clock's source and its sinks, and the
# drivers of the tree's nets
set block [ord::get_db_block]
proc clock_tree {clock} {
  set nets    {}
  set drivers {}
  foreach source [$clock sources] {
    set name [get_full_name $source]
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$::block findITerm $name]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
      lappend drivers $name
    }
  }
  set count 0
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      if {![info exists ::repeaters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::repeaters($master) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
      }
      if {!$::repeaters($master)} continue
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend drivers [$inst getName]/[[$output getMTerm] getName]
        }
      }
    }
  }
  return [list $count $drivers]
}

# ============================================================================
# Clock figures
# ============================================================================
# A tree counts as built when a clock has at least one buffer or inverter for
# every hundred sinks. Placement alone leaves none.
foreach name {clk clk_ctl} {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || ![dict exists $sinks $name]} {
    judge ${name}_sinks "$name sinks" none min 1
    judge ${name}_tree_buffers "$name tree buffers and inverters" none min 1
    judge ${name}_nets_unannotated "$name tree nets without parasitics" none max 0
    judge ${name}_insertion_max_ps "$name insertion delay, max (ps)" none
    judge ${name}_skew_ps "$name skew (ps)" none
    if {$name eq "clk"} {
      judge clk_sinks_unaccounted "clk sinks neither gated nor free" none max 0
    }
    continue
  }

  set latencies [lsort -real -index 1 [dict get $sinks $name]]
  set count     [llength $latencies]
  lassign [lindex $latencies 0]   early_pin early
  lassign [lindex $latencies end] late_pin late
  set total 0.0
  foreach sink $latencies {
    set total [expr {$total + [lindex $sink 1]}]
  }
  judge ${name}_sinks "$name sinks" $count min 1
  lassign [clock_tree $clock] buffers drivers
  judge ${name}_tree_buffers "$name tree buffers and inverters" $buffers \
    min [expr {int(ceil(double($count) / $sinks_per_buffer))}]
  set bare 0
  foreach driver $drivers {
    if {[info exists unannotated($driver)]} {
      incr bare
    }
  }
  judge ${name}_nets_unannotated "$name tree nets without parasitics" $bare max 0
  judge ${name}_insertion_max_ps "$name insertion delay, max (ps)" [format %.1f $late]
  show "$name insertion delay, mean (ps)" [format %.1f [expr {$total / $count}]]
  show "$name insertion delay, min (ps)" [format %.1f $early]
  judge ${name}_skew_ps "$name skew (ps)" [format %.1f [expr {$late - $early}]]
  show "$name latest sink" $late_pin
  show "$name earliest sink" $early_pin

  # Sinks behind a clock gate and free sinks, apart. A sink whose clock
  # passes any other cell is neither, and fails the count.
  if {$name eq "clk"} {
    set gated [lsearch -all -inline -index 2 $latencies gated]
    set free  [lsearch -all -inline -index 2 $latencies free]
    show "clk sinks behind gates" [llength $gated]
    show "clk sinks free of gates" [llength $free]
    judge clk_sinks_unaccounted "clk sinks neither gated nor free" \
      [expr {$count - [llength $gated] - [llength $free]}] max 0
    foreach other [lrange [lsearch -all -inline -index 2 $latencies other] 0 9] {
      show "clk sink behind another cell" "[lindex $other 0] behind [lindex $other 3]"
    }
    foreach {group group_sinks} [list gated $gated free $free] {
      if {[llength $group_sinks] == 0} continue
      set group_late  [lindex $group_sinks end 1]
      set group_early [lindex $group_sinks 0 1]
      show "clk $group sinks, insertion max (ps)" [format %.1f $group_late]
      show "clk $group sinks, insertion min (ps)" [format %.1f $group_early]
      show "clk $group sinks, skew (ps)" [format %.1f [expr {$group_late - $group_early}]]
    }
  }

  # The timer's worst pair ends on a gate's clock pin when it is the gate's
  # enable check
  if {![dict exists $timer_skew $name]} {
    show "$name report_clock_skew, setup (ps)" "not reported"
    continue
  }
  set items [dict get $timer_skew $name]
  lassign [dict get $items source] launch_pin launch_latency
  lassign [dict get $items target] capture_pin capture_latency
  set capture [get_pins -quiet $capture_pin]
  if {[llength $capture] != 1} {
    error "report_clock_skew names $capture_pin, no pin of the design"
  }
  set capture_inst [$capture instance]
  if {[cell_kind $capture_inst] eq "gate"} {
    set check "clock-gating setup check"
    set capture_role "gate clock pin"
  } else {
    set check "register to register"
    set capture_role "capture pin"
  }
  show "$name report_clock_skew, setup (ps)" "[dict get $items {setup skew}], $check"
  show "$name timer skew, launch pin" [format "%s at %.1f ps, late" $launch_pin $launch_latency]
  show "$name timer skew, $capture_role" [format "%s at %.1f ps, early" $capture_pin [expr {-$capture_latency}]]
  if {[dict exists $items {clock uncertainty}] && [dict exists $items CRPR]} {
    show "$name timer uncertainty, CRPR (ps)" "[dict get $items {clock uncertainty}], [dict get $items CRPR]"
  }
}

# ============================================================================
# Clock gates
# ============================================================================
# The control clock is made on a gate, so finding none means the kit's gate
# attribute was not read
set gates [dict create]
foreach inst [get_cells -quiet -hierarchical -filter {is_clock_gate == 1}] {
  dict set gates [get_full_name $inst] $inst
}
judge clock_gates "clock gates" [dict size $gates] min 1
set idle {}
foreach gate_name [lsort [dict keys $gates]] {
  if {![dict exists $gate_sinks $gate_name]} {
    lappend idle $gate_name
  }
}
judge clock_gates_idle "clock gates reaching no sink" [llength $idle] max 0
foreach gate [lrange $idle 0 9] {
  show "clock gate reaching no sink" $gate
}

# Clock pin, active edge and checked inputs of a gate, from its setup arcs
proc gate_checks {inst} {
  set cell [$inst liberty_cell]
  set name [$cell name]
  if {![info exists ::gate_checks($name)]} {
    set ::gate_checks($name) {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "setup"} {
        lappend ::gate_checks($name) [[$arcs from] name] \
          [[lindex [$arcs timing_arcs] 0] from_edge_name] [[$arcs to] name]
      }
    }
  }
  return $::gate_checks($name)
}

# Clock arrival at each gate against that at the registers launching its
# enable. Sign-off times these paths as clock-gating checks, so the worst
# difference is shown and not judged.
set enable_gates 0
set enable_worst {}
foreach gate_name [lsort [dict keys $gates]] {
  set gate      [dict get $gates $gate_name]
  set launches  {}
  set arrivals  {}
  set gate_pin  ""
  foreach {clock_port edge checked_port} [gate_checks $gate] {
    set gate_pin $gate_name/$clock_port
    set arrivals [clock_arrivals [sta::find_pin $gate_pin] $edge]
    set checked  [sta::find_pin $gate_name/$checked_port]
    set net      [get_full_name [$checked net]]
    if {![info exists enable_launches($net)]} {
      set enable_launches($net) {}
      foreach start [get_fanin -to $checked -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[dict exists $sink_latency $start_name]} {
          lappend enable_launches($net) [list $start_name [dict get $sink_latency $start_name]]
        }
      }
    }
    lappend launches {*}$enable_launches($net)
  }
  if {[llength $launches] == 0 || [dict size $arrivals] == 0} continue
  incr enable_gates
  set gate_latency [tcl::mathfunc::max {*}[lmap {clock arrival} $arrivals { lindex $arrival 0 }]]
  lassign [lindex [lsort -real -index 1 $launches] end] launch_pin launch_latency
  set difference [expr {$launch_latency - $gate_latency}]
  if {$enable_worst eq "" || $difference > [lindex $enable_worst 0]} {
    set enable_worst [list $difference $gate_pin $gate_latency $launch_pin $launch_latency]
  }
}
show "gate enables with launch registers" $enable_gates
if {$enable_worst eq ""} {
  show "gate enable skew, launch less gate (ps)" none
} else {
  lassign $enable_worst difference gate_pin gate_latency launch_pin launch_latency
  show "gate enable skew, launch less gate (ps)" [format %.1f $difference]
  show "gate enable skew, gate clock pin" [format "%s at %.1f ps" $gate_pin $gate_latency]
  show "gate enable skew, launch pin" [format "%s at %.1f ps" $launch_pin $launch_latency]
}

# Clock arrival at the capture register less that at the launch register,
# over every setup path between the two clocks
foreach {from to} {clk clk_ctl clk_ctl clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "no path from $from to $to"
  }
  set differences [lsort -real [lmap end $ends { expr {1e12 * [$end clk_skew]} }]]
  show "$from to $to paths" [llength $ends]
  show "$from to $to capture less launch arrival, min..max (ps)" \
    [format "%.1f..%.1f" [lindex $differences 0] [lindex $differences end]]
}

# ============================================================================
# Vt mix and area
# ============================================================================
# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) are left
# out of the cell count. Fill and decap are left out of the used area.
set units       [$block getDbUnitsPerMicron]
set cells       0
set slvt        0
set taps        0
set spacers     0
set macros      0
set used_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {$type eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master isBlock]} {
    incr macros
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
show "standard cells" $cells
show "SLVT cells" $slvt
show "taps, left out" $taps
show "fill and decap, left out" $spacers
show "macros" $macros
judge slvt_share_pct "SLVT share of standard cells (%)" \
  [expr {$cells ? [format %.2f [expr {100.0 * $slvt / $cells}]] : "none"}]

set die  [$block getDieArea]
set core [$block getCoreArea]
foreach {label box} [list die $die core $core] {
  set width($label)  [expr {double([$box dx]) / $units}]
  set height($label) [expr {double([$box dy]) / $units}]
  show "$label width (um)" [format %.3f $width($label)]
  show "$label height (um)" [format %.3f $height($label)]
  show "$label area (um2)" [format %.1f [expr {$width($label) * $height($label)}]]
}
show "used area, cells, taps and macros (um2)" [format %.1f $used_area]
judge utilization_pct "utilization over the core (%)" \
  [format %.2f [expr {100.0 * $used_area / ($width(core) * $height(core))}]]
judge outline_ratio "die width over height" [format %.4f [expr {$width(die) / $height(die)}]]

# ============================================================================
# Report
# ============================================================================
set failed [llength [lsearch -all -index 3 $figures FAIL]]
set report [list \
  "Figures of $design at $corner" \
  "" \
  [format "%-12s %s" Database $database] \
  [format "%-12s %s" Liberty "$corner views of $views LVT, SLVT and RVT families"] \
  [format "%-12s %s" Macros "[join [lmap lib $macro_libs {file tail $lib}] {, }], one view at every corner"] \
  [format "%-12s %s" Parasitics $parasitics] \
  [format "%-12s %s" Clocks "propagated, functional mode, late arrival of each sink's active edge"] \
  "" \
  [format "%-40s %-36s %-16s %s" Figure Value Limit Result] \
  [format "%-40s %-36s %-16s %s" [string repeat - 40] [string repeat - 36] [string repeat - 16] ------]]
foreach row $rows {
  lappend report [string trimright [format "%-40s %-36s %-16s %s" {*}$row]]
}
lappend report "" "$failed of [llength $figures] figures fail" ""
foreach figure $figures {
  lappend report [join $figure " "]
}

set file [open $out_dir/$corner.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

if {$failed} {
  exit 1
}
