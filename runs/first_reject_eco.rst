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

First round on run 16
---------------------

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
cell of the repair. Both goals stay open, and the next step is to
keep a resized start cell at its origin and to count the ECO's own buffers
into the estimate.

Not run yet
-----------

* The second round of the ECO, on the routed and extracted result of the
  first, and the GDS.
* ``signoff run signoff/mrt_first_reject.toml`` (frozen check, equiv against
  the resynthesized netlist, rtl against the patched RTL, the bench on the
  patched RTL and on the ECO's netlist, coverage and mutants of the patched
  design), and ``--record`` for it.
* The project's own checks on the ECO's database (clock tree, SLVT share,
  scan shift through every chain with the planted faults, four-state run
  on the patched RTL, the layout picture with the change's cells marked)
  and the hand-off views of the ECO's database.
* read_extraction keeps the extraction of nets that the change deleted, so
  the timer warns about some 2,000 pins it cannot find. The warnings are
  harmless but hide others.
* The frozen table's exceptions are not yet listed by name: the removed
  gates and the added registers come from this run's lists.
