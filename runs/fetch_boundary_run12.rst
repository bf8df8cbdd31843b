Runs 12a, 12b and 12: registered fetch boundary and the closure changes
=======================================================================

Run 11 failed setup only on paths from fetch_req_ready and fetch_rsp_id into
the miss entries' state. The fetch ports were registered at the block
boundary (plan, Changes after the RTL freeze), and runs 12a and 12b were
taken to global route to judge the change before a full run.

Run 12a
-------

Run 12a was built from commit 4815ebe on seven threads: the registered fetch
ports, flop names kept in synthesis, and the clock stage on OpenSTA arrivals
with the port registers held to the mean. It still had run 11's power grid.
The I/O class no longer failed at any stage. One endpoint failed instead:

::

  setup at the slow corner, 5_1_grt: func.sdc, global-route wires, propagated clocks
  worst slack -46.8 ps, total negative slack -46.8 ps
  other, u_miss to u_l2    1   -46.8   -46.8  u_miss.response_id[0]$_DFF_P_/QN -> u_l2.fill_way$_SDFF_PN0_/D

With the response registered at the port, the cycle after it holds both the
lookup of the filling entry by the response ID (a 16-way select of its index
and line, about 540 ps with the buffering of response_id) and the L2 way
choice, which reads the valid and LRU flops of all 256 sets of the line's
set. Run 11 had the same two steps in one cycle and passed them by 27 ps, so
the path had always been close. At placement it read -102.4 ps and at the
clock tree -19.6 ps. The next worst class had 21.9 ps of slack at global
route (cpl_ready into the completion queue).

The way choice was given a cycle of its own (commit 67f2a50): the entry's
index, line and L2 set are registered after the lookup, L2 chooses the way
from the registered set, and the fill follows. A live fetch response now holds
fetch_rsp_ready low for up to three cycles, and the miss latency from the
response to the first replayed segment grows from 9 to 10 edges.

Run 12b
-------

Run 12b was built from commit 67f2a50, with the new power grid and run 11's
margins and RC table. Nothing failed at the clock tree or at global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12a
     - Run 12b
   * - placement (ideal clocks)
     - +17.2
     - -102.4
     - \-
   * - clock tree
     - -63.0 (run 10's tree step)
     - -19.6
     - +50.7
   * - global route
     - -46.7
     - -46.8
     - +23.5

The worst global-route paths of run 12b are the L1 fill from l2_fill_valid
(+23.5 ps), the miss entries' L2 tag read (+31.9 ps) and the completion
merger's tag_open (+42.2 ps). Global route left no overflow on any layer,
with M7 at 1.2% use under the denser power straps.

Run 12b was stopped at global route. Its hold at the fast corner read
-3.1 ps before the hold repair of that stage.

Run 12
------

Run 12 was built from commit 95d716d on eight threads, with every change of
this round: the registered fetch boundary with the way choice in its own
cycle and a fetch counted in flight from the port transfer, flop names kept
in synthesis, the power grid derived from the 3% budget, the clock stage on
OpenSTA arrivals with the port registers held to the mean, scan ports
buffered after stitching and chains stitched by clock leaf, the slew margin
at global route, the measured stage margins with the gate latency before
the tree, and the block's RC table before extraction. Detailed routing ended
with no violation after nine passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold, fast corner (ps)
   * - clock tree
     - +64.3
     - 0
     - +5.8
   * - global route
     - +45.2
     - 0
     - +9.1
   * - extracted (sign-off)
     - +3.6
     - 0
     - +2.5

The clock tree stage added 4,627 hold buffers against run 11's 6,349, most of
the saving from the chains stitched by clock leaf.

ECO stage
~~~~~~~~~

The ECO stage found the routed database's setup and hold met, 3 data nets
over the slew limit by its own estimate, and 157 endpoints under its 10 ps
hold margin. Its detailed routing stopped in each of three attempts:

::

  [ERROR DRT-1231] Pin u_csr.u_core.counter\[6\]\[0\]$_SDFF_PN0_/SE does not have access point

The first attempt added 157 hold buffers. The second and third repaired hold
to 2 ps only, buffered the loads of the five nets that the extracted wires
put over 300 ps, routed the signal nets beside every new cell again, and in
the third kept a free site on either side of each new cell. The same pin
stopped each of them. The pin lies on a scan enable net that the slew
buffers split, and the router found no access point for it in incremental
mode. The stage stays in the flow as ``make eco``, and ``make signoff``
judges the routed database itself until it routes.

Sign-off
~~~~~~~~

``signoff run signoff/mrt.toml`` on run 12's routed database ended in SIGNOFF
FAIL with 19 checks passed. Of the failures, bench, coverage, mutants and
gatesim came from one bench phase that expected a response on its fetch's
transfer edge to be dropped as stale. The Interface document now states that
such a response answers the fetch, the phase was changed (commit dab9bef),
and these checks were run again on their own (below). The rtl check failed on
one register, u_split.lookup_status[1], fed by u_desc.checked_status[1],
which synthesis merges with bit 0 because both bits are set from one
condition, so the RTL register has no partner. Listed as retimed, the check
stopped because its random cycles never raise a reject status and so never
move what the register feeds. The entry was taken out again, and the miss
stays pending until synthesis keeps the register by name.

::

  PASS  slack        setup/func/SS 0.003579 ns, u_miss.l2_fill_valid to u_l1.u_data_way1.u_macro/wd_in[234]
                     hold/func/SS 0.002526 ns, scan_in[7] to u_l1.replace_way1[15] SI
  PASS  ir           drop/VSS 1.6036 % (at most 3), drop/VDD 1.2957 % (at most 3)
  FAIL  electrical   slew/func/SS: 50 pins over; worst _84959__copy12/SE 0.3835 ns (at most 0.32)
  FAIL  clocks       port_skew/func/SS/core_clk: 0.051796 ns (at most 0.04545), u_miss.l2_fill_data[63] at 0.3512, mean 0.2994
                     slew/func/TT: 111.38 ps (at most 60), u_csr.u_core.read_valid CLK
  PASS  drc, lvs, routing, grid, crossings, equiv, macros, power, sdc, constrained, exceptions

Own checks on the same database: the clock tree at SS has 351.2 ps of
insertion and 84.7 ps of skew (limits 350 and 80), 217.2 and 58.1 ps at FF.
The latest registers are the fetch response registers behind clock gate copy
_84965__copy7, and the earliest is u_csr.u_core.read_valid at 266.5 ps. The
clock stage's port step had moved that register onto the level-four trunk net
clknet_4_0_0, whose driver stands 112 um away, because it judges a net by the
distance to its nearest sink. The same register has the clock slew miss. The
next run should let the step take only leaf nets and judge them by the wire
from their driver. SLVT is 2.4% of 57,897 instances, utilization 58.6%, scan
shift passes through 16 chains in 1,824 cycles, and the four-state run passes.

The measurements against the extracted result (``make measure``, against the
routed database):

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin in use
     - Margin needed, run 11
     - Margin needed, run 12
   * - synthesis
     - 91 ps
     - 392 ps
     - 434 ps
   * - placement
     - 70 ps
     - 101 ps
     - 115 ps
   * - clock tree
     - 60 ps
     - 74 ps
     - 49 ps
   * - global route
     - 45 ps
     - 40 ps
     - 35 ps

Global route against extraction over the 200 worst paths, with the block's RC
table in use: median -4.32% (4.33% as an absolute median), within 5%. Run 11
read 2.87% with the platform's table. The table's resistance is fitted on the
global router's lengths, and the remaining optimism of global route is wire
delay that a per-layer table does not follow.

The slew misses are the scan enable of the east clock gate copies, fed by one
buffer through a net of 90 to 130 um. Global route with the 20% slew margin
read them under 256 ps, and extraction added up to half again. The ECO stage
that buffers such nets at their loads did not route (above).

Function checks on the changed bench, commit dab9bef: ``--only
lock,design,bench,coverage,mutants`` passes (bench 16 of 16, lines 99.78%,
branches 99.53%, mutants 30 of 30 and control 18 of 20), and ``--only
gatesim`` passes 24 of 24 items on the synthesized and final netlists.
