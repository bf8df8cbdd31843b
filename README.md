# Lovech-MRT: memory-region translator

The MRT is the memory-region translator of the NIC's host interface. It checks rendezvous DMA requests
against 256 registered memory regions, cuts them at page boundaries, translates every page through a two-level
page-list cache (L1 2-way 64 sets, L2 2-way 256 sets, misses fetched from host memory through 16 miss entries)
and sends one physical segment per page to the DMA engine. It merges the DMA engine's partial completions into
one completion per request. The block is one flat level, `mrt`, on ASAP7 at 1.1 GHz (0.909 ns), with about
50,000 cells and 14 SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout of run 14 (ECO 5): cells coloured by unit as the legend names them, macros in blue with their names](runs/final_run14.png)

The specification is the set of documents under doc/: the Plan, the Interface document, the Integration notes,
the Flow set-up manual, the Design review table and the Protocol models. Runs are recorded under runs/.

## Release 1.2 and its status

Release 1.2 is the commit that carries this README. Its figures come from run 14 with its fifth ECO: the flow of
commit 91679ac (RTL, constraints and flow to GDS) and the ECO stage of commit 755be43 on that routed database,
which is the database that `make signoff` ends with. The block is not signed off, because one of the project's
own checks stays open: the stage margin of synthesis, in `signoff/pending` with its figure and cause after three
attempts. Every check of the sign-off command passes. `signoff run --record` on commit 755be43 ended in SIGNOFF
PASS and wrote its figures to runs/signoff.csv, and `make signoff` from a clean checkout of commit 755be43 ended
in SIGNOFF PASS (28 checks, the record among them) and exit 0, with every other own check passing, and
`signoff run --release` on the same database ended in SIGNOFF PASS (29 checks). The release record
(Release 1.2, under doc/) says which runs were made. Release 1.1 (the third ECO of run 14) is superseded.

| Target | Specification | Measured (run 14, ECO 5) | Status |
|---|---|---|---|
| Setup WNS / TNS, SS, 5% OCV, extracted | 0 / 0 | +31.2 ps / 0 (TT +200.6 ps, FF +229.6 ps) | met |
| Hold, SS, TT and FF | met | +13.8 ps at SS, +16.7 ps at TT, +4.6 ps at FF | met |
| Port registers within 5% of the period of the mean clock arrival | 45.45 ps | 22.2 ps | met |
| Clock slew at the tree's pins, TT | 60 ps | 57.4 ps | met |
| Data slew / capacitance | 320 ps / Liberty | 0 pins over (worst 286.2 ps, at FF) | met |
| core_clk insertion delay / skew, routed tree (own check) | at most 350 / 80 ps | 313.2 / 70.8 ps at SS, 209.7 / 57.8 ps at FF | met |
| SLVT share of instances | at most 32% | 4.9% | met |
| Static IR drop per rail | at most 3% | VSS 1.67%, VDD 1.30% at 78.3 mW | met |
| L1-hit latency | at most 9 cycles | 7 (bench on the RTL and both netlists) | met |
| Requests / segments per kcycle on L1 hits | 1000 / 1000 | 1000 / 1000 | met |
| Partial completions merged per kcycle | 1000 | 1000 | met |
| Global-route to extracted delay, median of 200 worst paths, with the block's RC table | within 5% | 1.08% against the ECO variant (11 paths through ECO cells passed over) | met |
| Stage margins cover the drift to the extracted result | drift covered | placement 73 of 125 ps, clock tree 35 of 60 ps, global route 28 of 45 ps; synthesis 395 ps with none in use | open (synthesis) |
| Die area (outline fixed at RTL freeze) | at most 36,718 um2 | 36,717 um2, 58.4% used | met |
| RTL comparison (sign-off rtl) | every register proved | 8,980 registers, 4 compare points on random cycles | met |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.5% | met |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (survivors argued unobservable in the Plan) | met |
| Timing models against the flat block | setup and hold 1 ps, output 3 ps | largest differences 0.00, 0.00 and 1.05 ps | met |

Changed in release 1.2: the ECO stage repairs hold to 11 ps instead of 2 ps, because a top that times the block
flat reads its internal hold 4 to 6 ps worse than the block alone. Every FF hold endpoint has 8 ps or more but
two data pins of the merge macro u_merge.u_issued (4.55 and 5.68 ps), whose driving net the ECO's repair timed
with estimated rather than extracted wire (Integration notes, Hand-off views). The scan shift simulation takes every clock gate's functional enable as low
and is shown failing on a lost test enable and a lost scan input. The commands run of the bench sweeps a
descriptor write and an invalidate across the L2 fill of another index.

Closed in run 14: the clock tree's insertion delay and skew, with the tree buffers, macro clock buffers and clock
gates in SLVT and early registers held within 60 ps of the latest; the placement margin, raised to the drift
that run 13 measured; and the global-route correlation, with the table fitted on the nets of the worst setup
paths. The ECO stage now moves the clock gate of a late gated port register rather than the register, and makes
a clock gate larger where its registers read a slow edge.

Open, in `signoff/pending`: synthesis drifts 395 ps from its paths to the extracted result, with no margin in
use. ABC's area script sets no required time, so a mapping period changes nothing (run 14b), and three attempts
missed: the tool's default script at a 525 ps period left the 64-bit bounds arithmetic 663.8 ps short after
placement (run 14c), a required time written into the area script only stopped its sizing earlier (run 15a), and
a repair of the synthesized netlist with no wires to a 400 ps margin stopped at +260.2 ps (run 15b). The worst tenth
of the drift is the L1 fill data, carried across the die by wires and buffers that synthesis does not see. From
placement on, these paths are timed with their wires, and placement's margin covers the drift from there.

Known weaknesses: the bench's fetch progress bounds (100 and 200 cycles) and its L1 hit and miss
counts in the protocol run rest on the plan's replay-protection rule; the flush sweep of the commands run
covers the fill from a fetched line only (not an L1 fill from an L2 hit), and it places the flush against the fill
by the fetches it counts, not by the cycle; a core reset cannot show whether the caches were cleared, because every region
must be written again after it and a descriptor write clears both caches; an explanatory comment in mrt_l2
begins with a capital letter, against the team's style; the two surviving control mutants are argued
unobservable by reading, since the tool's proof did not finish; the ECO stage runs no antenna check and places
fillers after its routing, and its retry of a pin that loses its access has not yet been needed on a real run;
the clock stage aims at port registers within 20 ps of the mean and reached 22.2 ps at SS; the engines that
balance to the block's insertion delay must meet it at SS and at FF separately (Integration notes, Clocks).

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
| `make scan-shift-faults` | the same simulation on two copies of that netlist, one with a clock gate's test enable tied low and one with a scan input tied low, each of which must fail |
| `make measure` | stage drift, global-route correlation and utilization of a finished run (MEASURE_RESULTS and MEASURE_FINAL name others); `make drift-classes` splits the drift by cause |
| `make rc-table` | fits the per-layer R and C to a routed database's extraction, on the nets of its 1,000 worst setup paths, and writes `flow/rc_table.tcl` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF and for shift, netlist, SPEF and SDC in `build/handoff`, and their check against the flat block (`make handoff-faults` plants two faults in it) |
| `make eco` | repairs the last violations of the routed database as the flow variant `eco`, the database that `make signoff` judges |
| `make signoff` | the whole flow to GDS and its ECO variant, every sign-off check in both modes, the project's own checks and the hand-off views |
| `make feed-points` | the modeled bumps' feed points for the sign-off set-up, from the floorplan's M9 straps |
