# ----------------------------------------------------------------------------
# eco.tcl    Setup repair by Vt swaps on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/route/$design.odb
source flow/load.tcl
# Extracted parasitics of the routed wires, read before the constraints:
# the port delays count from the register nearest the mean clock arrival,
# which sign-off picks on extracted parasitics (picked without them, the
# reference of run D lay 13 to 17 ps from sign-off's)
file mkdir build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco/routed.spef
read_spef build/eco/routed.spef

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# ============================================================================
# Vt swaps
# ============================================================================
# An LVT cell and its SLVT twin share the layout but for the implant, so a
# swap leaves every pin and wire in place and needs no routing. Every other
# move is switched off.
set block [ord::get_db_block]
set before {}
set wiring {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set wiring [$inst getName]/[[$pin getMTerm] getName] [$net getName]
    }
  }
}

# The repair's database callbacks need the router's grid, even though no
# net is routed again
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_route -start_incremental

repair_timing -setup -max_passes $setup_passes -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Pins over the slew limit get the SLVT twin of their driver
set slew_report build/eco/slew.rpt
for {set round 0} {$round < 3} {incr round} {
  tee -quiet -file $slew_report {report_check_types -max_slew -violators}
  set report [open $slew_report]
  set drivers {}
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin_name]} continue
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
        dict set drivers [get_full_name $inst] $twin
      }
    }
  }
  close $report
  if {[dict size $drivers] == 0} break
  dict for {name twin} $drivers {
    replace_cell [get_cells $name] [get_lib_cells */$twin]
    puts "eco: $name to $twin for slew"
  }
}
report_check_types -max_slew -violators

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|SL)$} $old {} old_stem
  regsub {_ASAP7_75t_(L|SL)$} $new {} new_stem
  if {$old_stem ne $new_stem} {
    error "eco: $name changed from $old to $new, which is no Vt swap"
  }
  incr swaps
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: cells were removed"
}

# Every pin keeps its net, so the routed wires stay right
set connections 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set key [$inst getName]/[[$pin getMTerm] getName]
    if {![dict exists $wiring $key] || [dict get $wiring $key] ne [$net getName]} {
      error "eco: $key moved to net [$net getName]"
    }
    incr connections
  }
}
if {$connections != [dict size $wiring]} {
  error "eco: [expr {[dict size $wiring] - $connections}] pins lost their nets"
}
puts "eco: $swaps Vt swaps"

report_worst_slack -max
report_tns

# The router's callbacks drop the wires of every net on a swapped cell, so
# this session's database is not written. The swaps are applied to the
# routed database in a session of their own (flow/eco_apply.tcl).
set list [open build/eco/vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [[$inst getMaster] getName]
  if {[dict get $before $name] ne $new} {
    puts $list [list $name $new]
  }
}
close $list
