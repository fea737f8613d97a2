# Checks of the targets that signoff does not measure, each with a bad input that it must fail on

BANK_DB ?= build/htm_bank/6_final.odb
HOME_DB ?= build/htm_home/6_final.odb
# The starting utilization is the floorplan's.
BANK_START_DB ?= build/htm_bank/2_floorplan.odb
BANK_REPORT ?= build/signoff/htm_bank/report.json
HOME_REPORT ?= build/signoff/htm_home/report.json
CHECK_WORK ?= build/checks

# Each check is one light OpenROAD session.
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# Liberty files of the bank at one corner (SLOW or FAST), as the flow reads them
corner_libs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/htm_bank/config.mk print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //'

# Run a check on each database and fail if any fails: $(1) script, $(2) databases
define each_database
	@status=0; \
	for database in $(2); do \
	  CHECK_DB=$$database $(CHECK_OPENROAD) $(1) || status=1; \
	done; \
	exit $$status
endef

# Run a check on a bad input, which must fail with the named item: $(1) log name, $(2) command,
# $(3) item
define expect_failure
	@if $(2) > $(CHECK_WORK)/$(1).log 2>&1; then \
	  cat $(CHECK_WORK)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_WORK)/$(1).log
	@grep -q '^FAIL $(3)' $(CHECK_WORK)/$(1).log || { echo "$(1): no FAIL $(3)"; exit 1; }
	@echo "$(1): the check failed on the bad input, as it must"
endef

# Break a copy of a database with a script of tests/cases: $(1) script, $(2) input, $(3) output
define break_copy
	@mkdir -p $(CHECK_WORK)
	FAULT_IN=$(2) FAULT_OUT=$(3) $(CHECK_OPENROAD) $(1)
endef

.PHONY: check-gating check-vt check-utilization check-port-clocks check-ir-scaled check-scan-in
.PHONY: check-gating-fault check-vt-fault check-utilization-fault check-port-clocks-fault check-ir-scaled-fault
.PHONY: check-scan-in-fault

# clock gating, judged on flops behind any gate, the root gate included
check-gating:
	$(call each_database,scripts/check_gating.tcl,$(BANK_DB) $(HOME_DB))

check-gating-fault:
	$(call break_copy,tests/cases/gating_fault.tcl,$(BANK_DB),$(CHECK_WORK)/gating_fault.odb)
	$(call expect_failure,gating_fault,CHECK_DB=$(CHECK_WORK)/gating_fault.odb $(CHECK_OPENROAD) scripts/check_gating.tcl,gating)

# SLVT share of the standard cells at each level
check-vt:
	$(call each_database,scripts/check_vt.tcl,$(BANK_DB) $(HOME_DB))

check-vt-fault:
	$(call break_copy,tests/cases/vt_fault.tcl,$(BANK_DB),$(CHECK_WORK)/vt_fault.odb)
	$(call expect_failure,vt_fault,CHECK_DB=$(CHECK_WORK)/vt_fault.odb $(CHECK_OPENROAD) scripts/check_vt.tcl,vt)

# bank starting utilization and the top's channels
check-utilization:
	$(call each_database,scripts/check_utilization.tcl,$(BANK_START_DB) $(HOME_DB))

check-utilization-fault:
	$(call break_copy,tests/cases/utilization_fault.tcl,$(BANK_START_DB),$(CHECK_WORK)/utilization_fault.odb)
	$(call expect_failure,utilization_fault,CHECK_DB=$(CHECK_WORK)/utilization_fault.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl,utilization)
	$(call break_copy,tests/cases/channel_fault.tcl,$(HOME_DB),$(CHECK_WORK)/channel_fault.odb)
	$(call expect_failure,channel_fault,CHECK_DB=$(CHECK_WORK)/channel_fault.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl,channel)

# clock arrival at the bank's port registers, one session a corner
# The top is not checked here, because the specification gives no limit for its own tree.
port_clocks = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_LIBS="$$($(call corner_libs,$(2)))" \
	CHECK_DB=$(1) CHECK_CORNER=$(2) CHECK_SDC=flow/htm_bank/flow.sdc \
	CHECK_PARASITICS=flow/htm_bank/parasitics.tcl $(CHECK_OPENROAD) scripts/check_port_clocks.tcl

check-port-clocks:
	@status=0; \
	$(call port_clocks,$(BANK_DB),SLOW) || status=1; \
	$(call port_clocks,$(BANK_DB),FAST) || status=1; \
	exit $$status

check-port-clocks-fault:
	$(call break_copy,tests/cases/port_clocks_fault.tcl,$(BANK_DB),$(CHECK_WORK)/port_clocks_fault.odb)
	$(call expect_failure,port_clocks_fault,$(call port_clocks,$(CHECK_WORK)/port_clocks_fault.odb,SLOW),insertion_delay)

# IR drop of both levels per rail at 1.25 times full load, from the signoff reports
check-ir-scaled:
	python3 scripts/check_ir_scaled.py $(BANK_REPORT) $(HOME_REPORT)

# The bad inputs are reports whose VSS drops add to 2.49% at full load, and a top report that
# lacks the ir check.
check-ir-scaled-fault:
	@mkdir -p $(CHECK_WORK)
	$(call expect_failure,ir_scaled_fault,python3 scripts/check_ir_scaled.py \
	  tests/cases/ir_scaled_fault/bank_report.json tests/cases/ir_scaled_fault/top_report.json,VSS)
	$(call expect_failure,ir_missing_fault,python3 scripts/check_ir_scaled.py \
	  tests/cases/ir_scaled_fault/bank_report.json tests/cases/ir_scaled_fault/top_report_without_ir.json,inputs)

# The functional mode's false path to the banks' scan_in pins: in the bank, scan_in reaches only
# SI pins of scan flops that scan_en selects; at the top, every bank's scan_en is the port's
check-scan-in check-scan-in-fault: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
check-scan-in:
	$(call each_database,scripts/check_scan_in.tcl,$(BANK_DB) $(HOME_DB))

check-scan-in-fault:
	$(call break_copy,tests/cases/scan_in_fault.tcl,$(BANK_DB),$(CHECK_WORK)/scan_in_fault.odb)
	$(call expect_failure,scan_in_fault,CHECK_DB=$(CHECK_WORK)/scan_in_fault.odb $(CHECK_OPENROAD) scripts/check_scan_in.tcl,scan_in)
