# Barreleye-HTM conflict home: build of the bank partition and the top through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := views

# The flow runs on eight threads at most.
NUM_CORES := 8

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is kept out here.
# The platform overwrites DONT_USE_CELLS, so the list must be given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One ORFS run of a design: $(1) design name
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) \
	RESULTS_DIR=build/$(1) \
	LOG_DIR=build/$(1)/logs \
	REPORTS_DIR=build/$(1)/reports \
	OBJECTS_DIR=build/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE)'

# Stage inputs, hashed by content. A stage's stamp is an input of the next one.
RTL_BANK = $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv))
RTL_HOME = $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/home/*.sv))

synth_inputs = flow/common/synth.tcl $(RTL_$(2)) flow/$(1)/config.mk flow/$(1)/synth.mk
floorplan_inputs = build/$(1)/synth.stamp flow/$(1)/floorplan.mk flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
	flow/$(1)/pins.tcl flow/$(1)/parasitics.tcl flow/common/scan_insert.tcl flow/$(1)/flow.sdc \
	constraints/$(1)/func.sdc
place_inputs = build/$(1)/floorplan.stamp flow/$(1)/place.mk flow/common/scan_stitch.tcl flow/$(1)/place_repair.tcl
cts_inputs = build/$(1)/place.stamp flow/$(1)/cts.mk flow/$(1)/cts_pre.tcl flow/$(1)/cts_post.tcl \
	flow/common/post_cts.tcl flow/$(1)/flow.sdc flow/$(1)/parasitics.tcl \
	constraints/$(1)/func.sdc
grt_inputs = build/$(1)/cts.stamp flow/$(1)/route.mk flow/$(1)/grt_pre.tcl flow/$(1)/parasitics.tcl
route_inputs = build/$(1)/grt.stamp
eco_inputs = build/$(1)/route.stamp flow/common/eco.tcl flow/common/eco_apply.tcl
finish_inputs = build/$(1)/eco.stamp
keep_routed = cp build/$(1)/5_route.odb build/$(1)/5_route_routed.odb && cp build/$(1)/5_route.sdc build/$(1)/5_route_routed.sdc
# Setup is repaired to 10 ps above the target on extracted wires, since new wires are estimated.
eco_run = run RUN_SCRIPT=flow/common/eco.tcl ECO_SETUP_MARGIN=10 ECO_REPAIR=$(ECO_REPAIR_$(1)) 'ECO_LATE_CLOCK_SINKS=$(ECO_LATE_$(1))' RUN_LOG_NAME_STEM=5_4_eco
# The top's routed misses of run top 17 (setup -607.3 ps, 2,968 pins over the slew limit, up to
# 1.6 ns, behind long wires that the placement estimate had far shorter in delay) needed buffers
# and new wires. From run top 21 the long wires are buffered before global route and slew is
# repaired on the global routes, so what remains on extracted wires is repaired by Vt swaps at
# both levels.
ECO_REPAIR_htm_bank = 1
ECO_REPAIR_htm_home = 1
# port registers that sign-off found clocked late against the mean arrival (run bank 7)
ECO_LATE_htm_bank = u_datapath.read_words[258]
eco_apply = $(call orfs,$(1)) run RUN_SCRIPT=flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply

# Run a stage when the hash of its inputs and flow options differs from its stamp: $(1) design,
# $(2) stage, $(3) input files, $(4) ORFS steps, $(5) a command to run first, $(6) a command to
# run after the steps. The stamp is written only after the steps succeed.
define stage
	@mkdir -p build/$(1)
	@hash=$$({ echo '$(DONT_USE) $(NUM_CORES) $(4)'; sha256sum $(3); } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat build/$(1)/$(2).stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f build/$(1)/$(2).stamp; \
	  $(if $(5),$(5);) \
	  $(call orfs,$(1)) $(4); \
	  $(if $(6),$(6);) \
	  echo "$$hash" > build/$(1)/$(2).stamp; \
	fi
endef

.PHONY: synth-bank floorplan-bank place-bank cts-bank grt-bank route-bank eco-bank finish-bank
synth-bank:
	@test -f rtl/bank/htm_bank.sv || { echo "rtl/bank/htm_bank.sv is missing"; exit 1; }
	$(call stage,htm_bank,synth,$(call synth_inputs,htm_bank,BANK),do-yosys-canonicalize do-yosys)
	@cp -p build/htm_bank/1_2_yosys.v build/htm_bank/1_synth.v

# The constraints join at the floorplan, so that a change to them does not rerun Yosys.
floorplan-bank: synth-bank
	$(call stage,htm_bank,floorplan,$(call floorplan_inputs,htm_bank),do-1_synth do-floorplan,cp flow/htm_bank/flow.sdc build/htm_bank/1_2_yosys.sdc)

place-bank: floorplan-bank
	$(call stage,htm_bank,place,$(call place_inputs,htm_bank),do-place)

cts-bank: place-bank
	$(call stage,htm_bank,cts,$(call cts_inputs,htm_bank),do-cts)

# Global route is a stage of its own, since routability and setup are judged there.
grt-bank: cts-bank
	$(call stage,htm_bank,grt,$(call grt_inputs,htm_bank),do-5_1_grt)

# The router's result is kept as 5_route_routed.odb; the ECO stage reads it and writes 5_route.odb.
route-bank: grt-bank
	$(call stage,htm_bank,route,$(call route_inputs,htm_bank),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,$(call keep_routed,htm_bank))

# Timing ECO on the routed database: repair on extracted wires, then an incremental route
eco-bank: route-bank
	$(call stage,htm_bank,eco,$(call eco_inputs,htm_bank),$(call eco_run,htm_bank),,$(call eco_apply,htm_bank))

finish-bank: eco-bank
	$(call stage,htm_bank,finish,$(call finish_inputs,htm_bank),do-finish do-gds)

# Timing views at three corners, one OpenROAD session a corner, and the abstract LEF: $(1) design,
# $(2) the views' folder, $(3) more flow options, $(4) more Liberty for the typical corner,
# $(5) the logs' name stem
define abstract_views
	@for corner in slow typical fast; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=$$corner $(3) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(4)' \
	    RUN_LOG_NAME_STEM=$(5)_$$corner > /dev/null || exit 1; \
	  test -s $(2)/$(1)_$$corner.lib || { echo "no $$corner view in $(2)"; exit 1; }; \
	  echo "$(2)/$(1)_$$corner.lib"; \
	done
	@test -s $(2)/$(1).lef && echo "$(2)/$(1).lef"
endef

# Abstract and timing views for the top
.PHONY: abstract-bank
abstract-bank: finish-bank
	$(call abstract_views,htm_bank,build/htm_bank,,,abstract)

# Early views of the bank from its clock-tree database (placement's wire estimate), in
# build/htm_bank_early, so that the top's floorplan and placement can run while the bank is
# routed: 'make place-home BANK_DIR=build/htm_bank_early'. The early abstract has the routed
# bank's size and pins, so the top's floorplan and placement stamps, which hash only that
# outline, stay valid when 'make route-home' then reads the routed bank's abstract. The tree
# stage follows the bank's insertion delay and is rebuilt on the final views where it differs;
# global and detailed route, the ECO and sign-off at the top use the routed bank's obstructions
# and timing views. The rule does not build the bank's tree itself, so that it can run beside
# a 'make abstract-bank'.
.PHONY: abstract-bank-early
abstract-bank-early:
	@test -f build/htm_bank/cts.stamp || { echo "the bank's clock tree is not built: run make cts-bank"; exit 1; }
	$(call abstract_views,htm_bank,build/htm_bank_early,ABSTRACT_SOURCE=4_cts ABSTRACT_DIR=build/htm_bank_early,,abstract_early)

# The top reuses the stage rules once its flow settings exist.
.PHONY: synth-home
synth-home:
	@test -f flow/htm_home/config.mk || { echo "flow/htm_home/config.mk is missing"; exit 1; }
	$(call stage,htm_home,synth,$(call synth_inputs,htm_home,HOME),do-yosys-canonicalize do-yosys)
	@cp -p build/htm_home/1_2_yosys.v build/htm_home/1_synth.v

# Floorplan and scan targets of the placed bank
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: check-floorplan-bank check-floorplan-fault
check-floorplan-bank: place-bank
	CHECK_DB=build/htm_bank/3_place.odb CHECK_SETTINGS=flow/htm_bank $(CHECK_FLOORPLAN)

# The check must fail on a placed bank with a mirrored way macro, a pin on the south edge and a broken chain.
check-floorplan-fault: place-bank
	@mkdir -p build/htm_bank/fault
	openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl
	@if CHECK_DB=build/htm_bank/fault/3_place.odb CHECK_SETTINGS=flow/htm_bank $(CHECK_FLOORPLAN) \
	    > build/htm_bank/fault/check.log 2>&1; then \
	  cat build/htm_bank/fault/check.log; echo "check_floorplan passed a faulty floorplan"; exit 1; \
	fi
	@grep -E '^FAIL' build/htm_bank/fault/check.log
	@for item in orientation pin_side scan_chain; do \
	  grep -q "^FAIL $$item" build/htm_bank/fault/check.log || { echo "fault not seen: $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed on the faulty floorplan, as it must"

.PHONY: model
model:
	@if [ -f model/model.mk ]; then $(MAKE) -f model/model.mk; else echo "model/model.mk is missing"; exit 1; fi

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: clean clean-bank
clean-bank:
	rm -rf build/htm_bank

clean:
	rm -rf build/htm_bank build/htm_bank_early build/htm_home build/ci

# Slack at both corners, worst paths, cell counts and a picture of a saved stage (STAGE=3_place)
STAGE ?= 3_place
.PHONY: report-bank
report-bank:
	QT_QPA_PLATFORM=offscreen $(call orfs,htm_bank) run RUN_SCRIPT=flow/common/report_stage.tcl REPORT_STAGE=$(STAGE)

include flow/htm_home/htm_home.mk

# Own checks, each in a file of its own
include $(sort $(wildcard mk/*.mk))

# Hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
.PHONY: views
views: abstract-bank abstract-home
	@for level in htm_bank htm_home; do \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/6_final.gds build/handoff/$$level/$$level.gds; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib \
	    build/$$level/$${level}_fast.lib build/handoff/$$level/; \
	  cp build/$$level/6_final.v build/handoff/$$level/$$level.v; \
	  cp build/$$level/6_final.spef build/handoff/$$level/$$level.spef; \
	  cp constraints/$$level/*.sdc build/handoff/$$level/; \
	done
	@ls build/handoff/*

# The whole sign-off: both levels from a clean checkout to GDS, the signoff command at each
# level, then the project's own checks. Every step runs; the target fails if any failed.
OWN_CHECKS = check-gating check-vt check-utilization check-port-clocks check-ir-scaled check-scan-in sim-fourstate \
	sim-scan-bank sim-scan-home power flat

.PHONY: signoff
signoff: views
	@failed=""; \
	signoff run signoff/htm_bank.toml || failed="$$failed htm_bank"; \
	signoff run signoff/htm_home.toml || failed="$$failed htm_home"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"
