export PLATFORM = asap7
export DESIGN_NAME = mrt
export DESIGN_NICKNAME = mrt
export VERILOG_FILES = $(MRT_RTL)
export SDC_FILE = flow/sdc/flow.sdc

# libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT. RVT and SLVT are there for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MRT_MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MRT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MRT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_WRAPPERS = mrt_sram_* mrt_sync* mrt_reset_sync* mrt_clock_gate*
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_TEST = SE
# Enables of fewer than eight registers (the state of each miss entry among them) stay multiplexers. They
# are decoded late from the fetch port and the entry tables, and a gate's clock pin runs ahead of its
# registers, which left 63 ps of setup failing at the tree in run 10.
export SYNTH_CLOCK_GATE_MIN = 8

# Both bits of the descriptor check's status are set from one condition, so synthesis would merge them, and
# then the two splitter status bits behind them. The RTL comparison pairs registers by name, and finds no
# partner for the merged ones (run 12), so these registers are kept as written.
export SYNTH_KEEP_REGISTERS = u_desc.checked_status
export ADDER_MAP_FILE =
# The area script (ABC_AREA) maps every path for its least delay and sets no required time, so a shorter
# mapping period changes nothing. Run 14b mapped for 519 ps and wrote the netlist of 818 ps byte for byte.
export ABC_AREA = 1

# floorplan
# The outline was fixed at RTL freeze from the synthesized netlist, 6,319 um2 of cells and 12,979 um2 of
# macros, by outline.tcl with the three settings below. It gives a core of 239.814 x 149.58 um at 53.8%.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.6
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export DIE_AREA = 0 0 241.974 151.740
export CORE_AREA = 1.080 1.080 240.894 150.660
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
# The pins are placed with the floorplan. The flow's own pin placer runs only where FOOTPRINT_TCL is unset,
# which it would be in later stages without KEEP_VARS.
export FOOTPRINT_TCL = flow/scripts/floorplan.tcl
export KEEP_VARS = 1
export MACRO_PLACEMENT_TCL = flow/scripts/keep_macros.tcl
# Macros sit on a 2.16 um grid in y, so the halo above and below them is as tall, and no row is left
# between a macro and the core edge.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = flow/scripts/pdn.tcl
# The bump columns stand at x = 20.987 + 50 k um for VDD and 25 um east of those for VSS, symmetric about the
# die, and the first M9 strap is a VDD strap three M9 pitches west of the first column.
export PDN_M9_OFFSET = 3.239
export REMOVE_ABC_BUFFERS = 0
export TIE_SEPARATION = 5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place.tcl
export CLOCK_GATE_FANOUT = 24
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/supplies.tcl
export SCAN_CHAINS = 16
export SCAN_REGISTER_CHAIN = 15

# stage margins, from the drift measured from each stage to the extracted result (plan, Stage margins).
# Placement takes run 13's 119 ps. The clock tree takes 80 ps, which covers every endpoint of run 19's
# worst tenth (65 to 80 ps) and run 11's 74 ps. Synthesis has no margin of its own, and its drift stays open.
export SETUP_SLACK_MARGIN = 45
export PLACE_SLACK_MARGIN = 125
export CTS_SLACK_MARGIN = 80
export GRT_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 10

# Before the tree, registers behind a clock gate are timed 29 ps late: run 11's routed mean of 36 ps for an
# LVT gate, scaled by the SLVT gate's delay against the LVT one at global route (25.8 ps in run 14a, 31.7 ps
# in run 13).
export PRE_GLOBAL_PLACE_TCL = flow/scripts/gate_latency.tcl
export CLOCK_GATE_LATENCY_PS = 29

# wires before extraction, from the per-layer table fitted to run 13's extraction
export LAYER_PARASITICS_FILE = flow/rc_table.tcl

export SKIP_REPORT_METRICS = 1

# signals on M2 to M7, with M8 and M9 left to the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
