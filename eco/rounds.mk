# Symi-DE revision B, ECO rounds on revision A's routed database

REV_A_DB ?= build/flow/final.odb
REV_B_DIR ?= build/flow900
REV_B_PERIOD ?= 1111
SIGNOFF900_CONFIG ?= signoff/symi_de_900.toml
SIGNOFF900_OUT ?= build/signoff/symi_de_900

# Rounds in the order of their numbers, each on the database of the one before
ROUNDS := $(shell ls eco | sed -n 's/^round_\([0-9][0-9]*\)\.tcl$$/\1/p' | sort -n)
LAST_ROUND := $(lastword $(ROUNDS))
ROUND_PAIRS := $(filter-out %:,$(join $(addsuffix :,0 $(ROUNDS)),$(ROUNDS)))

.PHONY: eco-rounds eco-equiv eco-count flow900 signoff900 check-eco-count-cases

# The recursive make for final, GDS and views runs with BUILD_DIR set to
# revision B's folder, where the Makefile's own eco.odb and vt_swap.odb
# rules must stand alone.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(REV_B_DIR)))

eco-rounds: $(REV_B_DIR)/round_$(LAST_ROUND).odb

# Every stage in revision B's folder reports there and runs at its period
$(REV_B_DIR)/%: BUILD_DIR = $(REV_B_DIR)
$(REV_B_DIR)/%: TIMES = $(REV_B_DIR)/reports/times.txt
$(REV_B_DIR)/%: CLK_PERIOD = $(REV_B_PERIOD)

# Revision A's database, copied
$(REV_B_DIR)/round_0.stamp: FORCE
	@$(STAMP) $@ $(REV_A_DB)

# with its router's marker count (that of the last stage that routed: vt_swap,
# detour or eco, as the final stage reads it), which a round that routes
# nothing keeps
$(REV_B_DIR)/round_0.odb: $(REV_B_DIR)/round_0.stamp
	@mkdir -p $(REV_B_DIR)/reports
	markers=$(dir $(REV_A_DB))reports/eco_markers.txt; \
	for stage in detour vt_swap; do \
	  if [ -f $(dir $(REV_A_DB))reports/$${stage}_markers.txt ]; then markers=$(dir $(REV_A_DB))reports/$${stage}_markers.txt; fi; \
	done; cp $$markers $(REV_B_DIR)/reports/round_0_markers.txt
	cp $(REV_A_DB) $@

# Parasitics of each round's database, for the next round
$(REV_B_DIR)/round_%.spef: $(REV_B_DIR)/round_%.odb flow/extract.tcl flow/names.tcl
	$(call TIMED,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(REV_B_DIR)/round_$*_extract.log flow/extract.tcl)

# Round N reads round N-1's database and parasitics and writes its own
define eco_round
$(REV_B_DIR)/round_$(2).stamp: FORCE | $(REV_B_DIR)/round_$(1).odb $(REV_B_DIR)/round_$(1).spef
	@$$(STAMP) $$@ $(REV_B_DIR)/round_$(1).odb eco/round_$(2).tcl flow/vt_swap.tcl flow/swap.tcl flow/reroute.tcl flow/names.tcl flow/extract.tcl flow/eco_route.tcl flow/eco_route.sh $$(SHARED) --var CLK_PERIOD=$(REV_B_PERIOD) --var ROUTE_ITERATIONS=$$(ROUTE_ITERATIONS)

# A round that moves or resizes cells leaves its touched nets unrouted in
# round_N_placed.odb; eco_route.sh routes them in new sessions, as in the
# ECO stage. A round that only swaps twins writes round_N.odb itself, and
# keeps the marker count of the round before.
$(REV_B_DIR)/round_$(2).odb: $(REV_B_DIR)/round_$(2).stamp
	rm -f $(REV_B_DIR)/round_$(2)_placed.odb
	$$(call TIMED,ROUND_START=$(REV_B_DIR)/round_$(1).odb ROUND_SPEF=$(REV_B_DIR)/round_$(1).spef ROUND_DB=$$@ $$(OPENROAD) -log $(REV_B_DIR)/round_$(2).log eco/round_$(2).tcl && \
	  if [ -f $(REV_B_DIR)/round_$(2)_placed.odb ]; then \
	    ROUTE_LABEL=round_$(2) ROUTE_PLACED=$(REV_B_DIR)/round_$(2)_placed.odb ROUTE_DB=$$@ flow/eco_route.sh $(REV_B_DIR) $$(OPENROAD); \
	  else cp $(REV_B_DIR)/reports/round_$(1)_markers.txt $(REV_B_DIR)/reports/round_$(2)_markers.txt; fi)
endef
$(foreach pair,$(ROUND_PAIRS),$(eval $(call eco_round,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Each round's own database proved equal to the frozen netlist and to the
# RTL by the project's sign-off (its equiv and rtl checks alone)
EQUIV_ROUNDS := $(addprefix eco-equiv-,$(ROUNDS))
eco-equiv: $(EQUIV_ROUNDS)
eco-equiv-%: $(REV_B_DIR)/round_%.odb
	signoff run $(SIGNOFF900_CONFIG) --only equiv,rtl -D round=round_$* --out build/signoff/symi_de_900_round_$* -j $(THREADS)

# Changes of every round together, against revision A
eco-count: $(REV_B_DIR)/round_$(LAST_ROUND).odb
	ECO_START=$(REV_A_DB) ECO_END=$< $(OPENROAD) scripts/eco_count.tcl

# The last round passes on as the final stage's input (vt_swap.odb) once
# the count passes, with its router's marker count standing in for the ECO
# stage's. Revision A's ECO and swap stages do not run again here: every
# change of revision B is a round's.
$(REV_B_DIR)/count.stamp: FORCE | $(REV_B_DIR)/round_$(LAST_ROUND).odb
	@$(STAMP) $@ $(REV_A_DB) $(REV_B_DIR)/round_$(LAST_ROUND).odb scripts/eco_count.tcl

$(REV_B_DIR)/vt_swap.odb: $(REV_B_DIR)/count.stamp
	$(call TIMED,ECO_START=$(REV_A_DB) ECO_END=$(REV_B_DIR)/round_$(LAST_ROUND).odb $(OPENROAD) -log $(REV_B_DIR)/reports/eco_count.log scripts/eco_count.tcl)
	cp $(REV_B_DIR)/reports/round_$(LAST_ROUND)_markers.txt $(REV_B_DIR)/reports/eco_markers.txt
	cp $(REV_B_DIR)/round_$(LAST_ROUND).odb $@

# Final database, GDS and views by the Makefile's own stages
flow900: $(REV_B_DIR)/vt_swap.odb
	$(MAKE) BUILD_DIR=$(REV_B_DIR) CLK_PERIOD=$(REV_B_PERIOD) THREADS=$(THREADS) -o $(REV_B_DIR)/eco.odb -o $(REV_B_DIR)/detour.odb -o $(REV_B_DIR)/vt_swap.odb flow

signoff900: flow900
	signoff run $(SIGNOFF900_CONFIG) --out $(SIGNOFF900_OUT) -j $(THREADS)

# Bad copies of revision A's database, each of which the count must refuse
ECO_CASES_DB ?= $(REV_A_DB)
ECO_CASES_DIR ?= $(REV_B_DIR)/cases

define eco_refuse
	@echo "cases: $(1) must fail"
	@ECO_START=$(ECO_CASES_DB) ECO_END=$(ECO_CASES_DIR)/$(1).odb $(OPENROAD) scripts/eco_count.tcl > $(ECO_CASES_DIR)/$(1).log 2>&1; \
	status=$$?; grep '^eco_count: FAIL' $(ECO_CASES_DIR)/$(1).log; rm -f $(ECO_CASES_DIR)/$(1).odb; \
	if [ $$status -eq 0 ]; then echo "cases: $(1) passed a bad input"; exit 1; \
	elif grep -qE '$(2)' $(ECO_CASES_DIR)/$(1).log; then echo "cases: $(1) refused its bad input"; \
	else echo "cases: $(1) failed for another reason, see $(ECO_CASES_DIR)/$(1).log"; exit 1; fi
endef

define eco_case
	CASE_SOURCE=$(ECO_CASES_DB) CASE_DB=$(ECO_CASES_DIR)/$(1).odb $(OPENROAD) -log $(ECO_CASES_DIR)/$(1)_build.log tests/cases/eco_count/$(1).tcl
	$(call eco_refuse,$(1),$(2))
endef

check-eco-count-cases:
	@mkdir -p $(ECO_CASES_DIR)
	@echo "cases: the database against itself must pass"
	ECO_START=$(ECO_CASES_DB) ECO_END=$(ECO_CASES_DB) $(OPENROAD) scripts/eco_count.tcl > $(ECO_CASES_DIR)/unchanged.log 2>&1 || \
	  (cat $(ECO_CASES_DIR)/unchanged.log; exit 1)
	@echo "cases: unchanged passed"
	$(call eco_case,moved_macro,FAIL macro .* changed)
	$(call eco_case,resized_cells,FAIL [0-9]+ cells touched)
	$(call eco_case,added_cells,FAIL [0-9]+ cells added)
	$(call eco_case,cut_grid,FAIL power grid of VDD changed)
	head -c 50000000 $(ECO_CASES_DB) > $(ECO_CASES_DIR)/truncated.odb
	$(call eco_refuse,truncated,be read)

endif
