# ----------------------------------------------------------------------------
# settings.tcl    Flow settings of the dedup engine, by stage
# ----------------------------------------------------------------------------

set design          dedup_engine
set merge_ways      8
set thread_count    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ============================================================================
# Kit
# ============================================================================
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set liberty_dir     $platform_dir/lib/NLDM
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names     {fakeram_256x128 fakeram7_64x256}
set macro_lefs      [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs      [lmap name $macro_names { string cat $liberty_dir/$name.lib }]

# Slow corner views, LVT first
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The port driver of the constraints is an RVT buffer, read for its arcs only
set driver_lib      $liberty_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# DFFHQx4 has Q and no scan twin, so every flop must come out as DFFHQN
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* ICG* SDF* *_ASAP7_75t_R}
set slvt_share_max  0.25

# ============================================================================
# Synthesis
# ============================================================================
set synth_lib_tag   L
set abc_delay_ps    900
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set port_buffer     {BUFx2_ASAP7_75t_L A Y}

# ============================================================================
# Floorplan
# ============================================================================
# The outline is fixed at a 3:2 die with cells and macros at 52% of the
# core. The trial run measured 27,657 um2 after the clock tree, with about
# 1,300 um2 of hold buffers that a mixed-corner repair added in error, so
# the outline is sized for 27,000 um2 (doc/spec.rst, section Floorplan).
set die_width       283.5
set die_height      189.0
set core_inset      2.16
set site            asap7sc7p5t
set south_band      20.0
set macro_halo      {3.0 2.0}
set leaf_channel    14.0
set dirty_channel   20.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set utilization_max 0.60

# Pin edges by prefix, in order along each edge
set pin_edges {
  south {m_axi_}
  west  {rec_ wrn_}
  east  {mc_}
  north {clk rst_n ctl_rst_n ctl_phase s_axil_ scan_}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_depth            0.4

# ============================================================================
# Power grid
# ============================================================================
set rail_width      0.018
set top_pin_layer   M9

# ============================================================================
# Scan
# ============================================================================
set scan_chains     16
set synchronizers   {u_core_reset_sync u_ctl_reset_sync}
set scan_exclude    [lmap sync $synchronizers { string cat $sync .* }]
set scan_swap       {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                     DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                     DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# ============================================================================
# Placement
# ============================================================================
set place_density   0.60
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
set route_adjustment 0.25
set route_iterations 64
# The first full pass left 78 to 89 pins over the 320 ps slew limit after
# routing, where repair had met it on estimates
set repair_slew_margin  20
set repair_cap_margin   20
# The second pass left one scan flop (SDFHx1) driving four pins over 100 um
# of wire, 336 ps at SS after routing, 60 um to the furthest. Repair on
# global-route parasitics buffers any net longer than the bound.
set repair_max_wire_um  80
# On the same scan flop's net in the third pass, the global route gave
# 255 ps and extraction 347 ps at SS, so repair on global routes keeps a
# wider slew margin.
set route_slew_margin   30
# Setup margin at SS for repair after the tree and after global routing. The
# second pass lost 28 ps from the global route's estimate (-8.4 ps) to the
# extraction of the routed database (-36.7 ps).
set setup_margin_ps     15
# Each implant needs its own fillers, RVT for the hold swaps of the ECO
set filler_cells     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                      FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ============================================================================
# Clock tree
# ============================================================================
# The platform estimates clock wires at 51 ohm/um, which M5 beats threefold
set clock_rc_layer      M5
set sram_clock_pin      clk
set control_clock_gate  u_clock_gate.u_icg
# Trunk and tree buffers are SLVT, a few hundred cells that take about a
# sixth off the insertion delay
set trunk_buffer        BUFx16f_ASAP7_75t_SL
set trunk_inset         8.0
set trunk_step          120.0
# The trunk's wires are five tracks wide on M6 and M7. The design rule
# manual allows only an odd multiple of the minimum width there (M6.W.3,
# M7.W.3), and the kit's width table lists 0.032, 0.16, 0.288, 0.416 and
# 0.544 um; the double width used up to run U (0.064 um) broke M6.W.3
# and M7.W.3 on every trunk wire. Spacing stays double.
set trunk_ndr_width     {M6:M7 0.16}
set trunk_ndr_spacing   {M6:M7 *2}
set trunk_layers        {M6 M7}
set trunk_guide_reach   2.0
set tree_root_buffer    BUFx12f_ASAP7_75t_SL
set tree_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_cluster_size   30
set tree_cluster_diameter 60
set tree_leaf_reach     40.0
set tree_branch_fanout  12
# A BUFx8 leaf met the 60 ps clock pin slew at TT with up to about 13 fF of
# leaf wire. Sinks spread over more than 40 um (half-perimeter) asked for
# 13 to 18 fF in the third pass.
set tree_wide_leaf_span   40.0
set tree_wide_leaf_buffer BUFx12f_ASAP7_75t_SL
# A leaf whose sinks span more than this is split in two. In run D one
# BUFx12f leaf of 30 sinks over 49 um got 98 um of wire, mostly on M2 and
# M3 (18.0 fF, against 11.8 fF for the same leaf in run C), and 66.7 ps of
# clock pin slew at TT. Halves of at most 45 um keep a detour of that kind
# within the limit.
set tree_split_leaf_span  45.0
# Clock gates stand where leaf buffers do: copies of a register group's gate
# among its flops below each branch, and one gate beside each SRAM's 25 fF
# clock pin. Copies are ICGx5, whose clock pin takes 2.4 fF against 6.4 fF
# on ICGx8DC: copies of up to 30 flops on ICGx8DC loaded the branch nets so
# that their buffers took 40 ps and the latest sink came at 372 ps on
# estimates, against 359 ps with ICGx5 copies of up to 20 flops.
set gate_cell           ICGx5_ASAP7_75t_SL
set gate_copy_size      20
# Leaf nets route mostly on M2 and M3. In run H two ICGx5 copies of 12 flops
# over 41 and 43 um (half-perimeter) took 83 and 101 um of wire and 74 to
# 82 ps of clock pin slew at TT, and no copy under 34 um took over 66 um.
set gate_copy_span      30.0
set sram_gate_cell      ICGx8DC_ASAP7_75t_SL
set setup_passes        10
# The first full pass met hold at FF by 7 ps on placement estimates and
# missed it by 9 ps after routing, on scan hops between two clock leaves.
# With the chains stitched leaf by leaf such hops are few, and the margin
# covers the estimate's error on paths inside one leaf.
set hold_margin_ps      10
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# Delay cells, buffers and scan flops on hold paths that miss after routing
# are swapped to their RVT twins, which share the layout, so no wire
# changes. The RVT buffer library is read for the port driver already.
set hold_eco_lef        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set hold_eco_lib        $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set hold_eco_margin_ps  5
set clock_slew_limit_ps 60
set clock_slew_margin_ps 1.5

# ============================================================================
# Repair scope
# ============================================================================
# scan_en is held low in the functional mode and switches only around scan
# shift at 100 MHz. Sign-off's shift mode leaves it free and times its setup
# and hold there, at the 10 ns period. The flow keeps its hold paths and
# leaves out its setup paths at the functional period, which would otherwise
# take every repair pass at the 17,700 scan-enable pins.
proc relax_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en]
}
