Flow set-up
===========

The MRT is built by OpenROAD-flow-scripts (ORFS, in ``$FLOW_HOME``) on the
installed ASAP7 platform, with the block's own settings, constraints and Tcl
hooks. ORFS runs every stage, and the hooks change what it does at fixed
points. Nothing of the platform is copied into the repository. What the flow
needs from the kit is selected from the installed platform at build time, so
a NIC block that reuses the flow keeps the kit's cells and rules as they are
installed.

Settings
--------

The settings are split by stage. Each file includes the one before it, and
the flow is always given ``flow/route.mk``, so every stage sees the settings
of the earlier ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - flow/config.mk
     - design name and sources, threshold-voltage flavours, corners and the
       macros' views, synthesis, outline and floorplan, placement, scan,
       stage margins, routing layers
   * - flow/cts.mk
     - clock tree and its repair
   * - flow/route.mk
     - global and detailed routing, final report
   * - flow/sdc/func.sdc, flow/sdc/shift.sdc
     - the constraints of the functional and the shift mode, as sign-off
       reads them
   * - flow/sdc/flow.sdc
     - what the flow times (func.sdc with scan_en left free)
   * - build/flow/technology.mk
     - cell lists written from the installed platform (see below), not
       committed
   * - flow/rc_table.tcl
     - per-layer resistance and capacitance fitted to an extraction

Everything else comes from the platform (``$FLOW_HOME/platforms/asap7``):
the technology and cell LEFs, the cell GDS, the NLDM Liberty files of the
SS, TT and FF corners, the routing tracks, the platform's per-layer R and C
(``setRC.tcl``), the extraction rules (``rcx_patterns.rules``), the site and
row pattern, and the platform's own don't-use patterns. The macros' LEF and
Liberty files are the platform's too. Their names are listed in
``MRT_MACROS``.

The block sets these values of its own, by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
     - Reason
   * - libraries
     - ASAP7_USE_VT
     - LVT RVT SLVT
     - the first flavour gives flops and ties
   * - libraries
     - CORNER, CORNERS
     - WC, then slow and fast
     - synthesis maps at SS, and every later stage repairs both corners
   * - synthesis
     - SYNTH_ARGS, ABC_AREA, ADDER_MAP_FILE
     - -noabc, 1, empty
     -
   * - synthesis
     - SYNTH_CLOCK_GATE, SYNTH_CLOCK_GATE_MIN
     - ICGx1, 8 registers
     - smaller enables stay multiplexers
   * - floorplan
     - DIE_AREA, CORE_AREA
     - 241.974 x 151.740 um
     - fixed at RTL freeze (Plan, section Floorplan)
   * - floorplan
     - MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y
     - 1.08, 2.16 um
     - macros on the 2.16 um grid where rows and M4 tracks meet
   * - placement
     - PLACE_DENSITY
     - 0.62
     -
   * - placement
     - CLOCK_GATE_FANOUT, CLOCK_GATE_SPAN
     - 24 registers, 20 um
     - see Clock tree below
   * - margins
     - SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN
     - 45, 10 ps
     - see Stage margins below
   * - routing
     - MIN_ROUTING_LAYER, MAX_ROUTING_LAYER
     - M2, M7
     - M8 and M9 carry only the supply mesh
   * - routing
     - GLOBAL_ROUTE_ARGS
     - five congestion rounds
     - more rounds did not clear the overflow over the L2 macros

Technology set-up
-----------------

``flow/scripts/technology.tcl`` writes ``build/flow/technology.mk`` from the
installed platform before any stage runs. It reads the cell names of the SS
Liberty files and of the cell LEFs, and stops the build if a cell that it
names is missing, if a don't-use pattern matches no cell, or if a cell that
the flow needs is on the don't-use list. The set-up only removes or narrows
what the platform offers. The make files pass its lists on the ORFS command
line, because the platform sets ``DONT_USE_CELLS`` itself and would
otherwise overwrite them.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Reason
   * - don't use
     - the platform's patterns (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``),
       then DFFHQx4, DFFLQx4, DFFLQN, DHLx and DLLx
     - DFFHQx4 and DFFLQx4 have no scan twin. Falling-edge flops and latches
       have no use in the block. Scan flops and clock gates are placed by
       the flow's scripts, not by synthesis or repair.
   * - synthesis don't use
     - every RVT and SLVT cell
     - synthesis maps to LVT. Repair may reach SLVT, within the share set in
       the Plan (section Flow set-up), and RVT serves hold buffers.
   * - clock-tree buffers
     - BUFx12, BUFx8, BUFx6f and BUFx4, SLVT
     - the tree itself is built of BUFx12 alone (``CLOCK_TREE_CELL`` in
       ``CTS_ARGS``), in SLVT to keep the insertion delay within budget
       (Plan, section Clock tree)
   * - hold buffers
     - BUFx2 and BUFx3 in RVT, BUFx2 in LVT
     - RVT is free for hold buffers (Plan, section Flow set-up)
   * - tie cells
     - TIEHIx1 and TIELOx1, LVT
     -
   * - tap cell
     - TAPCELL_ASAP7_75t_L
     -
   * - fillers
     - FILLERxp5, FILLER and DECAPx1 to DECAPx10, in all three flavours
     - the make file adds the RVT and SLVT twins of the LVT names

Per-layer R and C
-----------------

Before extraction, wires are timed with a resistance and a capacitance per
unit length on each of M1 to M7, from ``flow/rc_table.tcl``, which
``LAYER_PARASITICS_FILE`` in flow/config.mk names. ``make rc-table`` fits the
table to the extraction of a finished run and writes the file. Resistance is
fitted on the global router's own wire lengths less its vias, and
capacitance on the routed lengths. Both are fitted only on the nets of the
1,000 worst setup paths of the routed database that global route timed
(``RC_PATH_COUNT``), because the table serves their timing, and the many
short nets elsewhere pulled the fit to values that read those paths too
fast. The clock wire estimate stays fitted on every clock net. The error of each layer against
extraction, and why a per-layer capacitance cannot follow the coupling to
each net's neighbours, are given in the Plan (section Parasitics before
extraction). The requirement on the table is that the median global-route
path delay of the 200 worst setup paths lies within 5% of the extracted
delay, which ``make route-correlation`` measures on every full run. Paths
through cells that the ECO stage added after global route are passed over,
and the next worst paths taken in their place. Note that
ORFS's detailed placement step always loads the platform's table.

M8 and M9 carry no signal, and the platform gives them no resistance. The
final report sets the extraction rules' values on them
(``final_layers.tcl``), because the drop analysis stops without them.

Stage margins
-------------

Every stage repairs setup to a margin equal to the drift measured from that
stage to the extracted, routed result. Synthesis has none of its own: the
ABC area script (``ABC_AREA``) maps every path for its least delay and sets
no required time, so a shorter mapping period (``ABC_CLOCK_PERIOD_IN_PS``)
gives the same netlist. A required time written into that script only
stops its sizing earlier. The floorplan stage repairs the synthesized
netlist with no wires to ``SETUP_SLACK_MARGIN``, and on this block that
repair held at most 260 ps of margin (Plan, Stage margins). Placement, the clock
tree and global routing take ``PLACE_SLACK_MARGIN``, ``CTS_SLACK_MARGIN`` and
``GRT_SLACK_MARGIN``, which their hooks copy into ``SETUP_SLACK_MARGIN`` for
the flow's repair. Before the tree, registers behind a clock gate are timed
``CLOCK_GATE_LATENCY_PS`` late by ``gate_latency.tcl``, so that placement sees
the delay of the gate. The statistic, the drift measured and the margins in
use are given in the Plan (section Stage margins). A new block starts from
margins of 5% for the stages after synthesis and measures its own
drift with ``make stage-drift`` and ``make drift-classes`` after its first
full run. Paths that are far from critical at a stage are not repaired
there, so where the worst tenth gathers on one such structure, its drift does
not shrink with a larger margin. The margin is then set to cover every
endpoint of that tenth, as the clock tree's is.

Clock tree
----------

The recipe is the Plan's (section Clock tree), and its budget is 350 ps of
insertion delay and 80 ps of skew at the registers.

#. Synthesis gives every register enable of eight or more registers an
   ICGx1 gate, with the test enable tied low. ``scan_swap.tcl`` connects
   the test enables to scan_en after the floorplan.
#. After global placement, ``clock_gates.tcl`` splits every gate into ICGx4
   (SLVT, ``CLOCK_GATE_CELL``) copies of at most 24 registers within 20 um, each placed among its
   registers, with the clock, enable and test enable of the original.
#. Before the tree, ``cts_prepare.tcl`` estimates clock wires with the
   resistance and capacitance of M5 and takes the 14 macro clock pins off
   their nets.
#. The tree builder is given only the clock port nets and BUFx12 in SLVT, so it ends
   at the clock gates and the free registers.
#. ``cts_repair.tcl`` hangs every macro clock pin on a BUFx12 of its own,
   fed from the register-tree net whose arrival comes nearest the
   registers' mean. ``clock_balance.tcl`` then moves every register or
   clock gate that the tree builder left on a trunk net, or more than
   25 um from its leaf's driver (``CLOCK_SINK_REACH_UM``), to the leaf whose
   driver stands nearest. It puts a BUFx4 in front of every register clocked
   more than 60 ps before the latest one (``CLOCK_BALANCE_PS``), and holds
   every register that captures from an input port or launches to an output
   port within a window about the registers' mean arrival: by moving it or
   its clock gate to another leaf that already spans it, by a buffer for an
   early one, or, for a late one, by moving it up to the net above its leaf
   (two at most on each such net). The arrivals are read from OpenSTA's
   timing graph (``clock_arrival.tcl``).
#. The constraints are read again against the built tree, so that the port
   budgets count from its mean arrival, and setup and hold are repaired.

``make clock-check`` measures insertion delay and skew on the routed and
extracted tree at SS and FF.

Power grid
----------

``flow/scripts/pdn.tcl`` builds the grid. M1 and M2 carry the cell rails, M5
and M6 the straps over the cells and over the macros' M4 supply pins, M7 a
further set of straps, and M8 and M9 the top mesh, which is also the
block's supply pins. The M9 pairs lie under the modeled bump array, which
``PDN_M9_OFFSET`` aligns with the die. The static drop budget, the bump
pitch and the macro power that the analysis assumes are given in the Plan
(section Power grid), and the bump positions are the ``power.sources`` of
the sign-off set-up (signoff/mrt_setup.toml). Two via arrays need a cut
pitch of their own (M6 to M7 and M8 to M9), because pdngen's default arrays
break the kit's spacing rules there.

Hooks
-----

.. list-table::
   :header-rows: 1

   * - Variable
     - Script
     - Action
   * - SYNTH_SCRIPT
     - synth.tcl
     - synthesis with units kept apart until mapped, clock gating, cell
       count by unit, registers of SYNTH_KEEP_REGISTERS kept apart from
       equal ones
   * - PRE_FLOORPLAN_TCL
     - outline.tcl
     - sizes the outline from the netlist until DIE_AREA fixes it
   * - POST_FLOORPLAN_TCL
     - scan_swap.tcl
     - every flop but the reset synchronizers' becomes its scan twin, and
       scan_en reaches every scan enable and clock gate test enable
   * - FOOTPRINT_TCL
     - floorplan.tcl
     - places the macros (macros.tcl) and the pins that face them (pins.tcl)
   * - MACRO_PLACEMENT_TCL
     - keep_macros.tcl
     - turns the flow's own macro placer off
   * - PDN_TCL
     - pdn.tcl
     - power grid
   * - POST_GLOBAL_PLACE_TCL
     - global_place.tcl
     - scan stitching by location (scan_stitch.tcl), clock gate split
       (clock_gates.tcl), output port buffers moved beside their pins
   * - POST_RESIZE_TCL
     - place_repair.tcl
     - setup repair on the placement's wire estimate
   * - POST_DETAIL_PLACE_TCL
     - supplies.tcl
     - connects cells added by repair to the supply nets
   * - PRE_CTS_TCL
     - cts_prepare.tcl
     - clock wire estimate on M5, macro clock pins off their nets
   * - POST_CTS_TCL
     - cts_repair.tcl
     - macro clock buffers, balancing (clock_balance.tcl), constraints read
       again, setup and hold repair
   * - PRE_GLOBAL_ROUTE_TCL
     - route_global.tcl
     - keeps a tenth of each routing layer back instead of a quarter
   * - PRE_DETAIL_ROUTE_TCL
     - route_fill.tcl
     - fillers and decaps before detailed routing, so the router sees them
   * - PRE_FINAL_REPORT_TCL
     - final_layers.tcl
     - resistance of M8 and M9 for the drop analysis

The make targets run further scripts on a stage's database:
``check_placed.tcl`` (constraints, macros and supplies), ``report_stage.tcl``
(setup by path class), ``picture.tcl`` and ``eco.tcl`` (the ECO variant).
Hook scripts are sourced inside a procedure, so a variable that several of
them share is declared ``global``.

Running
-------

Every stage is a make target, run from the checkout with ``build/`` as the
build folder (a link to a cache folder may stand in for it). A stage is
built again when the content of its inputs changes. The inputs are hashed in
three groups: what synthesis to placement read, the clock tree's files, and
routing's files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - FLOW_WORK
     - build/flow
     - ORFS work folder
   * - FLOW_CPUS
     - 0-7
     - cores for taskset
   * - FLOW_THREADS
     - 8
     - thread count, at which a run repeats exactly

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``,
       ``finish``
     - the flow to that stage, with a database after each
   * - ``make flow-<step>``
     - one ORFS step, such as ``flow-do-2_2_floorplan_macro``
   * - ``make report-<database>``
     - setup by path class and hold on a stage's database
   * - ``make flow-checks``, ``floorplan-check``, ``early``
     - checks of the placed database: constraints, macros, supplies,
       floorplan, and the sign-off command's early run
   * - ``make clock-check``, ``cell-check``, ``measure``
     - clock tree, SLVT share, stage drift, route correlation and
       utilization of the finished run
   * - ``make scan-shift``, ``make xcheck``
     - scan shift through every chain, four-state run
   * - ``make eco``
     - repair of the routed database as the flow variant ``eco`` (section
       ECO stage)
   * - ``make handoff``
     - the hand-off views and their check (Integration notes, section
       Hand-off views)
   * - ``make signoff``
     - the whole flow, every sign-off check in both modes, the own checks
       and the views

ECO stage
---------

``make eco`` repairs what is left on the routed database as the flow
variant ``eco`` (``eco.tcl``), timed on the final extraction. New and split
nets are estimated from the placement. It holds late and early port
registers to the mean by moving their clock pins between ungated clock
nets, or moves the clock gate of a gated one, makes a clock gate larger
where its registers read a slow edge, buffers data pins over 300 ps of
extracted slew, and repairs setup and hold to margins of its own (10 ps
and 11 ps). The hold margin leaves room for a top that times the block
flat, which reads internal hold 4 to 6 ps worse than the block alone. Cells of the start stay
locked while the new ones are legalized, and the nets of every new, resized
or moved cell and of their neighbours are routed again incrementally.

The router's incremental first pass visits every worker of the block. A
kept wire that ends on a pin at a gcell line, where a worker edge can fall,
away from the pin's access point stops it with DRT-1231 (run 12's ECO, on
u_csr.u_core.counter[6][0]/SE, with no changed cell within 40 um). Such
nets are routed again too. A pin that still loses its access is written to
a list, and the stage is run again with that pin's net routed again, up to
three attempts, after which the target fails. Antennas are not checked in
the stage, and fillers are placed after its routing.

Reuse
-----

A new block keeps the technology set-up, the hooks that carry no names of
this design and the make files. It sets its own design lines, macro list,
outline, margins and scan chain count in flow/config.mk, and writes its own
``macros.tcl`` and ``pins.tcl``, which place this block's macros and ports by
name. The constraints, the sign-off configuration and the power sources are
the block's own as well.
