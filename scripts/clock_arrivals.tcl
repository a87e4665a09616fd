# ----------------------------------------------------------------------------
# clock_arrivals.tcl    Late arrival of clk at every sink, with its clock path
# ----------------------------------------------------------------------------

# Writes one line per clk register or SRAM clock pin: the pin, the late
# arrival of the rising clk edge in ps, and the cells of its latest clock
# path from the leaf back to the port, each as instance:cell:arrival at its
# output. scripts/clock_arrivals.py reads such files to find where a spread
# comes from. The figures script remains the check of insertion delay and
# skew; this is a diagnostic.
#
#   ARRIVALS_DB=build/final/dedup_engine.odb ARRIVALS_PARASITICS=build/final/dedup_engine.spef \
#   ARRIVALS_OUT=build/arrivals/final_SS.txt openroad -exit -no_init scripts/clock_arrivals.tcl
#
# ARRIVALS_PARASITICS is a SPEF file, "global" for global-route parasitics
# (the database must hold global routes), or "placement" for the tree
# stage's estimate. ARRIVALS_CORNER is SS (default), TT or FF.

source flow/settings.tcl

foreach name {ARRIVALS_DB ARRIVALS_PARASITICS ARRIVALS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "arrivals: $name is not set"
  }
}
set database $::env(ARRIVALS_DB)
set parasitics $::env(ARRIVALS_PARASITICS)
set out $::env(ARRIVALS_OUT)
set corner [expr {[info exists ::env(ARRIVALS_CORNER)] ? $::env(ARRIVALS_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "arrivals: ARRIVALS_CORNER is $corner, not SS, TT or FF"
}
if {![file exists $database]} {
  error "arrivals: $database does not exist"
}
if {$parasitics ni {global placement} && ![file exists $parasitics]} {
  error "arrivals: $parasitics does not exist"
}

set cell_libs  [lmap lib $cell_libs { string map [list _SS_ _${corner}_] $lib }]
set driver_lib [string map [list _SS_ _${corner}_] $driver_lib]
read_db $database
source flow/load.tcl
read_liberty [string map [list _SS_ _${corner}_] $hold_eco_lib]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
switch $parasitics {
  global {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
    estimate_parasitics -global_routing
  }
  placement {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_wire_rc -clock -layer $clock_rc_layer
    estimate_parasitics -placement
  }
  default {
    read_spef $parasitics
  }
}
sta::find_timing -full_update

file mkdir [file dirname $out]
set file [open $out w]
set written 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest -1
  set latest_pins {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {clk \^ \(clock prop\)} [$path tag]]} continue
    set arrival [expr {1e12 * [$path arrival]}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pins [$path pins]
    }
  }
  $paths finish
  if {$latest < 0} continue
  set cells {}
  foreach step $latest_pins {
    if {[$step is_top_level_port] || ![$step is_driver]} continue
    set name [get_full_name $step]
    if {![info exists arrival_at($name)]} {
      set arrival_at($name) [format %.1f [get_property $step arrival_max_rise]]
    }
    lappend cells "[get_full_name [$step instance]]:[[[$step instance] liberty_cell] name]:$arrival_at($name)"
  }
  if {[llength $cells] == 0} {
    error "arrivals: no clock cell on the path to [get_full_name $pin]"
  }
  puts $file "[get_full_name $pin] [format %.1f $latest] [join $cells ,]"
  incr written
}
close $file
if {$written == 0} {
  error "arrivals: no sink of clk found"
}
puts "arrivals: $written clk sinks at $corner written to $out"
