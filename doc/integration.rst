.. ----------------------------------------------------------------------------
.. integration.rst    Chip integration of the dedup engine
.. ----------------------------------------------------------------------------

==========================================
dedup_engine: Integration Notes
==========================================

1. Block
========

``dedup_engine`` is a flat hard block in the ASAP7 kit, 283.50 x 189.00 um,
timed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It holds eight SRAM
macros and about 100,000 standard cells, and it is delivered as two designs.
The frozen design is the one built by the flow from the frozen RTL. The ECO
design is the frozen database after the kit update of the specification
(*dedup_engine: Batch Deduplication Sort Engine*, section 10) and has the same
outline and pins. Function, ports and registers are specified in
*dedup_engine: Ports and Registers*.

The following table lists the views of each design. They are made from the
design's final database and layout, in ``handoff/frozen`` and ``handoff/eco``
under the build folder.

=============================  ==========================  =================================================
View                           File                        Contents
=============================  ==========================  =================================================
Layout                         ``dedup_engine.gds``        final GDS, SRAMs as black boxes of the kit
Abstract                       ``dedup_engine.lef``        outline, pins and obstructions on M1 to M9
Netlist                        ``dedup_engine.v``          final netlist, with fill and taps
Netlist with supply pins       ``dedup_engine_pg.v``       the same with ``VDD`` and ``VSS`` connected
Parasitics                     ``dedup_engine_SS.spef``    extracted, one file for each of SS, TT and FF
Timing model                   ``dedup_engine_SS.lib``     one Liberty cell for each of SS, TT and FF
Constraints                    ``dedup_engine_func.sdc``   functional mode, and ``_shift.sdc`` for shift
Model constraints              ``dedup_engine_model.sdc``  the constraints the timing models were made with
=============================  ==========================  =================================================

2. Physical Interface
=====================

2.1 Outline and layers
----------------------

The die is 283.50 x 189.00 um with its origin at the south-west corner, and
the core is inset by 2.16 um on every side. Signals inside the block use M1
to M7, and M8 and M9 carry power alone. The abstract gives the block's own
shapes as obstructions on M1 to M9 and on the implant layers, not a full
blockage, so a router at the top level sees free tracks over the block. Wires
over the block are not in its extraction, so top-level signals should be kept
off M1 to M7 over the block.

2.2 Signal pins
---------------

Every signal pin is a rectangle 0.024 um wide and 0.400 um deep that touches
the die edge, centred on a routing track (0.012 um plus a multiple of
0.048 um). Pins are placed by the floorplan script in the order of the
interface description: along each edge by prefix as listed below, and within
a prefix by bus name and rising bit index. The following table gives each
edge as measured on the final database. Positions are pin centres, counted
from the west edge on the north and south edges and from the south edge on
the west and east edges.

=======  =======  =====================================  ======  ====================  ==============
Edge     Layer    Ports in order                         Pins    Span (um)             Pitch (um)
=======  =======  =====================================  ======  ====================  ==============
North    M5       ``clk``, ``rst_n``, ``ctl_rst_n``,     143     3.996 to 279.516      1.920, 1.968
                  ``ctl_phase``, ``s_axil_``, ``scan_``
West     M4       ``rec_``, ``wrn_``                     101     9.996 to 179.004      1.680, 1.728
South    M5       ``m_axi_``                             1,212   19.980 to 263.484     0.192, 0.240
East     M4       ``mc_``                                66      9.996 to 179.004      2.592, 2.640
=======  =======  =====================================  ======  ====================  ==============

The pitch alternates between its two values because each pin is snapped to
the nearest track of an even spread. The following table gives the groups
that share an edge.

=======  ===========================  ======  ====================
Edge     Group                        Pins    Span (um)
=======  ===========================  ======  ====================
North    ``clk``                      1       3.996
North    ``rst_n``                    1       5.964
North    ``ctl_rst_n``                1       7.884
North    ``ctl_phase``                1       9.804
North    ``s_axil_``                  106     11.772 to 215.484
North    ``scan_en``, ``scan_in``,    33      217.404 to 279.516
         ``scan_out``
West     ``rec_``                     67      9.996 to 121.548
West     ``wrn_``                     34      123.228 to 179.004
=======  ===========================  ======  ====================

2.3 Supply pins
---------------

The block's supply pins are its M9 straps, which run north to south over the
whole core. The following table gives them as measured on the final
database.

=======  =======  =======  ===========  ========================  ===========  ====================
Net      Layer    Straps   Width (um)   West side of the first    Pitch (um)   Extent in y (um)
=======  =======  =======  ===========  ========================  ===========  ====================
``VDD``  M9       9        1.600        13.060                    32.400       2.151 to 186.849
``VSS``  M9       9        1.600        9.460                     32.400       2.151 to 186.849
=======  =======  =======  ===========  ========================  ===========  ====================

The chip's grid must connect to every strap, because the block's IR analysis
fed the supply at all of them (section 7).

3. Clocks
=========

3.1 Clock entry and insertion delay
-----------------------------------

The block has one clock port, ``clk``, on M5 at 3.996 um from the west end of
the north edge. The chip's clock spine must reach it there. Inside, a trunk
of SLVT buffers runs east below the north edge and then south to the centre
of the sinks, where the tree begins (*dedup_engine: Batch Deduplication Sort
Engine*, section 7). Insertion delay is the latest arrival of the active edge
at a register or SRAM clock pin, counted from the ``clk`` port with the 5% late
derate, on the extracted parasitics.

The following table gives the clock figures of each design with the run that
measured them. Each value is replaced by that of the design's run of record
when it is made, and the run is then named in the last column.

============================  ======  ========  ========  ========  ======  =====================
Figure (ps)                   Design  SS        TT        FF        Target  Measured in
============================  ======  ========  ========  ========  ======  =====================
``clk`` insertion delay       frozen  334.6     271.1     239.4     350     run 70
``clk`` skew                  frozen  73.4      60.4      55.2      80      run 70
``clk_ctl`` insertion delay   frozen  243.3     186.9     157.5     420     run 70
``clk_ctl`` skew              frozen  19.3      15.5      13.7      80      run 70
``clk`` insertion delay       ECO     340.6     276.0     243.7     350     run 71
``clk`` skew                  ECO     75.6      62.2      56.7      80      run 71
``clk_ctl`` insertion delay   ECO     248.1     190.8     160.7     420     run 71
``clk_ctl`` skew              ECO     20.0      16.5      14.6      80      run 71
============================  ======  ========  ========  ========  ======  =====================

The frozen figures are those of run U (*Run 13: Clock Skew of the Frozen
Layout*), on its final layout's extraction; the ECO's are on the ECO's final
layout with the updated kit's views and extraction rules, whose higher wire
capacitance adds 4 to 6 ps. Both designs of run U are signed off (runs 70
and 71). The timing models carry the ``clk`` latency of their
own corner as clock tree path arcs, without the derate.

3.2 Control clock and ``ctl_phase``
-----------------------------------

The control clock ``clk_ctl`` is ``clk`` divided by 2 inside the block through
an integrated clock gate, so its rising edges fall on every other rising edge
of ``clk`` and no clock crosses the block boundary but ``clk``. The output
``ctl_phase`` is high in the core cycle that ends on a control clock edge. An
AXI4-Lite manager clocked by ``clk`` must drive and sample the ``s_axil_``
port only at ``clk`` edges that end a cycle with ``ctl_phase`` high
(*dedup_engine: Ports and Registers*, section 1.6). Paths between such a
manager and the ``s_axil_`` pins are therefore two ``clk`` cycles long, and
the top level must time them so. ``ctl_phase`` is low throughout a joint
reset and keeps toggling through a control reset alone. Its first cycle high
after a joint reset is given in *dedup_engine: Batch Deduplication Sort
Engine*, section 5.2.

3.3 Clock gating
----------------

Release 1.1 gates 38 register groups and SRAM clocks inside the block
(*dedup_engine: Batch Deduplication Sort Engine*, section 4.1). Each gate is
the kit ICG, with ``scan_en`` as its test enable, and stands in the clock
tree at the depth of a leaf buffer, so every figure of section 3.1 counts the
gated sinks. Nothing of the gating is visible at the ports. The only clock
pin stays ``clk``, no gated clock leaves the block, and no port changes its
timing or its function with the gates. A port register behind a gate is
timed through the gate, and the block's timing models include the gate in
its clock latency.

With ``scan_en`` high every gate passes the clock, so in ``shift`` every
register and SRAM is clocked in every cycle. In ``func`` a gated group or
SRAM is clocked only in cycles in which its enable is high, so the block's
clock power follows its activity. The power of section 7 is that of the
sustained workload.

4. Resets
=========

Both resets are active low and may be asserted and released at any time with
respect to ``clk``. Each enters a two-stage synchronizer on ``clk``, and every
register resets synchronously, so ``clk`` must run while a reset is low. The
following table gives the minimum length of each reset, from *dedup_engine:
Batch Deduplication Sort Engine*, section 5.2.

=====================  ==============  ==================================================
Reset                  Minimum low     Parts of the chip to reset with it
=====================  ==============  ==================================================
``rst_n`` alone        4 clk cycles    the memory controller's side of ``m_axi_``
``ctl_rst_n`` alone    8 clk cycles    the AXI4-Lite manager on ``s_axil_``
Both together          8 clk cycles    both of the above
=====================  ==============  ==================================================

While its domain is in reset, every ready and valid output of that domain is
low, so no port completes a transfer.

5. Port Timing
==============

Every port is registered inside the block. The port budgets are the input
and output delays of *dedup_engine: Batch Deduplication Sort Engine*,
section 8, counted from the mean clock arrival at the port registers, with a
``BUFx4_ASAP7_75t_R`` driver on every input and 10 fF on every output. The
SDC views ``dedup_engine_func.sdc`` and ``dedup_engine_shift.sdc`` hold those
budgets as the block was signed off. They were written by the timer after
reading the block's constraints on the SS parasitics, so each port delay
refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``). Both views name only objects of the netlist and read
without a warning on it.

6. Scan Interface
=================

Every functional register except the four flops of the reset synchronizers is
on one of 16 scan chains, stitched by placement. The following table lists
the scan ports, all on the north edge.

===============  =====  =====  ==========================================================
Port             Dir    Bits   Use
===============  =====  =====  ==========================================================
``scan_en``      in     1      1 shifts every chain, 0 in functional use
``scan_in``      in     16     one input for each chain
``scan_out``     out    16     one output for each chain
===============  =====  =====  ==========================================================

Each chain holds 1,106 or 1,107 flops of the frozen design (run U, *Run 13:
Clock Skew of the Frozen Layout*). Chains invert through the kit's scan flop,
which has only QN, so each chain's polarity and length must be traced from the
netlist of the design in use. Shift runs at 100 MHz in mode ``shift`` with
2.0 ns port budgets. ``scan_en`` is also the test enable of the control clock
gate, so in shift every register runs on ``clk`` undivided. The top level must
hold ``scan_en`` low in functional use.

7. Power and IR Drop
====================

The static IR-drop limit of the specification is 3% of the supply on each
rail (*dedup_engine: Batch Deduplication Sort Engine*, section 6). The
block's sign-off analysis fed the supply at every M9 strap (section 2.3) at
0.70 V and found a worst drop of 1.44%, 10.1 mV, with 57.3 mW of workload
power (run 70, *Run 13: Clock Skew of the Frozen Layout*). Drops at the levels
add, so the chip's grid must hold its own static drop up to the block's straps
to the rest of the limit, 1.56% (10.9 mV at 0.70 V), unless the limit is
shared out otherwise at the top level. The ECO design's drop is 1.46%,
10.2 mV, with 57.6 mW (run 71).

8. Timing Models
================

Each timing model is one Liberty cell ``dedup_engine`` in a library named by
its corner (``dedup_engine_SS``, ``dedup_engine_TT`` and ``dedup_engine_FF``).
It was written by the timer with only that corner's views loaded, on the
design's extracted parasitics read back from its SPEF view, with the clock
tree propagated. The following table gives what a model contains.

===========================  =================================================================
Item                         Contents
===========================  =================================================================
Clock                        ``clk``, with its minimum and maximum clock tree path
Inputs                       scalar setup and hold checks to the rising edge of ``clk``
Outputs                      clock-to-output delay and transition from the rising edge of
                             ``clk``, as tables over the load on the pin
Supply pins                  ``VDD`` and ``VSS`` as supply pins at the corner's voltage
Pins without an arc          29 constant outputs, 10 inputs that nothing reads, ``scan_en``
===========================  =================================================================

The constant outputs are ``m_axi_araddr[5:0]``, ``m_axi_awaddr[7:0]``,
``m_axi_awlen[7:0]``, ``m_axi_arlen[7:5]``, ``m_axi_arid[4:3]``,
``s_axil_bresp[0]`` and ``s_axil_rresp[0]``. The inputs that nothing reads
are ``m_axi_rid[4:3]``, ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` and
``s_axil_wdata[11:8]``.

The models leave out what the following table lists, and a top level that
times the block through them must add it where it needs it.

============================  ========================================================================
Left out                      Reason and consequence
============================  ========================================================================
Port delays, loads, derates   The timer sets them aside while it makes a model, so the arcs carry no
                              OCV derate. The top level applies its own.
Input driver                  The arcs assume an ideal input transition. With the constraints' driving
                              cell the timer counts the clock port's driver into every arc, so the
                              model constraints have none.
Control clock                 The timer places arcs only on clock ports, so ``clk_ctl`` is left out of
                              the model constraints and the ``s_axil_`` arcs refer to ``clk`` edges.
                              They hold for the two-cycle timing of section 3.2.
Scan shift                    The models are made in mode ``func`` with ``scan_en`` at 0. Shift is
                              timed on the netlist with ``dedup_engine_shift.sdc``.
SRAM corners                  The SRAM views are typical only, read at every corner. Figures that rest
                              on them, the clock tree path among them, are estimates.
Power and noise               The models hold no power, leakage or noise data.
============================  ========================================================================

9. ECO Views
============

The ECO design keeps the frozen design's outline, pins and supply straps, and
the views check holds its abstract to the frozen one. The following table
gives how its views differ.

==========================  ==================================  =============================================
Item                        Frozen design                       ECO design
==========================  ==================================  =============================================
Cells                       the kit's cells                     no ``xp33`` cell of any Vt (90 cells banned),
                                                                each swapped to an allowed drive or replaced
                                                                by an equivalent of allowed cells
Cell LEF and Liberty        the kit's own                       the updated kit's, without the banned cells
Wire capacitance            the kit's                           15% more per unit length on M2 and M3, 8% more
                                                                on M4 and M5
Parasitics                  the kit's extraction rules          the updated rules
Timing models               from the kit's Liberty              from the updated Liberty and parasitics
Outline, pins, straps       section 2                           the same
Clock and IR figures        run 70                              run 71 (section 3.1 and 7)
==========================  ==================================  =============================================

The capacitance change applies to placement estimates and to extraction
alike, so every delay of the ECO views rests on the updated values.

10. Building and Checking the Views
===================================

``make handoff`` writes the views of both designs and reads them back. It
runs ``make handoff-frozen`` on the final database, ``make handoff-eco`` on
the ECO database with the updated kit, and ``make handoff-check``. Each
design's views are rewritten when the hash of its database, layout, kit,
constraints or scripts changes.

The check reads every view back and fails on a missing or unreadable one.

* The abstract and the three timing models are read, each model must have
  exactly the abstract's signal pins, and a top level with the block as its
  only instance links on them.
* Both netlists are linked on the cells' LEF and Liberty and the SRAM views
  of their kit, with a timing view for every cell that has signal pins. The
  netlist with supply pins must tie every cell and macro to ``VDD`` and
  ``VSS``.
* Each SPEF view is read on the netlist. Every net with a load must be
  annotated, and only the 10 inputs that nothing reads are left without
  parasitics.
* Each SDC view is read on the netlist without a warning.
* The GDS is opened in KLayout, and its top cell ``dedup_engine`` must lie
  within the abstract's outline.
* The ports of the abstract and of both netlists must agree, and for the ECO
  design the abstract's outline and pins must equal the frozen design's.
