# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout of run 12: cells coloured by unit as the legend names them, macros in blue with their names](runs/final_run12.png)

The specification is the set of documents under doc/: the Plan, the Interface document, the Integration notes,
the Flow set-up manual, the Design review table and the Protocol models. Runs are recorded under runs/.

## Release 1.0 and its status

Release 1.0 is the commit that carries this README. Its figures come from run 12, built from commit 95d716d
(RTL, constraints and flow) and judged by the sign-off command on the routed database. The commits after
95d716d change the bench, the documents, the reports and the ECO stage, which `make signoff` does not use while
it stops in detailed routing. The block is **not signed off**: the full sign-off run of run 12 ends in SIGNOFF
FAIL, and every miss stands in `signoff/pending` with its figure and cause. `make signoff` was not run from a
clean checkout of the release commit, and `signoff run --release` was not run, since items are open.

| Target | Specification | Measured (run 12) | Status |
|---|---|---|---|
| Setup WNS / TNS, SS, 5% OCV, extracted | 0 / 0 | +3.6 ps / 0 (TT +170.7 ps, FF +219.3 ps) | met |
| Hold, SS and FF | met | +2.5 ps at SS, +2.8 ps at FF | met |
| core_clk insertion delay / skew, routed tree (own check) | at most 350 / 80 ps | 351.2 / 84.7 ps at SS, 217.2 / 58.1 ps at FF | open |
| Port registers within 5% of the period of the mean clock arrival | 45.45 ps | 51.8 ps, 16 of 753 registers | open |
| Clock slew at the tree's pins | sign-off's limit | 111.4 ps against 60 ps at TT on one pin | open |
| Data slew | 320 ps | 50 pins over, up to 383.5 ps at SS | open |
| SLVT share of instances | at most 32% | 2.4% (1,379 of 57,897) | met |
| Static IR drop per rail | at most 3% | VSS 1.60%, VDD 1.30% at 76.5 mW | met |
| L1-hit latency | at most 9 cycles | 7 (bench on the RTL and both netlists) | met |
| Requests / segments per kcycle on L1 hits | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths, with the block's RC table | within 5% | 4.33% | met |
| Stage margins cover the drift to the extracted result | drift covered | clock tree 49 of 60 ps, global route 35 of 45 ps; placement 115 ps against 70, synthesis 434 ps against 91 | open |
| Die area (outline fixed at RTL freeze) | at most 36,718 um2 | 36,717 um2, 58.6% used | met |
| RTL comparison (sign-off rtl) | every register proved | 8,978 of 8,979; one fed by a merged flop | open |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.5% | met |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (survivors argued unobservable in the Plan) | met |

Closed in run 12: setup, fed by the fetch ports registered at the block boundary and the L2 way choice given a
cycle of its own; static IR drop, with a grid derived from the 3% budget and bumps modeled as pads; the register
names of the miss entries in the RTL comparison, kept in synthesis; buffered scan ports; hold, with 4,627 hold buffers against run
11's 6,349 after the chains were stitched by clock leaf; DRC, LVS as a connectivity trace, routing, grid,
crossings, equivalence, the bench on both netlists, coverage and mutants in the sign-off command; scan shift
through 16 chains, the four-state run, SLVT share, utilization and global-route correlation in the own checks;
the hand-off views' setup, hold and abstract checks, each with its planted fault caught.

Open, each in `signoff/pending`: one register of the RTL comparison (u_split.lookup_status[1]), fed
by a flop that synthesis merges with its equal neighbour; 50 slew pins on the scan enable of the east clock gates, which global route
read under 256 ps; the fetch response registers behind one clock gate copy 52 ps after the mean, which also sets
the insertion delay at SS 1.2 ps over its limit; one register that the clock stage's port step moved onto a
trunk net, with 111 ps of clock slew at TT and the earliest arrival that sets the skew; the drift of synthesis
and placement; clock-to-output arcs of the timing models up to 6.5 ps from the flat block on outputs with long
driver wires. The ECO stage meant for the last slew misses stopped in detailed routing with DRT-1231 in three
attempts, so `make signoff` judges the routed database itself. The causes and the next work are in the run
record of run 12.

Known weaknesses: the scan shift simulation does not see a clock gate whose test enable is cut while its
functional enable stays high; the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss
counts in the protocol run rest on the plan's replay-protection rule; the bench has no directed case for a flush
in the cycles of an L2 fill, and a core reset cannot show whether the caches were cleared, because every region
must be written again after it and a descriptor write clears both caches; an explanatory comment in mrt_l2
begins with a capital letter, against the team's style; the two surviving control mutants are argued
unobservable by reading, since the tool's proof did not finish; the clock stage's port step picks a clock net
by its sinks' distance and can take a trunk net, which left the clock slew and skew misses of run 12.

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
| `make eco` | repairs the last violations of the routed database as the flow variant `eco` (stops in detailed routing on run 12, see the run record) |
| `make signoff` | the whole flow to GDS, every sign-off check in both modes, the project's own checks and the hand-off views |
| `make feed-points` | the modeled bumps' feed points for the sign-off set-up, from the floorplan's M9 straps |
