Run 14: SLVT clock cells, placement margin and the table on the worst paths
===========================================================================

Run 13 signed off with four of the project's own checks open: the core_clk
tree at 353.0 ps of insertion delay and 84.9 ps of skew at SS, the stage
drift from synthesis (384 ps) and from placement (119 ps against a margin of
70 ps), and the global-route correlation at 5.16% against its ECO variant.
Run 14 takes a change for each into one full run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss of run 13
     - Cause
     - Change
   * - insertion delay 353.0 ps, skew 84.9 ps at SS
     - six levels of LVT BUFx12 took about 200 ps of the tree, and the
       latest registers sat behind leaves whose wires from the level above
       ran 69 to 94 um and came out slower than estimated
     - tree buffers, macro clock buffers and clock gates in SLVT, early
       registers held within 60 ps of the latest instead of 70 ps (commit
       333faa8)
   * - placement drift 119 ps against 70 ps
     - repair and hold buffers after placement lengthen its worst paths
     - PLACE_SLACK_MARGIN from 70 to 125 ps, and the gate latency before the
       tree from 36 to 29 ps for the SLVT gate
   * - synthesis drift 384 ps against 91 ps
     - synthesis sees neither wires nor the repair buffers of the long paths,
       and ABC's area script takes no period, so the 91 ps were never applied
     - no margin counted for synthesis (runs 14b and 14c below)
   * - correlation 5.16% (ECO variant), 4.65% (routed database)
     - the table fitted over every net read the worst paths 4.6% faster
       than extraction
     - table fitted to run 13 on the nets of its 1,000 worst setup paths

Trials before the full run
--------------------------

The clock and margin changes were judged at global route on a build of
their own (run 14a, with run 11's table and the gate latency of 36 ps still
in use), against run 13 at the same stage.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 13
     - Run 14a
   * - latest and earliest register at SS, estimated (ps)
     - 395.8, 305.1
     - 343.9, 266.3
   * - skew at SS, estimated (ps)
     - 90.7
     - 77.6
   * - setup WNS (ps)
     - +45.2
     - +43.5
   * - hold buffers (clock tree, global route)
     - 4,211 and 297
     - 3,079 and 422
   * - overflow
     - 0
     - 0

Run 14b mapped the netlist for 519 ps, the period less run 13's synthesis
drift, and wrote the same netlist as for 818 ps, byte for byte. The area
script maps with ``map -B 0.9`` and sizes with ``upsize -c`` and
``dnsize -c``, and none of them is given the required time, so the synthesis
margin counted up to run 13 was never applied. Run 14c mapped with the
tool's default ABC script, which takes the period, at 525 ps. It gave 41,040
cells (run 14: 50,492) and a chip area of 18,353 um2 at synthesis against
19,050 um2, macros included, but the 64-bit bounds arithmetic missed setup
after placement and repair.

::

  setup at the slow corner, 3_place: func.sdc, estimated wires, ideal clocks
  worst slack -663.8 ps, total negative slack -13755.8 ps
  64-bit arithmetic   42   -663.8   -12843.6  u_desc.region_length[2]$_DFF_P_/QN -> u_desc.checked_status[0]$_DFF_P_/D

Run 14 keeps the area script, and synthesis counts no margin.

Global route
------------

The first global route of run 14 (commit 333faa8) ended with one track over
in 29 cells of one row on M6, over u_l2.u_data_way1_low at y = 108 um, with a
twentieth of M6 kept back.

::

  M6              738969        115571           15.64%             1 /  0 / 29
  [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
  [ERROR GRT-0116] Global routing finished with congestion.

M6 is 16% used over the block, so none of it is kept back from commit
91679ac on. Global route then ended with no overflow and +46.2 ps of setup.

Routed run
----------

Run 14 was built from commit 91679ac on eight threads, in a clean clone with
the build folder linked to the cache. Detailed routing ended with no
violation. On the routed database the clock-tree check read the latest
register at 313.1 ps and the earliest at 242.3 ps at SS (70.8 ps of skew),
and 209.7 ps and 151.4 ps at FF, against run 13's 353.0 ps and 84.9 ps.

::

  corner registers insertion (ps)   earliest (ps) skew (ps)  macros min (ps)   macros max (ps)
  slow        8880          313.1           242.3      70.8            274.4             289.2
  fast        8880          209.7           151.4      58.2            175.5             187.3

The ECO stage then ran three times on the routed database.

* The ECO of commit 91679ac moved the late port register
  u_miss.entry_offset[13][7] from a port buffer behind a clock gate to an
  ungated leaf, because it looked for a gate only at the register's own net.
  The register lost its enable. Sign-off's equiv found it, and the workload
  on the final netlist, which the power and IR checks run, sent a wrong
  physical address.

  ::

    fail registers: 1 of 8967 registers' next states differ from the synthesised netlist: u_miss.entry_offset[13][7]
    error run: the workload test=workload fails on the final netlist: BENCH FAIL: 2 errors in test workload,
      after: error: 26658.028 ns, cycle 29327: segment 0 of tag 19 (handle 0xc834ca va 0x00007f471319055d len 0x40): got pa 0xc1922d0dfe5d

  From commit 35e4dce the ECO traces through the buffers to the gate and
  moves the gate, or leaves the register in place where no net near the gate
  arrives in time, as it did here (FLW-0945).

* The ECO of commit 35e4dce passed every sign-off check but the clock slew:
  four register clock pins behind two ICGx4 copies of u_miss's entry roots,
  21 registers each within 19 um, read up to 61.8 ps at TT against 60 ps.
  The ECO moved only ungated registers with a slow edge, and from 80 ps at
  SS, where the worst pin read 77.0 ps.

  ::

    fail slew/func/TT: 61.792 ps (at most 60), u_miss.entry_root[0][33]$_DFF_P_/CLK; 4 of 8967 pins over

  From commit 4474ac2 (with b8bba28) a clock gate whose registers read more
  than 70 ps at SS takes ICGx5, which read 56.6 ps at TT on the same wires.

* The ECO of commit b8bba28 made the two gates ICGx5, added three hold
  buffers and routed at its first attempt. ``signoff run --record`` ended in
  SIGNOFF PASS on it (27 checks passed) and wrote runs/signoff.csv.

  ::

    PASS  clocks       16 of 16 items passed, 884 s
    slew/func/TT 58.063 ps (at most 60), u_miss.entry_root[0][33]$_DFF_P_/CLK; 0 of 8967 pins over
    SIGNOFF PASS mrt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ECO 4 and 5: hold margin for the top
------------------------------------

The NIC holds two copies of the block, and a top that times a block flat
reads its internal hold 4 to 6 ps worse than the block alone on this
platform (sign-off manual, closing). ECO 3 left 3.6 ps of hold at FF, and
123 endpoints under 10 ps. The ECO's hold margin was 2 ps. ECO 4 (margin
8 ps) and ECO 5 (margin 11 ps, commit 755be43) ran the same script on the
same routed database. Both ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 3
     - ECO 4
     - ECO 5
   * - ECO hold margin (ps)
     - 2
     - 8
     - 11
   * - hold buffers added by the ECO
     - 3
     - 35
     - 108
   * - hold WNS at FF (ps)
     - +3.6
     - +5.0
     - +4.6
   * - FF hold endpoints under 6 and 8 ps
     - 8, 41
     - 1, 3
     - 2, 2
   * - setup WNS at SS (ps)
     - +20.8
     - +20.8
     - +31.2
   * - cell area (um2)
     - 7,803
     - 7,805
     - 7,819

The two endpoints that stay under 6 ps in ECO 5 are data pins of the merge
macro u_merge.u_issued (wdata_in[22] at 4.55 ps and wdata_in[54] at 5.68 ps),
launched by u_merge.close_held_status[1]. A copy of the ECO script stopped
after its hold repair shows why. wdata_in[22] read 4.95 ps before the
repair and 11.84 ps after it, with no buffer of its own: the register's
output net, whose loads were unchanged, was then timed with 5.7 fF of wire
estimated from the placement instead of its extraction, and its clock to
output and the next buffer read 7 ps slower. Routed and extracted, the net
came back to about 3.6 fF of wire and the pin to 4.55 ps. A repair on ECO
5's result mended it with one buffer in a probe. Reading the extraction
again after the setup repair, so that only the nets that the ECO adds stay
estimated, would let the hold repair see these pins; it was not run.
Release 1.2 takes ECO 5.

::

  [INFO RSZ-0046] Found 236 endpoints with hold violations.
      final |       0 |     108 |            0 |    +0.1% |  11.005 |   0.000 | u_miss.entry_tag[14][7]$_DFF_P_/SI
  slack min hold 0.004551 u_merge.u_issued.u_macro/wdata_in[22] u_merge.close_held_status[1]$_DFF_P_/QN

With 108 hold buffers, 11 of the 1,000 worst setup paths of ECO 5 pass
through a cell that global route does not have. The route-correlation
script stopped on them (STA-0511), and from commit 755be43 it passes over
such paths and compares the next worst, so that 200 are compared.

Results
-------

The figures are those of ECO 3, the variant of release 1.1, from the
sign-off command and the project's own checks, against run 13's ECO variant.
ECO 5's are given in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - setup WNS at SS, extracted (ps)
     - +30.2
     - +20.8
   * - hold WNS at SS, TT and FF (ps)
     - +6.3, +5.9, +2.0
     - +11.0, +7.9, +3.6
   * - latest and earliest register at SS (ps)
     - 353.0, 268.1
     - 313.2, 242.4
   * - skew at SS and FF (ps)
     - 84.9, 67.4
     - 70.8, 58.2
   * - port registers from the mean at SS (ps)
     - 37.1
     - 22.3
   * - clock slew at TT (ps)
     - 53.9
     - 58.1
   * - static IR drop, VSS and VDD
     - 1.61%, 1.30% at 76.5 mW
     - 1.67%, 1.30% at 78.3 mW
   * - SLVT share of instances
     - 2.3%
     - 5.0%
   * - cell area (um2), utilization
     - 7,848, 58.5%
     - 7,803, 58.4%
   * - drift needed at synthesis, placement, clock tree, global route (ps)
     - 384, 119, 57, 36
     - 395, 65, 30, 18
   * - margin in use (ps)
     - 91 (not applied), 70, 60, 45
     - none, 125, 60, 45
   * - global-route correlation against the ECO variant
     - 5.16%
     - 1.13% (signed median -1.07%)

The placement drift fell from 119 ps to 65 ps with the higher margin, which
now covers it. The causes were not split by class for run 14. The correlation fell from 5.16% to 1.13%, against the
3.65% that the table read on run 13's own global route, since run 14's
repair worked against the new table. Setup at SS came out 9.4 ps lower
than in run 13 and hold higher at every corner. Leakage rose with the SLVT
clock cells and the SLVT that repair took for the placement margin, and
power read 78.3 mW against 76.5 mW.

Open and unchecked
------------------

* The drift from synthesis (395 ps) stays open with no margin in use, as
  given above and in the pending list.
* The clock stage aims at port registers within 20 ps of the mean at SS and
  reached 22.3 ps, inside sign-off's bar of 45.45 ps.
* At FF the worst hold slack from an input port is 3.7 ps (fetch_rsp_data[53]
  into u_miss.l2_fill_data[53]). The engines must meet the block's mean
  clock arrival at FF within that (Integration notes, Clocks).
* The first global route of commit 333faa8 was run with the table and every
  other change of run 14, and was not repeated once M6 was freed, so the
  M6 setting was judged on the run itself.
* A second make signoff in a fresh clone rebuilt synthesis and floorplan
  because ORFS judges its stages by file date. It was stopped after global
  placement's first step. The rebuilt netlist equals the cache's byte for
  byte. The rebuilt floorplan files were dated back to their stage order
  without being compared, and the later stages were not rebuilt. The
  release run was made in a clone whose files were dated before the cache
  (Release record).
