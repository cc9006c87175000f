# Symi-DE project checks, beside the sign-off

CHECKS_DIR ?= build/checks
SLVT_DB ?= $(BUILD_DIR)/final.odb
FLOORPLAN_DB ?= $(BUILD_DIR)/floorplan.odb
CTS_DB ?= $(BUILD_DIR)/cts.odb
SKEW_DB ?= $(BUILD_DIR)/final.odb
SKEW_SPEF ?= $(BUILD_DIR)/final.spef
CTS_CORNERS ?= slow fast
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_ORDER ?= $(BUILD_DIR)/reports/scan_chains.tsv

.PHONY: checks check-slvt check-utilization check-skew check-scan-flush check-reset-x
.PHONY: check-cases case-slvt case-utilization case-skew case-scan-flush case-reset-x

checks: check-utilization check-slvt check-skew check-scan-flush check-reset-x

check-slvt:
	CHECK_DB=$(SLVT_DB) $(OPENROAD) scripts/slvt_share.tcl

check-utilization:
	CHECK_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/start_utilization.tcl

# One corner a session, so that neither takes the other's delays. The
# routed database is judged on its extracted wires; SKEW_SPEF= judges a
# database on placement estimates.
check-skew:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CTS_CORNERS); do \
	  CHECK_DB=$(SKEW_DB) CHECK_SPEF=$(SKEW_SPEF) CHECK_CORNER=$$corner CHECK_REPORT=$(CHECKS_DIR)/port_registers_$$corner.txt \
	    $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; exit $$status

check-scan-flush:
	python3 scripts/scan_flush.py $(SCAN_NETLIST) $(SCAN_ORDER) --out $(CHECKS_DIR)/scan_flush

check-reset-x:
	DESIGN_JSON=$(DESIGN_JSON) OUT=$(CHECKS_DIR)/reset_x bash scripts/reset_x.sh

# Worst setup path of each group at both report periods, on the routed
# database's extracted wires, for the critical-path note (a report, not a check)
.PHONY: critical-paths
critical-paths:
	@mkdir -p $(BUILD_DIR)/reports
	CP_DB=$(SKEW_DB) CP_SPEF=$(SKEW_SPEF) $(OPENROAD) scripts/critical_paths.tcl > $(BUILD_DIR)/reports/critical_paths.log
	grep '^critical_paths:' $(BUILD_DIR)/reports/critical_paths.log > $(BUILD_DIR)/reports/critical_paths.txt

# Bad inputs, each of which its check must refuse
CASES_DIR := $(CHECKS_DIR)/cases

check-cases: case-utilization case-slvt case-skew case-scan-flush case-reset-x

# A case counts only when its check fails on the figure it judges, not when
# the check can't run at all.
define refuse
	@mkdir -p $(CASES_DIR)
	@echo "cases: $(2) must fail"
	@$(1) > $(CASES_DIR)/$(2).log 2>&1; status=$$?; grep -E '^[a-z_]+: (PASS|FAIL)' $(CASES_DIR)/$(2).log; \
	if [ $$status -eq 0 ]; then echo "cases: $(2) passed a bad input"; exit 1; \
	elif grep -qE '$(3)' $(CASES_DIR)/$(2).log; then echo "cases: $(2) refused its bad input"; \
	else echo "cases: $(2) failed for another reason, see $(CASES_DIR)/$(2).log"; exit 1; fi
endef

case-utilization:
	@mkdir -p $(CASES_DIR)
	CHECK_SOURCE=$(FLOORPLAN_DB) CHECK_DB=$(CASES_DIR)/lost_cells.odb $(OPENROAD) tests/cases/start_utilization/lost_cells.tcl
	$(call refuse,CHECK_DB=$(CASES_DIR)/lost_cells.odb $(OPENROAD) scripts/start_utilization.tcl,lost_cells,FAIL [0-9.]+%)

case-slvt:
	@mkdir -p $(CASES_DIR)
	CHECK_SOURCE=$(SLVT_DB) CHECK_DB=$(CASES_DIR)/over_cap.odb $(OPENROAD) tests/cases/slvt_share/over_cap.tcl
	$(call refuse,CHECK_DB=$(CASES_DIR)/over_cap.odb $(OPENROAD) scripts/slvt_share.tcl,over_cap,FAIL [0-9.]+% SLVT)

case-skew:
	@mkdir -p $(CASES_DIR)
	CHECK_SOURCE=$(CTS_DB) CHECK_DB=$(CASES_DIR)/late_port_register.odb $(OPENROAD) tests/cases/clock_skew/late_port_register.tcl
	$(call refuse,CHECK_DB=$(CASES_DIR)/late_port_register.odb CHECK_CORNER=fast $(OPENROAD) scripts/clock_skew.tcl,late_port_register,outside)

case-scan-flush:
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/scan_flush/break_chain.py $(SCAN_NETLIST) $(SCAN_ORDER) $(CASES_DIR)/broken_chain.v
	$(call refuse,python3 scripts/scan_flush.py $(CASES_DIR)/broken_chain.v $(SCAN_ORDER) --out $(CASES_DIR)/broken_chain,broken_chain,do not shift)
	python3 tests/cases/scan_flush/short_order.py $(SCAN_ORDER) $(CASES_DIR)/short_order.txt
	$(call refuse,python3 scripts/scan_flush.py $(SCAN_NETLIST) $(CASES_DIR)/short_order.txt --out $(CASES_DIR)/short_order,short_order,do not shift|on no chain)

case-reset-x:
	$(call refuse,DESIGN_JSON=tests/cases/reset_x/unreset_valid.json OUT=$(CASES_DIR)/reset_x bash scripts/reset_x.sh,unreset_valid,X or Z after reset)

# Bench checks on bad RTL, outside CI (about 10 minutes at two threads)
BENCH_CASES_OUT ?= build/benchcases

.PHONY: check-bench-cases

check-bench-cases:
	CASES_OUT=$(BENCH_CASES_OUT) bash scripts/bench_cases.sh
