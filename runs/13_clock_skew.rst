.. ----------------------------------------------------------------------------
.. 13_clock_skew.rst    Run U, clk skew of the frozen layout
.. ----------------------------------------------------------------------------

===============================================
Run 13: Clock Skew of the Frozen Layout (Run U)
===============================================

Run T's frozen layout missed ``clk`` skew at every corner (SS 89.9, TT 85.1,
FF 85.0 ps against 80), so ``make signoff`` ended on a failed figures step.
This record finds the cause, mends it in the tree stage and in the global
route, and lays the frozen design and its kit-update ECO out once more
(run U).

Cause
=====

``scripts/clock_arrivals.tcl`` writes the late ``clk`` arrival of every sink
with its clock path, and ``scripts/clock_arrivals.py`` compares two such
files step by step. On run T's final extraction at SS the 105 sinks later
than 328.0 ps all hang below one branch buffer, ``clkbuf_6_38__f_clk_tap_regs``,
which stood west of the stage SRAM while 8 of its 12 loads stood east of
it. Against the tree stage's placement estimate:

::

    17509 sinks with the same clock path; steps by how much longer they take in runT_final_SS.txt:
      clkbuf_6_38__f_clk_tap_regs -> clkbuf_leaf_503_clk_tap_regs: +48.3 ps (16 sinks)
      clkbuf_6_38__f_clk_tap_regs -> clkbuf_leaf_502_clk_tap_regs: +47.9 ps (4 sinks)
      clkbuf_6_38__f_clk_tap_regs -> clkbuf_leaf_501_clk_tap_regs: +45.8 ps (21 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_stage.u_output_gate.u_icg_6: +44.4 ps (18 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_run_writer.u_collect_gate.u_icg_20: +43.8 ps (11 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_stage.u_output_gate.u_icg_5: +43.5 ps (19 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_stage.u_output_gate.u_icg_4: +41.5 ps (19 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_run_writer.u_collect_gate.u_icg_19: +39.7 ps (12 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_axi_manager.u_w_skid_gate.u_icg_19: +20.5 ps (2 sinks)
      clkbuf_6_38__f_clk_tap_regs -> u_axi_manager.u_r_skid_gate.u_icg: +14.5 ps (4 sinks)
      clkbuf_6_38__f_clk_tap_regs -> clkbuf_leaf_498_clk_tap_regs: +14.2 ps (23 sinks)
      clkbuf_6_25__f_clk_tap_regs -> clkbuf_leaf_205_clk_tap_regs: +10.5 ps (9 sinks)

Every step from another driver differs by 10.5 ps or less. The global router had
taken that net round the SRAM's south end, down to y = 6.8 um, instead of
over it on M6. Its far loads then saw 151 to 161 ps of slew at SS and came
40 to 48 ps later than the estimate said. Without that net the sinks spread
over 76.3 ps (251.7 to 328.0 ps). The SRAMs block M1 to M4, the signal nets
that cross the SRAM columns crowd M6 over them, and the placement estimate
draws every net straight.

``scripts/clock_detours.tcl`` lists the clock nets whose global route
reaches more than 3 um outside their pins' box and fails if there is one.
On run T's global route it fails on four nets, every one of them across an
SRAM from its driver:

::

    detours: clknet_leaf_501_clk_tap_regs, 21 loads, guides 14.0 um outside its pins' box
    detours: clknet_6_38__leaf_clk_tap_regs, 12 loads, guides 13.0 um outside its pins' box
    detours: clknet_leaf_508_clk_tap_regs, 10 loads, guides 11.5 um outside its pins' box
    detours: u_leaf_fetch.u_write_gate.gated_clk_89, 4 loads, guides 4.7 um outside its pins' box
    detours: 4 of 1442 clock nets reach more than 3.0 um outside their pins' box

The arrivals on run T's global-route parasitics spread 85.8 ps (245.4 to
331.2 ps), which foretold the final 89.9 ps; the tree's estimate had given
64.0 ps.

The stage SRAM's clock pin was the earliest sink, 14.7 ps before the
earliest register. Its gate stands one stage above the leaves on purpose,
to save hold cells (specification, section 7), and the SRAM pins keep that
place: the miss came from the late end.

Mends
=====

Tree stage (``474dbea``; specification, section 7). Once the tree and its
gates are legal, no leaf or branch net of the ``clk`` register tree crosses
an SRAM: a flop across one from its leaf or gate copy goes to a twin of that
driver on its own side, and a leaf or copy across one from its branch goes
to a branch buffer of its own side or to a new one. The feeds of split
branches, new branches and SRAM gates count a straight run across an SRAM
as the way round its nearer end. The rule first judged sides on the tree
builder's unlegalised locations, where ``clkbuf_6_38__f`` stood in the
stage SRAM's halo and saw no SRAM between itself and its loads; it now runs
after legalisation. On run T's placement it made 8 leaf twins, moved 4
leaves, re-hung 70 loads and added 3 branch buffers, and left only 10 nets
of levels 0 to 5 across an SRAM. The tree's estimate then spread 57.1 ps
(286.8 to 343.9 ps).

Global route (``6781356``). Run U's first global route took one of those
10 nets, the level-1 net of the east half (``clknet_1_1_0``, two loads), 15
um north along the stage SRAM to cross it there, and ``clock_detours.tcl``
failed on it. On global-route parasitics the east half then came 11.6 ps
later than the west at level 2, and the sinks spread 77.9 ps at SS (254.2
to 332.1 ps). After global routing each clock net with a load across an
SRAM now gets guides of its own, as the trunk does: an M6 spine at the
driver's height and M5 runs to each load. The second global route, with
the same routes and timing (WNS -14.5 ps, TNS -82 ps, no overflow), wrote
them for the 10 nets, and ``clock_detours.tcl`` passes on it (0 of 1,453
nets). Detailed routing ended with 0 violations.

The routed extraction then read the sinks at 261.2 to 334.6 ps at SS
(73.4 ps), with the halves' means within 3 ps (296.3 and 299.2 ps).

Swap ECO (``5130aeb``; specification, section 8). The routed extraction
missed setup by 29.7 ps at SS. The swap ECO's Vt swap made an input's hold
cell (``hold22093``, HB4xp67 LVT on ``m_axi_wready``) a BUFx4 SLVT, since
the platform bars the hold cells' SLVT twins, and stopped on its own check
that every swap is a Vt twin. With the hold cells held the swaps left
-18.5 ps; with their own SLVT twins allowed, -2.6 ps on that input's path
to two skid flops of an early leaf, with every driver on it SLVT. The
repair swaps no flop that captures a path, so such a scan flop now takes
its SLVT twin: two flops, and the swap ECO ended at +0.48 ps.

Run U
=====

Run U is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a new
worktree whose build folder held copies of run T's stages up to the
placement, which the mends do not touch. Its tree stage ran at ``474dbea``,
its second global route at ``6781356``, and the detailed route, the swap
ECO and every later stage of the frozen design at ``5130aeb``, where its
frozen sign-off passed; the worktree was moved between commits only while
no stage ran, and each stage ran with the files of the commit named. The
kit-update ECO stopped in its routed trim at ``5130aeb`` and ran again from
its setup stage at ``3c66768`` (next section). The run of record is then one
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``3c66768`` on that
build, with every stage up to date: it ran both sign-offs, the figures, the
scan shift and ``scan_en`` checks, the reset check, the kit ECO's reports
and the hand-off views, and recorded both sign-offs in ``runs/signoff.csv``.

==========================  =========  =========  ==========  ==========  ====================================
Stage (run U)               WNS (ps)   TNS (ps)   Hold (ps)   Area (um2)  Note
==========================  =========  =========  ==========  ==========  ====================================
Clock tree                  +16.4      0          +9.7 (FF)   26,535      809 gates and copies, 3,183 hold cells
Global route                -14.5      -82                    26,999      no overflow, 10 tree nets guided
Detailed route                                                            0 violations
Routed extraction           -29.7      -186
Swap ECO                    +0.48      0                                  16 setup and 10 hold swaps
Routed repair                                     +5.3 (FF)               nothing to mend: 0 cells, 0 nets
Routed trim                 +3.3       0          +25.2                   4 swaps
Frozen sign-off             +3.3       0          +5.3        26,783      SIGNOFF PASS, 28 checks (twice)
==========================  =========  =========  ==========  ==========  ====================================

::

    figures: bench_merge_records_per_cycle=0.9798 ... power_mw=57.276 period_ns=1 setup_slack_ns=0.003253 hold_slack_ns=0.005334 timed_endpoints=94970 ...
    SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures script on run U's final database:

================================  ============  ============  ============  ========
Figure                            SS            TT            FF            Target
================================  ============  ============  ============  ========
``clk`` insertion delay, max      334.6 ps      271.1 ps      239.4 ps      350 ps
``clk`` skew                      73.4 ps       60.4 ps       55.2 ps       80 ps
``clk_ctl`` insertion delay, max  243.3 ps      186.9 ps      157.5 ps      420 ps
``clk_ctl`` skew                  19.3 ps       15.5 ps       13.7 ps       80 ps
Utilization                       52.37%                                    50-54%
SLVT share                        2.24%                                     25%
================================  ============  ============  ============  ========

At SS the earliest sink is the verify line SRAM's clock pin (261.2 ps) and
the latest a verify-unit register (``list_beat[3]_reg``, 334.6 ps), below a
split branch that the tree's estimate had also put last. The halves below
the two level-1 buffers have means of 296.3 and 299.2 ps. The swap ECO's
clock session read at most 66.6 ps of clock pin slew at TT on the flow's
extraction (6 pins above 58.5 ps), against 160.3 ps on run T's branch net
taken round the stage SRAM.

The scan shift passed all 16 chains, the reset check passed, and the
project's ``scan_en`` check passed at SS and FF on the final layout (18,512
enable pins: 17,703 scan flops and 809 gates; worst setup +5,505.8 ps at SS,
worst hold +28.3 ps at FF on the flow's extraction). Hold cells number
3,183, all from the tree stage, against run T's 3,285.

Kit-update ECO of run U
=======================

The kit ECO first ran at ``5130aeb`` and stopped in its routed trim: the
trim's Vt swap made ``hold22093``, which the frozen swap ECO had put on its
SLVT twin, a BUFx4 LVT, and the twin check stopped the stage. With hold
cells already on their SLVT twin held (``4445245``) the trim left -0.52 ps
at SS on the same input's path to the two skid flops, where every cell was
SLVT already: the ECO's setup stage had met its 5 ps margin on estimates
(+5.25 ps) and routing took 13.6 ps off it, and run T's kit ECO had lost
14.7 ps the same way. Its setup stage now keeps 15 ps (``3c66768``): 75 Vt
swaps and 44 resized cells (estimate +15.0 ps), 543 nets routed again in
one session with 0 violations, and the trim met setup with 3 swaps (-8.28
to +0.74 ps at SS on the updated extraction).

The kit ECO then ran on from its trim at ``3c66768``. Its sign-off, started
with the figures, scan shift, reports and hand-off views, was stopped, and
one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``3c66768`` on
run U's build, where every stage was up to date, ran every sign-off step of
both configurations.

The ECO's figures, sign-off and checks, from the run of record:

::

    figures: ... power_mw=57.619 period_ns=1 setup_slack_ns=0.000736 hold_slack_ns=0.005859 timed_endpoints=94970 ...
    SIGNOFF PASS dedup_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

==============================  =======================================  =======================================
Figure                          Frozen                                   ECO
==============================  =======================================  =======================================
Sign-off                        SIGNOFF PASS, 28 checks, 57.28 mW        SIGNOFF PASS, 29 checks, 57.62 mW
Setup at SS, hold at FF         +3.25 ps, +5.33 ps                       +0.74 ps, +5.86 ps
``scan_en`` setup SS, hold FF   +5,465 ps, +28.3 ps (18,512 endpoints)   +5,436 ps, +30.2 ps (18,512 endpoints)
``clk`` skew SS, TT, FF         73.4, 60.4, 55.2 ps                      75.6, 62.2, 56.7 ps
``clk`` insertion delay, SS     334.6 ps                                 340.6 ps
IR drop, worst rail             1.44%                                    1.46%
Scan shift, hand-off views      16 chains pass, 11 of 11                 16 chains pass, 12 of 12
==============================  =======================================  =======================================

The kit ECO met every target of its own stage on the updated extraction
(setup at SS +0.74 ps, hold at FF +5.86 ps, clock pin slew at TT 35.4 ps),
with 0 banned instances left and one cell added by its setup stage.

Not run
=======

``signoff run --release`` was not run on either configuration, and
``make signoff`` did not start from a clean checkout at ``3c66768``. The
reset check ran on the RTL that both databases share. The margins are thin:
+0.74 ps of setup in the ECO's sign-off and 73.4 ps of ``clk`` skew against
80 in the frozen design.
