# ----------------------------------------------------------------------------
# eco_leaf.tcl    Routed repair: clock pin slew at TT by larger leaf drivers
# ----------------------------------------------------------------------------
# The first session of the routed repair that may add, resize and move
# cells and route their nets again (flow/eco_delay.tcl and
# flow/eco_route.tcl follow). It starts from the Vt swaps of the ECO stage,
# which change no wire. Runs C, D and E each left one leaf of 30 sinks and
# 40 to 50 um whose detailed route took M2 and M3 (16.7 fF against the usual
# 11.8 fF): the driver of a leaf with a clock pin within the margin of the
# limit takes the next clock buffer up, and both of its nets are routed
# again.

source flow/settings.tcl
source flow/edits.tcl
set start [clock seconds]

read_db build/eco/$design.odb
set timing_corner TT
source flow/load.tcl
read_liberty [string map {_SS_ _TT_} $hold_eco_lib]
# The clock estimates take M5, as in the clock-tree stage
set_wire_rc -clock -layer $clock_rc_layer
check_timing_views

# Parasitics extracted from the routed wires by flow/extract.tcl, in a
# session of its own, since extraction drops the router's patches from the
# database that this session writes. The later sessions of the stage read
# the same file, with estimates on the nets left without wires.
file mkdir build/eco_route/reports
set figures_before [time_routed build/eco_route/routed.spef constraints/$design.sdc]
set rows [leaf_edit $leaf_clock_drivers [expr {$clock_slew_limit_ps - $clock_slew_margin_ps}]]
write_db build/eco_route/leaf.odb

stage_report build/eco_route/reports/leaf.rpt "Clock pin slew at TT, flow constraints" [concat \
  [prefixed before_ $figures_before] $rows [list minutes [expr {([clock seconds] - $start) / 60}]]]
