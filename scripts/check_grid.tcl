# ----------------------------------------------------------------------------
# check_grid.tcl    Via connection of every power strap, M4 to M9
# ----------------------------------------------------------------------------

# A database already open is checked as it stands, so that a session can
# change it first
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  set database build/pdn/dedup_engine.odb
  if {[info exists env(GRID_DB)]} {
    set database $env(GRID_DB)
  }
  if {![file exists $database]} {
    puts "grid: missing database $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
}

# Routing levels of M4 and M9, and the side of an index square in database units
set lowest_level  4
set highest_level 9
set bucket        10000
set units         [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

proc add_shape {net level kind x0 y0 x1 y1} {
  set id [incr ::shape_count]
  set ::shape($id) [list $net $level $kind $x0 $y0 $x1 $y1]
  set ::below($id) 0
  set ::above($id) 0
  for {set column [expr {$x0 / $::bucket}]} {$column <= $x1 / $::bucket} {incr column} {
    for {set row [expr {$y0 / $::bucket}]} {$row <= $y1 / $::bucket} {incr row} {
      lappend ::buckets($net,$column,$row) $id
    }
  }
}

# ============================================================================
# Straps, macro pins and vias
# ============================================================================
set shape_count 0
set nets {}
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} continue
  set name [$net getName]
  lappend nets $name
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [concat [list $name] [via_layers $box] \
          [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest_level || $level > $highest_level} continue
      add_shape $name $level strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set level [$layer getRoutingLevel]
      if {$level < $lowest_level || $level > $highest_level} continue
      add_shape $name $level "pin [[$iterm getInst] getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}
if {[llength $nets] == 0} {
  puts "grid: no special supply nets"
  exit 1
}

foreach via $vias {
  lassign $via net low high x y
  set key $net,[expr {$x / $bucket}],[expr {$y / $bucket}]
  if {![info exists buckets($key)]} continue
  foreach id $buckets($key) {
    lassign $shape($id) - level - x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    if {$high == $level} {
      incr below($id)
    }
    if {$low == $level} {
      incr above($id)
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================
# Straps need a via on both sides, the top layer only below. Macro pins need
# one above, their own supply being inside the macro.
set tech [ord::get_db_tech]
set failures 0
puts [format "%-5s %-5s %-6s %7s %12s %12s" Net Layer Kind Shapes "Min below" "Min above"]
foreach net $nets {
  set top_level 0
  for {set id 1} {$id <= $shape_count} {incr id} {
    lassign $shape($id) shape_net level kind
    if {$shape_net eq $net && $kind eq "strap" && $level > $top_level} {
      set top_level $level
    }
  }
  for {set level $lowest_level} {$level <= $highest_level} {incr level} {
    foreach kind {strap pin} {
      set count 0
      set least_below ""
      set least_above ""
      for {set id 1} {$id <= $shape_count} {incr id} {
        lassign $shape($id) shape_net shape_level shape_kind x0 y0 x1 y1
        if {$shape_net ne $net || $shape_level != $level || [lindex $shape_kind 0] ne $kind} continue
        incr count
        set least_below [expr {$least_below eq "" ? $below($id) : min($least_below, $below($id))}]
        set least_above [expr {$least_above eq "" ? $above($id) : min($least_above, $above($id))}]
        set need_below [expr {$kind eq "strap"}]
        set need_above [expr {$kind eq "pin" || $level < $top_level}]
        if {($need_below && $below($id) == 0) || ($need_above && $above($id) == 0)} {
          puts "FAIL $net [[$tech findRoutingLayer $level] getName] $shape_kind\
            ([um $x0], [um $y0])-([um $x1], [um $y1]): $below($id) vias below, $above($id) above"
          incr failures
        }
      }
      if {$count > 0} {
        if {$kind eq "pin"} {
          set least_below -
        }
        if {$kind eq "strap" && $level == $top_level} {
          set least_above -
        }
        puts [format "%-5s %-5s %-6s %7d %12s %12s" $net [[$tech findRoutingLayer $level] getName] $kind \
          $count $least_below $least_above]
      }
    }
  }
  if {$top_level < $highest_level} {
    puts "FAIL $net has no strap on [[$tech findRoutingLayer $highest_level] getName]"
    incr failures
  }
}

# Straps over each macro, with the vias that reach its pins
puts ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net $nets {
    set stripes 0
    set counts {}
    set straps {}
    for {set id 1} {$id <= $shape_count} {incr id} {
      lassign $shape($id) shape_net level kind x0 y0 x1 y1
      if {$shape_net ne $net} continue
      if {$kind eq "pin [$inst getName]"} {
        incr stripes
        lappend counts $above($id)
      } elseif {$kind eq "strap" && $level == $lowest_level + 1 && $x1 > [$box xMin] && $x0 < [$box xMax] \
                  && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        lappend straps "x [um $x0] ($below($id) below, $above($id) above)"
      }
    }
    if {$stripes == 0} {
      puts "FAIL [$inst getName] has no $net pin on the grid layers"
      incr failures
      continue
    }
    set counts [lsort -integer $counts]
    puts "[$inst getName] $net: $stripes pin stripes with [lindex $counts 0] to [lindex $counts end] vias each,\
      straps [join $straps {, }]"
  }
}

puts ""
if {$failures > 0} {
  puts "grid: $failures shapes not connected"
  exit 1
}
puts "grid: every strap and macro pin on M4 to M9 is connected"
