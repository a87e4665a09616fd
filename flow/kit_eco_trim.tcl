# ----------------------------------------------------------------------------
# kit_eco_trim.tcl    Setup and slew at SS after routing, by Vt swaps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/route/$design.odb
source flow/kit_eco_load.tcl
check_timing_views
# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef $kit_eco_dir/route/updated.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
set figures_before [timing_figures]
report_tns

# ============================================================================
# Vt swaps
# ============================================================================
# Every net is routed and extracted here, and the estimates of the repair
# stages ran about 20 ps optimistic on the new nets. What setup or slew
# misses is taken by SLVT twins, which share the layout but for the implant,
# so that no wire changes.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair's database callbacks need the router's grid, although no net
# is routed again
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
trunk_rule_off
global_route -start_incremental

repair_timing -setup -setup_margin $eco_trim_margin_ps -max_passes $setup_passes -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Drivers of pins over the slew limit get their SLVT twin
set slew_report $kit_eco_dir/trim/slew.rpt
file mkdir $kit_eco_dir/trim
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
    puts "kit_eco: $name to $twin for slew"
  }
}
set figures_after [timing_figures]
report_tns
set slvt [check_slvt_share]

# ============================================================================
# Swap list
# ============================================================================
# The router's callbacks drop the wires of every net on a swapped cell, so
# this session's database is not written. The final stage applies the list
# to the routed database.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "kit_eco: $name was added"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
  regsub {_ASAP7_75t_(L|SL|R)$} $new {} new_stem
  if {$old_stem ne $new_stem} {
    error "kit_eco: $name from $old to $new is no Vt swap"
  }
  lappend swaps [list $name $new]
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "kit_eco: cells were removed"
}
file mkdir $kit_eco_dir/trim
set list [open $kit_eco_dir/trim/swaps.txt.new w]
foreach swap $swaps {
  puts $list $swap
}
close $list
file rename -force $kit_eco_dir/trim/swaps.txt.new $kit_eco_dir/trim/swaps.txt

stage_report $kit_eco_dir/reports/trim.rpt "Setup and slew at SS on the routed database, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed after_ $figures_after] \
  [list vt_swapped [llength $swaps] slvt_share_pct [format %.2f $slvt] \
        minutes [expr {([clock seconds] - $start) / 60}]]]
