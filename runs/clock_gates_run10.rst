Clock gates and the scan enable (run 10)
========================================

Run 10 is the first run of the RTL freeze candidate, on eight threads from
synthesis to global route. Its causes came from run 7, where every failing
setup path began at a port or at scan_en and ended at a clock gate's enable
or a scan enable pin. Run 10 was stopped after global routing, because its
reports called for the changes of run 11 before a detailed route.

Cause
-----

Synthesis gave each register enable one clock gate, up to 355 registers. The
tree builder hung up to three levels of buffers below such a gate, so the
gate's clock pin was reached about 190 ps before its registers. An enable
path into the gate lost that much, and the worst of them came from a port.

::

  run 7, clock tree, slow corner
    -162.3     1 fetch_rsp_id[*] -> _81769_/ENA
    -120.9    32 scan_en -> u_csr.u_port.csr_rdata[*]$_SDFF_PN0_/SE
    failing endpoints 6,002, of which all but 390 from scan_en

scan_en was left free in the functional constraints, so its 9,000-pin tree
was timed at 0.909 ns against the 365 ps input budget.

Changes
-------

* The fetch response registers load while fetch_rsp_ready is high, so their
  clock gate's enable comes from a register and not from fetch_rsp_id.
* After global placement every clock gate with more than 24 registers is
  split into copies, each placed among a group of its registers. The tree
  builder gets only the clock port nets (-clk_nets), so the gates drive
  their registers directly.
* Functional sign-off holds scan_en at 0. The flow reads the functional
  constraints with scan_en free and its setup not timed.

Three tree builds on the placed database of run 4 chose the split. Each
figure is the estimate before repair at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Earliest register (ps)
     - Skew (ps)
   * - run 7, one gate for each enable
     - 430.6
     - 311.9
     - 118.8
   * - gates split to 32 registers, tree on every gated net
     - 415.7
     - 332.8
     - 82.9
   * - gates split to 24 registers, tree on the port nets only
     - 368.6
     - 284.0
     - 84.6
   * - the same with a root buffer placed at the clock port
     - 383.9
     - 277.2
     - 106.7

The root buffer at the port was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, fast (ps)
     - Other
   * - clock tree, run 7
     - -162.3
     - -235.8
     - +5.9
     - 9,951 hold buffers
   * - clock tree, run 10
     - -63.0
     - -0.68
     - +9.9
     - 7,269 hold buffers
   * - global route, run 10
     - -79.5
     - -11.3
     - -32.3
     - 0 overflow, 535,296 um of wire

At the clock tree the slow corner's estimated insertion delay was 405.3 ps
and the skew 129.4 ps (fast corner 228.9 ps and 71.2 ps). The latest
registers were the ten of the register-port command, behind a clock gate of
ICGx1 that was too small to split and spread over 39 by 34 um. The earliest
were free registers of the miss entries at 276 ps.

The global-route report (report-5_1_grt) gave these failing classes.

::

  class                   failing  worst (ps)   total (ps)  worst path
  I/O                          39       -79.5      -1060.0  fetch_req_ready -> _81808_/ENA
  other, u_miss to u_l2       466       -50.3     -10236.7  u_miss.l2_fill_tag[20]$_DFF_P_/QN -> u_l2.replace_way1[45]$_SDFF_PP0_/D

The first is the state of a miss entry, whose four registers had a gate of
their own with an enable decoded from fetch_req_ready. The second is the L2
fill, which read the set's valid and LRU flops through a 256-way selection
and wrote the same set's flops and the macro enables in one cycle. Hold at
the fast corner failed by 32.3 ps on the global-route wires, with no repair
after the tree.

Fixes for run 11
----------------

* Enables of fewer than eight registers stay multiplexers.
* The L2 fill's way is chosen one cycle before the fill.
* Every clock gate takes ICGx4, and a group is also halved while it spreads
  over more than 20 um.
* Registers more than 70 ps ahead of the latest one get a buffer before their
  leaf net, after the tree.
* Setup and hold are repaired again on the global-route wires.
* Shift times scan_en as an input.

The detailed route of run 9 was started again on its global-route database
at the start of this work. It was stopped in its second pass, as before, to
free the machine for runs 10 and 11, and its figures are not used.
