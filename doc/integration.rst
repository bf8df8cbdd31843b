Integration notes
=================

The MRT is placed between the rendezvous engine to the west and the DMA
engine to the east. Page-list fetches go north to the host interface, and
the register port, the clock and reset inputs and the scan ports are on the
south edge. The NIC holds two copies, one for each host interface, and each
copy has its own neighbours, clocks and resets. The ports and registers are
specified in the Interface document, and the budgets and the floorplan in
the Plan.

Resets
------

core_rst_n must be asserted together with the resets of the rendezvous
engine, the DMA engine and the host interface's fetch channel. A core reset
closes every tag and frees every fetch ID, and both are reused at once after
it. A fetch response sent before the reset could then meet a new fetch with
the same ID and fill the caches with the wrong line, and a partial
completion sent before the reset could count toward a new request with the
same tag. The block drops a fetch response whose ID has no fetch in flight
and a partial completion to a tag that is not open, and records them in
STATUS.stale_fetch and STATUS.stale_completion. It cannot recognize one that
meets a reused ID or tag. Requests open at a core reset get no completion.

reg_rst_n may be asserted alone. It returns the register port to idle and
changes no core-domain register.

Each reset must be held low for at least 40 ns, with both clocks running.
That is eight reg_clk cycles and 44 core_clk cycles. The registers are reset
synchronously behind the reset synchronizers, and the register-port
handshake returns to idle through synchronizers in both clock domains, so
both need clock edges during the reset. test_mode must be 0 in functional
use, because it holds the reset synchronizers' outputs inactive.

Clocks
------

core_clk enters at the middle of the south edge. Its insertion delay inside
the block is at most 350 ps, and the figure measured on the routed block is
given in its sign-off report. The rendezvous and DMA engines balance their
clock trees to that delay. The port budgets count from the mean clock
arrival at the registers, so the host interface's registers on the fetch
channel must also be clocked at that delay, or the difference is taken from
the channel's budget.

reg_clk is 200 MHz and asynchronous to core_clk. In the shift mode both
clocks run at 100 MHz.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports
   * - request in
     - west
     - core_clk
     - req_*
   * - segment out, partial completion in, completion out
     - east
     - core_clk
     - seg_*, pcpl_*, cpl_*
   * - page-list fetch
     - north
     - core_clk
     - fetch_req_*, fetch_rsp_*
   * - register port
     - south
     - reg_clk
     - csr_*
   * - clocks, resets and scan
     - south
     -
     - core_clk, core_rst_n, reg_clk, reg_rst_n, scan_en, test_mode,
       scan_in, scan_out

The input and output budgets of each interface are given in the Plan
(section Timing budgets). They count from the mean clock arrival at the
block's registers, and the outside logic and wiring of each neighbour must
fit within them.

Register port
-------------

Software programs a region by writing STAGING0 to STAGING7 and then COMMAND
with the index and operation 1. The write to COMMAND is acknowledged as soon
as the core domain has latched it. Software then polls STATUS until
command_busy is 0, and only then writes the next command. An invalidate
(operation 2) is used the same way. A descriptor read (operation 3) is
complete when command_busy is 0, and STAGING0 to STAGING7 and
STATUS.read_valid then hold the descriptor. A COMMAND write while a command
is busy is ignored and sets STATUS.command_overrun.

A descriptor write or invalidate drains before it takes effect. It waits
until the completion of every tag that was open when the command was latched
has been decided. When command_busy falls, no segment translated with the old
descriptor is still held by the DMA engine, and the old region's pages can
be unpinned. The drain depends on the DMA engine returning a partial
completion for every segment, on the host interface answering the fetches of
parked requests, and on completions being taken at cpl_ready. The block
therefore sets no bound on it. The register handshake itself never waits for
the drain.

During the drain, a new request on the command's index is held at the input
register and blocks every request behind it. The driver should therefore
stop sending requests on that index before it writes the command, so that
other traffic goes on.

A core reset invalidates every descriptor and clears RIGHTS_MASK, so every
region is registered again after it. While the core domain is in reset its
registers are not acknowledged, and RESET_STATE tells software when the
core domain is out of reset.

Scan
----

The block has 16 scan chains, from scan_in to scan_out. Chains 0 to 14 are
clocked by core_clk and chain 15 by reg_clk. The chains are stitched by
placement, so their lengths are fixed when the layout is.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - functional
     - 0
     - 0
     - core_clk 1.1 GHz, reg_clk 200 MHz
   * - shift
     - 1
     - 1
     - both 100 MHz

test_mode is held at 1 for the whole scan test, so that the reset
synchronizers cannot reset scanned registers. The clock gates take scan_en as
their test enable, so every register is clocked during shift. The reset
synchronizers are the only registers outside the chains.

Power
-----

Supply enters on the M8 and M9 mesh. The block's IR analysis feeds each rail
at M9 points on a bump array of 50 um pitch for that rail, and the chip's
grid must feed it at least as densely. The block's own static drop is held
to 3% of the supply on each rail, and the drop of the chip's grid above it
adds to that.

Hand-off views
--------------

``make handoff`` writes the views to build/handoff/, all from the final
routed database. A view taken from an earlier stage has a different clock
latency, and a neighbour balanced to it would miss hold on the final block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - mrt.gds
     - the kit's SRAM macros have no layout, so their cells are empty
   * - abstract
     - mrt.lef
     - pins on the edges given above, obstructions over every layer that
       the block uses
   * - timing model
     - mrt_SS.lib, mrt_TT.lib, mrt_FF.lib
     - one Liberty file for each corner
   * - netlist
     - mrt.v
     - with scan chains and clock tree
   * - parasitics
     - mrt.spef
     - extracted from the routed layout. ASAP7 has one set of extraction
       rules, so one file serves every corner.
   * - constraints
     - mrt_func.sdc, mrt_shift.sdc
     - one for each mode

Each Liberty file is written by its own tool run with only its corner
loaded. With several corners loaded, every model takes the slow corner's
clock-to-output, which hides hold failures at the level above. The models
are written from constraints without a driving cell on the clock port,
because the model would otherwise count that cell into every arc. The kit's
SRAM macros have only a typical timing view, so paths through them are
estimates at the slow and fast corners.

The timing models hold the functional mode only. Their clock-to-output arcs
are the latest path at each corner, so hold at the level above must allow
for earlier paths (up to 15 ps at the fast corner on the global-route
database of an earlier run, and more on req_ready). The constraint views
source /opt/signoff/sdc.tcl, which sets the port budgets from the block's
mean clock arrival, so the receiving flow needs that file. The LEF's supply
pins are the ends of the M9 straps at the block edge, and the rest of M9 is
an obstruction.

Sign-off status
---------------

The block is not signed off. Run 11 of the run records is routed and has a
GDS, and its full sign-off run leaves setup 39.9 ps short on 29 endpoints,
the worst of them from fetch_req_ready, 18 slew misses, unbuffered scan
ports, a static IR drop of 8.6% on VSS and 6.3% on VDD, and an RTL
comparison that fails on register names. Hold is met at both corners. The
routed tree of core_clk has 345.8 ps of insertion delay and 72.7 ps of skew
at the slow corner (215.9 ps and 56.4 ps at the fast corner), and the
neighbouring engines can be balanced to that insertion delay. The open
items, with their figures, are listed in the project's pending list and in
the README.
