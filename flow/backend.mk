BACKEND_DIR := build/backend
BACKEND_LOGS := $(BACKEND_DIR)/logs
BACKEND_REPORTS := $(BACKEND_DIR)/reports
PLACED_DB ?= build/flow/5_place.odb
BACKEND_OPENROAD := openroad -exit -no_init -threads 8
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
MODE_SDC = constraints/hilsa_zb_mission.sdc constraints/hilsa_zb_crossings.sdc \
  constraints/hilsa_zb_func.sdc constraints/hilsa_zb_shift.sdc constraints/hilsa_zb_bist.sdc

.PHONY: scan cts route eco close gds views backend-checks

scan: $(BACKEND_DIR)/scan.odb
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/routed.odb
eco: $(BACKEND_DIR)/repaired.odb
close: $(BACKEND_DIR)/final.odb
gds: $(BACKEND_DIR)/hilsa_zb.gds

# procedure files by purpose, each sourced by the stages that call it
DB_PROCS := flow/db_procs.tcl
TIMING_PROCS := flow/timing_procs.tcl
STAGE_PROCS := flow/db_procs.tcl flow/timing_procs.tcl flow/parasitics_procs.tcl flow/clock_procs.tcl flow/eco_procs.tcl

# a stage runs again only when the content of its inputs changes
define backend_checksums
$(BACKEND_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define backend_stage
@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
@echo "backend: $(2)"
@$(3) $(BACKEND_OPENROAD) $(1) > $(BACKEND_LOGS)/$(2).log 2>&1 || { tail -n 30 $(BACKEND_LOGS)/$(2).log; exit 1; }
endef

# setup at slow and hold at fast in each mode
define backend_timing
$(call backend_stage,flow/timing.tcl,$(2)_timing_func,DB=$(1) STAGE=$(2) MODE=func $(3))
$(call backend_stage,flow/timing.tcl,$(2)_timing_shift,DB=$(1) STAGE=$(2) MODE=shift $(3))
$(call backend_stage,flow/timing.tcl,$(2)_timing_bist,DB=$(1) STAGE=$(2) MODE=bist $(3))
@cat $(BACKEND_LOGS)/$(2)_timing_*.log | grep '^timing '
endef

# scan chains
$(eval $(call backend_checksums,scan,$(PLACED_DB) flow/scan.tcl flow/kit.tcl $(DB_PROCS) $(MODE_SDC)))
$(BACKEND_DIR)/scan.odb: $(BACKEND_DIR)/scan.sha
	$(call backend_stage,flow/scan.tcl,scan,PLACED_DB=$(PLACED_DB))
	$(call backend_timing,$@,scan)

# clock tree, then hold in the test modes
$(eval $(call backend_checksums,cts,$(BACKEND_DIR)/scan.odb flow/cts.tcl flow/hold.tcl flow/kit.tcl $(DB_PROCS) $(TIMING_PROCS) \
  flow/clock_procs.tcl $(MODE_SDC)))
$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.sha
	$(call backend_stage,flow/cts.tcl,cts)
	$(call backend_stage,flow/hold.tcl,cts_hold_bist,MODE=bist DB_IN=$(BACKEND_DIR)/cts_func.odb DB_OUT=$(BACKEND_DIR)/cts_bist.odb)
	$(call backend_stage,flow/hold.tcl,cts_hold_shift,MODE=shift DB_IN=$(BACKEND_DIR)/cts_bist.odb DB_OUT=$@)
	$(call backend_timing,$@,cts)

# routing, fill and parasitics
$(eval $(call backend_checksums,route,$(BACKEND_DIR)/cts.odb flow/route.tcl flow/kit.tcl $(DB_PROCS) $(TIMING_PROCS) $(MODE_SDC)))
$(BACKEND_DIR)/routed.odb: $(BACKEND_DIR)/route.sha
	$(call backend_stage,flow/route.tcl,route)
	$(call backend_timing,$@,route,SPEF_SLOW=$(BACKEND_DIR)/routed.spef SPEF_FAST=$(BACKEND_DIR)/routed.spef)

# repair on the routed database: electrical limits, hold in every mode, antennas
$(eval $(call backend_checksums,eco,$(BACKEND_DIR)/routed.odb flow/eco.tcl $(DB_PROCS) $(TIMING_PROCS) flow/eco_procs.tcl \
  flow/kit.tcl $(MODE_SDC)))
$(BACKEND_DIR)/repaired.odb: $(BACKEND_DIR)/eco.sha
	$(call backend_stage,flow/eco.tcl,eco,DB_IN=$(BACKEND_DIR)/routed.odb SPEF_IN=$(BACKEND_DIR)/routed.spef DB_OUT=$@ ECO_DIR=$(BACKEND_DIR)/repair)

# closure on corner parasitics: long nets, clock leaves, group balance, macro clock lead, hold
$(eval $(call backend_checksums,close,$(BACKEND_DIR)/repaired.odb flow/close.tcl flow/extract.tcl $(STAGE_PROCS) flow/kit.tcl \
  $(MODE_SDC)))
# four rounds, since the routes of one round can break a limit again; each round reads the
# parasitics of its input, and the first extracts them in a session of its own
$(BACKEND_DIR)/close_4/closed.odb: $(BACKEND_DIR)/close.sha
	$(call backend_stage,flow/extract.tcl,close_extract,DB=$(BACKEND_DIR)/repaired.odb SPEF_PREFIX=$(BACKEND_DIR)/before)
	$(call backend_stage,flow/close.tcl,close_1,ROUND=1 DB_IN=$(BACKEND_DIR)/repaired.odb SPEF_PREFIX=$(BACKEND_DIR)/before \
	  DB_OUT=$(BACKEND_DIR)/close_1/closed.odb CLOSE_DIR=$(BACKEND_DIR)/close_1)
	$(call backend_stage,flow/close.tcl,close_2,ROUND=2 DB_IN=$(BACKEND_DIR)/close_1/closed.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/close_1/after DB_OUT=$(BACKEND_DIR)/close_2/closed.odb CLOSE_DIR=$(BACKEND_DIR)/close_2)
	$(call backend_stage,flow/close.tcl,close_3,ROUND=3 DB_IN=$(BACKEND_DIR)/close_2/closed.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/close_2/after DB_OUT=$(BACKEND_DIR)/close_3/closed.odb CLOSE_DIR=$(BACKEND_DIR)/close_3)
	$(call backend_stage,flow/close.tcl,close_4,ROUND=4 DB_IN=$(BACKEND_DIR)/close_3/closed.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/close_3/after DB_OUT=$@ CLOSE_DIR=$(BACKEND_DIR)/close_4)

# last repairs on the closed layout: port buffers, pins near their electrical limits, flops
# on branch nets and far leaves, then pads ahead of early gates in the second round; each
# later round mends what the routes of the one before left over
$(eval $(call backend_checksums,final_eco,$(BACKEND_DIR)/close_4/closed.odb flow/final_eco.tcl $(STAGE_PROCS) flow/kit.tcl \
  $(MODE_SDC)))
$(BACKEND_DIR)/final_eco_3/final.odb: $(BACKEND_DIR)/final_eco.sha
	$(call backend_stage,flow/final_eco.tcl,final_eco_1,ROUND=1 DB_IN=$(BACKEND_DIR)/close_4/closed.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/close_4/after DB_OUT=$(BACKEND_DIR)/final_eco_1/final.odb ECO_DIR=$(BACKEND_DIR)/final_eco_1)
	$(call backend_stage,flow/final_eco.tcl,final_eco_2,ROUND=2 DB_IN=$(BACKEND_DIR)/final_eco_1/final.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/final_eco_1/after DB_OUT=$(BACKEND_DIR)/final_eco_2/final.odb ECO_DIR=$(BACKEND_DIR)/final_eco_2)
	$(call backend_stage,flow/final_eco.tcl,final_eco_3,ROUND=3 DB_IN=$(BACKEND_DIR)/final_eco_2/final.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/final_eco_2/after DB_OUT=$@ ECO_DIR=$(BACKEND_DIR)/final_eco_3)

# clock balance on the final layout: far leaves moved near their flops, pads ahead of early
# gates and leaves, macro lead sized, then hold; the later rounds correct on the extraction
# of the one before
$(eval $(call backend_checksums,clock_eco,$(BACKEND_DIR)/final_eco_3/final.odb flow/clock_eco.tcl $(STAGE_PROCS) \
  flow/kit.tcl $(MODE_SDC)))
$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/clock_eco.sha
	$(call backend_stage,flow/clock_eco.tcl,clock_eco_1,ROUND=1 DB_IN=$(BACKEND_DIR)/final_eco_3/final.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/final_eco_3/after DB_OUT=$(BACKEND_DIR)/clock_eco_1/final.odb ECO_DIR=$(BACKEND_DIR)/clock_eco_1)
	$(call backend_stage,flow/clock_eco.tcl,clock_eco_2,ROUND=2 DB_IN=$(BACKEND_DIR)/clock_eco_1/final.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/clock_eco_1/after DB_OUT=$(BACKEND_DIR)/clock_eco_2/final.odb ECO_DIR=$(BACKEND_DIR)/clock_eco_2)
	$(call backend_stage,flow/clock_eco.tcl,clock_eco_3,ROUND=3 DB_IN=$(BACKEND_DIR)/clock_eco_2/final.odb \
	  SPEF_PREFIX=$(BACKEND_DIR)/clock_eco_2/after DB_OUT=$@ ECO_DIR=$(BACKEND_DIR))
	$(call backend_timing,$@,final,SPEF_SLOW=$(BACKEND_DIR)/after_slow.spef SPEF_FAST=$(BACKEND_DIR)/after_fast.spef)

# layout stream
$(eval $(call backend_checksums,gds,$(BACKEND_DIR)/final.odb flow/gds.py))
$(BACKEND_DIR)/hilsa_zb.gds: $(BACKEND_DIR)/gds.sha
	@echo "backend: gds"
	@klayout -b -r flow/gds.py -rd def_file=$(BACKEND_DIR)/hilsa_zb.def -rd gds_file=$@ \
	  -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(BACKEND_LOGS)/gds.log 2>&1 \
	  || { tail -n 30 $(BACKEND_LOGS)/gds.log; exit 1; }

# hand-off views of the routed block, each corner and each mode in a session of its own
VIEWS_DIR ?= $(BACKEND_DIR)/views
HANDOFF_VIEWS = hilsa_zb.gds hilsa_zb.lef hilsa_zb.v \
  hilsa_zb_slow.lib hilsa_zb_typ.lib hilsa_zb_fast.lib \
  hilsa_zb_slow.spef hilsa_zb_typ.spef hilsa_zb_fast.spef \
  hilsa_zb_func.sdc hilsa_zb_shift.sdc hilsa_zb_bist.sdc

define views_session
@echo "views: $(2)"
@start=$$(date +%s); $(3) DB=$(BACKEND_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_OPENROAD) $(1) \
  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/$(2).log; exit 1; }; \
  echo "views: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# the views of an earlier run are removed first, so that a step that writes nothing
# is caught by the check at the end
views: $(BACKEND_DIR)/hilsa_zb.gds
	@mkdir -p $(VIEWS_DIR)/logs
	@cd $(VIEWS_DIR) && rm -f $(HANDOFF_VIEWS)
	@cp $(BACKEND_DIR)/hilsa_zb.gds $(BACKEND_DIR)/hilsa_zb.v $(VIEWS_DIR)
	$(call views_session,flow/views.tcl,slow,CORNER=slow)
	$(call views_session,flow/views.tcl,typ,CORNER=typ)
	$(call views_session,flow/views.tcl,fast,CORNER=fast)
	$(call views_session,flow/views_sdc.tcl,func,MODE=func)
	$(call views_session,flow/views_sdc.tcl,shift,MODE=shift)
	$(call views_session,flow/views_sdc.tcl,bist,MODE=bist)
	@cd $(VIEWS_DIR) && missing=$$(for view in $(HANDOFF_VIEWS); do [ -s $$view ] || echo $$view; done); \
	  if [ -n "$$missing" ]; then echo "views: missing or empty in $(VIEWS_DIR):" $$missing; exit 1; fi; \
	  ls -l $(HANDOFF_VIEWS)

# views that chip integration takes, committed under views/ and compared by the sign-off's
# rebuilt check; the netlist, GDS and SPEF stay out of the repository and are listed with
# their size and checksum
RELEASE_VIEWS = hilsa_zb.lef hilsa_zb_slow.lib hilsa_zb_typ.lib hilsa_zb_fast.lib \
  hilsa_zb_func.sdc hilsa_zb_shift.sdc hilsa_zb_bist.sdc
LISTED_VIEWS = hilsa_zb.gds hilsa_zb.v hilsa_zb_slow.spef hilsa_zb_typ.spef hilsa_zb_fast.spef

.PHONY: release-views

release-views:
	@cd $(VIEWS_DIR) && for view in $(RELEASE_VIEWS) $(LISTED_VIEWS); do \
	  [ -s $$view ] || { echo "release-views: $(VIEWS_DIR)/$$view is missing, run make views"; exit 1; }; done
	@mkdir -p views
	@cd $(VIEWS_DIR) && cp $(RELEASE_VIEWS) $(CURDIR)/views/
	@{ echo "# written by make release-views from $(VIEWS_DIR): view, bytes, sha256"; \
	  cd $(VIEWS_DIR) && for view in $(LISTED_VIEWS); do \
	    echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; done; } > views/listed_views.txt
	@cat views/listed_views.txt

# own checks of the clock tree, gating, hold buffers and TopMetal2 spacing
# every check runs, and the target fails at the end if any of them missed
# the clock tree is judged at each corner on that corner's parasitics from the closure stage
BACKEND_CHECKS_LAYOUT ?= $(BACKEND_DIR)
BACKEND_CHECKS_LOGS ?= $(BACKEND_LOGS)
BACKEND_CHECKS_REPORTS ?= $(BACKEND_REPORTS)

backend-checks: $(BACKEND_CHECKS_LAYOUT)/hilsa_zb.gds
	@mkdir -p $(BACKEND_CHECKS_LOGS) $(BACKEND_CHECKS_REPORTS)
	@status=0; \
	for corner in slow typ fast; do \
	  DB=$(BACKEND_CHECKS_LAYOUT)/final.odb SPEF=$(BACKEND_CHECKS_LAYOUT)/after_$$corner.spef CORNER=$$corner \
	    $(BACKEND_OPENROAD) scripts/check_clock_tree.tcl \
	    > $(BACKEND_CHECKS_LOGS)/check_clock_tree_$$corner.log 2>&1 || status=1; \
	done; \
	DB=$(BACKEND_CHECKS_LAYOUT)/final.odb $(BACKEND_OPENROAD) scripts/check_gating.tcl \
	  > $(BACKEND_CHECKS_LOGS)/check_gating.log 2>&1 || status=1; \
	DB=$(BACKEND_CHECKS_LAYOUT)/final.odb REPORT=$(BACKEND_CHECKS_REPORTS)/hold_cells_by_macro_pin.txt $(BACKEND_OPENROAD) \
	  scripts/check_hold_area.tcl > $(BACKEND_CHECKS_LOGS)/check_hold_area.log 2>&1 || status=1; \
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(BACKEND_CHECKS_LAYOUT)/hilsa_zb.gds hilsa_zb \
	  > $(BACKEND_CHECKS_LOGS)/check_tm2_spacing.log 2>&1 || status=1; \
	grep -h '^MISS\|^clock tree at\|^gating:\|^hold area:\|^tm2 spacing:' $(BACKEND_CHECKS_LOGS)/check_*.log; \
	exit $$status
