.. ----------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

===========================
dedup_engine: Design Review
===========================

The plan was reviewed by reading it against the requirements, with each fault
shown by a worked case. The plan was then fixed. The table keeps the failing
case, its severity, the fix and the test or run that covers it. Bench runs are
named by their ``+test`` argument. The clock gating plan of release 1.1
(specification, sections 4.1 and 7) was reviewed in the same way by a
reviewer given only the requirements and the specification; DR-20 to DR-25
are its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - 4,096 records at 16 ways give 128 runs. A node that moves one end-of-run item by the tie rule pops one way alone, so run 16 passes unmerged and the pass hangs when way 0 runs dry.
     - high
     - A node moves an end-of-run item only when both heads hold one, pops both and writes one. A way with no run in a short group presents an end-of-run item.
     - ``groups`` (1,000 records), ``workload``, every run checked against the model
   * - DR-2
     - With one 128-bit word per way head, a way gives at most 2 records in 3 cycles, so a two-run last pass falls to 0.80 records per cycle.
     - high
     - Each way has a head queue of three words, refilled as soon as a slot is free.
     - ``workload`` figure over every pass, which include a two-run last pass
   * - DR-3
     - A notification accepted at cycle 100 and written at 105 is missed by a pair that read its word at 104, so the command leaves at 107, or later without bound while ``mc_ready`` is low.
     - high
     - A pair is matched against the notifications not yet written when it reads the filter, and against every notification accepted after that until it transfers.
     - ``notify`` sweep with ``mc_ready`` low for 20 cycles and the 6-cycle assertion
   * - DR-4
     - With 520 records, run 16 is one beat written at the end of formation, and pass 1 could read it before its B response.
     - medium
     - Each phase ends at its last B response, counting bursts against B.
     - ``late`` (520 records) with late B and reads served from memory as it stands
   * - DR-5
     - Verify shared RREADY with leaf fetch in the last pass, which fell to 0.37 records per cycle at 1% duplicates.
     - high
     - The last pass writes candidate pairs to DRAM, and verify is a phase of its own.
     - ``workload`` (1%) and ``workload10`` (10%), figure over every pass
   * - DR-6
     - The divider was reset only during a joint reset with the gate closed, so the control registers saw no edge until after the control reset ended.
     - high
     - The gate is held open during a joint reset, so the control registers reset at core edges.
     - ``resets`` (both resets at minimum length from a random start, then register reads), four-state run after reset
   * - DR-7
     - A reset asserted inside a cycle with a record valid completed the handshake while the ingress register reset, and the record was lost. A write accepted so on ``s_axil_`` never got its B response.
     - medium
     - Both reset edges act on a clock edge, and each port's ready and valid are gated with the synchronized reset after the port register.
     - ``resets`` with valid held on every port and the assertion that no handshake completes in reset
   * - DR-8
     - Run formation ended only on a record with ``rec_last``, so an epoch with no record never ended.
     - medium
     - END_SCAN also ends formation, and zero records go straight to done.
     - ``sizes`` (0, 1, 31, 32 and 33 records)
   * - DR-9
     - Once the stage held data, each beat cost 4 writes and 4 reads with a beat every 8 cycles, so the backlog never shrank.
     - medium
     - The tree pauses in the cycles that the stage needs to drain, so a W stall of S cycles costs about S/2 cycles.
     - ``workload`` with W stalls, figure includes the cost
   * - DR-10
     - At 32 ways a way holds 64 records and drains alone at no more than 0.38 records per cycle.
     - medium
     - ``MERGE_WAYS`` stays at 8 or 16, and the planned size is corrected instead of padded.
     - first synthesis cell count, ``workload`` figure
   * - DR-11
     - The flow held ``scan_en`` at 1, so OpenSTA passed no edge through the clock gate and the control registers went untimed in shift.
     - medium
     - The flow's constraints leave ``scan_en`` free. Only the ``func`` sign-off mode holds it, at 0; the ``shift`` mode leaves it free and times its paths.
     - sign-off timing, hold in ``shift`` at FF
   * - DR-12
     - The budget used 80 ps of flop overhead where the scan flop needs 107 ps, and the cell table added up to 33,800, not 50,000.
     - low
     - Both figures corrected.
     - placed timing at SS, first synthesis count
   * - DR-13
     - A control reset alone during verify cleared the page base, so a pair read the wrong pages and could be merged without its pages ever being compared.
     - high
     - The core copies every base address and setting at START and uses only its copies. A control reset alone leaves the epoch running.
     - ``resets`` (control reset alone during verify, commands unchanged)
   * - DR-14
     - A command held by a low ``mc_ready`` had to be either withdrawn or sent after a notification for its page. A receiver that captures on valid alone then merges a withdrawn pair.
     - high
     - ``mc_valid`` may fall before ``mc_ready``. The receiver acts only on an edge with both high.
     - ``notify`` (withdrawal in every stall cycle)
   * - DR-15
     - With the gate held open during a control reset alone, ``ctl_phase`` was high every cycle, and an outside manager using it as a clock enable ran at 1 GHz. Restarting the phase could also bring two control edges one cycle apart.
     - high
     - The divider is initialized only in a joint reset. In a control reset alone the divider, gate and ``ctl_phase`` keep toggling.
     - ``resets`` (``ctl_phase`` checked every cycle through each reset)
   * - DR-16
     - The filter arrays were never cleared, so power-up contents and earlier epochs marked clean pages dirty. A sweep run alongside notifications could erase one just accepted.
     - high
     - A 256-cycle clear at the start of each epoch, with ``wrn_ready`` and ``rec_ready`` low until it ends.
     - ``clear`` (notifications offered during the sweep, second epoch)
   * - DR-17
     - Some functions exist only at the banned xp33 drive (``AOI222xp33``, ``OAI222xp33``, ``A2O1A1Ixp33``), so a one-to-one swap in the ECO finds no replacement.
     - medium
     - The ECO maps each such instance to an equivalent of allowed cells before legalization and timing repair. Checked on the first synthesized netlist.
     - count of single-drive xp33 functions in the first synthesis (runs record)
   * - DR-18
     - A verify beat returned with RRESP SLVERR and zero data could make two different pages compare equal, so the good copy could be lost.
     - high
     - Any verify beat with RRESP other than OKAY settles the pair as a read error, counted in READ_ERRORS.
     - ``errors`` (error beats on either page in each half)
   * - DR-19
     - Found by the bench at 8 ways with every channel stalled: verify ended when the verify unit and the command register were idle while the last matching pair was still inside the filter lookup, so the epoch read done one command early.
     - medium
     - The verify phase also waits for the filter's lookup to be empty.
     - ``groups`` and ``backpressure`` (stalled ``mc_ready``)
   * - DR-20
     - Gate plan: a copy of up to 30 flops on ``ICGx8DC`` over a 45 um span draws about 30 fF and reaches about 63 ps of clock pin slew at TT, and its 6.4 fF clock pin loads the branch net. Such copies slowed their branch buffers to 40 ps and the latest ``clk`` sink to 372 ps at SS on placement estimates.
     - high
     - Copies are ``ICGx5`` (2.4 fF clock pin) with at most 20 flops within a 45 um half-perimeter, fed from the branch net, and a branch net over 12 loads is split.
     - Tree stage estimates (latest sink 358.6 ps at SS, clock pin slew at most 39.8 ps at TT), then sign-off ``clocks`` at TT and the figures script at SS, TT and FF on the routed extraction
   * - DR-21
     - Gate plan: the netlist holds several hundred copies of 38 RTL gates. A flop of way 3's slots handed to a copy of way 4's gate would load on way 4's word returns, which no check before the tree sees.
     - medium
     - The tree stage stops unless every gated flop sits behind a copy whose enable and test enable are those of its own RTL gate.
     - That check (seen to fail on a database with one flop moved to way 4's gate), then sign-off ``equiv`` and ``gatesim`` on the final netlist
   * - DR-22
     - Gate plan: the run writer's collect words, the AXI W skid and the verify list beat never load in the sustained workload, so a gate enable one cycle early there would go unseen by it.
     - medium
     - None needed in the plan. The other bench runs load each gated group.
     - Sign-off ``coverage``: the load statement of every gated process is reached, and only the hold arms that the gates make unreachable are left uncovered
   * - DR-23
     - Gate plan: the plan said that a mutant which only widens an enable is proved equivalent, a claim that rests on the prover deciding it.
     - low
     - The claim is removed. A widened enable changes only when a clock runs, never what is loaded.
     - Sign-off ``mutants`` (90.0% and 85%, the same six survivors as release 1.0)
   * - DR-24
     - Gate plan: the saving table counted each flop's share of a leaf buffer and left out the copies' own clock pins, and 21 mW of it exists only in the abstract SRAM Liberty.
     - low
     - The table is stated as gross, with about 33 mW net for the flops, and the SRAM row as an estimate.
     - Sign-off ``power`` on the routed design with the workload's activity
   * - DR-25
     - Gate plan: chains stitched before the hand-over would cross between a leaf buffer and a gate copy inside one old leaf up to 24 times, each hop losing the two stages' difference of hold in ``shift``.
     - low
     - The chains are stitched again after the hand-over, each copy counting as a leaf.
     - Scan shift simulation through all 16 chains on the final netlist, and sign-off hold in ``shift``
