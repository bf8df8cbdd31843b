# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout of run 13 (ECO variant): cells coloured by unit as the legend names them, macros in blue with their names](runs/final_run13.png)

The specification is the set of documents under doc/: the Plan, the Interface document, the Integration notes,
the Flow set-up manual, the Design review table and the Protocol models. Runs are recorded under runs/.

## Release 1.0 and its status

Release 1.0 is the commit that carries this README. Its figures come from run 13: the flow of commit d7172de
(RTL, constraints and flow to GDS) and the ECO stage of commit 285eabc on that routed database, which is the
database that `make signoff` ends with. The block is signed off: `make signoff` from a clean checkout of commit
ed770b0 and `signoff run --release` both end in SIGNOFF PASS on it, and `signoff run --record` wrote its figures
to runs/signoff.csv. Four of the project's own checks stay open, each
in `signoff/pending` with its figure and cause: the clock tree's insertion delay and skew budget at SS, the
stage margins of synthesis and placement, and the global-route correlation against the ECO variant. The
release record (Release 1.0, under doc/) says which runs of `make signoff` and `signoff run --release` were made.

| Target | Specification | Measured (run 13, ECO variant) | Status |
|---|---|---|---|
| Setup WNS / TNS, SS, 5% OCV, extracted | 0 / 0 | +30.2 ps / 0 (TT +165.5 ps, FF +210.9 ps) | met |
| Hold, SS, TT and FF | met | +6.3 ps at SS, +5.9 ps at TT, +2.0 ps at FF | met |
| Port registers within 5% of the period of the mean clock arrival | 45.45 ps | 37.1 ps at SS, 0 of 752 over | met |
| Clock slew at the tree's pins, TT | 60 ps | 53.9 ps | met |
| Data slew / capacitance | 320 ps / Liberty | 0 pins over (worst 288.7 ps at SS) | met |
| core_clk insertion delay / skew, routed tree (own check) | at most 350 / 80 ps | 353.0 / 84.9 ps at SS, 223.5 / 67.4 ps at FF | open |
| SLVT share of instances | at most 32% | 2.3% | met |
| Static IR drop per rail | at most 3% | VSS 1.61%, VDD 1.30% at 76.5 mW | met |
| L1-hit latency | at most 9 cycles | 7 (bench on the RTL and both netlists) | met |
| Requests / segments per kcycle on L1 hits | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths, with the block's RC table | within 5% | 5.16% against the ECO variant, 4.65% against the routed database before it | open |
| Stage margins cover the drift to the extracted result | drift covered | clock tree 57 of 60 ps, global route 36 of 45 ps; placement 119 ps against 70, synthesis 384 ps against 91 | open |
| Die area (outline fixed at RTL freeze) | at most 36,718 um2 | 36,717 um2, 58.5% used | met |
| RTL comparison (sign-off rtl) | every register proved | 8,967 registers, 4 compare points on random cycles | met |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.5% | met |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (survivors argued unobservable in the Plan) | met |
| Timing models against the flat block | setup and hold 1 ps, output 3 ps | largest differences 0.00, 0.00 and 0.88 ps | met |

Closed in run 13: the RTL comparison, with the descriptor check's status bits kept apart in synthesis; the clock
slew and port skew misses, with sinks moved off trunk nets and far leaves and late port gates lifted a level in
the clock stage; the data slew misses, with a third of the slew limit held in hand at global route and the ECO
stage's buffer halfway along a long wire; the timing models' output arcs, with output port buffers beside
their pins; and the ECO stage itself, which routes now that kept wires meeting a pin away from its access point
are routed again. The ECO stage also closed hold on the first flops of four scan chains, which extraction read
up to 6.0 ps short on the routed database.

Open, each in `signoff/pending`: the clock tree ends 3.0 ps past its 350 ps insertion budget on the CSR
command registers behind one clock gate and begins 84.9 ps before that on a gate copy of two registers (three
attempts, run record of run 13); synthesis and placement drift more than their margins; the global-route
correlation is 5.16% against the ECO variant, whose new cells and rerouted nets global route never saw.

Known weaknesses: the scan shift simulation does not see a clock gate whose test enable is cut while its
functional enable stays high; the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss
counts in the protocol run rest on the plan's replay-protection rule; the bench has no directed case for a flush
in the cycles of an L2 fill, and a core reset cannot show whether the caches were cleared, because every region
must be written again after it and a descriptor write clears both caches; an explanatory comment in mrt_l2
begins with a capital letter, against the team's style; the two surviving control mutants are argued
unobservable by reading, since the tool's proof did not finish; the ECO stage runs no antenna check and places
fillers after its routing, and its retry of a pin that loses its access has not yet been needed on a real run.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs rumur (Debian package).

## Use

The build folder `build/` may be a link to a cache folder outside the checkout. Each stage of the flow is built
again when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the four-state run, the flow through placement with its checks, the early sign-off run, the floorplan check and the scan shift simulation on the placed database |
| `make bench` | the bench on the RTL, as sign-off runs it |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | Murphi models of the miss protocol and the merge pipeline (outside CI) |
| `make synth`, `make place`, `make finish` | the flow to synthesis, placement or GDS, in `build/flow` |
| `make report-4_cts`, `make report-5_1_grt` | setup by path class and hold on a stage's database (`make place-report` for placement, with a picture) |
| `make scan-shift` | scan shift simulation through all 16 chains of the final database (SCAN_DB names another, such as 3_place.odb) |
| `make measure` | stage drift, global-route correlation and utilization of a finished run (MEASURE_RESULTS and MEASURE_FINAL name others); `make drift-classes` splits the drift by cause |
| `make rc-table` | fits the per-layer R and C to the final extraction and writes `flow/rc_table.tcl` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF and for shift, netlist, SPEF and SDC in `build/handoff`, and their check against the flat block (`make handoff-faults` plants two faults in it) |
| `make eco` | repairs the last violations of the routed database as the flow variant `eco`, the database that `make signoff` judges |
| `make signoff` | the whole flow to GDS and its ECO variant, every sign-off check in both modes, the project's own checks and the hand-off views |
| `make feed-points` | the modeled bumps' feed points for the sign-off set-up, from the floorplan's M9 straps |
