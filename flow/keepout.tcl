# ----------------------------------------------------------------------------
# keepout.tcl    Routing keep-outs beside the supply grid's M3 via pads
# ----------------------------------------------------------------------------
# The grid's stacked vias from the M2 rails up to the M5 straps leave M3 pads
# 90 nm wide and 34 nm tall. The design rule manual (M1-M3 rules, S.2) wants
# 25 nm between an edge of 36 nm or less and the side of another shape. The
# router's technology file counts only edges under 25 nm as wire ends, so it
# keeps the plain 18 nm from these pads: on run V's frozen layout 3,925
# signal wires on M3 stood 21 nm from one (scripts/wire_gaps.py). While the
# router runs, a strip of routing obstruction 7 nm wide lies against each
# short edge of each such pad, so that the router's 18 nm from the strip give
# 25 nm from the pad. The strips are removed again before the database is
# written, so no later stage and no check sees them.

proc grid_keepout_on {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set units [$block getDefUnits]
  set layer [$tech findLayer M3]
  set reach [expr {round((0.025 - 0.018) * $units)}]
  set short [expr {round(0.036 * $units)}]
  if {[info exists ::grid_keepouts] && [llength $::grid_keepouts] > 0} {
    error "keepout: [llength $::grid_keepouts] strips are already in place"
  }
  set ::grid_keepouts {}
  set pads 0
  set pad_of [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # The pads are the vias' M3 boxes and the grid's own M3 patches
        # (shape DRCFILL) that fill each stack's pad out to 90 x 34 nm
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M3"} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M3"} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        # A stack's boxes share its centre; the pad is their union
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set centre "[expr {$x0 + $x1}],[expr {$y0 + $y1}]"
          if {[dict exists $pad_of $centre]} {
            lassign [dict get $pad_of $centre] u0 v0 u1 v1
            set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
                          [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
          }
          dict set pad_of $centre $box
        }
      }
    }
  }
  foreach {centre box} $pad_of {
    lassign $box x0 y0 x1 y1
    # Short upright edges face the signal wires on the next tracks
    if {$y1 - $y0 > $short} continue
    incr pads
    lappend ::grid_keepouts \
      [odb::dbObstruction_create $block $layer [expr {$x0 - $reach}] $y0 $x0 $y1] \
      [odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $reach}] $y1]
  }
  if {$pads == 0} {
    error "keepout: the supply grid has no M3 via pad"
  }
  puts "keepout: [llength $::grid_keepouts] strips beside $pads M3 pads of the supply grid"
}

proc grid_keepout_off {} {
  if {![info exists ::grid_keepouts]} {
    error "keepout: no strips to remove"
  }
  foreach obstruction $::grid_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "keepout: [llength $::grid_keepouts] strips removed"
  set ::grid_keepouts {}
}
