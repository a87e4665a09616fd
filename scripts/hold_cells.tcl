# ----------------------------------------------------------------------------
# hold_cells.tcl    Hold cells by path class and cause
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Inputs
# ============================================================================
set database   [expr {[info exists ::env(HOLD_CELLS_DB)] ? $::env(HOLD_CELLS_DB) : "build/final/$design.odb"}]
set spef       [expr {[info exists ::env(HOLD_CELLS_SPEF)] ? $::env(HOLD_CELLS_SPEF) : ""}]
set out_dir    [expr {[info exists ::env(HOLD_CELLS_DIR)] ? $::env(HOLD_CELLS_DIR) : "build/hold_cells"}]
set skew_limit [expr {[info exists ::env(HOLD_CELLS_SKEW_PS)] ? $::env(HOLD_CELLS_SKEW_PS) : 10.0}]
if {![string is double -strict $skew_limit]} {
  error "HOLD_CELLS_SKEW_PS is $skew_limit, not a number of ps"
}
foreach file [concat [list $database] $spef] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
file mkdir $out_dir
file delete $out_dir/chains.tsv $out_dir/cells.tsv $out_dir/summary.txt

# load.tcl sets the thread count from THREADS, so -threads holds unless
# THREADS is set
if {![info exists ::env(THREADS)]} {
  set thread_count [sta::thread_count]
}

read_db $database
set timing_corner FF
source flow/load.tcl
read_liberty [string map {_SS_ _FF_} $hold_eco_lib]

# A cell without a timing view breaks the paths through it unseen
set unmapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $unmapped [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        dict set unmapped [$master getName] 1
      }
      break
    }
  }
}
if {[dict size $unmapped] > 0} {
  error "no timing view for [join [dict keys $unmapped] {, }]"
}

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -min

# ============================================================================
# Cells
# ============================================================================
set hold {}
foreach inst [concat [get_cells -quiet hold*] [get_cells -quiet -filter "ref_name =~ HB*xp67*" *]] {
  dict set hold [get_full_name $inst] [get_property $inst ref_name]
}
if {[dict size $hold] == 0} {
  error "no hold cells in $database"
}

set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
# The timer's is_macro filter finds no SRAM here, so they go by name
set macros {}
foreach name $macro_names {
  foreach inst [get_cells -quiet -filter "ref_name == $name" *] {
    dict set macros [get_full_name $inst] 1
  }
}
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  incr blocks [[$inst getMaster] isBlock]
}
if {$blocks != [dict size $macros]} {
  error "[dict size $macros] SRAM macros found by name, $blocks in the database"
}

set cell_facts {}
proc cell_fact {ref fact} {
  if {![dict exists $::cell_facts $ref]} {
    set lib_cell [lindex [get_lib_cells */$ref] 0]
    dict set ::cell_facts $ref [dict create \
      buffer [get_property $lib_cell is_buffer] area [get_property $lib_cell area]]
  }
  return [dict get $::cell_facts $ref $fact]
}

proc pin_of {inst direction} {
  set pins [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "hold cell $inst has [llength $pins] $direction pins"
  }
  return [lindex $pins 0]
}

proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $drivers 0]
}

# Instance name of a driver pin, empty for a port
proc driver_cell {driver} {
  if {[sta::object_type $driver] eq "Port"} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# ============================================================================
# Chains
# ============================================================================
# A chain is a run of hold cells, with any plain buffers between them. Each
# cell's upstream hold cell, if any, links it into its chain's tree.
set upstream {}
dict for {name ref} $hold {
  set driver [net_driver [pin_of $name input]]
  if {$driver eq ""} {
    error "hold cell $name has no driver on its input"
  }
  set link ""
  while {[set cell [driver_cell $driver]] ne ""} {
    if {[dict exists $hold $cell]} {
      set link $cell
      break
    }
    if {![cell_fact [get_property [get_cells $cell] ref_name] buffer]} {
      break
    }
    set driver [net_driver [pin_of $cell input]]
    if {$driver eq ""} {
      error "buffer $cell before hold cell $name has no driver"
    }
  }
  dict set upstream $name $link
}

set members {}
dict for {name link} $upstream {
  set head $name
  set steps 0
  while {[dict get $upstream $head] ne ""} {
    set head [dict get $upstream $head]
    if {[incr steps] > [dict size $hold]} {
      error "hold cells in a loop through $name"
    }
  }
  dict lappend members $head $name
}

# Every hold cell drives something
dict for {name ref} $hold {
  set net [get_nets -quiet -of_objects [pin_of $name output]]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    error "hold cell $name drives nothing"
  }
}

# ============================================================================
# Endpoints
# ============================================================================
# From the head's output, follow the load with the least hold slack to a
# timing endpoint. Its slack is the same at every pin of the worst path.
proc endpoint_kind {pin} {
  if {[sta::object_type $pin] eq "Port"} {
    return output
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::macros $inst]} {
    return sram
  }
  if {[dict exists $::registers $inst]} {
    if {[get_property $pin is_register_clock]} {
      return clock
    }
    return register
  }
  return ""
}

# The load of a pin's net with the least hold slack
proc trace_step {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] drives nothing"
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} {
    error "net [get_full_name $net] has no load"
  }
  set worst [lindex $loads 0]
  set worst_slack [get_property $worst slack_min]
  foreach load [lrange $loads 1 end] {
    set slack [get_property $load slack_min]
    if {$slack ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
      set worst $load
      set worst_slack $slack
    }
  }
  return $worst
}

proc trace_endpoint {head} {
  set pin [pin_of $head output]
  for {set steps 0} {$steps < 1000} {incr steps} {
    if {[catch {trace_step $pin} load]} {
      error "hold chain $head reaches no endpoint: $load"
    }
    if {[endpoint_kind $load] ne ""} {
      return $load
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      error "hold chain $head reaches [get_full_name $load], a cell with [llength $outputs] outputs and no timing check"
    }
    set pin [lindex $outputs 0]
  }
  error "hold chain $head reaches no endpoint in 1000 cells"
}

# ============================================================================
# Paths
# ============================================================================
proc vt_of {ref} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *_ASAP7_75t$suffix $ref]} {
      return $vt
    }
  }
  return other
}

proc leaf_of {clock_pin} {
  set driver [net_driver $clock_pin]
  if {$driver eq ""} {
    return "-"
  }
  if {[sta::object_type $driver] eq "Port"} {
    return [get_full_name $driver]
  }
  return [driver_cell $driver]
}

proc ps {seconds} {
  return [format %.2f [expr {1e12 * $seconds}]]
}

# Early arrival of the active edge, the same for both ends of a path
proc clock_arrival {clock_pin} {
  set rise [get_property $clock_pin arrival_min_rise]
  set fall [get_property $clock_pin arrival_min_fall]
  return [expr {1e-12 * min($rise, $fall)}]
}

proc clock_pin_of {inst} {
  if {[dict exists $::macros $inst]} {
    return [get_pins $inst/$::sram_clock_pin]
  }
  set pins [get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "register $inst has [llength $pins] clock pins"
  }
  return [lindex $pins 0]
}

# Earliest arrival and least hold slack at a pin, for one transition
proc pin_time {pin what transition} {
  set value [get_property $pin ${what}_min_$transition]
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  return [expr {1e-12 * $value}]
}

set chains {}
dict for {head cells} $members {
  set endpoint [trace_endpoint $head]
  set end_kind [endpoint_kind $endpoint]
  set row [dict create head $head cells [llength $cells] members $cells \
    endpoint [get_full_name $endpoint] end_kind $end_kind \
    end_pin [expr {$end_kind eq "output" ? "port" : [get_property $endpoint lib_pin_name]}]]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [cell_fact [dict get $hold $cell] area]}]
  }
  dict set row area $area

  # The worst transition at the head's input; delay cells and buffers keep
  # it up to the chain's exit
  set head_input [pin_of $head input]
  set transition rise
  set slack [pin_time $head_input slack rise]
  set fall_slack [pin_time $head_input slack fall]
  if {$slack eq "" || ($fall_slack ne "" && $fall_slack < $slack)} {
    set transition fall
    set slack $fall_slack
  }
  if {$slack eq ""} {
    dict set row start "-"
    dict set row start_kind untimed
    dict set chains $head $row
    continue
  }

  # Chain delay from the head's input to the first pin past the chain
  set exit_pin [pin_of $head output]
  set on_path 1
  while {1} {
    set next [trace_step $exit_pin]
    set next_cell [get_cells -quiet -of_objects $next]
    if {$next_cell eq "" || [lsearch -exact $cells [get_full_name $next_cell]] < 0} {
      break
    }
    incr on_path
    set exit_pin [pin_of [get_full_name $next_cell] output]
  }
  set head_arrival [pin_time $head_input arrival $transition]
  set exit_arrival [pin_time $next arrival $transition]
  if {$exit_arrival eq ""} {
    error "hold chain $head leaves through [get_full_name $next], where no hold path is timed"
  }
  set chain_delay [expr {$exit_arrival - $head_arrival}]

  # Startpoint: the first register clock pin back from the head, else the
  # path's input port. The path lists its pins from the head backward.
  set path [sta::vertex_worst_slack_path [lindex [$head_input vertices] 0] min]
  set launch ""
  set start ""
  foreach pin [$path pins] {
    if {[get_property $pin is_port]} {
      set start $pin
      break
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {([dict exists $registers $cell] || [dict exists $macros $cell]) && [get_full_name $pin] eq [get_full_name [clock_pin_of $cell]]} {
      set launch $cell
      break
    }
  }
  set launch_ref "-"
  set launch_leaf "-"
  set launch_latency ""
  if {$launch eq ""} {
    if {$start eq ""} {
      error "hold chain $head has a path with neither a launching register nor an input port"
    }
    set start_kind input
    set port_arrival [expr {1e-12 * min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
    set start [get_full_name $start]
  } else {
    set launch_ref [get_property [get_cells $launch] ref_name]
    set start_kind [expr {[dict exists $macros $launch] ? "sram" : "register"}]
    set launch_clock [clock_pin_of $launch]
    set launch_leaf [leaf_of $launch_clock]
    set launch_latency [clock_arrival $launch_clock]
    set start $launch
  }
  set capture_leaf "-"
  set capture_latency ""
  if {$end_kind ne "output"} {
    set capture_clock [clock_pin_of [get_full_name [get_cells -of_objects $endpoint]]]
    set capture_leaf [leaf_of $capture_clock]
    set capture_latency [clock_arrival $capture_clock]
  }
  dict set row start $start
  dict set row start_kind $start_kind
  dict set row launch_vt [vt_of $launch_ref]
  dict set row launch_leaf $launch_leaf
  dict set row capture_leaf $capture_leaf
  dict set row launch_ps [expr {$launch_latency eq "" ? "-" : [ps $launch_latency]}]
  dict set row capture_ps [expr {$capture_latency eq "" ? "-" : [ps $capture_latency]}]
  dict set row skew_ps [expr {$launch_latency eq "" || $capture_latency eq "" ? "-" : [ps [expr {$capture_latency - $launch_latency}]]}]
  dict set row head_arrival_ps [ps $head_arrival]
  dict set row data_ps [ps [expr {$head_arrival - ($launch_latency eq "" ? $port_arrival : $launch_latency)}]]
  dict set row chain_ps [ps $chain_delay]
  dict set row on_path $on_path
  dict set row slack_ps [ps $slack]
  dict set row bare_slack_ps [ps [expr {$slack - $chain_delay}]]
  dict set chains $head $row
}

# ============================================================================
# Classes
# ============================================================================
dict for {head row} $chains {
  dict with row {}
  if {$start_kind eq "untimed"} {
    set class other
    set cause untimed
  } else {
    if {$start_kind eq "sram" || $end_kind eq "sram"} {
      set class sram
    } elseif {$start_kind eq "register" && $end_kind eq "register" && $end_pin eq "SI"} {
      set class scan_hop
    } elseif {$start_kind eq "register" && $end_kind eq "register" && $end_pin eq "D"} {
      set class register
    } elseif {$start_kind eq "input" && $end_kind eq "register"} {
      set class input
    } elseif {$start_kind eq "register" && $end_kind eq "output"} {
      set class output
    } else {
      set class other
    }
    if {$class eq "sram"} {
      set cause sram_pin
    } elseif {$start_kind eq "input" || $end_kind eq "output"} {
      set cause port_budget
    } elseif {$launch_leaf ne $capture_leaf && $skew_ps > $skew_limit} {
      set cause leaf_skew
    } elseif {$launch_leaf eq $capture_leaf} {
      set cause short_same_leaf
    } else {
      set cause short_other_leaf
    }
  }
  dict set chains $head class $class
  dict set chains $head cause $cause
}

# ============================================================================
# Files
# ============================================================================
set columns {head cells on_path area class cause start endpoint end_pin launch_vt launch_leaf capture_leaf
             launch_ps capture_ps skew_ps head_arrival_ps data_ps chain_ps slack_ps bare_slack_ps members}
set tsv [open $out_dir/chains.tsv w]
puts $tsv [join $columns \t]
dict for {head row} $chains {
  puts $tsv [join [lmap column $columns {
    expr {[dict exists $row $column] ? ($column eq "area" ? [format %.4f [dict get $row $column]] : [join [dict get $row $column] ,]) : "-"}
  }] \t]
}
close $tsv

set tsv [open $out_dir/cells.tsv w]
puts $tsv [join {cell master head class cause} \t]
dict for {head row} $chains {
  foreach cell [dict get $row members] {
    puts $tsv [join [list $cell [dict get $hold $cell] $head [dict get $row class] [dict get $row cause]] \t]
  }
}
close $tsv

# ============================================================================
# Summary
# ============================================================================
set class_names {scan_hop "scan hop" register "register to register" input "input to register"
                 output "register to output" sram "SRAM pin" other other}
set cause_names [list leaf_skew "skew across leaves > $skew_limit ps" short_same_leaf "short path, same leaf" \
                      short_other_leaf "short path, other leaf" port_budget "port budget" sram_pin "SRAM pin" \
                      untimed "no timed path"]

proc tally {key} {
  set sums {}
  dict for {head row} $::chains {
    set value [dict get $row $key]
    dict incr sums $value,chains
    dict incr sums $value,cells [dict get $row cells]
    dict set sums $value,area [expr {[dict get $row area] + ([dict exists $sums $value,area] ? [dict get $sums $value,area] : 0.0)}]
    if {[dict exists $row bare_slack_ps] && [dict get $row bare_slack_ps] >= 0} {
      dict incr sums $value,margin_only
    }
    if {[dict exists $row launch_vt] && [dict get $row launch_vt] in {LVT SLVT}} {
      dict incr sums $value,fast_launch
    }
  }
  return $sums
}

set lines {}
lappend lines "Hold cells of $database at FF, parasitics $parasitics"
lappend lines [format "%d hold cells in %d chains, %.2f um2" [dict size $hold] [dict size $chains] \
  [tcl::mathop::+ 0.0 {*}[lmap {head row} $chains { dict get $row area }]]]
lappend lines "Bare slack is the path's hold slack without its chain's delay."
foreach {key names title} [list class $class_names "Path class" cause $cause_names "Cause"] {
  set sums [tally $key]
  lappend lines ""
  lappend lines [format "%-30s %7s %7s %10s %12s %12s" $title chains cells area_um2 "bare>=0" "LVT/SLVT"]
  foreach {name label} $names {
    if {![dict exists $sums $name,chains]} {
      continue
    }
    lappend lines [format "%-30s %7d %7d %10.3f %12d %12d" $label [dict get $sums $name,chains] \
      [dict get $sums $name,cells] [dict get $sums $name,area] \
      [expr {[dict exists $sums $name,margin_only] ? [dict get $sums $name,margin_only] : 0}] \
      [expr {[dict exists $sums $name,fast_launch] ? [dict get $sums $name,fast_launch] : 0}]]
  }
}

# Class against cause, in hold cells
lappend lines ""
set header [format "%-22s" "cells by class"]
foreach {cause label} $cause_names {
  append header [format " %12s" $cause]
}
lappend lines $header
foreach {class label} $class_names {
  set line [format "%-22s" $label]
  foreach {cause name} $cause_names {
    set count 0
    dict for {head row} $chains {
      if {[dict get $row class] eq $class && [dict get $row cause] eq $cause} {
        incr count [dict get $row cells]
      }
    }
    append line [format " %12d" $count]
  }
  lappend lines $line
}

# Largest chains
lappend lines ""
lappend lines [format "%-12s %5s %8s %8s %8s %8s  %-16s %-16s %-s" head cells chain_ps skew_ps data_ps bare_ps class cause "start -> endpoint"]
set ranked [lsort -decreasing -real -index 1 [lmap {head row} $chains {
  list $head [expr {[dict get $row cells] * 1000.0 + ([dict exists $row chain_ps] ? [dict get $row chain_ps] : 0)}]
}]]
foreach entry [lrange $ranked 0 9] {
  set row [dict get $chains [lindex $entry 0]]
  set value {{row key} { expr {[dict exists $row $key] ? [dict get $row $key] : "-"} }}
  lappend lines [format "%-12s %5d %8s %8s %8s %8s  %-16s %-16s %s -> %s" [lindex $entry 0] [dict get $row cells] \
    [apply $value $row chain_ps] [apply $value $row skew_ps] [apply $value $row data_ps] [apply $value $row bare_slack_ps] \
    [dict get $row class] [dict get $row cause] [dict get $row start] [dict get $row endpoint]]
}

set summary [open $out_dir/summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
