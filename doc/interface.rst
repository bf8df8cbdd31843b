Interface
=========

The MRT translates DMA requests of the rendezvous engine into physical
segments for the DMA engine. A request names a registered memory region by
its handle, gives a virtual address, a length and a tag, and is answered by
zero or more segments and exactly one completion. This document gives what
is seen at the ports and registers, fully enough to build a testbench from.
Internal structure is in the plan.

Ports
-----

Every data interface uses valid/ready. A transfer takes place on a rising
edge of its clock where valid and ready are both high. Once valid is high it
stays high, with its payload unchanged, until the transfer. Ready may rise
and fall freely.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - req_valid, req_ready
     - in, out
     - 1, 1
     - core_clk
     - request handshake
   * - req_handle
     - in
     - 24
     - core_clk
     - region handle: bits 23:16 index, bits 15:0 key
   * - req_va
     - in
     - 64
     - core_clk
     - virtual byte address of the first byte
   * - req_len
     - in
     - 32
     - core_clk
     - length in bytes, 0 allowed
   * - req_tag
     - in
     - 8
     - core_clk
     - request tag, returned in every segment and in the completion
   * - seg_valid, seg_ready
     - out, in
     - 1, 1
     - core_clk
     - segment handshake
   * - seg_pa
     - out
     - 52
     - core_clk
     - physical byte address
   * - seg_len
     - out
     - 22
     - core_clk
     - segment length in bytes, 1 to 2,097,152
   * - seg_tag
     - out
     - 8
     - core_clk
     - tag of the request
   * - seg_last
     - out
     - 1
     - core_clk
     - last segment of the request
   * - pcpl_valid, pcpl_ready
     - in, out
     - 1, 1
     - core_clk
     - partial completion handshake, one per segment
   * - pcpl_tag, pcpl_status
     - in
     - 8, 2
     - core_clk
     - tag of the segment and its transfer status
   * - cpl_valid, cpl_ready
     - out, in
     - 1, 1
     - core_clk
     - completion handshake, one per request
   * - cpl_tag, cpl_status
     - out
     - 8, 2
     - core_clk
     - tag of the request and its merged status
   * - fetch_req_valid, fetch_req_ready
     - out, in
     - 1, 1
     - core_clk
     - page-list fetch request handshake
   * - fetch_req_addr
     - out
     - 52
     - core_clk
     - host byte address of a 32-byte page-list line
   * - fetch_req_id
     - out
     - 5
     - core_clk
     - fetch identifier
   * - fetch_rsp_valid, fetch_rsp_ready
     - in, out
     - 1, 1
     - core_clk
     - page-list fetch response handshake
   * - fetch_rsp_data
     - in
     - 256
     - core_clk
     - the line, entry k in bits 64k+63:64k
   * - fetch_rsp_id
     - in
     - 5
     - core_clk
     - identifier of the fetch that it answers
   * - csr_req, csr_ack
     - in, out
     - 1, 1
     - reg_clk
     - four-phase register access handshake
   * - csr_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 16
     - reg_clk
     - byte address, bits 1:0 ignored
   * - csr_wdata, csr_rdata
     - in, out
     - 32, 32
     - reg_clk
     - write data, read data
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable, test mode (both 0 in functional use)
   * - scan_in, scan_out
     - in, out
     - 16, 16
     -
     - scan chains 0 to 15

Regions and descriptors
-----------------------

The block holds 256 descriptors. A descriptor is 256 bits, written and read
through the staging window of the register port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - base
     - virtual address of the first byte of the region
   * - 127:64
     - length
     - length of the region in bytes
   * - 179:128
     - root
     - host address of the page list, bits 4:0 must be 0
   * - 195:180
     - key
     - must equal bits 15:0 of the handle
   * - 199:196
     - rights
     - rights granted by the region
   * - 200
     - huge
     - 0 for 4 KiB pages, 1 for 2 MiB pages
   * - 255:201
     -
     - reserved, written as 0, read back as written

Each descriptor also has a valid bit, set by a descriptor write command and
cleared by an invalidate command and by a core reset. Its page size is
``P`` = 4,096 (huge = 0) or 2,097,152 (huge = 1), and ``s`` = 12 or 21.

Request checking
----------------

A request with handle ``h``, address ``va``, length ``len`` and tag ``t`` is
checked against descriptor ``d = h[23:16]``. All sums below are exact, with
no wrap at 2^64 (the hardware keeps the 65th bit).

#. The descriptor must be valid.
#. ``h[15:0]`` must equal the key.
#. ``rights & RIGHTS_MASK`` must equal ``RIGHTS_MASK`` (register below).
#. If ``len`` is not 0: ``va >= base``, ``va + len <= base + length``,
   ``va + len <= 2^64``, and the last page index ``((va + len - 1) >> s) - (base >> s)`` must be below 2^27.

A request that fails any check is rejected. It gets no segment, and its
completion carries status 3. The first failing check, in the order above,
is counted in the matching event counter. A request of length 0 that passes
checks 1 to 3 gets no segment and a completion with status 0. A request
whose end is exactly 2^64 is legal when the region also reaches 2^64. A
region whose end lies beyond 2^64 translates only the bytes below 2^64.

Translation
-----------

Page index ``i`` of the region covers the virtual bytes from
``((base >> s) + i) << s`` to the end of that page. The page list is an
array of 64-bit page entries in host memory, entry ``i`` at byte address
``(root + 8 i) mod 2^52``. The block fetches it in lines of four entries,
32 bytes, line ``n = i >> 2`` at ``(root + 32 n) mod 2^52``.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 0
     - present
   * - 51:12
     - frame: physical address bits 51:12 of the page (bits 20:12 are
       ignored for a 2 MiB page)
   * - 63:52, 11:1
     - ignored

An accepted request is cut at page boundaries. Its segments cover the bytes
``va`` to ``va + len - 1`` in order, each inside one page. For a segment
that starts at byte ``a`` of page index ``i`` (``i = (a >> s) - (base >> s)``),
``seg_pa`` is the frame with the low ``s`` bits of ``a`` (``{entry[51:12],
a[11:0]}`` for 4 KiB, ``{entry[51:21], a[20:0]}`` for 2 MiB), and
``seg_len`` runs to the end of the page or of the request, whichever comes
first. seg_last marks the request's final segment.

If the entry of a page is not present, that page and every later page of
the request get no segment. The segments before it are sent as usual, none
of them carries seg_last, and the completion carries status 2.

Segments of one request leave in address order. Segments of different
requests may interleave in any order, and a later request may overtake an
earlier one whose page-list line is being fetched.

Page-list fetches
-----------------

A line missing from both caches is fetched with one fetch request. The block
has ``MISS_ENTRIES`` fetch identifiers (16, identifiers 0 to 15), and no two
fetches in flight share an identifier or a line. A line is a cache line of
one region (handle index and line number), so two regions that share a page
list can have fetches of one host address in flight together. Responses may return in any
order and with any delay, from the edge on which the fetch request is
transferred onwards. A response accepted on that same edge answers that
fetch. A request waits only on the fetches of its own lines.
With fetch_req_ready high, the fetch of a line that is in neither cache and
has no fetch in flight leaves within 100 cycles of the edge on which the
request enters the translation path, whatever other fetches are in flight.
A request enters it on acceptance unless every miss entry is held or may be
claimed by requests ahead of it, in which case it waits in front of the
splitter until an entry is freed. The request is completed within 200
cycles of the last response accepted for its line, provided seg_ready and
cpl_ready are high and the DMA engine answers at once. A line is not
fetched again before the requests that waited on it have read it, with one
exception. L1 and L2 are both 2-way and the L1 set is the low six bits of
the L2 set, so while two replays reserve both L1 ways of a set, at most two
further fetched lines of the matching L2 sets can be kept. This happens with
nothing stalled too, because a replay reads L1 about ten cycles after its
response while further lines of the set can arrive every four cycles. A
third such line replaces one of them in L2, and the line replaced is fetched
again when its requests look it up. While the reservation lasts this repeats,
up to one fetch every four cycles. Every request still completes with the
right frames, and only host bandwidth is lost. The block holds fetch_rsp_ready high outside reset
except in the cycle after each accepted response and, when the response's
line is written into the caches, in the two cycles after that (at most three
cycles per response).

A response whose identifier has no fetch in flight is accepted, dropped, and
sets STATUS.stale_fetch. This happens after a core reset, if the host
interface was not reset with it (see the integration notes).

Completions and status
----------------------

The DMA engine returns one partial completion for every segment, with the
segment's tag, in any order. The block returns one completion for every
accepted request, once the last segment's partial completion is in, or at
once for a request without segments. A tag is open from the edge on which its request leaves the input register
until its completion is decided, and the rendezvous engine must
not reuse a tag before it has received that completion.

.. list-table::
   :header-rows: 1

   * - Status
     - pcpl_status
     - cpl_status
   * - 0
     - transfer done
     - every segment done
   * - 1
     - transfer failed
     - some segment failed
   * - 2
     - treated as 1
     - page fault (an entry not present)
   * - 3
     - treated as 1
     - rejected by a check

The completion's status is the highest of the statuses that took part (the
partial completions' mapped values and the block's own status), so the
result does not depend on the order of return. A page fault after a failed
segment gives 2. A rejected request has no segments and gives 3.

A partial completion with a tag that is not open is accepted, dropped, and
sets STATUS.stale_completion.

Throughput and latency
----------------------

With every page-list line present in the L1 cache and no back-pressure, the
block accepts one request per cycle and sends one segment per cycle. It
merges one partial completion per cycle, including back-to-back partial
completions to one tag and to the two tags ``2k`` and ``2k+1``. The first
segment of a request that hits in L1 is valid at most 9 cycles after the
edge on which the request was accepted (the plan's pipeline gives 7). The latency counts core_clk edges from the
accepting edge to the edge after which seg_valid of that segment is first
high.

req_ready, pcpl_ready and fetch_rsp_ready come from registers, and so do
fetch_req_valid, fetch_req_addr and fetch_req_id. fetch_req_ready,
fetch_rsp_valid, fetch_rsp_id and fetch_rsp_data reach only registers at the
port. pcpl_ready falls while the completion queue could overflow, so
cpl_ready held low eventually stops partial completions. pcpl_ready is also low for a cycle while
the block closes a request itself (a rejected or zero-length request, or
one ended by a page fault), so that the close can enter the merge pipeline.

Register port
-------------

An access is a four-phase handshake on reg_clk. The host raises csr_req with
csr_write, csr_addr and, on a write, csr_wdata stable. The block raises
csr_ack when the access is done, with csr_rdata valid on a read. The host
then lowers csr_req, and the block lowers csr_ack. The next access starts
after csr_ack is low. csr_rdata is 0 outside a read's acknowledge.

Registers in the core domain (every address but those of ID and
RESET_STATE, unmapped ones included) are reached through a synchronized
crossing. csr_ack rises within five reg_clk cycles of csr_req rising, and
not while the core domain is in reset. ID and RESET_STATE answer in the next
reg_clk cycle. Unmapped addresses, COMMAND and the unused bits of every register read as 0,
and unmapped addresses ignore writes. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4D52_5401
   * - 0x0004
     - RESET_STATE
     - RO
     - bit 0: the core domain is in reset
   * - 0x0010
     - RIGHTS_MASK
     - RW
     - bits 3:0: rights that every request needs, reset 0. A request that has
       sent no segment and no completion when it is written may be checked
       against either value
   * - 0x0014
     - STATUS
     - RO, W1C
     - bit 0 stale_fetch, bit 1 stale_completion and bit 2
       command_overrun (sticky, write 1 to clear), bit 3 error_captured
       (write 1 to clear and arm the reject capture), bit 8 command_busy
       and bit 9 read_valid (read only)
   * - 0x0020
     - COMMAND
     - WO
     - bits 7:0 index, bits 9:8 operation: 0 starts nothing, 1 write, 2
       invalidate, 3 read
   * - 0x0040 to 0x005C
     - STAGING0 to STAGING7
     - RW
     - descriptor bits 32w+31:32w in STAGINGw
   * - 0x0080
     - COUNT_REQUESTS
     - RO
     - requests accepted
   * - 0x0084
     - COUNT_SEGMENTS
     - RO
     - segments transferred
   * - 0x0088
     - COUNT_COMPLETIONS
     - RO
     - completions transferred
   * - 0x008C
     - COUNT_L1_HITS
     - RO
     - page lookups that hit in L1
   * - 0x0090
     - COUNT_L1_MISSES
     - RO
     - page lookups that missed in L1
   * - 0x0094
     - COUNT_L2_HITS
     - RO
     - L2 lookups that hit
   * - 0x0098
     - COUNT_L2_MISSES
     - RO
     - L2 lookups that missed
   * - 0x009C
     - COUNT_FETCHES
     - RO
     - fetch requests transferred
   * - 0x00A0
     - COUNT_REJECT_INVALID
     - RO
     - requests rejected, descriptor not valid
   * - 0x00A4
     - COUNT_REJECT_KEY
     - RO
     - requests rejected, key mismatch
   * - 0x00A8
     - COUNT_REJECT_RIGHTS
     - RO
     - requests rejected, rights
   * - 0x00AC
     - COUNT_REJECT_BOUNDS
     - RO
     - requests rejected, bounds or page limit
   * - 0x00B0
     - COUNT_PAGE_FAULTS
     - RO
     - requests ended by a page fault
   * - 0x00C0
     - ERROR_HANDLE
     - RO
     - bits 23:0 handle of the captured request
   * - 0x00C4
     - ERROR_INFO
     - RO
     - bits 7:0 tag of the captured request, bits 10:8 reason (1
       descriptor not valid, 2 key mismatch, 3 rights, 4 bounds or page
       limit), bit 31 valid

COUNT_L1_HITS and COUNT_L1_MISSES count a replay's lookups too, but not the
lookups squashed behind a miss of the same request. A reject or a page fault
is counted no later than the edge on which the request's completion is sent.

Commands
~~~~~~~~

A write to COMMAND is acknowledged as soon as the core domain has latched it.
The command then runs on its own, and STATUS.command_busy stays high until
it is done. Software polls command_busy before using the result or writing
the next command. A write to COMMAND while a command is busy is ignored and
sets STATUS.command_overrun. Writes to STAGING while a command is busy may
change the descriptor that a write command stores, and are the driver's
error.

* Read (3) copies descriptor ``index`` into STAGING0 to STAGING7 and its
  valid bit into STATUS.read_valid. It does not wait for traffic, and it
  has ended when its COMMAND write is acknowledged.
* Write (1) stores STAGING0 to STAGING7 as descriptor ``index`` and sets its
  valid bit.
* Invalidate (2) clears the valid bit of descriptor ``index``.

A write or invalidate first drains. From the cycle the command is latched,
requests on ``index`` that have not yet left the input register are held
there. The command then waits until the completion of every tag that was open
when it was latched has been decided, so no segment translated with the old
descriptor is still outstanding at the DMA engine when command_busy falls.
It then changes the descriptor, clears both page-list caches, and releases
the held requests, which see the new descriptor. command_busy falls within
20 core_clk cycles of the last of those completions, whatever the requests
of other indices are waiting for. A request on ``index``
accepted during the drain is held at the input register and blocks the
requests behind it, and one more request is accepted behind it before
req_ready falls. A request on ``index`` that has left the input register
when the command is latched is translated with the old descriptor. Either is
free for a request that has sent no segment and no completion before the
write's csr_req rises.

The drain waits on the DMA engine and the host interface, without bound.
The register handshake itself never waits for it.

Reject capture
~~~~~~~~~~~~~~

The block keeps the first request that the checks of Request checking
reject. ERROR_HANDLE holds its handle as the request presented it, and
ERROR_INFO its tag, the reason and a valid bit. The reason is the check that
is counted for the request, with 1 for a descriptor that is not valid, 2 for
a key mismatch, 3 for rights and 4 for bounds or the page limit. STATUS bit 3
(error_captured) and ERROR_INFO bit 31 are the same register bit. The two
registers, STATUS bit 3 and the rules of this section are the change of
release 1.3. The addresses 0x00C0 and 0x00C4 were unmapped in earlier
releases and read 0.

Every check of a request is decided at one stage, so rejects are counted in
the order in which their requests were accepted, at most one on a core_clk
edge. The capture is armed by a core reset and by a write of 1 to STATUS
bit 3. While it is armed, the next rejected request is captured on the
core_clk edge on which it is counted in its COUNT_REJECT register, and from
that edge on the valid bit reads 1. A capture that is held is not changed by
later rejects, which are still counted. While nothing is captured,
ERROR_HANDLE and ERROR_INFO read 0. A read samples the whole register in one
core_clk cycle, so a read in the cycle of a capture returns 0 or the complete
capture, never a mix.

A write of 1 to STATUS bit 3 clears the capture and arms it again. The
sticky bits 2:0 are cleared on the core_clk edge on which the core domain
latches the write, and an event on that edge stays set. The capture is
cleared one edge later, and a reject that is counted on that later edge is
captured, so the registers then hold that request. A reject counted on the
edge on which the write is latched is cleared with the capture. A write of 0
to bit 3 changes nothing, and each bit of a STATUS write acts on its own.
Seen at the ports, the outcome of a reject near a clearing write is as
follows.

.. list-table::
   :header-rows: 1

   * - Reject
     - Outcome
   * - already shown by a COUNT_REJECT read that was acknowledged before the
       write's csr_req rose
     - cleared by the write, never captured by the new arming
   * - of the first rejected request accepted after the write's csr_ack rose
     - captured, unless an earlier reject was captured after the write
   * - counted between these two points
     - the first such reject is captured, or, if it was counted before the
       write took effect, nothing is captured and ERROR_INFO reads 0

Software reads ERROR_INFO first. When its valid bit is 1, ERROR_HANDLE holds
the same capture until software clears it or the core domain is reset. When
the valid bit was 0, a capture can land before ERROR_HANDLE is read, and that
read may then return the new handle, which software ignores. Because a write
of 1 to bit 3 discards the capture, a driver writes it only after reading the
capture, and clears bits 2:0 with bit 3 written as 0.

No request is accepted while the core domain is in reset, so none is
captured then. A request accepted in the first cycle after a core reset is
checked as usual and, if it is rejected, captured. A clearing write that
waited on the core domain during the reset is carried out after the reset
ends (see Resets). Whether it takes effect before or after a reject counted
in the first cycles after the reset is free, so that reject is either held
or cleared by it. A register reset does not change the capture by itself,
and a clearing write in flight when it starts is carried out once or not at
all.

Resets
------

Each reset input is asserted asynchronously and released on its own clock
through a synchronizer. The minimum pulse is 40 ns (8 reg_clk cycles, 44
core_clk cycles), with both clocks running. That covers the synchronizers,
the reset pipelines in every unit, and the return of both halves of the
register handshake to idle.

A core reset (core_rst_n low) returns the core domain to its reset state.
Every descriptor becomes invalid and keeps its other bits, both caches are cleared, every tag is
closed, every miss entry is freed, the counters, RIGHTS_MASK, STATUS,
STAGING, ERROR_HANDLE and ERROR_INFO are cleared, the reject capture is
armed, and a running command is abandoned. Each unit enters reset on the
third or fourth core_clk edge after core_rst_n falls, because the reset
passes the synchronizer and the unit's reset pipeline, and a transfer on
those edges may be lost. req_ready falls no later than the edge before the first
unit enters reset. While the core domain is in reset, req_ready,
pcpl_ready and fetch_rsp_ready are low, seg_valid, cpl_valid and
fetch_req_valid are low, and core-domain register accesses are not
acknowledged. The ports take transfers again from the sixth core_clk edge
after core_rst_n rises, with req_ready, pcpl_ready and fetch_rsp_ready
high. RESET_STATE bit 0 reads 1 from about two
reg_clk cycles after core_rst_n falls to about two after the core domain
leaves reset. A register access waiting on the core domain when it resets
is carried out once after the reset ends, on the reset state, and then
acknowledged. An access acknowledged within four reg_clk cycles after
core_rst_n falls may have been carried out before the reset instead.

A register reset (reg_rst_n low) returns the register port to idle and
changes no core-domain register. The register host must be reset with the
port, so csr_req must be low while reg_rst_n is low. The port enters reset on
the third or fourth reg_clk edge after reg_rst_n falls, and csr_ack is low
from that edge until the reset ends. An access in flight can still be
acknowledged on the edges before it. An access in flight when the register reset
starts is carried out once or not at all. The port answers again from the
fifth reg_clk edge after reg_rst_n rises, because the release passes the
reset synchronizer and the port's two-stage reset pipeline.

Both resets together return the whole block to its reset state.


Test mode
---------

With test_mode high the reset synchronizers' outputs are held inactive, so
scan controls every register. With scan_en high the scan chains shift:
chains 0 to 14 on core_clk and chain 15 on reg_clk, from scan_in to
scan_out. Both are 0 in functional use.
