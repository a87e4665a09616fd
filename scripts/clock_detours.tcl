# ----------------------------------------------------------------------------
# clock_detours.tcl    Clock nets that the global router took round an obstacle
# ----------------------------------------------------------------------------

# The tree stage balances the clock on placement estimates, which draw each
# net as a Steiner tree inside its pins' box. A clock net whose global route
# leaves that box has been taken round something, usually an SRAM, and its
# loads come later on the routed extraction than the estimate said. This
# script lists every clock net whose guides reach further than the margin
# outside its pins' box, and fails if there is one.
#
#   DETOUR_DB=build/route/global.odb openroad -exit -no_init scripts/clock_detours.tcl
#
# DETOUR_MARGIN_UM (default 3) is the reach outside the box that passes: a
# guide is a whole routing cell (0.57 um here) and a pin can sit at its edge.

set database [expr {[info exists ::env(DETOUR_DB)] ? $::env(DETOUR_DB) : "build/route/global.odb"}]
set margin_um [expr {[info exists ::env(DETOUR_MARGIN_UM)] ? $::env(DETOUR_MARGIN_UM) : 3.0}]
if {![file exists $database]} {
  error "detours: $database does not exist"
}
if {![string is double -strict $margin_um] || $margin_um < 0} {
  error "detours: DETOUR_MARGIN_UM is $margin_um, not a length"
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round($margin_um * $units)}]

set clock_nets 0
set unrouted {}
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} continue
  incr clock_nets
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    lappend unrouted [$net getName]
    continue
  }
  set box [$net getTermBBox]
  set reach 0
  foreach guide $guides {
    set g [$guide getBox]
    set reach [expr {max($reach, [$box xMin] - [$g xMin], [$g xMax] - [$box xMax],
                                 [$box yMin] - [$g yMin], [$g yMax] - [$box yMax])}]
  }
  if {$reach > $margin} {
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    lappend detours [list [$net getName] $loads [expr {double($reach) / $units}]]
  }
}

if {$clock_nets == 0} {
  error "detours: $database has no clock net"
}
# A clock net without guides was not routed globally: nothing can be judged
if {[llength $unrouted] > 0} {
  error "detours: [llength $unrouted] clock nets have no guides, first [lindex $unrouted 0]"
}
foreach entry [lsort -real -decreasing -index 2 $detours] {
  lassign $entry name loads reach
  puts [format "detours: %s, %d loads, guides %.1f um outside its pins' box" $name $loads $reach]
}
puts [format "detours: %d of %d clock nets reach more than %.1f um outside their pins' box" \
  [llength $detours] $clock_nets $margin_um]
if {[llength $detours] > 0} {
  exit 1
}
