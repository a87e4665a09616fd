# ----------------------------------------------------------------------------
# kit_eco_setup.tcl    Setup, slew and capacitance repair at SS
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/clock/$design.odb
source flow/kit_eco_load.tcl
check_timing_views
set figures_before [time_routed $kit_eco_dir/cells/updated.spef constraints/$design.sdc]
report_tns

# ============================================================================
# Repair
# ============================================================================
start_edits
set before [snapshot]

# Design repair keeps a smaller margin than in the flow, because most nets
# carry extracted parasitics here. Buffer removal merges the global routes of
# two nets, and a route read back from the routed guides need not end on the
# buffer's pin, which stops the router (GRT-0703), so buffers stay. Nor are
# buffers added or gates cloned: on run F's database, rebuffering stopped
# the repair (RSZ-0074, no tree from the global routes of a net whose
# routed guides did not join its pins), and sizing and Vt swaps alone met
# the margin there.
#
# The drivers of nets with more than eco_fanout_hold loads keep their size.
# Resizing a driver takes its net's routed wires away, and the repair then
# times the net on a placement estimate. In run W the repair took the two
# buffers of an input's fan-out tree (51 and 75 loads, 98 um of wire on the
# 75) from BUFx12f to BUFx16f and BUFx24 on an estimate of +15 ps, and the
# routed path ended at -40 ps, 22 ps worse than before the repair.
set eco_fanout_hold 32
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $eco_fanout_hold} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
  [$driver getInst] setDoNotTouch 1
  lappend held [$driver getInst]
}
puts "kit_eco: [llength $held] drivers of nets with more than $eco_fanout_hold loads held"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $setup_passes \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_last_gasp
foreach inst $held {
  $inst setDoNotTouch 0
}
set figures_estimated [timing_figures]
report_tns
set slvt [check_slvt_share]

# ============================================================================
# Placement and guides of the changes
# ============================================================================
legalize $before
set touched [close_edits $before]
set changes [change_counts $before]
file mkdir $kit_eco_dir/setup
write_db $kit_eco_dir/setup/$design.odb

stage_report $kit_eco_dir/reports/setup.rpt "Setup, slew and capacitance at SS, flow constraints" [concat \
  [prefixed before_ $figures_before] \
  [prefixed estimated_ $figures_estimated] \
  $changes \
  [list nets_touched $touched slvt_share_pct [format %.2f $slvt] minutes [expr {([clock seconds] - $start) / 60}]]]
