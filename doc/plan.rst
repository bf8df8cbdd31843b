Plan
====

Design
------

The memory-region translator (MRT) maps the rendezvous DMA traffic of the
NIC onto pinned host pages. The NIC has two of them, one for each host
interface. Each sits between the rendezvous engine to the west and the DMA
engine to the east, and reads page lists from host memory through the host
interface to the north.

A request names a registered region by a 24-bit handle (8-bit index and
16-bit key) and gives a virtual address, a length and a tag. The block checks
the request against the region's descriptor, cuts it at page boundaries,
translates each page through a two-level page-list cache and sends one
segment per page to the DMA engine. The DMA engine returns a partial
completion for every segment, and the block returns one completion for the
request once all of them are back.

The block is one flat level, ``mrt``, on ASAP7 at 1.1 GHz, with about 50,000
cells and 14 SRAM macros. A flat run of this size fits the machine, and a
partition boundary would add clock insertion delay that the 350 ps limit
cannot spare. The sign-off timing of the level is therefore the flat timing,
and no separate flat analysis is made.

What is seen at the ports and registers is specified bit by bit in the
Interface document. This plan gives the structure behind it and does not
repeat those rules.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Reset
     - Functional period
     - Shift period
     - Drives
   * - core_clk
     - core_rst_n
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - every unit and all 14 macros
   * - reg_clk
     - reg_rst_n
     - 5.0 ns (200 MHz)
     - 10 ns
     - the port half of mrt_csr and scan chain 15

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold
uncertainty 8 ps in both modes. Setup is closed at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation, and hold at the slow and the fast
corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - free, timed as an input
     - 1
     - scan shift, both clocks at 100 MHz

Both reset inputs are active low. Each is asserted asynchronously and
released on its own clock by a reset synchronizer (mrt_reset_sync). ASAP7 has
no scan flop with an asynchronous reset, so every other register is reset
synchronously. Each unit, the register port included, passes the
synchronized reset through a two-stage pipeline of its own on its clock, so
that every unit leaves reset on the same edge. A synchronizer's output
changes between edges and reaches only the first stage of these pipelines,
because a register that read it directly could enter reset on an edge on
which its neighbours do not.
The reset synchronizers are the only unscanned registers, and test_mode holds
their outputs inactive. The effect of each reset, alone and together, and the
minimum reset length are specified in the Interface document (section
Resets).

Interfaces
----------

Every data interface uses valid/ready.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Content
   * - request in
     - west
     - core_clk
     - handle, virtual address, length and tag
   * - segment out
     - east
     - core_clk
     - physical address, length, tag and last flag
   * - partial completion in
     - east
     - core_clk
     - tag and status of one segment
   * - completion out
     - east
     - core_clk
     - tag and merged status of one request
   * - page-list fetch request
     - north
     - core_clk
     - address of a 32-byte line and fetch ID
   * - page-list fetch response
     - north
     - core_clk
     - 256-bit line and fetch ID
   * - register port
     - south
     - reg_clk
     - four-phase request/acknowledge access, 16-bit address, 32-bit data
   * - scan
     - south
     - both
     - 16 chains, scan_en and test_mode

Units and hit pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - request input
     - mrt_req_in
     - input register with skid buffer, hold of requests on a draining
       index
   * - descriptor lookup
     - mrt_desc
     - two 256x128 macros, 256 valid flops, key, rights and bounds checks,
       page index
   * - page splitter
     - mrt_split
     - admission credit, one segment a cycle, replays ahead of new requests
   * - L1 page-list cache
     - mrt_l1
     - tag compare, entry select in each way, way select, valid and LRU
       flops
   * - miss tracking
     - mrt_miss
     - MISS_ENTRIES parked requests, fetch, fill and replay
   * - L2 page-list cache
     - mrt_l2
     - L2 lookup and fill, valid and LRU flops
   * - segment output
     - mrt_seg_out
     - physical address, output skid buffer
   * - completion merger
     - mrt_merge
     - two 128x64 two-port macros, merge pipeline, completion queue
   * - register port
     - mrt_csr
     - reg_clk port logic, handshake crossing, core_clk registers and
       command engine
   * - wrappers
     - mrt_sram_*, mrt_sync, mrt_reset_sync
     - one per macro type, two-flop synchronizer, reset synchronizer

The top module ``mrt`` holds only instances and wires, and every macro is
used at its full size. Clock gates are inserted by synthesis from the
register enables.

On an L1 hit a request takes the pipeline below. Edge 0 is the edge on which
the request is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered on that edge
   * - 0
     - request in the input register
   * - 1
     - handle index into the descriptor macros, end address (va + len, 65
       bits)
   * - 2
     - valid, key and rights compared, descriptor fields
   * - 3
     - bounds and last-page checks on 65-bit sums, page index
       ((va >> s) - (base >> s)) and in-page offset
   * - 4
     - first segment from the splitter, L1 set and tag
   * - 5
     - set into the L1 tag and data macros
   * - 6
     - tag compare, entry select beside each data macro, way select, page
       entry
   * - 7
     - segment output register, with seg_pa formed from the frame and the
       in-page offset without an adder

The first segment is valid after edge 7, two cycles inside the limit of
nine. The spare cycles are kept for the two paths expected to be the
longest, the macro output to the way select (edge 6) and the 65-bit bounds
arithmetic (edge 3). Entry select is done beside each data macro on the
early page-index bits, so only 64 bits of each way travel to the way select.

The splitter sends one segment a cycle, every segment reads L1, and a
request of one segment leaves the splitter in one cycle. One request and one
segment a cycle are therefore sustained on L1 hits. An L1 fill takes the L1
macros for one cycle and stalls the lookup for that cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - descriptors
     - fakeram_256x128
     - 2
     - low and high halves of a 256-bit descriptor
   * - L1 data
     - fakeram7_64x256
     - 2
     - one way each, a line of four 64-bit page entries
   * - L1 tags
     - fakeram7_64x28
     - 2
     - one way each
   * - L2 data
     - fakeram_256x128
     - 4
     - two for each way, low and high 128 bits of a line
   * - L2 tags
     - fakeram7_256x32
     - 2
     - one way each
   * - merge counts
     - fakeregfile_128x64
     - 2
     - segment counts, and returned counts with status, two tags a word

A descriptor holds the base, the length, the page-list root, the key, the
rights and the page size. Its valid bit is a flop in mrt_desc, one for each
index, because the macros hold random data after power-up. A core reset
clears all 256 valid bits and so deregisters every region. The request
carries no access type, so the rights are checked against a required-rights
mask (RIGHTS_MASK) in a core_clk register.

Both caches are keyed by handle index and line number ``n`` (page index
divided by 4). The set is the low line bits XOR the low index bits, so the
first lines of different regions spread over the sets. The tag holds the
whole index and the line bits above the set.

.. list-table::
   :header-rows: 1

   * -
     - L1
     - L2
   * - Sets and ways
     - 64, 2
     - 256, 2
   * - Set
     - n[5:0] ^ index[5:0]
     - n[7:0] ^ index[7:0]
   * - Tag
     - {index, n[24:6]}, 27 bits
     - {index, n[24:8]}, 25 bits
   * - Tag word
     - 28 bits
     - 32 bits
   * - Capacity
     - 512 page entries
     - 2,048 page entries

The line number is kept to 25 bits, which gives the 27-bit L1 tag in its
28-bit word and the 25-bit L2 tag in its 32-bit word. A region can therefore
hold up to 2^27 pages (2^39 bytes with 4 KiB pages). A larger page index
would alias to a low line of the same region, which is why the Interface
document rejects a request whose last page index reaches 2^27. Lookup, fill
and the miss match use the same set function. Valid and LRU bits are flops,
so a reset or a flash invalidate clears a whole cache in one cycle. A fill
takes an invalid way of its set, else the least recently used one. In L2 the
way is chosen one cycle before the fill, while the miss unit looks up the
filling entry, because the choice reads 256 sets and the fill then decodes
the set again into the valid and LRU flops. A hit in that cycle can still
update the LRU bit, which the fill does not see.

The merge macros have two ports and are read and written on the same edge. A
read of the word being written returns the old value of every bit, and the
design never uses the half that is being written in that cycle. The kit's
models cannot express this, so the project's own macro models follow the
rule.

Miss tracking
-------------

An L1 miss parks its request in a free miss-tracking entry. The entry holds
the splitter's context: handle index, page index, in-page offset, remaining
length, page size, page-list root, tag and the number of segments sent so
far. Segments of the same request that are already behind it are squashed.
Segments of other requests go on, so hits pass a miss.

The entry then reads L2. On an L2 hit it fills L1 and replays. On an L2 miss
it sends a fetch with its own entry number as fetch ID, unless another entry
already fetches the same line, in which case it waits on that entry. The
response fills L2 and L1, and every entry waiting on the line replays. A
replay enters the splitter ahead of new requests. A fill never replaces the
way that holds a line that a waiting replay has still to read. If both ways
of the set are held, a fetched line is written to L2 only and its entries
look it up again, and a line coming from L2 waits. This protects the replay
without stalling fetch_rsp_ready for longer than the three cycles of a fill,
even while the segment port is stalled. Two replays can hold both ways of a
set with nothing stalled, because a replay reads L1 about ten cycles after
its response while lines of the set can arrive every four cycles. A line
written to L2 only can then be replaced there by a later line of the set
before its entries have read it, and is fetched again, repeatedly while both
ways stay held, up to one fetch every four cycles. A replayed request that misses
again keeps its entry. If a fill of the same line lands between an entry's
L2 read and its decision, the entry repeats the lookup, because it would
otherwise wait on a fetch that was never sent. A fetch response whose ID has no fetch in flight is
dropped and sets a sticky status bit.

The fetch ports are registered at the block boundary, because the host
interface takes 500 ps of the cycle on both of them. A fetch is chosen from
the entries, its root and line are read, and their sum enters a queue of two
registers, the first of which drives fetch_req_valid, fetch_req_addr and
fetch_req_id. fetch_req_ready reaches only the port's valid flop, a flag that
marks a fetch as sent, and the fetch counter event. The port register is
loaded only while it is empty, so a fetch leaves at most every other cycle,
which is also the rate of the three steps ahead of the queue. An entry counts
its fetch as in flight from the edge after the fetch has left the port, and
not while it waits in the queue, so that a stale response with the ID of a
queued fetch, from a host that missed a core reset, is dropped. A response
taken on the edge of the transfer itself is matched against the fetch just
sent. This covers queued fetches only. A stale response with the ID of a
fetch that has left the port is taken as live, which is why the host channel
must be reset with the core (Integration notes).

A fetch response is taken into the response register on the accepting edge
with no decode in front of it. In the next cycle its ID is looked up in the
entries, together with the index and line that the fill needs, and the L2
set of the line is formed. In the cycle after that, L2 chooses the way to
fill from the registered set, and in the third cycle a live response is
written into L2 and L1. A stale one only sets the status bit. The lookup and
the way choice each have a cycle, because the way choice reads the valid and
LRU flops of all 256 sets. fetch_rsp_ready is a register. It falls on every
accepting edge and stays low for two more cycles while a live line is chosen
a way and written, so the response register holds the line until the write
and a response is never lost. During a core reset fetch_rsp_ready is low, and
a response in the first cycle after the reset finds every entry free and is
dropped as stale.

The queue does not change the drain or the reset. A request whose fetch
waits in the queue keeps its tag open, so a descriptor write or invalidate
waits for it like any other request that it drains. A core reset empties the
queue together with the entries, and a fetch that never left the port cannot
be answered.

Without contention a miss takes the figures below, in core_clk edges counted
from the accepting edge to the edge after which the valid is first high. They
are the smallest seen over every fetch of the bench's protocol, miss_storm,
replays and random (seed 1) runs. The registered request port does not
lengthen the first, because the queue is loaded on the edge that loaded the
port register before it. The way choice adds one edge to the second.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Edges
   * - request accepted (req_valid and req_ready)
     - fetch_req_valid of its line
     - 14
   * - fetch response accepted (fetch_rsp_valid and fetch_rsp_ready)
     - seg_valid of the request's first replayed segment
     - 10

A miss never waits for an entry. This is guaranteed by an admission credit,
checked where a new request enters the splitter. A new request enters only
while the free entries outnumber the new requests that can still miss,
counting the request in the splitter and those between the splitter and the
tag compare. A request without credit waits in front of the splitter, where
replays pass it. Checking the credit at the splitter's exit instead would let
a waiting request block the splitter, so that no replay could enter and no
entry could ever be freed.

A page entry without the present bit ends its request. The younger segments
are squashed, and the request is closed with the page-fault status after the
segments already sent. Segments of one request leave in order, and segments
of different requests may interleave.

Completion merger
-----------------

The tag addresses the merger. Bits 7:1 select the macro word and bit 0 the
half, which is written under the write mask. One macro holds each request's
segment count and close status, the other its returned count and merged
status. Per-tag flops mark a tag open, its segment count final and its
returned count started, so stale words of an earlier request on the same tag
are never used.

A partial completion is merged by a read-modify-write. The macros are read
on the accepting edge, and the merged count and status are written on the
next edge. A partial completion in the following cycle to the same word
takes the forwarded result. Forwarding compares word addresses and forwards
the whole word, so back-to-back partial completions to one tag and to the
tags 2k and 2k+1 both see the latest value. The merger takes one partial
completion a cycle. A tag stays open until its completion is decided, and
a partial completion to a tag that is not open is dropped and sets a sticky
status bit.

The translation path closes every request through one close port, so the
completion is decided in one place.

.. list-table::
   :header-rows: 1

   * - Close
     - Sent when
     - Action
   * - count 0
     - a request is rejected or has zero length
     - the completion is pushed with status 3 or 0, without a macro access
   * - normal
     - the last segment of a request is sent (status 0)
     - the segment count is written and the final flag set
   * - page fault
     - a page entry is not present (status 2)
     - goes through the merge pipeline, and completes at once if every sent
       segment is already back

A normal close is accepted no later than the edge on which the request's
last segment enters the segment output register. The DMA engine can accept
that segment one edge later at the earliest, and return its partial
completion one edge after that, by which time the segment count has been
written. A normal close therefore never needs the returned-count compare, and
a close and a partial completion are both taken every cycle. A page-fault
close can find every sent segment already returned, so it goes through the
merge pipeline and may take one cycle from partial completions.

Status codes are 0 done, 1 DMA failure, 2 page fault and 3 rejected. The
merged status is the highest of the codes that take part, so it does not
depend on the order in which partial completions return. The mapping of
pcpl_status onto these codes is in the Interface document (section
Completions and status).

Completions leave through a small queue. A partial completion pushes its
completion one edge after it is accepted, so an operation accepted now takes
a queue slot later. pcpl_ready and the close port's ready fall, from the
registered count, while fewer free slots remain than operations that can
still push. Without that reservation, two final partial completions on
consecutive edges with one free slot and cpl_ready low would lose a
completion.

Register port and commands
--------------------------

The reg_clk half of mrt_csr holds the port logic, the ID register and a
synchronized copy of the core domain's reset state. Every other register is
in the core domain (control, status, event counters, RIGHTS_MASK and the
staging window of eight 32-bit words), because these count events or are
read at the core rate. An access to them crosses by a request level through a
two-flop synchronizer, with address, direction and data held stable, and
returns by an acknowledge level through another. Every control signal
crosses through mrt_sync or mrt_reset_sync, and data crosses only while the
sending side holds it stable. A reset of either domain alone returns both
halves of the handshake to idle and never doubles an access. An access in
flight when a register reset starts is carried out once or not at all, and
one waiting on a core reset is carried out once after it (Interface,
Resets).

A COMMAND write is acknowledged as soon as the core domain has latched it.
The command then runs outside the handshake, and STATUS.command_busy stays
high until it is done. Software polls the busy bit. The register handshake
thus has a bounded length even though a drain has none, and a register reset
during a running command cannot hand its acknowledge to the next access.

A descriptor write or invalidate on index i runs in this order:

#. From the latching edge, requests on index i that have not left the input
   register are held there.
#. One edge later the set of open tags is sampled, so a request that left
   the input register on the latching edge is included.
#. The command waits until the completion of every sampled tag has been
   decided.
#. The descriptor is written or invalidated, both caches are flash
   invalidated, the held requests are released and command_busy falls.

A command takes the descriptor macros on the first edge on which it is offered,
whatever the request pipeline does. A request stalled in the lookup stage
keeps its descriptor only in the macro outputs, so after a command the
lookup stage reads its own index again on the next edge and does not move
on that edge.

Waiting on every open tag, and not only on the requests of index i inside
the block, ensures that the DMA engine holds no physical address of the old
region once command_busy falls. The drain also covers any fetch for index i,
so fills of other indices stay correct without an epoch. A descriptor read
does not drain.

Floorplan
---------

The standard cells are estimated at about 6,400 um2 after synthesis. The
macro area follows from the LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 6
     - 8,427
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 2
     - 3,112
   * - fakeram7_64x28
     - 14.63 x 6.00
     - 2
     - 176
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 2
     - 702
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 2
     - 562
   * - total
     -
     - 14
     - 12,980

At a starting utilization of 54% (cells and macros over the core area) the
core is (6,400 + 12,980) / 0.54, about 35,900 um2. As a 1.6:1 rectangle with
the long side east-west, that is about 240 by 150 um.

The outline was fixed at RTL freeze from the synthesized netlist of the
frozen RTL, with 6,319 um2 of cells and 12,979 um2 of macros. At 54% these
need a core of 35,737 um2. The die is that core with a margin of 1.08 um on
every side, in the ratio 1.6:1. The core width is then rounded up to a
whole number of sites (4,441) and the height to a pair of rows (554 rows).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width x height
     - Area
   * - die
     - 241.974 x 151.740 um
     - 36,717 um2
   * - core
     - 239.814 x 149.580 um
     - 35,871 um2

The fixed core is 53.8% full of cells and macros at synthesis. The outline
does not change with later netlists.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Pins
   * - west
     - both descriptor macros facing a shared channel, request input
       register
     - req_*
   * - north band
     - four L2 data macros as two facing pairs (one pair a way), the L2 tag
       macros between the pairs, miss tracking and fill buffer in the rows
       below
     - fetch_*, over the channels of the pairs
   * - centre
     - descriptor checks, splitter, register port logic to the south
     - csr_*, reg_clk, reg_rst_n, core_clk, core_rst_n and scan ports on
       the south edge
   * - south-east
     - both L1 data macros facing a shared channel that holds the L1 tag
       macros, entry select and way select, segment output register at the
       east edge
     -
   * - east
     - merge macros and merge pipeline
     - seg_*, pcpl_*, cpl_*

The 84 um macros of the north band take 56% of the core height, which
leaves 65.6 um of rows below them. Every macro has its signal pins on one
vertical edge on M4, the west edge in R0 and the east edge in MY. Macros are
placed only in R0 or MY, so that their pins face the logic that uses them,
and a facing pair is an MY macro west of its channel and an R0 macro east
of it. The macros are placed by script from their instance names, on the
placement grid, with halos and with soft blockages in the channel mouths. A
macro is placed flush with the core edge where the rows beside it would be
too short for tap cells.

Clock tree
----------

core_clk enters at the middle of the south edge, below the centroid of its
sinks. The tree builder builds the whole tree from the port. A trunk given by
hand would leave the gated branches unbalanced.

Synthesis gives each register enable of eight or more registers one clock
gate, which can serve up to 355 registers (a table). Smaller enables stay
multiplexers. After global placement every gate is split into copies of at
most 24 registers spread over at most 20 um, each placed among its group of
registers, which is formed by halving the group across its wider side. The
tree builder is given only the clock port nets, so it ends its tree at the
clock gates and the free registers, and every gate (ICGx4) drives its
registers directly. With one gate for each enable, the tree builder hung up
to three levels of buffers below a gate, and the gate's clock pin ran about
190 ps ahead of its registers, which every enable path into the gate lost.
Clock wires are estimated with the resistance and capacitance of M5, because
the platform's default estimate overstates them. The tree is built of BUFx12,
and the tree buffers, the macro clock buffers and the clock gates are SLVT.
With LVT, run 13's routed tree reached 353.0 ps at the slow corner, of which
six BUFx12 levels took about 200 ps. The same placement with SLVT clock cells
(run 14a) estimated the latest register at 316.9 ps after the tree against
372.7 ps. The clock pins of the 14 macros are disconnected while the
tree is built and are then connected to the register tree, each by a buffer
of its own on the leaf whose arrival comes nearest the registers' mean.
Left to itself, the tree builder puts the macros on a tree of their own,
whose arrival is far from that of the registers they exchange data with.

After the tree, three steps run on the estimated wires, in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Window on the estimated tree
     - Means
   * - sinks out of reach
     - registers and clock gates on a trunk net, or more than 25 um from
       their leaf's driver
     - none
     - a move to the leaf whose driver stands nearest
   * - early registers
     - every register
     - at most 60 ps before the latest
     - a BUFx4 in front of them on their leaf
   * - port registers
     - registers that capture from an input port or launch to an output port
     - 9 ps before to 16 ps after the mean
     - a move of the register, or of its clock gate, to a leaf within 30 um
       that already spans it and whose registers arrive in the window, else
       a BUFx4 for an early one, or a move up to the net above its leaf for
       a late one

The port budgets count from the registers' mean arrival (Timing budgets), so
a port register clocked away from it loses that time from its port paths.
Sign-off holds port registers within 5% of the period (45.45 ps) of the mean
at every corner. The clock stage aims at 20 ps on the routed tree at the
slow corner, which leaves the rest of sign-off's bar to the drift of later
stages. The aim was not reached: run 13's routed tree read 37.1 ps. The window on the estimated
tree leans late because, against the mean, the routed arrivals of run 11's
port registers came out up to 11 ps earlier and up to 4 ps later than
estimated, for nine in ten of them. The balance and port buffers are BUFx4
in LVT, whose 25 to 28 ps at the slow corner both windows count on. A
balance buffer adds this to a few registers, about the window's width, so an early register that is given
one can land a few ps past the window's late edge. A register moves to another leaf only where no clock gate lies
between that leaf and the port. A gated register is shifted by moving its
gate, which shifts the gate's other registers alike. The port registers are
found by tracing the timed paths from the input ports and the fan-in of the
output ports, so a change of the RTL's port registers needs no list. Paths
that do not count the clock latency (the resets) and false paths (scan_en)
name none.

The first step takes what the tree builder leaves at the edges of its
clusters. In run 12 it hung u_csr.u_core.read_valid on a trunk net whose
driver stood 112 um away, which gave 111 ps of clock slew against
sign-off's limit of 60 ps, which applies at the register clock pins at the
typical corner. The constraints set no slew limit of their own on clock
paths. A leaf spread further than 25 um also reads faster on the
estimated M5 wires than once routed. Run 12's fetch response registers sat
behind a clock gate 43 um from its leaf's driver, on a leaf whose wire ran
on to four macro clock buffers. They arrived 25.6 ps after the mean on the
estimated tree and 51.8 ps after it on the routed tree, where the mean had
come 26 ps earlier. A leaf takes a moved port register only within the
reach of its driver that its farthest sink already has, so that its wire
and slew stay as built. A late port register or clock gate that no leaf
can take moves up to the net above its leaf, which arrives about one leaf
buffer earlier, where that net passes within its span. Each such net takes
two at most, because every sink added there slows all the leaves below it.
A BUFx4 of its own fed from that net was tried first on run 13's tree, and
made the gates 15 ps later, since its wire on the net above ran to the far
end of the leaf.

The early-register window leaves 20 ps of the skew budget to routing.
Run 13, balanced to 70 ps on the estimated tree, read 84.9 ps of skew once
routed, because the latest registers sat on leaves whose wires from the level
above ran 69 to 94 um and came out slower than estimated.

The constraints are read again only after both steps, so that the reference
register of the port budgets is chosen on the finished tree.

The budget is 350 ps of insertion delay and 80 ps of skew at the registers,
measured on the routed tree by the project's own script. An arrival is that
of the rising edge at one corner, midway between its early and its late
path, as sign-off measures the mean. It is read from OpenSTA's timing graph.
The rendezvous and DMA engines balance their trees to this insertion delay,
which is what lets the port budgets count from the mean clock arrival.

Power grid
----------

The grid is fed from a bump array above the block. Each rail has a bump every
50 um in both directions, and the columns of the two rails alternate 25 um
apart. The columns stand at x = 20.987 + 50 k um for VDD (five columns) and
25 um east of those for VSS (four), in rows at y = 25.87, 75.87 and
125.87 um, so that each rail's bumps are symmetric about the die. Every bump
is a 16 um pad on M9, and the IR analysis feeds it at five points along each
of the three M9 straps of its net under the pad.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps over the standard cells and over the macros' M4 pins
   * - M7
     - straps
   * - M8, M9
     - top mesh, power only

Signals are routed on M2 to M7. The static IR drop may be at most 3% of the
supply on each rail, 21 mV at the 0.70 V of the typical corner at which the
drop is judged. In a hierarchy the levels' drops add, so this limit would be
shared out between them. This block is flat and has the whole 3%.

The grid is sized for 76.3 mW, the power of the first full pass at the
typical corner, which is 109 mA on each rail. Each macro draws its Liberty
power (3.1 mW, 6.1 mW for a register file) and on top of it 1.5 mW for each
256x128 and 64x256 macro and 0.5 mW for each smaller one, 64.2 mW in all. The
standard cells draw the other 12.1 mW. The current is therefore concentrated
in the macros, the densest being the L1 tag macros (5.1 mA each on 88 um2)
and the merge register files (9.4 mA each on 281 um2).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (mV)
   * - bump, pad and V9 (not in the analysis, which holds the pads ideal)
     - 2
   * - M9 and M8 mesh
     - 8
   * - M7 to M5 with their via stacks, at the worst macro
     - 5
   * - M2 and M1 rails
     - 1
   * - margin
     - 5

The bump path and the margin lie outside the analysis, so the analysis may
read at most 14 mV (2.0%) on each rail.

Sheet resistances are those of the extraction rules that the IR analysis
uses, 0.401 ohm a square on M7 to M9, 0.38 on M6 and 0.463 on M5, with 6.3 to
17.2 ohm a cut from V8 down to V1. For a layer whose straps of one net fill a
share f of its width, a load of current density J drawn over a distance L to
the feed gives a drop of J R L² / 2f, with R the sheet resistance. The
average density is 3.0 uA/um2, and twice that in the east, which holds the
merge macros and an L1 data macro.

The mesh carries current from the pads along M9 in y and along M8 in x. The
VSS columns end 46 um from the east and west edges, so M8 carries the east
strip's current 38 um to the pad's edge. At 6 uA/um2 that is 1.7 mV / f, and
M8 is filled to a third for each rail, the most the kit allows with straps
at its 2 um maximum width and 1 um wide-metal spacing. M9 carries at most
17 um from a pad's edge to the middle between rows, 0.35 mV / f, so its
share of 0.31 leaves the rest of the mesh budget to the spreading under the
pads. The M9 straps of each rail repeat every 5.556 um, a ninth of the bump
pitch, and alternate with those of the other rail, so that every bump sits on
a strap of its own net.

Below the mesh the current of a macro climbs through its V4 to V7 arrays and
runs along M6 and M7 to the nearest crossing of the layer above. M7 carries
little signal wiring, so its straps stand every 5.4 um for each rail. The tag
and merge macros have their own M5 to M7 straps at twice to three times the
core's density, which gives them at least four times the V5 to V7 arrays of
the first full pass (a table below). By the same figures this path comes to
about 4.5 mV at the L1 tags. The rails run at most 1.08 um to a via stack
every 2.16 um and drop well under 1 mV.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch for each rail (um)
     - Share of the layer, both rails
     - First full pass
   * - M1, M2
     - 0.018
     - 1.08, on the row edges
     - rails
     - same
   * - M5
     - 0.12
     - 2.16 (1.08 over tag and merge macros)
     - 11% (22%)
     - 11%
   * - M6
     - 0.288
     - 4.32 (2.16)
     - 13% (27%)
     - 13%
   * - M7
     - 0.544
     - 5.4 (2.88)
     - 20% (38%)
     - 10%, at 10.8 um
   * - M8
     - 2.0
     - 6.0
     - 67%
     - 15%, 1.6 um at 21.6 um
   * - M9
     - 1.7
     - 5.556
     - 61%
     - 6%, 1.6 um at 50 um

The tag and merge macros' straps end at their halo and join the M8 mesh
directly. The other macros are met by the core's M5 straps, which cross their
M4 supply pins. The counts below are for VSS over each macro's outline (VDD
is alike).

.. list-table::
   :header-rows: 1

   * - Macro
     - Current (mA)
     - M5 straps
     - V5 arrays
     - M7 straps
     - V6 arrays
     - V7 arrays
   * - fakeram_256x128
     - 6.6
     - 8 (8)
     - 152 (152)
     - 3 (1 to 2)
     - 57 (19 to 38)
     - 42 (4 to 8)
   * - fakeram7_64x256
     - 6.6
     - 16 (16)
     - 176 (176)
     - 6 to 7 (3 to 4)
     - 66 to 77 (33 to 44)
     - 48 to 56 (9 to 12)
   * - fakeram7_64x28 (L1 tag)
     - 5.1
     - 14 (7)
     - 28 to 42 (7 to 14)
     - 5 (2)
     - 10 to 15 (2 to 4)
     - 5 to 10 (0 to 2)
   * - fakeram7_256x32 (L2 tag)
     - 5.1
     - 8 (4)
     - 160 (40)
     - 3 (1)
     - 60 (10)
     - 21 (2)
   * - fakeregfile_128x64 (merge)
     - 9.4
     - 8 (4)
     - 128 (32)
     - 3 (0 to 1)
     - 48 (0 to 8)
     - 18 (0 to 1)

Figures in parentheses are those of the first full pass, whose grid left the
east merge macro on a single M7 strap and one M7 to M8 crossing.

Flow set-up
-----------

The technology set-up is written by a script from the installed platform at
build time. It covers the don't-use, clock-tree, hold-buffer, tie, tap and
filler lists, and only removes or narrows what the platform offers. LVT is
the main flavour (flops and most logic). The clock tree buffers and the clock
gates are SLVT (Clock tree). Otherwise SLVT is used by timing repair only,
and it may make up at most 32% of the instances. RVT is free for hold
buffers.

Sign-off holds scan_en at 0 in func. In shift it times scan_en as an input
with the shift budget, together with the scan paths and the clock gates'
test enables. The flow reads the functional constraints with scan_en left
free and its setup not timed, so that hold repair also covers the paths from
scan_en.

Synthesis keeps every register under its RTL name, since the RTL comparison
pairs registers by name. Both bits of u_desc.checked_status are set from one
condition, so synthesis merged them in run 12, and then the two splitter
status bits behind them, which left u_split.lookup_status[1] without a
partner. The registers named in SYNTH_KEEP_REGISTERS are kept apart from
their equals. The comparison passed on run 13's placed netlist.

Parasitics before extraction
----------------------------

Placement, the clock tree and global routing time their wires with a
resistance and capacitance per micron for each of M1 to M7 and a resistance
for each via layer. The table is fitted to the extraction of a routed
database of this block by ``make rc-table`` and written to flow/rc_table.tcl,
which the flow reads through LAYER_PARASITICS_FILE. The median global-route
delay of the 200 worst setup paths must lie within 5% of their extracted
delay (``make route-correlation``). A path through a cell that the ECO
stage added after global route has no counterpart there, so it is passed
over and the next worst path is taken, until 200 are compared. From run 14 on, the table is fitted only
on the nets that the 1,000 worst setup paths of the routed database cross,
because it serves their timing. The fit over every net, which runs 12 and 13
used, read those paths 4.6% faster than extraction.

Capacitance is fitted by least squares to each net's extracted wire
capacitance, on the lengths the detailed router laid on each layer.
Resistance is fitted to each net's extracted resistance on the lengths of
the global route, less the resistance of the vias the global router lays.
Half of the extracted resistance (50.7% in run 11) is in vias, and the
global router lays fewer of them than the detailed router (0.69 of the via
resistance on nets over 50 um). Its pins reach the grid on M2, which makes
its M2 length 1.9 times the routed one, and it puts less wire on M4 (0.72).
A table fitted to the routed lengths alone is right for the routed wire but
leaves the global route short of resistance. M1 carries no routed wire, and
its values are kept from the platform's table.

The extracted capacitance of a net is the sum of its ground and coupling
capacitors. The SPEF carries no pin capacitance (PIN_CAP NONE), and the
timer's wire capacitance of each net equals its SPEF total. Coupling makes up
57.5% of the capacitance in run 11, so a net's capacitance per micron
depends on its neighbours, and no value per layer can follow it. This
scatter sets the median error of the capacitance fit. The best table by
least squares leaves 11.7% over all nets, a fit to the relative error
leaves 11.8%, and a term per via layer adds nothing, since the extraction
gives vias no capacitance. The short nets set the median: 44% of the nets
are shorter than 1 um and carry 14.6% error, against 6.8% on nets longer
than 100 um.

The errors below are those of the fit over every net of run 11 (6_final.odb),
taken on nets with at least nine tenths of 2 um or more of wire on one
layer, as the median and the range of the middle 80%. The resistance is
that of the fit to the routed lengths, with every via cut counted.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Resistance error
     - Capacitance error
   * - M2
     - 496
     - +0.6% (-0.2% to +2.1%)
     - -1.6% (-19.9% to +33.7%)
   * - M3
     - 1,771
     - +0.4% (-0.2% to +1.1%)
     - -4.3% (-17.9% to +33.7%)
   * - M4
     - 562
     - +0.6% (-0.3% to +1.4%)
     - +4.8% (-14.9% to +51.6%)
   * - M5
     - 247
     - -0.4% (-1.1% to -0.2%)
     - -8.1% (-25.9% to +39.1%)
   * - M6
     - 407
     - -0.1% (-0.5% to 0.0%)
     - +1.2% (-19.3% to +31.9%)
   * - M7
     - 5
     - too few nets
     - too few nets

Over all 60,371 routed nets the median error is 0.9% for resistance and
11.8% for capacitance, against 7.3% and 12.5% with the platform's table.

The correlation was measured on run 11 (5_1_grt.odb against 6_final.odb
with its extraction) with each table below. All tables but the last meet
the 5% limit, and every one reads the global route faster than the
extraction.

.. list-table::
   :header-rows: 1

   * - Table
     - Median difference
     - Signed median
   * - the platform's, with which run 11 was built
     - 2.87%
     - -2.77%
   * - resistance and capacitance fitted to the routed lengths
     - 4.09%
     - -4.05%
   * - flow/rc_table.tcl, resistance fitted to the global route
     - 3.42%
     - -3.39%
   * - both fitted to the global route
     - 5.69%
     - -5.62%

With the fit over every net of run 11 in use, the full runs measured 4.33%
(run 12), 4.65% (run 13, the routed database) and 5.16% (run 13's ECO
variant, whose 22 new or changed cells and 592 rerouted nets the global
route did not hold).

The table of run 14 was fitted to run 13's routed database on the 2,891
nets that its 1,000 worst setup paths cross. Timed with it, run 13's global
route reads 3.65% from that database's extraction (signed median -3.64%),
and 4.42% from its ECO variant's. The fit over every net of run 13 read
4.65% and 5.16%, and the fit on the nets of the 200 worst paths alone read
3.07% against the routed database, a figure taken on the very paths it was
fitted to. Few of the paths' nets run on one layer alone, so the errors by
layer of this fit rest on fewer nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Resistance error
     - Capacitance error
   * - M2
     - 17
     - +1.3% (+0.5% to +3.8%)
     - -5.1% (-19.3% to +12.7%)
   * - M3
     - 197
     - +0.2% (-0.2% to +0.7%)
     - -0.4% (-12.6% to +22.8%)
   * - M4
     - 22
     - +0.4% (+0.1% to +1.0%)
     - -0.5% (-14.6% to +25.2%)
   * - M5 to M7
     - 9
     - too few nets
     - too few nets

Over the 2,891 nets the median error is 0.7% for resistance and 10.3% for
capacitance, against 1.9% and 11.6% with the earlier table.

Run 14, built with this table, measured 1.13% against its third ECO
variant, the database of release 1.1 (signed median -1.07%, from -3.07% to
+1.28%), and 1.08% against its fifth, the database of release 1.2 (signed
median -1.01%, from -2.99% to +1.41%), with 11 paths through the fifth
ECO's hold buffers passed over.

Most of the difference lies in the wires. The 200 extracted paths take
553 ps on average, 75 ps of it in wires, and with the platform's table the
global route gives them 15.4 ps less wire delay and 5.9 ps less cell delay.
A better fit of each net's total resistance and capacitance does not close
this, because the wire delay also depends on where the resistance lies
along the net, which the totals do not fix. The difference was not split
further. The platform's table correlates best because its
higher metal resistance makes up for part of this, not because its values
are closer. The block's own table is used, as it is fitted on this block,
and the global-route margin is measured again with it.

Stage margins
-------------

Timing repair at each stage works to a setup margin, which must cover the
drift from that stage to the extracted, routed result. The drift of an
endpoint is its setup slack at the stage less its slack in the extracted
result, so it is positive where the stage is optimistic. It is taken over
the 1,000 worst endpoints of the extracted result, at the slow corner with
the functional constraints, and the margin a stage needs is the drift that
nine endpoints in ten stay within (``make stage-drift``). Synthesis keeps its
margin as the difference between the period and ABC's mapping period, and
the later stages as the slack margin of their repair.

Run 11 was built with the starting margins of 10% for synthesis (91 ps) and
5% (45 ps) for the later stages, and measured this drift.

.. list-table::
   :header-rows: 1

   * - Stage
     - Median drift
     - Margin needed
     - Margin in use
   * - synthesis
     - 67 ps
     - 392 ps (43%)
     - 91 ps
   * - placement
     - 35 ps
     - 101 ps (11%)
     - 45 ps
   * - clock tree
     - 22 ps
     - 74 ps (8%)
     - 45 ps
   * - global route
     - 10 ps
     - 40 ps (4%)
     - 45 ps

Drift by class
~~~~~~~~~~~~~~

The drift of each endpoint is split along its worst path at the stage and
in the extracted result (``make drift-classes`` after ``make stage-drift``).
The built tree is the launch clock arrival less the capture arrival, net of
the common-path pessimism removal, against the ideal clocks of the stage.
Cells are sorted by name into the hold buffers and the repair buffers added
after the stage (placement, rebuffering, slew and port buffers). Every other
cell delay falls in the last class, which takes sizing and the change of
load and slew. The classes add up to the drift of each endpoint within
1.1 ps. The figures are means in ps over the endpoints of run 11, for all of
them and for the worst tenth that sets the margin.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis, all
     - Synthesis, worst tenth
     - Placement, all
     - Placement, worst tenth
   * - built tree against ideal clocks
     - 62.7
     - 23.6
     - 47.3
     - 67.9
   * - setup time of the capturing cell
     - 9.8
     - 0.9
     - -2.9
     - -0.8
   * - clock to output of the launching cell
     - -71.5
     - 26.6
     - 1.0
     - -11.9
   * - wire delay
     - 85.8
     - 87.8
     - 16.6
     - 21.1
   * - repair buffers
     - 192.4
     - 395.6
     - -7.0
     - -8.8
   * - hold buffers
     - 12.7
     - 4.1
     - 12.3
     - 47.2
   * - other cells
     - -239.4
     - -118.9
     - -23.0
     - -2.5
   * - drift
     - 52.5
     - 419.7
     - 44.4
     - 112.2

Synthesis is timed on 966 of the 1,000 endpoints (the others are cells that
placement adds), and its worst tenth holds 97 of them. Of these, 90 are the
write-data inputs of the L1 data macros, fed from the miss entries' fetch
data. The path crosses the die, and the placement stage repairs it with
about five buffers (483 on the 97 paths), which with the wire cost
480 ps that synthesis cannot see. Repair in turn speeds up the cells
(119 ps). Over all endpoints synthesis is pessimistic on its unbuffered
nets of high fanout, which shows as the large negative share of the other
cells, so it hides part of the optimism elsewhere.

The scan flops, swapped in after synthesis, raise the setup time by 9.8 ps
on average and by 0.9 ps in the worst tenth, whose endpoints are mostly
macro pins. The macros' 10% derate is applied at every stage by the same
constraints, so it adds no drift of its own. No endpoint of either worst
tenth is launched by a macro.

At placement, 94 of the 101 endpoints of the worst tenth are launched from
a gated register, mostly into the valid bits of L2 way 0, and 94 carry a
hold buffer. The built tree puts their launch 68 ps after their capture,
which ideal clocks leave out. A clock gate adds 35.8 ps on average to the
launch of a gated register on the routed tree. The hold buffers cost
47 ps on these paths. Most were put in by the clock-tree stage (6,349 of the
6,562 in the final netlist), whose hold repair keeps a setup margin equal to
that stage's slack margin, so they sit on paths that had more than 45 ps at
the tree and lost it later. Only 7 of
the 101 endpoints have the same start point at placement and after routing,
because ideal clocks rank the paths of an endpoint differently.

What each stage can see
~~~~~~~~~~~~~~~~~~~~~~~~~

Placement times gated registers with the gate's delay as clock latency
(flow/scripts/gate_latency.tcl, CLOCK_GATE_LATENCY_PS). The hook sets the
latency on every register clock pin driven by a clock gate while the clocks
are ideal, and removes it once the tree is built. With 36 ps on run 11's
paths the placement margin comes to 85 ps. The clock-tree margin also
keeps hold buffers off paths within that margin at the tree. Without hold
buffers on setup paths the placement figure would be 81 ps, so the
placement margin does not count on it and the rest is left to the tree.

Synthesis cannot see the distance between units. With the gate latency its
margin would come to 376 ps (41%) on run 11's paths. The block is mapped by
ABC's area script (ABC_AREA), which maps every path for its least delay and
sets no required time, so a mapping period carries no margin. Run 14b mapped
for 519 ps and wrote the netlist of 818 ps byte for byte, so the 91 ps
counted as the synthesis margin up to run 13 was never applied. Run 14c
mapped with the tool's default ABC script, which does take the period, at
525 ps. It gave 41,040 cells and 11% less cell area, but its 64-bit bounds
arithmetic missed by 663.8 ps after placement and repair, against +47.0 ps
for the area script's netlist in run 14. Run 15a gave the area script the
required time of 509 ps on mapping and sizing. Its sizing then stops at the
target, so the netlist came out smaller and slower (3,513 endpoints within
400 ps of the period at synthesis, against 3,165). Run 15b repaired run 14's
synthesized netlist with no wires, as the floorplan stage does, to a margin
of 400 ps. It stopped at +260.2 ps with every move of the repair, and 2,333
endpoints stayed short, the deepest in the miss entries' state. The logic
alone needs more than 509 ps on those paths, so no synthesis in this flow can
carry a margin of the drift's size. Synthesis therefore has no margin of its
own, and the drift of its paths is covered at placement, where their wires
exist. In run 14 all of the worst tenth are L1 fill data pins, selected by
one register in the miss tracking and carried across the die.

The clock tree and global route have no class split here. The clock tree
takes its measured 74 ps, and global route keeps 45 ps against its 40 ps.

Run 11 was timed with the platform's table. Timed with flow/rc_table.tcl on
the same databases, the stages read less optimistically, and the margins
needed come to 87 ps at placement (70 ps with the gate latency), 60 ps at
the clock tree and 34 ps at global route. These are the margins set for the
next run, which uses the block's table. Its repair works against the new
estimates, so the next run measures the drift again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin needed, run 11
     - With the block's table
     - With the table and the gate latency
     - Setting
   * - synthesis
     - 392 ps
     - 392 ps
     - 376 ps
     - ABC_CLOCK_PERIOD_IN_PS = 818 (91 ps), not covered
   * - placement
     - 101 ps
     - 87 ps
     - 70 ps
     - PLACE_SLACK_MARGIN = 70, CLOCK_GATE_LATENCY_PS = 36
   * - clock tree
     - 74 ps
     - 60 ps
     - 60 ps
     - CTS_SLACK_MARGIN = 60
   * - global route
     - 40 ps
     - 34 ps
     - 34 ps
     - GRT_SLACK_MARGIN = 45

The figures with what each stage can see are estimates on run 11's paths,
with the gate delay taken off each gated launch and capture. The next run
measures them again with the same statistic.

Run 12, the first run with these margins, the gate latency and the block's
table, measured 434 ps at synthesis, 115 ps at placement, 49 ps at the clock
tree and 35 ps at global route. The clock tree and global route are covered.
Placement is not, although its margin rose from 45 to 70 ps, because repair
and hold buffers after placement lengthen its worst paths further than run
11's estimate allowed. Synthesis stays open for the reason given above.

Run 13, whose ECO variant was the database of release 1.0,
measured 384 ps at synthesis, 119 ps at placement, 57 ps at the clock tree
and 36 ps at global route against that variant, with the same margins. The
clock tree and global route stay covered, and placement and synthesis stay
open.

Run 14 set the placement margin to run 13's 119 ps (PLACE_SLACK_MARGIN =
125), timed gated registers 29 ps late before the tree (run 11's routed
36 ps for an LVT gate, scaled by the SLVT gate's delay against the LVT one
at global route, 25.8 against 31.7 ps), counted no margin for synthesis and
used the table fitted on the worst paths' nets. Against its third ECO
variant it measured 395 ps at synthesis, 65 ps at placement, 30 ps at the
clock tree and 18 ps at global route, and against its fifth, whose 108 hold
buffers and higher final slack move the measure, 395, 73, 35 and 28 ps.
Placement, the clock tree and global route are covered, and synthesis stays
open for the reason given above.

The clock tree's margin is 80 ps. Its drift lies in the data wires, not in
the built tree. In run 19 the worst tenth of the drift from the tree, 65 to
80 ps, fell on one structure: the valid bits of L2 way 0, written through
the set decode of u_l2.fill_set[0], which the tree stage timed at 130 to
160 ps of slack. The decode's long nets are routed with up to twice the
capacitance that the placement estimate gives them (net10160 18.1 against
8.4 fF, _17297_ 12.9 against 6.7 fF), while the 3,467 nets of the 1,000
worst paths come out 7% above it on average. The routed tree gives the same
paths 10 ps back against the tree stage's arrivals, so the slow edges of
its trunks add nothing to this drift. A structure that is not critical at
the tree is never repaired there, so its drift stays whatever the margin, and
the margin is set to cover every endpoint of that tenth. Run 20, built with
it, measured 50 ps of drift from the tree, again mostly on the valid bits
of L2.

Scan and repair
---------------

Every register except those of the reset synchronizers is a scan flop
(SDFH) from the floorplan on, with its scan enable on scan_en. The chains
are stitched after global placement, once the clock gates have been split.
Chain 15 takes the 87 reg_clk flops, and chains 0 to 14 share the core_clk
flops in vertical stripes of about 585 flops, each run up and down in four
columns so that it ends at the south edge, where the scan ports are. A
synchronizer's second stage follows its first.

The flops of one clock gate copy share a clock leaf and are stitched one
after another, from each flop to the nearest one left. A shift path between
two leaves is timed with the derates of both clock branches below their
common point, and a direct connection from QN to SI cannot cover them. In
run 11, whose chains followed the placement alone, 2,398 scan inputs took
hold buffers, and every one of them was fed from a flop on another leaf.
Grouping by leaf takes the changes of leaf along the chains from 6,604 to
2,721 on run 11's placement, and the chain wiring from 16.7 mm to 27.3 mm.

The hold buffers of run 11's clock-tree stage fall into these classes, each
buffer by the worst hold path through it. One buffer could not be traced.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Cause
   * - scan shift, QN to SI
     - 2,712
     - 2,260
     - neighbours on different clock leaves
   * - macro write data
     - 1,901
     - 657
     - the macros' 50 ps hold time on wd_in
   * - input ports
     - 1,477
     - 439
     - the 0 ps minimum input delay, counted from the mean clock arrival
   * - register to register
     - 258
     - 200
     - short paths between leaves
   * - reset, scan_en
     - 0
     - 0
     -

From one placement of the frozen netlist, the clock-tree stage inserted
4,031 hold buffers with the chains grouped by leaf, and 6,102 once the same
placed database was stitched again in placement order. The scan inputs with
a hold buffer went from 2,347 to 495.

Every scan port has a BUFx2 of its own, placed beside the port in the
first row. The flow buffers the ports before the chains exist, when the scan
inputs drive nothing, so the stitching step adds these buffers.

Slew and capacitance are repaired after placement and again on the
global-route wires, where slew is held to 65% of its 320 ps limit
(GLOBAL_ROUTE_SLEW_MARGIN). In run 11 the extracted slew came out up to 22%
above the global-route estimate on nets of 70 to 130 um that leave the north
macro band, and 18 pins that lay between 281 and 319 ps at global route
failed after extraction. With 80% held in run 12, the scan enable nets of
the east clock gates, of 45 to 62 loads over about 60 um, read up to 1.5
times their global-route slew after extraction (383.5 ps), so a third of
the limit is kept in hand.

Every output port's buffer is placed beside its pin after global
placement. Left to the placer, the fetch request id buffers stood 78 um
from their pins in run 12, and the block's timing model, which carries no
wire beyond the buffer's load, read their output arcs up to 6.5 ps apart
from the flat block. Hold is repaired after the clock tree and again
after global route, to 10 ps.

Timing budgets
--------------

Each interface has the outside part of the cycle given below. The rest of the
cycle, less the 27 ps setup uncertainty, is left for the path inside the
block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input budget
     - Output budget
     - Left inside, input path
     - Left inside, output path
   * - request in, segment out, partial completion in, completion out
     - core_clk
     - 365 ps
     - 410 ps
     - 517 ps
     - 472 ps
   * - page-list fetch
     - core_clk
     - 500 ps
     - 500 ps
     - 382 ps
     - 382 ps
   * - register port
     - reg_clk
     - 2.0 ns
     - 2.0 ns
     - 2.97 ns
     - 2.97 ns
   * - every port in shift
     - both, 10 ns
     - 3.0 ns
     - 3.0 ns
     - 6.97 ns
     - 6.97 ns

The budgets count from the mean clock arrival at the registers, not from the
clock port. The neighbouring engines balance their trees to the same
insertion delay, so a transfer between them and this block starts and ends
near that mean. Counted from the clock port, the block's own insertion
delay of up to 350 ps would be taken from every output path and added to
every input path, although the neighbours' clocks arrive just as late. Only
the spread of the port registers around the mean is left to the block.

The requirements give the west side only an input delay. req_ready, its one
output, takes the east side's 410 ps, as the rendezvous engine samples it
like any other output of the block. Sign-off binds the budgets by port-name
prefix (csr_*, then fetch_*, then every other port in func, and every port in
shift), which gives req_ready the same figure. Paths between core_clk and
reg_clk go only through synchronizers and held data, and are bounded by a
maximum delay without a hold check.

Sizing
------

MISS_ENTRIES, a parameter of the top, sets the number of miss-tracking
entries. It is planned at 16 and may lie between 8 and 24. It also bounds the
fetches in flight, whose IDs fit the 5-bit fetch ID. The value is chosen
after the first synthesis from the cell count by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - u_miss (16 entries)
     - 15,163
     - 3,311
   * - u_l2
     - 8,430
     - 1,048
   * - u_merge
     - 6,584
     - 923
   * - u_csr
     - 6,109
     - 1,086
   * - u_desc
     - 5,660
     - 971
   * - u_l1
     - 4,072
     - 662
   * - u_split
     - 2,556
     - 434
   * - u_req_in
     - 1,024
     - 261
   * - u_seg_out
     - 584
     - 173
   * - whole block
     - 50,192
     - 8,863

The counts are from the synthesis of the frozen RTL (run 11 in the run
records), with scan flops not yet inserted and enables of eight or more
registers gated. Before the freeze, synthesis of mrt_miss alone gave 8,964
cells at 8 entries and 26,060 at 24, about 1,070 cells an entry.
MISS_ENTRIES stays at the planned 16 at the RTL freeze. The block's 50,192
cells meet the estimate of about 50,000, and a 17th entry would add logic
that the function does not need.

Verification
------------

The specification and a transaction-level reference model come before the
RTL. The self-checking testbench is written from the specification by an
engineer other than the RTL's author, and compares every output with the
model. Its runs are selected by plusargs.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - test=workload
     - L1-hit streams of one-segment and many-segment requests with every
       port ready, back-to-back merges to one tag and to tags 2k and 2k+1,
       a rotation over the first lines of 64 regions, counter check
   * - test=random seed=1, test=random seed=2
     - random traffic with back-pressure on every port, fetch responses out
       of order, both page sizes, zero and maximum lengths, region ends
   * - test=errors
     - every status, the 2^27 page limit, an end past 2^64 and one of
       exactly 2^64, page faults after sent segments, stale fetch responses
       and partial completions
   * - test=miss_storm
     - more distinct concurrent misses than entries, slow and reordered
       fetch responses, shared fetches of one line, new requests waiting for
       credit while replays enter, a fetch held at the port by
       fetch_req_ready low for 200 cycles while earlier responses fill and
       a hit passes, and fetch_req_ready toggling every cycle under 24 cold
       lines
   * - test=replays
     - every miss entry in turn waiting on a held fetch while a later miss
       decides, a waiting lookup swept over the fill of its line, three
       lines of one set filled while the completion port stalls the
       translation path, four and five lines of one L1 and L2 set answered
       under that stall (a further line may be fetched again only once a
       third one has been answered while both L1 ways are reserved), and an
       L2 hit swept over the fill
       of another line, in another set and in its own L2 set
   * - test=merge
     - cpl_ready held low while final partial completions stream, tags 2k
       and 2k+1 back to back, a segment count written while the sibling is
       read
   * - test=commands
     - descriptor write and invalidate during traffic on that index with
       slow fetches and a partial completion held back, busy polling,
       overrun, descriptor read, a write and an invalidate latched while the
       fetch of a request on the index waits at the port, then a write and
       an invalidate whose flush is swept from 16 cycles before to 10 after
       the fetch response of a cold line of another index, with one and
       three entries waiting on that line, each sweep placing the flush
       before the fill, between the fill and a replay, and after the replays
   * - test=reset_core
     - core reset alone mid-traffic, then a stale fetch response and a
       stale partial completion, and an access in the first cycle after, a
       stale fetch response valid from inside the reset or from each of the
       first seven edges after it, and a core reset asserted in each of the
       eight cycles from the one before a fetch response is taken, a stale
       response with the ID of a fetch that waits at the port, 40 and 1
       edges before the fetch leaves, and a host that answers a fetch on the
       edge it leaves the port
   * - test=reset_reg
     - register reset alone in each cycle of a register transfer, and an
       access in the first cycle after
   * - test=reset_both
     - both resets from a random start state, requests to indices never
       written
   * - test=protocol
     - the protocol models' counterexamples as directed cases: MISS_ENTRIES
       + 1 cold one-page requests on one line and on distinct lines with the
       fetch responses held, once with a descriptor write latched during the
       stall; five rejected, one-segment and zero-length requests against
       the completion queue with cpl_ready low; a page fault after two
       segments with partial completions 0 to 10 cycles later; partial
       completions of tags 2k and 2k+1 alternating after power-up and after
       reuse; a two-page request whose first page misses; two and three
       lines of one L1 set answered back to back; two requests on one cold
       line; a descriptor write while a request waits for its fetch

Every reset is applied at its minimum length. The workload run prints the
figures hit_requests_per_kcycle, hit_segments_per_kcycle and
merges_per_kcycle, each counted over a 1000-cycle window of back-to-back
traffic, and hit_latency_cycles, the largest latency of an L1 hit without
contention.
Its activity also gives the power figures.

A short four-state simulation in Icarus (``make xcheck``) fails if any
control output is unknown after reset. The miss protocol and the merge
pipeline are model-checked in Murphi before their RTL is written
(``make model``, outside CI). The miss model (model/mrt_miss.m) covers park,
admission credit, fetch through the request queue, fill, replay, squash,
drain and invalidate with two entries. The merge model (model/mrt_merge.m) follows the merge pipeline cycle
by cycle with a queue of two. Their sizes, what they leave out and what they
found are given in the Protocol models document.

Two control mutants survive the bench, and neither changes a port.

The first is the enable that moves a miss entry from LOOKUP to LEVEL2 in
mrt_miss held off. Sign-off reports it at the reset branch of the entry state
register (reset_pipe[1] stuck at 0), and the mutated netlist shows it as the
LEVEL2 assignment of entry 2 held off. The two states are told apart only by
the lookup start and pick logic, which never looks at an entry while its own
L2 lookup is in progress, and the entry leaves both states on the same
edges, so no port can see the change.

The second is a lost clear of COUNT_COMPLETIONS. Sign-off reports it at the
counter clear in mrt_csr_core (reset_delay[1] stuck at 1), and the mutated
netlist shows it as the increment enable of counter 2 no longer gated by the
unit reset. The counters are written by a clear port and then an increment
port, and the later port wins, so on an edge where the unit reset is low and
the registered completion event is high, the counter is incremented instead
of cleared. All 32 bits are affected. The change is not visible at the ports
for the following reasons.

#. The registered events are cleared on the first edge of a unit reset, so
   only that edge can differ. The completion event must have been registered
   on the edge before it, with the unit out of reset.
#. On the second edge of the unit reset the registered event is 0 and the
   counter is cleared as before.
#. The unit reset is the synchronized core reset two edges later. With
   test_mode low the synchronizer releases through two flops, so even a
   glitch on core_rst_n keeps it low for at least two edges. A core reset of
   the minimum length keeps it low for about 44.
#. The register crossing is held in reset with the unit, so no access reads
   a counter while the core domain is in reset.

The change shows only when the unit reset is low for exactly one edge, which
needs test_mode to fall for one core_clk cycle while core_rst_n is low. That
is outside functional use, where test_mode is 0, and below the minimum reset
pulse, for which the Interface document promises nothing. Every bench run
prints the same lines with and without this mutant.

The tool's proof finished for neither mutant within its time limit, so both
rest on reading the RTL and the mutated netlist.

Sign-off runs the bench on the RTL and the netlists, measures coverage and
mutants, and checks equivalence and the clock-domain crossings. Mutants are
run from the first landing whose bench passes, and coverage from RTL freeze.
The project's own scripts cover a scan shift simulation through every chain,
the clock insertion delay and skew, the SLVT share, the utilization and the
correlation of global-route to extracted delay.

Changes after review
--------------------

The following changes were made to the first plan after its second review,
and are included in the sections above. The Design review document lists the
failing case behind each.

.. list-table::
   :header-rows: 1

   * - Change
     - Section
   * - The bounds and last-page checks use 65-bit sums, so an end past 2^64
       cannot wrap into the region, and an end of exactly 2^64 is legal.
     - Units and hit pipeline
   * - A descriptor write or invalidate waits for the completion of every
       tag open when it was latched, not only for requests on its index
       inside the block.
     - Register port and commands
   * - The admission credit is checked where a new request enters the
       splitter, and requests without credit wait in front of it.
     - Miss tracking
   * - COMMAND is acknowledged once latched and runs outside the handshake,
       with STATUS.command_busy.
     - Register port and commands
   * - Status codes are defined, and the merged status is the highest code.
     - Completion merger

Changes after the RTL freeze
----------------------------

Two changes were made to the frozen RTL, and they are included in the
sections above.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Section
   * - The fetch ports of mrt_miss are registered at the boundary, with a
       queue of two registers for fetch requests and the response ID looked
       up from the response register.
     - Run 11 missed setup at the slow corner by 39.9 ps on 29 endpoints,
       the worst from fetch_req_ready into a miss entry's state
       (entry_state), through about twelve levels of decode. At global
       route every failing endpoint started at fetch_req_ready or
       fetch_rsp_id. The host interface takes 500 ps of the 909 ps cycle,
       and after the 27 ps uncertainty, 5% on-chip variation and
       clock-to-q little more than 300 ps is left inside the block.
     - Miss tracking
   * - The L2 way of a fetched line is chosen in a cycle of its own, after
       the lookup of the filling entry, so a live response is written one
       cycle later and fetch_rsp_ready stays low one cycle longer.
     - With the first change, the lookup of the entry by the response ID and
       the way choice over 256 sets, in one cycle, were the only failing path
       of the next run at global route (run 12a, -46.8 ps from response_id
       to the L2 fill way). Every other path had 21.9 ps of slack or more.
     - Miss tracking

The first change leaves the miss latency given in Miss tracking as it was,
and the second adds one edge from the fetch response to the first replayed
segment. On the synthesized netlists, without wires and with ideal clocks,
the paths from the fetch ports are these.

.. list-table::
   :header-rows: 1

   * - Port
     - Frozen RTL (run 11)
     - Changed RTL
   * - fetch_req_ready
     - 66 flops through up to 11 gate levels, 80.4 ps slack
     - fetch_req_valid and the fetch event, 3 gate levels, 303.4 ps slack
   * - fetch_rsp_id
     - 4 flops through up to 6 gate levels, 105.3 ps slack
     - its bit of the response register, no gate, 364.8 ps slack
   * - fetch_rsp_valid
     - 3 flops through up to 4 gate levels
     - fetch_rsp_ready and the response valid flop, 2 gate levels

Synthesis of the changed RTL gives 50,460 cells (run 11: 50,192), of which
u_miss has 15,429 cells and 3,363 flops (15,163 and 3,311), and the outline
fixed at the freeze is kept. Run 12 was the first full run of the changed
RTL.

One change was made to the clock plan after the freeze.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Section
   * - The clock tree buffers, the macro clock buffers and the clock gates
       are SLVT instead of LVT, and the early-register window is 60 ps
       instead of 70 ps.
     - Run 13's routed tree had 353.0 ps of insertion delay and 84.9 ps of
       skew at the slow corner, against 350 ps and 80 ps.
     - Clock tree

Changes after release 1.2
-------------------------

The RTL and bench stay as they were frozen. Later changes are patches under
eco/release_1_3, which make applies to a copy of the frozen files, and the
flow builds the block from that copy, from synthesis on.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Units and registers
   * - 1.3
     - First-reject capture: ERROR_HANDLE, ERROR_INFO and STATUS bit 3
       (Interface, Reject capture).
     - mrt_desc carries the request's key through its compare stage
       (compare_key) and holds it with the checked request (checked_key), 32
       flops. mrt_csr_core loads the handle, tag and reason of the checked
       request in the cycle before its reject is counted (error_handle,
       error_tag, error_reason, 34 flops behind their own clock gate), and
       sets error_valid on the counting edge. A write of 1 to STATUS bit 3 is
       held one cycle (error_clear), so that the load can tell whether a
       reject counted on the clearing edge is kept. 68 flops in all. The
       read data register reply_data is the only existing register whose
       next state changes.
   * - 1.3
     - A descriptor command takes the descriptor macros at once, whatever
       the request pipeline does (Register port and commands).
     - mrt_desc: one flop (reread) and the macro address select. The
       compare stage's valid follows the lookup stage's move.
   * - 1.3
     - The register port and the request input take the reset only through
       a reset pipeline of their own, so that each enters reset on one edge
       (Clocks, resets and modes).
     - mrt_csr_port: a two-stage reset pipeline on reg_clk for csr_ack,
       csr_rdata, request_level and the start of a crossing. mrt_req_in:
       req_ready is the ready register and the first stage of its own reset
       pipeline.

Every check of a request is decided at the compare stage of mrt_desc, so at
most one reject is counted on an edge, in the order of acceptance. The
handle, tag and reason are taken from the checked registers of mrt_desc,
which hold the rejected request for exactly the cycle in which its event
register is high. A separate holding register in mrt_desc would be
overwritten by a reject on the next edge before the capture, and a second
stage would cost 48 more flops.
