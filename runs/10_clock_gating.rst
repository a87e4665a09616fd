.. ----------------------------------------------------------------------------
.. 10_clock_gating.rst    Clock gating of release 1.1, the tree and run 11
.. ----------------------------------------------------------------------------

==============================================
Run 10: Clock Gates in the Tree, and Run 11
==============================================

Release 1.1 gates 38 register groups and SRAMs in the RTL (specification,
section 4.1). The flow had one gate, the control clock's, which the tree
builder clocks from the tap net with a tree of its own behind it. The new
gates needed a place in the tree that keeps every sink within the clock
targets at SS (insertion delay 350 ps, skew 80 ps) and clock pin slew under
60 ps at TT. Release 1.0's tree, rebuilt from ``59377b0``, had its latest
``clk`` sink at 347.7 ps on the tree stage's estimates (placement
parasitics, clock wires at M5's resistance), which extraction brought to
334.7 ps at sign-off.

Gates in the tree
=================

Each try below ran the tree stage alone on a placed database and was judged
by the arrival of every ``clk`` sink at SS on placement parasitics with the
clock wires at M5's resistance, which is how the tree stage itself times.
Tries 1 to 8 used the first gated RTL (``796bda3``, 49 gates with one on each
leaf-reader slot), tries 9 to 13 the RTL of release 1.1 (38 gates).

===  ====================================================  ======  ========  ========  ===========
Try  Gates in the tree                                     Copies  p50 (ps)  p99 (ps)  Latest (ps)
===  ====================================================  ======  ========  ========  ===========
0    release 1.0, no gates                                 0       324.5     343.1     347.7
1    tree over free flops only, gates cloned at placement  295     332.0     398.5     419.0
     and fed from the nearest leaf's net
2    gates on branch buffers of their own                  295                         not judged
3    tree over every flop, copies leaf by leaf             1,189                       not judged
4    copies below each branch (ICGx8DC above 20 flops),    515     323.2     368.8     378.2
     crowded branches split
5    4, split branches fed from a lightly loaded level     515     324.1     358.8     380.7
6    copies by gate over the whole die                     471     323.5     366.2     388.4
7    5, then late leaves fed one level up                  515     324.7     393.7     417.1
8    5, a one-gate leaf made a copy in its place           517     324.4     357.8     382.4
9    8 on the RTL of release 1.1                           522     334.5     360.3     372.5
10   9, with BUFx16f in the tree                           523     345.5     372.9     381.5
11   9, with leaves of 36 sinks                            479     333.0     378.0     385.2
12   9, copies ICGx5 of at most 24 flops                   568     333.2     360.3     368.2
13   9, copies ICGx5 of at most 20 flops                   665     333.1     355.1     358.6
===  ====================================================  ======  ========  ========  ===========

The first tries kept the gates off the clock while the tree was built over
the free flops alone. The tree builder then made one level fewer, the
outputs of its branch buffers spread over 58 ps against 28 ps in release
1.0's tree, and every gate added a load to a branch net that
had been sized without it (try 1: 41 loads on one net). Building the tree
over every flop and handing the gated flops to copies afterwards keeps the
builder's balance (try 3 on). Copies made leaf by leaf followed the
placement's mix of gates in one leaf and came to 1,189 (try 3), and copies
made over the whole die hung on distant branches (try 6). Copies below each
branch (try 4), with crowded branches split and the new branch buffers fed
from a lightly loaded buffer of the level above (try 5), held the median at
release 1.0's, but the latest sinks stayed 30 ps late. Feeding late leaves
from one level up (try 7), a stronger tree (try 10) and larger leaves (try
11) all made it worse.

The cause of the tail was the copies' cell. ``ICGx8DC``, which copies of
more than 20 flops took, has a 6.4 fF clock pin, against 2.4 fF on every
``ICGx1`` to ``ICGx5`` and 0.9 fF on a ``BUFx8`` leaf buffer. A branch net with
a few such copies took 40 ps in its buffer, against 20 to 25 ps in release
1.0's tree. With every copy on ``ICGx5`` and at most 20 flops a copy (try
13), the latest sink came to 358.6 ps, 10.9 ps over release 1.0's tree on
the same estimates, and the clock pin slew at TT to at most 39.8 ps on
estimates (gated flops 39.8 ps, free flops 30.9 ps). Try 13 is the flow of
``ab78878``.

Run H
=====

Run H is ``make signoff-frozen THREADS=8`` in a new worktree at
``ab78878`` with an empty build folder, the run meant to sign release 1.1's
frozen design off. Placement and the tree used 8 threads from the start of
synthesis on. The following table gives its stages as far as they ran.

==========================  =========  =========  ==========  ========  ===========  ================================
Stage (run H, ``ab78878``)  WNS (ps)   TNS (ps)   Hold (ps)   Cells     Area (um2)   Note
==========================  =========  =========  ==========  ========  ===========  ================================
Synthesis                                                      98,078    12,713       cell area
Placement                   -1.8       -12                     97,085    25,920       50% of the core
Clock tree                  +13.8      0          +9.2 (FF)              26,681       665 copies of 30 register
                                                                                      gates, 56 branch buffers added,
                                                                                      3,904 hold cells
Global route                -13.6      -50                                27,135       no overflow, 53%
Detailed route                                                                         0 violations
Routed extraction, SS       -47.4      -1,084                                          swap ECO's own extraction
Swap ECO, SLVT swaps        -2.7       -4                                              the stage's check stopped here
==========================  =========  =========  ==========  ========  ===========  ================================

On the routed extraction (``build/eco/routed.spef``), before any repair,
``scripts/figures.tcl`` at SS gave the clock figures below. The routed tree
came 21 ps later than the tree stage's estimate at its latest sink, where
release 1.0's came 13 ps earlier, so the insertion delay target is missed
by 29.7 ps and skew by 17.1 ps, both on gated sinks.

==================================  =========================  ================
Figure at SS, routed extraction     Run H (``ab78878``)        Target
==================================  =========================  ================
``clk`` insertion delay, max        379.7 ps                   350 ps
``clk`` skew                        97.1 ps                    80 ps
Gated sinks (9,959), arrival        282.6 to 379.7 ps
Free sinks (7,370), arrival         288.9 to 363.2 ps
Latest sink                         ``u_leaf_bank2.wdata_q``,   gated
                                    bit 28
``clk_ctl`` insertion delay, skew   242.0 ps, 14.2 ps          420 ps, 80 ps
Timer's ``clk`` setup skew          212.0 ps, the control      information
                                    gate's clock-gating check
==================================  =========================  ================

Run H stopped in its swap ECO: its SLVT swaps left setup at -2.7 ps at SS,
and the stage's own check (``flow/eco_check.tcl``) stops on any setup miss
(``eco: setup misses by 2.7129e-12 after the swaps``). Release 1.0's routed
extraction read -27.9 ps before the same swaps, run H's -47.4 ps. So no final
database and no sign-off exist for run H. The
sign-off's power check was tried on its routed database with a scratch
configuration: it cannot run there, because the netlist written from the
routed database has its ports split into bits (``the final netlist lacks
the RTL's ports scan_in, scan_out, rec_data ...``), which only the final
stage joins into the RTL's buses. Release 1.1 therefore has no measured
power. The gating plan expects about 31.5 mW less than release 1.0's
90.26 mW (specification, section 4.1), an estimate that rests on the
abstract SRAM Liberty for 19.7 mW of it.

The outline stays at 283.5 x 189 um: the design fills 50% of the core after
placement and 53% after global routing, inside the specification's 50 to
54%.

Hold cells
==========

``scripts/hold_cells.tcl`` traces each hold cell to its path and times the
path at FF without it. On release 1.0's final database (rebuilt from
``59377b0``, its SPEF) and on the tree stage of the first gated pass
(``81862ee``, copies on ``ICGx8DC``, placement estimates) it gave:

=====================================  ==================  ==================
Hold-cell chains (cells)               Release 1.0, final  Gated, tree stage
=====================================  ==================  ==================
To SRAM pins                           1,858 (1,859)       2,163 (2,164)
Input port to register                 644 (1,615)         650 (1,378)
Register to register                   280 (283)           511 (517)
Scan hop                               79 (82)             280 (283)
Register to output port                6 (6)               13 (13)
Total                                  2,867 (3,845)       3,617 (4,355)
=====================================  ==================  ==================

About half of the cells sit on SRAM pin paths, and in release 1.0 1,007 of
those 1,858 chains were not needed at sign-off. The port hold sessions
(``flow/hold_ports.tcl``) meant to leave SRAM pins to the functional session
through false paths, but their ``is_macro`` filter matched no cell, so they
mended SRAM pin paths at their 30 and 35 ps margins. ``90bd46a`` finds the
SRAMs by master and stops if it finds none; run H was made before it. The
other causes, for the next pass: 512 chains (1,437 cells) on ``m_axi_rdata``,
whose data path is about 1 ps against a minimum input delay of 0; 221 chains
launched on ``clk_ctl`` leaves, which arrive 45 to 50 ps before the ``clk``
leaves that capture them; and scan hops, which cross between gate copies and
leaf buffers in 280 chains against 79.

Run H's tree stage ended with 3,904 hold cells, against 3,844 at the same
stage of release 1.0, so the count is not halved.

Not run
=======

The kit-update ECO, its sign-off, the hand-off views and ``doc/integration.rst``
were not redone on a gated database, so ``dedup_engine_eco:goals:power_mw``
stays open with release 1.0's figure. There was no ``make signoff`` of record
and no ``signoff run --release`` for release 1.1.

A trial of the don't-use list (``81862ee`` with the ``xp``, ``x1p`` and RVT
entries dropped and the RVT views read, settings not committed) was still
in detailed routing at landing: its placed area was 24,260 um2 against
25,920 um2 (47% of the core, under the outline's 50%), global route read
-18.5 ps, and the router stood at 9,362 violations after its second pass
against 6,653 for run H. The list is unchanged, and its entries have no
written reason from a run yet.
