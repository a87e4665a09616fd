# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/$design.odb"}]
read_db $database

# Global placement overlaps cells by design, so its keep-outs are judged on a
# legalized copy held in memory only
if {[info exists ::env(CHECK_GLOBAL)]} {
  detailed_placement
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failures {}

# ============================================================================
# Utilization
# ============================================================================
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.3f, SLVT share %.3f" $utilization [expr {double($slvt) / $cells}]]
if {$utilization > $utilization_max} {
  lappend failures [format "utilization %.3f is above %.2f" $utilization $utilization_max]
}
if {double($slvt) / $cells > $slvt_share_max} {
  lappend failures "SLVT share is above $slvt_share_max"
}

# ============================================================================
# Macros and keep-outs
# ============================================================================
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro [$inst getName] is [$inst getOrient], not N or FN"
  }
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - round($halo_x * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
    [expr {[$box xMax] + round($halo_x * $units)}] [expr {[$box yMax] + round($halo_y * $units)}]]
}
# Before legalization only a cell's centre is held out of a keep-out
set global [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$global} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set extent [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
  }
  lassign $extent left bottom right top
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      lappend failures "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# ============================================================================
# Pins
# ============================================================================
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set name [string map {\\ {}} [$term getName]]
  set edge ""
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_pin_layer} {
          lappend failures "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach {side prefixes} $pin_edges {
    foreach prefix $prefixes {
      if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match ${prefix}* $name])} {
        set edge $side
      }
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set actual ""
      if {[$box yMin] == [$die yMin]} { set actual south }
      if {[$box yMax] == [$die yMax]} { set actual north }
      if {[$box xMin] == [$die xMin]} { set actual west }
      if {[$box xMax] == [$die xMax]} { set actual east }
      if {$actual ne $edge} {
        lappend failures "port $name is on the $actual edge, not $edge"
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
        lappend failures "port $name is on $layer"
      }
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > 7} {
  lappend failures "signals may route on $max_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend failures "signal net [$net getName] has special wiring"
  }
}

# ============================================================================
# Scan chains
# ============================================================================
proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Repair may put buffers or inverters between a flop and the next scan input,
# so the walk passes through them.
proc chain_loads {net depth} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [chain_loads [$output getNet] [expr {$depth + 1}]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    lappend ports [string map {\\ {}} [$term getName]]
  }
  return [list $flops $ports]
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm [string map {[ \\[ ] \\]} "scan_in\[$chain\]"]] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [chain_loads $net 0] next ports
    if {[llength $next] != 1} {
      foreach port $ports {
        if {[string match scan_out* $port]} {
          set end $port
        }
      }
      if {[llength $next] > 1} {
        lappend failures "chain $chain forks at net [$net getName]"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend failures "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    if {[excluded [$flop getName]]} {
      lappend failures "chain $chain passes a synchronizer flop [$flop getName]"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
    lappend failures "flop [$inst getName] is in no chain"
  }
  if {[string match DFF* $master] && ![excluded [$inst getName]]} {
    lappend failures "flop [$inst getName] has no scan"
  }
  if {[string match SDF* $master]} { incr flops }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "chains: $scan_chains, $flops scan flops, lengths $lengths"

# ============================================================================
# Verdict
# ============================================================================
foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
