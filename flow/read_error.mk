# read-error ECO
# The patches in eco/read_error/ are laid over a copy of the release 1.0 sources in
# build/read_error, which eco/read_error/design.json describes. The copy is synthesized with the
# flow's settings and the updated kit's banned masters as dont-use.
READ_ERROR_WORK := $(CURDIR)/build/read_error
READ_ERROR_SYNTH := $(READ_ERROR_WORK)/synth
READ_ERROR_RESULTS := $(READ_ERROR_WORK)/results
READ_ERROR_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("eco/read_error/design.json"))["files"]))')
READ_ERROR_SOURCES = $(RTL) $(wildcard tb/* model/*.py) $(shell find eco/read_error tests/cases -type f | sort)
READ_ERROR_DONT_USE = $(DONT_USE) $(shell cat $(KIT_UPDATE)/banned_masters.txt)

ORFS_READ_ERROR_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(READ_ERROR_SYNTH) RESULTS_DIR=$(READ_ERROR_SYNTH)/results LOG_DIR=$(READ_ERROR_SYNTH)/logs \
	REPORTS_DIR=$(READ_ERROR_SYNTH)/reports OBJECTS_DIR=$(READ_ERROR_SYNTH)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(READ_ERROR_DONT_USE)' \
	VERILOG_FILES='$(addprefix $(CURDIR)/,$(READ_ERROR_RTL))'

.PHONY: read-error-copy read-error-synth
$(STAMPS)/read_error_copy.sha: FORCE
	@flow/scripts/stamp.sh $@ $(READ_ERROR_SOURCES) flow/scripts/read_error_copy.sh

$(STAMPS)/read_error_copy.done: $(STAMPS)/read_error_copy.sha $(if $(wildcard $(READ_ERROR_WORK)/rtl/ring_fetcher.v),,FORCE)
	flow/scripts/read_error_copy.sh $(READ_ERROR_WORK)
	@touch $@

read-error-copy: $(STAMPS)/read_error_copy.done

# Synthesis hashes the RTL alone, so that bench, model and case changes do not reach the layout.
$(STAMPS)/read_error_synth.sha: FORCE
	@flow/scripts/stamp.sh $@ $(RTL) $(wildcard eco/read_error/rtl/*.v) flow/scripts/read_error_copy.sh \
	  flow/config.mk flow/synth.mk flow/scripts/kit_update.py

# The updated kit is made first, since the recipe reads its banned masters as it starts.
$(KIT_UPDATE)/banned_masters.txt $(KIT_UPDATE)/rcx_patterns.rules:
	@$(MAKE) --no-print-directory kit-update

$(STAMPS)/read_error_synth.done: $(STAMPS)/read_error_synth.sha $(if $(wildcard $(READ_ERROR_SYNTH)/results/1_2_yosys.v),,FORCE) \
	  | $(STAMPS)/read_error_copy.done $(KIT_UPDATE)/banned_masters.txt
	$(ORFS_READ_ERROR_SYNTH) do-yosys-canonicalize do-yosys
	@grep -E 'Chip area|cells$$' $(READ_ERROR_SYNTH)/reports/synth_stat.txt | tail -2
	@touch $@

read-error-synth: $(STAMPS)/read_error_synth.done

# the ECO's own logic (eco/read_error/eco_logic.v), mapped with the same settings
READ_ERROR_LOGIC := $(READ_ERROR_WORK)/logic
ORFS_READ_ERROR_LOGIC = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=eco_read_error \
	WORK_HOME=$(READ_ERROR_LOGIC) RESULTS_DIR=$(READ_ERROR_LOGIC)/results LOG_DIR=$(READ_ERROR_LOGIC)/logs \
	REPORTS_DIR=$(READ_ERROR_LOGIC)/reports OBJECTS_DIR=$(READ_ERROR_LOGIC)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(READ_ERROR_DONT_USE)' \
	VERILOG_FILES=$(CURDIR)/eco/read_error/eco_logic.v

.PHONY: read-error-logic
$(STAMPS)/read_error_logic.sha: FORCE
	@flow/scripts/stamp.sh $@ eco/read_error/eco_logic.v flow/config.mk flow/synth.mk flow/scripts/kit_update.py

$(STAMPS)/read_error_logic.done: $(STAMPS)/read_error_logic.sha $(if $(wildcard $(READ_ERROR_LOGIC)/results/1_2_yosys.v),,FORCE) \
	  | $(KIT_UPDATE)/banned_masters.txt
	$(ORFS_READ_ERROR_LOGIC) do-yosys-canonicalize do-yosys
	@grep -E 'Chip area|cells$$' $(READ_ERROR_LOGIC)/reports/synth_stat.txt | tail -2
	@touch $@

read-error-logic: $(STAMPS)/read_error_logic.done

# the ECO on the kit-updated database, a stage at a time, each writing its database
ORFS_READ_ERROR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(READ_ERROR_WORK) RESULTS_DIR=$(READ_ERROR_RESULTS) LOG_DIR=$(READ_ERROR_WORK)/logs \
	REPORTS_DIR=$(READ_ERROR_WORK)/reports OBJECTS_DIR=$(READ_ERROR_WORK)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	KIT_BANNED=$(KIT_UPDATE)/banned_masters.txt KIT_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	KIT_SET_RC=$(KIT_UPDATE)/setRC.tcl READ_ERROR_PATCH=$(READ_ERROR_WORK)/patch.tcl

.PHONY: read-error-netlist read-error-eco
$(STAMPS)/read_error_netlist.sha: $(STAMPS)/kit_eco.sha $(STAMPS)/read_error_synth.sha $(STAMPS)/read_error_logic.sha FORCE
	@flow/scripts/stamp.sh $@ $^ flow/scripts/read_error_patch.py flow/scripts/read_error_netlist.tcl

$(STAMPS)/read_error_netlist.done: $(STAMPS)/read_error_netlist.sha $(STAMPS)/kit_eco.done $(STAMPS)/read_error_synth.done \
	  $(STAMPS)/read_error_logic.done $(if $(wildcard $(READ_ERROR_RESULTS)/8_1_netlist.odb),,FORCE)
	rm -rf $(READ_ERROR_RESULTS) $(READ_ERROR_WORK)/logs $(READ_ERROR_WORK)/reports && mkdir -p $(READ_ERROR_RESULTS)
	cp $(KIT_ECO_RESULTS)/6_final.odb $(READ_ERROR_RESULTS)/7_start.odb
	cp $(KIT_ECO_RESULTS)/6_final.sdc $(READ_ERROR_RESULTS)/7_start.sdc
	$(PYTHON_EXE) flow/scripts/read_error_patch.py $(READ_ERROR_LOGIC)/results/1_2_yosys.v \
	  $(READ_ERROR_SYNTH)/results/1_2_yosys.v $(READ_ERROR_WORK)/patch.tcl
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/read_error_netlist.tcl RUN_LOG_NAME_STEM=8_1_netlist
	@grep -E 'FLW-11' $(READ_ERROR_WORK)/logs/8_1_netlist.log
	@touch $@

read-error-netlist: $(STAMPS)/read_error_netlist.done

# The patch is spread by the global placer, with every other cell locked, to this target density
# of each bin's free area and this overflow, and then legalized.
export READ_ERROR_SPREAD_DENSITY ?= 0.3
export READ_ERROR_SPREAD_OVERFLOW ?= 0.08
$(STAMPS)/read_error_place.sha: $(STAMPS)/read_error_netlist.sha FORCE
	@STAMP_EXTRA='$(STAMP_EXTRA) $(READ_ERROR_SPREAD_DENSITY) $(READ_ERROR_SPREAD_OVERFLOW)' \
	  flow/scripts/stamp.sh $@ $< flow/scripts/read_error_place.tcl

$(STAMPS)/read_error_place.done: $(STAMPS)/read_error_place.sha $(STAMPS)/read_error_netlist.done \
	  $(if $(wildcard $(READ_ERROR_RESULTS)/8_2_place.odb),,FORCE)
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/read_error_place.tcl RUN_LOG_NAME_STEM=8_2_place
	@grep -E 'FLW-11' $(READ_ERROR_WORK)/logs/8_2_place.log
	@touch $@

.PHONY: read-error-place
read-error-place: $(STAMPS)/read_error_place.done

# routing of the patch's nets in window sessions (flow/scripts/read_error_route.tcl): windows
# READ_ERROR_WINDOW_MARGIN gcells around each net's guides, groups by READ_ERROR_BANDS bands of
# the die, READ_ERROR_SESSIONS sessions side by side on READ_ERROR_ROUTE_THREADS threads each,
# READ_ERROR_ROUTE_ITERATIONS router steps a session, and READ_ERROR_ROUTE_ROUNDS rounds, each
# round's windows two gcells wider than the last's
export READ_ERROR_WINDOW_MARGIN ?= 4
export READ_ERROR_BANDS ?= 4
export READ_ERROR_SESSIONS ?= 1
export READ_ERROR_ROUTE_THREADS ?= 8
export READ_ERROR_ROUTE_ITERATIONS ?= 8
export READ_ERROR_ROUTE_ROUNDS ?= 5
READ_ERROR_ROUTE_SETTINGS = $(READ_ERROR_WINDOW_MARGIN) $(READ_ERROR_BANDS) $(READ_ERROR_SESSIONS) \
	$(READ_ERROR_ROUTE_THREADS) $(READ_ERROR_ROUTE_ITERATIONS) $(READ_ERROR_ROUTE_ROUNDS) $(ECO_WIRE_REACH)
$(STAMPS)/read_error_route.sha: $(STAMPS)/read_error_place.sha FORCE
	@STAMP_EXTRA='$(STAMP_EXTRA) $(READ_ERROR_ROUTE_SETTINGS)' flow/scripts/stamp.sh $@ $< \
	  flow/scripts/read_error_route.tcl flow/scripts/read_error_guides.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/eco_patch.tcl flow/scripts/route_layers.tcl

$(STAMPS)/read_error_route.done: $(STAMPS)/read_error_route.sha $(STAMPS)/read_error_place.done \
	  $(if $(wildcard $(READ_ERROR_RESULTS)/8_3_route.odb),,FORCE)
	/usr/bin/time -f 'route: elapsed %e s, peak memory %M KB' -o $(READ_ERROR_WORK)/logs/8_3_route.time \
	  $(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/read_error_route.tcl RUN_LOG_NAME_STEM=8_3_route
	@grep -E 'FLW-11|Number of violations' $(READ_ERROR_WORK)/logs/8_3_route.log | tail -4
	@cat $(READ_ERROR_WORK)/logs/8_3_route.time
	@touch $@

.PHONY: read-error-route
read-error-route: $(STAMPS)/read_error_route.done

# extraction with the updated kit's rules, repair by Vt swaps, fill, and the final views
$(STAMPS)/read_error_final.sha: $(STAMPS)/read_error_route.sha FORCE
	@flow/scripts/stamp.sh $@ $< flow/scripts/read_error_final.tcl flow/scripts/kit_eco_extract.tcl \
	  flow/scripts/vt_swap.tcl flow/scripts/gds_vias.py flow/kit.mk

$(STAMPS)/read_error_final.done: $(STAMPS)/read_error_final.sha $(STAMPS)/read_error_route.done \
	  $(if $(wildcard $(READ_ERROR_RESULTS)/6_final.gds),,FORCE)
	cp $(READ_ERROR_RESULTS)/7_start.sdc $(READ_ERROR_RESULTS)/6_start.sdc
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/kit_eco_extract.tcl RUN_LOG_NAME_STEM=8_4_extract \
	  KIT_ECO_DB=8_3_route.odb KIT_ECO_SPEF=8_3_route.spef
	/usr/bin/time -f 'repair: elapsed %e s, peak memory %M KB' -o $(READ_ERROR_WORK)/logs/8_4_final.time \
	  $(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/read_error_final.tcl RUN_LOG_NAME_STEM=8_4_final
	@grep -E 'FLW-(0965|115)' $(READ_ERROR_WORK)/logs/8_4_final.log
	cp $(READ_ERROR_RESULTS)/7_start.sdc $(READ_ERROR_RESULTS)/6_final.sdc
	$(ORFS_READ_ERROR) run RUN_SCRIPT=$(CURDIR)/flow/scripts/kit_eco_extract.tcl RUN_LOG_NAME_STEM=8_5_extract \
	  KIT_ECO_DB=6_final.odb KIT_ECO_SPEF=6_final.spef
	$(ORFS_READ_ERROR) do-gds
	$(PYTHON_EXE) flow/scripts/gds_vias.py $(READ_ERROR_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/checks/banned.py --banned $(KIT_UPDATE)/banned_masters.txt \
	  --netlist $(READ_ERROR_RESULTS)/6_final.v --gds $(READ_ERROR_RESULTS)/6_final.gds --top ring_fetcher
	@touch $@

.PHONY: read-error-final
read-error-final: $(STAMPS)/read_error_final.done
read-error-eco: $(STAMPS)/read_error_final.done

# own checks of the new level: SLVT share, scan shift through every chain at its new length, the
# four-state check of the patched RTL, floorplan and scan targets, and banned masters
SIGNOFF_READ_ERROR_OUT := $(CURDIR)/build/signoff_read_error
READ_ERROR_CHECKS := "vt-check VT_DB=$(READ_ERROR_RESULTS)/6_final.odb" \
	"scan-check SCAN_DB=$(READ_ERROR_RESULTS)/6_final.odb SCAN_SIM_NETLIST=$(READ_ERROR_RESULTS)/6_final.v SCAN_REPORT=$(READ_ERROR_WORK)/logs/8_2_place.log" \
	"xcheck RTL='$(READ_ERROR_RTL)'" \
	"check-floorplan PLACED_DB=$(READ_ERROR_RESULTS)/6_final.odb" \
	"check-banned BANNED_NETLIST=$(READ_ERROR_RESULTS)/6_final.v BANNED_GDS=$(READ_ERROR_RESULTS)/6_final.gds" \
	"check-banned-selftest BANNED_NETLIST=$(READ_ERROR_RESULTS)/6_final.v BANNED_GDS=$(READ_ERROR_RESULTS)/6_final.gds"

# continuous integration of the new level: its bench on the patched RTL, and its constraints on
# the patched synthesis
.PHONY: signoff-design-read-error early-read-error
signoff-design-read-error: read-error-copy $(KIT_UPDATE)/rcx_patterns.rules
	signoff run signoff/ring_fetcher_read_error.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) \
	  --out $(CURDIR)/build/ci/signoff_read_error

early-read-error: read-error-synth
	signoff run signoff/ring_fetcher_read_error.toml --early $(READ_ERROR_SYNTH)/results/1_2_yosys.v \
	  --out $(READ_ERROR_WORK)/signoff_early
