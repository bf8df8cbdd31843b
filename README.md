# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout of runs 16 and 17 (the ECO variant of the base, the same picture for both): cells coloured by unit as the legend names them, macros in blue with their names](runs/final_run16.png)

The specification is the set of documents under doc/: the Plan, the Interface document, the Integration notes,
the Flow set-up manual, the Design review table and the Protocol models. Runs are recorded under runs/.

## Status

The current release is release 1.2 (commit c6689f2), run 14 with its fifth ECO, whose record (Release 1.2, under
doc/) gives the runs made for it. Release 1.3, the first-reject capture made as an ECO, is not made.

The figures below come from run 17: `make signoff` from a clean checkout of commit fd54ab4 with an empty build
folder, on eight threads. It rebuilt the base of release 1.3 (the routed database of run 16 again, bit for bit,
with the ECO stage of fd54ab4) and judged it: `signoff run signoff/mrt.toml` gave SIGNOFF PASS, and the project's
own checks passed but the listed synthesis margin. It then built the change into that base and judged it with
signoff/mrt_first_reject.toml, which failed three checks (runs/first_reject_eco.rst, section Second try, run 17):
setup at SS by 18.6 ps on u_csr.u_core.reply_data[3], because two start cells that the repair had made larger
got their start size back and nothing repaired those paths again; the ECO's goal of at most 1,000 cells added
(1,020); and the record, which has no figures for that configuration before its first passing run. The frozen
check passed with every exception listed by name and no start cell moved, and equiv, rtl, the bench on the
final netlist, DRC, LVS and IR drop passed. The hand-off views of the ECO's database, built last in run 17, pass
their check against the flat block (they describe no release). `make signoff` ended with exit status 2 after 4 h
20 min.

The block is not signed off. The stage margin of synthesis stays open, in `signoff/pending` with its figure and
cause after three attempts, and release 1.3's ECO fails as above. Commits after fd54ab4 change the ECO stage
(setup repaired again without size-up where start cells get their size back, up to six hold floor passes), the
change scripts' shared register_name, the release 1.3 bench (two more reset cases), the RTL patch (the capture is
read through a term of its own, so that synthesis keeps more of the frozen read multiplexer: 725 cells of the
change instead of 856 in a probe, the third attempt at the cell goal), the frozen exceptions written from that
probe, the list of the change's cells for the layout picture and the documents; these have not been through a
clean-checkout run. Run 18 (cached build) built the change with the ECO stage of dbf1ad5 and the RTL patch of
fd54ab4: its slack-only sign-off read -40.3 ps at SS on reply_data[3], so setup repaired again after given-back
cells is not enough; the two rounds' repair on estimated wires does not hold after routing in the register
port's channel (runs/first_reject_eco.rst, section Run 18).

| Target | Specification | Release 1.2 (run 14, ECO 5) | Run 17, base (ECO variant) | Run 17, release 1.3 ECO | Status on run 17 |
|---|---|---|---|---|---|
| Setup WNS, SS, 5% OCV, extracted | 0 | +31.2 ps (TT +173.8 ps, FF +218.3 ps) | +27.3 ps (TT +188.1 ps, FF +230.9 ps) | -18.6 ps, 5 endpoints (TT +184.0 ps, FF +230.8 ps) | base met, ECO missed |
| Hold, SS, TT and FF, worst of both modes | met, 6 ps kept for a flat top | +13.8, +16.7, +4.6 ps | +21.6, +14.9, +6.3 ps | +25.4, +18.1, +10.5 ps | met |
| Port registers from the mean clock arrival, SS (own check) | within 45.45 ps | 22.2 ps | 22.7 ps | 21.9 ps | met |
| Clock slew at the tree's pins, TT | 60 ps | 57.4 ps | 49.3 ps | 47.7 ps | met |
| Data slew / capacitance, worst corner | 320 ps / Liberty | 0 pins over (worst 286.2 ps, FF) | 0 pins over (worst 291.5 ps, SS) | 0 pins over (worst 292.7 ps, SS) | met |
| core_clk insertion delay / skew, routed tree (own check) | at most 350 / 80 ps | 313.2 / 70.8 ps SS, 209.7 / 57.8 ps FF | 278.0 / 59.6 ps SS, 190.2 / 53.1 ps FF | 279.6 / 61.0 ps SS, 190.9 / 53.7 ps FF | met |
| SLVT share of instances (own check) | at most 32% | 4.9% | 4.9% | 4.9% | met |
| Static IR drop per rail | at most 3% | VSS 1.67%, VDD 1.30% at 78.3 mW | VSS 1.66%, VDD 1.30% at 77.9 mW | VSS 1.66% at 77.9 mW | met |
| L1-hit latency (bench) | at most 9 cycles | 7 | 7 | 7 | met |
| Requests / segments per kcycle on L1 hits (bench) | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle (bench) | 1000 | 1000 | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths (own check) | within 5% | 1.08% | 1.45% | not measured | met on the base |
| Stage margins cover the drift to the extracted result (own check) | drift covered | placement 73 of 125 ps, tree 35 of 60 ps, global route 28 of 45 ps; synthesis 395 ps, none in use | placement 56 of 125 ps, tree 32 of 60 ps, global route 6 of 45 ps; synthesis 402 ps, none in use | not measured | open (synthesis) |
| Die area (outline fixed at RTL freeze) | at most 36,718 um2 | 36,717 um2, 58.4% used | 36,717 um2, 58.4% used | 36,717 um2, 58.5% used | met |
| RTL comparison (sign-off rtl) | every register proved | 8,980 registers, 4 on random runs | 8,980 registers, 4 on random runs | 9,048 registers, 4 on random runs | met |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.5% | 99.8% / 99.5% | 100% / 99.8% | met |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | 100% / 90% | 100% / 90% | met |
| ECO goals: cells added / start cells moved | at most 1,000 / 0 | \- | \- | 1,020 / 0 | cells added missed |
| Timing models and constraint views against the flat block | setup and hold 1 ps, output 3 ps, views 0.01 ps | 0.00, 0.00, 1.05 ps; views 0.001 ps | not written | 0.00, 0.00, 0.79 ps; views 0.001 ps | met |

Changed since release 1.2, each in its run record (runs/fixes_run16.rst, runs/clean_run17.rst,
runs/first_reject_eco.rst): core_clk and reg_clk keep 1 um clear on either side, and the base's detailed route
reached 0 violations in 7 iterations instead of 53; the ECO stage reads the extraction again after its repairs,
buffers every hold endpoint still under 8 ps on extracted wires and runs in two rounds, so every hold endpoint
keeps the 6 ps that the Integration notes promise a flat top; the hand-off constraint views are plain SDC, one
for each mode and corner, checked against the block's constraints port by port; the layout picture gives ports
and miss tracking colours of their own. For release 1.3's ECO on a frozen start, no start cell moves (a start
cell made wider keeps its origin or gets its start size back), the start's clock tree keeps its sinks (new
registers get new clock gates, split to 30 um and clocked where the start's gates are), and the frozen
exceptions are written by name from the ECO's lists.

Known weaknesses: the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss counts in the
protocol run rest on the plan's replay-protection rule; the flush sweep of the commands run covers the fill from a
fetched line only, and it places the flush against the fill by the fetches it counts; a core reset cannot show
whether the caches were cleared, because every region must be written again after it; an explanatory comment in
mrt_l2 begins with a capital letter, against the team's style (the RTL is frozen); the two surviving control
mutants are argued unobservable by reading; the ECO stage runs no antenna check and places fillers after its
routing; in the release 1.3 bench, a clearing write held through a core reset always took effect before the
first reject after it, so the cleared outcome was reached only with a planted fault; in run 17 the change's cone
extraction took over only 671 logic cells of the start's read multiplexer of reply_data and added 782, which
is most of the 1,020 cells added; the base's FF hold of run 17 keeps the 6 ps for a flat top with 0.3 ps to
spare (run 18, with up to six hold floor passes, read +10.4 ps in a slack-only sign-off run).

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
