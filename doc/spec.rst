.. ----------------------------------------------------------------------------
.. spec.rst    Datasheet of the batch deduplication sort engine
.. ----------------------------------------------------------------------------

==============================================
dedup_engine: Batch Deduplication Sort Engine
==============================================

1. Overview
===========

The engine finds pages with equal content in a CXL memory expander once per
scan epoch and asks the memory controller to merge them. The page scanner
streams one 64-bit record per cycle, holding a 40-bit fingerprint in bits
63:24 and a 24-bit page index in bits 23:0. The engine sorts the records of an
epoch in DRAM, groups equal fingerprints into candidate pairs, reads both
pages of every pair and compares them, and sends a merge command only when the
two pages are equal and neither was written during the epoch.

The block is one flat level, ``dedup_engine``, in the ASAP7 kit. It runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and holds eight single-port
SRAM macros. Configuration and status use an AXI4-Lite subordinate port at
half the core clock. Ports and registers are specified in the interface
description, *dedup_engine: Ports and Registers*.

The following table gives the main figures.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Core clock ``clk``              1.0 GHz (1,000 ps), functional mode ``func``
Control clock ``clk_ctl``       500 MHz, ``clk`` divided by 2 inside the block
Scan shift                      100 MHz, mode ``shift``, 16 chains
Records per epoch               0 to 16,777,216 (2^24)
Record                          64 bits, ordered as an unsigned number
Merge ways ``MERGE_WAYS``       8
Sorted run after formation      32 records
Sustained merge rate            at least 0.9 records per cycle in every pass
Write notification bound        6 cycles from acceptance to blocking
Memories                        seven 256x128 and one 64x256 SRAM
==============================  ==============================================

2. Function
===========

2.1 Record order
----------------

Records are compared as 64-bit unsigned numbers, fingerprint first and page
index second. Every run therefore has one defined order, and records with equal
fingerprints from different runs interleave by page index. Page indices are
unique within an epoch, so no two records of an epoch are equal.

2.2 Epoch phases
----------------

An epoch is started by writing START and runs through the phases below. The
phase number is visible in the STATUS register.

=====  ===============  ==================  ======================  =================================================
Phase  Name             Source              Sink                    Ends when
=====  ===============  ==================  ======================  =================================================
0      idle             none                none                    START is written
1      clear            none                dirty filter arrays     256 cycles have cleared both arrays
2      formation        ``rec_`` stream     run buffer A            the last record is written and its B response is in
3      merge pass       run buffer A or B   the other run buffer    every group is merged and the last B response is in
4      last pass        run buffer A or B   candidate list          every run is read and the last B response is in
5      verify           candidate list      ``mc_`` port            the last candidate pair is settled
6      done             none                none                    START is written
=====  ===============  ==================  ======================  =================================================

Run formation accepts records until a record with ``rec_last`` is accepted or
END_SCAN is written, whichever comes first. An epoch with no records goes from
formation straight to done. Because AXI4 does not order a read after a write,
no phase reads DRAM that it or the previous phase wrote before the matching B
response has returned. Every phase therefore ends only when the number of B
responses equals the number of write bursts issued.

A START written while the engine is busy (phases 1 to 5) is ignored. END_SCAN
outside formation is ignored. A write with both bits set takes START only.

2.3 Run formation
-----------------

The insertion sorter holds 32 entries of 65 bits, a run tag and a record. Each
cycle it can insert one record and emit one. Entries of the run that is
draining carry one tag value and sort ahead of the run that is filling, so a
new run fills while the old one drains and the stream keeps its rate of one
record per cycle. A run closes after 32 records, or earlier on the last record
of the epoch. The run writer packs eight records into each 512-bit beat and
writes the runs one after another from the base of run buffer A.

2.4 Merge passes
----------------

Let N be the number of records of the epoch and R the number of runs at the
start of a pass. Run formation gives R = ceil(N / 32) runs of L = 32 records.
A pass merges each group of ``MERGE_WAYS`` consecutive runs into one run, so a
pass leaves ceil(R / 8) runs of 8L records. The last pass is the pass that
starts with at most 8 runs. It writes candidate pairs instead of a run. The
number of passes, the last pass included, is therefore 0 for N = 0, 1 for
N up to 256, 2 up to 2,048, and one more for each further factor of 8.

Run r of a pass lies at ``src_base + 8 * r * L`` bytes. All runs but the last
run of a pass are full, so the output of a pass is written as one contiguous
stream from the base of the other run buffer. Way w of group g reads run
``8 * g + w``. A way with no run in a short last group presents an
end-of-run item at once.

Each way owns a ring of 32 lines in the leaf banks, and each beat of a run
read fills one line. A way may request a burst only when it has a run left and
at least 4 free lines. The lines of a burst are reserved when it is requested
and become free again as the way's head queue reads them out of the banks. Run reads are granted round
robin. After a read for way w, the next read goes to the first way in the
order w + 1, ..., 7, 0, ..., w that may request a burst when the choice is
made. A read is chosen no earlier than the cycle after the AR transfer of the
fifth read before it, so up to five chosen reads wait in order while ARREADY
is low. Each pass starts the
order at way 0 with all rings free, so the first reads of a pass are for ways
0, 1, 2 and onward, one for each way with a run, before any way reads a second
time.

The merge tree has 7 merge nodes in three levels. Every node compares the two
items at the heads of its children, moves the smaller into its own two-entry
output buffer and pops that child in the same cycle. Each head is a register,
and a node moves an item only while its registered occupancy is below two, so
no ready signal crosses more than one level in a cycle.

2.5 End-of-run rule
-------------------

Each way ends its run with an end-of-run item, which compares above every
record. A node passes a record ahead of an end-of-run item. A node moves an
end-of-run item only when both of its heads hold one, and then pops both and
writes one. The runs of one group therefore leave the root together, followed
by a single end-of-run item, and the next group follows without a bubble.
Without this rule a node that has seen one run end would pass records of the
next group ahead of the other run's tail.

2.6 Duplicate detection
-----------------------

On the last pass the duplicate detector reads the root stream. For each set
of adjacent records with an equal fingerprint, with pages p1 < p2 < ... < pk
in sorted order, it writes the pairs (p1, p2), (p1, p3) up to (p1, pk) to the
candidate list. A pair is 64 bits, the first page in bits 63:32 and the other
page in bits 31:0, each zero-extended from 24 bits. Pair k lies at
``cand_base + 8 * k``.

2.7 Verify
----------

The verify unit reads the candidate list one beat (eight pairs) at a time.
For each pair it reads half of the first page (32 beats, 2 KiB) into the
verify line buffer, then the same half of the other page, and compares each
64-byte beat with the two buffer words that hold it. Half 1 is read only when
half 0 matched and no error response came back. Every beat of an issued
burst is received. The reads of the first and the other page of one half are
issued back to back under one ID, so the other page's half is read even when
the first page's half returned an error. An error response on a candidate list
beat settles each pair of the beat as a read error, and their pages are not
read. The pair is then settled by the first of the following that applies.

* A read error, when any beat read for the pair had RRESP other than OKAY.
  The pair is counted in READ_ERRORS and no command leaves, because data
  returned with an error proves nothing.
* A mismatch, when any compared beat differed. It is counted in MISMATCHES.
* Otherwise the pair goes to the dirty filter lookup, and then either to the
  command port or, when a page is dirty, to DIRTY_SKIPS.

2.8 Dirty page rule
-------------------

A write notification carries a 32-bit page index. The dirty filter holds two
bit arrays of 32,768 bits, one per hash, in ``u_dirty0`` and ``u_dirty1``.
The hashes of a page p are

.. code-block:: text

   h0(p) = p[14:0] ^ p[29:15] ^ {13'b0, p[31:30]}
   h1(p) = {p[6:0], p[14:7]} ^ p[31:17] ^ {p[16:15], 13'b0}

Hash k selects word ``hk[14:7]`` and bit ``hk[6:0]`` of array k. Each
notification sets both bits. A page is dirty when both of its bits are set,
so the filter can call a clean page dirty but never the reverse. Both arrays
are cleared in the clear phase at the start of every epoch. Notifications are
accepted in every phase but clear, so none is lost during the sweep and none
from an earlier epoch survives it.

A pair is dropped as dirty when either page is dirty in the arrays, equals a
notification that was accepted but not yet written into the arrays when the
lookup read them, or equals a notification accepted after that lookup read and
before the command transfers. A notification accepted at edge t withdraws a
command for its page from ``mc_`` by edge t + 3 at the latest. This meets the
requirement that no command for the page transfers more than 6 cycles after
acceptance, with 3 cycles to spare, and holds however long ``mc_ready`` stays
low. A command that is withdrawn is counted in DIRTY_SKIPS.

2.9 Merge commands
------------------

A merge command is 64 bits: the page to keep in bits 63:32 and the page to
merge into it in bits 31:0. Commands leave in candidate order. ``mc_valid``
can fall before ``mc_ready`` when a notification withdraws the command, so the
receiver acts only on data sampled at an edge where both are high.

3. Architecture
===============

3.1 Units
---------

Each unit is one module. The cell counts are those of the first synthesis.

========================  ====================================================
Unit                      Function
========================  ====================================================
``record_ingress``        registered skid buffer on the ``rec_`` port
``notify_ingress``        registered skid buffer on the ``wrn_`` port
``insertion_sorter``      32 sorted entries, one insert and one emit per cycle
``run_writer``            beat packing, AW and W issue, write staging, B count
``leaf_fetch``            AR bursts per way, R beats into the leaf banks
``leaf_reader``           per way a head queue of three 128-bit words
``merge_node``            compare, pop and two-entry output buffer
``merge_tree``            7 nodes in a binary tree
``duplicate_detector``    candidate pairs from equal fingerprints
``verify_unit``           page reads and 64-byte compares
``dirty_filter``          two hashes, read-modify-write, in-flight match
``command_issue``         ``mc_`` output register and final dirty check
``axi_manager``           registered AR, AW, W, R and B channels, R steering
``epoch_sequencer``       phases, pass arithmetic, settings copies, counters
``control_regs``          AXI4-Lite subordinate and register file
``clock_divider``         control clock phase and gate enable
``clock_gate``            wrapper of the kit's integrated clock gate
``reset_sync``            two-stage reset synchronizer
``sram_256x128``          wrapper of ``fakeram_256x128``
``sram_64x256``           wrapper of ``fakeram7_64x256``
========================  ====================================================

3.2 Memories
------------

All eight macros are single-port SRAMs with one read or write per cycle and
no write mask. Each wrapper registers the request and the read data, so a read
issued in cycle c returns data in cycle c + 3, held until the next read
returns. The macro's clock-to-output of 218 ps (typical view) never meets
logic in the same cycle.

=================================  ==================  ================  =======================================
Instance                           Macro               Size (um)         Use
=================================  ==================  ================  =======================================
``u_leaf_bank0`` .. ``3``          fakeram_256x128     16.72 x 84.0      way rings, word b of each line in bank b
``u_stage``                        fakeram_256x128     16.72 x 84.0      W staging under write back-pressure
``u_dirty0``, ``u_dirty1``         fakeram_256x128     16.72 x 84.0      one filter array per hash
``u_verify_line``                  fakeram7_64x256     33.25 x 46.8      half of the first page of a pair
=================================  ==================  ================  =======================================

The Liberty views of these macros are typical-only. Their timing is an
estimate and carries a 10% derate at every corner. The kit ships no
simulation model for ``fakeram7_64x256``, so the project has its own.

3.3 Sizes and margins
---------------------

Leaf rings. The four banks hold 4 x 256 x 2 = 2,048 records, so each of the
8 ways owns 256 records, 32 lines of 64 bytes. A way that feeds the tree alone
consumes a line every 8 cycles. With the first beat 80 cycles after AR and
bursts of 4 beats, it needs 80 + 4 x 4 = 96 records in flight, which leaves
160 records of margin (32 at 16 ways). At 32 ways a way would own 64 records
and drain alone at no more than 32 / 84 = 0.38 records per cycle.

Bank ports. Each bank gives one 128-bit word (two records) per cycle, so four
banks can feed 8 records per cycle against a demand of one. An R beat takes
all four banks for a cycle, one cycle per 8 records fetched.

Staging. ``u_stage`` holds 64 beats. At one beat every 8 cycles it absorbs
512 cycles of W stall before the tree must stop.

Dirty filter. With n notifications in an epoch a clean page reads dirty with
probability (1 - exp(-n / 32768))^2, 0.09% at n = 1,000 and 2.0% at
n = 5,000.

Size. The plan estimated 40,000 cells at 16 ways before buffering. The
first synthesis gave 139,267 cells (23,315 flip-flops) at 16 ways and 100,248
cells (17,623 flip-flops) at 8 ways, both before scan and repair. The leaf
head queues, the sorter's 32 entries and the registered SRAM and AXI ports
hold most of the flip-flops, and each flip-flop brings about four gates of
select and compare logic. ``MERGE_WAYS`` is set to 8, the count nearer to the
planned 50,000 cells, and the planned size is corrected to 100,000 cells.
No function was added or removed to reach either figure.

Counters are 25 bits wide and hold 2^24. A run buffer needs
ceil(8N / 256) x 256 bytes, and so does the candidate list at most.

3.4 Throughput
--------------

The target is 0.9 records per cycle through every merge pass, the last pass
included, measured from the pass's first AR to its last B response. A pass of
N records costs N cycles at the root, one cycle per group for the end-of-run
item, a start-up of about 80 cycles of read latency plus the tree and writer
pipelines, and the drain of the last B response. A W stall of S cycles costs
about S / 2 cycles, because the tree pauses only in the cycles that the stage
needs to drain. With a start-up and drain of about 150 cycles and W stalled in
5% of cycles, 0.9 is reached from about 1,750 records per pass. The bench's
sustained workload has 32,768 records in four passes of 1,024, 128, 16 and
2 runs, so every pass, the two-run last pass included, is long enough. Duplicates cost the passes nothing, because the
last pass writes candidate pairs and verify is a phase of its own.

4. Clocks
=========

The control clock is ``clk`` through an integrated clock gate
(``ICGx1_ASAP7_75t_L``) whose enable toggles every cycle, so its rising edges
coincide with every other core edge and no clock multiplexer exists. The gate's
test enable is ``scan_en``, so in ``shift`` every register shifts on ``clk``.

The following table defines the clocks.

===========  =============  ============================================
Name         Kind           Value
===========  =============  ============================================
``clk``      clock port     1.0 ns in ``func``, 10 ns in ``shift``
``clk_ctl``  generated      divide by 2 of ``clk`` at the gate output
===========  =============  ============================================

The divider register ``phase`` toggles every core cycle. The gate enable is
``phase`` or the joint reset, so the control clock rises at the end of every
core cycle in which ``phase`` is high. The output ``ctl_phase`` is ``phase``,
high in the core cycle that ends on a control clock edge, so an AXI4-Lite
manager outside can use it as its clock enable. Transfers between the two
clocks are synchronous single-cycle core paths without exceptions. A request
from the control domain is held for one control cycle and taken by the core
only in the cycle with ``phase`` high, so it is taken exactly once.

4.1 Clock gating
----------------

Release 1.0 clocked every register and SRAM in every cycle. On the
sustained workload its sign-off gave 90.3 mW, of which about 22 mW was the
clock pins of 17,700 scan flops, 11 mW the clock buffers (9 mW in the leaf
buffers) and 23 mW the eight SRAMs, whose abstract Liberty charges its clock
power on every edge whatever the chip enable. The workload's 328,735 cycles
fall into run formation (10.5%), merge passes 1 to 3 (30.4%) and the last
pass with detection and verify (58.9%), and in an average cycle 88% of the
flop bits are clocked without taking a new value.

Clock gates are written in the RTL as ``clock_gate`` (the kit ICG), with
``scan_en`` as the test enable, so every flop shifts in ``shift``. A gate
is placed on every SRAM, and on a register group of at least 128 flops whose
enable is high in at most half of the workload's cycles. Each gate's enable
is the group's own load condition, or a register that covers it, and the
register keeps its load condition inside the gated process, so the gate
changes only when the clock runs, never what is loaded. The following table
gives the gates, with the share of the workload's cycles in which each gate passes a clock edge
(``make activity``, on the RTL of release 1.1), and the saving expected at
TT. The savings take 1.75 uW for each flop clocked in every cycle (its
clock pin and its share of a leaf buffer, from release 1.0's sign-off) and
2.69 mW for each SRAM (its Liberty's clock power). The SRAM figures rest on
the abstract Liberty and are estimates.

==============================  =====  ===============================  ========  ===========  ===========
Group                           Gates  Enable                           Flops     Enable high  Saving (mW)
==============================  =====  ===============================  ========  ===========  ===========
SRAM macro clocks               8      ``ce_q`` (registered)            8 macros  0 to 28%     19.7
SRAM input registers            8      ``ce``                           1,222     0 to 28%     1.9
SRAM read data registers        8      ``read_q`` (registered)          1,152     0 to 14%     1.9
Sorter record array             1      ``in_valid`` or entry 0 valid    2,048     10.5%        3.2
Leaf reader slots, per way      8      word return (registered)         3,072     2.5%         5.2
Run writer collect words        1      staged word return (registered)  384       0.0%         0.7
Leaf fetch ring write register  1      read beat taken                  520       5.0%         0.9
Verify list beat                1      list beat taken                  513       0.0%         0.9
AXI W skid register             1      beat accepted while stalled      577       0.0%         1.0
AXI R skid register             1      beat accepted while stalled      521       13.8%        0.8
Total                           38                                      10,009                 36.2
==============================  =====  ===============================  ========  ===========  ===========

The savings are gross. A gate copy's clock pin toggles in every cycle, the
copies (section 7) outnumber the leaf buffers that they replace, and a
gated flop's share of a leaf buffer is saved only where the copy stands idle,
so the flop rows save nearer 1.25 uW a flop and the total nearer 31.5 mW. The
SRAM row exists only in the abstract Liberty. Sign-off power on the routed
design with the workload's activity is the measure. Groups that load in most
merge cycles (the merge tree's items, the way heads and the run writer's
pack register) keep a free clock.

Each gate stands at the depth of a leaf buffer, fed from a branch net of the
tree, so its clock arrives one leaf-buffer delay (25 to 40 ps at SS) before
that of its flops. An enable launched by a register of the tree therefore
loses no more than that of the period. A gate near the root would be clocked
some 200 ps before the registers that launch its enable. Sign-off times every
enable as a clock-gating check, setup at SS and hold at FF, with no
exception. A gate may open in a cycle in which no register of its group
loads. Such a clock costs power and changes no value. A gated group holds no
reset value, and no enable register is clocked by its own gate.

5. Resets
=========

5.1 Synchronizers
-----------------

Each raw reset enters a two-stage synchronizer clocked by ``clk``, so both
its assertion and its release take effect on a clock edge. Every register
uses a synchronous reset, because the kit's scan flop has no reset pin, and
the clock of every register with a reset runs during reset (gated groups
hold data only, section 4.1). The control domain takes its reset from one more
register on ``clk_ctl`` (``ctl_reset_q``), so its logic and its port gating
change on the same control edge. Each port's ready and valid outputs are gated
with the synchronized reset of its domain after the port register, so no port
completes a transfer at an edge where the logic behind it is in reset.

5.2 Effect of each reset
------------------------

The following table gives the effect of each reset and its minimum length.

================  ============  ==============================================  ===========================================================================================
Reset             Minimum low   Core domain                                     Control domain
================  ============  ==============================================  ===========================================================================================
``rst_n`` alone   4 clk cycles  resets, the epoch is abandoned, phase idle      keeps its registers, answers accesses
``ctl_rst_n``     8 clk cycles  runs on, the epoch continues on its own copies  resets, the read-write registers return to 0, STATUS and the counters keep showing the core
Both              8 clk cycles  resets                                          resets, gate held open
================  ============  ==============================================  ===========================================================================================

The lengths cover two synchronizer stages, up to two core cycles to the next
control edge and one control cycle for the control registers to take the
reset, with margin.

During a core reset ``rec_ready``, ``wrn_ready``, ``mc_valid`` and every
``m_axi_`` valid and ready are low. The memory controller's side of the AXI4
link must be reset with the core, as AXI4 requires of a shared ARESETn.
Status registers then read the core's reset values (phase idle, counters 0).
A START is taken when the later of its AW and W transfers, with no B response
pending, comes at or after the second ``clk`` edge before the first edge that
samples ``rst_n`` high, and lost when it comes earlier.

A control reset alone holds every ``s_axil_`` ready and valid low and returns
the read-write registers to 0. The epoch in flight is not disturbed,
because the core copied every base address and setting into its own
registers at START and uses only those copies. The divider, the gate and
``ctl_phase`` keep toggling, so an outside manager aligned to ``ctl_phase``
stays aligned through the reset. The manager must be reset with the control
domain. A CONTROL write whose B response has transferred before ``ctl_rst_n``
falls has taken effect. One still without its B response may be lost.

A joint reset initializes the divider: ``phase`` is held low and the gate is
held open, so the control registers see every core edge and reset within a
few cycles even before any control edge has occurred. ``ctl_phase`` is low
throughout. After a joint reset, ``ctl_phase`` is first high in the cycle
that ends on the third ``clk`` edge after the first edge that samples either
reset released, and that edge is the first control clock edge.

6. Floorplan
============

The outline is a 3:2 rectangle, width to height, at 52% utilization of cells
and macros over the core. The plan's trial outline of 240 x 160 um would
have held the first netlist at 77% before scan, so the trial outline was
300 x 200 um, on which the 8-way design was placed at 45%.

The outline is fixed at RTL freeze from the area measured on the trial
outline after the clock tree: 27,657 um2 of cells and macros, of which about
1,300 um2 were hold buffers added in error by a repair with two corners
loaded. The area is taken as 27,000 um2, so the core needs 51,900 um2. The
following table gives the fixed outline, with the core inset by 2.16 um on
every side.

==========  ============  ============  ============
Outline     Width (um)    Height (um)   Area (um2)
==========  ============  ============  ============
Die         283.50        189.00        53,581.5
Core        279.18        184.68        51,559.0
==========  ============  ============  ============

At 27,000 um2 the core is filled to 52.4%. The utilization is judged within
50% to 54% on the routed design.

The regions follow the data flow.

==============================  =====================================================================
Region                          Contents
==============================  =====================================================================
South band, 20 um high          ``axi_manager`` and the 512-bit R and W registers by the ``m_axi_`` pins
South, above the band           leaf banks as two facing pairs (N and FN) with ``leaf_fetch`` and
                                ``leaf_reader`` between them, ``u_stage`` facing ``run_writer``,
                                ``u_verify_line`` in the east
Centre                          ``merge_tree``, root toward ``run_writer``
West                            ``record_ingress``, ``insertion_sorter``, ``notify_ingress``
East                            ``verify_unit``, ``duplicate_detector``, ``command_issue``,
                                ``u_dirty0`` and ``u_dirty1`` facing each other
North                           ``control_regs``, ``epoch_sequencer``, clock entry at the north-west
==============================  =====================================================================

Macros keep orientation N or FN, so their M4 pins stay on vertical edges, and
no pin face abuts another macro. Notifications (33 wires) cross the die to the
filter, so lookups never do. Pins are placed by script from queries, by the
edge and order of the interface description.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the
logic and across the SRAMs' M4 supply pins, and an M8 and M9 mesh that carries
power alone. The block's supply pins are its M9 straps. Static drop is at most
3% per rail, with 4 mW per 256x128 macro and 2 mW for the 64x256 macro.

7. Clock tree
=============

The clock enters at the north-west corner. A trunk of placed SLVT buffers
(``BUFx16f``) runs east below the north edge and then south towards the
centre of the clock sinks, one buffer for every 120 um of its length, the
first by the pin. The last trunk buffer drives the tap net over the final
stretch to the tree's root buffer at the centre. The trunk's nets are routed
on M6 (east) and M7 (south) under a rule of 0.16 um width (five tracks)
and double spacing. The design rule manual allows M6 and M7 only an odd
multiple of the minimum width of 32 nm (rules M6.W.3 and M7.W.3), and 0.16
um is a width of the kit's width table for both layers; the double width of
0.064 um that the trunk had up to release 1.1's run U broke both rules on
every trunk wire. The
tree builder takes over at the centre, with SLVT buffers and leaves of at
most 30 sinks within 60 um. The control clock gets its own tree behind the
clock gate. The tree builder takes that gate on the tap net for a macro and
puts the register tree behind a root buffer of its own, which then drives a
single load. That buffer is removed and the register tree hangs on the tap
net, which takes one stage (22.4 ps at SS in run H) off every ``clk``
register.

After the tree is built, a leaf buffer more than 40 um from its branch buffer
moves to a branch of the same level within 40 um whose fanout stays at most
12. The far leaves left over, which the tree builder hangs 40 to 120 um from
their branch where the macros leave it no tap near them, are grouped: the
leaves of one branch within 40 um of the furthest form a group, and each
group gets a branch buffer of its own (``BUFx12f``) at its centre, driven
from the nearest buffer of the branch's parent level. The group so keeps the
tree's depth, its long wire carries a single load from a balanced buffer,
and its leaf nets stay short. A tree buffer left without a load is removed,
and so in turn is its parent once that drives nothing. A leaf whose sinks span more
than 45 um, on either clock, and has at least four sinks is split in two along
its longer side, each half
on a leaf buffer at its centre fed like the first. A leaf whose sinks span more than 40 um (half-perimeter)
gets ``BUFx12f`` in place of ``BUFx8``.

Clock gates stand at the depth of a leaf buffer (section 4.1). While the
tree is built, every gate but the control clock's is off the clock and the
flops of each register group are on it directly, so the tree builder sees
the same sinks as without gates. Once the leaves are fixed as above, the
gated flops below each branch buffer are handed to copies of their gate
(``ICGx5``, SLVT). A leaf of at most 20 flops of one gate alone becomes a
copy in its place, and the other flops of each gate there are split into
copies of at most 20 flops within a 30 um half-perimeter. A one-gate leaf
wider than 30 um is split the same way. A copy is fed from
the branch's net and placed among its flops, so a gated flop passes as many
stages as a free one. The copies are ``ICGx5`` because its clock pin takes
2.4 fF against 6.4 fF on ``ICGx8DC``, whose copies slowed the branch
buffers to 40 ps. A leaf buffer
left without flops is removed. A branch net that ends with more than 12
loads is split by location, and each further part gets a buffer of the
branch's cell, fed from the nearest buffer of the level above that drives at
most six loads. Each SRAM's gate (``ICGx8DC``) stands beside its clock pin,
outside the macro's halo, fed like a new branch buffer from the nearest
buffer of the level above the branches that drives at most six loads. The
SRAM clock so passes one stage fewer than a register's, and its 25 fF pin loads no register leaf. The SRAM inputs need
about 50 ps of hold at FF, and fed beside the leaf (run I) they took 1,806
delay cells, while setup into and out of the macros keeps more than 570 ps
at SS. One stage earlier, the tree stage's functional hold repair placed
2,439 delay cells in place of 3,306 on the same placement, and the latest
sink came at 349.3 ps on the tree stage's estimate.

No leaf or branch net of the ``clk`` register tree crosses an SRAM. The
SRAMs block M1 to M4, so a net with its driver on one side of an SRAM's halo
and loads on the other must climb over the SRAM, where the signal nets that
cross the SRAM columns crowd M6, or go round one of its ends. The placement
estimate sees neither, and a net taken round an end made its loads the
latest of the tree. Once the tree and its gates are legal, a flop across an
SRAM from its leaf buffer or gate copy goes to a twin of that driver (on the
same enable) at the centre of those flops, fed from the same net; a driver
whose flops all lie across moves to their centre. A leaf or gate copy across
an SRAM from its branch buffer then goes to the nearest branch buffer on its
own side within 40 um that drives fewer than 12 loads, or else, grouped
within 40 um, to a new branch buffer at the group's centre, fed like a split
branch. Where the feed of a split branch, a new branch or an SRAM gate is
chosen, a straight run across an SRAM counts as the way round its nearer
end. Only the nets of level 5 and above, with few loads each, then cross an
SRAM, and after global routing each of them gets guides of its own, as the
trunk does: a spine on M6 at the driver's height over the span of its pins
and a run on M5 from the spine to each load, so that the detailed router
crosses the SRAM where the tree estimate drew the net. The scan chains are stitched leaf by leaf after the hand-over
(section 9), each gate copy counting as a leaf.

The following table gives the delay budget at SS from the ``clk`` port to a
register's clock pin. The measured column is the latest arrival along one
typical path on global-route parasitics in the third pass, whose trunk was
built to these rules.

=================================  ============  ============  ==============================
Part                               Budget (ps)   Measured      Sets
=================================  ============  ============  ==============================
Port and trunk, 220 um, 2 stages   115           109           trunk step 120 um, BUFx16f
Root and six tree levels           185           178           cluster size and diameter
Leaf wire, leaf buffer, sink wire  50            49            leaf reach 40 um, wide leaves
Total                              350           336
=================================  ============  ============  ==============================

A 110 um stretch of trunk costs about 24 ps of wire and 24 to 29 ps of
buffer, so a third trunk buffer at the centre only added a stage. Each tree
level costs 20 to 23 ps of buffer and 1 to 9 ps of wire. A BUFx8 leaf with 30
sinks takes about 38 ps and keeps the clock pin slew at TT under 60 ps up to
about 13 fF of leaf wire, which 30 sinks within a 40 um half-perimeter stay
under. A leaf 80 um from its branch costs 40 to 60 ps more than a leaf beside
it, so the reach is 40 um.

Insertion delay is the latest arrival of the active clock edge at a register
or SRAM clock pin, counted from the ``clk`` port with the 5% late derate, and
skew is the spread of those arrivals within one clock. Insertion delay is at
most 350 ps on ``clk`` and 420 ps on ``clk_ctl``, and skew at most 80 ps, at
every corner (SS, TT and FF), on the extracted parasitics of the routed
layout.

8. Timing budget
================

At SS the 1,000 ps cycle loses 30 ps of uncertainty, about 40 ps of 5% OCV on
a long path, and 107 ps of scan flop clock-to-output and setup, which leaves
about 820 ps for logic and wire. The merge node's path is a 65-bit compare,
the select fanout to 130 loads and a 2:1 select. The sorter's path is a 65-bit
compare against the broadcast record and a 3:1 select. SRAM read data is
registered before any logic. Cells are LVT, with SLVT at most 25% of cells.

Synthesis and repair leave out the cells in the table below, each for the
reason given. Trial L allowed the small drives and the RVT cells at the
commit of run I, with every other setting unchanged. At the present outline
the design then placed at 47% utilization, so a 3:2 outline at 52% was
derived (269.73 x 179.82 um). There, global routing had no overflow, but
setup missed by 80.8 ps at SS after the stage's repair, against 19.7 ps in
run I with the cells left out, and utilization came to 54.3%. Of 104,267
cells, 64,935 took an ``xp`` or ``x1p`` drive (37,379 of them ``xp33``) and
5,752 were RVT. A routed trial of the same change at
``81862ee`` ended detailed routing with one M1 spacing violation after 1 h 54
min, against none after about an hour with the stock list.

====================  ==========================================================
Cells left out        Reason
====================  ==========================================================
``xp``, ``x1p``       setup missed by 80.8 ps at SS on global routes in trial L,
                      against 19.7 ps without them (run I)
RVT (``_R``)          trial L, as above; the routed swaps take RVT twins for hold
``DFFHQx4``           has ``Q`` and no scan twin, so every flop maps to ``DFFHQN``
``DFFLQ``, ``DHL``,   the RTL has no latch and no falling-edge register, and
``DLL``               the chains need no lockup latch
``ICG``               clock gates come from the RTL's wrapper, and the tree
                      stage picks their cells
``SDF``               scan flops come from the scan swap, and only the routed
                      setup swaps change their threshold voltage
====================  ==========================================================

Port budgets are input and output delays against the mean clock arrival at
the port registers.

==============  ========  =============  ==================
Prefix          Edge      Clock          In / out delay
==============  ========  =============  ==================
``m_axi_``      south     ``clk``        400 / 400 ps
``rec_``        west      ``clk``        550 / 550 ps
``wrn_``        west      ``clk``        500 / 500 ps
``mc_``         east      ``clk``        450 / 450 ps
``s_axil_``     north     ``clk_ctl``    900 / 900 ps
``scan_``       north     ``clk``        2.0 / 2.0 ns in ``shift``
others          north     ``clk``        500 / 500 ps
==============  ========  =============  ==================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Repair works on estimates, and each margin below covers what the estimate
was measured to miss against the extraction of the routed layout, in the
passes named in the table of runs:

=============  =======================  ====================================  ==========
Figure         Repair on                Measured loss to extraction           Margin
=============  =======================  ====================================  ==========
Setup at SS    placement after the      second pass: -8.4 to -36.7 ps, one    15 ps
               tree, global routes      jump of the incremental route, which
                                        a second repair round now removes;
                                        third pass: +3.4 to +0.6 ps; fourth
                                        pass: +0.8 to -31.9 ps; run 26:
                                        +4.9 to +10.5 ps
Hold at FF     placement after the      third pass: +6.8 to -6.7 ps, on       10 ps, then
               tree                     paths inside one clock leaf; fourth   5 ps on RVT
                                        pass: +6.5 to -7.8 ps; run 26: +7.6   swaps
                                        to -3.6 ps, on ``rec_`` input paths
Slew at SS     placement, global        third pass: 255 to 347 ps (36%) on    20%, 30%
               routes                   one weak driver's net                 on routes
Port hold at   placement after the      run C, ``s_axil_rdata`` in ``shift``  inputs 30 ps,
FF             tree; extraction         at FF: +3.8 ps in the flow against    outputs 35 ps,
                                        -1.2 ps at sign-off (frozen), +3.6    then 15 ps on
                                        against -1.9 ps (ECO); run D:         RVT swaps
                                        ``rec_data`` inputs +5.0 ps in the
                                        flow, -8.7 ps at sign-off
=============  =======================  ====================================  ==========

The port hold gap comes from the reference of the port delays, the
register nearest the mean clock arrival. Sign-off picks it on extracted
parasitics; the flow's sessions up to run D read their parasitics after the
constraints and so picked it without wires, 5.5 ps (run C) to 17 ps (run D)
from sign-off's pick. On run D's final database, a session that reads the
parasitics first read the worst ``rec_data`` input hold at FF as -8.53 ps,
against sign-off's -8.66 ps. The routed sessions now read parasitics
first; before routing no extraction exists, so the port sessions after the
tree keep a wider margin: 30 ps on paths from input ports on the flow's
constraints, 35 ps on output ports in ``shift``. The ``s_axil_`` outputs are
launched on ``clk_ctl``, whose registers are clocked 55 to 70 ps before the
mean of ``clk``, and only they come within 50 ps of hold in ``shift``. Their
hold is therefore repaired with delay cells once the tree is built, in a
session of the ``shift`` constraints that repairs the output ports alone,
and the routed swaps keep the wider margin on output ports only.

Repair on global routes runs two rounds of design and timing repair and a
last round of design repair alone. The timing repair keeps every buffer: in
run C it took out the middle buffer of a repaired long wire after the
round's design repair, and that net reached 419 ps of slew at sign-off.

After routing, setup misses on the extraction are mended by swapping cells
of the failing paths to their SLVT twins, which share the layout. Scan flops
may take their SLVT twin only here, since their LVT clock-to-output (91 ps at
SS on a merge-tree head register of run H) starts the worst paths. A scan
flop that captures a path still failing after those swaps takes its SLVT
twin too, for its shorter setup time, and a hold cell on a failing path
takes its own SLVT twin, which the platform otherwise bars, since the swap
would else put a buffer of another layout in its place. Hold
misses are then mended by swapping delay cells, buffers and
scan flops to their RVT twins, which share the layout, so no wire changes;
the swap keeps 5 ps at FF on the extraction itself, where no estimate is
left to cover. A hold swap that leaves a setup path below 0 ps at SS is
undone, and its hold path is left to the delay cells of the routed repair.
It runs once on the flow's constraints and once on the
``shift`` mode's sign-off constraints, since the flow's constraints time the
control registers on the divided clock and never show the output hold of
``shift``, where ``clk_ctl`` runs undivided.

A routed repair follows that may add, resize and move cells and route
their nets again, with every other cell locked in place. In runs C, D and E
the swaps left one item each that no twin could mend: a clock leaf of 30
sinks whose detailed route went to M2 and M3 (72.7 ps of clock pin slew at
TT in run E), and a hold path whose cells had no twin left (-6.7 ps at FF on
one SRAM data input in run E). At TT, the driver of each leaf with a clock
pin within 1.5 ps of the 60 ps limit takes the next clock buffer up, or, for
a gate copy, ``ICGx8DC``, and both of its nets lose their wires. At FF, paths under the 5 ps hold margin
get delay cells. Each new or changed cell is legalized, its nets get
incremental global routes, and the detailed router routes them. Where the
router stops on a pin without an access point (DRT-1231), that pin's net
goes on a list and a new session routes again from the repair's database,
with the listed nets' wires taken off first, since the stopped router has
already written part of its wires. Where it leaves markers, the
nets of the markers are routed again, twice at most. Setup at
SS is then judged on a new extraction and kept 3 ps clear by SLVT twins,
which the final stage applies without touching a wire.

9. Test
=======

Every functional register except the reset synchronizers is scanned, in 16
chains stitched by placement and stitched again leaf by leaf once the clock
tree is built, so that a shift hop crosses between two clock leaves only
where a chain moves on to its next leaf. Chain lengths differ by at most one
flop. A chain's tail is joined to its ``scan_out`` port at the first net on
the way back from the port that feeds nothing else, so that no buffer that
also serves the function moves to the new tail flop. Chains invert through the kit's scan flop,
which has only QN. The ``shift`` mode leaves ``scan_en`` free, so that its
paths to the scan flops' SE pins and the clock gates' test enables are timed
for setup and hold at 100 MHz, within the 2.0 ns port budget; the ``func``
mode holds it at 0. The flow's own constraints leave ``scan_en`` free, so
that repair sees the hold paths of both modes through the clock gate. Setup
paths from ``scan_en`` are left out of repair at the functional period, since
``scan_en`` does not switch in the ``func`` mode and the ``shift`` mode times
them at 100 MHz.

The chains are flushed in simulation on the netlist of the final database.
After 12 cycles of joint reset with ``scan_en`` low and 4 more cycles,
``scan_en`` rises, and after 4 settling cycles 16 random streams are shifted
in at 100 MHz. Each ``scan_out`` must repeat its stream after exactly the
chain's length, with the chain's polarity, as traced from the netlist.

After reset, every valid and ready output and ``ctl_phase`` must be 0 or 1
from the release of a joint reset of 8 cycles, and low while its domain is in
reset, in a four-state simulation of the RTL. Channel payloads are checked
only while their valid is high.

10. Kit update
==============

After the frozen design signs off, a script reads the installed kit and
writes, under the build folder, the banned cell list (every ``xp33`` cell in
all three Vt flavours), cell views without them, and RC values with 15% more
capacitance per unit length on M2 and M3 and 8% more on M4 and M5. Several
functions exist only at that drive (``AOI222xp33``, ``OAI222xp33``,
``A2O1A1Ixp33`` and others), so the ECO replaces each of those by an
equivalent of allowed cells before legalization and timing repair, and swaps
the rest to the smallest allowed drive of the same function.

The ECO's setup stage repairs on the routed parasitics of the updated kit,
but a net whose driver or load it changes loses its wires and is timed on a
placement estimate until it is routed again. For a net of many loads that
estimate is short: in run W the stage made the two buffers of an input's
fan-out tree (51 and 75 loads) larger on an estimate of +15 ps, and the
routed path came out at -40 ps; in run X, with those drivers held, it
changed gates among the 75 loads for the same estimate and the path came out
at -37.9 ps. So in the setup stage every cell on a net of more than 32 loads
keeps its size, the driver and each load that is not a register (37,435
cells in run Y). The repair then times those nets on their routed wires; in
run Y it sped up the input's path ahead of the tree instead (its hold cell
became a buffer, which the hold stage checks), and the routed trim started
at +7.2 ps (run record 14).

11. Verification
================

11.1 Top-level testbench
------------------------

The top-level testbench drives every port of ``dedup_engine``. It checks every
run and candidate list written to DRAM, every merge command and every counter
against the records of its case and the reference model's results. It is run twelve
times, each run with its own test and seed, and every run must end on BENCH
PASS. Bench runs are named by their ``+test`` argument.

On the AXI4 read channel the testbench checks the round robin order of run
reads (section 2.4) at every AR transfer with an ARID below 0x20. A way that
is still owed a read in the pass and has read at most 28 beats in it has at
least 4 free lines, however many lines it has freed since, so a read for
another way that passes over it in the order is an error.

11.2 Mutants left alive
-----------------------

The sign-off inserts single faults (mutants) into the RTL and requires the
top-level testbench to catch most of them. With the round robin check the
testbench catches 27 of the 30 mutants drawn over all modules and 17 of the 20
drawn in control logic. The unit benches that the sign-off also runs
(``axi_manager_tb`` and ``leaf_reader_tb``) instantiate their modules from
the unmutated RTL, so they cannot catch a mutant. The following table gives
the outcome for each mutant that the testbench did not catch before the
round robin check, by its number in the sign-off draw.

.. list-table::
   :header-rows: 1
   :widths: 7 30 63

   * - Mutant
     - Change
     - Outcome
   * - 32
     - In ``leaf_fetch``, bit 2 of ``rotate`` stuck at 0 in the compare for
       way 1 of the round robin
     - Caught. After a read for way 3 the next read goes to way 1 while
       ways 4 to 7 wait, so reads run 0, 1, 2, 3, 1, 2, 3. The round robin
       check fails in 9 of the 12 runs. In ``sizes``, ``notify`` and
       ``clear`` each way reads one burst per pass, and the fault changes
       nothing there.
   * - 16
     - In ``dedup_engine``, the duplicate detector's output ready follows
       the run writer whatever the write source
     - No port differs after reset. Outside the last pass the detector has
       no input, and its output and spare registers are empty, because the
       last pass ends only when both are and a core reset clears them. With
       both empty and no input, its output ready changes no register.
   * - 20
     - In ``leaf_reader``, the core reset no longer clears the count of
       lines that way 7 has still to release
     - No port differs after reset. A count left by the reset drains as
       line release reports, which only raise way 7's free lines in
       ``leaf_fetch`` while no pass is running. The next pass start sets
       both the count and the free lines before any read is requested.
   * - 93
     - In ``axi_manager``, the verify AR skid register never becomes valid
     - No port differs after reset. The verify unit offers at most two
       reads back to back, the first only after every earlier read has
       returned its data, so the second read always finds the AR head
       register moving on and the skid register stays empty. Only the
       unit bench of ``axi_manager`` fills it.
   * - 107
     - In ``verify_unit``, ``other_page`` loads the pair of the current list
       slot in every cycle, not only in PICK
     - No port differs after reset. The slot and the list beat change only
       when a pair settles and when a list beat is taken, both outside the
       span from PICK to the settling of the pair. ``other_page`` is read
       only within that span, for the other page's read address and for
       the command, so it holds the value of PICK wherever it is used.
   * - 102
     - In ``verify_unit``, every state but OTHER sets ``r_ready`` as FIRST
       does
     - Only timing differs. Verify read data can arrive only in LIST,
       FIRST and OTHER. In LIST the candidate list beat is now taken one
       cycle after it is offered rather than at once, so verify runs one
       cycle later per list beat. The specification sets no rate for
       verify and states the dirty page rule against the lookup and the
       transfer, not against a cycle.
   * - 24
     - In ``leaf_reader``, way 3 no longer uses a word in the cycle it
       returns for the front slot
     - Only timing differs. Way 3 loads the same word into its head
       register one cycle later, and merge order is set by the record
       values alone. The workload's lowest pass rate moves from 0.9798 to
       0.9818 records per cycle, above the target of section 3.4.

For mutants 16, 20, 93 and 107 the port traces (every AR, R last, AW, B,
record, command and notification transfer with its cycle) of all 12 runs are
identical to those of the unmutated RTL. For mutants 24 and 102 the same
transfers occur in the same order, and only their cycles move, in every run
but ``resets`` (seed 2 for mutant 24, both seeds for mutant 102). There the
resets are timed in cycles and land at another point of the shifted epoch,
and those runs pass as well.

11.3 Layout rules over the whole die
------------------------------------

The sign-off's design-rule check runs the flow's KLayout deck on a sample of
the die's 10 um windows (111 of 551), and that deck drops every spacing
marker that touches an edge longer than 36 nm on M1 to M3, or 80 nm on M8
and M9: a gap between a short edge and the side of another shape (rule S.2
of both sections of the design rule manual) is never reported.
``scripts/wire_gaps.py`` measures every shape of M2 to M9 in the final GDS
(``make wire-gaps``, and ``make wire-gaps-eco`` for the kit-update ECO; both
are steps of ``make signoff``), with the values of the design rule manual:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - Rules measured
   * - M2, M3
     - As M1: S.1 18 nm between two edges over 36 nm; S.2 25 nm between an
       edge of 36 nm or less and a longer one; S.3 27 nm between two edges
       of 24 to 36 nm; S.4 and S.5 31 nm where an edge is under 24 nm.
   * - M4 to M7
     - W.2 and W.3 across the routing direction (at most 480 or 640 nm,
       never an even multiple of the minimum width), the kit's width table
       on M6 and M7; S.1 across the routing direction (24 nm on M4 and M5,
       32 nm on M6 and M7); S.2 40 nm along it, whatever the edges' lengths.
   * - M8, M9
     - S.1 40 nm between two edges of 80 nm or more, S.2 43 nm between an
       edge under 80 nm and a longer one, S.3 46 nm between two edges under
       80 nm.

Gaps are measured between facing edges that overlap in projection, inside a
shape and between shapes. The script fails on any violation of these rules,
and on a layer without shapes. It also measures rule S.3 of M4 to M7 (wire
ends on adjacent tracks, 40 nm) and lists it apart, without failing: the
router's technology file does not give that rule. ``tests/test_wire_gaps.py``
(``make wire-gaps-test``, part of ``make ci``) runs the script on small
layouts, each with a known violation beside its clean twin, and on a layout
without the layer it is asked for.

Two faults were found this way, and both are mended in the flow:

* The trunk's rule of double width gave every trunk wire a width of 64 nm on
  M6 and M7, an even multiple of the minimum (M6.W.3, M7.W.3). The trunk is
  now 0.16 um wide (section 7).
* The supply grid's stacked vias from the M2 rails to the M5 straps leave M3
  pads 90 nm wide and 34 nm tall, so their upright edges are short edges.
  The router's technology file counts only edges under 25 nm as wire ends
  and kept the plain 18 nm from them: on run V's frozen layout, with the
  trunk already mended, 3,925 signal wires on M3 stood 21 nm from such a
  pad (M3.S.2), and nothing else failed. While the router runs, in the
  detailed route and in every routing of the ECO stages, a routing
  obstruction 7 nm wide lies against each short edge of each such pad
  (``flow/keepout.tcl``), so that the router's 18 nm from it give 25 nm from
  the pad; the obstructions are removed before the database is written.

The manual's rule M6.AUX.4 (the outer edge of a wide M6 or M7 shape may not
touch a routing track's edge) is neither in the deck nor in this script. The
trunk's wires, centred on a track, have their edges on the edges of the
tracks two away, and the supply straps' edges are not placed against the
tracks at all; neither is checked.
