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
synchronously. Each core_clk unit passes the synchronized reset through a
two-stage pipeline of its own, so every unit leaves reset on the same edge.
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
without stalling fetch_rsp_ready for longer than the two cycles of a fill,
even while the segment port is stalled. A replayed request that misses
again keeps its entry. If a fill of the same line lands between an entry's
L2 read and its decision, the entry repeats the lookup, because it would
otherwise wait on a fetch that was never sent. A fetch response whose ID has no fetch in flight is
dropped and sets a sticky status bit.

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
halves of the handshake to idle without losing or doubling an access.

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
After the tree, registers clocked more than 70 ps before the latest one get
a buffer in front of them, which leaves 10 ps of the skew budget to
routing. Clock wires are estimated
with the resistance and capacitance of M5, because the platform's default
estimate overstates them, and the tree is built of BUFx12 in LVT. The clock
pins of the 14 macros are disconnected while the tree is built and are then
connected to the register tree. Left to itself, the tree builder puts the
macros on a tree of their own, whose arrival is far from that of the
registers they exchange data with.

The budget is 350 ps of insertion delay and 80 ps of skew at the registers,
measured on the routed tree by the project's own script. The rendezvous and
DMA engines balance their trees to this insertion delay, which is what lets
the port budgets count from the mean clock arrival.

Power grid
----------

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

Signals are routed on M2 to M7. For the IR analysis each rail is fed at M9
points on a modeled bump array of 50 um pitch for that rail. The macros draw
1.5 mW for each 256x128 and 64x256 macro and 0.5 mW for each smaller one,
15 mW in all. The static IR drop may be at most 3% of the supply on each rail
(21 mV at the typical corner's 0.70 V). In a hierarchy the levels' drops add,
so this limit would be shared out between them. This block is flat and has
the whole 3%.

Flow set-up
-----------

The technology set-up is written by a script from the installed platform at
build time. It covers the don't-use, clock-tree, hold-buffer, tie, tap and
filler lists, and only removes or narrows what the platform offers. LVT is
the main flavour (flops, clock buffers and most logic). SLVT is used by
timing repair only and may make up at most 32% of the instances. RVT is free
for hold buffers.

Before extraction, wires are timed with per-layer resistance and capacitance
for M1 to M7 taken from the extraction rules. They are correlated against
extraction on this block, and the median global-route path delay of the 200
worst setup paths must lie within 5% of the extracted delay.

Sign-off holds scan_en at 0 in func. In shift it times scan_en as an input
with the shift budget, together with the scan paths and the clock gates'
test enables. The flow reads the functional constraints with scan_en left
free and its setup not timed, so that hold repair also covers the paths from
scan_en.

Each stage carries a setup margin equal to the drift measured from that
stage to the extracted, routed result. Until the first full run measures
them, the margins are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - At 0.909 ns
   * - synthesis
     - 10%
     - 91 ps
   * - placement, clock tree, global route
     - 5%
     - 45 ps

The first full pass (run 11) measured the drift of setup slack from each
stage to the extracted, routed result, over its 1,000 worst endpoints. The
margin covers the worst tenth of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Median drift
     - Margin measured
   * - synthesis
     - 67 ps
     - 392 ps (43%)
   * - placement
     - 35 ps
     - 101 ps (11%)
   * - clock tree
     - 22 ps
     - 74 ps (8%)
   * - global route
     - 10 ps
     - 40 ps (4%)

Run 11 still used the starting margins, so the margins of synthesis,
placement and the clock tree fall short of its drift. Synthesis has neither
wires nor a clock tree, and its drift includes the clock insertion delay.
The next run takes the measured margins. The per-layer table fitted to run
11's extraction is kept in flow/rc_table.tcl and is used from the same run.

Scan and repair
---------------

Every register except those of the reset synchronizers is a scan flop
(SDFH) from the floorplan on, with its scan enable on scan_en. The chains
are stitched after global placement, once the clock gates have been split.
Chain 15 takes the 85 reg_clk flops, and chains 0 to 14 share the core_clk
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
global-route wires, where slew is held to 80% of its 320 ps limit
(GLOBAL_ROUTE_SLEW_MARGIN). In run 11 the extracted slew came out up to 22%
above the global-route estimate on nets of 70 to 130 um that leave the north
macro band, and 18 pins that lay between 281 and 319 ps at global route
failed after extraction. Hold is repaired after the clock tree and again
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
       credit while replays enter
   * - test=replays
     - every miss entry in turn waiting on a held fetch while a later miss
       decides, a waiting lookup swept over the fill of its line, and three
       lines of one set filled while the completion port stalls the
       translation path
   * - test=merge
     - cpl_ready held low while final partial completions stream, tags 2k
       and 2k+1 back to back, a segment count written while the sibling is
       read
   * - test=commands
     - descriptor write and invalidate during traffic on that index with
       slow fetches and a partial completion held back, busy polling,
       overrun, descriptor read
   * - test=reset_core
     - core reset alone mid-traffic, then a stale fetch response and a
       stale partial completion, and an access in the first cycle after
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
admission credit, fetch, fill, replay, squash, drain and invalidate with two
entries. The merge model (model/mrt_merge.m) follows the merge pipeline cycle
by cycle with a queue of two. Their sizes, what they leave out and what they
found are given in the Protocol models document.

One control mutant survives the bench: the enable that moves a miss entry
from LOOKUP to LEVEL2 in mrt_miss held off. Sign-off reports it at the reset
branch of the entry state register (reset_pipe[1] stuck at 0), and the
mutated netlist shows it as the LEVEL2 assignment of entry 2 held off. The
two states are told apart only by the lookup start and pick logic, which
never looks at an entry while its own L2 lookup is in progress, and the entry
leaves both states on the same edges, so no port can see the change. The
tool's proof did not finish within its time limit, so this rests on reading
the RTL and the mutated netlist.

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
