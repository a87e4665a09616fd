# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/synth/$design.v
link_design $design
source flow/load.tcl
read_sdc constraints/$design.sdc

# ============================================================================
# Outline
# ============================================================================
set core_x0 $core_inset
set core_y0 $core_inset
set core_x1 [expr {$die_width - $core_inset}]
set core_y1 [expr {$die_height - $core_inset}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site
source $platform_dir/openRoad/make_tracks.tcl

# ABC's buffers go before placement; repair puts back what is needed
remove_buffers

# ============================================================================
# Macros
# ============================================================================
# A macro origin on a multiple of 0.432 um in x and 2.16 um in y keeps its M4
# pins on tracks and its edges on sites and rows, in both orientations.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set block [ord::get_db_block]
set bank_width   16.72
set bank_height  84.0
set line_width   33.25
set line_height  46.8
lassign $macro_halo halo_x halo_y

proc put_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
}

set macro_y [expr {ceil(($core_y0 + $south_band) / 2.16) * 2.16}]

# Leaf banks, two facing pairs with the fetch and reader logic between them
set banks [lsort [lmap inst [$block getInsts] {
  if {![string match u_leaf_bank*.u_macro [$inst getName]]} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected four leaf banks, found [llength $banks]"
}
set x [expr {$core_x0 + 44.0}]
foreach {west east} $banks {
  put_macro $west $x $macro_y MY
  set x [expr {$x + $bank_width + $leaf_channel}]
  put_macro $east $x $macro_y R0
  set x [expr {$x + $bank_width + 10.0}]
}

# Stage SRAM, pins toward the run writer on its east
put_macro u_stage.u_macro $x $macro_y MY

# Verify line buffer in the south-east, pins toward the verify unit
put_macro u_verify_line.u_macro [expr {$core_x1 - $halo_x - $line_width}] $macro_y R0

# Dirty filter arrays in the north-east, facing across the filter logic
set dirty_y [expr {floor(($core_y1 - $bank_height) / 2.16) * 2.16}]
set dirty_x [expr {$core_x1 - $halo_x - 2 * $bank_width - $dirty_channel}]
put_macro u_dirty0.u_macro $dirty_x $dirty_y MY
put_macro u_dirty1.u_macro [expr {$dirty_x + $bank_width + $dirty_channel}] $dirty_y R0

# Keep-outs as hard placement blockages, so that global placement already
# leaves the halo free and the pin faces stay reachable
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo_x * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
      [expr {[$box xMax] + round($halo_x * $units)}] [expr {[$box yMax] + round($halo_y * $units)}]
  }
}

# ============================================================================
# Pins
# ============================================================================
# Each edge holds its prefixes in order. Within a prefix the ports go by bus
# name and bit, spread evenly over the span given for the edge.
set pin_spans [dict create \
  south [list 20.0 [expr {$die_width - 20.0}]] \
  west  [list 10.0 [expr {$die_height - 10.0}]] \
  east  [list 10.0 [expr {$die_height - 10.0}]] \
  north [list 4.0  [expr {$die_width - 4.0}]]]

proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} [string map {\\ {}} $name] -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set placed {}
foreach {edge prefixes} $pin_edges {
  set names {}
  foreach prefix $prefixes {
    set group {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[lsearch -exact $placed $name] >= 0} continue
      if {$name eq $prefix || [string match ${prefix}* $name] && [string index $prefix end] eq "_"} {
        lappend group [concat [port_order $name] [list $name]]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
      lappend names [lindex $entry 2]
      lappend placed [lindex $entry 2]
    }
  }

  lassign [dict get $pin_spans $edge] start end
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      south { set layer $pin_layer_vertical;   set location [list [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}] 0.0] }
      north { set layer $pin_layer_vertical;   set location [list [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}] $die_height] }
      west  { set layer $pin_layer_horizontal; set location [list 0.0 [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]] }
      east  { set layer $pin_layer_horizontal; set location [list $die_width [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]] }
    }
    if {$edge in {south north}} {
      set size [list 0.024 $pin_depth]
    } else {
      set size [list $pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$term getName]] < 0} {
    error "port [$term getName] has no edge"
  }
}

# ============================================================================
# Rows and taps
# ============================================================================
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

report_design_area
file mkdir build/floorplan
write_db build/floorplan/$design.odb
