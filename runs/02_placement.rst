.. ----------------------------------------------------------------------------
.. 02_placement.rst    Trial placement at 8 ways on the 300 x 200 um outline
.. ----------------------------------------------------------------------------

====================================
Run 02: Trial Placement at 8 Ways
====================================

The 8-way netlist was taken through floorplan, power grid, scan swap,
timing-driven global placement with chain stitching, design repair and
detailed placement (``make place THREADS=8``). Timing is at SS with ideal
clocks, placement parasitics, 5% derates and 30 ps of setup uncertainty.

Outline
=======

The trial outline of 240 x 160 um would have held the 16-way netlist at 77%
before scan, so the trial outline was raised to 300 x 200 um, still 3:2. At
8 ways the placed design fills 45% of it, so the outline fixed at RTL freeze
will be smaller, about 274 x 183 um for 52%.

First placement, no setup repair
================================

The first run (netlist of commit ``a0ef9a0``) placed with design repair only
and ended at WNS -392.0 ps and TNS -933,214 ps over 10,933 endpoints. Three
causes were read from the paths.

.. code-block:: text

   mc_ready (in)                       450.0 input external delay
   ... AND3x1, AOI22x1, 13 x OR3x1 ...       25-bit increment of issue_dirty_count
   issue_dirty_count[24]_reg/D        1333.8 arrival, -392.0 slack

* ``mc_ready`` fed the increments of the command and withdrawal counters in
  the same cycle. ``command_issue`` now registers the handshake first, and
  its ``idle`` waits for the pending increment.
* ``scan_en`` reached 17,700 SE pins through a buffer tree that placement had
  only begun to build (-192 ps). The flow's constraints leave ``scan_en``
  free, so both modes are timed through the clock gate. Setup repair now runs
  at placement.
* The leaf heads fed the first merge level through a 65-bit compare and the
  pop fanout (-113 ps).

Placement with setup repair
===========================

``repair_timing -setup`` was added before legalization. The run after it
(commit ``a3ff0b4``) resized 613 instances, 291 of them by Vt swap, and
cloned 60. The next run (commit ``9d12c10``) added hard blockages over the
macro halos and a ``global_connect`` after each stage that adds cells, because
``ci_check.tcl`` found 12,906 open supply pins on buffers from timing-driven
placement and ``check_floorplan.tcl`` found 1,281 cells in the keep-outs.

The following table compares the runs.

==========  ========  ===========  ============  ========  ==========  ============
Commit      Repair    WNS (ps)     TNS (ps)      Cells     SLVT        Utilization
==========  ========  ===========  ============  ========  ==========  ============
a0ef9a0     design    -392.0       -933,214      98,692    0.0%        45%
a3ff0b4     setup     -41.9        -42,601       98,548    0.2%        45%
9d12c10     setup     -44.0        -29,001       98,796    0.2%        45%
==========  ========  ===========  ============  ========  ==========  ============

The worst path of the last run inserts a scanner record into the sorter.

.. code-block:: text

   ingress_record[55]_reg/QN                  67.8
   place16613/Y (BUFx5, fanout 36)           259.1    record broadcast to 32 entries
   _167626_ .. _167715_ (AND4x1 chain)       691.6    65-bit compare of one entry
   place13627/Y (BUFx6f, fanout 18)          837.3    insert select
   place13589/Y (BUFx10, fanout 26)          926.0
   u_insertion_sorter.entry_record[1][806]_reg/D  990.6 arrival, 946.6 required
   slack                                     -44.0

The placed WNS of -44 ps is within 5% of the period. The remaining misses
are the sorter's broadcast and compare and ``scan_en`` into the control
registers (-28.6 ps on ``clk_ctl``), which the sign-off ``func`` mode holds at
0. The hand-built compare with a balanced tree and a registered copy of the
broadcast record are the next RTL changes if the tree and routing take the
margin.

Checks
======

``ci_check.tcl`` passes (constraints, macros, supplies), ``check_floorplan.tcl``
passes on the placed database (utilization 0.448, SLVT share 0.002, 16 chains
of 1,107 or 1,108 flops, N and FN macros, pin edges, M1 to M7), and
``signoff run --early`` on the global placement gives SIGNOFF PARTIAL with
lock, sdc, constrained, exceptions and placement passing. Both scripts were
seen to fail on a database with a turned macro, a broken chain and an open
supply pin.

Not run: clock tree, routing, hold at FF, and extracted timing. The picture
``place.png`` beside this record is the detailed placement of commit
``9d12c10``, drawn by ``scripts/layout_image.py``.
