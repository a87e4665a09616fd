.. ----------------------------------------------------------------------------
.. 14_wire_rules.rst    Runs V to Y, wire rules over the whole die
.. ----------------------------------------------------------------------------

=====================================================
Run 14: Wire Rules over the Whole Die (Runs V to Y)
=====================================================

The sign-off's design-rule check reads 111 of the die's 551 windows, and its
deck drops the spacing markers that touch a long edge (specification,
section 11.3). The ECO layout of ``b5f128a`` broke M6.W.3 at (3.964,
186.960) um, which no sign-off run had read. This record finds that fault
and a second one that the deck cannot see, mends both in the flow, and lays
the design out again on a new machine, from synthesis (run V) and from the
detailed route (runs W and X).

Cause of M6.W.3
===============

The design rule manual allows M6 and M7 only an odd multiple of their
minimum width of 32 nm (M6.W.3, M7.W.3), and the kit's width table lists
0.032, 0.16, 0.288, 0.416 and 0.544 um for both. The clock trunk's rule
doubled the width on M6 and M7, so every trunk wire was 64 nm wide, from the
``clk`` pin at the north-west corner along the north edge and down to the
tree's root. The trunk is now 0.16 um wide at double spacing (``4adfe84``,
specification, section 7). With five times the minimum width its wires have
less resistance than before, and the tree's figures at SS did not move
(insertion delay 334.6 ps in runs U and V).

Gaps at short edges
===================

``scripts/wire_gaps.py`` measures widths and the gaps at every edge of M2
to M9 over the whole die, by the lengths of the two facing edges, with the
manual's values (specification, section 11.3). Its tests run it on small
layouts with a known violation and its clean twin. On run V's frozen GDS
(synthesis to GDS at ``4adfe84``, 91 s for the script):

::

    wire_gaps: violation M3.S.2: 3925
      21.0 nm against 25 nm (edges 34 and 154 nm) at (2.394, 92.821) to (2.415, 92.975) um
      21.0 nm against 25 nm (edges 34 and 154 nm) at (2.394, 94.441) to (2.415, 94.595) um
    wire_gaps: 3925 violations in 1 rules on M2 M3 M4 M5 M6 M7 M8 M9

No M6 or M7 width failed, so the trunk's mend holds. Every marker has one
edge of 34 nm: the M3 pad of the supply grid's via stacks from the M2 rails
to the M5 straps, 90 nm wide and 34 nm tall (the VIA23 and VIA34 arrays and
the grid's own M3 patch). Its upright edges are short edges of the manual's
M1 to M3 rules, so a signal wire on the next M3 track must keep 25 nm
(S.2). The router's technology file counts only edges under 25 nm as wire
ends and kept the plain 18 nm; the pads stand off the M3 tracks, so the
wire on the next track was 21 nm away. ``signoff run --only drc --seed 63``
on run V's frozen GDS passed (1914 s): the deck's S.2 drops every marker
that touches an edge over 36 nm, which a wire's side always is.

While the router runs, a routing obstruction 7 nm wide now lies against each
short edge of each such pad (``flow/keepout.tcl``, ``507022c``): 49,740
strips beside 24,870 pads. The router keeps 18 nm from them, 25 nm from the
pad. They are in place in the detailed route and in every routing session of
the ECO stages (``route_with_retries``), and are removed before the database
is written, so no check sees them.

Run W
=====

Run W went on from run V's global route at ``507022c``; the stages before
it are run V's, and every stage from the detailed route on ran in one
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``.

==========================  =========  =========  ==========  ====================================
Stage (run W)               WNS (ps)   TNS (ps)   Hold (ps)   Note
==========================  =========  =========  ==========  ====================================
Detailed route                                                0 violations, 40,453 in iteration 0
Routed extraction           -28.6
Swap ECO                    +0.22      0                      12 Vt swaps
Routed repair                                                 nothing to mend: 0 cells, 0 nets
Routed trim                 +1.87      0          +25.4       3 swaps
Frozen sign-off             +1.87      0          +5.0        SIGNOFF PASS, 28 checks
Kit ECO, setup stage        +15.0                 +25.5       estimate; 141 Vt swaps, 46 resized
Kit ECO, routed trim        -41.6      -338.6     +25.5       565 nets routed, 0 violations
==========================  =========  =========  ==========  ====================================

::

    figures: ... power_mw=57.276 period_ns=1 setup_slack_ns=0.001871 hold_slack_ns=0.005012 timed_endpoints=94970 ...
    SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    wire_gaps: 0 violations in 0 rules on M2 M3 M4 M5 M6 M7 M8 M9      (frozen GDS, and the ECO's)

The frozen design: ``clk`` insertion delay SS 335.9, TT 272.4, FF 240.6 ps,
skew SS 75.5, TT 62.2, FF 56.7 ps (run U: 73.4, 60.4, 55.2), IR drop 1.44%,
103,515 cells, utilization 52.37%, SLVT share 2.24%, ``scan_en`` in
``shift`` +5,464 ps at SS and +29.4 ps at FF, scan shift through all 16
chains, reset check passed. ``wire_gaps`` found nothing on the frozen GDS or
on the kit ECO's GDS, and neither had M6 or M7 shapes of an even width.

The kit ECO failed its timing. Its worst path runs from ``m_axi_wready``
through its hold cell, an OR2 and an OR3, and the two buffers of a fan-out
tree (51 and 75 loads, 98 um of wire on the second net) to
``u_axi_manager.w_skid[55]_reg``; on the frozen layout it is the worst path
too, at +1.87 ps. The updated kit took it to -18.3 ps. The setup stage
resized both buffers (BUFx12f to BUFx16f and BUFx24), which took their nets'
wires away, and timed them on placement estimates: +15 ps. Routed again, the
nets had the same length and layers as before (97 um against 98 um) and the
larger buffers loaded the path ahead of them, so it came out at -40.0 ps, and
-41.6 ps after the trim, which had no Vt left to swap on it. Run W's ECO
sign-off was stopped, since the trim had already shown the miss.

Run X
=====

Run X went on from run W's frozen database at ``41ab6a5``, where the kit
ECO's setup stage holds the size of every driver of a net with more than 32
loads (951 drivers here; specification, section 10). It ran ``make
signoff-eco wire-gaps-eco THREADS=12 SIGNOFF_FLAGS=--record`` on a copy of
run W's build; the kit views were written again, so the kit ECO ran from its
first stage.

==========================  =========  =========  ==========  ====================================
Stage (run X)               WNS (ps)   TNS (ps)   Hold (ps)   Note
==========================  =========  =========  ==========  ====================================
Kit ECO, before repair      -18.3      -473.1     +25.5       updated extraction of run W's layout
Kit ECO, setup stage        +15.0                             estimate; 127 Vt swaps, 47 resized
Kit ECO, routed trim        -37.9                 +25.5       549 nets routed, 0 violations
==========================  =========  =========  ==========  ====================================

Both buffers kept their size, but the stage changed loads of the 75-load
net, which then lost its wires and was timed on an estimate again. The
routed path ended at -37.9 ps: 87.3 ps of wire from the second buffer to the
failing flop's gate, at 266 ps of slew. The fan-out tree of ``m_axi_wready``
that the placement built has long wires (43.5 ps from the first buffer to
the second), and the updated kit's 15% more capacitance on M2 and M3 takes
the path below zero. Mending it needs that tree rebuilt on routed
parasitics, or buffering in the ECO, which the kit ECO does not do (RSZ-0074
on run F's database); neither was tried in this session.

Run X's ECO sign-off was stopped once its trim had shown the miss.

Run Y
=====

Run Y went on in run X's build at ``6d5905f``: in the setup stage every
cell on a net of more than 32 loads keeps its size, the driver and each load
that is not a register (37,435 cells held), so that those nets keep their
routed wires and parasitics. It ran ``make signoff-eco wire-gaps-eco
THREADS=12 SIGNOFF_FLAGS=--record`` from the kit ECO's setup stage on.

==========================  =========  =========  ==========  ====================================
Stage (run Y)               WNS (ps)   TNS (ps)   Hold (ps)   Note
==========================  =========  =========  ==========  ====================================
Kit ECO, before repair      -18.3      -473.1     +25.5       updated extraction of run W's layout
Kit ECO, setup stage        +15.0                             estimate; 96 Vt swaps, 49 resized
Kit ECO, routed trim        +7.2       0          +25.5       430 nets routed, 0 violations; no swap
ECO sign-off                +7.17      0          +5.09       SIGNOFF PASS, 29 checks, 57.62 mW
==========================  =========  =========  ==========  ====================================

On the input's path the stage made the hold cell ``hold22093`` (HB4xp67,
61 ps at SS) a ``BUFx4`` LVT, the input buffer a ``BUFx3`` and the OR2 an
``OR2x6``, all on short nets whose estimate the route kept; the fan-out tree
kept its wires. The hold at FF from ``m_axi_wready`` had 62.7 ps to spare on
the frozen layout.

::

    figures: ... power_mw=57.619 period_ns=1 setup_slack_ns=0.00717 hold_slack_ns=0.005094 timed_endpoints=94970 ...
    SIGNOFF PASS dedup_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    wire_gaps: 0 violations in 0 rules on M2 M3 M4 M5 M6 M7 M8 M9

The ECO design: ``clk`` insertion delay SS 342.0, TT 277.3, FF 245.0 ps,
skew SS 77.7, TT 63.9, FF 58.2 ps, ``clk_ctl`` 250.5 ps and 20.6 ps at SS,
IR drop 1.46%, SLVT share 2.34%, setup in ``shift`` +5,435 ps at SS, scan
shift through all 16 chains, the kit ECO's reports written. The sign-off's
own record of run Y's ECO and run W's frozen design is ``runs/signoff.csv``.
The hand-off views were not built for run Y, and the make run was stopped
after the sign-off, once its scan shift, figures, reports and
``wire-gaps-eco`` had run beside it.
