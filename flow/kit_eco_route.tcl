# ----------------------------------------------------------------------------
# kit_eco_route.tcl    Detailed routing of the nets the ECO touched
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_eco_dir/hold/$design.odb
set_thread_count $thread_count
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Each net left without wires must have the guides of its incremental
# global route
set block [ord::get_db_block]
set unrouted [unrouted_nets]
foreach name $unrouted {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "kit_eco: net $name has neither wires nor guides"
  }
}
puts "kit_eco: [llength $unrouted] nets to route"

# The router works over the whole die however few nets are open, and it
# peaked at 22 GB on this design
file mkdir $kit_eco_dir/route
set drc_report $kit_eco_dir/route/drc.rpt
file delete $drc_report
if {[llength $unrouted] > 0} {
  detailed_route \
    -output_drc      $drc_report \
    -droute_end_iter $route_iterations \
    -save_guide_updates \
    -verbose 1
} else {
  close [open $drc_report w]
}

set left [unrouted_nets]
if {[llength $left] > 0} {
  error "kit_eco: [llength $left] nets without wires after routing, first [lindex $left 0]"
}
write_db $kit_eco_dir/route/$design.odb

stage_report $kit_eco_dir/reports/route.rpt "Detailed routing of the touched nets" \
  [list nets_routed [llength $unrouted] router_violations [drc_count $drc_report] \
        minutes [expr {([clock seconds] - $start) / 60}]]
