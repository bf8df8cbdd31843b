# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout, run 11: units in colour, macros in blue](runs/final_run11.png)

The specification is in [doc/](doc/index.rst): the plan (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes, the design review table and the protocol models. Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The figures come from run 11, built from commit ad462ec (RTL, constraints and flow) and judged by the
sign-off command and the project's own checks in the commit that records it. The block is **not signed off**:
the full sign-off run of run 11 ends in SIGNOFF FAIL, and every failing item stands in `signoff/pending` with
its figure and cause.

| Target | Specification | Measured (run 11) | Status |
|---|---|---|---|
| Setup WNS / TNS, SS, 5% OCV, extracted | 0 / 0 | -39.9 ps / -0.497 ns, 29 endpoints | open |
| Hold, SS and FF | met | met, worst +0.2 ps | met |
| core_clk insertion delay / skew, routed tree | at most 350 / 80 ps | 345.8 / 72.7 ps at SS, 215.9 / 56.4 ps at FF | met |
| SLVT share of instances | at most 32% | 2.1% (1,206 of 58,788) | met |
| Static IR drop per rail | at most 3% | VSS 8.58%, VDD 6.30% | open |
| L1-hit latency | at most 9 cycles | 7 (bench on the RTL; the bench also passes on the final netlist) | met |
| Requests / segments per kcycle on L1 hits | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths | within 5% | 2.87% | met |
| Stage margins cover the drift to the extracted result | drift covered | global route 40 of 45 ps; placement 101, clock tree 74, synthesis 392 ps needed against 45, 45 and 91 | open |
| Utilization at the fixed outline (cells and macros over the core) | 54% at synthesis | 53.8% at synthesis, 58.6% routed | met |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.5% | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | met; one survivor argued unobservable |

Closed: RTL frozen at commit ad462ec, with the outline fixed from its netlist (die 241.974 x 151.740 um,
36,717 um2); the flow to GDS with a database after every stage; detailed routing with no violation; DRC, LVS
as a connectivity trace (the kit has no LVS deck), routing, grid, clocks, port budgets, hold, equivalence of the
synthesized and final netlists, the bench on the final netlist, coverage and mutants in the sign-off command;
the own checks of the clock tree, SLVT share, utilization, global-route correlation, scan shift through all 16
chains and the four-state run; the hand-off views.

Open, each in `signoff/pending`: setup from fetch_req_ready and fetch_rsp_id into the miss entries' state,
whose registers the tree clocks about 60 ps before the mean that the input budgets count from; the static IR
drop, carried by 1.6 um M8 and M9 straps fed at one point a bump; 18 slew misses and 12 unbuffered scan ports;
the RTL comparison, which fails because synthesis names the flops of unpacked arrays apart from the RTL; the
stage margins of synthesis, placement and the clock tree. The ECO stage (`make eco`) brought the slew misses from 18
pins to 2 and setup to -39.3 ps, with its frozen table passing; it is described in the run records.

After run 11 the fetch ports of the miss unit were registered at the block boundary, so that fetch_req_ready and
fetch_rsp_id reach only port registers (Plan, section Changes after the RTL freeze). The bench, the four-state run,
the models, coverage (99.8% of lines, 99.5% of branches) and mutants (30 of 30, control 19 of 20, the same survivor)
pass on the changed RTL. It has been synthesized but not yet placed and routed, so the setup item stays open until
the next full run.

Known weaknesses: the scan shift simulation does not see a clock gate whose test enable is cut while its
functional enable stays high; the macro clock buffers, the balancing step and the clock-tree script take clock
arrivals from procedures inside the sign-off command's SDC library, which are not its documented interface;
the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss counts in the protocol run rest on
the plan's replay-protection rule; the bench has no directed case for a flush in the cycles of an L2 fill, and a
core reset cannot show whether the caches were cleared, because every region must be written again after it and
a descriptor write clears both caches; an explanatory comment in mrt_l2 begins with a capital letter, against
the team's style, and is kept so that the L2 unit stays byte for byte that of run 11.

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
| `make measure` | stage drift, global-route correlation and utilization of a finished run (MEASURE_RESULTS names another) |
| `make rc-table` | fits the per-layer R and C to the final extraction and writes `flow/rc_table.tcl` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff` |
| `make eco` | repairs the last violations of the routed database as the flow variant `eco` |
| `make signoff` | the whole flow to GDS, every sign-off check in both modes, the project's own checks and the hand-off views |
