Release 1.0
===========

Release 1.0 of the memory-region translator is the block as routed in run
12 of the run records, built from commit 95d716d: the RTL with the page-list
fetch ports registered at the block boundary, its constraints by mode, the
flow to GDS with its hooks, and the sign-off set-up. The block is not signed
off. Its full sign-off run ends in SIGNOFF FAIL with the misses listed below,
each of which stands in the project's pending list.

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
the routed database into build/handoff, and the Integration notes say how
they were checked.

Signed off in run 12
--------------------

Setup and hold in both modes at SS, TT and FF with extracted parasitics
(setup +3.6 ps and hold +2.5 ps at SS), the static IR drop (1.60% on VSS,
1.30% on VDD at 76.5 mW), DRC, LVS as a connectivity trace, routing, the
power grid, placement, macros, clock-domain crossings, constraints and
exceptions, equivalence of the synthesized and final netlists, the bench on
the RTL and on both netlists, coverage and mutants, all in the sign-off
command. The own checks pass for scan shift through all 16 chains, the
four-state run, the SLVT share (2.4%), utilization (58.6%) and the
global-route correlation (4.33% with the block's RC table). The hand-off
views agree with the flat block in every setup and hold arc and in every
pin of the abstract.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 12)
     - Cause
   * - Data slew
     - 50 pins over 320 ps, up to 383.5 ps at SS
     - The scan enable of the east clock gate copies runs 90 to 130 um from
       one buffer. Global route read it under 256 ps, and extraction added
       up to half again. The ECO stage that buffers it stopped with DRT-1231.
   * - Port skew
     - 51.8 ps against 45.45 ps, 16 of 753 port registers
     - The fetch response registers behind one clock gate copy arrive late,
       and no ungated clock net near the gate arrives early enough.
   * - Clock slew at TT
     - 111.4 ps against 60 ps on one pin
     - The clock stage's port step moved u_csr.u_core.read_valid onto a
       trunk net whose driver stands 112 um away.
   * - Insertion delay and skew at SS (own check)
     - 351.2 ps and 84.7 ps against 350 and 80
     - The same two groups of registers, at 351.2 and 266.5 ps.
   * - RTL comparison
     - 1 of 8,979 registers
     - Synthesis merges u_desc.checked_status[1] with bit 0, which always
       holds the same value.
   * - Stage margins of synthesis and placement
     - 434 ps and 115 ps needed against 91 and 70
     - Synthesis sees no distance between units. Repair and hold buffers
       lengthen paths after placement.
   * - Clock-to-output arcs of the timing models
     - up to 6.5 ps earlier than the flat block on 6 to 10 arcs
     - Outputs such as fetch_req_id are driven through a long wire to the
       pin, whose resistance the model's tables do not carry.

``make signoff`` was not run from a clean checkout of the release commit, and
``signoff run --release`` was not run, because items are open. The figures
come from run 12's databases, which the release commit rebuilds, since the
commits after 95d716d change only the bench, the documents, the reports, the
sign-off set-up and the ECO stage, which ``make signoff`` does not use while
it stops in detailed routing.
