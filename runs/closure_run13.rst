Run 13: clock stage, output port buffers, slew margin and the ECO stage
======================================================================

Run 12 left the port registers behind one clock gate copy 51.8 ps after the
mean, one register with 111.4 ps of clock slew on a trunk net, 50 slew pins
on the scan enable of the east clock gates, one RTL register merged away by
synthesis, timing-model output arcs up to 6.5 ps from the flat block, and an
ECO stage that stopped in detailed routing. Run 13 takes a fix for each into
one full run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss of run 12
     - Cause
     - Change
   * - u_split.lookup_status[1] without a partner in the RTL comparison
     - synthesis merged the two equal bits of u_desc.checked_status
     - SYNTH_KEEP_REGISTERS keeps them apart (commit a7593d6)
   * - clock slew 111.4 ps at u_csr.u_core.read_valid
     - the tree builder hung the register on a trunk net 112 um from its
       driver
     - sinks on trunk nets, or more than 25 um from their leaf's driver, move
       to the leaf whose driver stands nearest
   * - port registers 51.8 ps after the mean
     - a clock gate copy 43 um from its leaf's driver, on a leaf that ran on to
       four macro clock buffers
     - the same move, a leaf takes a moved port register only within its
       span, and a late gate moves up to the net above its leaf
   * - 50 slew pins, up to 383.5 ps
     - scan enable nets of 45 to 62 loads read 1.5 times their global-route
       slew after extraction
     - slew held to 65% of the limit at global route (was 80%)
   * - timing-model output arcs up to 6.5 ps off
     - output port buffers placed up to 78 um from their pins
     - output port buffers moved beside their pins after global placement
   * - ECO stage stopped with DRT-1231
     - a kept wire met a pin on a gcell line away from its access point
     - such nets are routed again, with up to three attempts

Tried and dropped on the way
----------------------------

The clock stage was judged on the tree's estimated wires before the full run
(build of commit d7172de, clock tree only, three times).

* A late port register or clock gate with no earlier leaf near it was first
  given a BUFx4 of its own, fed from the net above its leaf. The gates came
  out 15 ps later (348 to 364 ps), since the buffer's wire on that net ran to
  the far end of the leaf.
* Moving such gates up to the net above, with no bound, put 11 clock gates on
  clknet_4_5__leaf_core_clk. Its slew rose to 83 ps and the leaf buffers below
  it took up to 109 ps, so the latest registers came to 412.7 ps. Two sinks at
  most are now moved onto each such net.
* Feeding each macro clock buffer from a net of its own put the buffer of
  u_desc.u_ram_high on a trunk net 146 um away. The macro step was left as in
  run 12.

The first global route of run 13 left one track over in two cells of M6
above the L2 way macros (GRT-0116). M6 is 16% used over the block and offers
three to seven tracks a cell there, so a twentieth of M6 is kept back in
place of a tenth, and global route then ended with no overflow.

Routed run
----------

Run 13 was built from commit d7172de on eight threads. Detailed routing
ended with no violation. The ECO stage then ran twice on the routed
database, with the script of commit d431678 (seven threads) and with that of
commit 285eabc (eight threads), and routed at its first attempt both times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - clock tree
     - +57.2
     - 0
     - +9.7 SS, +8.7 FF
   * - global route
     - +45.2
     - 0
     - +5.0 SS, +3.2 FF
   * - extracted, routed database
     - +33.3 (TT +169.2, FF +213.8)
     - 0
     - -5.0 SS, -6.0 FF

At global route, repair added 171 buffers for the 65% slew target and 297
hold buffers. The clock tree stage added 4,211 hold buffers (run 12: 4,627).
On the tree's estimated wires the port registers lay 8.9 ps before to
34.5 ps after the mean at SS, and on the global-route wires 14.3 ps before
to 44.9 ps after it, the latest the request input registers.

The routed database itself, through ``signoff run signoff/mrt.toml``,
passed the clock checks and the RTL comparison and left three misses:

::

  OPEN  electrical   slew/func/SS: 1 pins over; worst place9547/A 0.3315 ns (at most 0.32)
  FAIL  slack        hold/func/FF: -0.006044 ns (at least 0), scan_in[4] to u_miss.entry_remaining[1][3]$_DFF_P_/SI; 9 of 20369 endpoints miss
                     hold/func/SS: -0.005036 ns (at least 0), scan_in[7] to u_l1.replace_way1[32]$_SDFF_PP0_/SI; 4 of 20369 endpoints miss
  PASS  clocks       port registers within 45.45 ps of the mean; clock slew 53.9 ps at TT
  PASS  rtl          7 of 7 items passed

The hold misses are the first flops of scan chains, each a port register
that the clock stage held back with a buffer of its own, fed through a
14.6 fF wire from its scan input's buffer. Global route read them 5.0 ps
clear at SS, and extraction took 10 ps of that. The ECO stage, on the final
extraction, added 21 hold buffers, one slew buffer and moved one late clock
gate copy (_84738__copy4) to an earlier leaf.

The hand-off views of the routed database passed every item of their check,
the output arcs among them (largest difference 0.88 ps, at scan_out[10],
against up to 6.50 ps in run 12), with the output port buffers now beside
their pins.

ECO stage
---------

The first ECO placed its slew buffer beside the load. The load,
place9547, was fed by a BUFx2 97 um away, so the new buffer's own input took
over the long wire and read 329.4 ps, and the sign-off run on that variant
failed electrical on that one pin while everything else passed (setup
+27.8 ps, hold +2.1 ps). A buffer for loads more than 40 um from their
driver now goes halfway along the wire (commit 285eabc). The second ECO
routed with 0 violations, 592 nets routed again, 65 of them for pins met on
a gcell line away from their access point.

::

  [INFO FLW-0948] ECO: 1 buffers on 1 nets over 300 ps
  [INFO RSZ-0032] Inserted 21 hold buffers.
  [INFO FLW-0940] ECO: 592 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/mrt.toml`` on the second ECO variant, the database that
``make signoff`` now ends with, passed every check that can fail but the
pending row of the slew misses, which it asked to remove, and the record of
run 12's figures. The row was removed and ``signoff run --record`` was run
on the same database.

::

  PASS  slack        setup/func/SS 0.030202 ns, u_l2.fill_set[0] to u_l2.valid_way0[36]
                     hold/func/FF 0.002039 ns, u_req_in.request_va[19] to u_desc.lookup_va[19]
  PASS  clocks       port_skew/func/SS/core_clk 0.037075 ns (at most 0.04545); slew/func/TT 53.892 ps (at most 60)
  PASS  electrical   slew/func/SS 0 pins over; worst _84727__copy7/SE 0.2887 ns (at most 0.32)
  PASS  ir           drop/VSS 1.6057 %, drop/VDD 1.2963 % (at most 3)
  PASS  rtl, equiv, drc, lvs, routing, grid, crossings, macros, power, bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13, routed
     - Run 13, ECO variant
   * - setup WNS at SS / TT / FF (ps)
     - +3.6 / +170.7 / +219.3
     - +33.3 / +169.2 / +213.8
     - +30.2 / +165.5 / +210.9
   * - hold WNS at SS / FF (ps)
     - +2.5 / +2.8
     - -5.0 / -6.0
     - +6.3 / +2.0
   * - data slew pins over 320 ps
     - 50
     - 1
     - 0
   * - port registers, worst distance from the mean at SS (ps)
     - 51.8
     - within 45.45
     - 37.1
   * - clock slew at TT (ps)
     - 111.4
     - 53.9
     - 53.9
   * - RTL comparison
     - 1 register without partner
     - pass
     - pass
   * - timing-model output arcs, largest difference (ps)
     - 6.50
     - 0.88
     - 0.88
   * - insertion delay / skew at SS, own check (ps)
     - 351.2 / 84.7
     - 353.0 / 85.1
     - 353.0 / 84.9
   * - static IR drop VSS / VDD
     - 1.60% / 1.30%
     - 1.61% / 1.30%
     - 1.61% / 1.30%

That ``--record`` run ended in SIGNOFF PASS with 28 checks passed. On commit
ed770b0, ``make signoff`` from a clean checkout, with the build folder linked
to run 13's cache, rebuilt only the base run's GDS merge and ended in SIGNOFF
PASS with 29 checks passed, and ``signoff run --release`` ended in SIGNOFF
PASS too.

Own checks on the ECO variant: scan shift passes through all 16 chains
(1,797 cycles), the four-state run passes, SLVT is 2.3% of the instances,
utilization 58.5%, and the hand-off views pass every item of their check.
The stage margins of the clock tree (57 ps needed, 60 in use) and global
route (36 of 45) are met. Placement needs 119 ps against 70 and synthesis
384 ps against 91, as in run 12.

Still open
----------

The clock tree misses its own budget at SS by the same few ps as in run 12:
353.0 ps of insertion against 350 and 84.9 ps of skew against 80. The latest
registers are the CSR command registers behind clock gate _50569_ (16
registers) and other CSR and descriptor gates at 350 to 353 ps. The earliest
are u_desc.compare_tag[0] and [7] at 268.1 ps, behind a clock gate copy of
two registers, whose light load makes it early. A step that moves such
gates' clock pins to other nets was tried on the routed database without
routing it (eco.tcl with a budget step, patch not committed): it found an
ungated net within 4 ps of the wanted arrival for 4 of 16 late gates and
none for _50569_ or for the early copy, so it was not kept. Resizing the
gates (ICGx4 to ICGx5 for the late ones, a smaller one for the early copy)
or splitting the late gate's load further was not tried.

The global-route correlation reads 5.16% against the ECO variant and 4.65%
against the routed database before it, whose netlist global route timed. The
ECO's 22 new or changed cells and 592 rerouted nets are in the first figure
and not in the global-route database. The own check measures the database
that sign-off judges, and stays pending with both figures.
