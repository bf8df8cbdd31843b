Release 1.0
===========

Release 1.0 of the memory-region translator is the block as routed in run
13 of the run records: the flow of commit d7172de to GDS (the RTL with the
page-list fetch ports registered at the block boundary, its constraints by
mode, the flow with its hooks) and the ECO stage of commit 285eabc on that
routed database, with the sign-off set-up. Every check of the sign-off
command passes on that database. Four of the project's own measurements stay
open, each in the pending list with its figure and cause.

Contents
--------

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

Signed off in run 13
--------------------

Setup and hold in both modes at SS, TT and FF with extracted parasitics
(setup +30.2 ps at SS, hold +2.0 ps at FF), slew and capacitance, clock slew
(53.9 ps at TT) and the port registers' distance from the mean clock arrival
(37.1 ps at SS, against 45.45), the static IR drop (1.61% on VSS, 1.30% on
VDD at 76.5 mW), DRC, LVS as a connectivity trace, routing, the power grid,
placement, macros, clock-domain crossings, constraints and exceptions, the
RTL comparison, equivalence of the synthesized and final netlists, the bench
on the RTL and on both netlists, coverage and mutants, all in the sign-off
command, whose figures ``signoff run --record`` wrote to runs/signoff.csv.
The own checks pass for scan shift through all 16 chains, the four-state
run, the SLVT share (2.3%) and utilization (58.5%). The hand-off views agree
with the flat block in every setup, hold and clock-to-output arc and in every
pin of the abstract.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 13, ECO variant)
     - Cause
   * - Insertion delay and skew at SS (own check)
     - 353.0 ps and 84.9 ps against 350 and 80
     - The CSR command registers behind one clock gate arrive last, and two
       descriptor registers behind a lightly loaded gate copy first. Three
       attempts (run 12's port step, run 13's clock stage, and clock pin
       moves on the routed database) did not close it.
   * - Stage margins of synthesis and placement
     - 384 ps and 119 ps needed against 91 and 70
     - Synthesis sees no distance between units. Repair and hold buffers
       lengthen paths after placement.
   * - Global-route to extracted correlation
     - 5.16% against 5%
     - Measured against the ECO variant, whose new cells and rerouted nets
       global route never saw. Against the routed database before the ECO it
       is 4.65%.

Runs of the release
-------------------

Two runs were made on commit ed770b0, the commit that first carried these
figures, with the build folder linked to the cache of run 13. In a clean
checkout, whose files were dated before the cache so that the flow's date
rules left the stages whose inputs' content was unchanged, ``make signoff``
rebuilt only the base run's GDS merge and ended its sign-off run in SIGNOFF
PASS with 29 checks passed, the record of runs/signoff.csv among them. Its
own checks passed for scan shift, the four-state run, the SLVT share,
utilization and the hand-off views, and left open the clock-tree budget,
the drift of synthesis and placement and the global-route correlation, each
on the pending list. ``signoff run signoff/mrt.toml --release`` on the same
database also ended in SIGNOFF PASS.
