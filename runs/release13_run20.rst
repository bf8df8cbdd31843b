Run 20: release 1.3 with the clock tree's margin at 80 ps
=========================================================

Run 19's layout of release 1.3 signed off but missed the clock tree's stage
margin: the drift from the tree to the extracted result of its second ECO
was 66 ps against the 60 ps in use (run 17: 32 ps). Run 20 is ``make
signoff`` from a clean checkout of commit d314b5c with an empty build
folder, on eight threads (FLOW_CPUS 0-7), started at 21:01 UTC. That commit
sets CTS_SLACK_MARGIN to 80 ps and takes the tree's row off the pending
list, so the drift check judges the tree again.

Cause
-----

``make drift-classes`` on run 19's second ECO split the tree's drift by
class. The worst tenth (101 endpoints, 65.3 to 80.2 ps) is one structure:
every one of them is a valid bit of L2 way 0 launched from
u_l2.fill_set[0] through the set decode.

.. code-block:: text

   cts: 1000 endpoints, worst tenth from +65.3 ps (101 endpoints)
   class     mean, all  mean, worst tenth  description
   clock           1.7              -10.1  built tree against ideal clocks (launch less capture, net of CRPR)
   wire            5.6               13.4  wire delay
   buffers        12.7               31.8  repair buffers added after the stage
   cells           6.3               43.7  other cells (sizing, load and slew)
   drift          28.4               71.1

The same path timed through the same pins on the tree's database, at
global route and on the extracted result reads 158.8, 105.2 and 66.1 ps of
slack. Its data path grows from 671.6 ps at the tree to 782.3 ps once
extracted, on a few long nets of the decode (capacitance at SS, estimate
against extraction):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Tree stage
     - Extracted
   * - net10160 (place10161, fill_set[0] to the decode)
     - 8.4 fF
     - 18.1 fF
   * - _17297_ (_60244_, 36 um east to west)
     - 6.7 fF
     - 12.9 fF
   * - _16976_ (_59923_)
     - 9.7 fF
     - 13.7 fF
   * - all 3,467 nets of the 1,000 worst paths
     - 6,287 fF
     - 6,752 fF (+7.4%)

The routed tree gives these paths 10 ps back against the tree stage's
arrivals, so the slow trunk edges that run 19's record names are not what
drifts. The paths had 130 to 160 ps of slack at the tree, far outside any
margin there, so the tree's repair never touches them and a larger margin
does not reduce their drift. The margin is set to cover every endpoint of
that tenth (80 ps), which also covers run 11's 74 ps.

The base
--------

Placement is byte for byte run 19's (same 3_place.odb), since nothing that
synthesis or placement reads has changed. The tree's repair at 80 ps found
760 endpoints under the margin and, at its tenth of them, resized 500 cells
and added 82 buffers (run 19: 419 and 21), ending at +59.2 ps as before on
u_merge.final_flag[181]. Its hold repair added 2,033 buffers (2,032).
Global routing repaired to +51.3 ps against 45 ps (run 19: +45.5 ps) with
no overflow (M2 30.8%, M3 29.3%). Detailed routing reached 0 violations in
its sixth iteration (23,884, 4,200, 3,311, 167, 1, 0) in 57 minutes.

Measured on the base's own routed result, before its ECO, the tree's drift
is 48 ps (``make stage-drift`` with that result as the reference).

The ECO
-------

The ECO stage is that of run 19's second ECO. Its first round found the
request input's main_valid and skid_valid on the same trunk net as in run
19, at 167.3 ps of clock slew, and gave them and one late port register a
clock buffer of their own; it moved four late port registers to other
nets and inserted 70 hold buffers, then buffered 22, 11 and 8 hold
endpoints on extracted wires. Its second round moved one port register and
inserted 8 hold buffers. No setup repair was needed in either round.

Sign-off
--------

``make signoff`` then ran the sign-off command on the ECO's database:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1372 s
   PASS  slack        42 of 42 items passed, 824 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares with run 19's second ECO, and every figure lies
within its 2% (of the period for slack). ``signoff run signoff/mrt.toml
--record`` on the same database, from a checkout of commit 2cd7e0e on eight
jobs, gave SIGNOFF PASS with 28 checks and wrote runs/signoff.csv, which
now holds run 20's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, second ECO
     - Run 20
   * - setup, SS / TT / FF
     - +35.6 / +186.6 / +232.6 ps
     - +24.6 / +188.4 / +232.0 ps
   * - hold, SS / TT / FF
     - +25.4 / +17.8 / +10.7 ps
     - +23.2 / +17.1 / +10.9 ps
   * - clock slew at register pins, TT
     - 51.4 ps
     - 48.4 ps (u_miss.entry_root[14][22])
   * - port registers from the mean, SS / TT / FF
     - 41.4 / 36.4 / 34.3 ps
     - 39.7 / 35.1 / 33.3 ps (u_miss.l2_fill_data[57])
   * - tree insertion / skew, SS (own check)
     - 306.0 / 66.1 ps
     - 303.6 / 64.2 ps
   * - tree insertion / skew, FF (own check)
     - 202.6 / 51.6 ps
     - 201.3 / 50.8 ps
   * - static IR drop, VSS / VDD, power
     - 1.66% / 1.30%, 78.4 mW
     - 1.66% / 1.30%, 78.4 mW
   * - SLVT share (own check)
     - 4.7%
     - 4.8%
   * - cell area, wire length
     - 7,863.0 um2, 473,543 um
     - 7,868.9 um2, 474,495 um
   * - stage drift, placement / tree / global route (own check)
     - 97 of 125 / 66 of 60 / 32 of 45 ps
     - 83 of 125 / 50 of 80 / 31 of 45 ps
   * - drift from synthesis, none in use (own check)
     - 427 ps
     - 370 ps
   * - global route against extraction, median of 200 paths (own check)
     - 4.85%
     - 3.94%

The setup slack at SS is 11 ps lower than run 19's, on
u_miss.replay_entry[1] to u_split.state_root[32], a path of the replay that
the tree's repair did not reach (it works on a tenth of the endpoints under
its margin). It stays above the ECO's own 10 ps.

The tree's drift
----------------

.. code-block:: text

   cts: 1000 of 1000 endpoints, drift median +24.8 ps, worst 10% from +50.0 ps, largest +194.0 ps
   cts: margin 50 ps (5.5% of 909 ps)
   PASS stage_drift:cts 50 ps needed, 80 ps in use

The worst tenth is again the L2 valid bits from u_l2.fill_set[0] and
fill_set[3] (63 of 100) and the split state from u_miss.replay_entry[1]
(24), 58.9 ps on average, of which the built tree gives back 4.4 ps. The
three largest drifts, up to 194 ps, are L2 data macro address pins launched
from u_miss.l2_fill_valid, which had over 230 ps at the tree and keep 63 ps
or more. The check passes with no pending row for the tree.

The other own checks
--------------------

Scan shift through all 16 chains (1,824 cycles) passes, and both planted
faults fail it. The four-state run and the reset check pass (10 reset
pipelines, and the frozen RTL fails). Utilization is 58.6%, the SLVT share
4.8%, and the global-route correlation 3.94%. The stage margins of
placement (83 of 125 ps), the tree (50 of 80 ps) and global route (31 of
45 ps) pass; synthesis (370 ps) stays on the pending list. The hand-off
views pass their check, with largest differences of 0.00 ps on setup and
hold arcs, 1.21 ps on clock-to-output (req_ready) and 0.0010 ps under the
constraint views, and the three planted faults fail it. ``make signoff``
ended without an error.

Open
----

* The drift from synthesis, 370 ps with no margin in use, stays on the
  pending list (Plan, Stage margins).
* The tree builder again hangs the request input's main_valid and
  skid_valid on a trunk net whose far end reads 167 ps of clock slew at TT
  on the base. The ECO gives them a buffer of their own, and ready and
  skid_valid then arrive 38 ps after the mean (limit 45.45 ps).
* The cause of the decode nets' extra capacitance at routing (detours
  against coupling in a crowded region) was not separated.
