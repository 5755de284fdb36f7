# B0 outline

# Width from make b0-outline
B0_OUTLINE ?= $(dir $(WORK_HOME))b0_outline.mk
ifeq ($(wildcard $(B0_OUTLINE)),)
$(error B0 has no outline $(B0_OUTLINE), run make b0-outline first)
endif
include $(B0_OUTLINE)
export DIE_WIDTH = $(B0_DIE_WIDTH)
export TARGET_UTILIZATION = $(B0_UTILIZATION)

# A0's final netlist in place of synthesis
# It already holds the scan flops and the stitched chains, so the floorplan, placement and clock-tree
# hooks leave scan alone when FROZEN_NETLIST is 1.
B0_NETLIST ?= $(dir $(WORK_HOME))b0/tq_top.v
export SYNTH_NETLIST_FILES = $(B0_NETLIST)
export FROZEN_NETLIST = 1
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/b0_names.tcl
# A0 left one tie cell for each load, and the repair would replace every one under a new name
export SKIP_REPAIR_TIE_FANOUT = 1

# Repair by sizing and buffering only
export SKIP_GATE_CLONING = 1
export SKIP_PIN_SWAP = 1
