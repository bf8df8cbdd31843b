Runs
====

Every run is the full-size design at 0.909 ns on eight threads unless its row
says otherwise. Figures are at
the slow corner with 5% derates and 27 ps uncertainty, ideal clocks before the
clock tree. Hold is at the fast corner. Run 11's figures are those of the
sign-off command on the extracted layout. A dash means the stage did not reach
the measurement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (placement, global route)
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - before aa84846
     - global placement hook
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,195
     - :doc:`placement_bring_up`
   * - 2
     - before aa84846
     - detailed placement, failed
     - \-
     - \-
     - \-
     - 0.099
     - \-
     - 6,195
     - :doc:`placement_bring_up`
   * - 3
     - before aa84846
     - detailed placement, no setup repair
     - -94.7
     - -21,589
     - \-
     - 0.099
     - \-
     - 6,195
     - :doc:`placement_bring_up`
   * - 4
     - aa84846
     - detailed placement with repair, early sign-off
     - +37.4
     - 0
     - -11.8
     - 0.10
     - \-
     - 6,195 synthesized
     - :doc:`placement_bring_up`
   * - 5
     - 7ffd07c
     - clock tree, stopped in setup repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,195 synthesized, +3.5% hold buffers from run 7
     - :doc:`clock_tree_route`
   * - 6
     - 7ffd07c
     - clock tree, failed in hold repair (RSZ-0060)
     - \-
     - \-
     - -95
     - \-
     - \-
     - 6,195 synthesized, +3.5% hold buffers from run 7
     - :doc:`clock_tree_route`
   * - 7
     - 7ffd07c
     - clock tree with repair
     - -162.3
     - -235,800
     - +5.9
     - \-
     - \-
     - 6,195 synthesized, +3.5% hold buffers from run 7
     - :doc:`clock_tree_route`
   * - 8
     - 7ffd07c
     - global route, stopped with overflow
     - \-
     - \-
     - \-
     - not cleared
     - \-
     - 6,195 synthesized, +3.5% hold buffers from run 7
     - :doc:`clock_tree_route`
   * - 9
     - 7ffd07c
     - detailed route, stopped in the second pass (17,484 violations at 40%)
     - \-
     - \-
     - \-
     - 0 (global route)
     - 22,836 after the first pass
     - 6,195 synthesized, +3.5% hold buffers from run 7
     - :doc:`clock_tree_route`
   * - 10
     - before the RTL freeze
     - global route, stopped for the changes of run 11
     - -79.5 (global route), -63.0 (clock tree)
     - -11,300 (global route), -677 (clock tree)
     - -32.3 (global route), +9.9 (clock tree)
     - 0 (global route)
     - \-
     - 6,202 synthesized, 7,269 hold buffers
     - :doc:`clock_gates_run10`
   * - 11
     - ad462ec
     - GDS, full sign-off run in both modes
     - -39.9 (extracted)
     - -497 (extracted)
     - +0.2 (extracted)
     - 0 (global route)
     - 0 router violations, DRC pass
     - 6,319 synthesized, 7,902 final
     - :doc:`first_full_pass_run11`
   * - 12a
     - 4815ebe
     - global route (fetch ports registered, seven threads)
     - -46.8 (global route), -19.6 (clock tree)
     - -47 (global route)
     - +1.7 (global route)
     - 0 (global route)
     - \-
     - 50,844 cells synthesized, 6,215 hold buffers
     - :doc:`fetch_boundary_run12`
   * - 12b
     - 67f2a50
     - global route (L2 way choice in its own cycle, new power grid)
     - +23.5 (global route), +50.7 (clock tree)
     - 0
     - -3.1 before hold repair (global route)
     - 0 (global route)
     - \-
     - 50,532 cells synthesized, 6,583 hold buffers
     - :doc:`fetch_boundary_run12`
   * - 12
     - 95d716d
     - GDS, full sign-off run in both modes; ECO stage stopped (DRT-1231)
     - +3.6 (extracted)
     - 0 (extracted)
     - +2.5 (extracted)
     - 0 (global route)
     - 0 router violations, DRC pass
     - 50,605 cells synthesized, 7,875 final, 4,627 hold buffers
     - :doc:`fetch_boundary_run12`

   * - 13a
     - d7172de
     - clock tree, three times, then a first global route that left 2
       overflows on M6 (clock stage variants that were dropped)
     - +57.2 (clock tree, the kept variant)
     - 0
     - +8.7 (clock tree)
     - 2 (global route)
     - \-
     - \-
     - :doc:`closure_run13`
   * - 13
     - d7172de
     - GDS, full sign-off run: hold -6.0 ps on scan inputs, 1 slew pin
     - +33.3 (extracted)
     - 0 (extracted)
     - -6.0 (extracted)
     - 0 (global route)
     - 0 router violations, DRC pass
     - 50,492 cells synthesized, 7,846 final, 4,508 hold buffers
     - :doc:`closure_run13`
   * - 13, ECO
     - d431678 (ECO script)
     - ECO variant, full sign-off run: 1 slew pin at the new buffer's input
     - +27.8 (extracted)
     - 0 (extracted)
     - +2.1 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,848 final
     - :doc:`closure_run13`
   * - 13, ECO 2
     - 285eabc (ECO script)
     - ECO variant, full sign-off run with every check passed; recorded
     - +30.2 (extracted)
     - 0 (extracted)
     - +2.0 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,848 final
     - :doc:`closure_run13`
   * - 14a
     - 333faa8 with run 11's table and 36 ps of gate latency
     - global route (SLVT clock cells, 60 ps balance window, placement margin
       125 ps)
     - +43.5 (global route)
     - 0
     - +9.5 (global route)
     - 0 (global route)
     - \-
     - \-
     - :doc:`closure_run14`
   * - 14b
     - as 14a, four threads
     - synthesis at a mapping period of 519 ps, then stopped: the netlist
       equals run 14a's byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - 50,492 cells synthesized
     - :doc:`closure_run14`
   * - 14c
     - 333faa8, four threads
     - placement, with the tool's default ABC script at 525 ps
     - -663.8 (placement)
     - -13,756 (placement)
     - -13.6 (placement)
     - \-
     - \-
     - 41,040 cells synthesized
     - :doc:`closure_run14`
   * - 14
     - 91679ac
     - GDS; clock tree 313.1 ps and 70.8 ps of skew at SS on the routed
       database (first global route of 333faa8 left 29 overflows on M6)
     - +39.1 (global route)
     - 0 (global route)
     - +6.8 (global route)
     - 0 (global route)
     - 0 router violations
     - 50,492 cells synthesized, 3,591 hold buffers
     - :doc:`closure_run14`
   * - 14, ECO 1
     - 91679ac (ECO script)
     - ECO variant, full sign-off run: equiv and the workload on the final
       netlist failed (a gated register moved to an ungated net)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`closure_run14`
   * - 14, ECO 2
     - 35e4dce (ECO script)
     - ECO variant, full sign-off run: 4 register clock pins over 60 ps at TT
     - +20.8 (extracted)
     - 0 (extracted)
     - +3.5 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,803 final
     - :doc:`closure_run14`
   * - 14, ECO 3
     - b8bba28 (ECO script)
     - ECO variant, full sign-off run with every check passed; recorded
     - +20.8 (extracted)
     - 0 (extracted)
     - +3.6 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,803 final
     - :doc:`closure_run14`
   * - 14, ECO 4
     - 9c59bac with the ECO's hold margin at 8 ps
     - ECO variant, full sign-off run with every check passed
     - +20.8 (extracted)
     - 0 (extracted)
     - +5.0 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,805 final
     - :doc:`closure_run14`
   * - 14, ECO 5
     - 755be43 (ECO hold margin 11 ps)
     - ECO variant, full sign-off run with every check passed; recorded
     - +31.2 (extracted)
     - 0 (extracted)
     - +4.6 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,819 final
     - :doc:`closure_run14`
   * - 15a
     - 9c59bac with the area script given a required time of 509 ps (not
       taken into the flow), two threads
     - synthesis
     - -1,239.7 (synthesis, no wires)
     - \-
     - \-
     - \-
     - \-
     - 49,807 cells synthesized
     - :doc:`synthesis_margin_run15`
   * - 15b
     - run 14's synthesized netlist, repaired with no wires to a 400 ps
       margin (not taken into the flow), two threads
     - repair of the synthesized netlist, floorplan's moves and every move
     - +117.2 and +260.2 (no wires)
     - \-
     - \-
     - \-
     - \-
     - 2,090 SLVT cells after every move
     - :doc:`synthesis_margin_run15`
   * - 16
     - 0c5fc94 (clock pin windows), from the floorplan on run 14's
       synthesized netlist
     - GDS of the base
     - \-
     - \-
     - \-
     - \-
     - 0 router violations after 7 iterations
     - \-
     - :doc:`fixes_run16`
   * - 16, ECO first try
     - extraction read again after setup repair only (not committed)
     - ECO variant, sign-off run
     - +29.8 (extracted)
     - 0 (extracted)
     - +1.7 (extracted), goal of 6 ps failed
     - \-
     - 0 router violations, DRC pass
     - 7,796 final
     - :doc:`fixes_run16`
   * - 16, ECO
     - 700091d (hold floor on extracted wires, two rounds)
     - ECO variant, sign-off run, record renewed
     - +25.3 (extracted)
     - 0 (extracted)
     - +10.4 (extracted)
     - 3 overflows on M3 in round 1's incremental global route
     - 0 router violations, DRC pass
     - 7,798 final
     - :doc:`fixes_run16`
   * - 16, release 1.3 ECO first try
     - 69c8a78 (change built in the first round)
     - first round routed, equiv and frozen only
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - :doc:`first_reject_eco`
   * - 17
     - fd54ab4, make signoff from a clean checkout
     - ECO variant of the base, sign-off PASS
     - +27.3 (extracted)
     - 0 (extracted)
     - +6.3 (extracted)
     - \-
     - 0 router violations after 7 iterations, DRC pass
     - 7,801 final
     - :doc:`clean_run17`
   * - 17, release 1.3 ECO second try
     - fd54ab4
     - ECO of the change, sign-off run (slack, goals and record fail)
     - -18.6 (extracted)
     - -51.8 (extracted)
     - +10.5 (extracted)
     - \-
     - 0 router violations, DRC pass
     - 7,853 final
     - :doc:`first_reject_eco`
   * - 18
     - dbf1ad5 ECO stage on the same routed base, cached build
     - ECO variant of the base, slack-only sign-off run
     - +25.9 (extracted)
     - \-
     - +10.4 (extracted)
     - \-
     - \-
     - \-
     - :doc:`clean_run17`
   * - 18, release 1.3 ECO
     - dbf1ad5 ECO stage, RTL patch of fd54ab4, cached build
     - ECO of the change, slack-only sign-off run
     - -40.3 (extracted)
     - -237 (extracted)
     - +10.5 (extracted)
     - \-
     - \-
     - \-
     - :doc:`first_reject_eco`
   * - 19
     - 9fe18f6, clean checkout, empty build folder
     - detailed route, 0 violations in 8 iterations
     - +45.5 (global route, against a 45 ps margin)
     - \-
     - \-
     - 0, 0
     - 0 router violations
     - \-
     - :doc:`release13_run19`
   * - 19, first ECO
     - 9fe18f6 ECO stage
     - ECO variant, make signoff (clocks and record failed)
     - +35.7 (extracted)
     - \-
     - +10.8 (extracted)
     - \-
     - DRC pass
     - 7,863
     - :doc:`release13_run19`
   * - 19, second ECO
     - 54b68e0 ECO stage on run 19's routed base
     - ECO variant, sign-off run with --record (SIGNOFF PASS)
     - +35.6 (extracted)
     - \-
     - +10.7 (extracted)
     - \-
     - DRC pass
     - 7,863
     - :doc:`release13_run19`
   * - 20
     - d314b5c, clean checkout, empty build folder
     - detailed route, 0 violations in 6 iterations
     - +51.3 (global route, against a 45 ps margin)
     - \-
     - \-
     - 0, 0
     - 0 router violations
     - \-
     - :doc:`release13_run20`
   * - 20, ECO
     - d314b5c ECO stage
     - ECO variant, make signoff (SIGNOFF PASS)
     - +24.6 (extracted)
     - \-
     - +10.9 (extracted)
     - \-
     - DRC pass
     - 7,869
     - :doc:`release13_run20`

Changes tried on a few stages without a full run are recorded apart:
:doc:`register_names`.
