Run 19: release 1.3 as a new run
================================

Release 1.3 is built from synthesis on: the frozen RTL and bench with the
patches of eco/release_1_3 (the first-reject capture, a descriptor command
that takes the descriptor macros at once, and reset pipelines of their own
for the register port and the request input), applied by ``make source`` to
a copy in build/source. Run 19 is ``make signoff`` from a clean checkout of
commit 9fe18f6 with an empty build folder, on eight threads (FLOW_CPUS
0-7), started at 13:14 UTC.

Two starts before it were stopped in synthesis and in the clock tree: the
first (commit cd01b9e) had the changes written into rtl/ and tb/ themselves,
which the lock check fails (8 of 30 locked files changed); the second
(commit 1dfaa15) had req_ready taken from the ready register alone, which
the review of the mends showed could accept a request after another unit had
entered reset (Design review, row 46).

The base
--------

Synthesis gave 50,734 cells (run 17: 50,492). Every stage met its margin
on its own estimate: placement repair ended at +83.2 ps against its 125 ps
margin, the tree's repair at +59.2 ps against 60 ps, and global routing's at
+45.5 ps against 45 ps, with no overflow (M2 30.8%, M3 29.3% used). Detailed
routing reached 0 violations in its eighth iteration (23,770, 4,307, 3,043,
161, 18, 6, 6, 0) in 57 minutes.

The first ECO
-------------

The ECO stage of 9fe18f6 inserted 188 hold buffers in its first round and
then buffered 22, 10 and 4 hold endpoints on extracted wires. Sign-off of
its database failed two checks:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed, 952 s
           fail port_skew/func/SS/core_clk: 0.045548 ns (at most 0.04545), u_req_in.reset_pipeline[0]$_DFF_P_/CLK at 0.31, mean 0.2644; 1 of 752 port registers over
           fail slew/func/TT: 193.76 ps (at most 60), u_req_in.ready$_SDFFCE_PN0P_/CLK; 2 of 9038 pins over
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 21968, recorded as 21808 (within 0.02)
           fail wire_length_um: 4.7382e+05, recorded as 4.5491e+05 (within 9.1e+03)
   SIGNOFF FAIL mrt (not signed off): 27 passed; failed: clocks, record

The tree builder had hung u_req_in.main_valid and skid_valid on the trunk
net clknet_4_0_0_core_clk_regs, whose driver stands about 100 um east of
them: 156 ps of slew at TT on the base, on a net whose leaf buffers read 147
to 155 ps at their inputs. The ECO's first round then moved the late port
register u_req_in.ready onto the same net, because it chose a net by the
arrival of its sinks alone, and its move of slow clock pins found no net
within 35 ps for the other two. u_req_in.reset_pipeline[0], which launches
req_ready since the mend, was never looked at, because the ECO moved only
registers that capture from an input port.

The record check compares with the figures of run 17's base, and the
new logic moves the wire length by 4.2%; it is renewed once the design
passes.

Every other check passed: setup +35.7 ps at SS (+198.0 ps TT, +241.3 ps
FF), hold +25.6, +17.6 and +10.8 ps at SS, TT and FF, IR drop 1.66% (VSS)
and 1.30% (VDD) at 78.4 mW, DRC, LVS, equivalence, the RTL comparison, the
bench on the final netlist, coverage and mutants. The project's clock-tree
check read 313.9 ps of insertion and 74.2 ps of skew at SS, 218.2 ps and
67.3 ps at FF.

The fix
-------

The ECO stage of commit 54b68e0 takes no net whose sinks near the pin read
a slow edge, gives the slow clock pins left on a net a clock buffer of
their own beside them, lets late port registers within 25 um join that
buffer, and moves late port registers on output paths as well as on input
paths. A probe of its first round on run 19's base, up to detailed
placement, put ready, main_valid and skid_valid behind the new buffer
(13.5 ps of slew on the estimate) and moved reset_pipeline[0] onto
clknet_clkbalance_011020, 0.8 ps from the mean.

The second ECO
--------------

``make eco`` ran the ECO stage of 54b68e0 from a clean checkout of that
commit, on eight threads, in a copy of run 19's build folder: the base's
stages were taken over, since the content of their inputs is unchanged
(the stage hashes matched and the flow's date rules found nothing to do).
Its first round left ready on its leaf, gave main_valid, skid_valid and
ready a clock buffer of their own on the trunk net (eco_clknet_slew), moved
reset_pipeline[0] and three other port registers to earlier nets, and
inserted 75 hold buffers. Its second round found ready and skid_valid 37 ps
after the mean behind the new buffer, whose input still sees the trunk's
slow edge, and left them there (no earlier net within 10 ps), and moved
main_valid to clknet_clkbalance_011020.

``signoff run signoff/mrt.toml --record`` on its database, from the same
checkout on fourteen jobs:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 939 s
   PASS  slack        42 of 42 items passed, 275 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO (9fe18f6)
     - Second ECO (54b68e0)
   * - setup, SS / TT / FF
     - +35.7 / +186.9 / +232.1 ps
     - +35.6 / +186.6 / +232.6 ps
   * - hold, SS / TT / FF
     - +25.6 / +17.6 / +10.8 ps
     - +25.4 / +17.8 / +10.7 ps
   * - clock slew at register pins, TT
     - 193.8 ps (2 pins over 60 ps)
     - 51.4 ps (u_miss.entry_root[11][40])
   * - port registers from the mean, SS / TT / FF
     - 45.5 / 46.0 / 46.4 ps
     - 41.4 / 36.4 / 34.3 ps
   * - tree insertion / skew, SS (own check)
     - 313.9 / 74.2 ps
     - 306.0 / 66.1 ps
   * - tree insertion / skew, FF (own check)
     - 218.2 / 67.3 ps
     - 202.6 / 51.6 ps
   * - static IR drop, VSS / VDD, power
     - 1.66% / 1.30%, 78.4 mW
     - 1.66% / 1.30%, 78.4 mW
   * - cell area, wire length
     - 7,863.3 um2, 473,821 um
     - 7,863.0 um2, 473,543 um

The record row of runs/signoff.csv is this run's (commit 5074d3e).
``make signoff`` from a clean checkout of 5074d3e on the same folder, on
eight threads, rebuilt no stage of the flow and judged the database again:

.. code-block:: text

   SIGNOFF PASS mrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks: the clock tree as above, SLVT 4.7%, scan shift through all
16 chains (1,824 cycles) with both planted faults caught, the four-state
run, the reset check, utilization 58.5%, the global-route correlation
(-4.85% median over 200 paths) and the stage margins of placement (97 of
125 ps) and global route (32 of 45 ps) pass. The drift from the clock tree
(66 ps against 60 ps) and from synthesis (427 ps, none in use) stay open
on the pending list. The hand-off views pass their check (largest
differences 0.00 ps setup, 0.00 ps hold, 0.72 ps clock-to-output at
cpl_valid, 0.0010 ps under the constraint views), and the three planted
faults fail it. ``make signoff`` ended without an error.

Open
----

* The stage margin of the clock tree: 66 ps of drift against 60 ps on the
  first ECO (signoff/pending). Raising it means a new run from the clock
  tree (about two and a half hours on eight threads).
* The trunk nets of this tree reach their far leaf buffers at 110 to 155 ps
  of slew at TT. Sign-off limits the slew at register clock pins only, so
  they pass, but they slow the buffers behind them, and the new buffer of
  the request input's port registers arrives 37 ps after the mean.
