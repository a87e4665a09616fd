.. ----------------------------------------------------------------------------
.. interface.rst    Ports and registers of the dedup engine
.. ----------------------------------------------------------------------------

=====================================
dedup_engine: Ports and Registers
=====================================

1. Ports
========

Every port is registered inside the block. Ready and valid outputs are gated
with the synchronized reset of their domain after the port register, so they
are low while that domain is in reset. A transfer happens at a rising edge of
the port's clock where valid and ready are both high.

Every other output of a channel (address, length, ID, data, strobe, last,
response and ``mc_data``) is defined only while that channel's valid is high.
Its registers have no reset, so these outputs can be unknown after reset and
between transfers, and a receiver must not sample them then.

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports, all on the north
edge.

===============  =====  =====  ===========================================================
Port             Dir    Bits   Function
===============  =====  =====  ===========================================================
``clk``          in     1      core clock, west end of the north edge
``rst_n``        in     1      core reset, active low, asynchronous to ``clk``
``ctl_rst_n``    in     1      control reset, active low, asynchronous to ``clk``
``ctl_phase``    out    1      high in the core cycle that ends on a control clock edge
``scan_en``      in     1      scan shift enable, 0 in functional use
``scan_in``      in     16     scan chain inputs
``scan_out``     out    16     scan chain outputs
===============  =====  =====  ===========================================================

1.2 Scanner records, ``rec_`` (west, ``clk``)
---------------------------------------------

================  =====  =====  ===========================================================
Port              Dir    Bits   Function
================  =====  =====  ===========================================================
``rec_valid``     in     1      record offered
``rec_ready``     out    1      record accepted at this edge if valid
``rec_data``      in     64     fingerprint in 63:24, page index in 23:0
``rec_last``      in     1      this record is the last of the epoch
================  =====  =====  ===========================================================

``rec_ready`` is high only in run formation, after the filter clear, and
until a record with ``rec_last`` has been accepted or END_SCAN has been
written. A record offered at any other time waits. Valid and data must be held
until the transfer.

1.3 Write notifications, ``wrn_`` (west, ``clk``)
-------------------------------------------------

================  =====  =====  ===========================================================
Port              Dir    Bits   Function
================  =====  =====  ===========================================================
``wrn_valid``     in     1      notification offered
``wrn_ready``     out    1      notification accepted at this edge if valid
``wrn_page``      in     32     page index that was written
================  =====  =====  ===========================================================

Notifications are accepted in every phase except the filter clear. A
notification is accepted when it transfers. From that edge t, no merge command
naming the page transfers after edge t + 3.

1.4 Merge commands, ``mc_`` (east, ``clk``)
-------------------------------------------

================  =====  =====  ===========================================================
Port              Dir    Bits   Function
================  =====  =====  ===========================================================
``mc_valid``      out    1      command offered
``mc_ready``      in     1      command taken at this edge if valid
``mc_data``       out    64     page to keep in 63:32, page to merge into it in 31:0
================  =====  =====  ===========================================================

``mc_valid`` may fall, and ``mc_data`` may change, before ``mc_ready`` is
seen high, when a write notification withdraws the command. The receiver must
act only on data sampled at an edge where ``mc_valid`` and ``mc_ready`` are
both high, and must not capture a command on valid alone. The upper 8 bits of
each page field are 0.

1.5 Memory, ``m_axi_`` (south, ``clk``)
---------------------------------------

The port is an AXI4 manager with 512-bit data and 40-bit addresses. Every
burst is INCR at the full width of 64 bytes, so the size and burst signals are
not brought out. Only reads carry an ID.

=================  =====  =====  ==========================================================
Port               Dir    Bits   Function
=================  =====  =====  ==========================================================
``m_axi_awaddr``   out    40     write burst address, 256-byte aligned
``m_axi_awlen``    out    8      always 3 (4 beats)
``m_axi_awvalid``  out    1
``m_axi_awready``  in     1
``m_axi_wdata``    out    512    record or pair k of the beat in bits 64k+63:64k
``m_axi_wstrb``    out    64     0 for padding beats and unused records of the last beat
``m_axi_wlast``    out    1
``m_axi_wvalid``   out    1
``m_axi_wready``   in     1
``m_axi_bresp``    in     2      anything but OKAY sets STATUS.write_error
``m_axi_bvalid``   in     1
``m_axi_bready``   out    1
``m_axi_arid``     out    6      way number for run reads, 0x20 candidate list, 0x21 pages
``m_axi_araddr``   out    40     64-byte aligned
``m_axi_arlen``    out    8      0 to 3 for run reads, 0 for the candidate list, 31 for pages
``m_axi_arvalid``  out    1
``m_axi_arready``  in     1
``m_axi_rid``      in     6
``m_axi_rdata``    in     512
``m_axi_rresp``    in     2
``m_axi_rlast``    in     1
``m_axi_rvalid``   in     1
``m_axi_rready``   out    1
=================  =====  =====  ==========================================================

Responses with different IDs may return in any order, and responses of one
ID return in order, as AXI4 requires. Up to 8 read IDs are in use at once in
a merge pass. The engine issues no read of an address before the B response of
every earlier write to it. The final write burst of a stream is padded to 4
beats with WSTRB 0, so every buffer must be sized to a multiple of 256 bytes.
A stream with no item writes no burst. A run read may continue past the end of
the pass's last run up to the end of that run's 256-byte block, and never
into another run. Write data may be offered before its AW.

1.6 Control, ``s_axil_`` (north, ``clk_ctl``)
---------------------------------------------

The port is an AXI4-Lite subordinate with 32-bit data and 12-bit addresses,
timed on the control clock. An outside manager clocked by ``clk`` must drive
and sample it only at edges that end a cycle with ``ctl_phase`` high.

==================  =====  =====  ========================================================
Port                Dir    Bits   Function
==================  =====  =====  ========================================================
``s_axil_awaddr``   in     12
``s_axil_awvalid``  in     1
``s_axil_awready``  out    1
``s_axil_wdata``    in     32
``s_axil_wstrb``    in     4      a lane with strobe 0 keeps its old value
``s_axil_wvalid``   in     1
``s_axil_wready``   out    1
``s_axil_bresp``    out    2      OKAY, or SLVERR for an unmapped address
``s_axil_bvalid``   out    1
``s_axil_bready``   in     1
``s_axil_araddr``   in     12
``s_axil_arvalid``  in     1
``s_axil_arready``  out    1
``s_axil_rdata``    out    32
``s_axil_rresp``    out    2      OKAY, or SLVERR for an unmapped address
``s_axil_rvalid``   out    1
``s_axil_rready``   in     1
==================  =====  =====  ========================================================

The subordinate handles one write and one read at a time. AW and W may arrive
in either order or together, and the write takes effect once both are held and
no B response is pending. RVALID rises at the control edge after the AR
transfer, and the read returns the register's value at that edge.
Address bits 1:0 are ignored, and offsets 0x048 to 0xFFC are unmapped.
CONTROL acts only when WSTRB bit 0 is set.

2. Registers
============

Registers are 32 bits wide at byte addresses. Address registers hold bits
39:12 of a 4 KiB aligned address, bits 31:12 in the LO register and bits
39:32 in bits 7:0 of the HI register. Unused bits read 0. Reading an unmapped
address returns 0 with SLVERR, and a write to one is ignored with SLVERR. A
write to a read-only register is ignored with OKAY.

==========  ===========  ======  =============================================================
Offset      Name         Access  Contents
==========  ===========  ======  =============================================================
0x000       CONTROL      W       bit 0 START, bit 1 END_SCAN, reads 0
0x004       STATUS       R       2:0 phase, 3 busy, 4 write_error, 5 read_error
0x008       RUN_A_LO     RW      run buffer A, address bits 31:12
0x00C       RUN_A_HI     RW      run buffer A, address bits 39:32
0x010       RUN_B_LO     RW      run buffer B, address bits 31:12
0x014       RUN_B_HI     RW      run buffer B, address bits 39:32
0x018       CAND_LO      RW      candidate list, address bits 31:12
0x01C       CAND_HI      RW      candidate list, address bits 39:32
0x020       PAGE_LO      RW      page 0, address bits 31:12
0x024       PAGE_HI      RW      page 0, address bits 39:32
0x028       RECORDS      R       records accepted in this epoch
0x02C       PASSES       R       passes finished in this epoch, the last pass included
0x030       CANDIDATES   R       candidate pairs written
0x034       COMMANDS     R       merge commands transferred
0x038       MISMATCHES   R       pairs whose data differed
0x03C       DIRTY_SKIPS  R       pairs dropped for a dirty page
0x040       READ_ERRORS  R       pairs dropped for a read error response
0x044       ID           R       7:0 MERGE_WAYS, 31:8 0xDED001
==========  ===========  ======  =============================================================

The phase codes are those of the specification's phase table: 0 idle,
1 clear, 2 formation, 3 merge pass, 4 last pass, 5 verify, 6 done. busy is
high in phases 1 to 5. write_error is set by a B response other than OKAY and
read_error by an R response other than OKAY on a run read (phases 3 and 4).
An error response on a run write or a run read only sets its flag, and the
epoch goes on with the data as returned. Both flags are cleared at START. The counters are cleared at START and count
to 2^25 - 1. Counters follow their events within 8 ``clk`` cycles, and the
phase code follows the end conditions of the phase table within 100 ``clk``
cycles. The exact delay is free. Settings written while an epoch runs take effect at the next
START, because the core copies them then. The read-write registers reset
to 0. STATUS and the counters show the core, so they read idle and 0 after a
core reset and keep their values through a control reset alone.

3. Shared resources
===================

The following table states the outcome wherever two requests can meet on one
address or resource.

=========================  =========================================================================
Resource                   Outcome
=========================  =========================================================================
Filter word                Notifications to one word are applied in acceptance order, none lost.
                           A lookup that meets a notification not yet written sees the page as dirty
                           if the notification names it.
Filter arrays              A notification's read-modify-write and a lookup's read are served one at
                           a time, alternating when both wait, so neither is starved.
Leaf bank                  An R beat written to the ring takes all four banks for that cycle, and
                           the ways' reads wait one cycle. Ways that want one bank are served in
                           round-robin order.
Staging SRAM               The stage read that drains the oldest beat to W wins over a write of a new
                           beat, and the tree pauses for that cycle.
R channel                  Run reads are always accepted, because ring space is reserved when the
                           AR is issued. Verify reads are accepted at one beat per two cycles on
                           average over a burst, with up to two beats back to back.
AR channel                 Run reads and verify reads never overlap in time, and verify has priority.
Register file              A read returns the value at the edge at which its RVALID rises. A status value
                           that changes at the same edge reads either old or new, and the order is
                           free. A write and a read in the same cycle are independent, the read
                           sees the old value.
CONTROL                    START and END_SCAN in one write take START only.
=========================  =========================================================================
