# ----------------------------------------------------------------------------
# kit_eco_common.tcl    Paths and procedures shared by the kit ECO
# ----------------------------------------------------------------------------

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "kit_eco: $name is not set"
  }
  return $::env($name)
}

set kit_dir     [env_or KIT_DIR build/kit]
set kit_eco_dir [env_or KIT_ECO_DIR build/kit_eco]
set kit_input   [env_or KIT_ECO_INPUT build/final/$design.odb]
file mkdir $kit_eco_dir/reports

# ============================================================================
# Settings
# ============================================================================
# The margins cover part of the gap between the estimates on the nets that
# an edit touches and their extraction after routing. In the first run setup
# came out 20 ps worse after routing than estimated, which the trim stage
# takes up by Vt swaps on the routed wires. A path whose cells are all SLVT
# already leaves the trim nothing to swap: in run U an input's path through
# its hold cell to two skid flops came out 13.6 ps worse after routing than
# its estimate of +5.3 ps and ended at -0.5 ps, so the setup stage keeps
# 15 ps, the loss seen in runs T and U (14.7 and 13.6 ps).
set eco_setup_margin_ps  15
set eco_hold_margin_ps   5
set eco_slew_margin      10
set eco_cap_margin       10
set eco_hold_passes      6
set eco_trim_margin_ps   3

# ============================================================================
# Banned cells
# ============================================================================
proc read_banned {path} {
  if {![file exists $path]} {
    error "kit_eco: no banned-cell list $path"
  }
  set names {}
  set list [open $path]
  while {[gets $list line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z0-9_]+$} $line]} {
      error "kit_eco: unreadable line in $path: $line"
    }
    dict set names $line 1
  }
  close $list
  if {[dict size $names] == 0} {
    error "kit_eco: $path lists no cell"
  }
  return $names
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ============================================================================
# Edits, figures and routing, shared with the frozen flow's routed repair
# ============================================================================
set ::edit_tag kit_eco
source flow/edits.tcl
