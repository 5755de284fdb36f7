# Cardona-TQ flow settings

export PLATFORM = asap7
export DESIGN_NAME = tq_top
export DESIGN_NICKNAME = tq

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# Synthesis
export SYNTH_HDL_FRONTEND = slang
RTL_FILES ?= $(if $(wildcard $(PROJECT_DIR)/design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
ifneq ($(strip $(LANES)),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/tq.sdc
# The flow times its own mode, with the test controls free
export TQ_SDC_MODE = flow
export TQ_SDC = $(SDC_FILE)

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Map inferred memories before synthesis's memory passes, so that each word keeps the RTL's name for the
# rtl check (trial so-rtl-syn2 in runs/route-a0.rst)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl

# Map each module on its own, since ABC does not finish the flat transform stages in an hour
export SYNTH_HIERARCHICAL = 1

# Macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN ?= 10
# Delay of one BUFx2_ASAP7_75t_L at FF, for the chains of flow/hold_fix.tcl (11 to 17 ps in run cts-a0-9)
export HOLD_FIX_STEP_PS ?= 11
export SETUP_SLACK_MARGIN ?= 0

# Floorplan
# The A0 outline is 1.6:1. B0 keeps the height and narrows DIE_WIDTH.
# 257.4 um gives 50% utilization by the architecture's definition on the cell area of run drt-a0-10
# (43,494 um2 in a core of 409.6 x 256 um; runs/route-a0.rst).
export DIE_HEIGHT ?= 257.4
export A0_WIDTH := $(shell awk "BEGIN { print $(DIE_HEIGHT) * 1.6 }")
export DIE_WIDTH ?= $(A0_WIDTH)
# Widest B0 outline: its die area limit of 98,200 um2 over the height of 257.4 um
export B0_WIDTH ?= 381.5
# B0 is sized for this utilization on the cell area of A0's final database (make b0-outline)
export B0_UTILIZATION ?= 55
export CORE_MARGIN_UM ?= 1.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk "BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }")
export TARGET_UTILIZATION ?= 50
export UTILIZATION_TOLERANCE ?= 2
# Placement removes the mapper's buffers anyway, so the floorplan skips its timing repair
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export EAST_PIN_PITCH ?= 0.768
# The south row must end west of the eastern tenth of A0 and of every B0 wider than 334 um
export SOUTH_PIN_END_UM ?= 300

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1
export STACK_INSET_UM ?= 30
export TRANSPOSE_SPACING_UM ?= 10
export TRANSPOSE_ORIENT ?= R0

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
# The routability mode inflated cells by 0.04% an iteration and did not converge in 14 iterations, so
# congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN ?= 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# Tile read capture registers moved beside their stack column after global placement, in a strip for 40% density
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/capture_strip.tcl
export CAPTURE_REGION_DENSITY ?= 0.4
# The placement stage does not see the floorplan's MACRO_ROWS_HALO_X, so it is passed on under this name
export CAPTURE_STRIP_GAP_UM = $(MACRO_ROWS_HALO_X)
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_gates.tcl
# One free site beside each cell in detailed placement, for pin access on M1 and M2. The first detailed
# routing iteration of run drt-a0-10 left 26,703 of its 72,607 violations on M2 (22,206 end-of-line
# keep-outs and 4,497 shorts) between abutting cells. At 50% utilization the padding costs about ten
# points of placement density. Global placement keeps no padding, since it would raise its density
# above PLACE_DENSITY.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
# Repair can leave a buffer over a 64x256 macro, up to 40 um from a free site, beyond the default reach of
# 500 sites (27 um). One such buffer in u_tiles stopped detailed placement of the CI variant (DPL-0036).
export DETAIL_PLACEMENT_ARGS ?= -max_displacement {100 100}
# The later stages do not see DETAIL_PLACEMENT_ARGS, so the project's hooks read it under this name
export TQ_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export ASYNC_INPUTS = rst_n
export SKIP_REPORT_METRICS ?= 1

# Clock tree and routing
export MAX_ROUTING_LAYER = M7
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# Port registers further than this from the registers' mean clock arrival are moved within the tree
# after it is built (flow/port_clock.tcl). Sign-off allows 50 ps. On the tree of cts-a0-16, placement
# parasitics put the rec_data registers 91.5 ps after the mean, where sign-off read 96 ps once routed.
export PORT_CLOCK_MARGIN_PS ?= 30
export PORT_CLOCK_REACH_UM ?= 100
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl

# Repair after global routing stopped with DPL-0036 on four of its 821 wire buffers (run grt-a0-7), and
# with GRT-0228 in its incremental router (grt-a0-10r), so the repair with global-route parasitics is a
# stage of its own ahead of global routing (flow/grt_repair.tcl, make grt-repair).
export SKIP_INCREMENTAL_REPAIR ?= 1

# Global-route layer adjustments (flow/grt_layers.tcl), from the violations of run drt-a0-8
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
# Slack, slew and capacitance with global-route parasitics, for the runs table
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_report.tcl
export GRT_LAYER_ADJUST ?= M2 0.55 M3 0.4 M4 0.25 M5 0.1 M6 0.1 M7 0.1

# Detailed routing runs the router's whole schedule of up to 64 iterations and ends early when no
# violation is left. At 300,000 cells an iteration takes half an hour to two hours (runs drt-a0-10 and
# drt-a0-8), and the router needs about 66 GB, so a 48 GB machine routes with swap (make swap). A route
# that does not fit in a working session is split with make route-start and make route-resume.

# ASAP7 has no antenna rules, and the platform no diode cell (GRT-0246), so the antenna repair rounds,
# each of which reruns the router, are skipped.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# Vt mix and scan
export SLVT_LIMIT_PCT = 32
export SCAN_CHAINS = 16
export SCAN_STITCH_STAGE = place

# B0 outline, from A0's final netlist (flow/b0.mk)
ifeq ($(or $(FLOW_VARIANT),$(VARIANT)),b0)
include $(PROJECT_DIR)/flow/b0.mk
endif
