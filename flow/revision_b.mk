# revision B: release 1.1's function on a new all-layer layout, under build/b
# the stage scripts are revision A's, and each difference comes from flow/revision_b.tcl
B_DIR := build/b
B_FLOW := $(B_DIR)/flow
B_BACKEND := $(B_DIR)/backend
B_CONFIG := signoff/hilsa_zb_b.toml
B_OPENROAD := REVISION=b openroad -exit -no_init -threads 8
B_SETTINGS := flow/db_procs.tcl flow/revision_b.tcl flow/spare_procs.tcl flow/crossing_procs.tcl scripts/wire_fit/net_estimates.tcl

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

define b_stage
@mkdir -p $(B_DIR)/logs $(B_DIR)/reports
@start=$$(date +%s); $(3) $(B_OPENROAD) $(1) > $(B_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(B_DIR)/logs/$(2).log; exit 1; }; \
  echo "revision B: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# the patched copy's synthesis, which the ECO configuration also reads
$(B_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call b_checksums,2_floorplan,$(B_FLOW)/1_synth.v flow/floorplan.tcl flow/kit.tcl $(B_SETTINGS) $(FLOW_SDC)))
$(B_FLOW)/2_floorplan.odb: $(B_DIR)/2_floorplan.sha
	$(call b_stage,flow/floorplan.tcl,2_floorplan)

$(eval $(call b_checksums,3_grid,$(B_FLOW)/2_floorplan.odb flow/grid.tcl flow/kit.tcl $(B_SETTINGS)))
$(B_FLOW)/3_grid.odb: $(B_DIR)/3_grid.sha
	$(call b_stage,flow/grid.tcl,3_grid)

# global placement, then the spare clusters on their grid
$(eval $(call b_checksums,4_gplace,$(B_FLOW)/3_grid.odb flow/global_place.tcl flow/kit.tcl $(B_SETTINGS) $(FLOW_SDC)))
$(B_FLOW)/4_gplace.odb: $(B_DIR)/4_gplace.sha
	$(call b_stage,flow/global_place.tcl,4_gplace)
	@grep '^spares:' $(B_DIR)/logs/4_gplace.log

$(eval $(call b_checksums,5_place,$(B_FLOW)/4_gplace.odb flow/place.tcl flow/kit.tcl $(B_SETTINGS) $(FLOW_SDC)))
$(B_FLOW)/5_place.odb: $(B_DIR)/5_place.sha
	@mkdir -p $(B_FLOW)/reports
	$(call b_stage,flow/place.tcl,5_place)

$(eval $(call b_checksums,scan,$(B_FLOW)/5_place.odb flow/scan.tcl flow/kit.tcl $(B_SETTINGS) $(DB_PROCS) $(MODE_SDC)))
$(B_BACKEND)/scan.odb: $(B_DIR)/scan.sha
	@mkdir -p $(B_BACKEND)
	$(call b_stage,flow/scan.tcl,scan,PLACED_DB=$(B_FLOW)/5_place.odb)

$(eval $(call b_checksums,cts,$(B_BACKEND)/scan.odb flow/cts.tcl flow/hold.tcl flow/kit.tcl $(B_SETTINGS) $(DB_PROCS) \
  $(TIMING_PROCS) flow/clock_procs.tcl $(MODE_SDC)))
$(B_BACKEND)/cts.odb: $(B_DIR)/cts.sha
	$(call b_stage,flow/cts.tcl,cts)
	$(call b_stage,flow/hold.tcl,cts_hold_bist,MODE=bist DB_IN=$(B_BACKEND)/cts_func.odb DB_OUT=$(B_BACKEND)/cts_bist.odb)
	$(call b_stage,flow/hold.tcl,cts_hold_shift,MODE=shift DB_IN=$(B_BACKEND)/cts_bist.odb DB_OUT=$@)
	$(call b_stage,flow/timing.tcl,cts_timing_func,DB=$@ STAGE=cts MODE=func)
	$(call b_stage,flow/timing.tcl,cts_timing_shift,DB=$@ STAGE=cts MODE=shift)
	$(call b_stage,flow/timing.tcl,cts_timing_bist,DB=$@ STAGE=cts MODE=bist)
	@grep -h '^timing ' $(B_DIR)/logs/cts_timing_*.log

$(eval $(call b_checksums,route,$(B_BACKEND)/cts.odb flow/route.tcl flow/kit.tcl $(B_SETTINGS) $(MODE_SDC)))
$(B_BACKEND)/routed.odb: $(B_DIR)/route.sha
	$(call b_stage,flow/route.tcl,route)

# checks in CI on the placed design, spares included
b-ci-flow: $(B_FLOW)/5_place.odb
	$(call b_stage,flow/check_constraints.tcl,check_func,DB=$< SDC=constraints/hilsa_zb_func.sdc)
	$(call b_stage,flow/check_physical.tcl,check_physical,DB=$<)
	$(call b_stage,scripts/check_floorplan.tcl,check_floorplan,DB=$<)
	$(call b_stage,scripts/check_spares.tcl,check_spares,DB=$<)
	@grep -h '^spares:' $(B_DIR)/logs/check_spares.log
	signoff run $(B_CONFIG) --early $< --out build/signoff/b_early

# the routed database before any later stage: corner parasitics, the clock tree at each
# corner against the stage bars, and the tail of the wire estimates
B_ROUTE_CHECKS := $(B_DIR)/route_checks
B_TREE_BARS := INSERTION_LIMIT=2.85 SKEW_LIMIT=0.57 SPREAD_LIMIT=0.27 GROUP_LIMIT=0.22

.PHONY: b-route-checks

$(B_BACKEND)/routed_slow.spef: $(B_BACKEND)/routed.odb flow/extract_corners.tcl flow/parasitics_procs.tcl
	$(call b_stage,flow/extract_corners.tcl,route_extract,DB=$< SPEF_PREFIX=$(B_BACKEND)/routed)

b-route-checks: $(B_BACKEND)/routed_slow.spef
	@mkdir -p $(B_ROUTE_CHECKS)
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
	exit $$status
