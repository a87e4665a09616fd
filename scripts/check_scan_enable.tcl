# ----------------------------------------------------------------------------
# check_scan_enable.tcl    Scan enable paths timed in shift mode
# ----------------------------------------------------------------------------

# Every scan flop's SE pin and every clock gate's test enable must have a
# setup and a hold check from scan_en under the shift mode's constraints.
# A timer starts no path at a port held by case analysis, so a mode that
# holds scan_en would leave them all untimed. The worst slacks are printed
# for the run record; meeting them is sign-off's check.

source flow/settings.tcl

# ============================================================================
# Inputs
# ============================================================================
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/global.odb"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/shift.sdc"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set timing_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$timing_corner ni {SS TT FF}} {
  error "check: CHECK_CORNER is $timing_corner, not SS, TT or FF"
}
foreach file [concat [list $database $sdc] $spef] {
  if {![file exists $file]} {
    error "check: $file does not exist"
  }
}

read_db $database
source flow/load.tcl
read_liberty [string map [list _SS_ _${timing_corner}_] $hold_eco_lib]

# A routed database gets its extracted parasitics ahead of the constraints,
# whose port delays then count from the register nearest the mean clock
# arrival; before the tree they count from the ideal clock edge
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set parasitics "parasitics of $spef"
} else {
  read_sdc $sdc
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# ============================================================================
# Enable pins
# ============================================================================
set block [ord::get_db_block]
set enable_pins {}
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  lappend enable_pins "[$inst getName]/SE"
}
if {$flops == 0 || $gates == 0} {
  error "check: found $flops scan flops and $gates clock gates, expected both"
}

# ============================================================================
# Checks per pin
# ============================================================================
set untimed_setup {}
set untimed_hold  {}
foreach name $enable_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_max] > 1e29} {
    lappend untimed_setup $name
  }
  if {[get_property $pin slack_min] eq "INF" || [get_property $pin slack_min] > 1e29} {
    lappend untimed_hold $name
  }
}

# Worst paths from the port
set worst {}
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    dict set worst $kind "no path"
    continue
  }
  set end [lindex $ends 0]
  dict set worst $kind [format "%.1f ps at %s" [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}

# ============================================================================
# Verdict
# ============================================================================
puts "check: $sdc at $timing_corner on $parasitics"
puts "check: [llength $enable_pins] enable pins, $flops scan flops and $gates clock gates"
puts "check: worst setup from scan_en [dict get $worst setup]"
puts "check: worst hold from scan_en [dict get $worst hold]"

set failures {}
if {[llength $untimed_setup]} {
  lappend failures "[llength $untimed_setup] enable pins without a setup check, for example [lindex $untimed_setup 0]"
}
if {[llength $untimed_hold]} {
  lappend failures "[llength $untimed_hold] enable pins without a hold check, for example [lindex $untimed_hold 0]"
}
foreach kind {setup hold} {
  if {[dict get $worst $kind] eq "no path"} {
    lappend failures "no $kind path starts at scan_en"
  }
}
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check: scan enable not timed in [file tail $sdc]"
}
puts "check: PASS, every enable pin has setup and hold checks from scan_en"
