# Shkhara-SFB flow settings

export DESIGN_NAME     = shkhara_sfb
export DESIGN_NICKNAME = shkhara_sfb
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SFB_FLOW_DIR        = $(PROJECT_DIR)/flow
export SFB_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

RAM_NAMES      = fakeram7_64x256 fakeram_256x64
RAM_LIB_FILES  = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis
# The RTL clock gate is a latch model, so the flow's own copy maps it onto the
# kit's ICG, in LVT like the flops and clock buffers.
RTL_FILES := $(shell jq -r '.files[]' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/sfb_clock_gate.v,$(RTL_FILES))) \
                        $(SFB_FLOW_DIR)/sfb_clock_gate.v
export SDC_FILE                = $(SFB_CONSTRAINTS_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
# -nordff keeps each register that addresses a register array as the RTL
# writes it. With the merge of such registers into the array's read ports,
# the memory mapping re-created them as six unnamed copies of the decline
# merger's pointers, and sign-off's rtl check then showed 1,710 of 27,961
# registers of the synthesized netlist not equal to the RTL; without the merge
# the same check passed on it (registers and RAM inputs; runs/closure_base.rst,
# The rtl check and the register arrays' read ports).
export SYNTH_ARGS              = -noabc -nordff
export ABC_AREA                = 0
export SYNTH_REPEATABLE_BUILD  = 1

# Macros and corners
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(RAM_LIB_FILES)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIB_FILES)

# Floorplan
# The core holds 8,730 um2 of RAM and the placed standard cells at 49%. The
# eighth run's routed design has 21,082 um2 of cells (scan flops, tree,
# repair and hold buffers), so the core would need 51,754 um2; the largest
# 1.5 : 1 die on the 2.16 um row grid within the specification's 53,500 um2
# is 281.88 x 187.92 um, whose core takes those cells at 49.9%. The final
# drop's 8% more logic lands near 54% in it.
export DIE_AREA  ?= 0 0 281.88 187.92
export CORE_AREA ?= 2.16 2.16 279.72 185.76
export SFB_SCAN           ?= 1
export FOOTPRINT_TCL       = $(SFB_FLOW_DIR)/pins.tcl
export SFB_PIN_ORDER       = $(SFB_FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL  = $(SFB_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SFB_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(SFB_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SFB_FLOW_DIR)/post_pdn.tcl
export MAX_ROUTING_LAYER   = M7

# Placement
# One site of padding on each side of every cell keeps neighbouring cells'
# M1 pins apart for the router's pin access. It adds about a fifth to the
# area that placement sees, so the density allows for it.
export PLACE_DENSITY                      = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export TNS_END_PERCENT                    = 100
# The placer's routability passes are off. On the 49% outline they raised the
# target density to 0.674 (GPL-0063) whatever the setting below it, so the
# scheduler's blocks packed past the density set here and held the global
# router's hot spot and the detailed router's slowest tiles.
export GPL_ROUTABILITY_DRIVEN             = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# Scan hops dominate hold repair. At FF before repair, 9,400 of them miss hold
# and 2,500 more lie in each 5 ps step up to 15 ps. A 10 ps margin placed 9,047
# buffers where the placement is most congested, so repair works to the 8 ps
# uncertainty of the constraints alone.
export HOLD_SLACK_MARGIN      = 0
# A tree of BUFx12 alone spread the registers 116.0 ps at SS and the port
# registers 46.3 ps, against 153.5 and 58.5 ps with BUFx4 and BUFx8 as well,
# in trials from one placed database (runs/closure_base.rst).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(SFB_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SFB_FLOW_DIR)/post_cts.tcl
export SFB_SCAN_STITCH        = $(SFB_FLOW_DIR)/scan_stitch.tcl
# Leaves whose registers span more than this (width plus height, um) are
# split, each part under a copy of the leaf buffer (flow/clock_leaves.tcl);
# 0 splits none. In trials from one placed database of the 281.88 um outline,
# 40 um split 364 of 1,687 leaves with 365 buffers and moved the register
# spread at SS from 155.3 to 159.7 ps; 60 um split 171 (158.3 ps). The
# sign-off's clock slew misses were on leaves of 60 um and more.
export SFB_CTS_LEAF_SPAN_UM   ?= 40
# Scan enable nets that drive more loads than SFB_SCAN_EN_FANOUT over a span
# (width plus height) of more than SFB_SCAN_EN_SPAN_UM are split after the
# tree into groups of at most that many loads. Of the 28,168 scan enable
# pins, 26,147 sit on nets under 40 um and 2,021 on wider ones, the overflow
# table's among them; splitting every net of over 20 loads took 1,615
# buffers and added delay to every scan enable path.
export SFB_SCAN_EN_FANOUT     ?= 20
export SFB_SCAN_EN_SPAN_UM    ?= 40
# Nets of more loads than this are split whatever their span. After the
# tree's buffering most scan enable nets drive 50 to 80 loads: 48 split 376
# nets with 1,614 buffers in a trial.
export SFB_SCAN_EN_MAX_LOADS  ?= 90
# Clock gates that drive more registers than this are cloned before the tree
# (flow/gate_clone.tcl); 0 clones none.
export SFB_CTS_GATE_SINKS     ?= 32
# Scan is stitched after the tree by nearest neighbour, with a penalty of 4 um
# for a hop onto another clock leaf and 0.1 um more for each ps by which that
# leaf's clock comes later. The order by whole leaves made 3.6 times the hop
# length of the placement order (runs/closure_base.rst).
export SFB_SCAN_ORDER           ?= near
export SFB_SCAN_LEAF_PENALTY    ?= 4
export SFB_SCAN_SKEW_UM_PER_PS  ?= 0.1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(SFB_FLOW_DIR)/pre_global_route.tcl
# Clock nets shorter than this lose the tree's double-spacing rule before
# global routing (flow/clock_rules.tcl).
export SFB_CLOCK_RULE_MIN_UM = 40
# Nets below a clock gate lose the rule too, so that it stays on the trunk from
# the root to the gates and on the ungated registers' nets.
export SFB_CLOCK_RULE_SCOPE ?= trunk
# Global routing stops after 10 rounds of rip-up. Any overflow left stays in
# the stage's database for its report and picture, and the detailed routing
# stage refuses to start while the stage log's last congestion table shows any
# (scripts/check_overflow.sh).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stock repair after global routing is replaced by the hook, which
# repairs slew, capacitance and setup with the first routes, routes the
# repaired design again in full, and repairs setup and hold against that.
# Setup gets 30 ps there for the gap between a full global route and
# extraction (-58.5 against -92.1 ps on the sixth run). Hold gets 5 ps: the
# global-route figure at FF read 2.6 ps worse than the routed design's.
# On the seventh run's routed database, the estimator's wire model (the
# platform's figures per um of each layer) read the three worst paths 101 to
# 122 ps better than extraction of the same wires did, with 20 to 45% more
# load on their nets in extraction. On a fifth of the signal nets, extraction
# read nets of 2 to 16 fF of wire 9 to 12% above the model (3.4% over all of
# them), so global routing's estimate takes the platform's capacitance per um
# on M2 to M7 times 1.10. On the eighth run this took the routed miss from
# -97.6 to -51.4 ps (runs/closure_base.rst).
export SKIP_INCREMENTAL_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL      = $(SFB_FLOW_DIR)/post_global_route.tcl
export SFB_GRT_SETUP_MARGIN       = 10
export SFB_GRT_SETUP_MARGIN_FULL  = 30
export SFB_GRT_HOLD_MARGIN        = 5
export SFB_GRT_SETUP_SLIP         = 20
export SFB_GRT_CAP_SCALE          = 1.10

# Detailed routing and reports
# Antenna repair after detailed routing is skipped. The repair can insert
# jumpers even where the kit has no cell of class CORE ANTENNACELL (GRT-0246),
# and any change sends the design through detailed routing again, which starts
# over at round 0; one round took three hours at 12 threads. The antenna
# check after global routing found no violation; antenna violations left after
# detailed routing stand in the sign-off routing check and in drt_antennas.log.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router writes its violations after every round, so that the tiles that
# hold them can be read while it still runs.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
export PRE_FINAL_REPORT_TCL = $(SFB_FLOW_DIR)/pre_final_report.tcl
# The stock metrics take about ten minutes a stage at this size, and the
# project's own timing report and the sign-off give the same figures.
export SKIP_REPORT_METRICS ?= 1

# Floorplan check
# The routed design must stay within 2 points of the target.
export SFB_UTILIZATION ?= 0.49
