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
# The cells on nets with more than eco_fanout_hold loads keep their size:
# the driver, and every load that is not a register. Resizing one takes the
# net's routed wires away, and the repair then times the net on a placement
# estimate, which is short for a net of many loads. In run W the repair took
# the two buffers of an input's fan-out tree (51 and 75 loads, 98 um of wire
# on the 75) from BUFx12f to BUFx16f and BUFx24 on an estimate of +15 ps,
# and the routed path ended at -40 ps, 22 ps worse than before the repair.
# In run X, with the drivers held, it changed gates among the 75 loads for
# the same estimate, and the path ended at -37.9 ps. Registers stay free for
# their Vt swaps.
set eco_fanout_hold 32
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $eco_fanout_hold} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$inst isDoNotTouch]} continue
    if {![$pin isOutputSignal] && [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "kit_eco: [llength $held] cells on nets with more than $eco_fanout_hold loads held"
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
