# ----------------------------------------------------------------------------
# eco_apply.tcl    Vt swaps of the ECO on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/route/$design.odb

read_lef $hold_eco_lef

set block [ord::get_db_block]
set db [ord::get_db]

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets of the routed database have no wires, first [lindex $unrouted 0]"
}

# ============================================================================
# Swaps
# ============================================================================
set swaps 0
foreach path {build/eco/vt_swaps.txt build/eco/clock_swaps.txt build/eco/hold_swaps.txt build/eco/hold_shift_swaps.txt} {
  set list [open $path]
  while {[gets $list line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot swap $name to $master_name"
    }
    set old [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} new_stem
    if {$old_stem ne $new_stem || $old eq $master_name} {
      error "eco: $name from $old to $master_name is no Vt swap"
    }
    if {![$inst swapMaster $master]} {
      error "eco: swap of $name to $master_name refused"
    }
    incr swaps
  }
  close $list
}

# The twins share every pin shape, so no wire may have gone
set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets lost their wires, first [lindex $unrouted 0]"
}
puts "eco: $swaps Vt swaps applied, every net still routed"

write_db build/eco/$design.odb
