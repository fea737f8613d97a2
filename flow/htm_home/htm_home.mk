# Top-level stages of htm_home, included by the Makefile after its stage rules (orfs, stage)

# The bank's abstract and timing views. BANK_DIR on make's command line points the top at
# another abstract, and is passed on to the flow's config.
BANK_DIR ?= build/htm_bank

# The floorplan follows the synthesized netlist's content rather than the synthesis stamp: the
# top's synthesis reads the bank's RTL, which it elaborates only for the bank's ports, so a change
# inside the bank reruns the top's synthesis but leaves its netlist, and the stages after it, as
# they are.
home_floorplan_inputs = build/htm_home/1_synth.v build/htm_home/bank_outline.lef \
	flow/htm_home/floorplan.mk flow/htm_home/outline.tcl flow/htm_home/macros.tcl \
	flow/htm_home/bumps.tcl flow/htm_home/pdn.tcl flow/htm_home/parasitics.tcl \
	flow/htm_home/flow.sdc flow/common/scan_insert.tcl flow/htm_home/taps.tcl
# The top's stages follow the bank's abstract (its LEF), not its timing views: a bank ECO moves
# the views by a few ps without moving a pin, and sign-off times the top with the views as they
# are then. The GDS joins at the top's last stage.
home_place_inputs = build/htm_home/floorplan.stamp flow/htm_home/place.mk flow/htm_home/pins.tcl \
	flow/htm_home/scan_stitch.tcl flow/htm_home/dispatch_place.tcl flow/htm_home/dispatch_release.tcl

.PHONY: floorplan-home place-home cts-home grt-home route-home eco-home finish-home ir-floorplan-home early-home
# The floorplan follows the bank's size and pins. The bank's obstructions change with its
# routing and ECO: the routing layers' are brought up to date before detailed routing
# (flow/htm_home/bank_obstructions.tcl), and the implant layers' do not concern the top.
floorplan-home: synth-home
	@test -f $(BANK_DIR)/htm_bank.lef || { echo "$(BANK_DIR)/htm_bank.lef is missing: run the bank's abstract first"; exit 1; }
	@awk '/^ *OBS/ { obs = 1 } !obs; /^ *END *$$/ { obs = 0 }' $(BANK_DIR)/htm_bank.lef > build/htm_home/bank_outline.lef
	@awk '/^ *OBS/ { obs = 1 } /^ *LAYER [A-Z]*VT[NP] ;/ { implant = 1; next } /^ *(LAYER|END)/ { implant = 0 } \
	  obs && !implant; /^ *END *$$/ { obs = 0 }' $(BANK_DIR)/htm_bank.lef > build/htm_home/bank_obstructions.lef
	@awk '/timing_type : (min|max)_clock_tree_path;/ { getline; getline; gsub(/[^0-9.]/, ""); sum += $$0; n++ } \
	  END { if (n != 2) exit 1; printf "%.0f\n", sum / 2 }' $(BANK_DIR)/htm_bank_slow.lib > build/htm_home/bank_insertion.txt \
	  || { echo "no clock insertion delay in $(BANK_DIR)/htm_bank_slow.lib"; exit 1; }
	$(call stage,htm_home,floorplan,$(home_floorplan_inputs),do-1_synth do-floorplan,cp flow/htm_home/flow.sdc build/htm_home/1_2_yosys.sdc)

place-home: floorplan-home
	$(call stage,htm_home,place,$(home_place_inputs),do-place)

# The banks' tree is timed against the bank's insertion delay at SS from its timing view
# (flow/htm_home/cts_post.tcl), so the tree follows that figure, to the ps, which the floorplan
# rule writes at every make. A partition's clock-tree view (make abstract-bank-early) can give
# tens of ps more insertion than its routed one, and a tree balanced to it then misses hold on
# the final views.
home_cts_inputs = build/htm_home/place.stamp flow/htm_home/cts.mk flow/htm_home/cts_pre.tcl flow/htm_home/clock_balance.tcl \
	flow/htm_home/cts_post.tcl flow/htm_home/flow.sdc flow/htm_home/parasitics.tcl constraints/htm_home/func.sdc \
	build/htm_home/bank_insertion.txt
home_grt_inputs = build/htm_home/cts.stamp flow/htm_home/route.mk flow/htm_home/parasitics.tcl \
	flow/htm_home/grt_pre.tcl flow/htm_home/grt_post.tcl flow/htm_home/onto_rows.tcl flow/htm_home/grt_resume.tcl \
	flow/htm_home/grt_layers.tcl flow/htm_home/bank_obstructions.tcl build/htm_home/bank_obstructions.lef

cts-home: place-home
	$(call stage,htm_home,cts,$(home_cts_inputs),do-cts)

# The stage's flow options, hashed into its stamp by the stage rule and by grt-resume-home alike
home_grt_steps = HOME_BANK_LEF=$(BANK_DIR)/htm_bank.lef do-5_1_grt
grt-home: cts-home
	$(call stage,htm_home,grt,$(home_grt_inputs),$(home_grt_steps))

# The global-route stage's end again, from the global routes that its hook saved before repair
# (flow/htm_home/grt_resume.tcl), without routing again; the stage's stamp is then written as
# the stage rule writes it.
.PHONY: grt-resume-home
grt-resume-home:
	@test -f build/htm_home/5_1_grt_unrepaired.odb || { echo "no unrepaired global routes: run make grt-home"; exit 1; }
	rm -f build/htm_home/grt.stamp
	$(call orfs,htm_home) run RUN_SCRIPT=flow/htm_home/grt_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume
	@{ echo '$(DONT_USE) $(NUM_CORES) $(home_grt_steps)'; sha256sum $(home_grt_inputs); } | sha256sum | cut -c1-64 > build/htm_home/grt.stamp

# Run top 15's detailed route reached 21 violations at its fifth pass and kept them to its tenth,
# at one to four minutes a pass, so the router stops after twelve passes instead of 64; what is
# left is reported by the route stage's DRC report and repaired after it.
# The top's detailed route took 3 h 48 min to 4 h 12 min on eight threads (runs top 21 and 22)
# and runs alone, so it has fourteen threads, pinned as the others' eight are.
HOME_ROUTE_CORES := 14
route-home: grt-home
	$(call stage,htm_home,route,build/htm_home/grt.stamp flow/htm_home/route_pre.tcl flow/htm_home/bank_obstructions.tcl build/htm_home/bank_obstructions.lef,NUM_CORES=$(HOME_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=12 PRE_DETAIL_ROUTE_TCL=flow/htm_home/route_pre.tcl HOME_BANK_LEF=$(BANK_DIR)/htm_bank.lef do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,$(call keep_routed,htm_home))

# The top's ECO adds hold swaps to slower twins (flow/htm_home/eco_hold.tcl) between the setup
# swaps and their application, and then gives the banks the master of the bank's present
# abstract (flow/htm_home/bank_master.tcl).
home_eco_inputs = $(call eco_inputs,htm_home) flow/htm_home/eco_hold.tcl flow/htm_home/bank_master.tcl \
	$(BANK_DIR)/htm_bank.lef
home_eco_after = $(call orfs,htm_home) run RUN_SCRIPT=flow/htm_home/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold && \
	$(call eco_apply,htm_home) && \
	$(call orfs,htm_home) run RUN_SCRIPT=flow/htm_home/bank_master.tcl HOME_BANK_LEF=$(BANK_DIR)/htm_bank.lef \
	  RUN_LOG_NAME_STEM=5_6_bank_master && \
	cp build/htm_home/5_route.odb build/htm_home/5_6_eco.odb && cp build/htm_home/5_route.sdc build/htm_home/5_6_eco.sdc
eco-home: route-home
	$(call stage,htm_home,eco,$(home_eco_inputs),$(call eco_run,htm_home),,$(home_eco_after))

# The bank's outline and obstructions are copies for the stages' hashes, not whole LEFs, and the
# GDS merge reads every LEF in the DEF's folder (it stopped on them at run top 21): they stand
# aside while the stage runs. The floorplan rule writes them again at every make.
home_lefs_aside = mkdir -p build/htm_home/objects/aside && \
	mv build/htm_home/bank_outline.lef build/htm_home/bank_obstructions.lef build/htm_home/objects/aside/ && \
	trap 'mv build/htm_home/objects/aside/*.lef build/htm_home/' EXIT

# Routing ECO on the ECO stage's database (flow/htm_home/eco_route.tcl), which it keeps as
# 5_6_eco.odb: repeaters on nets over the slew limit on the extracted wires, setup and hold
# repair against the constraints read again, and the router's markers; the changed nets are
# routed again. Run top 25's sign-off found 425 pins over 320 ps at SS; a target of 300 ps on
# the flow's extraction leaves room for the difference between the two. A repeater drives up to
# three quarters of its net's wire (flow/htm_home/eco_route.tcl): in run top 26's first ECO a BUFx4f
# drove 50.7 fF of it with 118 ps of delay, so the repeaters are BUFx12f.
# The router stops after its eighth pass (iteration 7; -droute_end_iter counts the last pass
# run, from 0): in run top 33 it reached 6 violations there (10,145 after the first pass), and
# its ninth pass, the first on stubborn tiles, grew to 44 GB and was killed for memory beside
# the ECO's own session, also with an end iteration of 8. What is left is in the router's
# report, whose nets the second routing ECO routes again.
home_eco_route_inputs = build/htm_home/eco.stamp flow/htm_home/eco_route.tcl flow/htm_home/eco_route_common.tcl \
	flow/htm_home/eco_detailed_route.tcl flow/htm_home/onto_rows.tcl \
	flow/htm_home/grt_layers.tcl flow/htm_home/clock_slew.tcl flow/htm_home/flow.sdc constraints/htm_home/func.sdc \
	build/htm_home/reports/5_route_drc.rpt
home_eco_route_run = NUM_CORES=$(HOME_ROUTE_CORES) run RUN_SCRIPT=flow/htm_home/eco_route.tcl ECO_SLEW_TARGET=300 \
	ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_L ECO_CLOCK_SLEW=62 ECO_ROUTE_SETUP_MARGIN=5 ECO_ROUTE_HOLD_MARGIN=3 ECO_ROUTE_END_ITERATION=7 \
	RUN_LOG_NAME_STEM=5_7_eco_route
.PHONY: eco-route-home
eco-route-home: eco-home
	$(call stage,htm_home,eco_route,$(home_eco_route_inputs),$(home_eco_route_run),,$(home_eco_route_keep))

# The first routing ECO's result is kept for the second: its database, constraints and router
# report.
home_eco_route_keep = cp build/htm_home/5_route.odb build/htm_home/5_7_eco_route.odb && \
	cp build/htm_home/5_route.sdc build/htm_home/5_7_eco_route.sdc && \
	cp build/htm_home/reports/5_7_eco_route_drc.rpt build/htm_home/reports/5_7_eco_route_drc_round1.rpt

# The second ECO's detailed route stops after its sixth pass (iteration 5): in run top 27 the
# router reached 3 violations at its fifth pass (1 h 18 min on 14 threads, about 30 GB) and was
# killed for memory in the sixth, the first stubborn-tiles pass, at 48.9 GB of the machine's 47.
#
# Second routing ECO (flow/htm_home/eco_route2.tcl) on the first's extracted routes: late clock
# leaves hung higher, repeaters at points on the routes themselves and beside the banks' output
# pins, setup and hold repair on the extracted wires, and the first ECO's router markers. The
# extraction (flow/htm_home/eco_extract.tcl) and the clock leaves' moves (flow/htm_home/eco_hang.tcl)
# run ahead of it, each in a session of its own.
home_eco_route2_inputs = build/htm_home/eco_route.stamp flow/htm_home/eco_route2.tcl flow/htm_home/eco_route_common.tcl \
	flow/htm_home/eco_detailed_route.tcl \
	flow/htm_home/eco_extract.tcl flow/htm_home/eco_hang.tcl flow/htm_home/onto_rows.tcl flow/htm_home/grt_layers.tcl flow/htm_home/clock_slew.tcl \
	flow/htm_home/flow.sdc constraints/htm_home/func.sdc
HOME_ECO_PORT_SKEW_TARGET := 40
# Off since run top 27, whose finishing report and flat checks were worse than run top 26's:
# repeaters beside the banks' output pins (the router took their nets along the channel and up a
# vertical channel on M3, up to 913 ps at the far pins) and the clock moves of
# flow/htm_home/eco_hang.tcl (u_port0 clocked later behind _60442_: setup -49.8 ps on 189
# endpoints; a leaf buffer overloaded by nine hung leaves: hold -28.7 ps on a scan-shift path).
HOME_ECO_HANG := 0
HOME_ECO_BANK_PIN_REPEATERS := 0
home_eco_route2_before = $(call orfs,htm_home) NUM_CORES=4 run RUN_SCRIPT=flow/htm_home/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_extract && \
	$(call orfs,htm_home) NUM_CORES=4 run RUN_SCRIPT=flow/htm_home/eco_hang.tcl ECO_PORT_SKEW_TARGET=$(HOME_ECO_PORT_SKEW_TARGET) ECO_HANG=$(HOME_ECO_HANG) \
	  RUN_LOG_NAME_STEM=5_7_eco_hang
home_eco_route2_run = NUM_CORES=$(HOME_ROUTE_CORES) run RUN_SCRIPT=flow/htm_home/eco_route2.tcl ECO_SLEW_TARGET=300 \
	ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_L ECO_CLOCK_SLEW=62 ECO_PORT_SKEW_TARGET=$(HOME_ECO_PORT_SKEW_TARGET) ECO_ROUTE_SETUP_MARGIN=5 ECO_ROUTE_HOLD_MARGIN=3 ECO_ROUTE_END_ITERATION=5 \
	ECO_HANG=$(HOME_ECO_HANG) ECO_BANK_PIN_REPEATERS=$(HOME_ECO_BANK_PIN_REPEATERS) RUN_LOG_NAME_STEM=5_8_eco_route2
.PHONY: eco-route2-home
eco-route2-home: eco-route-home
	$(call stage,htm_home,eco_route2,$(home_eco_route2_inputs),$(home_eco_route2_run),$(home_eco_route2_before))

finish-home: eco-route2-home
	$(call stage,htm_home,finish,build/htm_home/eco_route2.stamp $(BANK_DIR)/6_final.gds,do-finish do-gds,$(home_lefs_aside))

# Static IR drop of the top grid on the floorplan, bumps to bank pins; fails above 2.0%
ir-floorplan-home: floorplan-home
	IR_DB=build/htm_home/2_floorplan.odb IR_OUT=build/htm_home/ir \
	  openroad -no_init -no_splash -exit -threads 1 scripts/ir_floorplan.tcl

# Feed points of the supply bumps for sign-off's IR analysis, written to
# signoff/htm_home.sources.toml, which is committed
.PHONY: bump-sources
bump-sources: floorplan-home
	SOURCES_DB=build/htm_home/2_floorplan.odb openroad -no_init -no_splash -exit -threads 1 scripts/bump_sources.tcl

early-home: place-home
	signoff run signoff/htm_home.toml --early build/htm_home/3_place.odb --out build/signoff/htm_home.early

# Slack at both corners, worst paths, cell counts and a picture of a saved stage (STAGE=3_place)
.PHONY: report-home
report-home:
	QT_QPA_PLATFORM=offscreen $(call orfs,htm_home) run RUN_SCRIPT=flow/common/report_stage.tcl REPORT_STAGE=$(STAGE)

# The top's own abstract and timing views for hand-off, one OpenROAD session a corner
.PHONY: abstract-home
abstract-home: finish-home
	$(call abstract_views,htm_home,build/htm_home,,$(BANK_DIR)/htm_bank_typical.lib,abstract)
