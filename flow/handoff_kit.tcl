# ----------------------------------------------------------------------------
# handoff_kit.tcl    Kit views and paths of the hand-off
# ----------------------------------------------------------------------------

proc handoff_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

set handoff_dir [handoff_setting HANDOFF_DIR]
set kit_dir     [expr {[info exists ::env(HANDOFF_KIT)] ? $::env(HANDOFF_KIT) : ""}]
set corners     {SS TT FF}

# ============================================================================
# Kit
# ============================================================================
# The updated kit holds the cell LEFs and Liberty under the platform's names,
# the Liberty without .gz, and its own extraction rules. The technology LEF
# and the SRAM views are the platform's for both designs.
set cell_view_lefs [concat $cell_lefs [list $hold_eco_lef]]
set cell_view_libs [concat $cell_libs [list $driver_lib $hold_eco_lib]]
if {$kit_dir eq ""} {
  set rules_file $platform_dir/rcx_patterns.rules
} else {
  set cell_view_lefs [lmap lef $cell_view_lefs { string cat $kit_dir/lef/[file tail $lef] }]
  set cell_view_libs [lmap lib $cell_view_libs { string cat $kit_dir/lib/[regsub {\.gz$} [file tail $lib] {}] }]
  set rules_file $kit_dir/rcx_patterns.rules
}
set view_lefs [concat [list $tech_lef] $cell_view_lefs $macro_lefs]

foreach path [concat $view_lefs [list $rules_file]] {
  if {![file exists $path]} {
    error "handoff: no kit view $path"
  }
}

# The SRAM macros have one typical view, read at every corner
proc corner_libs {corner} {
  if {$corner ni $::corners} {
    error "handoff: corner $corner is not one of $::corners"
  }
  set libs [lmap lib [concat $::cell_view_libs $::macro_libs] { string map [list _SS_ _${corner}_] $lib }]
  foreach lib $libs {
    if {![file exists $lib]} {
      error "handoff: no Liberty view $lib"
    }
  }
  return $libs
}

proc read_corner {corner} {
  set_thread_count $::thread_count
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# A cell without a timing view would drop out of every arc unseen
proc check_timing_views {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
      dict set missing [$master getName] 1
    }
  }
  if {[dict size $missing] > 0} {
    error "handoff: no timing view for [join [dict keys $missing] {, }]"
  }
}

# ============================================================================
# Timing
# ============================================================================
set view_start [clock milliseconds]

proc view_written {view file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "handoff: $view not written to $file"
  }
  set seconds [expr {([clock milliseconds] - $::view_start) / 1000.0}]
  puts [format "handoff: %-24s %8.1f s  %s" $view $seconds $file]
  set ::view_start [clock milliseconds]
}
