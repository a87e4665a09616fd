# ----------------------------------------------------------------------------
# eco_hold.tcl    Hold repair by RVT swaps at FF on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/route/$design.odb
read_lef $hold_eco_lef
set timing_corner FF
source flow/load.tcl
read_liberty [string map {_SS_ _FF_} $hold_eco_lib]

set block [ord::get_db_block]
set db [ord::get_db]

# Setup, slew and clock swaps of the sessions before
source flow/eco_swaps.tcl
apply_swaps build/eco/vt_swaps.txt
apply_swaps build/eco/clock_swaps.txt

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef build/eco/routed.spef
report_worst_slack -min

# ============================================================================
# RVT swaps
# ============================================================================
# Each path that misses hold, with a margin for the gap to sign-off's
# extraction, gets the RVT twin of its LVT delay cells and of the buffers
# that drive it alone. A path with neither gets an RVT launch flop, and
# failing that an RVT capture flop, whose SI hold time is 2 to 3 ps shorter
# at low slew. The check session that follows holds every path to setup at
# SS.
proc twin {inst} {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  return [get_lib_cells -quiet */$twin]
}

set swaps {}
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_eco_margin_ps]
  set chosen {}
  foreach path $paths {
    set delays {}
    set launch ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {$launch eq ""} {
        set launch $inst
      }
      set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      if {[string match HB* $master] || ([string match BUF* $master] && $loads == 1)} {
        lappend delays $inst
      }
    }
    set capture [get_cells -of_objects [get_property $path endpoint]]
    set candidates [lmap inst $delays { expr {[twin $inst] ne "" ? $inst : [continue]} }]
    foreach flop [list $launch $capture] {
      if {[llength $candidates] == 0 && $flop ne "" && [string match SDFH* [get_property $flop ref_name]]
          && [twin $flop] ne ""} {
        set candidates [list $flop]
      }
    }
    foreach inst $candidates {
      dict set chosen [get_full_name $inst] $inst
    }
  }
  dict for {name inst} $chosen {
    set cell [twin $inst]
    set db_name [[sta::sta_to_db_inst $inst] getName]
    replace_cell $inst $cell
    lappend swaps $db_name [get_name $cell]
  }
  puts "eco: hold round $round, [llength $paths] paths within the margin, [dict size $chosen] swaps"
  if {[dict size $chosen] == 0} break
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/eco/hold.rpt

set list [open build/eco/hold_swaps.txt w]
foreach {name twin} $swaps {
  puts $list [list $name $twin]
}
close $list
puts "eco: [expr {[llength $swaps] / 2}] RVT swaps for hold"
