# ----------------------------------------------------------------------------
# eco_hold.tcl    Hold repair by RVT swaps at FF on the routed database
# ----------------------------------------------------------------------------
# ECO_HOLD_MODE=func (the default) times the flow's constraints and writes
# build/eco/hold_swaps.txt. ECO_HOLD_MODE=shift applies those swaps, times
# the shift mode's sign-off constraints and writes
# build/eco/hold_shift_swaps.txt: the flow's constraints leave scan_en free
# but time the control registers on the divided clock, so the output hold
# of shift mode, where clk_ctl runs undivided, is seen only here.

source flow/settings.tcl
source flow/edits.tcl
source flow/hold_twins.tcl
source flow/gate_view.tcl

set mode [expr {[info exists ::env(ECO_HOLD_MODE)] ? $::env(ECO_HOLD_MODE) : "func"}]
# Added to the hold margin on output ports in shift mode: twice the gap of
# run C between the flow's reading and sign-off's (5.5 ps), rounded up
set shift_port_margin_ps 10
if {$mode ni {func shift}} {
  error "eco: ECO_HOLD_MODE $mode is neither func nor shift"
}

read_db build/route/$design.odb
read_lef $hold_eco_lef
set timing_corner FF
if {$mode eq "shift"} {
  set cell_libs [lmap lib $cell_libs {
    expr {[string match *_SEQ_* $lib] ? [open_gate_view [string map {_SS_ _FF_} $lib] build/eco/liberty] : $lib}
  }]
}
source flow/load.tcl
set hold_lib [string map {_SS_ _FF_} $hold_eco_lib]
read_liberty [expr {$mode eq "shift" ? [open_gate_view $hold_lib build/eco/liberty] : $hold_lib}]

# Setup, slew and clock swaps of the sessions before, and in shift mode the
# functional hold swaps
apply_twin_swaps build/eco/vt_swaps.txt eco
apply_twin_swaps build/eco/clock_swaps.txt eco
if {$mode eq "shift"} {
  apply_twin_swaps build/eco/hold_swaps.txt eco
}

# Parasitics before the constraints: the port delays count from the register
# nearest the mean clock arrival, which sign-off picks on extracted
# parasitics (picked without them, the reference of run D lay 13 to 17 ps
# from sign-off's)
read_spef build/eco/routed.spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : "constraints/$design.sdc"}]
set_propagated_clock [all_clocks]
report_worst_slack -min

# The check session that follows holds every path to setup at SS. In shift
# mode only the s_axil_ outputs came within 50 ps of hold at FF (run C), so
# their wider margin reaches no other port.
set port_margin [expr {$mode eq "shift" ? $hold_eco_margin_ps + $shift_port_margin_ps : ""}]
set swaps [hold_twin_swaps $hold_eco_margin_ps "eco $mode" $port_margin]

report_worst_slack -min
set suffix [expr {$mode eq "shift" ? "_shift" : ""}]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/eco/hold$suffix.rpt
write_swap_list build/eco/hold${suffix}_swaps.txt $swaps
puts "eco: [llength $swaps] RVT swaps for hold in $mode mode"
