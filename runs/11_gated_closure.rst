.. ----------------------------------------------------------------------------
.. 11_gated_closure.rst    Runs H, I and R of release 1.1
.. ----------------------------------------------------------------------------

====================================================
Run 11: Closing the Gated Design (Runs H, I and R)
====================================================

Run H (``ab78878``, record 10) stopped in its swap ECO on setup at SS. This
record follows the fixes that took the gated design from there to a final
database: the ECO of run H done again, run I (``1ec833b``) through the final
stage, tree-stage trials on run I's placement, and run R, the run meant to
sign release 1.1 off.

Setup after routing
===================

Run H's worst paths after routing started at merge-tree head registers
(``head_item[332]_reg``), whose LVT clock-to-output took 91 ps at SS, and the
swap ECO could not swap flops, since every ``SDF`` cell is on the don't-use
list. The swap ECO and the routed trim now let scan flops take their SLVT
twin (``1ec833b``). On run H's routed database the same session then met
setup:

=============================  ===============  ===============  ==========
Run H, routed extraction, SS   WNS (ps)         TNS (ps)         Swaps
=============================  ===============  ===============  ==========
Before the swaps               -47.4            -1,084
Swaps, flops barred            -2.7             -4               35
Swaps, flops allowed           +0.26            0                103 (28 flops)
=============================  ===============  ===============  ==========

Run I read -38.6 ps before its swaps and +3.7 ps after 108.

Routed repair
=============

Run H's ECO, done again with the flop swaps, went on into the routed repair
and met two faults there:

* One gate copy (``u_leaf_fetch.u_write_gate.u_icg_10``, ``ICGx5``, 12 flops
  over 43 um) had 82.2 ps of clock pin slew at TT. Its leaf net took 101 um
  of wire, 80 um of it on M2 and M3, and the repair found no larger cell for
  a gate. Slow gate-copy leaves may now take ``ICGx8DC`` (``c8d0d86``). In run
  I that took the same copy from 66.4 to 58.1 ps on the estimate of its
  session.
* The router stopped with ``[ERROR DRT-1231] Pin u_axi_manager.w_skid\[61\]_reg/SE
  does not have access point``, on a net that no edit had touched. The
  router now runs again with that pin's net unrouted; in run I it stopped so
  once on ``head_item\[20\]_reg/SE`` and then routed.

Run I's routed repair then left 15 markers (five shorts and ten spacing
markers, on M3 between one rerouted net and its neighbours), which the
router's iterations did not clear. The rerouted net is a ``scan_en`` branch
(``net20080``, nine pins), one of whose pins is the resized gate copy. The
repair now routes again every net of a marker, twice at most (``616ceb4``).
On run I's database that did not help: the eight nets of the markers were
routed again twice, from the same guides, and the same 15 markers came back
at the same places. A retry that also renews the nets' global routes is
still to be written.

Run I
=====

Run I is ``make signoff THREADS=10`` at ``1ec833b`` in a new worktree with an
empty build folder. The routed-repair changes above (``flow/edits.tcl``,
``flow/eco_leaf.tcl``, ``flow/kit_eco_clock.tcl`` of ``c8d0d86``) were copied
into its worktree before its ECO stage began. It reached the final database
and the figures; its sign-off was stopped, for the reason below.

==========================  =========  =========  =========  ==========  ==========================
Stage (run I)               WNS (ps)   TNS (ps)   Hold (ps)  Area (um2)  Note
==========================  =========  =========  =========  ==========  ==========================
Placement                   -1.8       -12                   25,920      50% of the core
Clock tree                  +13.5      0          +9.3 (FF)  26,283      3,800 hold cells
Global route                -19.7      -58                   27,121      no overflow, 53%
Detailed route                                                           0 violations
Routed extraction           -38.6      -185
Swap ECO                    +3.7       0                                 108 swaps
Routed trim                 +4.6       0          +24.7                  15 router markers left
==========================  =========  =========  =========  ==========  ==========================

The figures script gave these figures on run I's final database:

================================  ==========  ==========  ==========  ========
Figure                            SS          TT          FF          Target
================================  ==========  ==========  ==========  ========
``clk`` insertion delay, max      336.3 ps    276.8 ps    247.8 ps    350 ps
``clk`` skew                      68.5 ps     61.4 ps     59.3 ps     80 ps
``clk_ctl`` insertion delay, max  241.7 ps    189.3 ps    161.8 ps    420 ps
Utilization                       52.6%                               50-54%
================================  ==========  ==========  ==========  ========

The register tree's root buffer, which drove a single load, is gone from
the tree stage since ``1ec833b`` (specification, section 7), and the
latest sink at SS came 43 ps earlier than in run H (379.7 ps).

Run I is not a valid design. Its figures list 386 sinks on ``clk_ctl``,
where the control clock has 206: 180 ``clk`` registers (``group_count``,
``last_run_length`` and others) hung behind the control gate, through a
branch split (``clkbuf_branch_36``) fed from ``clkbuf_0_clk_ctl``. Halves of
split control-clock leaves had joined the list of leaves beside which
branch splits are fed. Run H's tree has the same fault. Since ``f0e90a5`` a
split control leaf no longer joins that list, and the tree stage traces
every flop, gate and SRAM clock pin to the root and stops if one changed
clocks. That check was seen to fail with 298 sinks on a trial that
reproduced the fault. Run I's sign-off was stopped after 50 minutes, in its
gate-level simulations, to free the machine for run R. Its scan shift had
failed at once on a missing model file of the gate cells, deleted by
mistake in ``81862ee`` and restored in ``ee3c241``.

Hold cells
==========

``scripts/hold_cells.tcl`` on run I's tree stage (placement estimates, FF):

==========================  ========  =======  ======================================
Path class                  Chains    Cells    Bare slack at FF (ps), min / median
==========================  ========  =======  ======================================
To SRAM pins                1,805     1,806    -31.8 / -4.3
Input port to register      647       1,345    -24.1 / -4.8
Register to register        380       380      -37.4 / +1.9
Scan hop                    264       267      -59.0 / +3.3
Register to output port     6         6        +57.3 / +62.1
==========================  ========  =======  ======================================

The SRAM pins need about 50 ps of hold at FF, while setup into and out of
the macros keeps more than 570 ps at SS. Their gates now hang one stage above
the branches (``616ceb4``), which cut the functional session's hold cells
from 3,306 to 2,439 on run I's placement. Fed by the nearest leaf's own
grandparent instead (``c8d0d86``), one SRAM gate 57 um from that buffer
slowed its other branches by 17.5 ps, and the latest sink estimate rose
from 344.7 to 357.4 ps; fed by the nearest lightly loaded buffer of that
level it is 349.3 ps.

The margins were compared with run H's extraction: the hold slack at FF of
every endpoint on the tree stage's estimates against the routed extraction,
with a third timing of the routed database on estimates to split the two
causes. From the tree stage's estimate to the routed extraction the median
shift of each class was -1.9 to +4.0 ps, and the clock tree came about
10 ps earlier when extracted, at both ends of a path. The tail comes from a few clock nets
whose routed wire took two to three times their estimated delay
(``clkbuf_3_4_0`` to ``clkbuf_5_18_0``, 12 to 31 ps), and from the global
route's repair, which resized 38 delay cells of run H to ``BUFx2`` or
``BUFx4`` and so made its worst routed hold miss (-23.9 ps on a scan hop).
Since ``c8d0d86`` the delay cells are held (dont_touch) through that repair.
The margins stay as they are: on the same cells, 5 ps less the first
percentile of the shift from estimate to extraction is 8.6 to 22.0 ps in
the five classes, against the 10 ps margin of the functional session and
the 30 and 35 ps of the port sessions.

Tree trials
===========

Each trial ran the tree stage on run I's placement. The estimate is the
tree stage's own (placement parasitics, clock wires at M5's resistance).

=====  ============================================  ===========  ===========  ========
Trial  Change                                        Latest sink  Hold cells   Result
                                                     (ps)         (func)
=====  ============================================  ===========  ===========  ========
H      run H's tree (``ab78878``)                    358.6        3,413        record 10
C      register root buffer removed (``1ec833b``)    344.7        3,306        run I
D      C, distances round the SRAMs                                            wrong clock
G      C, SRAM gates fed by the leaf's grandparent   not judged   2,490
J      G, copies within 30 um (``c8d0d86``)          357.4        2,640 (1)
H2     J, SRAM gates by the nearest upper buffer     349.3        2,439        run R
=====  ============================================  ===========  ===========  ========

(1) Run J's tree stage (``make detail-route`` at ``c8d0d86``, 4 threads,
stopped in detailed routing for run R): 3,148 hold cells with the port
sessions.

Run H's late sinks came from branch wires that cross an SRAM: the macros
block M1 to M4, and wires such as ``clkbuf_5_18_0`` to ``clkbuf_branch_20``
took 31.6 ps on the extraction against 6.8 ps on the estimate. Trial D gave
every distance of the tree stage a detour round the SRAMs. On a global-route
estimate it moved the latest sink from 398.6 to 393.1 ps, but it fed a
``clk`` branch from the control clock's tree, which is how the fault of runs
H and I was found; it was not taken.

Cell library
============

Trial L took the small drives and the RVT cells at ``1ec833b`` (specification,
section 8). At the present outline the design placed at 47% utilization. At a
derived 3:2 outline of 269.73 x 179.82 um it placed at 52%, global routing had
no overflow, and setup missed by 80.8 ps at SS after the stage's repair
(run I: 19.7 ps), at 54.3% utilization. 64,935 of 104,267 cells took an
``xp`` or ``x1p`` drive. The list stays, with those reasons. The same trial
found that the north halo of the dirty filter arrays lies 0.68 um outside
the core, and the east halo of ``u_dirty1`` 0.17 um, on the present outline.

Run R
=====

Run R is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``616ceb4`` in
a new worktree with an empty build folder, the run meant to sign release 1.1
off. Its placement is run I's, and its tree is that of trial H2.

==========================  =========  =========  ==========  ==========  ===========================
Stage (run R)               WNS (ps)   TNS (ps)   Hold (ps)   Area (um2)  Note
==========================  =========  =========  ==========  ==========  ===========================
Placement                   -1.8       -12                    25,920      50% of the core
Clock tree                  +15.2      0          +8.5 (FF)   26,329      795 copies, 2,981 hold cells
Global route                -8.9       -57                    27,076      no overflow, 53%
Detailed route                                                            0 violations
Routed extraction           -32.0      -387
Swap ECO                    +1.5       0                                  50 swaps
Routed repair                                                             nothing to mend, 0 markers
Routed trim                 +1.5       0                                  5 swaps
==========================  =========  =========  ==========  ==========  ===========================

The figures script on run R's final database:

================================  ==========  ==========  ==========  ========
Figure                            SS          TT          FF          Target
================================  ==========  ==========  ==========  ========
``clk`` insertion delay, max      344.2 ps    283.9 ps                350 ps
``clk`` skew                      **80.2 ps** 73.0 ps                 80 ps
``clk_ctl`` sinks                 206                                 206
``clk_ctl`` insertion delay, max  240.9 ps                            420 ps
Utilization                       52.5%                               50-54%
================================  ==========  ==========  ==========  ========

Skew at SS misses by 0.2 ps. Its earliest sink is the stage SRAM's clock pin
(``u_stage.u_macro/clk``, 264.0 ps), which the SRAM gates' feed one stage
above the branches brought forward, and its latest a gated AXI read skid
register (``u_axi_manager.r_skid[47]_reg``, 344.2 ps). The free sinks
spread from 278.3 to 340.3 ps. The hold cells
that the earlier SRAM clock saved and the skew that it cost have to be
weighed in the next pass. The specification counts SRAM clock pins in the
skew, so the miss stands.

On run R's routed extraction at TT, the clock pins of 29 gate copies and
SRAM gates on branch nets had 58.8 to 92.1 ps of slew, while every register
clock pin stayed at or under 40.9 ps. The routed repair looks at register
clock pins alone.

Run R's frozen sign-off ended in SIGNOFF FAIL with 27 checks passed (slack 36
of 36, clocks 16 of 16, electrical, routing, drc, lvs, equiv, gatesim 24 of
24, power, ir and others) and ``goals`` failed on one item, the pending row
of power:

::

    fail pending/power_mw: nothing fails under the pending row dedup_engine:goals:power_mw: remove the row
    figures: ... power_mw=57.29 ... setup_slack_ns=0.001468
    SIGNOFF FAIL dedup_engine (not signed off): 27 passed; failed: goals

Power on the sustained workload is 57.29 mW against at most 76.0 mW
(release 1.0: 90.26 mW). The row was removed after the run; no sign-off has
run without it.

Not run
=======

Run H's ECO done again was stopped in its routed repair, and run I's sign-off
in its gate-level simulations, so neither gave a power figure. Run R's
kit-update ECO, the ECO's sign-off and hand-off views, and ``signoff run
--release`` had not finished at landing.
