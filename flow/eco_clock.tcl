# ----------------------------------------------------------------------------
# eco_clock.tcl    Clock pin slew at TT, by RVT flops on slow leaves
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/edits.tcl
read_db build/route/$design.odb
read_lef $hold_eco_lef
set timing_corner TT
source flow/load.tcl
read_liberty [string map {_SS_ _TT_} $hold_eco_lib]

apply_twin_swaps build/eco/vt_swaps.txt eco

# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef build/eco/routed.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Slow leaves
# ============================================================================
# An RVT flop's clock pin loads its leaf 3% less than an LVT one. A leaf
# whose slowest clock pin comes within the margin of the limit gets RVT
# twins for all of its LVT flops. The hold and check sessions that follow
# hold those flops' paths to hold at FF and setup at SS.
set target [expr {$clock_slew_limit_ps - $clock_slew_margin_ps}]
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[pin_slew $pin] > $target} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}

set swaps {}
foreach net_name [dict keys $leaves] {
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
    set cell [get_lib_cells -quiet */$twin]
    if {$cell eq ""} continue
    lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $twin]
    replace_cell $inst $cell
  }
}

set worst 0.0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [pin_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target} {
    incr over
  }
}
puts [format "eco: %d slow leaves, %d RVT flops, worst clock pin slew %.2f ps, %d pins above %.1f ps" \
  [dict size $leaves] [llength $swaps] $worst $over $target]

write_swap_list build/eco/clock_swaps.txt $swaps
