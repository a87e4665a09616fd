# ----------------------------------------------------------------------------
# kit_eco_load.tcl    Updated kit views, dont-use list and wire RC
# ----------------------------------------------------------------------------

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# ============================================================================
# Banned cells
# ============================================================================
set banned [read_banned $kit_dir/banned.txt]

# ============================================================================
# Liberty
# ============================================================================
# One corner a session, as in the frozen flow. The kit's cell views replace
# the platform's under the same names, without the .gz. The frozen views
# serve only to time the frozen database, whose banned cells have no view in
# the kit. The SRAM views are not part of the kit update.
if {![info exists timing_corner]} {
  set timing_corner SS
}
if {![info exists views]} {
  set views kit
}
proc cell_liberty {lib corner} {
  if {$::views eq "frozen"} {
    set path [string map [list _SS_ _${corner}_] $lib]
  } else {
    set path $::kit_dir/lib/[string map [list _SS_ _${corner}_] [file tail [regsub {\.gz$} $lib {}]]]
  }
  if {![file exists $path]} {
    error "kit_eco: no Liberty view $path"
  }
  return $path
}
if {$views ni {kit frozen}} {
  error "kit_eco: views $views are neither kit nor frozen"
}
# The clock gate's view for shift-mode timing, as in the frozen flow's
# hold ECO
source flow/gate_view.tcl

foreach lib [concat $cell_libs [list $driver_lib $hold_eco_lib]] {
  set path [cell_liberty $lib $timing_corner]
  read_liberty [expr {[string match *_SEQ_* $path] ? [open_gate_view $path $::kit_eco_dir/liberty/$::views] : $path}]
}
foreach lib $macro_libs {
  read_liberty [string map [list _SS_ _${timing_corner}_] $lib]
}

# The frozen list, and every banned cell that a view still holds
set_dont_use $dont_use
set banned_views [get_lib_cells -quiet [lmap name [dict keys $banned] { string cat */ $name }]]
if {[llength $banned_views] > 0} {
  set_dont_use $banned_views
}
puts "kit_eco: [dict size $banned] banned cells, [llength $banned_views] of them in the kit Liberty and set dont_use"

# ============================================================================
# Wire RC
# ============================================================================
source [expr {$views eq "frozen" ? "$platform_dir/setRC.tcl" : "$kit_dir/setRC.tcl"}]

# The clock estimates take M5, as in the frozen clock-tree stage, since the
# kit's 51 ohm/um average is three times that layer's
set_wire_rc -clock -layer $clock_rc_layer

# The kit leaves M8 and M9 without resistance, which stops grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
