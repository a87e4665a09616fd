# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement and chain stitching
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/scan/$design.odb
source flow/load.tcl
read_sdc constraints/$design.sdc

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================
# The flops are cut into vertical stripes of equal count, one a chain, in
# the order of the scan_in pins along the north edge. A chain runs down the
# west half of its stripe and back up the east half, so it starts and ends
# near the north edge.
set block [ord::get_db_block]

# Bus bits are stored with escaped brackets
proc find_port {name} {
  return [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [find_port $name]
  if {$term eq "NULL"} {
    error "port $name not found"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $first [expr {$middle - 1}]]]
  set up   [lsort -integer -index 2 [lrange $flops $middle $last]]

  set net [port_net "scan_in\[$chain\]"]
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [find_port "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
}
puts "scan: $total flops in $scan_chains chains"

# Timing-driven placement leaves its buffers off the supply nets
global_connect

file mkdir build/place
# Supplies of the cells added in this stage
global_connect

write_db build/place/global.odb
