.. ----------------------------------------------------------------------------
.. 09_power_baseline.rst    Power of release 1.0 by group and phase
.. ----------------------------------------------------------------------------

==============================================
Run 09: Power Baseline of Release 1.0
==============================================

Release 1.0 (commit ``59377b0``) signs off at 90.26 mW on the sustained
workload, and release 1.1 must stay at or below 76.0 mW. In release 1.0
every register and SRAM is clocked in every cycle, and the only clock gate
is the control clock's. This run measures where that power goes before any
clock gating is added: how often each register group and each SRAM is used
in each phase of an epoch, and what each group of cells draws at sign-off.

Two own scripts were added for this:

* ``scripts/activity.py`` builds the top testbench with Verilator and a
  value-change trace, runs the power workload (``[power] workload`` of
  ``signoff/dedup_engine.toml``, with ``+period_ns=1``), and counts, for
  every register group of the RTL, the ``clk`` cycles in which the group
  takes a new value. The register groups come from Yosys (``read_slang``,
  ``proc``, ``flatten``, ``memory_collect``, ``memory_map``): every ``$dff``
  is named after the register that it holds, with array and generate
  indices stripped. The phase is read from the epoch sequencer's
  ``state_q`` (and ``last_pass_q`` for the pass states) before each rising
  edge. ``make activity`` runs it into ``build/activity/``. Since this run
  it also reports each clock gate's share of cycles with its enable or test
  enable high (``gates.tsv``), which the gating plan of the specification
  (section 4.1) quotes for the RTL of release 1.1.
* ``scripts/power_groups.py``, with ``scripts/power_groups.tcl``, splits
  sign-off's ``power/instances.tsv`` into groups of cells and into units,
  using the final database for each cell's role and for the depth of each
  clock buffer below the ``clk`` port.

Both ran on release 1.0's sources, in a worktree at ``59377b0``, with
their output under a scratch folder.

Register activity on the power workload
=======================================

The workload (``test=workload``, seed 1) sorts one epoch of 32,768
records with 8 ways in four passes, verifies the candidates of the last
pass and issues 306 commands. It was measured with:

.. code-block:: text

   python3 <main>/scripts/activity.py --root <release 1.0 worktree> --out <scratch>/activity --threads 2

The run takes 328,735 cycles, which fall into these phases:

==========  ========  ==================================================
Phase       Cycles    Sequencer states
==========  ========  ==================================================
formation   34,560    ``STATE_FORM`` to ``STATE_FORM_WRITE``
merge       99,808    planning, and the pass states with ``last_pass_q``
                      low (passes 1 to 3)
last        193,763   the pass states with ``last_pass_q`` high (pass 4,
                      detection) and the three verify states
other       604       idle, filter clear and done, reset included
==========  ========  ==================================================

The RTL holds 18,175 flop bits in 360 register groups (and one latch bit,
in the control clock's gate). A group counts as loaded in a cycle when any
of its bits changes at that edge. A load of an unchanged value is not seen,
so every share below is a lower bound on the cycles in which the group
loads. Weighted by bits, the share of flop bits in groups that load is
0.160 in formation, 0.226 in the merge passes, 0.054 in the last pass and
verify, and 0.118 over the run: on average 16,038 flop bits (88.2%) are
clocked at an edge without taking a new value.

The 25 register groups with the most such bits per cycle, bits x (1 -
share), are listed below. A group with array words or generate copies loads
when any of them does. The last column gives the bit-weighted mean share
of its own registers, which is what a gate on each word would see.

============================================  =====  =====  =====  =====  =====  =====  =====
Register group                                Bits   Form.  Merge  Last   All    Idle   Words
============================================  =====  =====  =====  =====  =====  =====  =====
``u_leaf_reader.g_way[*].slot_data``          3,072  0.000  0.457  0.080  0.186  2,501  0.008
``u_insertion_sorter.entry_record``           2,048  0.996  0.000  0.000  0.105  1,834  0.078
``u_axi_manager.w_skid``                      577    0.000  0.000  0.000  0.000  577    0.000
``u_axi_manager.w_out``                       577    0.119  0.123  0.000  0.050  548    0.050
``u_verify_unit.list_beat``                   512    0.000  0.000  0.000  0.000  512    0.000
``u_leaf_fetch.wr_data``                      512    0.000  0.123  0.021  0.050  486    0.050
``u_run_writer.w_data``                       512    0.119  0.123  0.000  0.050  486    0.050
``u_axi_manager.r_skid``                      521    0.000  0.000  0.234  0.138  449    0.138
``u_axi_manager.r_out``                       521    0.000  0.123  0.259  0.190  422    0.190
``u_run_writer.collect``                      384    0.000  0.000  0.000  0.000  384    0.000
``u_merge_tree.g_node[*].u_node.spare_item``  455    0.000  0.864  0.000  0.262  336    0.054
``u_leaf_reader.g_way[*].item_register``      520    0.000  0.986  0.169  0.399  313    0.050
``u_run_writer.pack``                         512    0.948  0.985  0.002  0.400  307    0.400
``u_merge_tree.g_node[*].u_node.out_item``    455    0.000  0.987  0.171  0.400  273    0.171
``u_verify_line.rdata``                       256    0.000  0.000  0.238  0.140  220    0.140
``u_leaf_fetch.way_beat``                     184    0.000  0.031  0.005  0.013  182    0.002
``u_verify_line.wdata_q``                     256    0.000  0.123  0.501  0.333  171    0.333
``u_leaf_reader.g_way[*].fetch_group``        160    0.000  0.012  0.000  0.004  159    0.000
``u_leaf_reader.g_way[*].word_pairs``         192    0.000  0.463  0.080  0.188  156    0.025
``u_leaf_fetch.way_group``                    136    0.000  0.012  0.000  0.004  136    0.000
``u_stage.rdata``                             128    0.000  0.000  0.000  0.000  128    0.000
``u_dirty_filter.pending_page``               128    0.007  0.000  0.000  0.001  128    0.000
``u_dirty1.rdata``                            128    0.004  0.000  0.003  0.002  128    0.002
``u_dirty0.rdata``                            128    0.004  0.000  0.003  0.002  128    0.002
``u_dirty1.wdata_q``                          128    0.007  0.000  0.003  0.002  128    0.002
============================================  =====  =====  =====  =====  =====  =====  =====

By unit, weighted by bits, the shares are:

========================  =====  =========  =====  =====  =====
Unit                      Bits   Formation  Merge  Last   All
========================  =====  =========  =====  =====  =====
``u_leaf_reader``         4,576  0.000      0.486  0.085  0.198
``u_axi_manager``         2,586  0.027      0.054  0.100  0.079
``u_insertion_sorter``    2,119  0.981      0.000  0.000  0.103
``u_run_writer``          1,639  0.350      0.364  0.001  0.148
``u_leaf_fetch``          1,327  0.000      0.065  0.011  0.026
``u_merge_tree``          924    0.000      0.918  0.084  0.328
``u_verify_unit``         893    0.000      0.000  0.011  0.006
``u_epoch_sequencer``     590    0.040      0.000  0.000  0.004
``u_verify_line``         521    0.000      0.060  0.369  0.236
``u_dirty_filter``        344    0.031      0.023  0.024  0.024
``u_dirty0``              267    0.006      0.000  0.003  0.002
``u_dirty1``              267    0.006      0.000  0.003  0.002
``u_leaf_bank0``          267    0.000      0.130  0.023  0.053
``u_leaf_bank1``          267    0.000      0.130  0.023  0.053
``u_leaf_bank2``          267    0.000      0.131  0.023  0.053
``u_leaf_bank3``          267    0.000      0.130  0.023  0.053
``u_stage``               267    0.114      0.118  0.000  0.048
``u_duplicate_detector``  223    0.000      0.000  0.049  0.029
``u_control_regs``        208    0.001      0.001  0.001  0.001
``u_record_ingress``      134    0.906      0.000  0.000  0.095
``u_command_issue``       117    0.000      0.000  0.001  0.001
``u_notify_ingress``      100    0.007      0.000  0.000  0.001
``u_core_reset_sync``     2      0.000      0.000  0.000  0.000
``u_ctl_reset_sync``      2      0.000      0.000  0.000  0.000
``u_clock_divider``       1      1.000      1.000  1.000  1.000
========================  =====  =========  =====  =====  =====

The SRAM macros' chip enables (``ce_in``) are high in these shares of the
cycles of each phase:

=========================  ===================  =========  =====  =====  =====  =====
Macro                      Cell                 Formation  Merge  Last   Other  All
=========================  ===================  =========  =====  =====  =====  =====
``u_dirty0.u_macro``       ``fakeram_256x128``  0.015      0.000  0.003  0.424  0.004
``u_dirty1.u_macro``       ``fakeram_256x128``  0.015      0.000  0.003  0.424  0.004
``u_leaf_bank0.u_macro``   ``fakeram_256x128``  0.000      0.246  0.042  0.000  0.100
``u_leaf_bank1.u_macro``   ``fakeram_256x128``  0.000      0.246  0.042  0.000  0.100
``u_leaf_bank2.u_macro``   ``fakeram_256x128``  0.000      0.246  0.042  0.000  0.100
``u_leaf_bank3.u_macro``   ``fakeram_256x128``  0.000      0.246  0.042  0.000  0.100
``u_stage.u_macro``        ``fakeram_256x128``  0.000      0.000  0.000  0.000  0.000
``u_verify_line.u_macro``  ``fakeram7_64x256``  0.000      0.000  0.476  0.000  0.280
=========================  ===================  =========  =====  =====  =====  =====

Each phase idles most of the design. The sorter's array loads only in
formation, and the merge tree and the leaf slots only in the merge passes
and pass 4. The leaf banks are enabled in a quarter of the merge cycles,
the verify line in half of the last phase, and the stage buffer never in
this workload, yet every macro is clocked in every cycle.

Power by group
==============

The final database of release 1.0 was rebuilt with ``make gds THREADS=8``
from an empty build folder in the worktree, and sign-off's power check
was run on it alone. It gave release 1.0's recorded figure:

.. code-block:: text

   signoff run signoff/dedup_engine.toml --only power -j 2 --out <scratch>/power_rel10

   PASS  power        3 of 3 items passed, 714 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=90.255

``scripts/power_groups.py`` then split its ``power/instances.tsv``:

.. code-block:: text

   python3 <main>/scripts/power_groups.py <scratch>/power_rel10 --root . \
     --db build/final/dedup_engine.odb --out <scratch>/power_groups

Each instance is put in one group. Flops are the registers that OpenSTA's
``all_registers`` finds. Clock buffers are grouped by their depth below the
``clk`` port, found by a walk of the database from the port through every
cell that is not a register or a macro. The trunk buffers are levels 1 and
2, the control clock's gate is at level 5, and the leaf and SRAM clock
buffers are at level 10. Hold cells are the ``hold<N>`` cells that
``repair_timing -hold`` inserts in the hold, port hold and delay sessions.
Leakage is listed once for all cells. The declared SRAM power of
``power.macro_mw`` (4.0 mW for each ``fakeram_256x128``, 2.0 mW for the
``fakeram7_64x256``) is added as sign-off adds it. The script fails when the
groups and the table's ``total_w`` column differ by more than 0.1 mW, or
when the table plus the declared power differs from sign-off's
``power_mw`` by as much. Powers are in mW, and shares are of the sign-off
total:

==============================  =======  ========  =========  =======  ======
Group                           Cells    Internal  Switching  Dynamic  Share
==============================  =======  ========  =========  =======  ======
flops                           17,702   21.795    0.364      22.159   24.6%
clock buffers, level 1          1        0.009     0.007      0.017    0.0%
clock buffers, level 2          1        0.011     0.009      0.020    0.0%
clock buffers, level 3          2        0.020     0.003      0.023    0.0%
clock buffers, level 4          2        0.013     0.012      0.025    0.0%
clock buffers, level 5          2        0.014     0.013      0.027    0.0%
clock buffers, level 6          5        0.033     0.029      0.063    0.1%
clock buffers, level 7          10       0.065     0.078      0.143    0.2%
clock buffers, level 8          40       0.263     0.221      0.484    0.5%
clock buffers, level 9          72       0.518     0.616      1.133    1.3%
clock buffers, level 10         602      2.877     5.944      8.821    9.8%
clock gates                     1        0.001     0.001      0.002    0.0%
SRAM ``u_dirty0.u_macro``       1        2.690     0.021      2.711    3.0%
SRAM ``u_dirty1.u_macro``       1        2.690     0.024      2.714    3.0%
SRAM ``u_leaf_bank0.u_macro``   1        2.691     0.108      2.800    3.1%
SRAM ``u_leaf_bank1.u_macro``   1        2.692     0.096      2.788    3.1%
SRAM ``u_leaf_bank2.u_macro``   1        2.692     0.087      2.779    3.1%
SRAM ``u_leaf_bank3.u_macro``   1        2.691     0.092      2.784    3.1%
SRAM ``u_stage.u_macro``        1        2.690     0.041      2.731    3.0%
SRAM ``u_verify_line.u_macro``  1        2.690     0.102      2.792    3.1%
combinational                   80,543   1.481     2.352      3.833    4.2%
hold cells                      3,845    0.073     0.127      0.200    0.2%
taps and fill                   722,845  0.000     0.000      0.000    0.0%
leakage, all cells                                            1.206    1.3%
``instances.tsv`` total         825,681  48.701    10.348     60.255   66.8%
declared SRAM power             8                             30.000   33.2%
sign-off total                                                90.255   100.0%
==============================  =======  ========  =========  =======  ======

The table gives each instance's internal, switching and leakage power only,
so the flops' clock pins and data cannot be told apart. Their 21.80 mW of
internal power holds the clock pin's energy and the data-dependent part,
and their 0.36 mW of switching power is that of the Q nets.

The SRAM figures rest on the kit's abstract SRAM Liberty and on the
declared ``power.macro_mw``, not on a characterized macro. By that Liberty
each macro draws 2.69 mW of internal power whether it is enabled or not
(``u_stage.u_macro``, never enabled in this workload, draws 2.690 mW), and
0.13 mW of leakage. With the declared 30.0 mW, the eight SRAMs account
for 53.13 mW of the 90.26 mW, the flops for 22.16 mW and the clock tree for
10.76 mW. The declared power is added whatever
the macros do, so the 14.26 mW that release 1.1 must save against its
76.0 mW goal has to come out of the table's 60.26 mW.

By unit, a register or macro belongs to the unit that its name begins
with, and a flop that synthesis named after a top-level net (such as
``bank_rdata[80]_reg``) to the unit of the RTL register behind that net.
Synthesis and the flow leave most other cells unnamed, so each data-path
cell is given the unit of the nearest named cell in its fan-out (82,665
cells, 4.09 mW). (none) holds the clock tree and the cells that feed no
named cell, and (top level) the 64 flops of ``sorter_record``, whose RTL
register (the sorter's first entry) the alias does not reach. Dynamic
power is given by group, with each unit's leakage and declared power:

========================  =====  ======  =====  =====  =====  =======  ========  ======
Unit                      Flops  Clock   SRAMs  Comb.  Hold   Leakage  Declared  Total
========================  =====  ======  =====  =====  =====  =======  ========  ======
(none)                    0.000  10.756  0.000  0.056  0.000  0.022    0.000     10.834
``u_leaf_bank2``          0.327  0.000   2.779  0.087  0.004  0.130    4.000     7.327
``u_leaf_bank3``          0.328  0.000   2.784  0.078  0.005  0.130    4.000     7.325
``u_leaf_bank1``          0.328  0.000   2.788  0.068  0.006  0.130    4.000     7.320
``u_leaf_bank0``          0.331  0.000   2.800  0.048  0.005  0.130    4.000     7.313
``u_stage``               0.331  0.000   2.731  0.015  0.002  0.131    4.000     7.210
``u_dirty0``              0.336  0.000   2.711  0.001  0.000  0.131    4.000     7.178
``u_dirty1``              0.333  0.000   2.714  0.001  0.000  0.131    4.000     7.178
``u_verify_line``         0.733  0.000   2.792  0.640  0.090  0.134    2.000     6.388
``u_leaf_reader``         5.508  0.000   0.000  0.510  0.000  0.035    0.000     6.053
``u_axi_manager``         3.781  0.000   0.000  0.789  0.083  0.019    0.000     4.672
``u_insertion_sorter``    2.732  0.000   0.000  0.423  0.000  0.027    0.000     3.182
``u_leaf_fetch``          1.519  0.000   0.000  0.283  0.000  0.012    0.000     1.813
``u_merge_tree``          1.220  0.000   0.000  0.400  0.000  0.009    0.000     1.629
``u_run_writer``          1.236  0.000   0.000  0.154  0.000  0.006    0.000     1.395
``u_verify_unit``         0.953  0.000   0.000  0.138  0.000  0.007    0.000     1.097
``u_epoch_sequencer``     0.815  0.000   0.000  0.018  0.000  0.005    0.000     0.838
``u_dirty_filter``        0.435  0.000   0.000  0.004  0.000  0.003    0.000     0.441
``u_record_ingress``      0.177  0.000   0.000  0.069  0.004  0.009    0.000     0.260
``u_duplicate_detector``  0.241  0.000   0.000  0.008  0.000  0.001    0.000     0.250
``u_command_issue``       0.143  0.000   0.000  0.002  0.000  0.001    0.000     0.145
``u_control_regs``        0.130  0.000   0.000  0.009  0.000  0.002    0.000     0.141
``u_notify_ingress``      0.126  0.000   0.000  0.001  0.000  0.002    0.000     0.129
(top level)               0.088  0.000   0.000  0.030  0.000  0.001    0.000     0.119
``u_clock_gate``          0.000  0.002   0.000  0.005  0.000  0.000    0.000     0.007
``u_clock_divider``       0.004  0.000   0.000  0.000  0.000  0.000    0.000     0.004
``u_core_reset_sync``     0.003  0.000   0.000  0.000  0.000  0.000    0.000     0.003
``u_ctl_reset_sync``      0.002  0.000   0.000  0.000  0.000  0.000    0.000     0.002
========================  =====  ======  =====  =====  =====  =======  ========  ======

What was not run or stays weak
==============================

* Activity is that of the RTL. The final database holds 17,702 flops
  against the RTL's 18,175 flop bits, so some of the RTL's registers have
  no cells.
* A share counts value changes, so a register that reloads its own value
  counts as idle. A clock gate saves the clock pin's energy in exactly
  those cycles, and the data-dependent part only when the value would
  change.
* Power comes from a simulation without cell delays, so glitch power is
  left out, and the flops' clock pin and data power cannot be separated
  from the table.
* The SRAM shares say when a macro is enabled. The energy of an access and
  of an idle clock edge rests on the kit's abstract SRAM Liberty and on
  the declared ``power.macro_mw``, not on a characterized macro.
* ``scripts/activity.py`` was shown to fail on a trace cut inside a line
  (the first 700,000,000 bytes: an unreadable value line), on a trace cut
  at a line (the first 9,000,000 lines: the trace stops at 75,805 ns of the
  run's 328,735 ns), on a bench log without ``BENCH PASS``, and on traces
  whose header lost ``state_q`` or one register.
* ``scripts/power_groups.py`` was shown to fail on the table cut inside a
  line (four fields), on one row whose total is 0.2 mW off its parts (the
  groups give 60.255 mW, the column 60.455 mW), on a ``report.json`` whose
  ``power_mw`` was raised by 0.5 mW, and on a missing database.
