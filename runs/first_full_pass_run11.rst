First full pass (run 11)
========================

Run 11 is the frozen RTL taken from synthesis to GDS on eight threads,
followed by a full sign-off run in both modes and the project's own checks.
The RTL, constraints and flow are those of commit ad462ec. The finishing
stage's GDS was written again after the empty-cell pattern of the macros
(GDS_ALLOW_EMPTY) was corrected, which changes no earlier stage.

.. image:: final_run11.png
   :alt: routed design of run 11, units in colour and macros in blue

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, fast (ps)
     - Other
     - Run time
   * - synthesis
     - \-
     - \-
     - \-
     - 50,192 cells, 8,863 flops, 70 clock gates
     - 1 min
   * - placement (ideal clocks)
     - +17.2
     - 0
     - -12.2
     - 676 clock gates after the split, 56.9% utilization
     - 6 min
   * - clock tree
     - -31.3
     - \-
     - +10.0 after repair
     - 63 balance buffers, 6,349 hold buffers
     - 5 min
   * - global route with repair
     - -46.7
     - -0.49
     - +0.7
     - 0 overflow, 554,574 um
     - 9 min
   * - detailed route
     - \-
     - \-
     - \-
     - 21,994 violations after the first pass, 0 after nine
     - 50 min
   * - sign-off, extracted
     - -39.9
     - -0.50
     - +0.2
     - 459,883 um of signal wire
     - 15 min

The clock tree stage figures are those of its repair log. The global-route
figures are from make report-5_1_grt, and the last row from the sign-off
run.

Clock tree
----------

The own clock-tree check on the routed and extracted tree gave these
figures. Both targets are met at both corners.

::

  corner registers insertion (ps)   earliest (ps) skew (ps)  macros min (ps)   macros max (ps)
  slow        8776          345.8           273.1      72.7            310.8             336.5
  fast        8776          215.9           159.5      56.4            182.6             202.2

The estimate after the tree was 368.4 ps and 70.0 ps at the slow corner.
The routed tree came out 22 ps shorter and 3 ps wider.

Sign-off
--------

The sign-off command passed 22 checks, among them DRC (80 of the die's 400
windows, as the command draws them), LVS as a trace of the GDS's metal to
the cells' pins (the kit has no LVS deck), routing, clocks, hold in every
mode and corner, equivalence of the synthesized and final netlists, the
bench on the final netlist, coverage and mutants. These failed.

::

  FAIL  structure    fetch_req_addr[4:0] and fetch_req_id[4] constant, csr_addr[1:0] unread
  FAIL  crossings    u_csr.u_core.running to the reg_clk synchronizer, listed under a stale name
  FAIL  electrical   slew/func/SS: 18 pins over; worst _80290_/B 0.3558 ns (at most 0.32)
                     port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[15], ...
  OPEN  slack        setup/func/SS: -0.039881 ns, fetch_req_ready to u_miss.entry_state[0][4]$_SDFFCE_PP0P_/D;
                     29 of 20144 endpoints miss, by 0.4971 ns in all
  FAIL  ir           drop/VSS: 8.5764 % (at most 3), 60 mV at u_merge.u_returned.u_macro
                     drop/VDD: 6.2974 % (at most 3), 44.1 mV at u_l1.u_tag_way0.u_macro
  FAIL  rtl          863 of 6489 registers' next states differ from the RTL
                     2462 registers of the RTL have no partner

The structure and crossing items were configuration faults. The outputs
and inputs are constant or unread by the interface's definition, and the
crossing entry named the register by its old name. Both checks pass with
the corrected configuration. The others stand in the pending list.

Causes
------

Setup. The worst paths start at fetch_req_ready and end in the state of a
miss entry, through about twelve levels of decode. At global route every
failing endpoint started at fetch_req_ready or fetch_rsp_id. The sign-off
report lists only the five worst.
The capturing registers hang on the free part of the tree and are clocked
about 60 ps before the mean clock arrival that the input budgets count from.
The balancing step held registers only to the latest one, not port
registers to the mean.

IR drop. The average drop alone is 23.8 mV on VSS, 3.4%. The M8 and M9
straps are 1.6 um wide and each bump feeds one point of its strap, so the
current of 76.3 mW crosses thin top metal. VSS is worse than VDD because
the east edge lies 42 um from the nearest VSS bump column and 17 um from a
VDD one.

RTL comparison. Synthesis names the flops of the miss entries' unpacked
arrays by wires that join several fields (entry_count[0][100]), so 2,462
RTL registers find no partner by name, and the registers and macro enables
fed by them cannot be proved. The final netlist is equivalent to the
synthesized one, and the bench passes on the final netlist.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - core_clk insertion delay, slow and fast
     - 345.8 and 215.9 ps
     - at most 350 ps
   * - core_clk skew, slow and fast
     - 72.7 and 56.4 ps
     - at most 80 ps
   * - SLVT share
     - 2.1% (1,206 of 58,788 instances)
     - at most 32%
   * - utilization, cells and macros over the core
     - 58.6%
     - 54% to 70%
   * - global-route against extracted delay, 200 worst paths
     - median difference 2.87% (signed median -2.77%)
     - within 5%
   * - scan shift, 16 chains of the final database
     - pass, 1,758 cycles at 10 ns
     -
   * - four-state run
     - pass
     -

Setup drift from each stage to the extracted result, over the 1,000 worst
endpoints of the final database, with the margin that covers the worst 10%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Median drift (ps)
     - Margin needed (ps)
     - Margin in use (ps)
   * - synthesis
     - +67.4
     - 392
     - 91
   * - placement
     - +35.4
     - 101
     - 45
   * - clock tree
     - +22.2
     - 74
     - 45
   * - global route
     - +10.2
     - 40
     - 45

The per-layer table fitted to this extraction (make rc-table, written to
flow/rc_table.tcl) brings the median error of net resistance against
extraction from 7.3% to 0.9%, and of net capacitance from 12.5% to 11.8%.
Run 11 itself was timed with the platform's table.

ECO
---

make eco repairs the routed database as a variant of its own. Its first run
extracted the wires in its own session, which drops the router's patches,
and detailed routing then crashed (signal 11) while reading the design.
The stage now reads the final report's parasitics instead, and its second
run routed again the 448 nets of the cells it touched, to 0 violations.

It held back one port register only, since on its own measure of the
arrivals (midway between early and late) the miss entries' state registers
lie within 20 ps of the mean. Sign-off with signoff/mrt_eco.toml, whose
frozen table keeps ports, logic, pins and outline (all five items pass),
gave these changes against the base run.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11
     - Run 11 with the ECO
   * - setup WNS, SS
     - -39.9 ps, 29 endpoints
     - -39.3 ps, 28 endpoints
   * - slew over the limit
     - 18 pins, up to 36 ps
     - 2 pins, up to 14 ps
   * - scan ports without a buffer
     - 12
     - 10

The ECO's own sign-off verdict is SIGNOFF FAIL, with the same open items as
the base run and its record check failing, since runs/signoff.csv holds no
row of its name and the pending list none of its keys. The base run stays
the reference of the README.

Next
----

* Hold the registers that capture from an input port to the mean clock
  arrival, on the routed arrivals, by the ECO stage or by the balancing step.
* Widen the M8 and M9 straps, model each bump as its pad on the strap, and
  place the VSS columns symmetrically about the die.
* Buffer the scan ports after stitching.
* Keep the flop names of unpacked arrays in synthesis.
* Set the stage margins from the drift table above, and time the flow with
  the fitted RC table.
