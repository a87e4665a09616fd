# ----------------------------------------------------------------------------
# kit_eco_summary.tcl    Before-and-after tables and targets of the ECO
# ----------------------------------------------------------------------------

set kit_eco_dir [lindex $argv 0]
if {$kit_eco_dir eq ""} {
  puts stderr "usage: tclsh flow/kit_eco_summary.tcl KIT_ECO_DIR"
  exit 2
}
set reports $kit_eco_dir/reports
set clock_slew_limit_ps 60.0
set slvt_share_max_pct  25.0

# A report is a run of "name value" lines under a title. A missing report
# or figure stops the summary.
proc read_figures {path} {
  if {![file exists $path]} {
    error "no report $path"
  }
  set figures {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line eq ""} break
    if {[string match "#*" $line]} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name value]} {
      error "unreadable line in $path: $line"
    }
    dict set figures $name $value
  }
  close $handle
  return $figures
}

proc figure {figures name path} {
  if {![dict exists $figures $name]} {
    error "no $name in $path"
  }
  return [dict get $figures $name]
}

# ============================================================================
# Slack by mode, corner and extraction
# ============================================================================
set lines {}
set failures {}
lappend lines "Worst slack (ps) and pins over the slew and capacitance limits, before and after the ECO"
lappend lines ""
lappend lines [format "%-6s %-6s %-8s %10s %10s %10s %10s %8s %8s %8s %8s" \
  "" "" "" Setup Setup Hold Hold Slew Slew Cap Cap]
lappend lines [format "%-6s %-6s %-8s %10s %10s %10s %10s %8s %8s %8s %8s" \
  Mode Corner Rules before after before after before after before after]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    foreach rules {kit updated} {
      set row [list $mode $corner $rules]
      foreach stage {before after} {
        set path $reports/${stage}_${rules}_${mode}_${corner}.rpt
        set timing($stage) [read_figures $path]
        set paths($stage) $path
      }
      lappend lines [format "%-6s %-6s %-8s %10s %10s %10s %10s %8s %8s %8s %8s" $mode $corner $rules \
        [figure $timing(before) setup_wns_ps $paths(before)] [figure $timing(after) setup_wns_ps $paths(after)] \
        [figure $timing(before) hold_wns_ps $paths(before)] [figure $timing(after) hold_wns_ps $paths(after)] \
        [figure $timing(before) slew_failing $paths(before)] [figure $timing(after) slew_failing $paths(after)] \
        [figure $timing(before) cap_failing $paths(before)] [figure $timing(after) cap_failing $paths(after)]]

      # Targets on the updated extraction after the ECO
      if {$rules ne "updated"} continue
      set after $timing(after)
      set path $paths(after)
      foreach {name test} {setup_wns_ps {>= 0} hold_wns_ps {>= 0} slew_failing {== 0} cap_failing {== 0} unannotated {== 0}} {
        set value [figure $after $name $path]
        if {![expr "$value $test"]} {
          lappend failures "$mode $corner: $name $value, must be $test"
        }
      }
      set slew [figure $after clock_pin_slew_ps $path]
      if {$corner eq "TT" && $slew > $clock_slew_limit_ps} {
        lappend failures "$mode TT: clock pin slew $slew ps over $clock_slew_limit_ps ps"
      }
      set share [figure $after slvt_share_pct $path]
      if {$share > $slvt_share_max_pct} {
        lappend failures "$mode $corner: SLVT share $share% over $slvt_share_max_pct%"
      }
    }
  }
}

# ============================================================================
# Clock pin slew
# ============================================================================
lappend lines ""
lappend lines "Worst clock pin slew (ps), limit $clock_slew_limit_ps ps at TT"
lappend lines ""
lappend lines [format "%-6s %-6s %-8s %10s %10s" Mode Corner Rules Before After]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    foreach rules {kit updated} {
      set before [read_figures $reports/before_${rules}_${mode}_${corner}.rpt]
      set after [read_figures $reports/after_${rules}_${mode}_${corner}.rpt]
      lappend lines [format "%-6s %-6s %-8s %10s %10s" $mode $corner $rules \
        [dict get $before clock_pin_slew_ps] [dict get $after clock_pin_slew_ps]]
    }
  }
}

# ============================================================================
# Stages
# ============================================================================
# Nets touched by the editing stages lose their wires and are routed in one
# pass afterwards. The trim and shift stages swap Vt twins only, on routed
# wires.
lappend lines ""
lappend lines "Changes by stage"
lappend lines ""
lappend lines [format "%-8s %7s %7s %7s %7s %7s %9s %8s" Stage Added Removed "Vt swap" Resized Moved "Nets" Minutes]
foreach stage {banned clock setup hold} {
  set path $reports/$stage.rpt
  set figures [read_figures $path]
  set row [list $stage]
  foreach name {added removed vt_swapped resized moved nets_touched minutes} {
    lappend row [figure $figures $name $path]
  }
  lappend lines [format "%-8s %7s %7s %7s %7s %7s %9s %8s" {*}$row]
}
set path $reports/trim.rpt
set figures [read_figures $path]
lappend lines [format "%-8s %7s %7s %7s %7s %7s %9s %8s" trim 0 0 [figure $figures vt_swapped $path] 0 0 0 \
  [figure $figures minutes $path]]
set path $reports/shift.rpt
set figures [read_figures $path]
lappend lines [format "%-8s %7s %7s %7s %7s %7s %9s %8s" shift 0 0 [figure $figures rvt_swapped $path] 0 0 0 \
  [figure $figures minutes $path]]

set path $reports/banned.rpt
set figures [read_figures $path]
lappend lines ""
lappend lines [format "Banned instances: %s found, %s left" \
  [figure $figures banned_instances $path] [figure $figures banned_left $path]]
if {[figure $figures banned_left $path] != 0} {
  lappend failures "[figure $figures banned_left $path] banned instances left"
}

set path $reports/route.rpt
set figures [read_figures $path]
lappend lines [format "Detailed routing: %s nets routed, %s violations left, %s minutes" \
  [figure $figures nets_routed $path] [figure $figures router_violations $path] [figure $figures minutes $path]]
if {[figure $figures router_violations $path] != 0} {
  lappend failures "[figure $figures router_violations $path] router violations left"
}

# ============================================================================
# Verdict
# ============================================================================
lappend lines ""
if {[llength $failures] == 0} {
  lappend lines "kit ECO: every target met on the updated extraction"
} else {
  lappend lines "kit ECO: [llength $failures] targets missed"
  foreach failure $failures {
    lappend lines "  $failure"
  }
}
set out [open $reports/summary.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
