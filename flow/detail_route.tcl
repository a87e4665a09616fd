# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing on the global guides
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/keepout.tcl
read_db build/route/global.odb
set_thread_count $thread_count

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

file mkdir build/route/reports
grid_keepout_on
detailed_route \
  -output_drc           build/route/reports/drc.rpt \
  -droute_end_iter      $route_iterations \
  -save_guide_updates \
  -verbose 1
grid_keepout_off

write_db build/route/$design.odb
