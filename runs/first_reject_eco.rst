Release 1.3 ECO: first-reject capture on run 16
===============================================

The first-reject capture (Interface, Reject capture) is made as an ECO on the
fixed database of run 16, the ECO variant that make signoff judges for the
base. The RTL and bench changes are the patches eco/first_reject/rtl.patch and
tb.patch, which make applies to a copy of the frozen files, and the change
is built into the routed database by eco/first_reject/change.tcl, which the
ECO stage (flow/scripts/eco.tcl) sources in its first round.

Estimate before the run
-----------------------

The patched RTL adds 68 flops (u_desc.compare_key and checked_key, 32;
u_csr.u_core.error_handle, error_tag and error_reason, 34; error_valid and
error_clear, 2) and changes the next state of one register of the start,
u_csr.u_core.reply_data. Yosys counts 51,145 cells in the resynthesized netlist
of the patched copy (make first-reject-synth) against 50,506 in the base's. The
fan-in cones of the 32 changed reply_data bits and of the new registers hold
at most 1,651 cells (1,582 logic, 68 flops, one clock gate). A trial of the
ECO on release 1.2's database built them with 852 new cells, because 671
logic cells of the start compute the same functions on the same nets and
were taken over. The estimate written into the ECO's sign-off configuration
before the run on run 16 is therefore at most 1,000 cells added: the 852 of
the change and up to 150 repair buffers.

First try on run 16, first round
--------------------------------

.. code-block:: text

   [INFO FLW-0960] ECO change: extract of cones.v, 1651 cells: 1582 logic at most, 68 flops, 1 clock gates (32 changed registers, 1 gates with a new enable)
   [INFO FLW-0965] ECO change: clock gate _51204_ of the netlist is built new for 34 registers, 0 of them unchanged registers of the start under 0 gate families there
   [INFO FLW-0963] ECO change: chain lengths 1 590 to 594, 2 587 to 615, 5 598 to 617, 8 608 to 625, ...
   [INFO FLW-0964] ECO change: 852 cells added (782 logic, 68 flop, 2 gate, 0 tie, 0 inverter), 671 logic cells of the start reused, 685 cells removed, 32 changed registers on a new next state, 68 registers and 2 clock gates added, 1644 nets rewired
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0952] ECO: pass 1, 56 hold endpoints under 8 ps on extracted wires buffered
   [INFO FLW-0952] ECO: pass 2, 2 hold endpoints under 8 ps on extracted wires buffered
   [INFO FLW-0942] ECO: 1015 new or changed cells, 5213 nets of their neighbours
   [INFO FLW-0940] ECO: 7091 nets routed again

The new registers of compare_key join the clock gate of the compare stage
that the start already has, and the 34 capture registers get a gate of
their own (two copies, split as the flow splits gates), clocked from the
nearest ungated leaf. The new flops join core_clk chains 1, 2, 5 and 8
next to the flops nearest them. The 685 cells removed are the part of the
old read multiplexer of reply_data that nothing else reads.

The first round routed with 0 violations in detailed routing. Its database
(eco_round1.odb, before the second round) was judged with ``signoff run``
on a copy of signoff/mrt_first_reject.toml that names it, with ``--only
equiv,frozen``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  frozen       2 of 4 items passed
         fail placement: 686 changes: _46917_ (removed), _46919_ (removed), ... and 681 more
         fail clock_tree: 70 changes: eco_reject_gate_0 (added), eco_reject_gate_1 (added), ... and 65 more
   figures: cells_added 1011, cells_removed 685, cells_resized 4, cells_moved 1, nets_rerouted 6875

A scan shift simulation of the same database (scripts/scan_shift.sh) passed
on all 16 chains, with chains 1, 2, 5 and 8 at 594, 615, 617 and 625 flops.
equiv proves every register of the ECO's netlist against the resynthesized
netlist of the patched RTL, so the cones were built in correctly. Pins and
outline are unchanged. The placement and clock-tree changes are the removed
gates and the added registers and gates that the frozen table's exceptions
are to list, and one more: the repair resized _46977_ from NOR2x1 (LVT) to
NOR2x2 (RVT), and the legalization that follows moved it 0.216 um, because
the ECO stage locks only the start cells that keep their size. That breaks
the goal of no start cell moved. The round also added 1,011 cells, fillers
aside, against the estimate of 1,000. By their names in the final database
they are the change's 852 (782 gates, 68 flops, 2 clock gates), 82 hold
buffers (hold*), 58 buffers in front of endpoints under 8 ps (eco_hold_*,
most of them scan inputs of the new flops, on wires still estimated), 10
slew buffers (load_slew*, eco_slew_*), 6 rebuffer*, 2 wire* and 1 clone*
cell of the repair. Both goals were missed in this try. The
second round of the try was stopped in its detailed routing when the
session ended; its log (build only) showed the ECO stage moving a port
register of the start, _84738__copy1, to another clock leaf, which the
frozen clock-tree check would also have failed.

Changes after the first try
---------------------------

Each change is in commit fd54ab4 and follows from what the first try
showed; none changes a setting of the base's own ECO.

* **No start cell moves** (flow/scripts/eco.tcl, ECO_KEEP_START_PLACES,
  set for this ECO only). A start cell that the repair made wider keeps its
  origin where the wider cell covers no other cell of the start, and
  otherwise gets its start size back; every start cell is locked during
  the legalization, and the setup repair removes no buffer of the start
  (-skip_buffer_removal). A dont_touch on the start cells was tried first
  in a probe and fails: insert_buffer refuses a net with a dont_touch load
  (ODB-1211, RSZ-3006).
* **The start's clock tree keeps its sinks.** The base's moves of late
  port registers and slow clock pins to other leaves, and its larger clock
  gates, are off for this ECO (eco/first_reject/eco.mk,
  FIRST_REJECT_SETTINGS). The new registers of a gate family of the start
  no longer join its gates: they get new copies of the family's gate, with
  its enable, test enable and clock. In the first try, one gate of the
  compare stage took 25 registers over 39 um and its registers read an
  81.3 ps clock edge at SS (a probe of the first round's database, with
  its extraction).
* **Clock gates of the change** are split to at most 30 um as well as to
  the fanout of 24, and are clocked from the net that clocks the nearest
  gate of the start, where the tree put the gates so that their registers
  arrive with the ungated ones. In the first try, one gate drove 17 capture
  registers over 67 um (99.5 ps clock edge at SS), and in a probe with the
  gates on ungated leaves, the gate's own delay left error_handle[4] 25.6 ps
  short of hold, which the hold repair could not buffer (RSZ-0064).
* **The hold floor of the first round** is 0 ps instead of 8 ps: the
  change's new nets are estimated from the placement there, and the floor
  is meant for extracted wires. The second round applies the 8 ps floor on
  the extraction of the first.
* **Read extraction.** Nets that the ECO deleted, and rewired nets with a
  bus index in their name, now leave the extraction that the ECO reads
  again: the name map escapes the brackets and the comparison did not, so
  for example command_data[11], which lost a load to the change, kept its
  old extraction. This changes the base's ECO too, whose hash includes
  eco.tcl, so make rebuilds it.
* **Frozen exceptions** are written into signoff/mrt_first_reject.toml by
  eco/first_reject/frozen_except.py from the ECO's lists: the 685 removed
  gates by name, the new registers by their RTL names with a wildcard, and
  the change's clock gates by their prefix.

A probe of the changed first round on run 16's ECO database, up to the
incremental global route (not routed, scripts of fd54ab4 but for the cut),
gave:

.. code-block:: text

   [INFO FLW-0966] ECO change: 6 clock gates built for the new registers
   [INFO FLW-0964] ECO change: 856 cells added (782 logic, 68 flop, 6 gate, 0 tie, 0 inverter), 671 logic cells of the start reused, 685 cells removed, ...
   [INFO RSZ-0046] Found 119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0952] ECO: pass 1, 13 hold endpoints under 0 ps on extracted wires buffered
   [WARNING FLW-0954] ECO: _46977_ as NOR2x2_ASAP7_75t_R would cover _46897_ at its place, given back its start size NOR2x1_ASAP7_75t_L
   [INFO FLW-0955] ECO: 6 start cells made wider, 3 of them given back their start size

with no start cell moved, 959 cells added after the first round's repair
(856 of the change, 67 hold*, 13 eco_hold_*, 11 slew buffers, 6
rebuffer*, 3 wire*, 3 clone*), and the new gates' registers at a clock
edge of 17.5 to 57.6 ps at the worst corner on estimated wires. The second round adds
what its repair on the extraction of the first needs; in the first try
that was 38 cells, which would leave the count just under the 1,000
written before the first try.

Second try, run 17
------------------

Run 17 is ``make signoff`` from a clean checkout of fd54ab4 (run record
Run 17). Its base passes signoff/mrt.toml; the change was built into that
base in two rounds and judged with signoff/mrt_first_reject.toml.

.. code-block:: text

   [INFO FLW-0966] ECO change: 6 clock gates built for the new registers
   [INFO FLW-0963] ECO change: chain lengths 2 587 to 619, 5 598 to 617, 7 585 to 593, 9 591 to 600, ...
   [INFO FLW-0964] ECO change: 856 cells added (782 logic, 68 flop, 6 gate, 0 tie, 0 inverter), 671 logic cells of the start reused, 685 cells removed, ...
   round 2, start:   worst slack max -55.28, min 9.05
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [WARNING FLW-0954] ECO: _46927_ as INVx13_ASAP7_75t_SL would cover u_csr.u_core.counter\[4\]\[3\]$_SDFF_PN0_ at its place, given back its start size INVx11_ASAP7_75t_L
   [WARNING FLW-0954] ECO: _46928_ as NOR2x2_ASAP7_75t_SL would cover PHY_EDGE_ROW_373_2_Right_2561 at its place, given back its start size NOR2x1_ASAP7_75t_SL

   SIGNOFF FAIL mrt_first_reject (not signed off): 27 passed; failed: slack, goals, record
   fail setup/func/SS: -0.018601 ns (at least 0), u_csr.u_port.request_word[0]$_DFF_P_/QN to u_csr.u_core.reply_data[3]$_DFF_P_/D; 5 of 20479 endpoints miss
   fail cells_added: 1020 (at most 1000)
   error run: runs/signoff.csv has no row for mrt_first_reject: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 17)
     - Release 1.3 ECO (run 17)
   * - setup, SS / TT / FF
     - +27.3 / +188.1 / +230.9 ps
     - -18.6 / +184.0 / +230.8 ps
   * - hold, SS / TT / FF
     - +21.6 / +14.9 / +6.3 ps
     - +25.4 / +18.1 / +10.5 ps
   * - clock slew at TT, port skew
     - 49.3 ps, 36.6 ps
     - 47.7 ps, 37.8 ps
   * - registers, cell area, utilization
     - 8,967, 7,801.3 um2, 58.4%
     - 9,035, 7,852.9 um2, 58.5%
   * - static IR drop (VSS), power
     - 1.66%, 77.89 mW
     - 1.66%, 77.94 mW
   * - frozen: cells added, removed, resized, moved
     - \-
     - 1,020, 685, 4, 0
   * - nets rerouted
     - \-
     - 7,766

The frozen check passes: pins, outline, placement and clock tree keep
everything but the listed exceptions, and every listed name matches a
change. equiv against the resynthesized netlist of the patched RTL, rtl
against the patched RTL, the bench on the final netlist (gatesim), DRC,
LVS, IR drop, coverage (100% of lines, 99.8% of branches) and mutants (100%
and 90%) pass. Three checks fail:

* **Setup at SS**, -18.6 ps on u_csr.u_core.reply_data[3], 5 endpoints.
  The second round met setup by making two start cells larger
  (_46927_ and _46928_); neither fits at its place, so both got their
  start size back, and nothing repaired the paths again. Commit 6039b23
  runs the setup repair again without size-up moves wherever a start cell
  gets its size back. A probe of this second round from run 17's
  first-round database, up to the incremental global route, then met the
  two endpoints still failing at +22.5 ps (worst setup +25.7 ps, hold
  +11.0 ps, no start cell moved).
* **cells_added**, 1,020 against the 1,000 written before the first try,
  which added 1,011. The change itself is 856 cells, because the
  resynthesized read multiplexer of reply_data matches the start's only in
  part: 671 of its logic cells were taken over and 782 are new, while the
  old multiplexer loses 685. The repair adds the rest (hold, slew and setup
  buffers). A change that keeps the start's multiplexer and brings only the
  new registers' reads into it would add far fewer cells; that is the next
  attempt, and the goal stays as written.
* **record**: the configuration has no recorded figures before its first
  run. It is recorded once the ECO passes.

The project's own checks on the ECO's database, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (run 17)
     - Release 1.3 ECO (run 17)
   * - clock tree, insertion / skew at SS
     - 278.0 / 59.6 ps
     - 279.6 / 61.0 ps
   * - clock tree, insertion / skew at FF
     - 190.2 / 53.1 ps
     - 190.9 / 53.7 ps
   * - port registers from the mean, SS
     - -13.1 to +22.7 ps
     - -14.3 to +21.9 ps
   * - SLVT share
     - 4.9%
     - 4.9%
   * - scan shift, 16 chains (planted faults fail)
     - pass, 1,824 cycles
     - pass, 1,824 cycles; chains 2, 5, 7 and 9 at 619, 617, 593 and 600
       flops
   * - four-state run
     - pass
     - pass (patched RTL)

The hand-off views of the ECO's database (make handoff, last step of run
17) pass their check: the timing models agree with the flat block within
0.00 ps for setup and hold and 0.79 ps for outputs (req_ready) at every
corner, and the five plain-SDC views give every port's slack within
0.001 ps of the block's constraints. make signoff then ended with exit
status 2, after 4 h 20 min.

.. code-block:: text

   PASS handoff:model/SS/output 398 arcs, 0 beyond 3 ps, largest difference -0.79 ps (req_ready)
   PASS handoff:sdc/func/SS 682 ports, 1340 slacks, 0 beyond 0.01 ps, largest difference -0.0003 ps (csr_addr[5] setup), ...
   checked handoff views: 0 failed

The 68 new flops went into core_clk chains 2 (32), 5 (19), 7 (8) and 9
(9), next to the flops nearest them.

.. figure:: first_reject_run17.png

   Run 17's ECO database, with the 856 cells of the change in cyan. Most of
   them are the read multiplexer of reply_data in the register port's
   channel between the descriptor and L2 data macros; the scattered cells
   below are the new registers and their clock gates.

The picture that make signoff drew in run 17 marked nothing: the recipe
passed the first column of change_cells_added.txt (the kind of each cell)
where the names are in the second. The picture above was drawn from run
17's database with the names, and the recipe is fixed; the picture script
now stops on a marked name that is not in the database (seen once with a
made-up name).

Third attempt at the cell goal
------------------------------

The RTL patch now reads the capture's registers as a term of their own,
capture_value, which is 0 at every address but 0x00C0, 0x00C4 and STATUS
bit 3, and loads reply_data with read_value | capture_value; read_value is
the start's multiplexer as it was. The function is the same: on the
patched RTL the bench (16 of 16), the design check, coverage (100% of
lines, 99.8% of branches) and mutants (100%, 90%; the two survivors are
outside the change) pass. Synthesis then leaves more of the read
multiplexer as the start has it. A probe of the change's first round on
run 17's base ECO, up to the incremental global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch of fd54ab4
     - Patch with capture_value
   * - cells of the change (logic, flops, gates)
     - 856 (782, 68, 6)
     - 725 (648, 68, 9)
   * - logic cells of the start reused, removed
     - 671, 685
     - 811, 568
   * - cells added after the first round's repair
     - 959 (probe on run 16)
     - 859

In the first try the second round added 38 cells. The frozen exceptions
in signoff/mrt_first_reject.toml are written from this probe's lists (568
gates removed); they hold if the next run's start removes the same gates.
This attempt has not been through a full run.

Run 18: setup repaired again
----------------------------

Run 18 built the change of fd54ab4's RTL patch with the ECO stage of
dbf1ad5 in the cached build, on run 18's base (hold +10.4 ps at FF, run
record Run 17). Its second round started from -77.7 ps at SS on the
extraction of the first, repaired setup to +14.8 ps on its estimate, gave
back two wider start cells and found no violation when it repaired again
without size-up moves, and routed 888 nets again. ``signoff run
signoff/mrt_first_reject.toml --only slack`` on its database then read
-40.3 ps at SS on u_csr.u_core.reply_data[3] (14 endpoints, -237 ps in
all), hold +26.0 / +18.1 / +10.5 ps. So the setup miss of run 17 does not
come from the given-back cells alone: the reply_data paths run through the
change's cells packed in the register port's channel between the
descriptor and L2 data macros, and each round's repair, timed with
estimated wires on the nets it touches, is undone by the routing that
follows. The other checks have not run on run 18's ECO database.

Closed: release 1.3 as a new run
---------------------------------

The ECO was not taken further. Two faults found later in the RTL of release
1.3 (a descriptor command held by a stalled request pipeline, and a register
port that entered reset between reg_clk edges) changed mrt_desc and
mrt_csr_port as well, and both mends had to go into the same layout. With
the change's setup still missing after two rounds (run 17 -18.6 ps, run 18
-40.3 ps at SS) and its cells over the goal (1,020), release 1.3 is built
as a new run of the frozen RTL with all its patches, from synthesis on (run
record Run 19). The ECO's scripts (eco/first_reject) stay in the tree
outside the build and CI; they run at commit df3bd57, where make
first-reject and signoff/mrt_first_reject.toml drive them. Not closed when
the ECO stopped: its setup, its goal of at most 1,000 cells added, and a
record row for its configuration.
