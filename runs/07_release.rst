.. ----------------------------------------------------------------------------
.. 07_release.rst    Clock tree groups and the clean-checkout runs
.. ----------------------------------------------------------------------------

===================================================
Run 07: Clock Tree Groups and Clean-Checkout Runs
===================================================

The third pass's latest clock sinks were traced to one branch of the tree,
the rule for far leaves was rebuilt and judged on placement estimates, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run from a clean
checkout: a separate worktree beside the project with an empty build folder
(run A, commit ``8edf409``). Run A showed five faults of the flow. Each was
fixed at its cause (commits ``902f222``, ``3f0151a`` and ``c7462fb``), and
the run was started again in the same worktree at ``c7462fb`` (run C). Its
synthesis, floorplan, grid, scan and placement stages were reused, since
their inputs' content had not changed; every later stage ran again. Every
stage ran at 8 threads. Setup figures are at SS and hold figures at FF.

Clock tree: the far leaves
==========================

On the third pass's extraction every sink later than 350 ps at SS hung on
one level-6 branch, ``clkbuf_6_11``, which stands in the channel between
``u_leaf_bank0`` and ``u_leaf_bank1`` and drove 11 leaves over a 121 um
span, nine of them in the strip south of the macro row. The branch's output
came at 255 ps and its sinks 100 to 116 ps later, against 50 ps below a near
branch:

.. code-block:: text

   leaf                  latest sink (ps)   net into the leaf
   clkbuf_leaf_526       371.4              fo 11, span 121 um, from clkbuf_6_11 (71.2, 74.2)
   clkbuf_leaf_530       361.5              fo 11, span 121 um, from clkbuf_6_11
   clkbuf_leaf_548       334.5              fo 8,  span 102 um, from clkbuf_6_10 (72.8, 72.1)

The tree builder's own tree (same placement) puts no level-6 tap near the
strip's west half, so even the nearest tap lies up to 65 um from a leaf (49
leaves over 40 um). Each rule below was tried on that same tree, with the
latest sink measured on placement estimates at SS (clock wires at M5's RC);
the third pass's rule read 380.1 ps there against 371.4 ps on its
extraction.

===========================================================  ==================
Far leaves of one branch, grouped within 40 um, get a         Latest sink (ps)
branch buffer at their centre, driven from ...
===========================================================  ==================
(third-pass rule: no group, leaves stay on the far branch)    380.1
the branch's parent                                           355.4
the level above, where the parent is over 80 um away          366.6
the branch's parent, grouped by parent rather than branch     358.8
a buffer of its own beside the branch's parent                358.0
the branch's parent, with ``BUFx16f`` as the group buffer     356.8
the nearest buffer of the parent's level                      347.4
===========================================================  ==================

Driving from one level higher loaded that level with 120 to 130 um wires
and slowed its other branches by 20 ps. The last rule is the flow's: the
tree builder balances the buffers of one level, so the nearest of them
gives the group the depth and arrival of its old branch with the shortest
wire. It made 12 groups of 1 to 10 leaves, 41 to 75 um from their drivers.

Run A: clean checkout at ``8edf409``
====================================

From synthesis to GDS took 83 minutes. The tree gave +17.4 ps after setup
repair, hold repair inserted 3,216 cells (+7.6 ps on estimates), global
routing ended at +4.9 ps with no TNS and no overflow (26,468 um2), and
detailed routing ended with 0 violations in 34 minutes. On the extraction
setup was +10.5 ps with no swap, and hold -3.6 ps, which 24 RVT swaps left
at -4.4 ps.

The figures script met insertion delay and skew at every corner for the
first time, and failed one figure:

====  ================  ===========  ================  ===============
      ``clk`` (ps)      skew (ps)    ``clk_ctl`` (ps)  Failed
====  ================  ===========  ================  ===============
SS    339.2             59.1         244.8             4 clock nets without parasitics
TT    275.8             50.0         194.0             same
FF    244.7             46.4         167.8             same
====  ================  ===========  ================  ===============

The sign-off ended in SIGNOFF FAIL with 20 checks passed; ``gatesim``,
``equiv``, ``power``, ``ir`` and ``slack`` failed, and ``rtl``, ``clocks``
and ``electrical`` failed on their pending rows. Each failure and its cause:

* ``make`` rules. The sign-off targets named the ECO's files before
  ``mk/kit_eco.mk`` defined them, so the ECO's sign-off, scan shift and
  figures ran at once on no database, and the ECO's stages asked for the
  kit's LEFs and rules, which no rule made. The ECO never started. Fixed in
  ``902f222``; ``make -n signoff`` from an empty build folder now plans
  every stage.
* ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir``: 59 registers of
  ``u_leaf_fetch`` had next states unlike synthesis, and every workload on
  the final netlist stopped with ``leaf read beats 37..40 cross the end of
  run 9``. ``signoff run --only equiv`` on each stage's database found the
  step:

  ==========================================  ============================
  Database                                    equiv
  ==========================================  ============================
  scan insertion, placement                   pass
  tree builder's output (same placement)      pass (SRAM clock pins held back)
  far leaves grouped, SRAM clocks connected   pass
  chains stitched again by clock leaf         59 registers differ
  ==========================================  ============================

  Walking back from each ``scan_out`` port, the re-stitching took as the
  chain's tail the input of the first buffer behind the last flop, even
  where that buffer (a repair buffer such as ``wire20795``) also drove the
  flop's functional loads, and rewired it to the new tail flop. The tail now
  stops at the first net with more than one load (``3f0151a``); ``equiv``
  on the tree stage's database of the fixed flow passed (6 of 6). This
  fault had been in the flow since the third pass, whose RTL comparison ran
  on the placed database only.
* ``slack``: hold at FF missed by 4.7 ps on ``rec_data[59]`` into
  ``u_record_ingress.skid_record[59]_reg``, through an SLVT hold buffer and
  the SLVT input buffer, for which the routed hold ECO had no twin; output
  hold in ``shift`` missed by 1.9 ps on ``s_axil_rdata[27]``. The ECO now
  swaps SLVT delay cells to their RVT twins too, which differ only in
  implant (``3f0151a``).
* ``clocks``: clock pin slew at TT was 61.4 ps on the control clock's leaf
  6 (26 sinks over 93 um on ``BUFx8``), which the wide-leaf rule never saw,
  since it looked at the register clock's tree alone. The kit ECO's resizing
  to ``BUFx16f`` left it at 65.2 ps under the updated capacitance, so the
  wire sets it. A leaf over 80 um is now split in two (``c7462fb``).
* Figures: the grouping left four branch buffers without a leaf, whose nets
  the figures script counted as clock nets without parasitics. They are now
  removed (``3f0151a``).
* ``electrical``: 25 pins read up to 370.6 ps at SS, all on one net: the
  repair buffer ``wire24251`` (``BUFx12f``) at (105, 117) drives 33
  ``AO32x1`` B1 pins at (119 to 134, 14 to 18) over a 140 um half-perimeter
  with 25 fF of wire. Repair on global routes keeps an 80 um length bound
  and a 30% slew margin, yet left this net; why is not found. No change was
  made for it.

The fourth pass (flow of ``7ae4dfc``, per-leaf reach buffers) was also
routed and extracted during this run, as a third tree for the record: setup
+0.8 ps at global route read -31.9 ps on extraction and was met by 14 Vt
swaps; hold missed by 7.8 ps on the same ``rec_data`` paths, which the RVT
swaps could not mend (-8.6 ps); no pin exceeded the slew limit; clock pin
slew was 60.9 ps before the clock swaps.

Run C: restart from the clock tree at ``c7462fb``
=================================================

The tree split the control clock's leaf 6 (13 of 26 sinks on a second
leaf), removed four idle branch buffers, put 21 leaves on ``BUFx12f`` and
re-stitched the chains with 591 hops between leaves. The following table
gives the stages against run A.

=================  =================  =================  ==================================
Stage              Run A              Run C              Note (run C)
=================  =================  =================  ==================================
Clock tree         +17.4 ps           +17.4 ps           setup after repair, estimates
Hold at FF         +7.6 ps            +7.6 ps            3,271 hold cells (3,216 in run A)
Global route       +4.9 ps            -7.0 ps            TNS -13 ps, hold +11.5 ps, 26,469 um2
Detailed route     0 violations       0 violations       36 minutes
Extracted setup    +10.5 ps           +1.0 ps            no swap
Extracted hold     -3.6 ps            -7.8 ps            140 RVT swaps, -0.43 ps left on
                                                         ``rec_data[59]``
Clock pin slew TT  61.4 ps            52.6 ps            no swap needed
Slew at SS         25 pins, 370.6 ps  28 pins, 419.3 ps  the same net
=================  =================  =================  ==================================

The figures script met insertion delay and skew at every corner, and still
failed one figure:

====  ================  ===========  ================  ===========  ===============
      ``clk`` (ps)      skew (ps)    ``clk_ctl`` (ps)  skew (ps)    Failed
====  ================  ===========  ================  ===========  ===============
SS    335.2             57.9         233.4             13.6         1 clock net without parasitics
TT    272.5             49.6         186.3             14.2         same
FF    241.1             45.6         162.3             15.0         same
====  ================  ===========  ================  ===========  ===============

The net is that of ``clkbuf_5_5_0``, the level-5 buffer whose two branches
both lost all their leaves to groups: the removal of idle buffers does not
walk up the tree, so this buffer drives nothing and toggles with the clock.
It is listed as open; the flow is left as the run built it. SLVT cells are
1.62% of standard cells and utilization is 51.3%. The scan shift passed on
all 16 chains (17,698 flops, 1,106 or 1,107 each, 207 s) and the reset
check passed.

The sign-off of run C (``--record``) ended in SIGNOFF FAIL with 24 checks
passed; ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``lvs``, ``drc``,
``clocks`` (clock pin slew 52.6 ps at TT), ``ir`` (1.91%) and ``power``
(90.1 mW) passed on their items. What failed:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed      pending/*: nothing fails under the pending row dedup_engine:rtl: remove the row
   FAIL  clocks       16 of 17 items passed    pending/*: nothing fails under the pending row dedup_engine:clocks: remove the row
   FAIL  slack        35 of 36 items passed    output_hold/shift/FF: -0.001167 ns, s_axil_rdata[31]_reg/QN to s_axil_rdata[31]; 2 of 780 endpoints miss
   OPEN  electrical   7 of 13 items passed     slew/func/SS: 28 pins over; worst _117008_/B1 0.4193 ns (at most 0.32)
   SIGNOFF FAIL dedup_engine (not signed off): 24 passed; failed: rtl, slack, clocks; open: electrical

* ``rtl`` and ``clocks`` passed every measured item; they failed only on
  the pending rows written for run A, which are now removed.
* ``slack``: setup is +1.0 ps at SS and hold +4.4 ps at FF in ``func``;
  in ``shift`` two ``s_axil_rdata`` outputs miss output hold at FF by up to
  1.2 ps. The routed hold ECO times the flow's own constraints, where
  ``scan_en`` is free and the outputs are timed against the control clock
  as in ``func``, so it never saw the shift mode's output hold.
* ``electrical``: the same net as in run A, now 419.3 ps at SS on 28 pins.

Run C: kit-update ECO and its sign-off
======================================

``make signoff`` went on from run C's final database to the kit-update ECO
(``make kit-eco``), its reports, the ECO's sign-off with ``--record``, its
scan shift, its figures on the updated views and the hand-off views of both
databases. The kit's query found 0 banned instances. The following table
gives the worst figures before and after the ECO on the updated extraction
(``build/kit_eco/reports/summary.rpt``).

==================================  ==========  ==========
Figure, updated extraction          Before      After
==================================  ==========  ==========
Setup at SS, func (ps)              -25.65      +4.41
Hold at FF, func (ps)               +0.48       +4.92
Hold at FF, shift (ps)              +0.48       +3.63
Pins over the slew limit, SS        30          9
Pins over the slew limit, FF        30          14
Clock pin slew at TT (ps)           58.24       58.24
==================================  ==========  ==========

The ECO added 27 cells (9 in setup repair, 18 for hold), made 21 Vt swaps
and 2 resizes, moved 7 cells and routed 291 nets again, with 0 violations
in 17 minutes. Ports, pin order and outline equal the frozen database's.
The figures script on the ECO's database with the updated views read
``clk`` 341.4, 277.3 and 245.4 ps with skew 60.4, 51.5 and 47.4 ps at SS,
TT and FF, ``clk_ctl`` 238.4 ps at most, SLVT cells 1.64% and utilization
51.3%, and failed only the same idle clock net. The scan shift passed on
every chain of the ECO netlist (198 s). The hand-off views of both
databases were written and read back (12 of 12 and 11 of 11 items).

The ECO's sign-off ended in SIGNOFF FAIL with 27 checks passed, among them
``frozen`` (5 of 5), ``rtl``, ``equiv``, ``gatesim`` (24 of 24),
``clocks``, ``drc``, ``lvs``, ``ir`` (1.92%) and ``routing``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed     slew/func/SS: 9 pins over; worst _116989_/B1 0.3249 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed    output_hold/shift/FF: -0.001869 ns, s_axil_rdata[31]_reg/QN to s_axil_rdata[31]; 4 of 780 endpoints miss
   SIGNOFF FAIL dedup_engine_eco (not signed off): 27 passed; failed: slack, electrical

Both misses are the frozen design's, carried into the ECO: the slew net's
far pins came down from 419.3 to 324.9 ps but not under the limit, and the
ECO's hold repair, like the frozen flow's, times the functional constraints
only.

Run D: clean checkout at ``6b0ce32``
====================================

Commit ``6b0ce32`` wrote a fix for each of run C's three open items, each
tried first on run C's own databases:

* Slew net: run C's net (``BUFx12f``, 33 loads over 103 um, 419 ps) was a
  long wire repaired in global routing whose middle buffer the timing
  repair's buffer removal took out after that round's design repair; a
  design repair of run C's ``global.odb`` found the net again at once. The
  timing repair now keeps buffers, and a last round repairs design rules
  alone.
* Shift-mode output hold: the routed hold ECO runs a second FF session on
  the ``shift`` constraints (23 RVT swaps on run C's database, every
  ``s_axil_`` output then at least 15 ps in the flow).
* Idle clock buffer: the removal walks up the tree (on run C's placement
  five buffers went, ``clkbuf_5_5_0`` in the second pass).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a new worktree with
an empty build folder. Synthesis to placement reproduced run C's placed
database bit for bit. Global routing read -8.7 ps of setup after the last
round (+8.5 ps after round 2; the design-only round added 63 buffers on
62 long wires, three of them in a row on the worst path) and left 0 slew
and 0 capacitance violations on global routes. Detailed routing took 33
minutes with 0 violations. Extraction read -24.9 ps of setup, which 10 SLVT
swaps brought to +0.7 ps; no pin was over the slew limit.

The figures script passed every figure at every corner (``clk`` 336.7,
274.1 and 242.7 ps, skew 58.7, 50.8 and 48.4 ps; ``clk_ctl`` at most
232.8 ps; no clock net without parasitics; SLVT 1.92%; utilization 51.26%).
The frozen sign-off ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed    pending/*: nothing fails under the pending row dedup_engine:electrical: remove the row
   OPEN  slack        32 of 36 items passed    hold/func/FF: -0.008657 ns, rec_data[48] to u_record_ingress.skid_record[48]_reg/D; 130 of 36631 endpoints miss
   FAIL  clocks       14 of 16 items passed    slew/func/TT: 66.742 ps (at most 60), u_leaf_reader.g_way[2].slot_data[2][28]_reg/CLK; 3 of 17702 pins over
   SIGNOFF FAIL dedup_engine (not signed off): 25 passed; failed: clocks, electrical; open: slack

The slew net and the output hold of ``shift`` were closed: slew peaked at
274.8 ps and output hold in ``shift`` at FF was +9.1 ps. Two new misses
came up, each traced to its cause:

* Input hold at FF, -8.7 ps on 130 ``rec_data`` paths (and -4.0 ps on 3
  at TT), which the flow's routed hold ECO had read at +5.0 ps. The port
  delays count from the register nearest the mean clock arrival
  (``at_mean_arrival``). Sign-off picks that register on extracted
  parasitics; every session of the flow read its SPEF after its SDC and so
  picked it without wires. A session on run D's final database that reads
  the SPEF first read the same path at -8.53 ps, against sign-off's -8.66
  ps. The same misplaced reference had made the flow read the ``s_axil_``
  outputs 17 ps worse than in run C.
* Clock pin slew at TT, 66.7 ps on 3 pins of one leaf. That leaf (30 sinks
  over 49 um, ``BUFx12f``, at the same place as in run C) got 98 um of
  wire, mostly on M2 and M3, against 65 um in run C (18.0 fF of wire
  against 11.8 fF); the tree's other leaves stayed under 58.5 ps.

The run was stopped after the frozen sign-off, before the kit ECO, so that
run E could start; the scan shift of run D did not finish and the reset
check of run D was not run (the RTL is the same as run C's, whose check
passed).

Run E: clean checkout at ``e4910f4``
====================================

Run E carries run D's fixes and one for each of run D's two new misses:

* Port delays' reference: every routed session of the flow and of the kit
  ECO reads its parasitics before its constraints, as sign-off does. Before
  routing there is no extraction, so after the functional hold repair two
  sessions repair the ports alone (``flow/hold_ports.tcl``): paths from
  input ports on the flow's constraints with 30 ps of margin, and output
  ports on the ``shift`` constraints with 35 ps.
* Clock leaves: a leaf whose sinks span more than 45 um (was 80 um) is
  split in two, so that a leaf's wire stays short even where the router
  takes it on M2 and M3.

The run started at ``3becbd7`` in a new worktree with an empty build folder
and was restarted at ``e4910f4`` from the hold stage, once run D's
sign-off had shown the reference fault; synthesis to the clock tree are the
same at both commits, and make reused them by content, so the build equals
one from an empty folder at ``e4910f4``. ``signoff/pending`` was emptied at
``405b2c7`` before the sign-offs started; nothing that the flow reads
changed between the two commits.

The tree split 10 register leaves and 2 control-clock leaves, and put 17
wide leaves on ``BUFx12f``. Hold repair inserted 3,259 delay cells in the
functional session, then 560 on paths from input ports (worst +9.3 to
+30.0 ps on estimates) and 25 on output ports in ``shift`` (+5.9 to +36.1
ps). Global routing read -16.9 ps of setup after the design-only round
(+5.5 ps after round 2) and left 0 slew and 0 capacitance violations.

Detailed routing took 34 minutes with 0 violations. Extraction read -27.9
ps of setup (TNS -866 ps), which 21 SLVT swaps brought to +0.35 ps; no pin
was over the slew limit. The routed hold ECO, now reading parasitics first,
read -18.4 ps at FF in ``func`` and left -6.73 ps after 24 RVT swaps, on one
path; in ``shift`` no output came within its 15 ps margin, so it swapped
nothing. The clock stage found one slow leaf at 72.7 ps.

=================  =================  =================  ====================================
Stage              Run D              Run E              Note (run E)
=================  =================  =================  ====================================
Clock tree         +16.1 ps           +15.6 ps           setup after repair, estimates
Hold at FF         +7.6 ps            +6.4 ps            3,259 delay cells, then 560 and 25
                                                         on the ports' paths
Global route       -8.7 ps            -16.9 ps           +5.5 ps after round 2; TNS -105 ps
Detailed route     0 violations       0 violations       34 minutes
Extracted setup    -24.9 ps           -27.9 ps           21 SLVT swaps, +0.35 ps after them
Extracted hold     -2.7 ps            -18.4 ps           24 RVT swaps, -6.73 ps left
Clock pin slew TT  66.7 ps            72.7 ps            one leaf each, 30 RVT flops on it
Slew at SS         0 pins             0 pins
=================  =================  =================  ====================================

The figures script passed every figure at every corner: ``clk`` 334.7,
272.0 and 240.2 ps, skew 53.1, 45.2 and 42.4 ps; ``clk_ctl`` at most 236.6
ps; no clock net without parasitics; SLVT 1.91%; utilization 51.48%. The
scan shift passed on all 16 chains (208 s) and the reset check passed.

The frozen sign-off (``--record``) ended in SIGNOFF FAIL with 26 checks
passed; ``electrical`` (slew at most 268.9 ps), ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``lvs``, ``drc``, ``routing``, ``ir`` (1.88%) and
``power`` (90.3 mW) among them:

.. code-block:: text

   FAIL  slack        34 of 36 items passed    hold/func/FF: -0.006729 ns, u_leaf_bank3.wdata_q[94]_reg/QN to u_leaf_bank3.u_macro/wd_in[94]; 1 of 36631 endpoints miss
   FAIL  clocks       14 of 16 items passed    slew/func/TT: 72.723 ps (at most 60), fetch_r_data[456]_reg/CLK; 9 of 17702 pins over
   SIGNOFF FAIL dedup_engine (not signed off): 26 passed; failed: slack, clocks

* The ``rec_data`` input hold and the ``shift`` output hold are met: the
  flow's reading of the ports now equals sign-off's, and the ports' own
  repair before routing left them clear.
* ``slack``: one SRAM data input misses hold at FF by 6.7 ps, the same
  figure in the flow's routed ECO (-6.73 ps) and at sign-off (-6.729 ps).
  The path met hold on placement estimates (the stage's worst was +6.4 ps)
  and lost at least 13 ps to routing; the
  frozen flow's routed ECO swaps Vt twins only and had none left on the
  path. A delay cell and an incremental route would mend it, as the kit ECO
  did on its database (below); the frozen flow has no such stage.
* ``clocks``: one leaf (``clkbuf_leaf_502``, 30 sinks over 43 um, below the
  45 um split bound) got 16.7 fF of wire, most of it on M2 and M3, and 72.7
  ps at TT on 9 pins, though the tree's other 602 leaves stayed under 58.5
  ps. Runs C, D and E each routed a different leaf of 30 sinks over 40 to
  50 um above 11.8 fF, so such leaves are one detour from the limit. Leaves
  of fewer sinks (a cluster size of 20 rather than 30) or a leaf split from
  about 35 um would leave room; neither was run.

Run E: kit-update ECO and its sign-off
======================================

``make signoff`` went on from run E's final database to the kit-update
ECO, its reports, the ECO's sign-off with ``--record``, its scan shift, its
figures on the updated views and the hand-off views of both databases. The
kit's query found 0 banned instances. The following table gives the worst
figures before and after the ECO (``build/kit_eco/reports/summary.rpt``).

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Setup at SS, updated (ps)           -32.74      +3.49
Hold at FF, updated (ps)            -6.32       +5.75
Hold at FF, kit's rules (ps)        -6.73       +5.61
Clock pin slew at TT, updated (ps)  79.28       56.96
Clock pin slew at TT, kit's (ps)    72.72       50.88
Pins over the slew limit            0           0
==================================  ==========  ==========

The clock stage gave the slow leaf's buffer the next size
(``BUFx12f`` to ``BUFx16f``) and routed its net again, which took the leaf
from 79.3 to 57.0 ps. The setup stage added 4 cells, resized 11 and made
111 Vt swaps; the hold stage added one delay cell on the SRAM data input
that the frozen design misses; the trim stage made 6 SLVT swaps and the
shift stage none. 316 nets were routed again with 0 violations in 18
minutes. The figures script on the ECO's database read ``clk`` 340.7,
277.0 and 244.8 ps with skew 54.6, 46.5 and 42.6 ps, ``clk_ctl`` 242.0 ps
at most, SLVT 2.02% and utilization 51.48%, and passed. The scan shift
passed on every chain of the ECO netlist (206 s), and the hand-off views of
both databases were written and read back (11 of 11 and 12 of 12 steps).

The ECO's sign-off ended in **SIGNOFF PASS** with 29 checks passed, among
them ``frozen`` (5 of 5: ports, logic, pins, pin order, outline),
``slack`` (36 of 36; setup +3.49 ps at SS, hold +5.75 ps at FF, output
hold in ``shift`` +24.0 ps), ``clocks`` (56.96 ps at TT), ``electrical``,
``rtl``, ``equiv``, ``gatesim`` (24 of 24), ``drc``, ``lvs``, ``routing``
and ``ir`` (1.89%):

.. code-block:: text

   SIGNOFF PASS dedup_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What was not run
================

* ``signoff run --release`` was not run for either configuration: the
  frozen design does not sign off, and a release run of the ECO
  configuration alone (about 45 minutes) did not fit the session's time.
* Run D was stopped after its frozen sign-off; its kit ECO, scan shift and
  reset check were not run.
* The frozen flow has no routed repair that inserts cells: the SRAM input
  hold and the leaf's clock pin slew of run E are left to the kit ECO,
  whose stages mend both in its own database. A smaller leaf (cluster size
  or split bound) was not tried.
