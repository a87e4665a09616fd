# ----------------------------------------------------------------------------
# ci_check.tcl    Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/global.odb"}]
source flow/load.tcl

set failures {}

# ============================================================================
# Constraints
# ============================================================================
# OpenSTA only warns on a name that matches nothing, so its messages are
# counted while the constraints are read.
set sdc_log build/place/ci_sdc.log
tee -quiet -file $sdc_log [list read_sdc constraints/$design.sdc]
set log [open $sdc_log]
set unmatched [regexp -all -line {^.*(not found|no valid objects|matches nothing).*$} [read $log]]
close $log
if {$unmatched} {
  lappend failures "$unmatched constraint names match nothing (see $sdc_log)"
}

set setup_log build/place/ci_setup.log
check_setup -verbose > $setup_log
set log [open $setup_log]
set setup_text [read $log]
close $log
foreach {pattern what} {
  {unconstrained endpoint} {unconstrained endpoints}
  {no clock}               {registers without a clock}
  {combinational loop}     {combinational loops}
} {
  if {[regexp -nocase $pattern $setup_text]} {
    lappend failures "check_setup reports $what (see $setup_log)"
  }
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
    lappend failures "$net has no grid"
  }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS: constraints, macros and supplies"
