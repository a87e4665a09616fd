# ----------------------------------------------------------------------------
# cts.tcl    Clock trunk, clock tree and setup repair at SS
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/place/$design.odb
source flow/load.tcl
read_sdc constraints/$design.sdc
relax_scan_enable

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder puts macros on a tree of their own that arrives well
# before the registers. The SRAM clock pins are taken off the clock now and
# hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    error "[$inst getName] has no $sram_clock_pin pin on clk"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins held back"

# ============================================================================
# Trunk
# ============================================================================
# The clock enters at the north-west corner. A chain of strong buffers runs
# east below the north edge and then south to the centre of the clock sinks,
# where the tree builder takes over from the tap net.
set sinks [$clock_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach pin $sinks {
  set box [[$pin getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]

set port_box [$clock_port getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set entry_y [expr {$die_height - $trunk_inset}]
set east_length  [expr {abs($centre_x - $entry_x)}]
set south_length [expr {abs($entry_y - $centre_y)}]
set trunk_length [expr {$east_length + $south_length}]
set stages [expr {max(2, int(ceil($trunk_length / $trunk_step)) + 1)}]
puts [format "cts: sinks' centre (%.1f, %.1f) um, trunk %.1f um with %d buffers" \
  $centre_x $centre_y $trunk_length $stages]

set tap_net [odb::dbNet_create $block clk_tap]
$tap_net setSigType CLOCK
foreach pin $sinks {
  $pin disconnect
  $pin connect $tap_net
}

# The first buffer sits by the port and the last at the centre
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set input_net $clock_net
set trunk_nets [list $clock_net]
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$stage * $trunk_length / ($stages - 1)}]
  if {$along <= $east_length} {
    set x [expr {$entry_x + ($centre_x > $entry_x ? 1 : -1) * $along}]
    set y $entry_y
  } else {
    set x $centre_x
    set y [expr {$entry_y - ($along - $east_length)}]
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$stage]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  if {$stage == $stages - 1} {
    [$buffer findITerm Y] connect $tap_net
  } else {
    set input_net [odb::dbNet_create $block clk_trunk_${stage}_net]
    $input_net setSigType CLOCK
    [$buffer findITerm Y] connect $input_net
    lappend trunk_nets $input_net
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width $trunk_ndr -spacing $trunk_ndr
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Tree
# ============================================================================
# The control clock runs behind its gate, so its net is listed beside the
# tap net, or it would get no tree of its own.
set gate_net [[[$block findInst $control_clock_gate] findITerm GCLK] getNet]
clock_tree_synthesis \
  -clk_nets        [list clk_tap [$gate_net getName]] \
  -root_buf        $tree_root_buffer \
  -buf_list        $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr       none \
  -dont_use_dummy_load \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of the core tree. The SRAM clock then
# passes as many buffers as a flop's, and its 25 fF pin does not load a leaf
# net: hung on the leaf itself, as in the first full pass, it slowed the
# clock edge of the leaf's flops past the 60 ps limit at TT.
proc tree_leaves {net} {
  set leaves {}
  set drives_sink 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm Y] getNet]]]
    } else {
      set drives_sink 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_sink && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    lappend leaves [$driver getInst]
  }
  return $leaves
}
set leaves [tree_leaves $tap_net]
if {[llength $leaves] == 0} {
  error "no leaf buffer found below clk_tap"
}
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
if {$sram_master eq "NULL"} {
  error "no cell $sram_clock_buffer"
}
set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
set gap [expr {round(1.0 * $units)}]
set sram_index 0
foreach pin $sram_pins {
  set macro [$pin getInst]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  if {$feed eq "NULL"} {
    error "leaf [$best getName] has no input net"
  }
  # The buffer stands outside the halo, level with the pin, on the macro's
  # side where the pin lies
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo_x - $gap - [$sram_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo_x + $gap}]
  }
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkbuf_sram_${sram_index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s/%s on %s, fed like %s, %.1f um away" [$macro getName] $sram_clock_pin \
    [$buffer getName] [$best getName] [expr {double($best_distance) / $units}]]
  incr sram_index
}
global_connect
detailed_placement

# ============================================================================
# Repair after the tree
# ============================================================================
# The port budgets now count from the measured clock arrival
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > /dev/null
repair_timing -setup -skip_pin_swap -max_passes $setup_passes

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
file mkdir build/cts/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/cts/reports/setup.rpt
report_clock_skew > build/cts/reports/skew.rpt
tee -quiet -file build/cts/reports/summary.rpt {report_worst_slack -max}
tee -quiet -append -file build/cts/reports/summary.rpt {report_tns}
tee -quiet -append -file build/cts/reports/summary.rpt {report_design_area}

write_db build/cts/tree.odb
