Integration notes
=================

The MRT is placed between the rendezvous engine to the west and the DMA
engine to the east. Page-list fetches go north to the host interface, and
the register port, the clock and reset inputs and the scan ports are on the
south edge. The NIC holds two copies, one for each host interface, and each
copy has its own neighbours, clocks and resets. The ports and registers are
specified in the Interface document, and the budgets and the floorplan in
the Plan.

The clock, pin, scan and power figures below are those of release 1.3's
run 20 after its ECO (the frozen RTL with the patches of
eco/release_1_3, built from synthesis on, run records), on which the
sign-off command and the project's own clock-tree check pass. The pins are
those of runs 16 and 17.

Clocks
------

core_clk enters at the middle of the south edge. The port budgets count
from the mean clock arrival at the block's registers, so the rendezvous and
DMA engines balance their trees to the mean insertion delay below, and the
host interface's registers on the fetch channel are clocked at that delay
too, or the difference is taken from the channel's budget. The earliest and
latest register give the range of the block's own tree around that mean.

.. list-table:: core_clk insertion delay at the registers, run 20
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Macro clock pins (ps)
   * - SS
     - 263.9
     - 239.4
     - 303.6
     - 64.2
     - 264.9 to 294.7
   * - TT
     - 201.6
     - not measured
     - not measured
     - not measured
     - not measured
   * - FF
     - 168.0
     - 150.5
     - 201.3
     - 50.8
     - 167.9 to 196.3

Each register's arrival is taken midway between its early and late latency,
with the functional constraints (5% derates, BUFx2 driving the clock port)
on the extracted database, as the clock-tree check measures it. The limits
are 350 ps of insertion delay and 80 ps of skew (Plan, section Clock tree),
and run 20 meets both at every corner. The means are the sign-off command's
clock arrival figures, and the rest is the clock-tree check's report. The
port registers lie within 39.7 ps of the mean at SS (u_miss.l2_fill_data[57])
and 33.3 ps at FF, against sign-off's bar of 45.45 ps.

The tree is built of BUFx12 in SLVT, with ICGx4 and ICGx5 clock gates in
SLVT, so its delay changes from FF to SS by a ratio of its own (1.57 on
the means above). An engine must therefore meet the block's mean at SS and
at FF separately, not one figure scaled across corners. An engine whose
clock comes early at FF takes that time from the block's input hold: at FF
no core_clk input has less than 11.5 ps of hold slack (the ten worst hold
paths of sign-off at FF, the last at 11.5 ps, start at registers or at
csr_wdata), so an engine clock may come up to 11.5 ps before the block's mean
there. Engines built with the same clock cells follow the block across
corners. Release 1.2 gave 264.9 ps at SS and 166.8 ps at FF, and run 17
255.0 ps and 161.2 ps.

Every hold endpoint of the block has at least 6 ps of slack at SS, TT and
FF, in both modes, so that a top that times the block flat, which reads
internal hold 4 to 6 ps worse than the block alone, still meets hold inside
it. Run 20 has 23.2 ps at SS, 17.1 ps at TT and 10.9 ps at FF.

reg_clk is 200 MHz and asynchronous to core_clk. Its registers arrive at
85.1 ps on average at SS, 64.1 ps at TT and 52.3 ps at FF (run 20). In the shift mode both clocks run at 100 MHz.

Port budgets
------------

Each interface has the outside part of the cycle given below, counted from
the mean clock arrival at the block's registers (Plan, section Timing
budgets). The outside logic and wiring of each neighbour must fit within it.
req_ready, the one output of the west side, takes the east side's output
budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Input budget
     - Output budget
   * - request in, segment out, partial completion in, completion out
     - func
     - core_clk, 909 ps
     - 365 ps
     - 410 ps
   * - page-list fetch
     - func
     - core_clk, 909 ps
     - 500 ps
     - 500 ps
   * - register port
     - func
     - reg_clk, 5 ns
     - 2.0 ns
     - 2.0 ns
   * - every port, scan_en and the scan ports included
     - shift
     - both, 10 ns
     - 3.0 ns
     - 3.0 ns

Every budget is timed with 27 ps of setup and 8 ps of hold uncertainty, a
BUFx2 driving each input and 8 fF on each output. The resets are bounded to
one period of their own clock and have no hold or removal check. Paths
between the two clocks are bounded to one core_clk period.

Pin map
-------

The pins lie on the edges of the plan, the east and west ones on M4 and the
north and south ones on M5. Positions are the pin centres in um from the
die's south-west corner (die 241.974 x 151.740 um), along the edge, as runs
16, 17 and 19 placed them. Release 1.3 keeps every pin.

.. list-table:: signal pins of runs 17 and 19
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - req_valid, req_ready, req_handle, req_va, req_len, req_tag
     - y = 49.3 to 61.7
   * - east
     - M4
     - seg_*, pcpl_*, cpl_*
     - y = 71.3 to 81.7
   * - north
     - M5
     - fetch_rsp_valid, fetch_rsp_ready, fetch_rsp_id
     - x = 74.5 to 83.8
   * - north
     - M5
     - fetch_rsp_data
     - x = 73.5 to 172.7
   * - north
     - M5
     - fetch_req_valid, fetch_req_ready, fetch_req_addr, fetch_req_id
     - x = 154.9 to 172.8
   * - south
     - M5
     - core_clk (x = 121.0), reg_clk (125.5), core_rst_n, reg_rst_n,
       test_mode, csr_* but csr_addr[1:0], scan_out
     - x = 118.3 to 131.8
   * - south
     - M5
     - scan_en, scan_in, csr_addr[1:0]
     - x = 3.1 to 4.9

core_clk and reg_clk are placed by the floorplan, and no other pin lies
within 1 um of either, so that their wider clock wires have room on M5.
scan_en, scan_in and the unread csr_addr[1:0] lie at the south-west corner,
115 um from the other south pins. The chains start there, so the chip's scan
routing reaches that corner.

The supply pins are the straps of the top mesh, 1.7 um wide on M9 and 2.0 um
on M8 as the database gives them. On M9 they run north-south over the whole
die, 43 for each rail, VDD at x = 4.319 + 5.556 k um and VSS 2.778 um east of
each VDD strap. On M8 they run east-west, 25 for each rail, VDD at y = 6.08 +
6 k um and VSS at y = 3.08 + 6 k um (strap centres).

Resets
------

core_rst_n and reg_rst_n are active low. Each is asserted asynchronously
and released on its own clock through a reset synchronizer. Each reset must
be held low for at least 40 ns with both clocks running, which is eight
reg_clk cycles and 44 core_clk cycles (Interface document, section Resets).
The registers are reset synchronously behind the synchronizers, and the
register-port handshake returns to idle through synchronizers in both clock
domains, so both need clock edges during the reset.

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
changes no core-domain register. csr_req must be low while reg_rst_n is low,
so the register host is reset with the port. The port answers again from the
fifth reg_clk edge after reg_rst_n rises.

test_mode must be 0 in functional use, because it holds the reset
synchronizers' outputs inactive (Plan, section Clocks, resets and modes).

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

The block has 16 scan chains, from scan_in[i] to scan_out[i]. Chains 0 to 14
are clocked by core_clk and chain 15 by reg_clk. The chains are stitched by
placement, so their lengths are fixed when the layout is. The kit's scan flop
has only an inverted output, so a chain inverts when it holds an odd number
of flops.

.. list-table:: chains of run 20
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
   * - 0
     - core_clk
     - 599
     - yes
   * - 1
     - core_clk
     - 593
     - yes
   * - 2
     - core_clk
     - 604
     - no
   * - 3
     - core_clk
     - 594
     - no
   * - 4
     - core_clk
     - 598
     - no
   * - 5
     - core_clk
     - 594
     - no
   * - 6
     - core_clk
     - 593
     - yes
   * - 7
     - core_clk
     - 608
     - no
   * - 8
     - core_clk
     - 588
     - no
   * - 9
     - core_clk
     - 594
     - no
   * - 10
     - core_clk
     - 607
     - yes
   * - 11
     - core_clk
     - 585
     - yes
   * - 12
     - core_clk
     - 597
     - yes
   * - 13
     - core_clk
     - 596
     - no
   * - 14
     - core_clk
     - 597
     - yes
   * - 15
     - reg_clk
     - 87
     - yes

The chains hold 9,034 flops. The reset synchronizers are the only registers
outside them. The lengths are from the scan shift simulation of run 20's
ECO (``make scan-shift``), in which all 16 chains passed in 1,824
cycles. The simulation
takes every clock gate's functional enable as
low, so each register shifts only through its gate's test enable, and two
planted faults (a gate's test enable and one scan input tied low) each fail
it (``make scan-shift-faults``).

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
their test enable, so every register is clocked during shift.

Power
-----

The block has one supply, VDD and VSS, which enters on the M8 and M9 straps
given in the pin map. The block's IR analysis feeds each rail from a modeled
bump array of 50 um pitch for each rail. A VDD bump is centred at x = 20.987
+ 50 k um (k = 0 to 4) and a VSS bump 25 um east of it, at x = 45.989 + 50 k
um, in rows at y = 25.87, 75.87 and 125.87 um. Each bump is a 16 um pad over
three M9 straps of its rail, fed at five points along each. The chip's grid
must feed the block at least as densely. The static drop is limited to 3% of
the supply on each rail (Plan, section Power grid), and the drop of the
chip's grid above the block adds to it.

The sign-off run of run 20's ECO reads 78.4 mW on its workload (the
bench's sustained run, 39.1 us) at TT, split as below. The static drop is 1.66% on
VSS (11.6 mV, at clkbuf_macro_1 near the north-east corner) and 1.30% on VDD
(9.1 mV, at the L1 tag macro of way 0 on the south edge).

.. list-table:: power of run 20 as the sign-off run reports it
   :header-rows: 1

   * - Group
     - Power (mW)
   * - macros, their Liberty power with the specification's figures (1.5 mW
       for each 256x128 and 64x256 macro, 0.5 mW for each smaller one)
     - 64.17
   * - clock tree and clock gates
     - 9.14
   * - registers
     - 4.56
   * - other logic
     - 0.56
   * - total
     - 78.43
   * - of which leakage
     - 1.94

Hand-off views
--------------

``make handoff`` writes the views to build/handoff/ from the final routed
database of a finished run, which ``HANDOFF_RESULTS`` may name, without
starting the flow. A view taken from an earlier stage has a different clock
latency, and a neighbour balanced to it would miss hold on the final block.
The views and their check took 14 minutes on two threads for release 1.2's database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - mrt.gds
     - the flow's merged GDS. The kit ships no layout for its SRAM macros,
       so their 14 cells are empty.
   * - abstract
     - mrt.lef
     - size, signal pins on their edges and layers, VDD and VSS as the full
       M8 and M9 straps, obstructions over the whole die on M1 to M7
   * - timing model, functional mode
     - mrt_SS.lib, mrt_TT.lib, mrt_FF.lib
     - one for each corner, each written by a tool run with only that
       corner loaded
   * - timing model, shift mode
     - mrt_shift_SS.lib, mrt_shift_FF.lib
     - the corners at which sign-off times the shift mode
   * - netlist
     - mrt.v
     - with scan chains and clock tree, without fillers, decaps and taps
   * - parasitics
     - mrt.spef
     - the kit's extraction rules hold one corner, so one file serves SS,
       TT and FF
   * - constraints, functional mode
     - mrt_func_SS.sdc, mrt_func_TT.sdc, mrt_func_FF.sdc
     - plain SDC, one for each corner of the timing models
   * - constraints, shift mode
     - mrt_shift_SS.sdc, mrt_shift_FF.sdc
     - plain SDC, one for each corner of the timing models

The block's own constraints set each port budget through the sign-off
command's SDC library, against the clock arrival of the register nearest the
mean arrival (a reference pin), which a chip's flow cannot reproduce. The
constraint views are plain SDC instead. Each is written by a tool run with
only its corner loaded, from the block's constraints as sign-off reads them
on the extracted database, and gives each port delay as a number. The timer
counts a delay against a reference pin from that register's late clock
arrival for a maximum delay and from its early arrival for a minimum delay,
and the views use the same two arrivals, so that they time every port as
the block's constraints do.

.. list-table:: port delays of a constraint view, for a budget B and the reference register's late arrival L and early arrival E
   :header-rows: 1

   * - Block's constraint
     - View
   * - input delay, maximum / minimum
     - B + L / B + E
   * - output delay, maximum / minimum
     - B - L / B - E

The 5% derates on the clock path set L and E apart, about 19 ps either side
of the mean at SS. A budget in the Plan counts from the mean itself, so an
input's setup budget as the views give it is about 19 ps smaller at SS, and
an output's about 19 ps larger. A view holds at its own corner only, because
the tree's delay changes between corners by a ratio of its own (see Clocks).
The chip's analysis at SS, TT or FF reads the view of that corner, and TT
has a functional view only, like its timing model. Apart from the port
delays, a view keeps the block's constraints as they are: the clocks and
their uncertainty, the driving cells and loads, case analysis, derates and
every exception, with the comments that give their reasons. It sets both
clocks propagated, as the library does once the tree is built. Times are in
ps and loads in fF. The first lines of a view name its mode and corner, the
database it was written from (path and SHA-1), ``make handoff`` as its
origin, and for each clock the mean arrival, the reference register and its
late and early arrival.

The timing models are written by write_timing_model with these conditions,
which the level above must keep in mind.

* No driving cell is set on any port. With a driving cell, the tool counts
  its delay into every arc of that port, and that of the clock port's cell
  into every arc, while the level above adds its own driver again. Models
  of run 11 written with a BUFx2 on the data inputs gave hold requirements
  4 to 58 ps smaller at SS than these, the most at the unbuffered
  scan_in[13].
* Setup and hold arcs are single values that do not depend on the slew at
  the pin, and the clock pin is taken with a sharp edge.
* On-chip variation derates and clock uncertainty are left out. The level
  above applies its own.
* Each output's clock-to-output table is read at the load outside the pin.
  The tool tabulates it by the load on the block's output driver, which
  leaves out the driver's own wire to the pin, up to 22 fF in run 11. The
  tables are therefore shifted along their load axis by the pin's own net
  capacitance, which the model gives as the output pin's capacitance.
* A clock-to-output arc is the latest path to the output. Hold at the level
  above must allow for the earliest path, which is 8.4 ps earlier at FF for
  the median output of run 11, up to 14.4 ps (fetch_req_id[2]). req_ready,
  93.5 ps earlier in run 11 through the reset synchronizer, now starts only
  at two registers of the request input, and its earliest path has not been
  measured since.
* The models carry no internal paths, so the hold margin inside the block
  (see Clocks) is what a top that times the block flat relies on. The top
  should still time the block flat at FF, with its parasitics, at least
  once before sign-off.
* The reset inputs get a setup arc to their clock, which is the recovery
  check of the reset synchronizer counted from the clock port (-245 ps for
  core_rst_n at SS). Inside the block they are bounded by a maximum delay
  of one period that ignores clock latency. The level above can time them
  with the arc as given, but not with a bound that ignores the block's
  clock latency.
* scan_en and test_mode have no arcs in the functional models, where they
  are held at 0.

Check of the views
------------------

``make handoff`` ends with ``make handoff-check``. For every port and every
corner and mode, the check compares each setup, hold and clock-to-output arc
of the model with the flat block's timing of the same paths on the extracted
database. The flat figures are taken in the tool run that writes the model,
from the worst setup and hold slack at each port with every port budget at
zero from the clock's edge at its port, under the model's conditions above.
A clock-to-output arc is compared at the constraints' 8 fF. It also compares
the abstract with the routed design: every signal pin's name, layer, edge
and rectangle, the supply pins against the M8 and M9 straps, the size, and
the obstruction layers.

Each constraint view is checked against the block's constraints at its mode
and corner (item handoff:sdc/MODE/CORNER, for example
``handoff:sdc/func/SS``). The flat routed block is timed with its
parasitics twice, in tool runs of their own with only that corner loaded:
once with the block's constraints as sign-off reads them, and once with the
view, read without the sign-off library. Each run lists the worst setup and
hold slack of every input and output port's paths and the worst setup and
hold slack of the whole block. Clock ports, ports held by case analysis and
ports that reach no timing check are listed without figures. Every figure
must agree within the tolerance below. A port or figure that only one run
has, a line that cannot be read, and a line of the view that is not a plain
SDC command each fail the item.

.. list-table::
   :header-rows: 1

   * - Item
     - Tolerance
   * - setup and hold arcs
     - 1 ps
   * - clock-to-output arcs, at 8 fF
     - 3 ps
   * - pins and straps of the abstract
     - exact, to the nanometre
   * - port and block slack under a constraint view
     - 0.01 ps

The tolerance of setup and hold covers the rounding of the written model.
That of the outputs allows for the model's simplification of the driver's
load where the wire from the output buffer to the pin is short. A
constraint view gives its port delays to 0.001 ps, which moves a slack by
0.0005 ps at most.

.. list-table:: check of the views of run 20's ECO
   :header-rows: 1

   * - Model
     - Setup arcs
     - Hold arcs
     - Clock-to-output arcs
     - Beyond tolerance
     - Largest output difference
   * - SS
     - 940
     - 938
     - 398
     - none
     - -1.21 ps, req_ready
   * - TT
     - 940
     - 938
     - 398
     - none
     - -1.17 ps, req_ready
   * - FF
     - 940
     - 938
     - 398
     - none
     - -1.14 ps, req_ready
   * - shift, SS
     - 944
     - 942
     - 398
     - none
     - -1.21 ps, req_ready
   * - shift, FF
     - 944
     - 942
     - 398
     - none
     - -1.14 ps, req_ready

Every setup and hold arc agrees with the flat block within 0.01 ps in both
modes, and the abstract matches the routed design in all 682 signal pins and
its supply straps. With every output port's buffer placed beside its pin,
every clock-to-output arc agrees within 1.3 ps. In run 12, whose fetch_req_id
buffers stood 78 um from their pins, 6 to 10 arcs were up to 6.5 ps early.

The arcs of a port whose paths reach a macro may rest on the macros'
typical view at SS and FF, and the check marks them as estimates. In run 11
these are the arcs of pcpl_valid and pcpl_tag[1] to pcpl_tag[7], which
address the merge macros on the accepting edge.

``make handoff-faults`` shows the check failing on planted faults. A copy of
the slow model with the setup arc of req_valid 20 ps later fails
``handoff:model/SS/setup``, a copy of the abstract with req_valid moved
2.16 um along the west edge fails ``handoff:abstract/pins``, and a copy of
mrt_func_SS.sdc with the maximum input delay of req_valid 20 ps later fails
``handoff:sdc/func/SS``. The changed view is timed again for its fault. A
fault is planted only where its item passes on the views themselves.

Estimated and unchecked
-----------------------

* Paths through the SRAM macros rest on their typical views at SS and FF,
  which the constraints derate by 10% in place of 5%.
* The arcs are checked without derates and uncertainty, and at one output
  load. The tables at other loads and the transition tables are not
  compared with the flat block.
* The check does not compare the GDS, the netlist or the parasitics with
  anything. They are taken from the final database as the flow writes them.
* The constraint views are compared with the block's constraints at the
  ports and in the block's worst setup and hold slack only. A view that
  dropped an exception on internal paths alone, away from the worst path,
  would pass.
* The abstract has no antenna values. The top's router cannot see antenna
  ratios on nets that cross the block's edge.
* The obstructions cover M1 to M7 over the whole die, so no wire of the
  level above can cross the block below M8.
* The TT corner is not timed by sign-off. Its model is given for the chip's
  typical analysis only, and its macro clock pins were not measured.

Sign-off status
---------------

Release 1.3's run 20, after its ECO, passes every check of the
sign-off command in both modes and at SS, TT and FF: setup, hold, slew and
capacitance, clock slew and port skew, the static IR drop, DRC, LVS as a
connectivity trace, the RTL comparison and equivalence (figures in the
README and the run records). The project's own clock-tree check passes at SS
and FF. The drift from synthesis stays open, in the
project's pending list and in the README, so the block is not signed off.
