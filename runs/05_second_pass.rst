.. ----------------------------------------------------------------------------
.. 05_second_pass.rst    Second pass to GDS with the sign-off fixes
.. ----------------------------------------------------------------------------

=====================================
Run 05: Second Pass to GDS
=====================================

The frozen netlist was taken through every stage again on the fixed outline,
with the fixes that the first sign-off run called for, and the whole
sign-off ran on the result. Synthesis to detailed routing ran at 8 threads
from commit ``7c540a4``, the ECO and the final stages from commit ``7a778fd``
at 4 threads. Timing in the stage reports is at SS for setup and at FF for
hold, and the ECO's own figures are on the flow's extraction of the routed
database, which gave the same worst setup, hold and clock slew as sign-off's
to within 0.01 ps in run 16.

Changes from the first pass
===========================

* Each SRAM gets a leaf buffer of its own (``BUFx12f``, SLVT) beside its
  clock pin, fed from the net of the nearest register leaf. In the first pass
  the 25 fF SRAM pins hung on register leaves slowed those leaves past the
  60 ps clock slew limit at TT.
* The hold margin at FF is 20 ps in place of 8 ps, since the first pass lost
  17 ps of hold between placement estimates and extraction.
* Design repair keeps 20% slew and capacitance margin.
* The global router loses the trunk's non-default rule while it routes, and
  the rule goes back on with the trunk's own guides. The router refunds a
  ripped-up net with such a rule at a different cost than it charged, which
  stopped the incremental route after repair in the first pass's second try:

  .. code-block:: text

     [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
     (190, 195) usage=65535 limit=3400

* The final stage writes the database, and the DEF, netlists and parasitics
  come from it in a session of their own. The first pass's final stage
  crashed in ``read_sdc`` after the port renames, because the timer kept the
  old ports.

Stages
======

The following table gives each stage's own report.

=================  ==========  ==========  ============  ==============================
Stage              WNS (ps)    Hold (ps)   Area (um2)    Note
=================  ==========  ==========  ============  ==============================
Placement          -13.2                   26,086        TNS -174 ps
Clock tree         +1.4                    26,222        691 tree buffers, 8 SRAM leaves
Hold at FF                     +7.7        27,752        14,989 hold cells
Global route       -8.4                    27,771        TNS -286 ps, no overflow
Detailed route                                           0 violations, 41 min
ECO, extracted     +0.5        +0.3                      85 swaps, no new wire
=================  ==========  ==========  ============  ==============================

Hold repair with the wider margin inserted 14,989 cells, against 3,866 in the
first pass, and still stopped 12 ps short of its margin on the scan inputs
of the leaf SRAM banks (RSZ-0064). The area after hold is 54% of the core,
at the top of the outline's band.

The first ECO database
======================

The first sign-off run of this pass (on the ECO database of commit
``7c540a4``) failed LVS with 60 open nets, and DRC with 29,260 V1
enclosure and 3,546 corner spacing markers on M2 and M3. Both came from
the ECO stage, which had written the database of its repair session. The
repair's router callbacks had dropped the wires of every net on its 21
swapped cells, and extraction had dropped all 189,993 of the router's
patches, which give the short M2 via pads their minimum area. The ECO now
finds its swaps in those sessions and applies them to the routed database as
read (``flow/eco_apply.tcl``), and fails if any net has lost its wires.

The same run showed what else was left.

.. code-block:: text

   fail hold/func/FF: -0.014976 ns, bank_wdata[335]_reg/QN to
        u_leaf_bank2.wdata_q[58]_reg/SI; 15 of 36669 endpoints miss
   fail slew/func/SS: 6 pins over; worst _099075_/B 0.3863 ns (at most 0.32)

The hold misses are scan paths into the leaf SRAM banks whose capture leaf
(``clkbuf_leaf_516``) sits at the far end of a 68 um net from its parent
buffer and arrives 50 ps after the launch. The slew misses are one net
driven by the scan flop ``fetch_r_data[478]_reg`` (``SDFHx1``). Both were
taken up by the ECO without new routing.

ECO
===

Every ECO move keeps the cell's layout, so that the routed wires stay as
they are. LVT, SLVT and RVT twins differ only in the implant.

* Setup at SS: ``repair_timing`` restricted to Vt swaps, as in the first
  pass.
* Slew at SS: drivers of pins over the limit get their SLVT twin.
* Hold at FF: on every path within 5 ps of a miss, the LVT delay cells, the
  buffers that drive only that path and, where a path has neither, the
  launch flop get their RVT twins (``flow/eco_hold.tcl``).
* A check session holds all swaps to setup at SS (``flow/eco_check.tcl``).

The following table gives the ECO's sessions on the routed database.

=====================  ==========  ===========================  ==============================
Session                Corner      Before                       After
=====================  ==========  ===========================  ==============================
Setup and slew         SS          WNS -36.7 ps, 6 slew pins    WNS +0.5 ps, 5 slew pins
Clock pin slew         TT          60.5 ps                      59.95 ps
Hold                   FF          -15.2 ps                     +0.3 ps
Check                  SS                                       WNS +0.5 ps
=====================  ==========  ===========================  ==============================

The swaps were 21 LVT to SLVT for setup, 2 scan flops to SLVT for slew, 26
flops of the slow control-clock leaf to RVT, and 20 ``HB4xp67`` delay cells
and 16 scan flops to RVT for hold. The slew net kept 5 pins over the limit
(worst 336 ps), since its driver's SLVT twin is the strongest cell of its
layout. The final stage then needed the RVT fillers, which it had lacked
(DPL-0050).

Sign-off
========

The whole run after the ECO (``signoff run --record``, 39 minutes on 10
jobs, commit ``9617cfe``) ended in SIGNOFF OPEN: 26 checks passed, and the
two that failed stand in the open items.

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst _099075_/B 0.3357 ns (at most 0.32)
   fail registers: 5374 of 15976 registers' next states differ from the RTL:
        u_insertion_sorter.entry_record[1][0], ...
   SIGNOFF OPEN dedup_engine (not signed off): 26 passed; open: rtl, electrical

The RTL comparison pairs registers by name. Synthesis merges register
arrays into words and names their flops after the words, and it merges the
sorter's 32 entries into two words where the RTL's own reading keeps them
apart. The flop named ``entry_record[1][0]`` is so compared with a different
register of the RTL, and 2,302 registers of the RTL and 2,027 of the netlist
find no partner at all. The final netlist is proved equal to the
synthesized one and passes every bench run from random starts, so the fault
lies in the names. Reading the RTL by module in synthesis gave the same
names in the whole design and was taken back.

The following table compares the two sign-off runs of this pass with the
first pass.

==============================  ===============  ===============  ===============
Figure                          First pass       Before the ECO   After the ECO
==============================  ===============  ===============  ===============
Verdict                         FAIL             FAIL             OPEN
Setup slack, SS (ps)            -35.3            +0.47            +0.47
Hold slack, FF (ps)             -9.3             -15.2            +0.27
Pins over the slew limit        78 to 89         6                5
Clock pin slew, TT (ps)         107.9            60.49            59.95
Static IR drop (%)              not run          1.89             1.89
Power, workload (mW)            not run          89.9             89.9
Cell area (um2)                 15,061           16,168           16,168
Wire length (um)                858,224          868,186          868,186
Router violations, DRC          0, 0             0, 0             0, 0
==============================  ===============  ===============  ===============

The run before the ECO took the repaired ECO stage with its setup swaps
alone. ``runs/signoff.csv`` holds the final run's figures.

Own checks
==========

The project's scripts ran on the final database.

* Scan shift: all 16 chains of 1,107 or 1,108 flops shift, with 17,717 scan
  flops and the 4 synchronizer flops left out. With one chain broken on
  purpose (``--break-chain``) the check fails.
* Reset check: pass.
* Figures (``make figures``) at SS, TT and FF. Insertion delay of ``clk`` at
  SS is 371.3 ps, over its 350 ps target. Every other figure passes.

================================  ==========  ==========  ==========  =========
Figure                            SS          TT          FF          Target
================================  ==========  ==========  ==========  =========
``clk`` insertion delay (ps)      371.3       303.9       269.6       350
``clk`` skew (ps)                 77.7        71.2        68.6        80
``clk_ctl`` insertion delay (ps)  309.8       247.1       214.3       420
``clk_ctl`` skew (ps)             31.3        27.1        24.9        80
================================  ==========  ==========  ==========  =========

The latest ``clk`` sinks are the leaf SRAM banks' scan flops behind
``clkbuf_leaf_516``, the same leaf that gave the hold misses.

.. code-block:: text

   8   36.55   21.12  230.75 ^ clkbuf_6_37__f_clk_tap_regs/Y (BUFx12f_ASAP7_75t_SL)
  30   16.72   86.23  316.98 ^ clkbuf_leaf_516_clk_tap_regs/Y (BUFx8_ASAP7_75t_SL)

The tree builder placed that leaf's parent buffer at x = 193 um and the leaf
at x = 125 um, so the leaf's input sits at the end of a 68 um wire. The tree
must be built again with a smaller reach for such nets, and the design routed
again, which this pass did not do. The figures script first read no timing
view for the RVT flops and left 42 of them out of the clock network unseen.
It now reads them and stops on any cell without a view.

Open
====

* ``clk`` insertion delay at SS, 371.3 ps against 350 ps, from the tree.
* Slew at SS on 5 pins of the net from ``fetch_r_data[478]_reg``, which
  needs a buffer and a new route.
* The RTL comparison's pairing of merged register arrays.
* Hold repair took 14,989 delay cells, and the area after routing is 53.9% of
  the core. A tree without the long leaf net should need fewer.
