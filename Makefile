NUM_CORES  ?= 4
include flow/detail_route.mk
include flow/eco.mk
include flow/kit.mk
PYTHON_EXE ?= python3
export PYTHON_EXE

FLOW_WORK := $(CURDIR)/build/flow
RESULTS   := $(FLOW_WORK)/results
LOGS      := $(FLOW_WORK)/logs
REPORTS   := $(FLOW_WORK)/reports
STAMPS    := $(FLOW_WORK)/stamps

# DONT_USE_CELLS goes on the command line, because the platform overwrites the config's value.
# DFFHQx4 has no scan twin, and fractional-drive cells stay banned for the kit update.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# stage inputs
# A stage runs again when the content of its inputs or of an earlier stage's inputs changes.
# Synthesis hashes the RTL files that design.json lists, not design.json itself, whose bench
# section does not reach the layout.
RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES := $(addprefix $(CURDIR)/,$(RTL))
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS := flow/floorplan.mk flow/constraints/flow.sdc flow/constraints/func.sdc \
	flow/scripts/scan_swap.tcl flow/scripts/outline.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl \
	flow/scripts/power.tcl flow/scripts/post_power.tcl flow/scripts/reserve_m7.tcl flow/scripts/power_stacks.tcl
GLOBAL_PLACE_INPUTS := flow/place.mk flow/scripts/scan_stitch.tcl flow/scripts/scan_trace.tcl flow/scripts/connect.tcl
PLACE_INPUTS := flow/place.mk flow/scripts/place_repair_setup.tcl
CTS_INPUTS := flow/cts.mk flow/scripts/clock_setup.tcl flow/scripts/clock_gates.tcl flow/scripts/clock.tcl \
	flow/scripts/clock_memories.tcl flow/scripts/clock_leaves.tcl flow/scripts/scan_reorder.tcl
GRT_INPUTS := flow/route.mk flow/scripts/global_routed.tcl flow/scripts/route_layers.tcl
ROUTE_INPUTS := flow/detail_route.mk flow/scripts/detail_route.tcl
ECO_INPUTS := flow/eco.mk flow/scripts/eco_extract.tcl flow/scripts/eco_balance.tcl flow/scripts/eco.tcl \
	flow/scripts/eco_patch.tcl flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl flow/scripts/vt_swap.tcl \
	flow/scripts/clock_leaves.tcl
FINAL_INPUTS := flow/scripts/final_setup.tcl flow/scripts/gds_vias.py
export STAMP_EXTRA := $(DONT_USE)
export STAMP_ROOT := $(FLOW_WORK)

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	@flow/scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(FLOORPLAN_INPUTS)

$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(GLOBAL_PLACE_INPUTS)

$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(PLACE_INPUTS)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(CTS_INPUTS)

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(GRT_INPUTS)

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(ROUTE_INPUTS)

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(ECO_INPUTS)

$(STAMPS)/final.sha: $(STAMPS)/eco.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(FINAL_INPUTS)

# synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.sha $(if $(wildcard $(RESULTS)/1_2_yosys.v),,FORCE)
	$(ORFS) do-yosys-canonicalize do-yosys
	@grep -E 'Chip area|cells$$' $(REPORTS)/synth_stat.txt | tail -2
	@touch $@

# floorplan
# The constraints are read afresh, and the flip-flops become scan flip-flops on the synthesised
# database before the floorplan sizes the core from it.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(STAMPS)/synth.done $(if $(wildcard $(RESULTS)/2_floorplan.odb),,FORCE)
	cp flow/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(ORFS) do-floorplan
	@touch $@

# global placement, with the scan chains stitched once the cells have places
$(STAMPS)/global_place.done: $(STAMPS)/global_place.sha $(STAMPS)/floorplan.done $(if $(wildcard $(RESULTS)/3_3_place_gp.odb),,FORCE)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# placement with repair
# The repaired database becomes 3_place.odb, which the clock tree step reads. The hook of the
# repair after detailed placement is set here, so that global placement does not depend on it.
$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/global_place.done $(if $(wildcard $(RESULTS)/3_place.odb),,FORCE)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing \
	  PRE_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/flow/scripts/place_repair_setup.tcl
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report.tcl RUN_LOG_NAME_STEM=3_report REPORT_DB=$(RESULTS)/3_place.odb
	@touch $@

# clock tree, with setup and hold repair against the built tree
$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done $(if $(wildcard $(RESULTS)/4_cts.odb),,FORCE)
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report.tcl RUN_LOG_NAME_STEM=4_report REPORT_DB=$(RESULTS)/4_cts.odb
	@touch $@

# global routing, with repair and hold buffers in its hook
$(STAMPS)/grt.done: $(STAMPS)/grt.sha $(STAMPS)/cts.done $(if $(wildcard $(RESULTS)/5_1_grt.odb),,FORCE)
	$(ORFS) do-5_1_grt
	@grep -A9 'Layer *Resource' $(LOGS)/5_1_grt.log | tail -10
	@touch $@

# detailed routing for DROUTE_ITERATIONS iterations (flow/detail_route.mk)
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/grt.done $(if $(wildcard $(RESULTS)/5_2_route.odb),,FORCE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	@grep -E 'FLW-098|Number of violations' $(LOGS)/5_2_route.log | tail -2
	@touch $@

# port clock balance and repair on the extracted routed database, then filler cells
$(STAMPS)/eco.done: $(STAMPS)/eco.sha $(STAMPS)/route.done $(if $(wildcard $(RESULTS)/5_route.odb),,FORCE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
	  ECO_EXTRACT_STAGE=5_2_route
	@grep -E '^worst slack|^tns' $(LOGS)/5_2_eco_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_balance.tcl RUN_LOG_NAME_STEM=5_2_eco_balance
	@grep -E 'FLW-09(4[0-5]|68)' $(LOGS)/5_2_eco_balance.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract_balanced \
	  ECO_EXTRACT_STAGE=5_2_balance
	@grep -E '^worst slack|^tns' $(LOGS)/5_2_eco_extract_balanced.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	@grep -E 'FLW-09[56]|RSZ-00|Number of violations' $(LOGS)/5_2_eco.log | tail -12
	$(ORFS) do-5_route do-5_route.sdc
	@touch $@

# final database and DEF, then the GDS with the platform's layer map
# The layout technology finds its LEFs relative to the DEF's folder, so the GDS is streamed from
# the DEF where the flow wrote it.
$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/eco.done $(if $(wildcard $(RESULTS)/6_final.gds),,FORCE)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(PYTHON_EXE) flow/scripts/gds_vias.py $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report.tcl RUN_LOG_NAME_STEM=6_timing REPORT_DB=$(RESULTS)/6_final.odb
	@touch $@

# kit-update ECO, in a work folder of its own
KIT_ECO_WORK := $(CURDIR)/build/kit_eco
KIT_ECO_RESULTS := $(KIT_ECO_WORK)/results
KIT_ECO_INPUTS := flow/kit.mk flow/eco.mk flow/scripts/kit_update.py flow/scripts/kit_eco_extract.tcl \
	flow/scripts/kit_eco.tcl flow/scripts/eco_check.tcl flow/scripts/vt_swap.tcl flow/scripts/eco_patch.tcl flow/scripts/eco_route.tcl flow/scripts/gds_vias.py
ORFS_KIT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(KIT_ECO_WORK) RESULTS_DIR=$(KIT_ECO_RESULTS) LOG_DIR=$(KIT_ECO_WORK)/logs \
	REPORTS_DIR=$(KIT_ECO_WORK)/reports OBJECTS_DIR=$(KIT_ECO_WORK)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	KIT_BANNED=$(KIT_UPDATE)/banned_masters.txt KIT_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	KIT_SET_RC=$(KIT_UPDATE)/setRC.tcl

$(STAMPS)/kit_eco.sha: $(STAMPS)/final.sha FORCE
	@flow/scripts/stamp.sh $@ $< $(KIT_ECO_INPUTS)

$(STAMPS)/kit_eco.done: $(STAMPS)/kit_eco.sha $(STAMPS)/final.done $(if $(wildcard $(KIT_ECO_RESULTS)/6_final.gds),,FORCE)
	@$(MAKE) --no-print-directory kit-update
	rm -rf $(KIT_ECO_WORK) && mkdir -p $(KIT_ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(KIT_ECO_RESULTS)/6_start.odb
	cp $(RESULTS)/6_final.sdc $(KIT_ECO_RESULTS)/6_start.sdc
	$(ORFS_KIT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/kit_eco_extract.tcl RUN_LOG_NAME_STEM=7_1_kit_extract \
	  KIT_ECO_DB=6_start.odb KIT_ECO_SPEF=6_start_scaled.spef
	$(ORFS_KIT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/kit_eco.tcl RUN_LOG_NAME_STEM=7_2_kit_eco \
	  KIT_ECO_DB=6_start.odb KIT_ECO_SPEF=6_start_scaled.spef
	@grep -E 'FLW-(09(65|79|93|86)|100[235689])' $(KIT_ECO_WORK)/logs/7_2_kit_eco.log
	cp $(KIT_ECO_RESULTS)/6_start.sdc $(KIT_ECO_RESULTS)/6_final.sdc
	$(ORFS_KIT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/kit_eco_extract.tcl RUN_LOG_NAME_STEM=7_3_kit_extract \
	  KIT_ECO_DB=6_final.odb KIT_ECO_SPEF=6_final.spef
	$(ORFS_KIT) do-gds
	$(PYTHON_EXE) flow/scripts/gds_vias.py $(KIT_ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/checks/banned.py --banned $(KIT_UPDATE)/banned_masters.txt \
	  --netlist $(KIT_ECO_RESULTS)/6_final.v --gds $(KIT_ECO_RESULTS)/6_final.gds --top ring_fetcher
	@touch $@

.PHONY: kit-eco check-banned check-banned-selftest
kit-eco: $(STAMPS)/kit_eco.done

# banned masters in a netlist and a GDS (the ECO'd ones by default), and the check seen to fail
# on copies with one banned instance planted in each
BANNED_NETLIST ?= $(KIT_ECO_RESULTS)/6_final.v
BANNED_GDS ?= $(KIT_ECO_RESULTS)/6_final.gds
BANNED_CHECK = $(PYTHON_EXE) flow/checks/banned.py --banned $(KIT_UPDATE)/banned_masters.txt --top ring_fetcher
check-banned: kit-update
	@$(BANNED_CHECK) --netlist $(BANNED_NETLIST) --gds $(BANNED_GDS)

check-banned-selftest: kit-update
	@mkdir -p $(CHECKS)/banned
	@$(PYTHON_EXE) flow/checks/banned_spoil.py --banned $(KIT_UPDATE)/banned_masters.txt \
	  --netlist $(BANNED_NETLIST) --gds $(BANNED_GDS) --out $(CHECKS)/banned
	@if $(BANNED_CHECK) --netlist $(CHECKS)/banned/planted.v --gds $(BANNED_GDS) > $(CHECKS)/banned/netlist.log; then \
	  echo "FAIL check-banned passed a netlist with a banned instance"; exit 1; fi
	@grep -m 1 "netlist: 1 x" $(CHECKS)/banned/netlist.log
	@if $(BANNED_CHECK) --netlist $(BANNED_NETLIST) --gds $(CHECKS)/banned/planted.gds > $(CHECKS)/banned/gds.log; then \
	  echo "FAIL check-banned passed a GDS with a banned instance"; exit 1; fi
	@grep -m 1 "GDS: 1 x" $(CHECKS)/banned/gds.log
	@echo "check-banned failed on both planted copies, as it must"

.PHONY: synth floorplan ci-flow place cts grt route eco final
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
ci-flow: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# checks
# The constraint and floorplan checks read the globally placed database that CI builds, or
# another one named by PLACED_DB.
PLACED_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECKS := $(FLOW_WORK)/checks
GLOBAL_ONLY := $(if $(filter %3_3_place_gp.odb,$(PLACED_DB)),CHECK_GLOBAL=1)

.PHONY: check-constraints check-constraints-selftest check-floorplan check-floorplan-selftest early model
check-constraints: $(if $(filter $(RESULTS)/3_3_place_gp.odb,$(PLACED_DB)),ci-flow)
	@for mode in func shift flow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    CHECK_DB=$(PLACED_DB) CHECK_SDC=$(CURDIR)/flow/constraints/$$mode.sdc > /dev/null || true; \
	  flow/checks/verdict.sh $(LOGS)/check_constraints_$$mode.log strict || exit 1; \
	  echo "constraints $$mode: passed"; \
	done

check-floorplan: $(if $(filter $(RESULTS)/3_3_place_gp.odb,$(PLACED_DB)),ci-flow)
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(PLACED_DB) CHECK_START_DB=$(RESULTS)/2_1_floorplan.odb $(GLOBAL_ONLY) > /dev/null || true
	@grep '^CHECK' $(LOGS)/check_floorplan.log
	@flow/checks/verdict.sh $(LOGS)/check_floorplan.log > /dev/null

# The constraint check must fail on a copy of the functional constraints that names a port
# the design does not have.
check-constraints-selftest: $(if $(filter $(RESULTS)/3_3_place_gp.odb,$(PLACED_DB)),ci-flow)
	@mkdir -p $(CHECKS)
	@sed 's/get_ports disp_ready/get_ports disp_readiness/' flow/constraints/func.sdc > $(CHECKS)/func_misnamed.sdc
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/constraints.tcl RUN_LOG_NAME_STEM=check_constraints_misnamed \
	  CHECK_DB=$(PLACED_DB) CHECK_SDC=$(CHECKS)/func_misnamed.sdc > /dev/null || true
	@if flow/checks/verdict.sh $(LOGS)/check_constraints_misnamed.log strict; then \
	  echo "constraint check passed a port that does not exist"; exit 1; \
	fi
	@echo "constraint check failed on a misnamed port, as it must"

# The floorplan check must report a copy of the database with one macro turned under macros, and
# one without the M7 reservation under reservation.
check-floorplan-selftest: $(if $(filter $(RESULTS)/3_3_place_gp.odb,$(PLACED_DB)),ci-flow)
	@mkdir -p $(CHECKS)
	@for fault in rotate:macros unreserve:reservation; do \
	  finding=$${fault#*:}; fault=$${fault%:*}; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/spoil.tcl RUN_LOG_NAME_STEM=spoil_$$fault \
	    CHECK_DB=$(PLACED_DB) SPOIL=$$fault SPOILED_DB=$(CHECKS)/$$fault.odb > /dev/null || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$$fault \
	    CHECK_DB=$(CHECKS)/$$fault.odb CHECK_START_DB=$(RESULTS)/2_1_floorplan.odb $(GLOBAL_ONLY) > /dev/null || true; \
	  if ! grep "^CHECK FAIL $$finding:" $(LOGS)/check_floorplan_$$fault.log; then \
	    echo "floorplan check missed fault '$$fault'"; exit 1; \
	  fi; \
	  echo "floorplan check failed on fault '$$fault', as it must"; \
	done

early: $(if $(filter $(RESULTS)/3_3_place_gp.odb,$(PLACED_DB)),ci-flow)
	signoff run signoff/ring_fetcher.toml --early $(PLACED_DB) --out $(FLOW_WORK)/signoff_early

model:
	$(MAKE) -C model/murphi
	$(MAKE) -C eco/read_error/murphi

# layout pictures of the placed database and of the routed GDS
.PHONY: picture picture-routed picture-eco picture-read-error picture-read-error-placed
picture: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_shapes.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_SHAPES=$(REPORTS)/3_place.shapes > /dev/null
	$(PYTHON_EXE) flow/scripts/picture.py $(REPORTS)/3_place.shapes runs/placed.png

picture-routed: $(STAMPS)/final.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_shapes.tcl RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_SHAPES=$(REPORTS)/6_final.shapes > /dev/null
	$(PYTHON_EXE) flow/scripts/picture_routed.py $(RESULTS)/6_final.gds $(REPORTS)/6_final.shapes runs/routed.png

# the same picture of the block after the kit-update ECO
picture-eco: $(STAMPS)/kit_eco.done
	$(ORFS_KIT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_shapes.tcl RUN_LOG_NAME_STEM=7_picture \
	  PICTURE_DB=$(KIT_ECO_RESULTS)/6_final.odb PICTURE_SHAPES=$(KIT_ECO_WORK)/reports/6_final.shapes > /dev/null
	$(PYTHON_EXE) flow/scripts/picture_routed.py $(KIT_ECO_RESULTS)/6_final.gds $(KIT_ECO_WORK)/reports/6_final.shapes runs/routed_eco.png

# clock nets of the globally routed database by router kind, with their guide lengths per layer
.PHONY: clock-guides
clock-guides: $(STAMPS)/grt.done
	@mkdir -p $(CHECK_WORK)
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_guides.tcl RUN_LOG_NAME_STEM=clock_guides \
	  CLOCK_GUIDES_LIST=$(CHECK_WORK)/clock_nets.txt > /dev/null
	@$(PYTHON_EXE) flow/scripts/clock_guides.py $(CHECK_WORK)/clock_nets.txt $(RESULTS)/route.guide

# detailed routing of a window of a database, to time the router on a sample (run 10)
CLIP_DB ?= $(RESULTS)/5_1_grt.odb
CLIP_WINDOW ?= 150 110 190 150
CLIP_VARIANT ?= base
CLIP_ITERATIONS ?= 1
.PHONY: clip-route
clip-route:
	@mkdir -p $(FLOW_WORK)/clip/$(CLIP_VARIANT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clip_route.tcl RUN_LOG_NAME_STEM=clip_route_$(CLIP_VARIANT) \
	  CLIP_DB=$(CLIP_DB) CLIP_WINDOW='$(CLIP_WINDOW)' CLIP_VARIANT=$(CLIP_VARIANT) CLIP_ITERATIONS=$(CLIP_ITERATIONS) \
	  CLIP_OUT=$(FLOW_WORK)/clip/$(CLIP_VARIANT) > /dev/null
	@grep -E 'FLW-0950|Number of violations|DRT-0267' $(LOGS)/clip_route_$(CLIP_VARIANT).log

# static drop of a supply grid variant on a placed database (see flow/scripts/grid_trial.tcl)
GRID_DB ?= 4_cts.odb
GRID_SDC ?= 4_cts.sdc
GRID_TCL ?= $(CURDIR)/flow/scripts/power.tcl
GRID_NAME ?= current
GRID_OUT = $(FLOW_WORK)/grid/$(GRID_NAME)

.PHONY: grid-trial
grid-trial:
	@mkdir -p $(GRID_OUT)
	@for net in VDD VSS; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grid_trial.tcl RUN_LOG_NAME_STEM=grid_$(GRID_NAME)_$$net \
	    GRID_DB=$(GRID_DB) GRID_SDC=$(GRID_SDC) GRID_TCL=$(GRID_TCL) GRID_NET=$$net GRID_OUT=$(GRID_OUT) > /dev/null || exit 1; \
	  grep -E 'FLW-0990|Worstcase IR drop|Percentage drop|Total power' $(LOGS)/grid_$(GRID_NAME)_$$net.log; \
	done

# continuous integration
# Every step runs even when an earlier one failed, and build/ci/steps.txt records each result.
# The steps on the RTL need no layout, so they run beside the flow's lane, which is mostly global
# placement.
CI_FLOW_STEPS := ci-flow check-constraints check-constraints-selftest check-floorplan check-floorplan-selftest early \
	vt-check vt-check-selftest
CI_SIDE_STEPS := signoff-design xcheck xcheck-selftest signoff-design-read-error early-read-error
CI_RECORD := $(CURDIR)/build/ci/steps.txt
CI_SIGNOFF_JOBS ?= 4

.PHONY: ci ci-lane signoff-design
signoff-design:
	signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CURDIR)/build/ci/signoff

ci-lane:
	@for step in $(CI_LANE_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(CI_LANE_RECORD); \
	  else echo "FAIL $$step" >> $(CI_LANE_RECORD); fi; \
	done

ci:
	@mkdir -p $(dir $(CI_RECORD))
	@rm -f $(CI_RECORD) $(CI_RECORD).flow $(CI_RECORD).side
	@$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_FLOW_STEPS)" CI_LANE_RECORD=$(CI_RECORD).flow \
	  > $(dir $(CI_RECORD))flow.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_SIDE_STEPS)" CI_LANE_RECORD=$(CI_RECORD).side \
	  > $(dir $(CI_RECORD))side.log 2>&1; \
	wait
	@cat $(dir $(CI_RECORD))side.log $(dir $(CI_RECORD))flow.log
	@for step in $(CI_SIDE_STEPS) $(CI_FLOW_STEPS); do \
	  grep -h -x "[A-Z]* $$step" $(CI_RECORD).side $(CI_RECORD).flow >> $(CI_RECORD) || echo "FAIL $$step" >> $(CI_RECORD); \
	done
	@echo "$$(grep -c '^PASS' $(CI_RECORD)) passed, $$(grep -c '^FAIL' $(CI_RECORD)) failed"
	@! grep -q '^FAIL' $(CI_RECORD)

# own checks
# Their work goes to build/checks. Each -selftest target builds a spoiled input there and requires
# the check to report it.
CHECK_WORK := $(CURDIR)/build/checks

.PHONY: xcheck xcheck-selftest

# four-state RTL simulation in Icarus: control outputs known after reset and low in reset
xcheck:
	@flow/checks/xcheck.sh $(CHECK_WORK)/xcheck $(RTL)

# One copy of the RTL loses the reset of m_axi_rready, another the reset of one fault record's
# state, which leaves iommu_req_valid unknown after the reset ends.
xcheck-selftest:
	@for spoil in fetch_engine:m_axi_rready fault_unit:iommu_req_valid; do \
	  unit=$${spoil%:*}; output=$${spoil#*:}; work=$(CHECK_WORK)/xcheck_$$unit; mkdir -p $$work; \
	  case $$unit in \
	    fetch_engine) sed 's/m_axi_rready <= 1.b0;//' rtl/$$unit.v ;; \
	    fault_unit) sed '0,/status <= FREE;/s//status <= status;/' rtl/$$unit.v ;; \
	  esac > $$work/$$unit.v; \
	  if cmp -s rtl/$$unit.v $$work/$$unit.v; then echo "FAIL xcheck self-test: no reset removed in $$unit"; exit 1; fi; \
	  files=$$(echo $(RTL) | sed "s#rtl/$$unit.v#$$work/$$unit.v#"); \
	  if flow/checks/xcheck.sh $$work $$files > $$work/result.txt; then \
	    echo "FAIL xcheck passed $$unit without a reset"; exit 1; \
	  fi; \
	  grep -m 1 "^XCHECK FAIL $$output is " $$work/result.txt || { echo "FAIL xcheck missed $$output in $$unit"; exit 1; }; \
	  echo "xcheck failed on $$unit without a reset, as it must"; \
	done

.PHONY: vt-check vt-check-selftest

# SLVT share of the synthesised netlist and of the latest database in the results
VT_DB ?= $(lastword $(sort $(wildcard $(RESULTS)/*.odb)))
VT_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/vt.tcl LOG_DIR=$(CHECK_WORK)/logs

vt-check:
	@test -n "$(VT_DB)" || { echo "VT FAIL no database in $(RESULTS)"; exit 1; }
	@status=0; for input in $(RESULTS)/1_2_yosys.v $(VT_DB); do \
	  log=$(CHECK_WORK)/logs/vt_$$(basename $$input).log; rm -f $$log; \
	  $(VT_RUN) RUN_LOG_NAME_STEM=vt_$$(basename $$input) VT_INPUT=$$input > /dev/null 2>&1; \
	  grep '^VT ' $$log || echo "VT FAIL $$input: the count did not run"; \
	  grep -q '^VT PASS' $$log || status=1; \
	done; exit $$status

# A copy of the netlist with enough cells renamed to SLVT to reach 33% must fail.
vt-check-selftest:
	@mkdir -p $(CHECK_WORK)/logs
	@awk 'NR == FNR { if ($$1 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/) { cells++; if ($$1 ~ /_SL$$/) slvt++ } next } \
	  FNR == 1 { more = int(0.33 * cells) + 1 - slvt } \
	  more > 0 && $$1 ~ /_ASAP7_75t_(R|L)$$/ { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL "); more-- } { print }' \
	  $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v > $(CHECK_WORK)/slvt_33.v \
	  || { echo "FAIL vt-check self-test: no netlist to spoil"; exit 1; }
	@rm -f $(CHECK_WORK)/logs/vt_selftest.log
	@$(VT_RUN) RUN_LOG_NAME_STEM=vt_selftest VT_INPUT=$(CHECK_WORK)/slvt_33.v > /dev/null 2>&1; \
	  grep '^VT ' $(CHECK_WORK)/logs/vt_selftest.log; \
	  grep -q '^VT FAIL slvt_33.v: SLVT 33' $(CHECK_WORK)/logs/vt_selftest.log || { echo "FAIL vt-check passed a netlist at 33% SLVT"; exit 1; }; \
	  echo "vt-check failed on a netlist at 33% SLVT, as it must"

.PHONY: scan-check scan-check-selftest scan-netlist

# scan shift simulation of the stitched database, every chain flushed with its length from the
# stitch report and its polarity from a trace of the database
# SCAN_SIM_NETLIST names another netlist of that database to simulate, such as the final one.
SCAN_DB ?= $(RESULTS)/3_3_place_gp.odb
SCAN_REPORT ?= $(LOGS)/3_1_place_gp_skip_io.log
SCAN_WORK := $(CHECK_WORK)/scan
SCAN_SIM_NETLIST ?= $(SCAN_WORK)/netlist.v

scan-netlist:
	@test -f $(SCAN_DB) && test -f $(SCAN_REPORT) || { echo "SCAN FAIL $(SCAN_DB) or $(SCAN_REPORT) is missing"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@rm -f $(CHECK_WORK)/logs/scan_netlist.log
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/scan_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist LOG_DIR=$(CHECK_WORK)/logs \
	  SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_CHAINS=$(SCAN_WORK)/chains.txt \
	  SCAN_NETLIST=$(SCAN_WORK)/netlist.v > /dev/null 2>&1; \
	  grep '^SCAN FAIL' $(CHECK_WORK)/logs/scan_netlist.log; \
	  grep -q '^SCAN TRACED' $(CHECK_WORK)/logs/scan_netlist.log || { echo "SCAN FAIL the chains could not be traced"; exit 1; }

scan-check: scan-netlist
	@flow/checks/scan_sim.sh $(SCAN_WORK) $(SCAN_SIM_NETLIST) $(SCAN_WORK)/chains.txt

# A netlist in which one scan flip-flop shifts from the scan input of the one before it must fail.
scan-check-selftest: scan-netlist
	@mkdir -p $(CHECK_WORK)/scan_spoiled
	@rm -f $(CHECK_WORK)/logs/scan_spoil.log
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/scan_spoil.tcl RUN_LOG_NAME_STEM=scan_spoil LOG_DIR=$(CHECK_WORK)/logs \
	  SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(CHECK_WORK)/scan_spoiled/netlist.v > /dev/null 2>&1; \
	  grep '^SCAN SPOILED' $(CHECK_WORK)/logs/scan_spoil.log || { echo "FAIL scan-check self-test: no chain was broken"; exit 1; }
	@if flow/checks/scan_sim.sh $(CHECK_WORK)/scan_spoiled $(CHECK_WORK)/scan_spoiled/netlist.v $(SCAN_WORK)/chains.txt \
	    > $(CHECK_WORK)/scan_spoiled/result.txt; then \
	  echo "FAIL scan-check passed a broken chain"; exit 1; \
	fi; \
	grep -m 1 '^SCAN FAIL chain' $(CHECK_WORK)/scan_spoiled/result.txt || { echo "FAIL scan-check missed the broken chain"; exit 1; }; \
	echo "scan-check failed on a broken chain, as it must"

# full sign-off, every step run even after a failure
# The original block's sign-off run goes beside the kit-update ECO and the ECO'd block's sign-off
# run, each on SIGNOFF_JOBS threads. Two sign-off runs side by side fit the machine's 47 GB, but
# with the own checks and views beside them as well it ran out.
SIGNOFF_OUT := $(CURDIR)/build/signoff_full
SIGNOFF_RECORD := $(FLOW_WORK)/signoff_steps.txt
SIGNOFF_JOBS ?= 6
FINAL_CHECKS := xcheck \
	"vt-check VT_DB=$(RESULTS)/6_final.odb" \
	"scan-check SCAN_DB=$(RESULTS)/6_final.odb SCAN_SIM_NETLIST=$(RESULTS)/6_final.v" \
	"check-floorplan PLACED_DB=$(RESULTS)/6_final.odb"
# the ECO'd block: the same checks of its database and netlist (the four-state check reads the
# RTL, which the ECO does not change), and the banned-master check with its self-test
SIGNOFF_ECO_OUT := $(CURDIR)/build/signoff_eco
ECO_CHECKS := "vt-check VT_DB=$(KIT_ECO_RESULTS)/6_final.odb" \
	"scan-check SCAN_DB=$(KIT_ECO_RESULTS)/6_final.odb SCAN_SIM_NETLIST=$(KIT_ECO_RESULTS)/6_final.v" \
	"check-floorplan PLACED_DB=$(KIT_ECO_RESULTS)/6_final.odb" \
	check-banned check-banned-selftest

.PHONY: signoff clean-flow
clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS) $(FLOW_WORK)/objects $(KIT_ECO_WORK) $(READ_ERROR_WORK)

signoff:
	@$(MAKE) --no-print-directory clean-flow
	@rm -f $(SIGNOFF_RECORD)
	@if $(MAKE) --no-print-directory final; then echo "PASS flow" >> $(SIGNOFF_RECORD); \
	  else echo "FAIL flow" >> $(SIGNOFF_RECORD); fi
	@{ if signoff run signoff/ring_fetcher.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	    then echo "PASS signoff" >> $(SIGNOFF_RECORD); else echo "FAIL signoff" >> $(SIGNOFF_RECORD); fi; } & \
	  { if $(MAKE) --no-print-directory kit-eco > $(KIT_ECO_WORK).log 2>&1; \
	    then echo "PASS kit-eco" >> $(SIGNOFF_RECORD); else echo "FAIL kit-eco" >> $(SIGNOFF_RECORD); fi; \
	    if signoff run signoff/ring_fetcher_eco.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) > $(SIGNOFF_ECO_OUT).log 2>&1; \
	    then echo "PASS signoff-eco" >> $(SIGNOFF_RECORD); else echo "FAIL signoff-eco" >> $(SIGNOFF_RECORD); fi; } & \
	  wait
	@tail -n 3 $(SIGNOFF_OUT).log $(SIGNOFF_ECO_OUT).log
	@for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS $${check%% *}" >> $(SIGNOFF_RECORD); \
	  else echo "FAIL $${check%% *}" >> $(SIGNOFF_RECORD); fi; \
	done
	@for check in $(ECO_CHECKS); do \
	  echo "== eco: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS eco $${check%% *}" >> $(SIGNOFF_RECORD); \
	  else echo "FAIL eco $${check%% *}" >> $(SIGNOFF_RECORD); fi; \
	done
	@for view in views-original views-eco; do \
	  if $(MAKE) --no-print-directory $$view; then echo "PASS $$view" >> $(SIGNOFF_RECORD); \
	  else echo "FAIL $$view" >> $(SIGNOFF_RECORD); fi; \
	done
	@cat $(SIGNOFF_RECORD)
	@! grep -q '^FAIL' $(SIGNOFF_RECORD)

# hand-off views of both levels: GDS, abstract LEF, netlist, SPEF, Liberty at each corner and the
# constraints of both modes, for the signed-off block in build/views/original and for the
# kit-update ECO in build/views/eco, whose SPEF and Liberty come from the updated kit's rules
VIEWS := $(CURDIR)/build/views
VIEW_RUN = $(ORFS) run VIEW_DB=$(2)/6_final.odb VIEW_DIR=$(VIEWS)/$(1) VIEW_RCX=$(3)

# $(1) level, $(2) results folder, $(3) extraction rules
define views_of
@mkdir -p $(VIEWS)/$(1)
$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_layout.tcl RUN_LOG_NAME_STEM=7_views_$(1)_layout > /dev/null
@for corner in slow typical fast; do \
  $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_$$corner VIEW_CORNER=$$corner > /dev/null || exit 1; \
done
cp $(2)/6_final.gds $(VIEWS)/$(1)/ring_fetcher.gds
cp flow/constraints/func.sdc flow/constraints/shift.sdc $(VIEWS)/$(1)/
@for view in gds lef v spef; do test -s $(VIEWS)/$(1)/ring_fetcher.$$view || { echo "VIEWS FAIL $(1)/ring_fetcher.$$view is missing"; exit 1; }; done
@for corner in slow typical fast; do test -s $(VIEWS)/$(1)/ring_fetcher_$$corner.lib || { echo "VIEWS FAIL $(1)/ring_fetcher_$$corner.lib is missing"; exit 1; }; done
@ls $(VIEWS)/$(1)
endef

# timing of a patch of SWAP_TRIAL_CELLS Vt swaps on the routed database (flow/scripts/swap_trial.tcl);
# the flow's results are not changed
SWAP_TRIAL_CELLS ?= 3000
.PHONY: swap-trial
swap-trial: $(STAMPS)/route.done
	/usr/bin/time -f 'swap trial: elapsed %e s, peak memory %M KB' -o $(LOGS)/8_swap_trial.time \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/swap_trial.tcl RUN_LOG_NAME_STEM=8_swap_trial SWAP_TRIAL_CELLS=$(SWAP_TRIAL_CELLS) > /dev/null
	@grep -E 'FLW-(0965|102[01])' $(LOGS)/8_swap_trial.log
	@cat $(LOGS)/8_swap_trial.time

.PHONY: views views-original views-eco views-read-error
views: views-original views-eco
views-original: $(STAMPS)/final.done
	$(call views_of,original,$(RESULTS),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)
views-eco: $(STAMPS)/kit_eco.done
	$(call views_of,eco,$(KIT_ECO_RESULTS),$(KIT_UPDATE)/rcx_patterns.rules)
	cp $(KIT_ECO_WORK)/logs/7_2_kit_eco.log flow/scripts/kit_eco.tcl $(VIEWS)/eco/

include flow/read_error.mk

views-read-error: $(STAMPS)/read_error_final.done
	$(call views_of,read_error,$(READ_ERROR_RESULTS),$(KIT_UPDATE)/rcx_patterns.rules)
	cp $(READ_ERROR_WORK)/logs/8_*.log $(READ_ERROR_WORK)/logs/8_*.time $(VIEWS)/read_error/

# the same picture of release 1.1, with the ECO's new cells in magenta
picture-read-error: $(STAMPS)/read_error_final.done
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_shapes.tcl RUN_LOG_NAME_STEM=8_picture \
	  PICTURE_DB=$(READ_ERROR_RESULTS)/6_final.odb PICTURE_SHAPES=$(READ_ERROR_WORK)/reports/6_final.shapes \
	  PICTURE_NEW=$(READ_ERROR_RESULTS)/8_2_place.cells > /dev/null
	$(PYTHON_EXE) flow/scripts/picture_routed.py $(READ_ERROR_RESULTS)/6_final.gds $(READ_ERROR_WORK)/reports/6_final.shapes \
	  runs/routed_read_error.png

# the placed patch of release 1.1, new cells in magenta, while its routing is open
picture-read-error-placed: $(STAMPS)/read_error_place.done
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_shapes.tcl RUN_LOG_NAME_STEM=8_picture_placed \
	  PICTURE_DB=$(READ_ERROR_RESULTS)/8_2_place.odb PICTURE_SHAPES=$(READ_ERROR_WORK)/reports/8_2_place.shapes \
	  PICTURE_NEW=$(READ_ERROR_RESULTS)/8_2_place.cells > /dev/null
	$(PYTHON_EXE) flow/scripts/picture.py $(READ_ERROR_WORK)/reports/8_2_place.shapes runs/placed_read_error.png
