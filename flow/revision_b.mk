# revision B: release 1.1's function on a new all-layer layout, under build/b
# the stage scripts are revision A's, and each difference comes from flow/revision_b.tcl;
# revision C runs the same rules on its own source and folder (flow/revision_c.mk)
B_DIR := build/b
B_FLOW := $(B_DIR)/flow
B_BACKEND := $(B_DIR)/backend
B_CONFIG := signoff/hilsa_zb_b.toml
B_REVISION := b
B_NAME := B
B_EXTRA_SETTINGS :=
B_SYNTH_SOURCE := $(ECO_FLOW)/1_synth.v
B_SRC_TARGET := eco-src
B_RTL_FILES = $(ECO_RTL_FILES)
B_BENCH_FILES = $(ECO_BENCH_FILES)
B_ID = $(ECO_ID)
B_RELEASE_VIEWS_DIR := views_2.0
B_EARLY_OUT := build/signoff/b_early
B_OPENROAD := REVISION=$(B_REVISION) openroad -exit -no_init -threads 8
B_PLACE_PROCS := flow/db_procs.tcl flow/spare_procs.tcl flow/crossing_procs.tcl
B_ROUTE_PROCS := flow/crossing_checks.tcl scripts/wire_fit/net_estimates.tcl

.PHONY: b-synth b-floorplan b-place b-scan b-cts b-route b-gds b-ci-flow

b-synth: $(B_FLOW)/1_synth.v
b-floorplan: $(B_FLOW)/3_grid.odb
b-place: $(B_FLOW)/5_place.odb
b-scan: $(B_BACKEND)/scan.odb
b-cts: $(B_BACKEND)/cts.odb
b-route: $(B_BACKEND)/routed.odb

define b_checksums
$(B_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a stage's checksum takes the settings file only up to the section of the first later stage,
# so that a setting of the tree or routing does not redo placement; a renamed section
# heading takes the whole file, which redoes more, never less
define b_settings
$(B_DIR)/settings/$(1).tcl: flow/revision_b.tcl $(B_EXTRA_SETTINGS) FORCE
	@mkdir -p $$(@D)
	@awk '/^# $(2)$$$$/ {stop = 1} !stop' $$< > $$@.new
	@$(if $(B_EXTRA_SETTINGS),cat $(B_EXTRA_SETTINGS) >> $$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call b_settings,floorplan,placement))
$(eval $(call b_settings,place,back end))
$(eval $(call b_settings,scan,clock tree))
$(eval $(call b_settings,cts,routing))
$(eval $(call b_settings,route,end of settings))

define b_stage
@mkdir -p $(B_DIR)/logs $(B_DIR)/reports
@start=$$(date +%s); $(3) $(B_OPENROAD) $(1) > $(B_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(B_DIR)/logs/$(2).log; exit 1; }; \
  echo "revision $(B_NAME): $(2) done in $$(( $$(date +%s) - start )) s"
endef

# the patched copy's synthesis, which the ECO configuration also reads
$(B_FLOW)/1_synth.v: $(B_SYNTH_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call b_checksums,2_floorplan,$(B_FLOW)/1_synth.v flow/floorplan.tcl flow/kit.tcl $(B_DIR)/settings/floorplan.tcl $(FLOW_SDC)))
$(B_FLOW)/2_floorplan.odb: $(B_DIR)/2_floorplan.sha
	$(call b_stage,flow/floorplan.tcl,2_floorplan)

$(eval $(call b_checksums,3_grid,$(B_FLOW)/2_floorplan.odb flow/grid.tcl flow/kit.tcl $(B_DIR)/settings/floorplan.tcl))
$(B_FLOW)/3_grid.odb: $(B_DIR)/3_grid.sha
	$(call b_stage,flow/grid.tcl,3_grid)

# global placement, then the spare clusters on their grid
$(eval $(call b_checksums,4_gplace,$(B_FLOW)/3_grid.odb flow/global_place.tcl flow/kit.tcl $(B_PLACE_PROCS) $(B_DIR)/settings/place.tcl $(FLOW_SDC)))
$(B_FLOW)/4_gplace.odb: $(B_DIR)/4_gplace.sha
	$(call b_stage,flow/global_place.tcl,4_gplace)
	@grep '^spares:' $(B_DIR)/logs/4_gplace.log

$(eval $(call b_checksums,5_place,$(B_FLOW)/4_gplace.odb flow/place.tcl flow/kit.tcl $(B_PLACE_PROCS) $(B_DIR)/settings/place.tcl $(FLOW_SDC)))
$(B_FLOW)/5_place.odb: $(B_DIR)/5_place.sha
	@mkdir -p $(B_FLOW)/reports
	$(call b_stage,flow/place.tcl,5_place)

$(eval $(call b_checksums,scan,$(B_FLOW)/5_place.odb flow/scan.tcl flow/kit.tcl $(B_DIR)/settings/scan.tcl $(DB_PROCS) $(MODE_SDC)))
$(B_BACKEND)/scan.odb: $(B_DIR)/scan.sha
	@mkdir -p $(B_BACKEND)
	$(call b_stage,flow/scan.tcl,scan,PLACED_DB=$(B_FLOW)/5_place.odb)

$(eval $(call b_checksums,cts,$(B_BACKEND)/scan.odb flow/cts.tcl flow/hold.tcl flow/kit.tcl $(B_DIR)/settings/cts.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl $(MODE_SDC)))
$(B_BACKEND)/cts.odb: $(B_DIR)/cts.sha
	$(call b_stage,flow/cts.tcl,cts)
	$(call b_stage,flow/hold.tcl,cts_hold_bist,MODE=bist DB_IN=$(B_BACKEND)/cts_func.odb DB_OUT=$(B_BACKEND)/cts_bist.odb)
	$(call b_stage,flow/hold.tcl,cts_hold_shift,MODE=shift DB_IN=$(B_BACKEND)/cts_bist.odb DB_OUT=$@)
	$(call b_stage,flow/timing.tcl,cts_timing_func,DB=$@ STAGE=cts MODE=func)
	$(call b_stage,flow/timing.tcl,cts_timing_shift,DB=$@ STAGE=cts MODE=shift)
	$(call b_stage,flow/timing.tcl,cts_timing_bist,DB=$@ STAGE=cts MODE=bist)
	@grep -h '^timing ' $(B_DIR)/logs/cts_timing_*.log

$(eval $(call b_checksums,route,$(B_BACKEND)/cts.odb flow/route.tcl flow/kit.tcl $(B_ROUTE_PROCS) $(DB_PROCS) $(TIMING_PROCS) \
  $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/routed.odb: $(B_DIR)/route.sha
	$(call b_stage,flow/route.tcl,route)

# checks in CI on the placed design, spares included
b-ci-flow: $(B_FLOW)/5_place.odb
	$(call b_stage,flow/check_constraints.tcl,check_func,DB=$< SDC=constraints/hilsa_zb_func.sdc)
	$(call b_stage,flow/check_physical.tcl,check_physical,DB=$<)
	$(call b_stage,scripts/check_floorplan.tcl,check_floorplan,DB=$<)
	$(call b_stage,scripts/check_spares.tcl,check_spares,DB=$<)
	@grep -h '^spares:' $(B_DIR)/logs/check_spares.log
	signoff run $(B_CONFIG) --early $< --out $(B_EARLY_OUT)

# the routed database before any later stage: corner parasitics, the clock tree at each
# corner against the stage bars, and the tail of the wire estimates
B_ROUTE_CHECKS := $(B_DIR)/route_checks
B_TREE_BARS := INSERTION_LIMIT=2.85 SKEW_LIMIT=0.57 SPREAD_LIMIT=0.27 GROUP_LIMIT=0.22

.PHONY: b-route-checks

$(eval $(call b_checksums,route_extract,$(B_BACKEND)/routed.odb flow/extract_corners.tcl flow/parasitics_procs.tcl))
$(B_BACKEND)/routed_slow.spef: $(B_DIR)/route_extract.sha
	$(call b_stage,flow/extract_corners.tcl,route_extract,DB=$(B_BACKEND)/routed.odb SPEF_PREFIX=$(B_BACKEND)/routed)

b-route-checks: $(B_BACKEND)/routed_slow.spef
	@mkdir -p $(B_ROUTE_CHECKS)
	@ln -sfn $(abspath $(B_BACKEND))/routed.odb $(B_ROUTE_CHECKS)/final.odb
	@status=0; \
	for corner in slow typ fast; do \
	  DB=$(B_BACKEND)/routed.odb SPEF=$(B_BACKEND)/routed_$$corner.spef CORNER=$$corner $(B_TREE_BARS) \
	    openroad -exit -no_init -threads 8 scripts/check_clock_tree.tcl > $(B_ROUTE_CHECKS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h '^MISS\|^clock tree at\|insertion delay\|skew\|spread' $(B_ROUTE_CHECKS)/clock_tree_$$corner.log; \
	done; \
	DB=$(B_BACKEND)/routed.odb SPEF=$(B_BACKEND)/routed_slow.spef OUT=$(B_ROUTE_CHECKS)/net_loads.csv \
	  openroad -exit -no_init -threads 8 scripts/wire_fit/net_loads.tcl > $(B_ROUTE_CHECKS)/net_loads.log 2>&1 || status=1; \
	python3 scripts/wire_fit/tail_check.py $(B_BACKEND)/net_estimates.csv $(B_ROUTE_CHECKS)/net_loads.csv \
	  > $(B_ROUTE_CHECKS)/tail_check.log 2>&1 || status=1; \
	grep -h '^tail check' $(B_ROUTE_CHECKS)/tail_check.log; \
	if [ ! -s $(B_BACKEND)/reports/route_crossings.rpt ]; then echo "crossing: no report"; status=1; \
	elif grep -q MISS $(B_BACKEND)/reports/route_crossings.rpt; then grep MISS $(B_BACKEND)/reports/route_crossings.rpt; status=1; \
	else echo "crossing: $$(wc -l < $(B_BACKEND)/reports/route_crossings.rpt) segments within the limit"; fi; \
	signoff run $(B_CONFIG) -D layout=$(B_ROUTE_CHECKS) --only electrical,clocks -j $(SIGNOFF_CORES) \
	  --out build/signoff/b_routed > $(B_ROUTE_CHECKS)/signoff.log 2>&1 || status=1; \
	grep -h '^\(PASS\|FAIL\|SIGNOFF\)' $(B_ROUTE_CHECKS)/signoff.log; \
	exit $$status

# repair on the routed database: electrical limits, hold in every mode, antennas, on the
# corner parasitics of the route
$(eval $(call b_checksums,eco,$(B_BACKEND)/routed.odb $(B_BACKEND)/routed_slow.spef flow/eco.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/eco_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/repaired.odb: $(B_DIR)/eco.sha
	$(call b_stage,flow/eco.tcl,eco,DB_IN=$(B_BACKEND)/routed.odb SPEF_IN=$(B_BACKEND)/routed_typ.spef \
	  SPEF_SLOW=$(B_BACKEND)/routed_slow.spef SPEF_FAST=$(B_BACKEND)/routed_fast.spef DB_OUT=$@ ECO_DIR=$(B_BACKEND)/repair)
	@grep -h '^eco: \(before\|after\)' $(B_DIR)/logs/eco.log

# the clock stage on the repaired database: the clock-pin slew mended by flow/clock_split.tcl,
# then revision A's three clock balance rounds (flow/clock_eco.tcl) with its windows, each
# round on the extraction of the one before
.PHONY: b-clock

b-clock: $(B_BACKEND)/clock_eco_3/final.odb

$(eval $(call b_checksums,repair_extract,$(B_BACKEND)/repaired.odb flow/extract_corners.tcl flow/parasitics_procs.tcl))
$(B_BACKEND)/repair/after_slow.spef: $(B_DIR)/repair_extract.sha
	$(call b_stage,flow/extract_corners.tcl,repair_extract,DB=$(B_BACKEND)/repaired.odb SPEF_PREFIX=$(B_BACKEND)/repair/after)

$(eval $(call b_checksums,clock_split,$(B_BACKEND)/repair/after_slow.spef flow/clock_split.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/clock_split/final.odb: $(B_DIR)/clock_split.sha
	$(call b_stage,flow/clock_split.tcl,clock_split,DB_IN=$(B_BACKEND)/repaired.odb SPEF_PREFIX=$(B_BACKEND)/repair/after \
	  DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_split)
	@grep -h '^clock_split: \(before\|after\|flop clock\|[0-9]\)' $(B_DIR)/logs/clock_split.log

$(eval $(call b_checksums,clock_eco,$(B_BACKEND)/clock_split/final.odb flow/clock_eco.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/clock_eco_3/final.odb: $(B_DIR)/clock_eco.sha
	$(call b_stage,flow/clock_eco.tcl,clock_eco_1,ROUND=1 DB_IN=$(B_BACKEND)/clock_split/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_split/after DB_OUT=$(B_BACKEND)/clock_eco_1/final.odb ECO_DIR=$(B_BACKEND)/clock_eco_1)
	$(call b_stage,flow/clock_eco.tcl,clock_eco_2,ROUND=2 DB_IN=$(B_BACKEND)/clock_eco_1/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_eco_1/after DB_OUT=$(B_BACKEND)/clock_eco_2/final.odb ECO_DIR=$(B_BACKEND)/clock_eco_2)
	$(call b_stage,flow/clock_eco.tcl,clock_eco_3,ROUND=3 DB_IN=$(B_BACKEND)/clock_eco_2/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_eco_2/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_eco_3)
	@grep -h '^clock_eco: \(before\|after\|flops at slow\)' $(B_DIR)/logs/clock_eco_[123].log

# the last repair on the clock stage's database: electrical limits and hold to 0.04 ns
$(eval $(call b_checksums,final_repair,$(B_BACKEND)/clock_eco_3/final.odb flow/final_repair.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/final_repair/final.odb: $(B_DIR)/final_repair.sha
	$(call b_stage,flow/final_repair.tcl,final_repair,DB_IN=$(B_BACKEND)/clock_eco_3/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_eco_3/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/final_repair)
	@grep -h '^final_repair: \(before\|after\)' $(B_DIR)/logs/final_repair.log

# two macro clock lead rounds (flow/clock_lead.tcl) after the last repair, each on the
# extraction of the one before: cells of a port group's macro clock path and of its flops'
# tree swapped in place until its macro pins lie inside the lead window and the skew limit at
# slow; they come last since every reroute before them moved the leads by up to 0.04 ns
.PHONY: b-clock-lead

b-clock-lead: $(B_BACKEND)/clock_lead_2/final.odb

$(eval $(call b_checksums,clock_lead,$(B_BACKEND)/final_repair/final.odb flow/clock_lead.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/clock_lead_2/final.odb: $(B_DIR)/clock_lead.sha
	$(call b_stage,flow/clock_lead.tcl,clock_lead_1,ROUND=1 DB_IN=$(B_BACKEND)/final_repair/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/final_repair/after DB_OUT=$(B_BACKEND)/clock_lead_1/final.odb ECO_DIR=$(B_BACKEND)/clock_lead_1)
	$(call b_stage,flow/clock_lead.tcl,clock_lead_2,ROUND=2 DB_IN=$(B_BACKEND)/clock_lead_1/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_lead_1/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_lead_2)
	@grep -h '^clock_lead: \(before\|after\|u_\|[0-9]\)' $(B_DIR)/logs/clock_lead_[12].log

# revision C only (B_CLOCK_TRIM set): the clock trim stage (flow/clock_trim.tcl) takes pads out
# above late leaves and a buffer out of a macro clock path whose lead is short, and a third
# lead round follows it on its extraction
B_CLOCK_LAST := $(B_BACKEND)/clock_lead_2/final.odb
ifneq ($(B_CLOCK_TRIM),)
B_CLOCK_LAST := $(B_BACKEND)/clock_lead_3/final.odb

$(eval $(call b_checksums,clock_trim,$(B_BACKEND)/clock_lead_2/final.odb flow/clock_trim.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/clock_trim/final.odb: $(B_DIR)/clock_trim.sha
	$(call b_stage,flow/clock_trim.tcl,clock_trim,DB_IN=$(B_BACKEND)/clock_lead_2/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_lead_2/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_trim)
	@grep -h '^clock_trim: \(before\|after\|flops\|clock_leaf\|clk_delay\|u_\|[0-9]\)' $(B_DIR)/logs/clock_trim.log

$(eval $(call b_checksums,clock_lead_3,$(B_BACKEND)/clock_trim/final.odb flow/clock_lead.tcl $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl $(MODE_SDC)))
$(B_BACKEND)/clock_lead_3/final.odb: $(B_DIR)/clock_lead_3.sha
	$(call b_stage,flow/clock_lead.tcl,clock_lead_3,ROUND=3 DB_IN=$(B_BACKEND)/clock_trim/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_trim/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_lead_3)
	@grep -h '^clock_lead: \(before\|after\|u_\|[0-9]\)' $(B_DIR)/logs/clock_lead_3.log
endif

# revision C only (B_MACRO_DIODES set): a diode beside every macro input pin and every gate
# that a macro output drives (flow/macro_diodes.tcl) after the last clock stage, a fourth lead
# round, since the diodes and the new routes of the macro clock nets move the leads by up to
# 0.04 ns, and the diode stage again for any pin that the round's hold repair left bare
B_PORT_NETS_INPUT := $(B_CLOCK_LAST)
ifneq ($(B_MACRO_DIODES),)
B_PORT_NETS_INPUT := $(B_BACKEND)/macro_diodes_4/final.odb
B_DIODE_PROCS := $(DB_PROCS) $(TIMING_PROCS) flow/clock_procs.tcl flow/eco_procs.tcl flow/parasitics_procs.tcl flow/kit.tcl \
  $(B_DIR)/settings/route.tcl $(MODE_SDC)

$(eval $(call b_checksums,macro_diodes,$(B_CLOCK_LAST) flow/macro_diodes.tcl flow/strict_antenna.tcl $(B_DIODE_PROCS)))
$(B_BACKEND)/macro_diodes/final.odb: $(B_DIR)/macro_diodes.sha
	$(call b_stage,flow/macro_diodes.tcl,macro_diodes,DB_IN=$(B_CLOCK_LAST) \
	  SPEF_PREFIX=$(dir $(B_CLOCK_LAST))after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/macro_diodes)
	@grep -h '^macro_diodes: \(before\|after\|strict\|pin to diode\|macro data\|[0-9]\)' $(B_DIR)/logs/macro_diodes.log

$(eval $(call b_checksums,clock_lead_4,$(B_BACKEND)/macro_diodes/final.odb flow/clock_lead.tcl $(B_DIODE_PROCS)))
$(B_BACKEND)/clock_lead_4/final.odb: $(B_DIR)/clock_lead_4.sha
	$(call b_stage,flow/clock_lead.tcl,clock_lead_4,ROUND=4 DB_IN=$(B_BACKEND)/macro_diodes/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/macro_diodes/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/clock_lead_4)
	@grep -h '^clock_lead: \(before\|after\|u_\|[0-9]\)' $(B_DIR)/logs/clock_lead_4.log

$(eval $(call b_checksums,macro_diodes_2,$(B_BACKEND)/clock_lead_4/final.odb flow/macro_diodes.tcl flow/strict_antenna.tcl $(B_DIODE_PROCS)))
$(B_BACKEND)/macro_diodes_2/final.odb: $(B_DIR)/macro_diodes_2.sha
	$(call b_stage,flow/macro_diodes.tcl,macro_diodes_2,DB_IN=$(B_BACKEND)/clock_lead_4/final.odb \
	  SPEF_PREFIX=$(B_BACKEND)/clock_lead_4/after DB_OUT=$@ ECO_DIR=$(B_BACKEND)/macro_diodes_2)
	@grep -h '^macro_diodes: \(before\|after\|strict\|every pin\|pin to diode\|macro data\|[0-9]\)' $(B_DIR)/logs/macro_diodes_2.log

# the fourth round moved one port group out of the lead window (its estimate missed the
# extraction of a rerouted macro clock net by 0.13 ns), and the fifth left two groups up to
# 0.015 ns outside it, so the fifth and sixth rounds each run with the diode stage after them
# (round, database in, diode stage out)
define b_lead_diode_round
$$(eval $$(call b_checksums,clock_lead_$(1),$$(B_BACKEND)/$(2)/final.odb flow/clock_lead.tcl $$(B_DIODE_PROCS)))
$$(B_BACKEND)/clock_lead_$(1)/final.odb: $$(B_DIR)/clock_lead_$(1).sha
	$$(call b_stage,flow/clock_lead.tcl,clock_lead_$(1),ROUND=$(1) DB_IN=$$(B_BACKEND)/$(2)/final.odb \
	  SPEF_PREFIX=$$(B_BACKEND)/$(2)/after DB_OUT=$$@ ECO_DIR=$$(B_BACKEND)/clock_lead_$(1))
	@grep -h '^clock_lead: \(before\|after\|u_\|[0-9]\)' $$(B_DIR)/logs/clock_lead_$(1).log

$$(eval $$(call b_checksums,$(3),$$(B_BACKEND)/clock_lead_$(1)/final.odb flow/macro_diodes.tcl flow/strict_antenna.tcl $$(B_DIODE_PROCS)))
$$(B_BACKEND)/$(3)/final.odb: $$(B_DIR)/$(3).sha
	$$(call b_stage,flow/macro_diodes.tcl,$(3),DB_IN=$$(B_BACKEND)/clock_lead_$(1)/final.odb \
	  SPEF_PREFIX=$$(B_BACKEND)/clock_lead_$(1)/after DB_OUT=$$@ ECO_DIR=$$(B_BACKEND)/$(3))
	@grep -h '^macro_diodes: \(before\|after\|strict\|every pin\|pin to diode\|macro data\|[0-9]\)' $$(B_DIR)/logs/$(3).log
endef
$(eval $(call b_lead_diode_round,5,macro_diodes_2,macro_diodes_3))
$(eval $(call b_lead_diode_round,6,macro_diodes_3,macro_diodes_4))
endif

# each port's net takes the port's name, so that the netlist written from the database is right
$(eval $(call b_checksums,port_nets,$(B_PORT_NETS_INPUT) flow/port_nets.tcl flow/kit.tcl))
$(B_BACKEND)/port_nets.odb: $(B_DIR)/port_nets.sha
	$(call b_stage,flow/port_nets.tcl,port_nets,DB_IN=$(B_PORT_NETS_INPUT) DB_OUT=$@)
	@grep -h '^port_nets:' $(B_DIR)/logs/port_nets.log

# the final database of revision B, its parasitics, GDS and hand-off views
B_FINAL_INPUT ?= $(B_BACKEND)/port_nets.odb

.PHONY: b-final b-gds b-views

b-final: $(B_BACKEND)/final.odb
b-gds: $(B_BACKEND)/hilsa_zb.gds

$(eval $(call b_checksums,finish,$(B_FINAL_INPUT) flow/finish.tcl flow/parasitics_procs.tcl flow/kit.tcl $(B_DIR)/settings/route.tcl))
$(B_BACKEND)/final.odb: $(B_DIR)/finish.sha
	$(call b_stage,flow/finish.tcl,finish,DB_IN=$(B_FINAL_INPUT) LAYOUT_DIR=$(B_BACKEND))

$(eval $(call b_checksums,gds,$(B_BACKEND)/final.odb flow/gds.py))
$(B_BACKEND)/hilsa_zb.gds: $(B_DIR)/gds.sha
	@echo "revision $(B_NAME): gds"
	@klayout -b -r flow/gds.py -rd def_file=$(B_BACKEND)/hilsa_zb.def -rd gds_file=$@ \
	  -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(B_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(B_DIR)/logs/gds.log; exit 1; }

B_VIEWS := $(B_BACKEND)/views

define b_views_session
@echo "views: revision $(B_NAME) $(2)"
@start=$$(date +%s); $(3) DB=$(B_BACKEND)/final.odb VIEWS_DIR=$(B_VIEWS) $(BACKEND_OPENROAD) $(1) \
  > $(B_VIEWS)/logs/$(2).log 2>&1 || { tail -n 30 $(B_VIEWS)/logs/$(2).log; exit 1; }; \
  echo "views: revision $(B_NAME) $(2) done in $$(( $$(date +%s) - start )) s"
endef

b-views: $(B_BACKEND)/hilsa_zb.gds
	@mkdir -p $(B_VIEWS)/logs
	@cd $(B_VIEWS) && rm -f $(HANDOFF_VIEWS)
	@cp $(B_BACKEND)/hilsa_zb.gds $(B_BACKEND)/hilsa_zb.v $(B_VIEWS)
	$(call b_views_session,flow/views.tcl,slow,CORNER=slow)
	$(call b_views_session,flow/views.tcl,typ,CORNER=typ)
	$(call b_views_session,flow/views.tcl,fast,CORNER=fast)
	$(call b_views_session,flow/views_sdc.tcl,func,MODE=func)
	$(call b_views_session,flow/views_sdc.tcl,shift,MODE=shift)
	$(call b_views_session,flow/views_sdc.tcl,bist,MODE=bist)
	@cd $(B_VIEWS) && missing=$$(for view in $(HANDOFF_VIEWS); do [ -s $$view ] || echo $$view; done); \
	  if [ -n "$$missing" ]; then echo "views: missing or empty in $(B_VIEWS):" $$missing; exit 1; fi; \
	  ls -l $(HANDOFF_VIEWS)

# every own check on revision B's final database, the patched RTL and bench, and its views
B_CHECKS_DIR := $(B_DIR)/checks
B_CURRENT_DIR ?= build/signoff/hilsa_zb_b/ir
B_CHECK_SETTINGS = CHECKS_DIR=$(B_CHECKS_DIR) \
  CHECKS_RTL_FILES="$(B_RTL_FILES)" BENCH_FILES="$(B_BENCH_FILES)" \
  FINAL_DB=$(B_BACKEND)/final.odb FINAL_SPEF=$(B_BACKEND)/hilsa_zb.spef \
  BACKEND_CHECKS_LAYOUT=$(B_BACKEND) BACKEND_CHECKS_LOGS=$(B_CHECKS_DIR)/backend \
  BACKEND_CHECKS_REPORTS=$(B_CHECKS_DIR)/backend \
  SCAN_SIM_DB=$(B_BACKEND)/final.odb SCAN_LOG=$(B_DIR)/logs/scan.log \
  POWER_DB=$(B_BACKEND)/final.odb POWER_SPEF=$(B_BACKEND)/hilsa_zb.spef \
  POWER_REPORTS_DIR=$(B_CHECKS_DIR)/power_reports POWER_REPORTS_SPEF=$(B_BACKEND)/after_typ.spef \
  IR_SPEF=$(B_BACKEND)/after_typ.spef CURRENT_DIR=$(B_CURRENT_DIR) \
  BIST_SIM_NETLIST=$(B_BACKEND)/hilsa_zb.v BIST_ID=$(B_ID) \
  VIEWS_CHECK_VIEWS=$(B_VIEWS) VIEWS_CHECK_DB=$(B_BACKEND)/final.odb

.PHONY: b-own-checks

b-own-checks: $(B_SRC_TARGET)
	@for file in $(B_BACKEND)/final.odb $(B_BACKEND)/hilsa_zb.spef $(B_BACKEND)/hilsa_zb.v $(B_BACKEND)/hilsa_zb.gds \
	  $(addprefix $(B_VIEWS)/,$(HANDOFF_VIEWS)); do \
	  [ -s $$file ] || { echo "b-own-checks: $$file is missing"; exit 1; }; done
	@mkdir -p $(B_CHECKS_DIR)
	$(MAKE) -k -o $(B_BACKEND)/hilsa_zb.gds $(B_CHECK_SETTINGS) $(OWN_CHECKS)

# pictures of revision B, with the spare clusters and the strip crossings marked
runs/revision_b_placed.png: $(B_FLOW)/5_place.odb scripts/spare_picture.py
	klayout -zz -r scripts/spare_picture.py -rd layout=$(B_FLOW)/5_place.def -rd picture=$@

runs/revision_b_routed.png: $(B_BACKEND)/final.odb scripts/spare_picture.py
	klayout -zz -r scripts/spare_picture.py -rd layout=$(B_BACKEND)/hilsa_zb.def -rd picture=$@

# views of release 2.0 that chip integration takes, committed under views_2.0/ and compared
# by revision B's rebuilt check; the GDS, netlist and parasitics are listed by size and hash
.PHONY: b-release-views

b-release-views:
	@cd $(B_VIEWS) && for view in $(RELEASE_VIEWS) $(LISTED_VIEWS); do \
	  [ -s $$view ] || { echo "b-release-views: $(B_VIEWS)/$$view is missing, run make b-views"; exit 1; }; done
	@mkdir -p $(B_RELEASE_VIEWS_DIR)
	@cd $(B_VIEWS) && cp $(RELEASE_VIEWS) $(CURDIR)/$(B_RELEASE_VIEWS_DIR)/
	@{ echo "# written by make b-release-views from $(B_VIEWS): view, bytes, sha256"; \
	  cd $(B_VIEWS) && for view in $(LISTED_VIEWS); do \
	    echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; done; } > $(B_RELEASE_VIEWS_DIR)/listed_views.txt
	@cat $(B_RELEASE_VIEWS_DIR)/listed_views.txt
