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
