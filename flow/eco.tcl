# ----------------------------------------------------------------------------
# eco.tcl    Setup repair by Vt swaps on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/edits.tcl
read_db build/route/$design.odb
source flow/load.tcl
# Extracted parasitics of the routed wires, read before the constraints:
# the port delays count from the register nearest the mean clock arrival,
# which sign-off picks on extracted parasitics (picked without them, the
# reference of run D lay 13 to 17 ps from sign-off's)
file mkdir build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco/routed.spef
read_spef build/eco/routed.spef

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# ============================================================================
# Vt swaps
# ============================================================================
# Setup, with no margin, and then slew are taken by SLVT twins alone
set block [ord::get_db_block]
set wiring {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set wiring [$inst getName]/[[$pin getMTerm] getName] [$net getName]
    }
  }
}

# Scan flops may take their SLVT twins here, though synthesis and repair
# keep every flop LVT. Run H's worst paths started at merge-tree head
# registers whose LVT clock-to-output took 91 ps at SS, and its swaps left
# setup at -2.7 ps on two endpoints with the flops barred; with them allowed
# the same swaps met setup on run H's routed database (+0.26 ps, 103 swaps,
# 28 of them flops). The hold sessions after this one take any path that
# the faster flops break.
unset_dont_use [get_lib_cells */SDF*_ASAP7_75t_SL]
set swaps [trim_by_twins 0 build/eco/slew.rpt]

# The repair's Vt swap takes the cells that drive a failing path, but not
# the flop that captures it. In run U an AXI input, through its hold cell,
# still missed by 2.6 ps at two skid flops of an early leaf with every
# driver on it SLVT. A scan flop at the end of a path that still fails
# takes its SLVT twin, whose setup time is shorter.
set captures {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$inst eq ""} continue
  set master [get_property $inst ref_name]
  if {[regsub {^(SDF.*)_ASAP7_75t_L$} $master {\1_ASAP7_75t_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
    dict set captures [get_full_name $inst] $twin
  }
}
dict for {name twin} $captures {
  replace_cell [get_cells $name] [get_lib_cells */$twin]
  lappend swaps [list [[sta::sta_to_db_inst [get_cells $name]] getName] $twin]
}
puts "eco: [dict size $captures] capturing scan flops of failing paths on their SLVT twins"
report_check_types -max_slew -violators

# Every pin keeps its net, so the routed wires stay right
set connections 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set key [$inst getName]/[[$pin getMTerm] getName]
    if {![dict exists $wiring $key] || [dict get $wiring $key] ne [$net getName]} {
      error "eco: $key moved to net [$net getName]"
    }
    incr connections
  }
}
if {$connections != [dict size $wiring]} {
  error "eco: [expr {[dict size $wiring] - $connections}] pins lost their nets"
}
puts "eco: [llength $swaps] Vt swaps"

report_worst_slack -max
report_tns

# This session's database has lost the wires of every net on a swapped
# cell, so only the list is written. The swaps are applied to the routed
# database in a session of their own (flow/eco_apply.tcl).
write_swap_list build/eco/vt_swaps.txt $swaps
