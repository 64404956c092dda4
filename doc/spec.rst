.. ============================================================================
.. spec.rst : Diver-MMU functional specification
.. ============================================================================

=========================================
Diver-MMU Segment and Page Translation
=========================================

1. Design
=========

Diver-MMU translates 64-bit effective addresses from one core's load-store unit into
48-bit real addresses. A 16-entry segment lookaside buffer (SLB) maps the effective
segment to a virtual segment. A direct-mapped cache of 256 hashed page-table groups
(the group cache) and a 256-entry host translation cache (the host cache) serve hits
in a fixed pipeline. Misses wait in a walk queue, which reads the segment table, the
hashed page table and the host table over a 256-bit AXI4 read port. An AXI4-Lite port
holds the table bases and sizes, the enables and the memory BIST control.

The block is one level, ``diver_mmu``, implemented flat in ASAP7 at 800 MHz.

2. Address formats
==================

2.1 Effective and virtual addresses
-----------------------------------

Segments are 256 MB. The fields below are used throughout.

=====================  ========  ===========================================
Field                  Width     Definition
=====================  ========  ===========================================
ESID                   36        effective address bits 63:28
segment offset         28        effective address bits 27:0
VSID                   40        from the SLB entry
virtual address (VA)   68        {VSID, segment offset}
page index             16/12/4   segment offset bits 27:12, 27:16 or 27:24
VPN                    56        VA bits 67:12
real address           48        AXI4 address width
RPN                    36        real address bits 47:12
=====================  ========  ===========================================

2.2 Page sizes
--------------

Each segment has one base page size, taken from its segment-table entry.

====  ==========  ===========  ===========================
Code  Page size   Page index   VPN bits ignored in compare
====  ==========  ===========  ===========================
0     4 KB        VA 27:12     none
1     64 KB       VA 27:16     VA 15:12
2     16 MB       VA 27:24     VA 23:12
3     reserved    none         entry is treated as invalid
====  ==========  ===========  ===========================

2.3 Request classes
-------------------

A request's partition ID decides its class.

===========================================================  ==========  ==============================
Partition ID                                                 Class       Tables
===========================================================  ==========  ==============================
0                                                            native      segment table, native HPT
equal to GUEST_PARTITION, GUEST_PARTITION not 0, CTRL.GUEST  guest       segment table, guest HPT, host
any other                                                    none        partition fault, no walk
===========================================================  ==========  ==============================

The segment table, the native page table and the host table lie in real memory. The
guest page table lies in guest real memory, so every guest group address and every
guest final page passes a host translation.

3. Table formats
================

All tables are little-endian. A 128-byte group holds eight 16-byte entries, and
entry ``i`` occupies bytes ``16*i`` to ``16*i+15``. A group is read as four 256-bit
beats in address order, so beat ``b`` carries entries ``2b`` (data bits 127:0) and
``2b+1`` (data bits 255:128).

3.1 Segment-table entry (STE)
-----------------------------

The segment table is a hashed table of ``2**SEG_SIZE`` groups at SEG_BASE. The
group of segment {partition, process, ESID} is

``seg_group = (ESID[27:0] ^ {process[19:0], partition[7:0]}) & (2**SEG_SIZE - 1)``

and it is read at ``SEG_BASE + 128 * seg_group``. The entry layout is as follows.

=======  =========  ==============================================
Bits     Field      Meaning
=======  =========  ==============================================
0        V          entry valid
2:1      PSIZE      base page size of the segment (section 2.2)
14:3     PARTITION  partition ID
34:15    PROCESS    process ID
70:35    ESID       effective segment ID
110:71   VSID       virtual segment ID
127:111  reserved   ignored
=======  =========  ==============================================

An STE matches when V is 1, PSIZE is not 3, and PARTITION, PROCESS and ESID equal
the request's. If more than one entry of a group matches, the lowest-numbered entry
is taken. No match in the group is a segment fault.

3.2 Page-table entry (PTE)
--------------------------

Each hashed page table has ``2**SIZE`` groups, SIZE from 8 to 28. The hash for a
request with virtual segment VSID, page index P and page size S is

``primary = (VSID[27:0] ^ P) & (2**SIZE - 1)``, P zero-extended to 28 bits,

``secondary = (~VSID[27:0] ^ P) & (2**SIZE - 1)``, the complement of the primary
before the mask.

The group is read at ``BASE + 128 * group``. The entry layout is as follows.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
0        V          entry valid
1        H          1 if the entry was placed by the secondary hash
3:2      PSIZE      page size (section 2.2)
59:4     AVPN       VA bits 67:12 (bits that the page size ignores are not compared)
63:60    reserved   ignored
99:64    RPN        real page number (low 4 or 12 bits ignored for 64 KB or 16 MB)
111:100  ATTR       attributes, returned unchanged
127:112  reserved   ignored
=======  =========  ================================================================

A PTE matches when V is 1, H equals the hash used, PSIZE equals the segment's page
size, and AVPN equals the request's VA bits 67:12 outside the ignored bits. If more
than one entry matches, the lowest-numbered is taken. Where both groups of a page
hold a matching PTE, which one answers is free.

The response RPN is that of the 4 KB frame holding the address, so for a 64 KB page
it is {RPN[35:4], EA[15:12]} and for a 16 MB page {RPN[35:12], EA[23:12]}.

3.3 Host-table entry
--------------------

The host table is a linear table of ``2**HOST_SIZE`` 8-byte entries at HOST_BASE,
indexed by guest page number (guest real address bits 47:12, 36 bits). The entry for
guest page ``gpn`` is read at ``HOST_BASE + 8 * gpn`` as a single beat (ARLEN 0,
ARSIZE 3), and its data lies in bits ``64*addr[4:3]`` upward of the beat.

=======  =========  ===================================
Bits     Field      Meaning
=======  =========  ===================================
0        V          entry valid
11:1     reserved   ignored
47:12    HRPN       host real page number
63:48    reserved   ignored
=======  =========  ===================================

A guest page number of ``2**HOST_SIZE`` or more, or an entry with V at 0, is a host
fault. No read is made for a page beyond the table, so such a page gives the host
fault, also while ENABLE is 0.

3.4 Guest translation
---------------------

A guest request uses the guest page table (GUEST_HPT_BASE, GUEST_HPT_SIZE). The
group address ``GUEST_HPT_BASE + 128 * group`` is a guest real address. It is
translated through the host table before the group is read, and the group is read
at ``{HRPN, guest address[11:0]}``. The matching guest PTE gives a guest RPN for the
4 KB frame (section 3.2), which is translated again. The response carries the HRPN
of that frame, page size 0 (4 KB) and the guest PTE's attributes.

4. Cache formats
================

4.1 Group cache
---------------

The group cache has 256 sets, indexed by group number bits 7:0. A set holds one
whole group: PTE ``i`` in data macro ``i`` (eight 256x128 macros) and the set's tag
in the 256x34 tag macro. The tag word is

================  ============================================
Tag word bits     Field
================  ============================================
0                 table (0 native HPT, 1 guest HPT)
20:1              group number bits 27:8
33:21             zero
================  ============================================

The set's valid bit is a register, not a macro bit.

4.2 Host cache
--------------

The host cache has 256 sets, indexed by guest page number bits 7:0, in one 256x64
macro. The word holds the guest page number bits 35:8 in bits 63:36 and the HRPN in
bits 35:0. The valid bit of each set is a register.

5. Ports
========

5.1 Summary
-----------

Port names are grouped by interface, and the prefix decides the edge and budget.

=========================  ======  =======  ================================================
Group                      Edge    Clock    Budget
=========================  ======  =======  ================================================
lsu_req_*, lsu_rsp_*       west    core     560 ps in and out
l2_*                       east    core     680 ps in and out
cfg_*                      south   cfg      1,250 ps in and out
bist_*                     south   core     1,000 ps in and out
scan_*, test_mode          south   test     1,000 ps in shift mode
clk, rst_n, cfg_rst_n      south   none     clock and asynchronous resets
=========================  ======  =======  ================================================

5.2 Load-store port
-------------------

The request channel is valid/ready. The response channel has no ready.

=====================  ===  =====  =============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =============================================
lsu_req_valid          in   1      request valid
lsu_req_ready          out  1      request accepted when valid and ready are 1
lsu_req_ea             in   64     effective address
lsu_req_partition      in   12     partition ID
lsu_req_process        in   20     process ID
lsu_req_tag            in   6      request tag
lsu_rsp_valid          out  1      response valid for one cycle
lsu_rsp_tag            out  6      tag of the request
lsu_rsp_rpn            out  36     real page number of the 4 KB frame
lsu_rsp_page_size      out  2      page size code (section 2.2)
lsu_rsp_attr           out  12     PTE attributes
lsu_rsp_fault          out  3      fault code (section 7)
=====================  ===  =====  =============================================

The load-store unit keeps at most one request in flight for each tag and reuses a
tag only after its response. Responses return in any order. A faulting response has
RPN, page size and attributes at 0.

5.3 AXI4 read port
------------------

The block is an AXI4 read master with one outstanding read per walk queue entry.

=============  ===  =====  ===================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===================================================
l2_arvalid     out  1      read address valid
l2_arready     in   1      read address ready
l2_arid        out  5      walk queue entry number of the walk's leader
l2_araddr      out  48     byte address
l2_arlen       out  8      3 for a group, 0 for a host-table entry
l2_arsize      out  3      5 for a group, 3 for a host-table entry
l2_arburst     out  2      1 (INCR)
l2_rvalid      in   1      read data valid
l2_rready      out  1      1 outside reset
l2_rid         in   5      read ID
l2_rdata       in   256    read data
l2_rresp       in   2      OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3
l2_rlast       in   1      last beat
=============  ===  =====  ===================================================

Read data of different IDs may interleave. Beats are never held back (l2_rready is
1 whenever the core domain is out of reset). rst_n is the reset of this interface at
both ends, so the L2 side drops its outstanding reads with it.

5.4 AXI4-Lite port
------------------

The AXI4-Lite slave runs on cfg_clk, at half the core clock and in phase with it.

=============  ===  =====  =============================================
Port           Dir  Width  Meaning
=============  ===  =====  =============================================
cfg_awvalid    in   1      write address valid
cfg_awready    out  1      write address ready
cfg_awaddr     in   8      byte address
cfg_wvalid     in   1      write data valid
cfg_wready     out  1      write data ready
cfg_wdata      in   32     write data
cfg_wstrb      in   4      byte strobes
cfg_bvalid     out  1      write response valid
cfg_bready     in   1      write response ready
cfg_bresp      out  2      OKAY 0, SLVERR 2
cfg_arvalid    in   1      read address valid
cfg_arready    out  1      read address ready
cfg_araddr     in   8      byte address
cfg_rvalid     out  1      read data valid
cfg_rready     in   1      read data ready
cfg_rdata      out  32     read data
cfg_rresp      out  2      OKAY 0, SLVERR 2
cfg_phase      out  1      toggles on every cfg_clk rising edge
=============  ===  =====  =============================================

The slave takes one write and one read at a time. Address bits 1:0 are ignored.

5.5 Test and BIST ports
-----------------------

The test pins are listed below.

=============  ===  =====  ==========================================================
Port           Dir  Width  Meaning
=============  ===  =====  ==========================================================
bist_start     in   1      a rising edge, sampled on core_clk, starts memory BIST
bist_done      out  1      BIST has ended, held until the next start
bist_fail      out  10     one bit a macro, valid while bist_done is 1
scan_in        in   16     scan chain inputs
scan_out       out  16     scan chain outputs, 0 while test_mode is 0
scan_en        in   1      scan shift enable
test_mode      in   1      test mode
clk            in   1      core clock, or test clock in shift mode
rst_n          in   1      core reset, active low, asynchronous
cfg_rst_n      in   1      configuration reset, active low, asynchronous
=============  ===  =====  ==========================================================

bist_fail bits 7:0 belong to data macros 0 to 7, bit 8 to the tag macro and bit 9 to
the host cache macro.

6. Registers
============

The registers sit in the cfg_clk domain, except STATUS and the bus error record,
which the core domain holds and which read in the same way. Unlisted addresses read 0
and answer SLVERR, and writes to them change nothing. Bits outside the listed fields
read 0 and ignore writes. Reset values are 0, except
HPT_SIZE and GUEST_HPT_SIZE, which reset to 8. Byte strobes are honoured. A write to
STATUS answers OKAY and changes nothing, except that a 1 in bit 3 with byte strobe 0
clears BUS_ERROR. Rows marked 1.1 were added by ECO 1 in release 1.1 (section 6.1).

=======  ===================  ======  ======================================================
Offset   Name                 Access  Fields
=======  ===================  ======  ======================================================
0x00     CTRL                 RW      0 ENABLE, 1 GUEST, 2 FLUSH (write 1, reads 0),
                                      3 BIST (write 1, reads 0)
0x04     STATUS               RO      0 BIST_RUNNING, 1 BIST_DONE, 2 BUSY, 25:16 BIST_FAIL,
                                      3 BUS_ERROR (1.1, write 1 to clear)
0x08     GUEST_PARTITION      RW      11:0 partition ID of the guest
0x10     SEG_BASE_LO          RW      31:7 segment table base bits 31:7
0x14     SEG_BASE_HI          RW      15:0 segment table base bits 47:32
0x18     SEG_SIZE             RW      4:0 log2 of the group count, 0 to 28
0x20     HPT_BASE_LO          RW      31:7 native page table base bits 31:7
0x24     HPT_BASE_HI          RW      15:0 base bits 47:32
0x28     HPT_SIZE             RW      4:0 log2 of the group count, 8 to 28
0x30     GUEST_HPT_BASE_LO    RW      31:7 guest page table base (guest real) bits 31:7
0x34     GUEST_HPT_BASE_HI    RW      15:0 base bits 47:32
0x38     GUEST_HPT_SIZE       RW      4:0 log2 of the group count, 8 to 28
0x40     HOST_BASE_LO         RW      31:3 host table base bits 31:3
0x44     HOST_BASE_HI         RW      15:0 base bits 47:32
0x48     HOST_SIZE            RW      5:0 log2 of the entry count, 0 to 36
0x50     ERROR_ADDR_LO        RO      31:3 l2_araddr bits 31:3 of the recorded read,
                                      1:0 RRESP of its first failing beat (1.1)
0x54     ERROR_ADDR_HI        RO      15:0 l2_araddr bits 47:32 of the recorded read (1.1),
                                      17:16 READ_KIND of the recorded read (1.4)
=======  ===================  ======  ======================================================

A size written outside its range is stored as the nearest end of the range, judged
on the field's bits alone (0x5A5A5A5A written to HPT_SIZE stores 26). STATUS
BUSY is 1 while any walk queue entry is occupied. Bases are added to the group or
entry offset, so software aligns each base to its table's size.

A write to any register from 0x08 to 0x48, whatever its strobes, a write of CTRL
with FLUSH at 1, and a configuration reset are invalidations (section 9). A write of
ENABLE or GUEST acts on requests that reach the SLB after it, and a request in flight
may see the old or the new value. ENABLE gates walks only. With ENABLE at 0, a
request that hits in the SLB and the caches is still translated, and one that needs
a walk ends with the disabled fault.

6.1 Bus error record
--------------------

Release 1.1 adds a record of the first bus error, built as ECO 1 on the final
layout of release 1.0. STATUS.BUS_ERROR rises when any read that the block issued
returns SLVERR or DECERR on any beat. Every read counts: segment-table groups,
page-table groups and host-table entries, guest or native, and the reads of a walk
that has gone stale, since the bus saw the error all the same. ERROR_ADDR_LO and
ERROR_ADDR_HI hold the l2_araddr of the recorded read and the RRESP of the beat that
was recorded (2 for SLVERR, 3 for DECERR).

The record is taken when an error beat finds BUS_ERROR at 0, or arrives at the edge
at which a clearing write takes effect. Otherwise it is held. A later error while
BUS_ERROR is 1 changes neither address register, and after a clear they keep their
values until the next error. Where an error and a clear meet, the error wins:
BUS_ERROR stays 1 and the record is the new error's. Software that clears the bit
and finds it set again therefore reads an error that came with or after its clear.

The record is held in the core domain and loaded from the read port's registered
beat, so a beat sampled at the l2\_ pins at a core edge reaches the record at the
next one. A clearing write takes effect at the core edge one core cycle before the
cfg_clk edge at which its cfg_bvalid rises. That is the edge at which the core
domain samples a write's invalidation and BIST pulses. An error beat at either core
edge of a cfg_clk period is therefore recorded, also in the cycles of a clearing
write. In test mode, where cfg_clk follows every core pulse, a clearing write may or
may not act, as the timing of writes there is not specified (section 9). The
configuration reset clears the record, through its synchroniser in the core domain.
The core reset does not, so software can read after a core reset what happened
before it.

From release 1.4, ERROR_ADDR_HI bits 17:16 give READ_KIND, the kind of the
recorded read: 0 for a segment-table group, 1 for a page-table group, native or
guest, and 2 for a host-table entry; 3 is not used. READ_KIND is taken and held
with the address and RRESP, by the rules above, and the configuration reset clears
it. Bits 31:18 read 0. A hypervisor needs the kind because a guest's page-table
group is read at a host-translated address (section 15).

Writes to ERROR_ADDR_LO and ERROR_ADDR_HI answer OKAY, change nothing and are not
invalidations. The fault codes of section 7 and every other behaviour of release
1.0 stay as they were.

7. Fault codes
==============

The response's fault code is one of the following.

====  ==============  ==========================================================
Code  Name            Cause
====  ==============  ==========================================================
0     none            translation returned
1     segment         no STE matched in the segment's group
2     page            no PTE matched in the primary or the secondary group
3     host            host entry invalid, or guest page beyond the host table
4     bus             SLVERR or DECERR on any beat of a read for the request
5     partition       the partition ID is neither 0 nor the enabled guest
6     disabled        a walk was needed while CTRL.ENABLE was 0
====  ==============  ==========================================================

8. Operation
============

8.1 Lookup pipeline
-------------------

A hit takes one pass through a fixed pipeline. The stages are listed below.

=====  ==========  ==========================================================================
Stage  Name        Work
=====  ==========  ==========================================================================
0      accept      request captured in the port register (or the skid register)
1      segment     SLB compare of {partition, process, ESID} on all 16 entries
2      hash        primary or secondary group, cache index and tag, merge key
3      read        group cache read of the tag and eight entries
4      compare     tag compare, eight entry compares, one-hot select
5      host read   guests: host cache read for the final page
6      respond     HRPN merged, page size and fault formed, response register loaded
=====  ==========  ==========================================================================

Latency is counted from the clock edge that accepts a request to the edge at which
lsu_rsp_valid is first sampled high. Without contention, a primary-group hit takes 7
cycles and a secondary-group hit 9, guest or native. The limit is 11. Primary hits
sustain one translation a cycle. A stream of secondary hits runs at one every two
cycles, because each reads the group cache twice.

Other uses of the group cache and host cache macros (secondary reads, fills,
replays, host-cache reads and fills by the walk queue) take a read slot from new
requests by holding stages 0 to 3 for a cycle. A one-entry skid register takes a
request accepted in a held cycle. lsu_req_ready comes from a register and does not
depend on lsu_req_valid. It falls while the skid register is full, while no walk
queue entry is free, while the core domain is in reset, and from a BIST start until
the test ends.

8.2 Walk queue
--------------

The walk queue has WALK_ENTRIES entries (section 11). An entry is reserved when a
request is accepted and released when its response leaves, so a miss always finds
its entry. Each entry holds one request and its walk state. A request needs one of
three walk kinds.

=======  ===============================  ==============================================================
Kind     Merge key                        Read
=======  ===============================  ==============================================================
segment  {partition, process, ESID}       segment-table group, searched as beats arrive
group    {table, group number}            page-table group, written into the group cache
host     guest page number                one host-table entry, written into the host cache when V is 1
=======  ===============================  ==============================================================

A segment walk installs over the SLB entry installed longest ago.

The merge check compares each new miss with every entry in one cycle. A miss whose
kind and key equal those of a walk that has not ended, and whose entry is not stale,
becomes a follower and issues no read. The merge check sits at stage 6. An ended
walk stays in the merge check until the replay of its leader has left stage 6.
Every request that looked up the SLB or the group cache before the walk ended, in
the pass that forms its walk key, is ahead of that replay in the pipeline, whatever
the holds, and a miss that matches the
ended walk there is woken at once with its outcome. The end of a walk, by install or by fault, wakes
its leader and every follower.

Woken requests replay with priority over new requests. A request woken by a segment
walk replays from stage 1. A request woken by a group or host walk replays from
stage 3 with the group it waited for. A request restarted by an invalidation
(section 9) also replays from stage 1. Replays from stage 3 go before replays from
stage 1, and each of the two kinds goes round robin over the entries, from the entry
after the last one granted.

A secondary read that loses its slot to a fill beat waits in the steer register and
takes the first cycle without a fill, ahead of replays and new requests. Stages 0 to
3 hold while it waits. The request that reaches stage 3 in the next cycle can steer
too, and waits behind it in a second register. After that cycle only fills and
secondary reads reach stage 3 until both have read. A request therefore never
leaves the pipeline to repeat a pass because a fill beat took its slot.

Each entry records which of its two groups it has searched with no match. A group
that the request has searched is never fetched again for it, and once both groups
are searched without a match the request ends with a page fault. A primary group
that is cached with no match is therefore not refetched. A primary group that is not
cached is fetched only when the secondary group is not cached or holds no match. A
match in the cached secondary group answers as a secondary-group hit, with no walk.

A group walk issues its AR only when no other group walk in flight that is not stale
(section 9) has the same cache index, only after the requests woken by the previous fill of that set have left the
pipeline from their replay, and only while no ended walk of that set is still in the
merge check, since a miss that joins it there is woken at stage 6. A read is stale
when its walk was marked stale by the time its AR was issued, whenever the L2 side
accepts it, and a stale read installs nothing, so it holds no set. A group walk also
waits while a guest whose PTE hit in that set walks the host entry of its final
page, until the guest's replay has left the pipeline. Two fills never mix in one set,
a replay always reads its group once after the fill, and two guests whose groups and
final pages share sets cannot evict each other's group between fill and replay for
ever. R beats are never held back. Each group beat writes its two entries
into two data macros, the first beat clears the set's valid bit and the last writes
the tag and sets it.

A guest group walk first looks the group's guest page up in the host cache, and
walks the host table only on a miss. A guest in the common case holds its entry for
three dependent reads (host entry of the group address, group, host entry of the
final page), and five when its PTE is in the secondary group.

Host walks follow the same rule on the host cache. A host walk issues its AR only
when no other host walk in flight that is not stale has the same host-cache index,
only after the
requests woken by the previous fill of that set have left the pipeline from their
replay, and only while no ended host walk of that set is in the merge check. A
replay woken by a host fill reads the group cache at stage 3 and the host cache at
stage 5, so the set stays held through the whole pass, including any wait of its
secondary read.

A read that returns SLVERR or DECERR on any beat installs nothing. Its leader and
followers end with the bus fault. An error on any beat of a group fill leaves that
set invalid.

8.3 Forward progress
--------------------

A walk ends with its last R beat. From that beat, every request that the walk woke
responds, or leaves stage 6 to start its next walk, within 48 x WALK_ENTRIES core
cycles (864 at 18), provided that no configuration write, reset, BIST start or test
mode comes in between. An L2 that holds its AR or R channel delays no replay, since
a replay waits only for fill beats and other requests' slots.
The bound follows from the rules of sections 8.1 and 8.2 and is counted as below
for a woken request X.

* No new request enters stage 3 while X waits for its replay or for its secondary
  read, since replays and waiting secondary reads hold stages 0 to 3. Every other
  request in the window therefore holds one of the other WALK_ENTRIES - 1 entries.
* A request makes at most seven passes, or eight in the case below: its first, one
  replay after a segment walk and one after each of at most five group or host walks
  (host entry of the primary group, primary group, host entry of the secondary
  group, secondary group, host entry of the final page).
* The wait of section 8.2 holds back only fills issued after a guest's hit, and a
  lookup before a fill's first beat sees the old group. A fill of the same set
  that was already issued can therefore evict a cached group in which a guest hit
  while the guest walks its final page's host entry. The guest's replay then misses,
  and it fetches that group, and possibly the final page's host entry, again. This
  happens at most once for a request, which then holds the set for its own fill.
  Such a request reads at most the segment group, the primary group's host entry
  and group, the final page's host entry, and then the secondary group's host entry
  and group and the final page's host entry again, in eight passes.
* The macro slot of a cycle goes to a fill beat, a secondary read, a replay read or
  a primary read. Each other entry takes at most 45 cycles in the window: 24 fill
  beats (six reads counted at four beats) and 21 slots for seven passes (three a
  pass), or, after an eviction, 16 fill beats (seven reads, each host-table read at
  its one beat) and 24 slots for eight passes, 40 cycles.
* Replays of one kind go round robin, and a replay at stage 3 goes before one at
  stage 1, so X is granted once the other entries' passes in the window are done.
  X's own wake, grant and pass take at most 16 cycles.

This gives 45 x (WALK_ENTRIES - 1) + 16 cycles, within 48 x WALK_ENTRIES. The
bench asserts the bound in every run, from the last beat of each read to the
response of every request that was waiting for it.

8.4 Segment faults and merged requests
--------------------------------------

The segment walk's key holds the whole segment identity, so requests of different
segments never merge even when their entries share a segment-table group. A segment
fault therefore belongs to every request that waited on that walk.

9. Invalidation
===============

An invalidation (section 6) takes effect in the core domain one core cycle after the
core edge that raises the write's cfg_bvalid, which is before the first cfg_clk edge
that samples cfg_bvalid high. It clears the SLB, every group-cache
and host-cache valid bit, and marks every occupied walk queue entry stale.

A stale entry joins no merge and installs nothing. An entry whose read is
outstanding takes its remaining beats and discards them. Every request that was
accepted before the invalidation took effect, whether in the pipeline or waiting in
the walk queue, is looked up again from stage 1 with the new settings once its entry
has no read outstanding, and its walk records and searched groups are cleared.

At the ports this gives three windows. A response first sampled after the first
cfg_clk edge that samples the write's cfg_bvalid high reflects the new settings. A response
sampled no later than the edge at which the write's address and data are both
accepted reflects the old settings. Between the two, either is correct. For a
configuration reset, the fourth cfg_clk edge after cfg_rst_n falls takes the place
of the first cfg_clk edge that samples cfg_bvalid high.

These windows are stated for the divided cfg_clk, and leave one core cycle between
the point at which an invalidation takes effect and the first cfg_clk edge that
samples cfg_bvalid high. In test mode cfg_clk follows every core pulse. A write there
still invalidates, but its timing against the windows is not specified.

10. Resets and BIST
===================

10.1 Resets
-----------

Both resets are active low, asynchronous at the pins, synchronised into their own
domains and then act synchronously. In test mode the synchronised resets are held
inactive.

=============================  ====================================================================
Reset                          Effect
=============================  ====================================================================
rst_n alone                    lsu_req_ready, l2_arvalid and l2_rready are 0 while it is asserted.
                               The pipeline, the walk queue, the SLB, all cache valid bits and
                               BIST are cleared. Responses of requests in flight are lost.
                               Registers keep their values, the bus error record too.
                               The L2 side is reset with it.
cfg_rst_n alone                cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid are
                               0 while it is asserted, and a transfer in progress is dropped at
                               both ends.
                               Registers return to their reset values, the bus error record
                               is cleared, and it is an invalidation.
                               Requests in flight restart. A response first sampled after the
                               fourth cfg_clk edge after the fall ends with the disabled fault,
                               or the partition fault when its partition is not 0 (section 9).
both                           everything above
=============================  ====================================================================

cfg_clk keeps dividing through a reset of either domain alone. While both resets
are asserted together, the divider passes every core pulse, so the configuration
reset is applied whatever state the block powered up in, and division restarts when
the first of the two synchronised resets is released. A reset pin must be held low
for at least four cycles of its domain's clock. rst_n lowers lsu_req_ready,
l2_arvalid and l2_rready at the pins as soon as it falls, as an interface reset,
and cfg_rst_n lowers cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and
cfg_rvalid in the same way, while the registers behind them see the synchronised
reset. cfg_phase toggles at
the first two cfg_clk edges after cfg_rst_n falls, while the reset passes its
synchroniser, and is held at 0 from the third until the reset ends. It toggles on
every cfg_clk edge otherwise, through a core reset too. The load-store unit drops
its outstanding tags on rst_n. A reset ends for a port at the first edge of its clock at which the port's ready is high again, which is at most
four cycles of that clock after the pin is released, and an access offered in that
cycle is accepted.

10.2 Memory BIST
----------------

BIST runs March C- on all ten macros in parallel at core_clk. It starts on a rising
edge of bist_start or on a write of CTRL with BIST at 1. The start drops
lsu_req_ready and waits until the pipeline and the walk queue are empty, so no fill
lands during the test. March C- is

``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``

over the 256 words of every macro, with all-zero and all-one words. bist_done and
STATUS.BIST_DONE rise when the test ends, with one fail bit per macro. Afterwards
every group-cache and host-cache valid bit is 0, the SLB keeps its entries, and
lsu_req_ready returns. A start while a test runs is ignored. rst_n abandons a test,
and cfg_rst_n does not stop one. STATUS.BIST_RUNNING is 1 from the start request to
the end of the test.

11. Sizes
=========

WALK_ENTRIES is a parameter of 8 to 24, set to the value whose synthesised size is
nearest the planned 48,000 cells. The AXI4 read ID stays 5 bits wide at any setting.
WALK_ENTRIES is 18, which synthesized to 47,258 cells against 49,136 at 19 at the
RTL freeze.

The RTL was frozen at commit d1f7c54, and the outline with it. The outline follows
from 7,627 um2 of cells with scan flops and 12,313 um2 of macros at 53%, which gives
a core of 237.762 x 158.490 um (37,683 um2) in a die of 242.082 x 162.810 um
(39,413 um2). The floorplan holds these numbers, so a rebuild keeps the outline.
After the freeze an RTL change needs a reason from a report, a review or a failing
test. Two changes followed. For the forward progress of replays (section 8.3 and
review row LW-08), a secondary read that loses its slot to a fill waits in the
pipeline instead of returning to the walk queue. For review rows LW-02 and LW-06,
whose directed tests failed, the set rule of section 8.2 holds a set until the
woken replays have left the pipeline and while an ended walk of the set is in the
merge check, and a guest walking its final page's host entry pins its group set.

Release 1.1 adds the bus error record of section 6.1 as ECO 1, a functional change
made on the final layout of release 1.0. It adds 49 registers (the record's 48 and
the read port's register of RRESP bit 0), and the RTL of release 1.0 stays as it is,
with the change kept as a patch.

12. Test
========

The block has 16 scan chains in four groups of four. Group ``g`` holds chains ``4g``
to ``4g+3`` on scan_in and scan_out bits ``4g`` to ``4g+3``. Every register is on a
chain except the test-control registers (the rotation counter and the registers that
drive the clock-gate enables). The scan flop has an inverted output, so each
register inverts the bit it passes on.

The four groups are clocked through their own clock gates. With test_mode at 1, the
first clock edge sampled with scan_en at 1 shifts group 0 alone, and the following
edges shift groups 1, 2, 3, 0 and so on, one group an edge. Every edge sampled with
scan_en at 0 clocks all four groups (capture). With test_mode at 0 every group is
clocked on every edge. In test mode the divider gate passes every pulse of group 2,
so cfg_clk follows group 2's clock. The gate enables and test enables are formed
from a test-control register that samples test_mode, with scan_en and the rotation
counter, so no case analysis of either mode makes them constant. scan_out is 0 while test_mode is
0.

The chains are stitched at placement, so scan_out reads 0 in the RTL and in the
synthesized netlist, and the registers there take their functional next state on
each edge that clocks their group.

While scan_en is 1, every macro's multiplexer selects the BIST side with its chip
enable low, so random scan data never reads or writes a macro. In scan shift each
macro is therefore idle.

13. The 900 MHz grade
=====================

Release 1.2 is the 900 MHz grade of release 1.1. Its RTL is release 1.1's, so every
port behaves as in release 1.1, cycle for cycle, and only the clocks and the port
budgets below differ. The grade is synthesized and laid out again at the faster
clock in release 1.1's outline (242.082 x 162.810 um), with the same pins, macro
places, M9 straps and bumps, so its abstract equals release 1.1's and it takes the
same slot in the chip.

13.1 Clocks
-----------

The clocks of the grade are listed below. The divider and the test clock work as in
section 2 of the interface notes (Diver-MMU Ports, Registers and Timing).

============  =====  =========  ==============================================
Clock         Mode   Period     Source
============  =====  =========  ==============================================
core_clk      func   1.111 ns   clk
cfg_clk       func   2.222 ns   core_clk divided by two, synchronous
test_clk      shift  2.5 ns     clk
============  =====  =========  ==============================================

Setup uncertainty stays 35 ps and hold uncertainty 10 ps, with the same 5% OCV
derate at SS, 0.63 V, 100 C, and hold also at FF.

13.2 Port budgets
-----------------

The blocks beside Diver-MMU run on the same faster clock, so each interface keeps
the share of its clock period that it has in release 1.1, rounded up to 10 ps. The
AXI4 read port keeps its 120 ps over the load-store port instead, because that
margin is wire to the L2 interface, which is no shorter in the same slot. Its share
alone would give 610 ps. The budgets are derived below.

==========  ========  ====================  ===============  ==========
Pins        Clock     Release 1.1           Share of period  Grade
==========  ========  ====================  ===============  ==========
lsu\_       core_clk  560 of 1,250 ps       44.8%            500 ps
l2\_        core_clk  680 of 1,250 ps       lsu\_ + 120 ps   620 ps
cfg\_       cfg_clk   1,250 of 2,500 ps     50.0%            1,120 ps
bist\_      core_clk  1,000 of 1,250 ps     80.0%            890 ps
every pin   test_clk  1,000 of 2,500 ps     unchanged        1,000 ps
resets      core_clk  bound of 1,250 ps     one period       1,111 ps
==========  ========  ====================  ===============  ==========

Each budget is the input delay and the output delay of the port, counted from the
clock arrival at the port registers, as in release 1.0.

13.3 Clock insertion and skew
-----------------------------

Insertion delay stays at most 350 ps in every mode (420 ps through the divider) and
skew within 80 ps. These figures match the trees of the load-store unit and the L2
interface, so they stay absolute rather than scaling with the period. The tree keeps
release 1.0's structure: four group gates, the divider gate and a branch of its own
to the ten macro clock pins.

13.4 Static drop
----------------

Static drop is held within 3% per rail at 1.25 times the power of two workloads, as
for release 1.0, and the grade aims at 2.9% at most. Macro power rises with the
clock, so the check of the grade takes the 800 MHz figures scaled by 900/800.

===========================================  ===========  ===========
Setting                                      1.0 and 1.1  Grade
===========================================  ===========  ===========
macro accessed every cycle                   4 mW         4.5 mW
idle macro                                   0.4 mW       0.45 mW
each macro in scan shift                     4 mW         4.5 mW
group-cache macro, every-cycle variant       5.19 mW      5.86 mW
hit-and-fill workload period                 1.25 ns      1.111 ns
hit-and-fill activity                        2,000 ns     whole run
                                             window
scan shift period                            2.5 ns       2.5 ns
===========================================  ===========  ===========

The hit-and-fill activity of the grade is the whole workload run on the final
netlist, from reset to its last check (9,964 ns). Releases 1.0 and 1.1 keep
the 2,000 ns window from 2,000 ns with which they were signed off. The
every-cycle variant reads each group-cache macro in every cycle. The grade's
whole run enables them 76.8% of the time, so each counts 4.5 / 0.768 mW. The
window of 1.0 and 1.1 enables them 77.1% of the time, so each counts
4 / 0.771 = 5.19 mW.

13.5 Utilization
----------------

The outline is fixed, so the utilization at the first floorplan is what the grade's
cells give in it, not a target. Synthesis at 1.111 ns gives 48,271 cells, against
48,405 for release 1.1 at 1.25 ns. With every flop counted as its scan flop they
take 7,816 um2, which with the macros' 12,313 um2
fills 53.4% of the 37,683 um2 core, against 52.9% for release 1.0. The grade's
floorplan check holds the first floorplan to this figure within 1%, and global
routing shows whether the layout routes at it.

14. Release 1.3, power recovery
===============================

Release 1.3 is the 900 MHz grade with clock gates in front of the macros and
the register banks. Every port behaves as in release 1.2, cycle for cycle, at
the same clocks and port budgets (section 13), and the block keeps release
1.1's outline, pins, macro places, M9 straps and bumps, so its abstract equals
release 1.1's. Its RTL is the grade's with the macro gates of section 14.1
added.

14.1 Macro clock gates
----------------------

Each of the ten macros takes its clock through a clock gate of its own, an
instance of the project's clock-gate wrapper in the macro's wrapper
(diver_mmu_sram_256x128, diver_mmu_sram_256x34 and diver_mmu_sram_256x64).
The gate's enable is the macro's chip enable for the coming edge: the BIST
chip enable while BIST is active, else the read or write of the lookup, the
fill or the host walk, all launched by registers. A macro holds its contents
and its output while its chip enable is low, so it sees no change. Every chip
enable is low in scan shift (section 12), so the gates have no test enable,
and the macros take no edge while the chains shift. An assertion of the RTL,
which synthesis leaves out, fails if the gated clock does not rise at an edge
where the chip enable is high.

14.2 Register clock gates
-------------------------

Synthesis replaces the hold multiplexers of every bank of at least 8
registers that share an enable by a clock gate (ICGx2_ASAP7_75t_R), and each
gate's test enable is scan_en. Two banks that load in nearly every cycle of
the workload keep their multiplexers: u_pipeline.steer and the walk queue's
replay candidate with its index and read. The release's synthesis gives the
counts below.

===========================================  ==========
Registers                                    Count
===========================================  ==========
every register                               11,143
behind a register clock gate (572 gates)     6,424
with an enable, left ungated                 2,655
without an enable                            2,064
===========================================  ==========

14.3 Gate levels, groups and divided registers
----------------------------------------------

Every scan flop sits behind its group gate and exactly one more gate, so
gated and ungated registers stand at the same depth in the clock tree. The
second gate is the register's functional gate, or an always-enabled gate
(enable tied high, kept from optimization) shared by about 16 ungated
registers in one place. The three test-control registers stay on clk.

The groups are regions of equal register count, formed after the first
placement as in release 1.0. Every second-level gate is then fed by the gate
of its registers' group, and a functional gate whose registers lie in
several groups is copied, one copy for each group, placed among its
registers. A register is divided if its clock comes from the divider gate
through any gate. Every divided register stays in group 2, behind the
divider gate and its own second-level gate, and no gate under the divider
gate is copied or fed from a core_clk gate. The divided registers have three
gate levels.

Each functional gate opens for its registers' edges in scan shift and
capture through scan_en and its functional enable, so shift, capture and the
rotation of the groups are those of section 12. The chains are stitched by
place within each group, with the registers of one second-level gate next to
each other.

14.4 Clock tree
---------------

Each macro's gate is the last cell of the macro branch and stands beside
the macro's clock pin, with a buffer on its output. Every other gated net of
ten sinks or fewer also has a buffer. Insertion stays within 350 ps (420 ps
through the divider gate) and skew within 80 ps, as in section 13.3, and the
macros keep their lead on the registers.

14.5 Power
----------

The power of release 1.3 at TT on the whole hit-and-fill workload run at
1.111 ns is given below against the grade's, by part, as the project's
records split it from sign-off run signoff-r12 (runs/lp-01.rst and
runs/signoff-r12.rst).

==============================  ==========  ============
Part, mW at TT                  Grade       Release 1.3
==============================  ==========  ============
macros, clock pins              24.21       17.12
macros, leakage and other pins  1.52        1.68
flip-flops                      13.17       7.40
clock tree and gates            6.18        5.41
logic and buffers               6.52        6.64
cell leakage                    0.04        0.06
total                           51.65       38.31
==============================  ==========  ============

The nine group-cache macros are enabled at 76.8% of the core edges of the run
and the host-cache macro at 15.8%, so the macro gates take 7.1 mW off the
macros' clock pins. The register gates open at 1.7% of the edges in the
bit-weighted mean, and the flip-flops draw 5.8 mW less. The always-enabled
gates pass every edge and draw 0.5 mW of the tree's row.

The static drop is checked as for the grade (section 13.4), each workload
within 3% of the supply at 1.25 times its power, and the release aims at the
grade's figures or below.

15. Release 1.4, spare cells and ECO 2
======================================

Release 1.4 lays release 1.3 out again with spare cells, as the base that goes to
tape-out, and then adds READ_KIND (section 6.1) as ECO 2, a change of the metal
and via layers alone on that base. Every other behaviour is release 1.3's, cycle
for cycle, at the same clocks, port budgets and limits, in release 1.1's outline
with its pins, macro places, M9 straps and bumps.

15.1 Spare cells
----------------

The base holds 748 spare cells, about 2% of the logic cells, in clusters on a grid
of about 18 um: inverters, buffers, NAND2, NOR2, AO22 (which stands in for the
multiplexer that the cell library lacks), AOI22, OA21, XOR2, tie cells of both
kinds and two scan flops a cluster. Three larger clusters lie beside the bus-error
record, the AXI4-Lite read-data register and the walk queue's control. Spare gates
have their inputs tied and their outputs open, and are kept from optimization;
spare flops have D tied low and sit in their group's scan chains behind the
group's clock gate, those beside the configuration registers under the divider's
gate. The Diver-MMU Integration Notes give the plan for the chip's ECO process.

15.2 ECO 2
----------

ECO 2 builds the two READ_KIND flops and their load logic, and the read-data term
of bits 16 and 17, from spare cells of the record and read-data clusters. No cell
is added, removed, moved or resized; only the nets whose pins change, and the
neighbours that the router moves, are routed again, and M8, M9 and the supply grid
stay as they are.

