# release 1.1 layout patch on the routed release database
DEPTH_ECO_DIR := build/eco/backend
DEPTH_ECO_START ?= $(BACKEND_DIR)/final.odb
DEPTH_ECO_SPEF ?= $(BACKEND_DIR)/after

.PHONY: depth-eco

depth-eco: $(DEPTH_ECO_DIR)/final.odb

$(DEPTH_ECO_DIR)/depth_eco.sha: $(DEPTH_ECO_START) $(DEPTH_ECO_SPEF)_slow.spef $(DEPTH_ECO_SPEF)_fast.spef \
  flow/depth_eco.tcl $(STAGE_PROCS) flow/kit.tcl $(MODE_SDC) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DEPTH_ECO_DIR)/final.odb: $(DEPTH_ECO_DIR)/depth_eco.sha
	@mkdir -p $(DEPTH_ECO_DIR)/logs
	@echo "backend: depth_eco"
	@DB_IN=$(DEPTH_ECO_START) SPEF_PREFIX=$(DEPTH_ECO_SPEF) DB_OUT=$@ ECO_DIR=$(DEPTH_ECO_DIR) \
	  $(BACKEND_OPENROAD) flow/depth_eco.tcl > $(DEPTH_ECO_DIR)/logs/depth_eco.log 2>&1 \
	  || { tail -n 30 $(DEPTH_ECO_DIR)/logs/depth_eco.log; exit 1; }
	@grep '^depth_eco: \(added\|removed\|new cells\|named paths\|chains\|after\)' $(DEPTH_ECO_DIR)/logs/depth_eco.log

# layout stream of the ECO database
.PHONY: depth-eco-gds depth-eco-views

depth-eco-gds: $(DEPTH_ECO_DIR)/hilsa_zb.gds

$(DEPTH_ECO_DIR)/gds.sha: $(DEPTH_ECO_DIR)/final.odb flow/gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DEPTH_ECO_DIR)/hilsa_zb.gds: $(DEPTH_ECO_DIR)/gds.sha
	@echo "backend: depth_eco gds"
	@klayout -b -r flow/gds.py -rd def_file=$(DEPTH_ECO_DIR)/hilsa_zb.def -rd gds_file=$@ \
	  -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(DEPTH_ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(DEPTH_ECO_DIR)/logs/gds.log; exit 1; }

# hand-off views of the ECO database, each corner and each mode in a session of its own,
# with the same scripts as release 1.0's views
DEPTH_ECO_VIEWS := $(DEPTH_ECO_DIR)/views

define depth_eco_views_session
@echo "views: depth_eco $(2)"
@start=$$(date +%s); $(3) DB=$(DEPTH_ECO_DIR)/final.odb VIEWS_DIR=$(DEPTH_ECO_VIEWS) $(BACKEND_OPENROAD) $(1) \
  > $(DEPTH_ECO_VIEWS)/logs/$(2).log 2>&1 || { tail -n 30 $(DEPTH_ECO_VIEWS)/logs/$(2).log; exit 1; }; \
  echo "views: depth_eco $(2) done in $$(( $$(date +%s) - start )) s"
endef

depth-eco-views: $(DEPTH_ECO_DIR)/hilsa_zb.gds
	@mkdir -p $(DEPTH_ECO_VIEWS)/logs
	@cd $(DEPTH_ECO_VIEWS) && rm -f $(HANDOFF_VIEWS)
	@cp $(DEPTH_ECO_DIR)/hilsa_zb.gds $(DEPTH_ECO_DIR)/hilsa_zb.v $(DEPTH_ECO_VIEWS)
	$(call depth_eco_views_session,flow/views.tcl,slow,CORNER=slow)
	$(call depth_eco_views_session,flow/views.tcl,typ,CORNER=typ)
	$(call depth_eco_views_session,flow/views.tcl,fast,CORNER=fast)
	$(call depth_eco_views_session,flow/views_sdc.tcl,func,MODE=func)
	$(call depth_eco_views_session,flow/views_sdc.tcl,shift,MODE=shift)
	$(call depth_eco_views_session,flow/views_sdc.tcl,bist,MODE=bist)
	@cd $(DEPTH_ECO_VIEWS) && missing=$$(for view in $(HANDOFF_VIEWS); do [ -s $$view ] || echo $$view; done); \
	  if [ -n "$$missing" ]; then echo "views: missing or empty in $(DEPTH_ECO_VIEWS):" $$missing; exit 1; fi; \
	  ls -l $(HANDOFF_VIEWS)

# views of release 1.1 that chip integration takes, committed under views_1.1/ beside
# release 1.0's views/ and compared by the ECO configuration's rebuilt check
.PHONY: depth-eco-release-views

depth-eco-release-views:
	@cd $(DEPTH_ECO_VIEWS) && for view in $(RELEASE_VIEWS) $(LISTED_VIEWS); do \
	  [ -s $$view ] || { echo "release-views: $(DEPTH_ECO_VIEWS)/$$view is missing, run make depth-eco-views"; exit 1; }; done
	@mkdir -p views_1.1
	@cd $(DEPTH_ECO_VIEWS) && cp $(RELEASE_VIEWS) $(CURDIR)/views_1.1/
	@{ echo "# written by make depth-eco-release-views from $(DEPTH_ECO_VIEWS): view, bytes, sha256"; \
	  cd $(DEPTH_ECO_VIEWS) && for view in $(LISTED_VIEWS); do \
	    echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; done; } > views_1.1/listed_views.txt
	@cat views_1.1/listed_views.txt

# picture of the patch on the layout, kept in runs
runs/depth_eco_patch.png: $(DEPTH_ECO_DIR)/final.odb scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd layout=$(DEPTH_ECO_DIR)/hilsa_zb.def \
	  -rd start=$(BACKEND_DIR)/hilsa_zb.def -rd picture=$@
