Releases
========

Release 1.3, in preparation
---------------------------

Release 1.3 is to be the frozen RTL of release 1.2 with the patches of
eco/release_1_3, built as a new layout from synthesis on (Plan, Changes
after release 1.2): the first-reject capture (Interface, Reject capture), a
descriptor command that takes the descriptor macros at once, and reset
pipelines of their own for the register port and the request input. Run
20, make signoff from a clean checkout of commit d314b5c with an empty
build folder, routed it cleanly, and sign-off of its ECO gave SIGNOFF PASS
with the record check (run record Run 20). Its flow is that of run 19 with
the clock tree's stage margin at 80 ps. The project's own checks leave the
stage margin of synthesis open (signoff/pending), so release 1.3 is not
made.
Release 1.3's earlier form, the first-reject
capture alone as an ECO on release 1.2's routed database, was not taken
further (Release 1.3 ECO record). Release 1.2 below stays the current
release.

Release 1.2
-----------

Release 1.2 of the memory-region translator is the block as routed in run
14 of the run records: the flow of commit 91679ac to GDS (the RTL with the
page-list fetch ports registered at the block boundary, its constraints by
mode, the flow with its hooks, SLVT clock cells and the table fitted on the
worst paths' nets) and the ECO stage of commit 755be43 on that routed
database (ECO 5, which repairs hold to 11 ps), with the sign-off set-up.
Every check of the sign-off command passes on that database. The block is
not signed off, because one of the project's own measurements, the stage
margin of synthesis, stays open in the pending list with its figure and
cause after three attempts. Release 1.2 replaces release 1.1, which was the
third ECO of the same routed database.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module a file, with SRAM, clock-gate and synchronizer wrappers
     - rtl/
   * - Testbench, reference model, four-state and scan shift benches
     - tb/
   * - Murphi models of the miss protocol and the merge pipeline
     - model/
   * - Constraints of the functional and shift modes, and the flow's
     - flow/sdc/
   * - Flow settings, hooks, RC table and technology set-up generator
     - flow/, mk/
   * - Sign-off set-up, locked limits and pending list
     - signoff/
   * - Own checks and measurements
     - scripts/, tests/cases/
   * - Specification, integration notes, flow set-up manual, review table
     - doc/
   * - Run records and the layout picture
     - runs/

The hand-off views (GDS, LEF, Liberty at SS, TT and FF and for shift,
netlist, SPEF and SDC) are not committed. ``make handoff`` writes them from
the ECO variant of the routed database into build/handoff, and the Integration notes say how
they were checked.

Passed in run 14, ECO 5
~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold in both modes at SS, TT and FF with extracted parasitics
(setup +31.2 ps at SS, hold +4.6 ps at FF), slew and capacitance, clock
slew (57.4 ps at TT) and the port registers' distance from the mean clock
arrival (22.2 ps at SS, against 45.45 ps), the static IR drop (VSS 1.67%,
VDD 1.30% at 78.3 mW), DRC, LVS as a connectivity trace, routing, the power
grid, placement, macros, clock-domain crossings, constraints and
exceptions, the RTL comparison, equivalence of the synthesized and final
netlists, the bench on the RTL and on both netlists, coverage and mutants,
all in the sign-off command, whose figures ``signoff run --record`` wrote
to runs/signoff.csv. The own checks pass for the clock tree (313.2 / 70.8 ps
at SS, 209.7 / 57.8 ps at FF), scan shift through all 16 chains with both
planted faults caught, the four-state run, the SLVT share (4.9%),
utilization (58.4%), the stage margins of placement, the clock tree and
global route, and the global-route correlation (1.08% against the ECO
variant). The hand-off views agree with the flat block in every setup, hold
and clock-to-output arc (largest differences 0.00, 0.00 and 1.05 ps) and in
every pin of the abstract, and both planted faults fail their check.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 14, ECO 5)
     - Cause
   * - Stage margin of synthesis
     - 395 ps of drift, no margin in use
     - Synthesis sees neither the distances between units nor the repair
       buffers of the long paths, and the worst tenth of the drift is the
       L1 fill data, carried across the die. ABC's area script maps every
       path for its least delay and takes no period (run 14b). Three
       attempts missed: the tool's default script at 525 ps left the 64-bit
       bounds arithmetic 663.8 ps short after placement (run 14c), a
       required time in the area script only stopped its sizing earlier
       (run 15a), and a repair of the synthesized netlist with no wires held
       at most 260.2 ps of a 400 ps margin (run 15b). From placement on,
       these paths are timed with their wires.

Two data pins of the merge macro u_merge.u_issued keep 4.55 and 5.68 ps of
hold at FF, under the 6 ps that flat timing at a top can take away
(Integration notes, Hand-off views). The engines that balance to the block's insertion
delay must meet it at SS and at FF separately (Integration notes, Clocks).

Runs of the release
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mrt.toml --record`` ran on ECO 5 in the working copy
of commit 755be43, on eight threads, and ended in SIGNOFF PASS with 28
checks passed. Its figures are runs/signoff.csv of that commit. ``make
signoff`` then ran in a clean clone of 755be43 whose files were dated
before the cache, so that the flow's date rules left the stages whose
inputs' content was unchanged, with the build folder linked to the cache of
run 14. It rebuilt no stage of the flow. Its sign-off run ended in SIGNOFF
PASS with 28 checks passed, the record among them (the lock check was not
applicable, since the clone had no locked limits beside it), and the
command exited 0. Its own checks passed for the clock tree, scan shift with both planted
faults caught, the four-state run, the SLVT share, utilization, the stage
margins of placement, the clock tree and global route, the global-route
correlation and the hand-off views with both planted faults caught, and
left the drift of synthesis open on the pending list.
``signoff run signoff/mrt.toml --release`` then ran on the same database
from that clone, with the locked limits beside it, on eight threads. It
ended in SIGNOFF PASS with 29 checks passed, the lock, the record and the
goals among them, and exited 0.

Release 1.1
-----------

Release 1.1 was the third ECO of run 14 (ECO stage of commit b8bba28), with
setup +20.8 ps at SS and hold +3.6 ps at FF. It passed ``make signoff``
from a clean checkout of commit d9bf293 and ``signoff run --release``
(SIGNOFF PASS, 29 checks), and left the same synthesis drift open.

Release 1.0
-----------

Release 1.0 was run 13 (flow of commit d7172de, ECO stage of commit 285eabc),
which passed ``make signoff`` from a clean checkout of commit ed770b0 and
``signoff run --release``. It left four own checks open: the clock tree at
353.0 ps of insertion delay and 84.9 ps of skew at SS, the drift of
synthesis (384 ps) and placement (119 ps against 70 ps), and the global-route
correlation (5.16% against its ECO variant). Run 14 closes all but the drift
of synthesis.
