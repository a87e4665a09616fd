# ----------------------------------------------------------------------------
# eco_apply.tcl    Vt swaps of the ECO on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/edits.tcl
read_db build/route/$design.odb

read_lef $hold_eco_lef

set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets of the routed database have no wires, first [lindex $unrouted 0]"
}

# ============================================================================
# Swaps
# ============================================================================
set swaps 0
foreach path {build/eco/vt_swaps.txt build/eco/clock_swaps.txt build/eco/hold_swaps.txt build/eco/hold_shift_swaps.txt
               build/eco/hold_reverts.txt} {
  incr swaps [apply_twin_swaps $path eco]
}

# The twins share every pin shape, so no wire may have gone
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets lost their wires, first [lindex $unrouted 0]"
}
puts "eco: $swaps Vt swaps applied, every net still routed"

write_db build/eco/$design.odb
