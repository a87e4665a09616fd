.. ----------------------------------------------------------------------------
.. 12_control_and_scan_enable.rst    Runs S and T, CONTROL decode and scan_en
.. ----------------------------------------------------------------------------

==============================================================
Run 12: CONTROL Decode and Scan-Enable Timing (Runs S and T)
==============================================================

Two defects of the design as laid out in run R were mended together and
laid out once more: a CONTROL write with START and END_SCAN set ended
formation, and no sign-off mode timed ``scan_en``. Run S is the new layout
run; its routed repair met a router fault, and run T went on from run S's
swap ECO with that fault mended.

CONTROL = 0x3 in formation
==========================

The control registers passed END_SCAN to the core from bit 1 of every
CONTROL write, whatever bit 0 held, and the epoch sequencer takes END_SCAN in
formation, where it ignores the START of the same write. Formation then
ended about four cycles after the write. The specification (section 2.2)
asks that a write with both bits take START only, which in formation means
that it changes nothing. END_SCAN is now taken only from a write without
START (``9daa0f9``).

Two benches show it. The engine bench of both bits runs the engine at 8 and
16 ways, writes CONTROL = 0x3 after the 100th of 300 records, and checks
that formation goes on to ``rec_last`` and that the epoch holds all 300
records. The control register bench expected END_SCAN beside START for a
write of 0x3, and so held the defect; it now expects START alone.

=====================================  =====================================  ======================
Bench                                  Earlier control registers              Mended
=====================================  =====================================  ======================
Engine, both bits (8 and 16 ways)      BENCH FAIL: formation left after 106   BENCH PASS, 300 records
                                       records, RECORDS reads 106, 194
                                       records missing from run buffer A
Control registers                      BENCH FAIL: END_SCAN pulse and sample  BENCH PASS, 3,721 checks
                                       where none is expected
=====================================  =====================================  ======================

The locked bench of release 1.0 still passes 15 of 15 runs, coverage stays
at 99.4% of lines and 98.3% of branches by the design's own bench, and the
same six mutants survive (90.0% and 85%).

``scan_en`` in the ``shift`` mode
=================================

The ``shift`` mode held ``scan_en`` at 1 by case analysis and ``func`` holds
it at 0. A timer starts no path at a constant port, so neither mode timed
the scan-enable tree to the 17,703 scan flops' SE pins or to the clock
gates' test enables. The flow's own constraints, where ``scan_en`` is free,
cut its setup paths on the reason that the ``shift`` mode timed them, which
was not true. The ``shift`` mode now leaves ``scan_en`` free, within its
2.0 ns port budgets, and the reasons in the flow's settings and the
specification (section 9) say so.

The project's own check (``scripts/check_scan_enable.tcl``) asks for a setup
and a hold check from ``scan_en`` at every scan flop's SE pin and every gate's
test enable under the ``shift`` constraints. On run S's global placement it
passes on 17,742 pins and fails on all of them with the earlier constraints:

::

    check: FAIL 17742 enable pins without a hold check, for example bank_rdata\[0\]_reg/SE
    check: FAIL 17742 enable pins without a setup check, for example bank_rdata\[0\]_reg/SE
    check: FAIL no hold path starts at scan_en
    check: FAIL no setup path starts at scan_en

Sign-off now times the paths. From its own endpoint list of run T's frozen
design (``timing/MODE/CORNER/sta.tsv``; run S's differs by under 1 ps):

========================  ===========  ================================  =================================
Mode and corner           Endpoints    Worst setup from ``scan_en``      Worst hold from ``scan_en``
========================  ===========  ================================  =================================
``shift``, SS             18,508       +5,432 ps, ``ar_word_q[3]_reg``   +65.8 ps, ``notify_ready_reg``
``shift``, FF             18,508       +6,201 ps, ``ar_word_q[3]_reg``   +35.7 ps, ``notify_ready_reg``
``func``, SS and FF       0            none (held at 0)                  none (held at 0)
========================  ===========  ================================  =================================

The 18,508 endpoints are the 17,703 scan flops and the 805 clock gates of
the final database. Sign-off's timed endpoints rose from 76,448 in run R to
94,958, and its count of exceptions from two to one, since the ``shift``
mode's case analysis is gone. The
project's check gave the same worst figures on the flow's extraction
(``make scan-enable``: +5,467 ps at SS, +35.7 ps at FF).

Run S
=====

Run S is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``9daa0f9``
in a new worktree with an empty build folder.

==========================  =========  =========  ==========  ==========  ===========================
Stage (run S)               WNS (ps)   TNS (ps)   Hold (ps)   Area (um2)  Note
==========================  =========  =========  ==========  ==========  ===========================
Placement                   -13.1      -167                   25,854      50% of the core
Clock tree                  +16.4      0          +9.7 (FF)   26,538      796 copies, 3,274 hold cells
Global route                -16.9      -136                   27,017      no overflow, 52%
Detailed route                                                            0 violations
Routed extraction           -19.2      -130
Swap ECO                    +0.15      0                                  54 setup and 32 hold swaps
==========================  =========  =========  ==========  ==========  ===========================

The ECO's check after the hold swaps read -3.8 ps at SS and stopped the
stage. One hold swap had made a merge-tree head flop (``head_item[351]_reg``)
RVT, whose clock-to-output then took 165 ps. Since ``aa2a1cb`` the check
undoes a hold swap that leaves a setup path below 0 ps, and its hold path
goes to the routed repair's delay cells; on run S's database that undid
this one swap and left +0.15 ps. The worktree was moved to ``aa2a1cb``,
whose other changes touch no earlier stage, and ``make signoff`` went on
from the swap ECO.

The routed repair added 13 delay cells at FF (-16.4 ps before) and routed
57 nets. The router stopped on DRT-1231 at a scan flop's SE pin beside no
new cell, and the retry in the same session, without that net's wires,
began from 175 markers that the stopped router had already written and
ended with the same 175 (68 shorts, 84 end-of-line keep-outs, mostly M2,
around the new cells). The marker retries did not clear them. Sign-off
nonetheless passed run S's frozen design, with 28 checks (routing 5 of 5,
drc 3 of 3 on 111 of 551 windows, lvs 7 of 7):

::

    figures: ... power_mw=57.315 period_ns=1 setup_slack_ns=0.004222
    SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Since ``07f222f`` a session whose router stops on DRT-1231 lists the pin's
net and ends, and a new session routes again from the repair's database
with that net's wires taken off first (specification, section 8). Run S's
kit-update ECO was stopped in its routing, since run T replaces its input.

Run T
=====

Run T is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``07f222f`` in
a new worktree whose build folder holds copies of run S's stages up to the
detailed route and run S's swap ECO inputs; the swap ECO and every stage
after it ran again.

The routed repair's first session stopped on DRT-1231 at the same SE pin
as in run S and listed its net (``net5335``, a ``scan_en`` branch of 32
flops). The second session, from the repair's database without that net's
wires, routed 58 nets in 11 minutes with 0 router violations (4 after the
first iterations).

==========================  =========  =========  ==========  ==========================================
Stage (run T)               WNS (ps)   TNS (ps)   Hold (ps)   Note
==========================  =========  =========  ==========  ==========================================
Routed extraction           -19.2      -130
Swap ECO                    +0.15      0                      54 setup and 32 hold swaps, 1 undone
Routed repair                                     +5.0 (FF)   13 delay cells, 2 cells moved, 58 nets
Routed trim                 +4.2       0          +27.4       4 swaps, 0 router markers
Frozen sign-off             +4.2       0          +5.0        SIGNOFF PASS, 28 checks
==========================  =========  =========  ==========  ==========================================

::

    figures: ... power_mw=57.315 period_ns=1 setup_slack_ns=0.004222 hold_slack_ns=0.005033 timed_endpoints=94958 ...
    SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures script on run T's final database:

================================  ============  ============  ============  ========
Figure                            SS            TT            FF            Target
================================  ============  ============  ============  ========
``clk`` insertion delay, max      341.6 ps      286.6 ps      260.8 ps      350 ps
``clk`` skew                      **89.9 ps**   **85.1 ps**   **85.0 ps**   80 ps
``clk_ctl`` insertion delay, max  248.0 ps      189.9 ps      159.6 ps      420 ps
``clk_ctl`` skew                  19.4 ps       15.4 ps       13.4 ps       80 ps
Utilization                       52.4%                                     50-54%
================================  ============  ============  ============  ========

Skew misses at every corner, as in run R but by more. At SS the earliest
sink is again the stage SRAM's clock pin (``u_stage.u_macro/clk``,
251.7 ps), whose gate is fed one stage above the branches, and the latest
an AXI read register free of gates (``fetch_r_data[508]_reg``, 341.6 ps).
The sinks free of gates spread over 75.2 ps (266.4 to 341.6 ps) against
62.0 ps in run R, and the SRAM pin lies 14.7 ps before the earliest of them
(run R: 14.3 ps). The tree stage is the same as in run R, so the wider
spread comes with the new placement. The miss stands: the mends of this
record change no tree setting.

The scan shift passed all 16 chains of the final database, and the reset
check passed.

The swap ECO's clock session read up to 160.3 ps of clock pin slew at TT on
the routed extraction, on 19 clock pins of gate copies and SRAM gates on
branch nets (``eco: 6 slow leaves, 0 RVT flops, worst clock pin slew 160.28
ps, 19 pins above 58.5 ps``), while the routed repair, which looks at
register clock pins alone, found them at 54.5 ps. Sign-off's clock check
passed 16 of 16 items.

Kit-update ECO of run T
=======================

The kit ECO ran on run T's final database: 52 setup Vt swaps and 10 resized
cells, 14 trim swaps and one resized clock driver, no cell added, 0 banned
instances left, and 177 nets routed again in one session with 0 violations.
Every target of the ECO stage was met on the updated extraction (setup at
SS +3.73 ps, hold at FF +5.49 ps, clock pin slew at TT 38.0 ps). Its figures
on the updated views meet ``clk`` skew at every corner (SS 78.0, TT 67.9,
FF 65.5 ps; insertion 333.4 ps at SS), the scan shift passed all 16
chains, and the hand-off views of both databases passed (11 and 12 steps).

The ECO's first sign-off ended in SIGNOFF FAIL with 28 checks passed,
failed only on ``goals``, whose one failing item was the pending row of
the ECO's power, stale once a gated ECO signs off at 57.62 mW:

::

    fail pending/power_mw: nothing fails under the pending row dedup_engine_eco:goals:power_mw: remove the row
    SIGNOFF FAIL dedup_engine_eco (not signed off): 28 passed; failed: goals; ...

The row had been taken out in ``725ef15`` while that sign-off ran, and its
worktree moved there, but sign-off had read the list at its start. The
ECO's sign-off was run again on the same databases at ``725ef15``:

::

    figures: ... power_mw=57.624 period_ns=1 setup_slack_ns=0.003728 hold_slack_ns=0.005488 timed_endpoints=94958 ...
    SIGNOFF PASS dedup_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the ECO's sign-off the ``scan_en`` paths of ``shift`` meet setup by
+5,403 ps at SS and hold by +37.5 ps at FF over the same 18,508 endpoints.

Not run
=======

``signoff run --release`` was not run on either configuration. The reset
check ran once, on the RTL that both databases share.

