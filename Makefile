# Cardona-TQ build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= a0
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/tq.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
OPENROAD ?= openroad

# ABC hangs where TERM is unset or dumb, or TMPDIR is long
ifneq ($(filter-out dumb,$(TERM)),)
else
export TERM = xterm
endif
export TMPDIR = /tmp

WORK_HOME = $(abspath $(BUILD))/flow
RESULTS = $(WORK_HOME)/results/asap7/tq/$(VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/tq/$(VARIANT)
PLACED = $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(DONT_USE)"

.PHONY: synth floorplan place cts cts-repair grt-repair route finish early check check-selftest test test-rtl test-layout signoff-ci signoff signoff-variant picture clean \
  reset-sim reset-sim-selftest scan-sim scan-sim-selftest check-south-selftest bench-lanes4

ifeq ($(VARIANT),b0)
# With SYNTH_NETLIST_FILES the platform's synthesis copies the netlist and writes no canonical RTLIL, and
# copies the SDC afresh each time, so every later stage target found synthesis out of date and ran the
# floorplan and placement of B0 again. Where the copy ran, an empty stand-in for the RTLIL is dated ahead
# of the copies and the netlist database after them, so that later targets find them current.
synth: b0-netlist
	@before=$$(stat -c %Y $(RESULTS)/1_synth.odb 2>/dev/null); \
	$(ORFS) synth || exit 1; \
	if [ "$$before" != "$$(stat -c %Y $(RESULTS)/1_synth.odb)" ]; then \
	  touch $(RESULTS)/1_1_yosys_canonicalize.rtlil; sleep 1; \
	  touch $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc; sleep 1; \
	  touch $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; \
	  echo "synth: B0 netlist read, copies dated for the later stages"; \
	fi
else
synth:
	@mkdir -p $(BUILD)
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(WORK_HOME)/reports/asap7/tq/$(VARIANT)/synth_stat.txt | tail -2
endif

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	@$(ORFS) elapsed

cts: place
	$(ORFS) cts
	$(MAKE) grt-repair

# Repair after the tree on placement parasitics, in a session of its own (flow/cts_repair.tcl)
CTS_REPAIRED = $(RESULTS)/4_1_cts_repaired.odb

$(CTS_REPAIRED): $(RESULTS)/4_1_cts.odb flow/cts_repair.tcl flow/hold_fix.tcl flow/setup_skew.tcl flow/port_clock.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_1_cts_repair
	@test -f $@ || { echo "cts-repair: $@ was not written"; exit 1; }

cts-repair: $(CTS_REPAIRED)

# Repair with global-route parasitics (flow/grt_repair.tcl), between the clock tree and global routing,
# in two passes: the second routes and times the first one's repairs. Its database replaces 4_cts.odb,
# from which the flow's global routing starts. A pass whose log shows a pin or net of its SPEF that timing
# could not find (STA-1648, STA-1650) fails, since its repair then timed those nets without their wires.
GRT_REPAIRED_1 = $(RESULTS)/4_2_grt_repair_1.odb
GRT_REPAIRED = $(RESULTS)/4_2_grt_repair.odb
GRT_REPAIR_DEPS = flow/grt_repair.tcl flow/spef_names.tcl flow/hold_fix.tcl flow/grt_layers.tcl

$(GRT_REPAIRED_1): $(CTS_REPAIRED) $(GRT_REPAIR_DEPS)
	rm -f $@
	GRT_REPAIR_INPUT=4_1_cts_repaired.odb GRT_REPAIR_OUTPUT=4_2_grt_repair_1.odb GRT_REPAIR_SPEF=4_2_grt_1 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=4_2_grt_repair_1
	@test -f $@ || { echo "grt-repair: $@ was not written"; exit 1; }
	scripts/spef_log_check.sh $(LOGS)/4_2_grt_repair_1.log || { rm -f $@; exit 1; }

$(GRT_REPAIRED): $(GRT_REPAIRED_1) $(GRT_REPAIR_DEPS)
	rm -f $@
	GRT_REPAIR_INPUT=4_2_grt_repair_1.odb GRT_REPAIR_OUTPUT=4_2_grt_repair.odb GRT_REPAIR_SPEF=4_2_grt_2 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=4_2_grt_repair
	@test -f $@ || { echo "grt-repair: $@ was not written"; exit 1; }
	scripts/spef_log_check.sh $(LOGS)/4_2_grt_repair.log || { rm -f $@; exit 1; }

grt-repair: $(GRT_REPAIRED)
	cmp -s $(GRT_REPAIRED) $(RESULTS)/4_cts.odb || cp $(GRT_REPAIRED) $(RESULTS)/4_cts.odb

route: cts
	$(ORFS) route

# Post-route repair on extracted parasitics
# The router's own database is kept as 5_2_route_drt.odb. flow/eco_extract.tcl writes its SPEF in a
# session of its own, flow/eco.tcl repairs against it and writes 5_2_eco_placed.odb with the changed nets
# unrouted, flow/eco_route.tcl routes them, and flow/eco_extract.tcl times the result. Where that leaves
# a slack below zero worse than before, more slew or capacitance violations, or any routing violation,
# scripts/eco_gate.py stops the stage (eco-a0-14c doubled the setup miss, and the routing session of
# eco-a0-16b left 1,790 violations). Otherwise 5_2_eco.odb
# takes the place of 5_2_route.odb, so fill and the final stage start from it. A new route removes the
# kept copy. eco-stage and finish-stage run the same steps from the saved databases alone, without the
# stock flow's checks of the earlier stages.
ROUTED = $(RESULTS)/5_2_route.odb
# 1: the ECO takes the wires off every net and routes the whole block again from guides (flow/eco.tcl)
ECO_REROUTE_ALL ?= 0
# 1: the ECO first makes the functional edits of the luma-ahead limit (see eco-func), so that its repair
# times the new logic, and the result must hold the new limit
ECO_FUNC ?= 0
# 1: the ECO splits the long nets that the routed timing finds slow into groups of nearby loads, each
# behind a new buffer (flow/eco_split.tcl)
ECO_SPLIT ?= 0
ECO_FUNC_EDITS = $(RESULTS)/5_2_eco_func_edits.tcl
ROUTED_DRT = $(RESULTS)/5_2_route_drt.odb
# The ECO's input, in the results folder: the router's own database unless a later routed one is named
ECO_SOURCE ?= 5_2_route_drt.odb

eco: route
	$(MAKE) --no-print-directory eco-stage

eco-stage:
	@test -f $(ROUTED_DRT) || cp $(ROUTED) $(ROUTED_DRT)
	rm -f $(RESULTS)/5_2_eco_placed.odb $(RESULTS)/5_2_eco.odb $(ECO_FUNC_EDITS)
	if [ "$(ECO_FUNC)" = 1 ]; then \
	  SOURCE_ODB=$(RESULTS)/$(ECO_SOURCE) TARGET_NETLIST=$(RESULTS)/5_2_eco_in.v \
	    $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl && \
	  python3 scripts/eco_luma_ahead.py --netlist $(RESULTS)/5_2_eco_in.v --tcl $(ECO_FUNC_EDITS); \
	fi
	ECO_INPUT=$(ECO_SOURCE) ECO_SPEF=$(ECO_SOURCE:.odb=.spef) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	ECO_INPUT=$(ECO_SOURCE) ECO_SPEF=$(ECO_SOURCE:.odb=.spef) ECO_FUNC_EDITS=$(if $(filter 1,$(ECO_FUNC)),$(ECO_FUNC_EDITS)) \
	  ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) ECO_SPLIT=$(ECO_SPLIT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	@test -f $(RESULTS)/5_2_eco_placed.odb || { echo "eco: $(RESULTS)/5_2_eco_placed.odb was not written"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	@test -f $(RESULTS)/5_2_eco.odb || { echo "eco: $(RESULTS)/5_2_eco.odb was not written"; exit 1; }
	ECO_INPUT=5_2_eco.odb ECO_SPEF=5_2_eco.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_check
	scripts/spef_log_check.sh $(LOGS)/5_2_eco_extract.log $(LOGS)/5_2_eco.log $(LOGS)/5_2_eco_check.log
	python3 scripts/eco_gate.py $(LOGS)/5_2_eco_extract.log $(LOGS)/5_2_eco_check.log $(LOGS)/5_2_eco_route.log
	if [ "$(ECO_FUNC)" = 1 ]; then \
	  SOURCE_ODB=$(RESULTS)/5_2_eco.odb TARGET_NETLIST=$(RESULTS)/5_2_eco_out.v \
	    $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl && \
	  python3 scripts/eco_luma_ahead.py --netlist $(RESULTS)/5_2_eco_out.v --check; \
	fi
	cp $(RESULTS)/5_2_eco.odb $(ROUTED)

# Functional ECO of the luma-ahead limit of tq_ccp (three to two) on the routed database
# The stage keeps its input as 5_2_route_func_in.odb and restarts from it. scripts/eco_luma_ahead.py finds
# the nets by their function and writes the edits, flow/eco_func.tcl makes them and routes the changed nets
# globally, flow/eco_route.tcl routes them with every other wire kept, the gate compares the extracted
# timing with the input's, and the script checks the limit on the netlist of the result before
# 5_2_eco.odb takes the place of 5_2_route.odb. The input's extraction runs beside the edits.
FUNC_INPUT = $(RESULTS)/5_2_route_func_in.odb

.PHONY: eco-func
eco-func:
	@test -f $(FUNC_INPUT) || { test -f $(ROUTED) && cp $(ROUTED) $(FUNC_INPUT); } || { echo "eco-func: no routed database"; exit 1; }
	rm -f $(RESULTS)/5_2_eco_placed.odb $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_func_edits.tcl
	SOURCE_ODB=$(FUNC_INPUT) TARGET_NETLIST=$(RESULTS)/5_2_func_in.v \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl
	python3 scripts/eco_luma_ahead.py --netlist $(RESULTS)/5_2_func_in.v --tcl $(RESULTS)/5_2_func_edits.tcl
	ECO_INPUT=5_2_route_func_in.odb ECO_SPEF=5_2_route_func_in.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_func_extract & extract=$$!; \
	ECO_INPUT=5_2_route_func_in.odb ECO_FUNC_EDITS=$(RESULTS)/5_2_func_edits.tcl \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_func.tcl RUN_LOG_NAME_STEM=5_2_func; edits=$$?; \
	wait $$extract; status=$$?; \
	test $$edits -eq 0 -a $$status -eq 0 || { echo "eco-func: edits $$edits, extraction $$status"; exit 1; }
	@test -f $(RESULTS)/5_2_eco_placed.odb || { echo "eco-func: $(RESULTS)/5_2_eco_placed.odb was not written"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_func_route
	@test -f $(RESULTS)/5_2_eco.odb || { echo "eco-func: $(RESULTS)/5_2_eco.odb was not written"; exit 1; }
	ECO_INPUT=5_2_eco.odb ECO_SPEF=5_2_eco.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_func_check
	scripts/spef_log_check.sh $(LOGS)/5_2_func_extract.log $(LOGS)/5_2_func_check.log
	python3 scripts/eco_gate.py $(LOGS)/5_2_func_extract.log $(LOGS)/5_2_func_check.log $(LOGS)/5_2_func_route.log
	SOURCE_ODB=$(RESULTS)/5_2_eco.odb TARGET_NETLIST=$(RESULTS)/5_2_func_out.v \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl
	python3 scripts/eco_luma_ahead.py --netlist $(RESULTS)/5_2_func_out.v --check
	cp $(RESULTS)/5_2_eco.odb $(ROUTED)

finish: eco
	$(ORFS) finish

finish-stage:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Detailed routing in sessions, each of which saves 5_2_route_part.odb for the next
# A resumed router keeps the saved wires and starts from their open violations, but its schedule starts
# again at iteration 0, and iterations 0 to 2 leave the wires as they are, so ROUTE_RESUME_END_ITERATION
# must be above 2. On A0 a resumed session stopped with DRT-1231 on pins that the saved wires leave
# without access (run drt-a0-14), so a resumed session now destroys the wires of the nets that DRT-1231
# names and routes again, for at most TQ_DRT_ACCESS_ROUNDS rounds (flow/drt_retry.tcl). The session that leaves no violation, or that runs with ROUTE_RESUME_END_ITERATION
# empty (the whole schedule), also writes 5_2_route.odb for make finish. The whole schedule of A0 took
# 1 hour 41 minutes on 14 threads (run drt-a0-14b), so make route serves within one session.
ROUTE_END_ITERATION ?= 2
ROUTE_RESUME_END_ITERATION ?= 10
ROUTE_PART = $(RESULTS)/5_2_route_part.odb
ROUTE_SESSION_LOGS = $(wildcard $(LOGS)/5_2_route_session*.log)

.PHONY: eco eco-stage finish-stage route-start route-resume route-table swap

route-start: cts
	$(ORFS) grt
	rm -f $(ROUTE_PART) $(ROUTED) $(ROUTED_DRT) $(ROUTE_SESSION_LOGS)
	ROUTE_INPUT=5_1_grt.odb ROUTE_LAST_ITERATION=$(ROUTE_END_ITERATION) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_session1
	@test -f $(ROUTE_PART) || { echo "route-start: $(ROUTE_PART) was not written"; exit 1; }

route-resume:
	@test -f $(ROUTE_PART) || { echo "route-resume: no saved route $(ROUTE_PART), run make route-start first"; exit 1; }
	ROUTE_INPUT=5_2_route_part.odb ROUTE_LAST_ITERATION=$(ROUTE_RESUME_END_ITERATION) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_session$(words x $(ROUTE_SESSION_LOGS))

# Time, memory and open violations of each router iteration, from the stock step's log or, with
# ROUTE_LOG="$(LOGS)/5_2_route_session*.log", from the sessions
ROUTE_LOG ?= $(LOGS)/5_2_route.log

route-table:
	awk -f scripts/route_table.awk $(ROUTE_LOG)

# Detailed routing of A0 peaked at 47.8 GB on 14 threads with up to 20 GB in swap (run drt-a0-14b), and
# at about 66 GB on an older netlist (run drt-a0-8), so a 48 GB machine routes with swap. Swap files and
# vm.swappiness do not survive a reboot, so run make swap (as root) again after one.
SWAP_GB ?= 40
SWAP_FILE ?= /var/cache/swapfile

swap:
	SWAP_GB=$(SWAP_GB) SWAP_FILE=$(SWAP_FILE) scripts/swap.sh

FINAL = $(RESULTS)/6_final.odb

early: $(PLACED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(BUILD)/signoff-early

CHECK_ODB ?= $(PLACED)
CHECK_STAGE ?= place

check: $(CHECK_ODB)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(CHECK_ODB) --config flow/config.mk --stage $(CHECK_STAGE)

# Flip one CCP macro in a scratch copy of the placed design, which the check must reject.
check-selftest: $(PLACED) check-south-selftest
	@mkdir -p $(BUILD)/selftest
	SOURCE_ODB=$(PLACED) TARGET_ODB=$(BUILD)/selftest/flipped.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/flip_macro.tcl
	@status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(BUILD)/selftest/flipped.odb --config flow/config.mk --stage place > $(BUILD)/selftest/check.log 2>&1 || status=$$?; \
	cat $(BUILD)/selftest/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL CCP stack orientation" $(BUILD)/selftest/check.log; then \
	  echo "check-selftest: PASS, the check rejected the flipped macro"; \
	else \
	  echo "check-selftest: FAIL, the check did not reject the flipped macro"; exit 1; \
	fi

# Move scan_out[15] to 344 um in a scratch copy of the placed design. The check must then fail on the
# south pin row, which the source passes, and on nothing else that the source passes.
SOUTH_SELFTEST_ODB ?= $(PLACED)
SOUTH_SELFTEST_STAGE ?= place
SOUTH_SELFTEST_DIR = $(BUILD)/selftest/south

check-south-selftest: $(SOUTH_SELFTEST_ODB)
	@rm -rf $(SOUTH_SELFTEST_DIR) && mkdir -p $(SOUTH_SELFTEST_DIR)
	SOURCE_ODB=$(SOUTH_SELFTEST_ODB) TARGET_ODB=$(SOUTH_SELFTEST_DIR)/moved.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/move_south_pin.tcl
	@echo "check-south-selftest: checking the source database"; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(SOUTH_SELFTEST_ODB) --config flow/config.mk --stage $(SOUTH_SELFTEST_STAGE) \
	  > $(SOUTH_SELFTEST_DIR)/source.log 2>&1; \
	grep -E "^(PASS|FAIL) south pin row|^check_floorplan" $(SOUTH_SELFTEST_DIR)/source.log; \
	if ! grep -q "^PASS south pin row:" $(SOUTH_SELFTEST_DIR)/source.log; then \
	  echo "check-south-selftest: FAIL, the source database does not pass the south pin row"; exit 1; \
	fi
	@echo "check-south-selftest: checking the copy with the moved pin"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(SOUTH_SELFTEST_DIR)/moved.odb --config flow/config.mk --stage $(SOUTH_SELFTEST_STAGE) \
	  > $(SOUTH_SELFTEST_DIR)/moved.log 2>&1 || status=$$?; \
	cat $(SOUTH_SELFTEST_DIR)/moved.log; \
	grep -o "^FAIL [^:]*" $(SOUTH_SELFTEST_DIR)/source.log | sort > $(SOUTH_SELFTEST_DIR)/source.failed; \
	grep -o "^FAIL [^:]*" $(SOUTH_SELFTEST_DIR)/moved.log | sort > $(SOUTH_SELFTEST_DIR)/moved.failed; \
	added=$$(comm -13 $(SOUTH_SELFTEST_DIR)/source.failed $(SOUTH_SELFTEST_DIR)/moved.failed); \
	if [ $$status -ne 0 ] && [ "$$added" = "FAIL south pin row" ]; then \
	  echo "check-south-selftest: PASS, the check rejected scan_out[15] at 344 um and nothing else"; \
	else \
	  echo "check-south-selftest: FAIL, expected the south pin row alone to fail, got: $${added:-no new failure}"; exit 1; \
	fi

# B0 outline
# B0 places and routes A0's final netlist, scan chains included, in a narrower die of the same height.
# Build A0 to its final database, then run make b0-outline and make floorplan VARIANT=b0, and go on
# with make place, make cts, make route and make finish, each with VARIANT=b0. make b0-outline sizes
# the die for B0_UTILIZATION on A0's cell area and writes its width to $(BUILD)/b0_outline.mk, which
# flow/b0.mk reads. The synthesis step of B0 only copies the netlist that make b0-netlist writes.
B0_A0_RESULTS = $(WORK_HOME)/results/asap7/tq/a0
B0_A0_ODB ?= $(B0_A0_RESULTS)/6_final.odb
B0_RESULTS = $(WORK_HOME)/results/asap7/tq/b0
export B0_OUTLINE = $(abspath $(BUILD))/b0_outline.mk
export B0_NETLIST = $(abspath $(BUILD))/b0/tq_top.v

.PHONY: b0-outline b0-netlist

b0-outline:
	$(OPENROAD) -python -no_splash -exit scripts/b0_outline.py \
	  --odb $(B0_A0_ODB) --config flow/config.mk --out $(B0_OUTLINE)

# The taps are left out, since the floorplan of B0 inserts its own
$(B0_NETLIST): $(B0_A0_ODB)
	@mkdir -p $(dir $@)
	SOURCE_ODB=$(B0_A0_ODB) TARGET_NETLIST=$@ REMOVE_CELLS="TAPCELL* FILLER* DECAP*" \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl

b0-netlist: $(B0_NETLIST)
	@test -f $(B0_A0_RESULTS)/scan_chains.txt || { echo "b0-netlist: A0 has no scan chain list"; exit 1; }
	@mkdir -p $(B0_RESULTS)
	cp $(B0_A0_RESULTS)/scan_chains.txt $(B0_RESULTS)/scan_chains.txt

# Pins and netlist of B0 against those of A0 (scripts/compare_pins.py)
PINS_A0_ODB ?= $(BUILD)/flow/results/asap7/tq/a0/6_final.odb
PINS_B0_ODB ?= $(BUILD)/flow/results/asap7/tq/b0/6_final.odb
PINS_DIR = $(BUILD)/pins

.PHONY: pins pins-selftest pins-selftest-source pins-west-selftest pins-east-selftest pins-swap-selftest

# The databases are not prerequisites, so that a missing one fails each item of the comparison
pins:
	@mkdir -p $(PINS_DIR)
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py \
	  --a0 $(PINS_A0_ODB) --b0 $(PINS_B0_ODB) --report $(PINS_DIR)/compare_pins.txt

# Compare a database with copies of itself, one with res_data[0] one M4 track north and one with
# rec_data[0] and rec_data[1] swapped. The source must pass every item against itself, and each copy
# must fail on its own item alone (west pins, east pin order). Two more copies exchange the nets of two
# inputs of one cell: the copy with symmetric inputs must pass with the swap reported, the other must
# fail on the pin connections alone.
PINS_SELFTEST_ODB ?= $(PLACED)
PINS_SELFTEST_DIR = $(BUILD)/selftest/pins

pins-selftest: pins-west-selftest pins-east-selftest pins-swap-selftest

pins-selftest-source: $(PINS_SELFTEST_ODB)
	@rm -rf $(PINS_SELFTEST_DIR) && mkdir -p $(PINS_SELFTEST_DIR)
	@echo "pins-selftest: comparing the source database with itself"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py \
	  --a0 $(PINS_SELFTEST_ODB) --b0 $(PINS_SELFTEST_ODB) > $(PINS_SELFTEST_DIR)/source.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) |^compare_pins" $(PINS_SELFTEST_DIR)/source.log; \
	if [ $$status -ne 0 ] || grep -q "^FAIL " $(PINS_SELFTEST_DIR)/source.log; then \
	  echo "pins-selftest: FAIL, the source database does not pass the comparison with itself"; exit 1; \
	fi

pins-west-selftest: pins-selftest-source
	SOURCE_ODB=$(PINS_SELFTEST_ODB) TARGET_ODB=$(PINS_SELFTEST_DIR)/west.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/move_west_pin.tcl
	@echo "pins-west-selftest: comparing the source with the copy with the moved west pin"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py \
	  --a0 $(PINS_SELFTEST_ODB) --b0 $(PINS_SELFTEST_DIR)/west.odb > $(PINS_SELFTEST_DIR)/west.log 2>&1 || status=$$?; \
	cat $(PINS_SELFTEST_DIR)/west.log; \
	failed=$$(grep -o "^FAIL [^:]*" $(PINS_SELFTEST_DIR)/west.log | sed "s/^FAIL //" | paste -sd, -); \
	if [ $$status -ne 0 ] && [ "$$failed" = "west pins" ]; then \
	  echo "pins-west-selftest: PASS, the comparison rejected res_data[0] one track north and nothing else"; \
	else \
	  echo "pins-west-selftest: FAIL, expected the west pins alone to fail, got: $${failed:-no failure}"; exit 1; \
	fi

pins-east-selftest: pins-selftest-source
	SOURCE_ODB=$(PINS_SELFTEST_ODB) TARGET_ODB=$(PINS_SELFTEST_DIR)/east.odb \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/swap_east_pins.tcl
	@echo "pins-east-selftest: comparing the source with the copy with swapped east pins"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py \
	  --a0 $(PINS_SELFTEST_ODB) --b0 $(PINS_SELFTEST_DIR)/east.odb > $(PINS_SELFTEST_DIR)/east.log 2>&1 || status=$$?; \
	cat $(PINS_SELFTEST_DIR)/east.log; \
	failed=$$(grep -o "^FAIL [^:]*" $(PINS_SELFTEST_DIR)/east.log | sed "s/^FAIL //" | paste -sd, -); \
	if [ $$status -ne 0 ] && [ "$$failed" = "east pin order" ]; then \
	  echo "pins-east-selftest: PASS, the comparison rejected rec_data[0] and rec_data[1] swapped and nothing else"; \
	else \
	  echo "pins-east-selftest: FAIL, expected the east pin order alone to fail, got: $${failed:-no failure}"; exit 1; \
	fi

pins-swap-selftest: pins-selftest-source
	SOURCE_ODB=$(PINS_SELFTEST_ODB) TARGET_ODB=$(PINS_SELFTEST_DIR)/swap_symmetric.odb SWAP_INPUTS=symmetric \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/swap_cell_pins.tcl
	SOURCE_ODB=$(PINS_SELFTEST_ODB) TARGET_ODB=$(PINS_SELFTEST_DIR)/swap_asymmetric.odb SWAP_INPUTS=asymmetric \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/swap_cell_pins.tcl
	@echo "pins-swap-selftest: comparing the source with the copy with swapped symmetric inputs"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py --a0 $(PINS_SELFTEST_ODB) \
	  --b0 $(PINS_SELFTEST_DIR)/swap_symmetric.odb --report $(PINS_SELFTEST_DIR)/swap_symmetric.txt \
	  > $(PINS_SELFTEST_DIR)/swap_symmetric.log 2>&1 || status=$$?; \
	cat $(PINS_SELFTEST_DIR)/swap_symmetric.log; \
	failed=$$(grep -o "^FAIL [^:]*" $(PINS_SELFTEST_DIR)/swap_symmetric.log | sed "s/^FAIL //" | paste -sd, -); \
	if [ $$status -eq 0 ] && [ -z "$$failed" ] && \
	  grep -q "^PASS pin connections: .* 2 pins on 1 cell swapped on symmetric inputs$$" $(PINS_SELFTEST_DIR)/swap_symmetric.log; then \
	  echo "pins-swap-selftest: PASS, the comparison accepted two swapped symmetric inputs and reported them"; \
	else \
	  echo "pins-swap-selftest: FAIL, expected every item to pass with 2 pins on 1 cell swapped on symmetric inputs, got: $${failed:-no failure}"; exit 1; \
	fi
	@echo "pins-swap-selftest: comparing the source with the copy with swapped asymmetric inputs"; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/compare_pins.py --a0 $(PINS_SELFTEST_ODB) \
	  --b0 $(PINS_SELFTEST_DIR)/swap_asymmetric.odb --report $(PINS_SELFTEST_DIR)/swap_asymmetric.txt \
	  > $(PINS_SELFTEST_DIR)/swap_asymmetric.log 2>&1 || status=$$?; \
	cat $(PINS_SELFTEST_DIR)/swap_asymmetric.log; \
	failed=$$(grep -o "^FAIL [^:]*" $(PINS_SELFTEST_DIR)/swap_asymmetric.log | sed "s/^FAIL //" | paste -sd, -); \
	if [ $$status -ne 0 ] && [ "$$failed" = "pin connections" ]; then \
	  echo "pins-swap-selftest: PASS, the comparison rejected two swapped asymmetric inputs and nothing else"; \
	else \
	  echo "pins-swap-selftest: FAIL, expected the pin connections alone to fail, got: $${failed:-no failure}"; exit 1; \
	fi

# Views of each outline for the chip team, from its final database, in $(BUILD)/views/<variant>
VIEWS_VARIANTS ?= a0 b0
VIEWS_MODES = func shift
VIEWS_DIR = $(abspath $(BUILD))/views/$(VARIANT)
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/tq_top_func.sdc \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl

.PHONY: views views-variant

views:
	@failed=""; \
	for variant in $(VIEWS_VARIANTS); do \
	  $(MAKE) --no-print-directory views-variant VARIANT=$$variant || failed="$$failed $$variant"; \
	done; \
	if [ -n "$$failed" ]; then echo "make views: FAIL for$$failed"; exit 1; fi; \
	echo "make views: written for $(VIEWS_VARIANTS)"

# Each mode's SDC is its constraints file with tq.sdc inlined, read as after the clock tree. Each Liberty
# model is written in a session with its own corner alone (scripts/write_views.tcl), and the first
# session also writes the LEF abstract and the netlist.
views-variant:
	@test -f $(FINAL) || { echo "views: $(VARIANT) has no final database $(FINAL)"; exit 1; }
	@test -f $(RESULTS)/6_final.gds || { echo "views: $(VARIANT) has no final GDS $(RESULTS)/6_final.gds"; exit 1; }
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/tq_top.gds
	for mode in $(VIEWS_MODES); do \
	  sed -e '1a set ::clock_tree_built 1' -e '/^source .*tq\.sdc\]$$/{r constraints/tq.sdc' -e 'd;}' \
	    constraints/$$mode.sdc > $(VIEWS_DIR)/tq_top_$$mode.sdc; \
	done
	VIEWS_CORNER=ss VIEWS_LAYOUT=1 $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_ss
	VIEWS_CORNER=ff VIEWS_LAYOUT=0 $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_ff
	scripts/spef_log_check.sh $(LOGS)/views_ss.log $(LOGS)/views_ff.log
	@missing=""; \
	for file in tq_top.gds tq_top.lef tq_top.v tq_top_ss.lib tq_top_ff.lib tq_top_ss.spef tq_top_ff.spef \
	  $(foreach mode,$(VIEWS_MODES),tq_top_$(mode).sdc); do \
	  test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "views: $(VARIANT) is missing$$missing"; exit 1; fi; \
	ls -l $(VIEWS_DIR)

signoff-ci:
	@mkdir -p $(BUILD)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci

# CI places a variant of its own without timing-driven placement, which takes most of an hour at this size.
# The gates, the early sign-off and the floorplan check then judge the same netlist, floorplan and constraints.
CI_VARIANT ?= ci

# The sign-off checks on the RTL run beside synthesis and placement, which use one core for most of their time.
test:
	$(MAKE) -j2 test-rtl test-layout

test-rtl: signoff-ci reset-sim reset-sim-selftest bench-lanes4

test-layout:
	$(MAKE) -j1 place VARIANT=$(CI_VARIANT) GPL_TIMING_DRIVEN=0
	$(MAKE) -j1 early VARIANT=$(CI_VARIANT)
	$(MAKE) -j1 check-selftest VARIANT=$(CI_VARIANT)
	$(MAKE) -j1 check VARIANT=$(CI_VARIANT)
	$(MAKE) -j1 scan-sim VARIANT=$(CI_VARIANT)

# Rebuild A0 to GDS, then run the sign-off command and the project's own scripts on it. Every step runs,
# and the target fails if any of them failed.
# Release run: A0 and B0 from a clean checkout, each to its final database and sign-off, then the pin
# comparison, the RTL checks and the views. Every stage restarts from its saved database, so a run cut
# by the end of a session goes on where it stopped. SIGNOFF_ARGS = --record writes runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-variant VARIANT=a0 SIGNOFF_CONFIG=signoff/tq.toml || failed="$$failed a0"; \
	{ $(MAKE) --no-print-directory b0-outline && \
	  $(MAKE) --no-print-directory signoff-variant VARIANT=b0 SIGNOFF_CONFIG=signoff/tq_b0.toml; } || failed="$$failed b0"; \
	$(MAKE) --no-print-directory pins || failed="$$failed pins"; \
	$(MAKE) --no-print-directory pins-selftest PINS_SELFTEST_ODB=$(PINS_A0_ODB) || failed="$$failed pins-selftest"; \
	$(MAKE) --no-print-directory reset-sim || failed="$$failed reset-sim"; \
	$(MAKE) --no-print-directory reset-sim-selftest || failed="$$failed reset-sim-selftest"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# One outline: its final database, the sign-off command and the project's own checks on it
signoff-variant:
	@failed=""; \
	$(MAKE) --no-print-directory finish || failed="$$failed finish"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-$(VARIANT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check CHECK_ODB=$(FINAL) CHECK_STAGE=final || failed="$$failed check"; \
	$(MAKE) --no-print-directory check-selftest || failed="$$failed check-selftest"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory scan-sim-selftest SCAN_ODB=$(FINAL) || failed="$$failed scan-sim-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff: $(VARIANT) failed in$$failed"; exit 1; fi; \
	echo "make signoff: $(VARIANT) passed every step"

PICTURE_ODB ?= $(PLACED)
PICTURE_NAME ?= placed
PICTURE_ROUTED ?= 0
PICTURE_HEATMAP ?=

picture: $(PICTURE_ODB)
	PICTURE_ROUTED=$(PICTURE_ROUTED) PICTURE_HEATMAP="$(PICTURE_HEATMAP)" SOURCE_ODB=$(PICTURE_ODB) IMAGE=$(BUILD)/$(VARIANT)_$(PICTURE_NAME).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl

# The testbench runs of design.json on a copy of the RTL at four lanes, which sign-off does not build
bench-lanes4:
	LANES=4 WORK=$(BUILD)/bench_lanes4 scripts/bench_lanes.sh

# Four-state reset check on the RTL file list of design.json
reset-sim:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset_sim -s reset_x_tb tb/reset_x_tb.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') rtl/models/*.v
	vvp -n $(BUILD)/reset_sim

# Run the same bench on a copy whose res_ready has no reset, which must fail on res_ready.
reset-sim-selftest:
	@rm -rf $(BUILD)/reset_sim_bad && mkdir -p $(BUILD)/reset_sim_bad/rtl/models
	cp rtl/*.v $(BUILD)/reset_sim_bad/rtl/
	cp rtl/models/*.v $(BUILD)/reset_sim_bad/rtl/models/
	sed -i "s/^\( *\)res_ready <= 1'b0;/\1res_ready <= res_ready;/" $(BUILD)/reset_sim_bad/rtl/tq_ingress.v
	@if cmp -s rtl/tq_ingress.v $(BUILD)/reset_sim_bad/rtl/tq_ingress.v; then \
	  echo "reset-sim-selftest: FAIL, the res_ready reset was not found in tq_ingress.v"; exit 1; \
	fi
	diff rtl/tq_ingress.v $(BUILD)/reset_sim_bad/rtl/tq_ingress.v || true
	iverilog -g2012 -o $(BUILD)/reset_sim_bad/reset_sim -s reset_x_tb tb/reset_x_tb.v \
	  $$(python3 -c 'import json; print(" ".join("$(BUILD)/reset_sim_bad/" + f for f in json.load(open("design.json"))["files"]))') \
	  $(BUILD)/reset_sim_bad/rtl/models/*.v
	@status=0; \
	vvp -n $(BUILD)/reset_sim_bad/reset_sim > $(BUILD)/reset_sim_bad/sim.log 2>&1 || status=$$?; \
	cat $(BUILD)/reset_sim_bad/sim.log; \
	if [ $$status -ne 0 ] && grep -q "^RESET-X FAIL res_ready " $(BUILD)/reset_sim_bad/sim.log; then \
	  echo "reset-sim-selftest: PASS, the bench rejected the missing res_ready reset"; \
	else \
	  echo "reset-sim-selftest: FAIL, the bench did not reject the missing res_ready reset"; exit 1; \
	fi

# Scan shift simulation of the netlist of a stitched database, by default the placed one
SCAN_ODB ?= $(PLACED)
SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v
NETLIST ?= $(SCAN_NETLIST)
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt
SCAN_BROKEN_CHAIN ?= 5

$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	SOURCE_ODB=$(SCAN_ODB) TARGET_NETLIST=$@ $(OPENROAD) -no_splash -exit -threads 1 scripts/write_netlist.tcl

scan-sim: $(NETLIST)
	NETLIST=$(NETLIST) CHAINS=$(SCAN_CHAIN_LIST) WORK=$(SCAN_DIR)/sim FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

# Swap the SI nets of two neighbouring flops of one chain in a copy of the netlist. The simulation must then
# fail on that chain and pass on every other.
scan-sim-selftest: $(NETLIST)
	python3 scripts/scan_break.py --netlist $(NETLIST) --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_DIR)/broken.v
	@status=0; \
	NETLIST=$(SCAN_DIR)/broken.v CHAINS=$(SCAN_CHAIN_LIST) WORK=$(SCAN_DIR)/selftest FLOW_HOME=$(FLOW_HOME) \
	  scripts/scan_shift.sh > $(SCAN_DIR)/selftest.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/selftest.log; \
	chains=$$(awk 'NF >= 2' $(SCAN_CHAIN_LIST) | wc -l); \
	failed=$$(grep -c "^FAIL chain" $(SCAN_DIR)/selftest.log); \
	passed=$$(grep -c "^PASS chain" $(SCAN_DIR)/selftest.log); \
	if [ $$status -ne 0 ] && [ $$failed -eq 1 ] && [ $$passed -eq $$((chains - 1)) ] && \
	  grep -q "^FAIL chain $(SCAN_BROKEN_CHAIN):" $(SCAN_DIR)/selftest.log; then \
	  echo "scan-sim-selftest: PASS, the simulation failed on chain $(SCAN_BROKEN_CHAIN) alone"; \
	else \
	  echo "scan-sim-selftest: FAIL, $$failed chains failed and $$passed passed, expected chain $(SCAN_BROKEN_CHAIN) alone to fail"; exit 1; \
	fi

# Any step of the stock flow, for example make flow-do-2_4_floorplan_pdn
flow-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK_HOME)/*/asap7/tq/$(VARIANT) $(BUILD)/signoff-early $(BUILD)/signoff-ci $(BUILD)/selftest
