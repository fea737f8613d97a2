# Flat timing of the top with its eight banks in one OpenSTA session a corner: setup at the
# slow corner, hold at the fast one

FINAL_BANK_DB ?= build/htm_bank/6_final.odb
FINAL_HOME_DB ?= build/htm_home/6_final.odb

# PARASITICS=placement estimates wires from the placement, for databases that are not routed
# (CLOCK_TREE=1 when they have their clock trees).
PARASITICS ?= final
CLOCK_TREE ?= $(if $(filter placement,$(PARASITICS)),0,1)
VIEW_DIR ?= build/views/$(PARASITICS)
FLAT_DIR ?= build/flat
FLAT_SDC ?= constraints/htm_home/func.sdc constraints/htm_home/func_bank_scan.sdc

# netlist and parasitics of a level: $(1) level, $(2) database
define flat_view
	@mkdir -p $(VIEW_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DB=$(2) VIEW_OUT=$(VIEW_DIR)/$(1) VIEW_SPEF=$(PARASITICS) \
	  VIEW_RC=flow/$(1)/parasitics.tcl openroad -no_init -no_splash -exit -threads 3 scripts/flat_views.tcl \
	  > $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }
	@grep '^parasitics:' $(VIEW_DIR)/$(1).log
endef

$(VIEW_DIR)/htm_bank.spef: $(FINAL_BANK_DB) scripts/flat_views.tcl
	$(call flat_view,htm_bank,$(FINAL_BANK_DB))

$(VIEW_DIR)/htm_home.spef: $(FINAL_HOME_DB) scripts/flat_views.tcl
	$(call flat_view,htm_home,$(FINAL_HOME_DB))

# both levels' parasitics in one file, each net across a bank pin joined into one net
$(VIEW_DIR)/flat.spef: $(VIEW_DIR)/htm_home.spef $(VIEW_DIR)/htm_bank.spef scripts/flat_spef.py
	python3 scripts/flat_spef.py $(VIEW_DIR)/htm_home.spef $(VIEW_DIR)/htm_bank.spef htm_bank $@.part
	mv $@.part $@

# one corner: $(1) corner, $(2) constraints, $(3) report name
flat_run = mkdir -p $(FLAT_DIR); \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_CORNER=$(1) FLAT_VIEWS=$(VIEW_DIR) FLAT_SDC='$(2)' \
	  FLAT_CLOCK_TREE=$(CLOCK_TREE) FLAT_REPORT=$(FLAT_DIR)/$(3).txt \
	  sta -no_init -no_splash -exit -threads 3 scripts/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1

.PHONY: flat-setup flat-hold flat flat-fault flat-spef-fault
flat-setup: $(VIEW_DIR)/flat.spef
	$(call flat_run,slow,$(FLAT_SDC),setup_slow) || { grep -v '^Warning' $(FLAT_DIR)/setup_slow.log | tail -30; exit 1; }
	@grep -v '^[0-9]* s:' $(FLAT_DIR)/setup_slow.log | grep -v '^Warning'

flat-hold: $(VIEW_DIR)/flat.spef
	$(call flat_run,fast,$(FLAT_SDC),hold_fast) || { grep -v '^Warning' $(FLAT_DIR)/hold_fast.log | tail -30; exit 1; }
	@grep -v '^[0-9]* s:' $(FLAT_DIR)/hold_fast.log | grep -v '^Warning'

flat: flat-setup flat-hold

# The check must fail with the core clock at 500 ps, which no register-to-SRAM path meets.
flat-fault: $(VIEW_DIR)/flat.spef
	@if $(call flat_run,slow,tests/cases/flat_short_period.sdc,fault_slow); then \
	  cat $(FLAT_DIR)/fault_slow.txt; echo "flat timing passed with a 500 ps clock"; exit 1; \
	fi
	@grep -q '^clock clk period 500.0 ps' $(FLAT_DIR)/fault_slow.txt \
	  || { grep -v '^Warning' $(FLAT_DIR)/fault_slow.log | tail -20; echo "the short period was not applied"; exit 1; }
	@grep -q '^FAIL setup slack' $(FLAT_DIR)/fault_slow.txt \
	  || { grep -v '^Warning' $(FLAT_DIR)/fault_slow.log | tail -20; echo "flat timing failed for another reason"; exit 1; }
	@grep '^worst .* slack\|^FAIL\|^FLAT' $(FLAT_DIR)/fault_slow.txt
	@echo "flat timing failed with a 500 ps clock, as it must"

# The check must fail when the banks' parts of the nets across their pins are missing: the
# top's SPEF alone stands in for the flat one.
flat-spef-fault: $(VIEW_DIR)/htm_home.spef
	@mkdir -p $(FLAT_DIR)/spef_fault
	@ln -sfn $(abspath $(VIEW_DIR)/htm_home.spef) $(FLAT_DIR)/spef_fault/flat.spef
	@ln -sfn $(abspath $(VIEW_DIR)/htm_home.v) $(FLAT_DIR)/spef_fault/htm_home.v
	@ln -sfn $(abspath $(VIEW_DIR)/htm_bank.v) $(FLAT_DIR)/spef_fault/htm_bank.v
	@if $(subst FLAT_VIEWS=$(VIEW_DIR),FLAT_VIEWS=$(FLAT_DIR)/spef_fault,$(call flat_run,fast,$(FLAT_SDC),spef_fault)); then \
	  cat $(FLAT_DIR)/spef_fault.txt; echo "flat timing passed without the banks' parasitics"; exit 1; \
	fi
	@grep -q '^FAIL .* drivers have parasitics on part of their net' $(FLAT_DIR)/spef_fault.txt \
	  || { grep -v '^Warning' $(FLAT_DIR)/spef_fault.log | tail -20; echo "flat timing failed for another reason"; exit 1; }
	@grep '^FAIL\|^FLAT' $(FLAT_DIR)/spef_fault.txt
	@echo "flat timing failed without the banks' parasitics, as it must"
