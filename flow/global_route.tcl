# ----------------------------------------------------------------------------
# global_route.tcl    Global route, setup repair at SS, trunk guides
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/cts/$design.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set_macro_extension 2

# ============================================================================
# Trunk rule off during global routing
# ============================================================================
# The global router charges and refunds a net with a non-default rule at
# different costs when it rips the net up, so an incremental route after
# repair can take an edge's usage below zero (GRT-0229, usage=65535). The
# trunk nets get guides of their own below, so the router sees them without
# their rule, and the rule goes back on before detailed routing.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the database"
}
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  } elseif {$rule ne "NULL"} {
    error "net [$net getName] has the unexpected rule [$rule getName]"
  }
}
if {[llength $trunk_nets] == 0} {
  error "no net has the clock_trunk rule"
}
puts "route: rule clock_trunk off [llength $trunk_nets] nets while routing globally"

file mkdir build/route/reports
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file build/route/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Legalizing the repair's buffers and routing them again moved the worst
# path by 87 ps in one round (-3 ps in repair, -91 ps after the incremental
# route), so a second round repairs on the routes of the first.
#
# The timing repair may not remove buffers. In run C its buffer removal
# (13 buffers in round 2, after that round's design repair) took out the
# middle buffer of a repaired long wire, and one BUFx12f was left driving
# 33 loads over 103 um: 419 ps of slew at sign-off. A design repair of the
# same database found that net again at once. A last round therefore
# repairs slew, capacitance and wire length alone, after every timing
# repair, and the stage reports what is left on the final global routes.
proc route_round {name repair_timing} {
  global_route -start_incremental
  repair_design -slew_margin $::route_slew_margin -cap_margin $::repair_cap_margin \
    -max_wire_length $::repair_max_wire_um
  if {$repair_timing} {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -max_passes $::setup_passes \
      -setup_margin $::setup_margin_ps
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file build/route/reports/congestion_incremental_$name.rpt
  global_connect
  estimate_parasitics -global_routing
  puts "route: after repair round $name"
  report_worst_slack -max
  report_tns
}
# The tree stage's delay cells are on hold paths alone. Resized by this
# repair (38 of them took BUFx2 or BUFx4 in run H), they made the worst hold
# misses of the routed extraction (-23.9 ps at FF on a scan hop), so they
# are held until the rounds are over.
set hold_cell_insts [get_cells -quiet -filter "ref_name =~ HB*" *]
if {[llength $hold_cell_insts] == 0} {
  error "no hold cell found before the repair rounds"
}
set_dont_touch $hold_cell_insts
route_round 1 1
route_round 2 1
route_round design 0
unset_dont_touch $hold_cell_insts
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on global routes"
report_check_types -max_slew -max_capacitance -violators

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
repair_antennas
check_antennas

# ============================================================================
# Trunk guides
# ============================================================================
# The trunk nets get guides of their own, east on M6 and south on M7, with a
# stack of every layer at each pin's routing cell. The detailed router keeps
# to them, so the trunk stays on the two thick-pitch layers.
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

set tech [ord::get_db_tech]
lassign $trunk_layers east_layer south_layer
set east_layer [$tech findLayer $east_layer]
set south_layer [$tech findLayer $south_layer]
set reach [expr {round($trunk_guide_reach * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc around {value low high} {
  return [list [expr {max($low, $value - $::reach)}] [expr {min($high, $value + $::reach)}]]
}

proc pin_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend points [list [expr {[$pin isOutputSignal] ? 0 : 1}] $x $y]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend points [list 0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lsort -integer -index 0 $points]
}

proc add_guide {net layer x0 y0 x1 y1} {
  set box [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  odb::dbGuide_create $net $layer $layer $box 0
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$south_layer getRoutingLevel]} {
    lappend routing_layers $layer
  }
}

set trunk_count 0
foreach net $trunk_nets {
  set points [pin_points $net]
  if {[llength $points] != 2} {
    error "trunk net [$net getName] has [llength $points] pins"
  }
  lassign [lindex $points 0] - source_x source_y
  lassign [lindex $points 1] - sink_x sink_y
  lassign [around $source_x [$die xMin] [$die xMax]] source_x0 source_x1
  lassign [around $source_y [$die yMin] [$die yMax]] source_y0 source_y1
  lassign [around $sink_x [$die xMin] [$die xMax]] sink_x0 sink_x1
  lassign [around $sink_y [$die yMin] [$die yMax]] sink_y0 sink_y1

  $net clearGuides
  foreach layer $routing_layers {
    add_guide $net $layer $source_x0 $source_y0 $source_x1 $source_y1
    add_guide $net $layer $sink_x0 $sink_y0 $sink_x1 $sink_y1
  }
  add_guide $net $east_layer [expr {min($source_x0, $sink_x0)}] $source_y0 [expr {max($source_x1, $sink_x1)}] $source_y1
  add_guide $net $south_layer $sink_x0 [expr {min($source_y0, $sink_y0)}] $sink_x1 [expr {max($source_y1, $sink_y1)}]
  incr trunk_count
}
puts "route: guides of $trunk_count trunk nets on [$east_layer getName] and [$south_layer getName]"

# ============================================================================
# Tree nets across an SRAM
# ============================================================================
# The tree stage keeps every leaf and branch net on one side of each SRAM,
# but the nets of the upper levels join buffers in different channels and
# cross the SRAMs, which block M1 to M4. Over an SRAM the signal nets that
# cross the SRAM columns crowd M6. In run U's first global route the router
# took the level-1 net of the east half 15 um north along the stage SRAM to
# cross it there, which made that half of the register tree 11.6 ps later
# than the other on global-route parasitics (clk spread 77.9 ps at SS,
# against 57.1 ps on the tree's estimate). Each clock net with a load across an SRAM from
# its driver therefore gets guides of its own, as the trunk does: a spine
# on M6 at the driver's height over every pin's span, a run on M5 from the
# spine to each load, and a stack of every layer at each pin's routing cell.
set spine_layer [$tech findLayer M6]
set riser_layer [$tech findLayer M5]
set units [$block getDbUnitsPerMicron]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - round([lindex $macro_halo 0] * $units)}] \
                             [expr {[$box yMin] - round([lindex $macro_halo 1] * $units)}] \
                             [expr {[$box xMax] + round([lindex $macro_halo 0] * $units)}] \
                             [expr {[$box yMax] + round([lindex $macro_halo 1] * $units)}]]
  }
}
if {[llength $sram_boxes] == 0} {
  error "no SRAM found for the tree guides"
}
proc across_sram {x0 y0 x1 y1} {
  foreach box $::sram_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {(min($x0, $x1) < $box_x0 && max($x0, $x1) > $box_x1 && min($y0, $y1) >= $box_y0 && max($y0, $y1) <= $box_y1)
        || (min($y0, $y1) < $box_y0 && max($y0, $y1) > $box_y1 && min($x0, $x1) >= $box_x0 && max($x0, $x1) <= $box_x1)} {
      return 1
    }
  }
  return 0
}
set tree_guided {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_nets $net] >= 0} continue
  set points [pin_points $net]
  if {[llength $points] < 2 || [lindex $points 0 0] != 0 || [lindex $points 1 0] != 1} continue
  lassign [lindex $points 0] - driver_x driver_y
  set crossing 0
  foreach point [lrange $points 1 end] {
    if {[across_sram $driver_x $driver_y [lindex $point 1] [lindex $point 2]]} {
      set crossing 1
    }
  }
  if {!$crossing} continue
  $net clearGuides
  lassign [around $driver_y [$die yMin] [$die yMax]] spine_y0 spine_y1
  set low_x  $driver_x
  set high_x $driver_x
  foreach point $points {
    lassign $point - x y
    lassign [around $x [$die xMin] [$die xMax]] x0 x1
    lassign [around $y [$die yMin] [$die yMax]] y0 y1
    foreach layer $routing_layers {
      add_guide $net $layer $x0 $y0 $x1 $y1
    }
    add_guide $net $riser_layer $x0 [expr {min($y0, $spine_y0)}] $x1 [expr {max($y1, $spine_y1)}]
    set low_x  [expr {min($low_x, $x0)}]
    set high_x [expr {max($high_x, $x1)}]
  }
  add_guide $net $spine_layer $low_x $spine_y0 $high_x $spine_y1
  lappend tree_guided [$net getName]
}
puts "route: guides of [llength $tree_guided] tree nets across an SRAM on [$spine_layer getName] and\
  [$riser_layer getName]: [join $tree_guided {, }]"

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/route/reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/route/reports/hold.rpt
tee -quiet -file build/route/reports/summary.rpt {report_worst_slack -max}
tee -quiet -append -file build/route/reports/summary.rpt {report_worst_slack -min}
tee -quiet -append -file build/route/reports/summary.rpt {report_tns}
tee -quiet -append -file build/route/reports/summary.rpt {report_design_area}

write_db build/route/global.odb

# Detailed routing starts only from a global route without overflow. The
# router writes a congestion report only where overflow remains.
foreach report {congestion.rpt congestion_incremental_1.rpt congestion_incremental_2.rpt congestion_incremental_design.rpt} {
  set path build/route/reports/$report
  if {[file exists $path] && [file size $path] > 0} {
    error "global route overflow, see $path"
  }
}
