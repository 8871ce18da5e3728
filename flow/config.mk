export DESIGN_NAME     = coe_array
export DESIGN_NICKNAME = coe_array
export PLATFORM        = asap7

HOOK_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)
MACRO_DIR    = $(PLATFORM_DIR)

# Runs must repeat exactly, so the thread count is fixed. Eight threads
# leave room for a second run or a sign-off beside this one on 15 cores.
export NUM_CORES = 8

# SOURCES
export FLOW_RTL      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES  = $(FLOW_RTL)

# The flow reads the shared constraints with no mode chosen: scan_en and
# mbist_mode stay free, so shift and MBIST paths get setup and hold repair
# at 1250 ps. Sign-off holds them by case analysis in the three mode files.
export SDC_FILE = $(PROJECT_DIR)/constraints/coe_array.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
# Neither macro ships a layout, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Setup is judged at SS and hold at SS and FF; the macros have a typical view
# only, which is read at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The platform maps at FF unless told otherwise.
export CORNER                 = WC
# LVT comes first because the first Vt gives the flops and clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT
# The stock full-adder map (FAx1, HAxp5) is slow at this period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The outline was frozen with the RTL: core from 54% starting utilization at
# 2:1 on the row grid, margins of 40 sites and 4 rows (doc/floorplan.rst,
# Outline). The floorplan hook only reports the utilization on it.
export DIE_AREA           = 0 0 252.720 126.360
export CORE_AREA          = 2.160 1.080 250.560 125.280
export COE_HUB_WIDTH      = 55
export COE_COLLAR_WIDTH   = 14
export COE_SPINE_HEIGHT   = 20
export PRE_FLOORPLAN_TCL  = $(HOOK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(HOOK_DIR)/pins.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# M1 holds the cell pins and rails, and M8 and M9 carry only power.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY                = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL       = $(HOOK_DIR)/post_place.tcl

# CLOCK TREE
# builder: the tree builder from the pin, its delay buffers replaced by our
# own balance of the gated trees (flow/post_cts.tcl). spine: a trunk from the
# pin to a root on the spine, a balanced feed to eight taps and the tree
# builder below them (flow/cts.tcl). stock: release 1.0's tree, for
# comparison; it met the insertion target only with the SLVT clock cells of
# that release's ECO, which is gone.
export COE_CLOCK_TREE        ?= builder
# Clock gates are resized to this cell before the tree is built (builder and
# spine).
export COE_GATE_CELL         ?= ICGx4_ASAP7_75t_L
# Rounds in which the gate of the latest gated tree may move one level up.
export COE_GATE_PROMOTE      ?= 24
# Extra arguments of the tree builder (builder and spine).
export COE_CTS_EXTRA         ?=
# Spine: trunk cell and stage length from the stage table
# (make clock-stage-table), whether the first trunk buffer sits at the pin,
# the tap cell, and whether two branch buffers split the feed.
export COE_TRUNK_CELL        ?= BUFx16f_ASAP7_75t_L
export COE_TRUNK_STAGE       ?= 100
export COE_TRUNK_FROM_PIN    ?= 0
export COE_TAP_CELL          ?= BUFx24_ASAP7_75t_L
export COE_FEED_BRANCHES     ?= 1
# Clock sinks farther than this from their leaf buffer (um) get a buffer of
# their own after the tree (flow/clock_slew.tcl); 0 leaves them. On the base
# placement only lane 0's issue-queue gate had sinks over 60 um from their
# leaf (four flops, 81 to 106 um); the next farthest was 57.9 um.
export COE_CLOCK_SPLIT       ?= 60
# branch or leaf: the net that a far-sink buffer hangs on.
export COE_CLOCK_SPLIT_FEED  ?= branch
# leaf: the scan chains are stitched again once the tree is built, each hop
# within a clock leaf where it can be (flow/scan_order.tcl); place keeps the
# order from placement.
export COE_SCAN_ORDER        ?= leaf
# Height of the bands (um) in which a chain takes its leaves by clock
# arrival; it bounds the scan hops between leaves.
export COE_SCAN_BAND         ?= 12
export PRE_CTS_TCL            = $(HOOK_DIR)/cts.tcl
# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired there instead of inside the stock CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOK_DIR)/post_cts.tcl
# Hold margin of the repairs after the tree and after global route. In run
# cl2, endpoints that left the tree's repair within 15 ps of its margin lost
# up to 7.8 ps by sign-off in 99 cases of 100 and up to 18 ps in 999 of 1000
# (the worst on a leaf split after the last repair); the repair after global
# route and the ECO's 8 ps on extracted parasitics take that tail.
export HOLD_SLACK_MARGIN     ?= 15
# Repair aims 20% under the Liberty slew limit (256 of 320 ps): lanes6 met the
# limit at global route and had 65 pins over it after detailed routing,
# worst 396 ps at SS.
export SLEW_MARGIN            = 20
# Slew is repaired again after global route until no pin is over the limit,
# then setup and hold once more (flow/post_grt.tcl).
export POST_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/post_grt.tcl
# Nets with more loads than this are split by that repair, since global-route
# parasitics undervalue their routed wires (flow/post_grt.tcl); 0 sets no
# limit.
export COE_GRT_MAX_FANOUT    ?= 32
# Hold margin of the ECO on the routed database (flow/eco.tcl), whose
# parasitics are extracted from the wires.
export COE_ECO_HOLD_MARGIN    = 8

# REPORTS
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/layer_rc.tcl
