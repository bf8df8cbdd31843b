# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout of run 20 (after its ECO): cells coloured by unit as the legend names them, macros in blue with their names](runs/final_run20.png)

The specification is the set of documents under doc/: the Plan, the Interface document, the Integration notes,
the Flow set-up manual, the Design review table and the Protocol models. Runs are recorded under runs/.

## Status

The current release is release 1.2 (commit c6689f2), run 14 with its fifth ECO (Release 1.2, under doc/).
Release 1.3 is not made. Its RTL is the frozen RTL of release 1.2 with the patches of eco/release_1_3: the
first-reject capture, a descriptor command that takes the descriptor macros at once instead of waiting for the
request pipeline, and reset pipelines of their own for the register port and the request input, so that no
register reads a reset synchronizer's output between edges. It is built as a new layout from synthesis on.
Release 1.3's earlier ECO of the first-reject capture alone (eco/first_reject, with its sign-off configuration)
stays in the tree outside the build and CI; it runs at commit df3bd57 (runs/first_reject_eco.rst).

The figures below come from run 20 (runs/release13_run20.rst): `make signoff` from a clean checkout of commit
d314b5c with an empty build folder, on eight threads. It routed the layout with no overflow and no router
violation, and sign-off of its ECO variant gave SIGNOFF PASS with 29 checks, the record among them (every figure
within 2% of run 19's second ECO). `signoff run signoff/mrt.toml --record` on the same database, from a checkout
of commit 2cd7e0e, then gave SIGNOFF PASS with 28 checks and wrote runs/signoff.csv. The hand-off views passed their check with the three planted
faults caught, and every own check passed but the synthesis margin below, which the pending list names, so `make
signoff` ended without an error. Run 20 differs from run 19 (runs/release13_run19.rst) only in the clock tree's
stage margin, 80 ps, which covers the drift from the tree (50 ps).

The block is not signed off: the project's own checks leave the stage margin of synthesis (370 ps of drift,
none in use) open in `signoff/pending` with its figure and cause.

| Target | Specification | Release 1.2 (run 14, ECO 5) | Run 19, second ECO (54b68e0) | Run 20 (d314b5c) | Status |
|---|---|---|---|---|---|
| Setup WNS, SS, 5% OCV, extracted | 0 | +31.2 ps (TT +173.8 ps, FF +218.3 ps) | +35.6 ps (TT +186.6 ps, FF +232.6 ps) | +24.6 ps (TT +188.4 ps, FF +232.0 ps) | met |
| Hold, SS, TT and FF, worst of both modes | met, 6 ps kept for a flat top | +13.8, +16.7, +4.6 ps | +25.4, +17.8, +10.7 ps | +23.2, +17.1, +10.9 ps | met |
| Port registers from the mean clock arrival (sign-off) | within 45.45 ps | 22.2 ps | 41.4 ps at SS (u_miss.l2_fill_data[57]) | 39.7 ps at SS (u_miss.l2_fill_data[57]) | met |
| Clock slew at register clock pins, TT | 60 ps | 57.4 ps | 51.4 ps | 48.4 ps | met |
| Data slew / capacitance, worst corner | 320 ps / Liberty | 0 pins over (worst 286.2 ps, FF) | 0 pins over (worst 269.7 ps, SS) | 0 pins over (worst 273.9 ps, SS) | met |
| core_clk insertion delay / skew, routed tree (own check) | at most 350 / 80 ps | 313.2 / 70.8 ps SS, 209.7 / 57.8 ps FF | 306.0 / 66.1 ps SS, 202.6 / 51.6 ps FF | 303.6 / 64.2 ps SS, 201.3 / 50.8 ps FF | met |
| SLVT share of instances (own check) | at most 32% | 4.9% | 4.7% | 4.8% | met |
| Static IR drop per rail | at most 3% | VSS 1.67%, VDD 1.30% at 78.3 mW | VSS 1.66%, VDD 1.30% at 78.4 mW | VSS 1.66%, VDD 1.30% at 78.4 mW | met |
| L1-hit latency (bench) | at most 9 cycles | 7 | 7 | 7 | met |
| Requests / segments per kcycle on L1 hits (bench) | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle (bench) | 1000 | 1000 | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths (own check) | within 5% | 1.08% | 4.85% | 3.94% | met |
| Stage margins cover the drift to the extracted result (own check) | drift covered | placement 73 of 125 ps, tree 35 of 60 ps, global route 28 of 45 ps; synthesis 395 ps, none in use | placement 97 of 125 ps, tree 66 of 60 ps, global route 32 of 45 ps; synthesis 427 ps, none in use | placement 83 of 125 ps, tree 50 of 80 ps, global route 31 of 45 ps; synthesis 370 ps, none in use | open (synthesis) |
| Die area (outline fixed at RTL freeze) | at most 36,718 um2 | 36,717 um2, 58.4% used | 36,717 um2, 58.5% used | 36,717 um2, 58.6% used | met |
| RTL comparison, equivalence, bench on both netlists (sign-off) | pass | pass | pass | pass | met |
| Coverage and mutants (sign-off; lines / branches, all / control) | 90% / 90%, 85% / 70% | 99.8% / 99.5%, 100% / 90% | pass, 100% / 90% (the two control survivors of the Plan) | 99.8% / 99.3%, 100% / 90% (the two control survivors of the Plan) | met |
| Timing models and constraint views against the flat block | setup and hold 1 ps, output 3 ps, views 0.01 ps | 0.00, 0.00, 1.05 ps; views 0.001 ps | 0.00, 0.00, 0.72 ps (cpl_valid); views 0.0010 ps | 0.00, 0.00, 1.21 ps (req_ready); views 0.0010 ps | met |

Changed since release 1.2, each in its run record: core_clk and reg_clk keep 1 um clear on either side, and the
base's detailed route needed 7 or 8 iterations instead of 53 (runs/fixes_run16.rst); the ECO stage reads the
extraction again after its repairs, buffers every hold endpoint still under 8 ps on extracted wires and runs in
two rounds, so every hold endpoint keeps the 6 ps that the Integration notes promise a flat top; the hand-off
constraint views are plain SDC, one for each mode and corner, checked against the block's constraints port by
port; the layout picture gives ports and miss tracking colours of their own; the RTL and bench changes of release
1.3 are patches applied to a copy in build/source, and `make reset-check` holds every register to a reset stage on
its own clock (the frozen RTL fails it, at the register port's request level among 19 loads); the clock tree's stage
margin is 80 ps, since the drift from the tree gathers on L2 valid-bit paths that the tree never repairs
(runs/release13_run20.rst).

Known weaknesses: the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss counts in the
protocol run rest on the plan's replay-protection rule; the flush sweep of the commands run covers the fill from a
fetched line only, and it places the flush against the fill by the fetches it counts; a core reset cannot show
whether the caches were cleared, because every region must be written again after it; an explanatory comment in
mrt_l2 begins with a capital letter, against the team's style (the RTL is frozen); the two surviving control
mutants are argued unobservable by reading; the ECO stage runs no antenna check and places fillers after its
routing; in the release 1.3 bench, a clearing write held through a core reset always took effect before the
first reject after it, so the cleared outcome was reached only with a planted fault; the bench keeps reg_rst_n 50
ps clear of every reg_clk edge, so it never shows the port entering reset on the fourth edge, and a unit that
samples the core reset an edge later than the others (Design review, rows 46 and 47) is argued, not simulated;
the bench measures a write command's end only by polling STATUS, about 40 core_clk cycles an access; req_ready's
earliest output path has not been measured since the mend.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs rumur (Debian package).

## Use

The build folder `build/` may be a link to a cache folder outside the checkout. Each stage of the flow is built
again when the content of its inputs changes. rtl/ and tb/ hold the RTL and bench as they were frozen; the
changes of release 1.3 are the patches in eco/release_1_3, which make applies to a copy in `build/source` that
the flow, the bench and sign-off read.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the four-state run, the reset check, the flow through placement with its checks, the early sign-off run, the floorplan check and the scan shift simulation on the placed database |
| `make source` | the patched copy of the RTL and bench in `build/source` |
| `make bench` | the bench on the patched RTL, as sign-off runs it |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make reset-check` | no register reads a reset synchronizer's output but the first stage of a reset pipeline on the same clock; the frozen RTL must fail it |
| `make model` | Murphi models of the miss protocol and the merge pipeline (outside CI) |
| `make synth`, `make place`, `make finish` | the flow to synthesis, placement or GDS, in `build/flow` |
| `make report-4_cts`, `make report-5_1_grt` | setup by path class and hold on a stage's database (`make place-report` for placement, with a picture) |
| `make scan-shift` | scan shift simulation through all 16 chains of the final database (SCAN_DB names another, such as 3_place.odb) |
| `make scan-shift-faults` | the same simulation on two copies of that netlist, one with a clock gate's test enable tied low and one with a scan input tied low, each of which must fail |
| `make measure` | stage drift, global-route correlation and utilization of a finished run (MEASURE_RESULTS and MEASURE_FINAL name others); `make drift-classes` splits the drift by cause |
| `make rc-table` | fits the per-layer R and C to a routed database's extraction, on the nets of its 1,000 worst setup paths, and writes `flow/rc_table.tcl` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF and for shift, netlist, SPEF and plain SDC views for each mode and corner in `build/handoff`, and their check against the flat block (`make handoff-faults` plants three faults in it) |
| `make eco` | repairs the last violations of the routed database, in two rounds, as the flow variant `eco`, the base's database that `make signoff` judges |
| `make signoff` | the whole flow to GDS and its ECO variant, every sign-off check in both modes, the project's own checks and the hand-off views |
| `make feed-points` | the modeled bumps' feed points for the sign-off set-up, from the floorplan's M9 straps |
