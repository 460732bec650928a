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
