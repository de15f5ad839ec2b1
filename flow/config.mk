flow_dir := $(abspath $(dir $(DESIGN_CONFIG)))
project_dir := $(abspath $(flow_dir)/..)
DESIGN_JSON ?= $(project_dir)/design.json

export PLATFORM = asap7
export DESIGN_NAME = hdr_to_sdr
export DESIGN_NICKNAME = hdr_to_sdr

# memories
memory_masters = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(memory_masters),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(memory_masters),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# the memories have one view only, so both corners read it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt flavors
# the first flavor gives the flops, ties, taps and clock buffers
export ASAP7_USE_VT = LVT SLVT

# constraints
# the flow leaves scan_en free, so that the shift paths are timed at the functional period
export SDC_FILE = $(project_dir)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1
# inputs' hold is timed 10 ps early in the flow (see the constraints), not at sign-off
export FLOW_PORT_HOLD_MARGIN = 10

# synthesis
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join("$(project_dir)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# the coefficient and code tables are constant ROMs of up to 6,144 bits, which map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
-include $(WORK_HOME)/floorplan.mk
export PIN_ORDER_FILE = $(flow_dir)/pin_order.cfg
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(flow_dir)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(flow_dir)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
export SCAN_SCRIPT = $(project_dir)/scripts/scan_insert.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/post_detail_place.tcl
export SCAN_CHAINS = 16
export SCAN_CFG_CLK_CHAINS = 14 15

# clock tree
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
# SLVT buffers keep insertion within the plan's 300 ps; small clusters and short buffer distance keep
# the gated subtrees' leaves alike
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 16
export CTS_BUF_DISTANCE = 60
export CLOCK_GATE_RADIUS = 60
export CLOCK_BALANCE_TCL = $(flow_dir)/clock_balance.tcl
export CLOCK_BALANCE_WINDOW = 55
# Each memory's clock gates hang behind a buffer of their own, which drives the 30 to 75 um of wire from the
# tree to the gates beside the macro. A BUFx4f drove a memory's two clock pins at 71.3 ps of slew at the
# typical corner (r09).
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# Slew and capacitance are repaired to 85% and 90% of the Liberty limits before routing. In r10 a scan hop of
# 80 um reached 327 ps of slew at the slow corner on the extracted block against 320, and the update adds up
# to 10% of wire capacitance, which the ECO can only repair by routing the block again.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export SCAN_ORDER_TCL = $(flow_dir)/scan_order.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
# Hold slack after the tree, on the placement estimate, fell by up to 12 ps to sign-off's at the fast corner
# on the endpoints near the margin (r07), and flat timing at the top reads hold inside a block 4 to 6 ps worse
# than the block alone. At 25 ps the margin itself called for most hold buffers (9,720 endpoints after the tree
# against 5,208 at 18 ps).
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 0

# global routing
# The repair after global routing holds hold to 26 ps on its estimate, so that sign-off reads at least 8 ps at
# every corner: flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone, and the
# SoC cannot repair inside a hard macro. At 18 ps the worst endpoint fell by 13.4 ps from that repair to
# sign-off's extraction at the fast corner (r12: +4.6 ps), and 12 endpoints ended under 10 ps.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/pre_global_route.tcl
export GRT_HOLD_SLACK_MARGIN = 26

# final report
export PRE_FINAL_REPORT_TCL = $(flow_dir)/pre_final_report.tcl
# Hold is repaired once more on the extracted database where an endpoint is under 2 ps. The flow's extraction
# equals sign-off's at every corner (r11: setup +19.2 ps slow, hold +3.7 ps fast, the same in both). A repair
# routes the whole block again from its guides (66 minutes in r11e); ROUTE_REPAIR_INCREMENTAL = 1 routes only
# the touched nets and those that the router's markers name, which did not converge on r12's database (r13).
# The final stage does not get the route stage's filler list and layers, so they are passed on here.
export ROUTE_REPAIR_TCL = $(flow_dir)/route_repair.tcl
export ECO_RECORD_TCL = $(flow_dir)/eco/record.tcl
export ECO_ROUTE_TCL = $(flow_dir)/eco/route.tcl
export ECO_VT_SWAP_TCL = $(flow_dir)/eco/vt_swap.tcl
# Setup paths under ROUTE_SETUP_MARGIN on the extracted block take SLVT stages: the specification aims for
# +10 ps at the slow corner, and the ECO level swaps to the same 12 ps.
export ROUTE_SETUP_MARGIN = 12
export ROUTE_HOLD_MARGIN = 2
export ROUTE_REPAIR_INCREMENTAL = 0
export ROUTE_REPAIR_FILL_CELLS = $(FILL_CELLS)
export ROUTE_REPAIR_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ROUTE_REPAIR_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export POST_FINAL_REPORT_TCL = $(flow_dir)/post_final_report.tcl
