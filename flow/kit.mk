# kit update
# The updated kit is derived from the installed platform into the build folder, then checked
# there against the installed files.
KIT_UPDATE := $(CURDIR)/build/kit_update
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_SCRIPT := python3 $(CURDIR)/flow/scripts/kit_update.py
KIT_FILES := banned_masters.txt banned_summary.txt setRC.tcl rcx_patterns.rules

.PHONY: kit-update kit-update-selftest
kit-update:
	@$(KIT_SCRIPT) write --platform $(KIT_PLATFORM) --out $(KIT_UPDATE)

# spoiled copies
KIT_SPOILED := $(KIT_UPDATE)/selftest
KIT_RULES_M3 = awk '/^Metal /{metal = $$2; family = $$3} \
  metal == 3 && family != "RESOVER" && /^[0-9]/ && NF == 4 && $$2 > 0 && !done {$$2 = sprintf("%.10g", $$2 * 12 / 11); done = 1} {print}'
KIT_RULES_M1 = awk '/^Metal /{metal = $$2; family = $$3} \
  metal == 1 && family != "RESOVER" && /^[0-9]/ && NF == 4 && $$3 > 0 && !done {$$3 = sprintf("%.10g", $$3 * 1.1); done = 1} {print}'
KIT_RULES_ROW = awk '/^Metal /{metal = $$2; family = $$3} \
  metal == 3 && family != "RESOVER" && /^[0-9]/ && NF == 4 && !done {$$0 = $$1 " " $$2 " " $$3; done = 1} {print}'
KIT_RC_M3 = awk '$$3 == "M3" {for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) = sprintf("%.10g", $$(i + 1) * 12 / 11)} {print}'
KIT_RC_M1 = awk '$$3 == "M1" {for (i = 1; i < NF; i++) if ($$i == "-resistance") $$(i + 1) = sprintf("%.10g", $$(i + 1) * 1.1)} {print}'
KIT_BANNED_UNKNOWN = sed '$$a NOR2xp33_ASAP7_75t_SLVT'
KIT_BANNED_DROPPED = sed 1d

# $(1) fault, $(2) spoiling command, $(3) file it spoils, $(4) finding the check must print
define kit_spoiled
@rm -rf $(KIT_SPOILED)/$(1) && mkdir -p $(KIT_SPOILED)/$(1)
@cd $(KIT_UPDATE) && cp $(KIT_FILES) $(KIT_SPOILED)/$(1)/
@$(2) $(KIT_UPDATE)/$(3) > $(KIT_SPOILED)/$(1)/$(3)
@if $(KIT_SCRIPT) check --platform $(KIT_PLATFORM) --out $(KIT_SPOILED)/$(1) > $(KIT_SPOILED)/$(1).log; then \
  echo "FAIL kit-update check passed $(1)"; exit 1; \
fi
@grep -m 1 "^KIT FAIL .*$(4)" $(KIT_SPOILED)/$(1).log || { echo "FAIL kit-update check missed $(1)"; exit 1; }
@echo "kit-update check failed on $(1), as it must"
endef

kit-update-selftest: kit-update
	$(call kit_spoiled,rules_m3,$(KIT_RULES_M3),rcx_patterns.rules,rules line [0-9]* .Metal 3 .* not 110% of it)
	$(call kit_spoiled,rules_m1,$(KIT_RULES_M1),rcx_patterns.rules,rules line [0-9]* .Metal 1 [A-Z]*. changed)
	$(call kit_spoiled,rules_row,$(KIT_RULES_ROW),rcx_patterns.rules,rules line [0-9]* is not understood)
	$(call kit_spoiled,rc_m3,$(KIT_RC_M3),setRC.tcl,RC line 5: capacitance .* not 110% of it)
	$(call kit_spoiled,rc_m1,$(KIT_RC_M1),setRC.tcl,RC line 3: -resistance 7.04175E-02 became)
	$(call kit_spoiled,banned_unknown,$(KIT_BANNED_UNKNOWN),banned_masters.txt,NOR2xp33_ASAP7_75t_SLVT is not in the kit)
	$(call kit_spoiled,banned_dropped,$(KIT_BANNED_DROPPED),banned_masters.txt,is missing from the banned list)

# kit-update ECO (flow/scripts/kit_eco.tcl, make kit-eco)
# Repair under the updated kit's parasitics is by Vt swaps on the same footprint: slew drivers and
# the clock leaves of endpoints with less than KIT_ECO_HOLD_MARGIN ps of hold go to a faster Vt,
# and the two slowest cells of each worst path under KIT_ECO_SETUP_TARGET ps of setup at SS, in
# up to KIT_ECO_SETUP_ROUNDS rounds, where each keeps KIT_ECO_HOLD_GUARD ps of hold; endpoints
# still short of hold get data cells of a slower Vt. The constraints are read on the extracted
# tree, as sign-off reads them; the flow's timing of extracted wires came within about a
# picosecond of sign-off's (runs 59 and 60).
export KIT_ECO_SWAP_ROUNDS  = 3
export KIT_ECO_HOLD_MARGIN  = 1.0
export KIT_ECO_SETUP_TARGET = 5
export KIT_ECO_SETUP_ROUNDS = 12
export KIT_ECO_HOLD_GUARD   = 10
# data cells of paths still short of hold go to a slower Vt where this much setup stays
export KIT_ECO_HOLD_SETUP_GUARD = 60
# A net still over the slew or capacitance limit after the swaps is split by a new buffer
# (kit_eco.tcl). Fill cells within KIT_ECO_FILL_REACH um left and right of the buffer's place, in
# its row and the two rows on either side, are taken out before it is placed; those that it
# doesn't cover are put back. The changed nets are routed in windows (eco_patch.tcl, with the
# ECO_ROUTE_* and ECO_WINDOW_* settings of flow/eco.mk).
export KIT_ECO_FILL_REACH = 6
# Rerouted nets at a marker of the check after the split's routing are routed again together
# in one window session of at most this many gcells, with each marker's box widened by
# KIT_ECO_KEEPOUT nm as a routing obstruction (kit_eco.tcl).
export KIT_ECO_CHECK_GCELLS = 8000
export KIT_ECO_KEEPOUT = 10
