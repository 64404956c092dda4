.. ============================================================================
.. interface.rst : Diver-MMU ports, registers and ordering rules
.. ============================================================================

=====================================
Diver-MMU Ports, Registers and Timing
=====================================

1. Design
=========

Diver-MMU translates effective addresses from one load-store unit into real
addresses. It is seen through four interfaces: the load-store port, an AXI4
read master towards the L2, an AXI4-Lite slave for configuration, and the test
and BIST pins. This document states what a testbench can observe at those
ports and registers. Address, table and field formats are those of the
specification, Diver-MMU Segment and Page Translation, cited below by section.

2. Clocks and resets at the ports
=================================

Every input is sampled, and every output changes, on the rising edge of the
clock of its interface. The interfaces and their clocks are listed below.

==================  =========  =========  ===============================
Interface           Prefix     Clock      Reset that holds it
==================  =========  =========  ===============================
load-store          lsu\_      core_clk   rst_n
AXI4 read           l2\_       core_clk   rst_n
AXI4-Lite           cfg\_      cfg_clk    cfg_rst_n
BIST                bist\_     core_clk   rst_n
scan                scan\_     test_clk   none (resets are held inactive)
==================  =========  =========  ===============================

cfg_clk is made inside the block from core_clk. It rises on every second
core_clk rising edge, so an AXI4-Lite transfer lasts a whole number of
cfg_clk cycles, each two core cycles long. cfg_phase marks which core edges
are cfg_clk edges (Diver-MMU Integration Notes, section 2).

Both resets are asynchronous at the pins and pass through two-stage
synchronisers. When a pin falls, the readies of its ports, and the valids
that AXI4 holds low in reset, are 0 at once (section 9 gives lsu_rsp_valid
and cfg_phase). Every other effect of a reset, and its end, reaches the
ports within four cycles of the port's own clock after the pin falls or
rises. The tables below give a value in reset for control outputs only. A data output carries no meaning while its valid
is 0.

3. Load-store port
==================

3.1 Signals
-----------

The signals are listed below, with the value of each control output while
rst_n is asserted. Meanings and formats are in the specification,
section 5.2.

=====================  ===  =====  =========  ===========================
Port                   Dir  Width  In reset   Format
=====================  ===  =====  =========  ===========================
lsu_req_valid          in   1
lsu_req_ready          out  1      0
lsu_req_ea             in   64                section 2.1
lsu_req_partition      in   12                section 2.3
lsu_req_process        in   20
lsu_req_tag            in   6
lsu_rsp_valid          out  1      section 9
lsu_rsp_tag            out  6
lsu_rsp_rpn            out  36                section 3.2, 3.4
lsu_rsp_page_size      out  2                 section 2.2
lsu_rsp_attr           out  12                PTE bits 111:100
lsu_rsp_fault          out  3                 section 7
=====================  ===  =====  =========  ===========================

3.2 Request handshake
---------------------

A request is accepted at every core_clk edge at which lsu_req_valid and
lsu_req_ready are both 1, and its fields are sampled at that edge. Nothing
that the port shows at other edges has any effect.

lsu_req_ready comes from a register and does not depend on lsu_req_valid.
It is 0 while any of the following holds, and 1 otherwise:

- the one-entry skid register is full,
- no walk queue entry is free,
- a BIST start is waiting for the block to empty, or BIST is running,
- the core domain is in reset.

Because a walk queue entry is reserved at acceptance, every accepted request
is answered unless rst_n intervenes. Up to WALK_ENTRIES requests can be in
flight.

3.3 Response
------------

lsu_rsp_valid is high for exactly one cycle for each accepted request, and
at most one response leaves in a cycle. The response has no ready, so the
load-store unit takes every response in the cycle it is shown. Responses
leave in any order and carry the request's tag. A response with a nonzero
fault code has lsu_rsp_rpn, lsu_rsp_page_size and lsu_rsp_attr at 0.

3.4 Tags
--------

The block returns tags and never reads them. The load-store unit keeps at
most one request in flight for each tag. A tag may be used again by a request
accepted at, or after, the edge at which the response carrying it is sampled.
Two requests in flight with one tag are each answered once, but the
load-store unit cannot tell the two responses apart.

4. AXI4 read port
=================

4.1 Signals
-----------

The signals are listed below, with the value of each control output while
rst_n is asserted. Meanings are in the specification, section 5.3.

=============  ===  =====  ========  =========================================
Port           Dir  Width  In reset  Value
=============  ===  =====  ========  =========================================
l2_arvalid     out  1      0
l2_arready     in   1
l2_arid        out  5                leader's walk queue entry, 0 to WALK_ENTRIES-1
l2_araddr      out  48
l2_arlen       out  8                3 for a group, 0 for a host-table entry
l2_arsize      out  3                5 for a group, 3 for a host-table entry
l2_arburst     out  2                1 (INCR)
l2_rvalid      in   1
l2_rready      out  1      0         1 whenever the core domain is out of reset
l2_rid         in   5
l2_rdata       in   256
l2_rresp       in   2
l2_rlast       in   1
=============  ===  =====  ========  =========================================

4.2 Rules
---------

The block keeps to the AXI4 read rules, and adds the following:

- Once l2_arvalid is 1, it stays 1 with every AR field unchanged until the
  edge at which l2_arready is 1. The block may issue one read in every cycle.
- A read is outstanding from its AR handshake to the handshake of its beat
  with l2_rlast. At most one read is outstanding for each ID, so at most
  WALK_ENTRIES reads are outstanding.
- A group read is 128 bytes at a 128-byte aligned address, returned as four
  beats in address order (specification, section 3). A host-table read is one
  beat, and the entry lies in bits ``64*addr[4:3]`` upward (section 3.3).
- The L2 side returns exactly l2_arlen + 1 beats for each read, with l2_rlast
  on the last, even when a beat carries an error.
- Beats of different IDs may interleave in any order. Beats of one ID come in
  order. l2_rready is never held low, so the L2 side never waits.
- OKAY and EXOKAY beats carry data. SLVERR or DECERR on any beat makes the
  whole read fail (section 8, bus errors). From release 1.1 the first such
  beat is also recorded in the registers (section 6).
- Two group reads with the same cache index (group number bits 7:0, native
  or guest table) are never outstanding together, unless one of them is
  stale. A read is stale when its l2_arvalid rose no later than the edge at
  which an invalidation takes effect (section 8), even if its address
  handshake comes later. A stale read installs nothing.
- The block never writes memory and has no write channels.

5. AXI4-Lite port
=================

5.1 Signals
-----------

The signals are listed below, with the value of each control output while
cfg_rst_n is asserted. Meanings are in the specification, section 5.4.

=============  ===  =====  =========
Port           Dir  Width  In reset
=============  ===  =====  =========
cfg_awvalid    in   1
cfg_awready    out  1      0
cfg_awaddr     in   8
cfg_wvalid     in   1
cfg_wready     out  1      0
cfg_wdata      in   32
cfg_wstrb      in   4
cfg_bvalid     out  1      0
cfg_bready     in   1
cfg_bresp      out  2
cfg_arvalid    in   1
cfg_arready    out  1      0
cfg_araddr     in   8
cfg_rvalid     out  1      0
cfg_rready     in   1
cfg_rdata      out  32
cfg_rresp      out  2
cfg_phase      out  1      section 9
=============  ===  =====  =========

5.2 Rules
---------

The slave keeps to the AXI4-Lite rules, with one write and one read at a
time:

- The write address and write data are accepted by their own ready, in
  either order or together. The write is done when both have been accepted.
  cfg_bvalid then rises and stays high until cfg_bready. Neither cfg_awready
  nor cfg_wready is 1 again until that B handshake.
- After a read address is accepted, cfg_arready stays 0 until the R
  handshake. cfg_rvalid stays high until cfg_rready.
- Address bits 1:0 are ignored. A listed register answers OKAY. An unlisted
  address answers SLVERR, reads 0, and a write to it changes nothing.
- A write to STATUS answers OKAY and changes nothing, except that from
  release 1.1 a 1 in bit 3 with cfg_wstrb[0] at 1 clears BUS_ERROR.
- Byte strobes are honoured. A field in a byte whose strobe is 0 keeps its
  value.
- The write and read channels are independent. When a read and a write of
  one register are in progress together, the read returns the value before
  or after the write, and which one is free. A read whose address is accepted
  after the write's B handshake returns the written value.

6. Registers
============

The registers are listed below. Field layouts, ranges and reset values are
in the specification, section 6. The last column gives what a write does
beyond storing its fields. Rows marked 1.1 were added by ECO 1 in release 1.1.

=======  ===================  ======  =====  ==============================================
Offset   Name                 Access  Reset  Effect of a write
=======  ===================  ======  =====  ==============================================
0x00     CTRL                 RW      0      FLUSH at 1 is an invalidation. BIST at 1
                                             starts BIST. ENABLE and GUEST are stored.
0x04     STATUS               RO      0      bit 3 at 1 with byte 0 enabled clears
                                             BUS_ERROR (1.1)
0x08     GUEST_PARTITION      RW      0      invalidation
0x10     SEG_BASE_LO          RW      0      invalidation
0x14     SEG_BASE_HI          RW      0      invalidation
0x18     SEG_SIZE             RW      0      invalidation, size held to 0 to 28
0x20     HPT_BASE_LO          RW      0      invalidation
0x24     HPT_BASE_HI          RW      0      invalidation
0x28     HPT_SIZE             RW      8      invalidation, size held to 8 to 28
0x30     GUEST_HPT_BASE_LO    RW      0      invalidation
0x34     GUEST_HPT_BASE_HI    RW      0      invalidation
0x38     GUEST_HPT_SIZE       RW      8      invalidation, size held to 8 to 28
0x40     HOST_BASE_LO         RW      0      invalidation
0x44     HOST_BASE_HI         RW      0      invalidation
0x48     HOST_SIZE            RW      0      invalidation, size held to 0 to 36
0x50     ERROR_ADDR_LO        RO      0      none, answers OKAY (1.1)
0x54     ERROR_ADDR_HI        RO      0      none, answers OKAY (1.1); bits 17:16
                                             READ_KIND (1.4)
=======  ===================  ======  =====  ==============================================

A write to a register from 0x08 to 0x48 is an invalidation whatever its byte
strobes. A write of CTRL is an invalidation only when byte 0 is enabled and
FLUSH is 1. Writes to unlisted addresses between 0x08 and 0x48 are not
invalidations.

The effects of a write reach the core domain as follows:

- An invalidation, and a BIST start, take effect no later than the first
  cfg_clk edge that samples the write's cfg_bvalid high.
- New values of ENABLE and GUEST apply to every request accepted after that
  edge. For a request accepted earlier, the old or the new value applies, and
  which one is free.
- STATUS shows the core domain's state at some edge between the read
  address handshake and cfg_rvalid. BUSY is 1 while any walk queue entry is
  occupied, hits in flight included. ERROR_ADDR_LO and ERROR_ADDR_HI read
  in the same way.
- A clear of BUS_ERROR takes effect one core cycle before the cfg_clk edge
  that raises the write's cfg_bvalid.
- An error beat reaches the record at the core edge after the one at which
  it is sampled at the pins (l2_rvalid at 1), because the read port registers
  the beat. BUS_ERROR is set at that edge, and the record takes the l2_araddr
  of the read with the beat's l2_rid, and the beat's l2_rresp.

7. Latency and throughput
=========================

Latency is counted from the edge that accepts a request to the edge at which
lsu_rsp_valid is first sampled high. The figures below hold without
contention, that is with the skid register empty and no other use of the
cache macros during the request's pass.

=================================================================================  ==================================
Case                                                                               Figure
=================================================================================  ==================================
primary-group hit, native or guest                                                 7 cycles
secondary-group hit, native or guest, whether the primary group is cached or not   9 cycles
limit for any hit                                                                  11 cycles
stream of primary-group hits                                                       one translation every cycle
stream of secondary-group hits                                                     one translation every two cycles
reads issued                                                                       at most one AR a cycle
reads outstanding                                                                  at most WALK_ENTRIES
dependent reads of a guest miss                                                    3, or 5 when its PTE is in the
                                                                                   secondary group
=================================================================================  ==================================

Each of the following takes one read slot from new requests, by holding
stages 0 to 3 for a cycle: a secondary-group read, each beat of a group fill,
a replay, and each host-cache read or fill made by the walk queue. The time a
miss takes depends on the L2 side, and has no limit in this document.

8. Requests that meet
=====================

The table below gives the outcome wherever two requests, or a request and
another event, meet on one address or resource. Where it says the order is
free, a testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two misses on one group (same table and group number)
     - One read. The later miss joins the first walk as a follower, or, if
       that walk ended within the pipeline's depth, is woken at once. Both
       requests are answered from the one fill (specification, section 8.2).
   * - Two misses on one set (different groups, same cache index)
     - The two reads are never outstanding together, unless the first is
       stale (section 4.2). The second read waits
       for the last beat of the first and for the replays it woke. Which group
       is read first is free. Both requests are answered, and the set keeps
       the group filled last.
   * - Two requests whose groups evict each other
     - Each request fetches each of its two groups at most once. When both
       have been searched without a match, it ends with a page fault. No
       request is delayed for ever (section 8.2).
   * - Two segments sharing one segment-table group
     - Two walks, which may read the same address with two reads outstanding
       together. Each installs or faults for its own segment only. A segment
       fault goes only to the requests of the segment that missed
       (sections 8.2 and 8.4).
   * - Two misses of one segment
     - One walk and one SLB entry. The SLB never holds two valid entries for
       one {partition, process, ESID}.
   * - SLB install against a lookup in the same cycle
     - The lookup sees the SLB before or after the install, which is free. A
       miss that results is woken at once and starts no read. A lookup of the
       entry being replaced returns its old translation or misses.
   * - Group fill against a lookup of the same set
     - Fill beats and lookups never use the macros in the same cycle. A lookup
       before the first beat sees the old group, one during the fill sees the
       set invalid, and one after the last beat sees the new group. A lookup
       never sees two groups mixed.
   * - Host-cache fill against a lookup of the same set
     - The fill is one write. The lookup sees the entry before or after it.
   * - Invalidation against walks (flush, write to 0x08 to 0x48,
       configuration reset)
     - As in section 9 of the specification. Every cache and SLB entry is
       cleared and every walk in flight is marked stale. A stale read takes
       its remaining beats, installs nothing, and keeps its ID until its
       last beat. A new read of the same set or group may be outstanding
       with it. Every request accepted before the invalidation took effect
       is looked up again from stage 1 with the new settings once its entry
       has no read outstanding. A response first sampled high after the edge
       at which the write's cfg_bvalid is first high reflects the new
       settings. One sampled no later than the edge at which the write's
       address and data have both been accepted reflects the old. Between
       the two, either is correct. For a configuration reset, the fourth
       cfg_clk edge after cfg_rst_n falls takes the place of the cfg_bvalid
       edge.
   * - Two invalidations during one walk
     - The walk stays stale and installs nothing, however many invalidations
       follow.
   * - Write of ENABLE or GUEST against requests in flight
     - Section 6 of this document. A request accepted before the write's
       cfg_bvalid edge gets the response for the old or the new value.
   * - Core reset alone, rst_n, during traffic
     - Section 9.
   * - Configuration reset alone, cfg_rst_n, during traffic
     - Section 9.
   * - BIST start during traffic
     - Section 10.
   * - Tag reuse
     - Section 3.4.
   * - AXI4-Lite write against a concurrent read
     - Section 5.2. The read returns the old or the new value.
   * - L2 read ID reuse
     - A new read with an ID is issued only after the last beat of the
       previous read with that ID has been accepted, stale reads included.
       After rst_n, no earlier read is outstanding.
   * - Bus error on a read with merged requests
     - The read installs nothing. Its leader and every follower end with the
       bus fault (code 4). A request accepted no later than the edge after
       the read's last beat, and not a follower, either ends with the bus
       fault or walks again, and which one is free. A group fill that fails
       on any beat leaves the set invalid.
   * - Bus error on a stale read
     - The requests restart as after any invalidation. None ends with the bus
       fault because of that read. From release 1.1 the read is recorded like
       any other (specification, section 6.1).
   * - Bus error against BUS_ERROR already at 1 (1.1)
     - BUS_ERROR stays 1 and ERROR_ADDR_LO and ERROR_ADDR_HI keep the first
       error's read and response.
   * - Clearing write of STATUS against a bus error (1.1)
     - Counted at the edge at which the clear takes effect (section 6) and the
       edge at which the error reaches the record. An error one core cycle
       before the clear is cleared with the bit, and the address registers
       keep what they held after it, which is that error's read if the bit
       was 0 before it. An error in the same cycle wins: BUS_ERROR stays 1
       and the record is the new error's. An error one cycle after the clear
       sets the bit again and is recorded. No error beat is lost. In test
       mode a clearing write may or may not act.
   * - Bus error against a configuration reset (1.1)
     - The record is cleared while the reset acts in the core domain, and an
       error beat in that time is not recorded. Which of the beats within
       four core cycles of the fall or the release of cfg_rst_n are
       recorded is free.
   * - Bus error offered while rst_n is low (1.1)
     - Outside the protocol, since the L2 side is reset with rst_n. Whether
       such a beat is recorded is free.

9. Resets
=========

The effect of each reset alone is given below, as seen at the ports. The
specification, section 10.1, gives the effect inside.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - rst_n alone
     - cfg_rst_n alone
   * - lsu\_
     - lsu_req_ready is 0. lsu_rsp_valid is 0 from the fourth core edge
       after the fall. A response before that belongs to a dropped request
       and is ignored. Requests in flight are lost.
     - Requests are still accepted. Those in flight restart (section 8).
       A response first sampled after the fourth cfg_clk edge after the
       fall ends with the disabled fault (code 6), or with the partition
       fault (code 5) when its partition is not 0, because ENABLE and GUEST
       are 0.
   * - l2\_
     - l2_arvalid and l2_rready are 0. The L2 side is reset with rst_n and
       drops its outstanding reads.
     - Reads outstanding complete and their beats are discarded.
   * - cfg\_
     - Transfers go on. Registers keep their values, and from release 1.1
       the bus error record too. STATUS reads BUSY, and the BIST bits, at 0.
       A clearing write of STATUS acts.
     - cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid are 0
       from the fall, whatever was in progress. A transfer in progress is
       dropped, and the AXI4-Lite master is reset with cfg_rst_n. Registers
       return to their reset values, which is an invalidation, and from
       release 1.1 the bus error record is cleared.
   * - bist\_
     - bist_done and bist_fail are 0. A BIST run in progress is abandoned.
     - No effect. A BIST run goes on.
   * - cfg_phase
     - Keeps toggling.
     - Toggles at the first two cfg_clk edges after the fall, while the
       reset passes its synchroniser, and is held at 0 from the third until
       the reset ends. Toggles again from the first cfg_clk edge after that.

When both resets are asserted, every effect above applies. An access offered
in the first cycle in which a port's ready is 1 after a reset is accepted and
served normally.

10. BIST
========

BIST runs March C- over all ten macros (specification, section 10.2). A run
goes as follows:

1. A rising edge of bist_start, or a write of CTRL with BIST at 1, requests a
   start. lsu_req_ready, bist_done and STATUS BIST_DONE fall, and STATUS
   BIST_RUNNING rises.
2. Every request already accepted is answered normally, and every walk ends.
3. When the pipeline and walk queue are empty, the test runs.
4. At the end, bist_done and STATUS BIST_DONE rise, bist_fail and
   STATUS BIST_FAIL give one bit for each macro, STATUS BIST_RUNNING falls,
   and lsu_req_ready returns.
   Every group-cache and host-cache entry is invalid. The SLB keeps its
   entries.

A start requested while another is waiting or running is ignored. A start
requested while rst_n is asserted is ignored. AXI4-Lite accesses go on during
BIST, and an invalidation written then clears the SLB as usual.

11. Test mode and scan
======================

In functional use test_mode and scan_en are 0, and scan_out is 0. In test
mode clk carries test_clk, both resets are held inactive inside, and every
register but the test-control registers is on a scan chain.

The 16 chains form four groups. Group g holds chains 4g to 4g+3, which run
from scan_in[4g+3:4g] to scan_out[4g+3:4g]. With test_mode at 1 the pins
are used as follows:

- scan_en at 1 shifts. Exactly one group shifts at each test_clk edge, in the
  order 0, 1, 2, 3, 0 and so on. The first edge at which scan_en is sampled 1
  after it was 0 shifts group 0.
- scan_en at 0 captures. Every group is clocked at each such edge.
- Every register inverts the bit it passes on, so a bit leaves a chain
  inverted when the chain's length is odd.

A chain of L registers therefore takes about 4L test_clk edges to load, and
all chains load together. The chain lengths and order are handed off with the
views (Diver-MMU Integration Notes, section 7).
