.. ----------------------------------------------------------------------------
.. 06_closure_passes.rst    Third and fourth passes towards closure
.. ----------------------------------------------------------------------------

=====================================
Run 06: Third and Fourth Passes
=====================================

The frozen RTL was synthesized again and taken through every stage with the
fixes that the second pass's sign-off called for. The third pass reached an
extracted routed database, the fourth pass restarted at the clock tree with
the fixes that the third pass's extraction called for and reached global
routing. Neither reached a sign-off run. Every stage ran at 8 threads by
hand, one session a stage, with the committed scripts of the commit named
in each row of the table of runs. Setup figures are at SS and hold figures
at FF.

RTL comparison
==============

The second pass's sign-off paired 5,374 registers with the wrong partner.
The check's own log named the cause: the RTL's reading maps each register
array word by word (``memory_collect`` and ``memory_map`` straight after
elaboration), while ``synth`` first widened the arrays and merged their
read registers, so the flops carried the names of merged words, and 4,329
read-register flops had no name at all.

.. code-block:: text

   2302 registers of the RTL have no partner: u_insertion_sorter.entry_record[31][63], ...
   2027 registers of the final netlist have no partner: _178404_, _178405_, ...

Synthesis now maps the arrays the same way before ``synth``. The netlist has
97,940 cells and 17,702 flops, every flop named after an RTL register. The
comparison on the placed database of this netlist passed (``signoff run
--only rtl`` on a configuration naming that database, 783 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 783 s

Third pass
==========

Changes from the second pass:

* The trunk ends one buffer short of the centre, where the tree's root
  buffer stands, so every sink passes one stage fewer.
* A leaf buffer more than 40 um from its branch moves to a branch of the
  same level within 40 um (24 leaves).
* The chains are stitched again after the tree, leaf by leaf: 590 of 17,698
  hops cross between leaves.
* Hold repair keeps 10 ps of margin at FF in place of 20 ps.
* Setup repair keeps 15 ps of margin at SS after the tree and after global
  routing, design repair on global routes buffers nets over 80 um, and that
  repair runs in two rounds.

The first round of repair on global routes ended at -3.3 ps, but after its
incremental route the worst path read -90.9 ps, on a buffer net of the
``verify_r_ready`` fanout with 87 ps of wire delay. The second round, on
the routes of the first, ended at +3.4 ps with no TNS.

The following table gives the stages.

=================  ==========  ==========  ============  ==================================
Stage              WNS (ps)    Hold (ps)   Area (um2)    Note
=================  ==========  ==========  ============  ==================================
Placement          -18.9                   25,619        TNS -105 ps
Clock tree         +16.3                   25,760        708 tree buffers
Hold at FF                     +6.8        26,017        2,516 hold cells (14,989 before)
Global route, 1    -90.9                                 TNS -3,176 ps
Global route, 2    +3.4                    26,382        no overflow
Detailed route                                           0 violations, 32 min
Extracted          +0.6        -6.7                      0 setup swaps needed
=================  ==========  ==========  ============  ==================================

The ECO stages then met hold at FF with 34 RVT swaps (+2.6 ps) and found no
setup swap to make. Three misses remained on the extraction, so the pass
was not finished:

.. code-block:: text

   eco: 3 slow leaves, 86 RVT flops, worst clock pin slew 81.55 ps, 19 pins above 58.5 ps
   stage_rdata[46]_reg/SI                320.00  352.53  -32.53 (VIOLATED)
   clk insertion delay, max (ps)            371.4                                <=350            FAIL

* Clock pin slew at TT: leaves 502 and 523 drive 30 sinks over 17.7 and
  13.1 fF of leaf wire with ``BUFx8`` (81.8 and 64.1 ps).
* Slew at SS: the scan flop ``fetch_r_data[456]_reg`` (``SDFHx1``) drives
  five pins over 18 fF. The global route gave 255 ps at the same pin,
  within the 20% margin, and extraction 347 ps, so the estimate was 36% low
  on this weak driver.
* Insertion delay at SS: the latest sink hangs on leaf 526, 86 um from its
  branch, with no branch of the same level within 40 um. TT (308.4 ps, skew
  79.7 ps) and FF (277.2 ps, skew 78.9 ps) met, and ``clk_ctl`` fell to
  242.0, 191.4 and 165.2 ps, against 309.8, 247.1 and 214.3 ps in the
  second pass, since the control clock's gate lies north of the trunk's
  new end.

Fourth pass
===========

The fourth pass restarted at the clock tree with three more changes: a leaf
with no branch within 40 um gets a ``BUFx12f`` of its own halfway from the
level above (57 leaves), a leaf whose sinks span more than 40 um gets
``BUFx12f`` (19 leaves), and repair on global routes keeps a 30% slew
margin. Hold repair inserted 3,304 cells (+6.5 ps), and global routing
ended at +0.77 ps with no TNS, no overflow and 26,478 um2.

On placement estimates at SS the new tree read 519.2 ps at most against
528.6 ps in the third pass, with about the same skew (144 ps). The reach
buffers load their level-five drivers with long wires (one drives 16 loads),
so the own branch helps a far leaf only where the level above is near it.
This is a weakness of the rule, found after the run started. The pass was
stopped before detailed routing, since no sign-off run could finish in the
time left.

Power grid
==========

The power grid stage's log holds no PDN-0110 message. Its only warnings are
224 PDN-0195 messages, which remove M2-to-M5 via stacks on two M5 straps in
the halos of ``u_stage`` and ``u_verify_line``. ``scripts/check_grid.tcl``
finds every strap of M4 to M9 connected on both sides (those two straps keep
179 and 195 vias below), and every ``u_dirty0`` pin stripe has 3 vias to M5.

What was not checked
====================

* No sign-off run was made on the third or fourth pass, so every sign-off
  figure in the README still comes from the second pass (run 17).
* The scan shift simulation, the reset check and the figures script were
  not run on a final database of these passes. The figures above come from
  the figures script on the third pass's routed database with the ECO
  stage's extraction.
* The release run of ``make signoff`` from a clean checkout was not made.
