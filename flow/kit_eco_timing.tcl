# ----------------------------------------------------------------------------
# kit_eco_timing.tcl    Slack and electrical figures, one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl

set database [required_env KIT_ECO_DB]
set spef     [required_env KIT_ECO_SPEF]
set mode     [required_env KIT_ECO_MODE]
set report   [required_env KIT_ECO_REPORT]
set timing_corner [required_env KIT_ECO_CORNER]
if {$mode ni {func shift}} {
  error "kit_eco: mode $mode is neither func nor shift"
}
if {$timing_corner ni {SS TT FF}} {
  error "kit_eco: corner $timing_corner is not SS, TT or FF"
}

# The frozen database is timed with the frozen flow's own views, since a
# banned cell in it has no view in the kit
set views [env_or KIT_ECO_VIEWS kit]
read_db $database
source flow/kit_eco_load.tcl
check_timing_views

# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::find_timing -full_update

# ============================================================================
# Figures
# ============================================================================
# Every driver with a load must carry the extracted parasitics. The unread
# inputs of the port list have none.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "kit_eco: cannot read the annotation report:\n$annotation"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "kit_eco: unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "kit_eco: no parasitics on $name"
  }
}

set ps 1e12
set figures [list \
  setup_wns_ps       [format %.2f [expr {$ps * [sta::worst_slack_cmd max]}]] \
  setup_tns_ps       [format %.2f [expr {$ps * [sta::total_negative_slack_cmd max]}]] \
  setup_failing      [sta::endpoint_violation_count max] \
  hold_wns_ps        [format %.2f [expr {$ps * [sta::worst_slack_cmd min]}]] \
  hold_tns_ps        [format %.2f [expr {$ps * [sta::total_negative_slack_cmd min]}]] \
  hold_failing       [sta::endpoint_violation_count min] \
  slew_failing       [sta::max_slew_violation_count] \
  cap_failing        [sta::max_capacitance_violation_count] \
  clock_pin_slew_ps  [format %.2f [worst_clock_pin_slew]] \
  unannotated        $unannotated \
  slvt_share_pct     [format %.2f [lindex [slvt_share] 2]]]

set out [open $report.new w]
puts $out "# $design, mode $mode, corner $timing_corner"
puts $out "# database   $database"
puts $out "# parasitics $spef"
puts $out "# views      $views"
foreach {name value} $figures {
  puts $out [format "%-18s %s" $name $value]
}
puts $out ""
close $out
tee -quiet -append -file $report.new {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -append -file $report.new {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}}
tee -quiet -append -file $report.new {report_check_types -max_slew -max_capacitance -violators}
file rename -force $report.new $report

foreach {name value} $figures {
  puts [format "kit_eco: %-18s %s" $name $value]
}
