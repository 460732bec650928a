# release 1.1: the own checks on the ECO database and the patched copy of the RTL and bench
ECO_CHECKS_DIR := build/eco/checks
ECO_BENCH_FILES = $(shell jq -r '.bench.files[]' eco/design.json)
ECO_CURRENT_DIR ?= build/signoff/hilsa_zb_eco/ir
ECO_ID := 485A0101

ECO_LAYOUT := $(DEPTH_ECO_DIR)/final.odb $(DEPTH_ECO_DIR)/hilsa_zb.spef $(DEPTH_ECO_DIR)/hilsa_zb.v \
  $(DEPTH_ECO_DIR)/logs/depth_eco.log $(foreach corner,slow typ fast,$(DEPTH_ECO_DIR)/after_$(corner).spef)
ECO_STREAMED := $(DEPTH_ECO_DIR)/hilsa_zb.gds $(addprefix $(DEPTH_ECO_VIEWS)/,$(HANDOFF_VIEWS))

# the chain lengths come from the patch's own trace of the chains on its database
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) \
  CHECKS_RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  FINAL_DB=$(DEPTH_ECO_DIR)/final.odb FINAL_SPEF=$(DEPTH_ECO_DIR)/hilsa_zb.spef \
  BACKEND_CHECKS_LAYOUT=$(DEPTH_ECO_DIR) BACKEND_CHECKS_LOGS=$(ECO_CHECKS_DIR)/backend \
  BACKEND_CHECKS_REPORTS=$(ECO_CHECKS_DIR)/backend \
  SCAN_SIM_DB=$(DEPTH_ECO_DIR)/final.odb SCAN_LOG=$(DEPTH_ECO_DIR)/logs/depth_eco.log \
  POWER_DB=$(DEPTH_ECO_DIR)/final.odb POWER_SPEF=$(DEPTH_ECO_DIR)/hilsa_zb.spef \
  POWER_REPORTS_DIR=$(ECO_CHECKS_DIR)/power_reports POWER_REPORTS_SPEF=$(DEPTH_ECO_DIR)/after_typ.spef \
  IR_SPEF=$(DEPTH_ECO_DIR)/after_typ.spef CURRENT_DIR=$(ECO_CURRENT_DIR) \
  BIST_SIM_NETLIST=$(DEPTH_ECO_DIR)/hilsa_zb.v BIST_ID=$(ECO_ID) \
  VIEWS_CHECK_VIEWS=$(DEPTH_ECO_VIEWS) VIEWS_CHECK_DB=$(DEPTH_ECO_DIR)/final.odb

.PHONY: eco-own-checks

# the layout, GDS and views are taken as they stand and never made here, since their rules
# lead back through the release stages; -o keeps the sub-make from walking that way for the GDS
eco-own-checks: eco-src
	@for file in $(ECO_LAYOUT); do \
	  [ -s $$file ] || { echo "eco-own-checks: $$file is missing, run make depth-eco"; exit 1; }; done
	@for file in $(ECO_STREAMED); do \
	  [ -s $$file ] && [ $$file -nt $(DEPTH_ECO_DIR)/final.odb ] \
	    || { echo "eco-own-checks: $$file is missing or older than the database, run make depth-eco-views"; exit 1; }; done
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) -k -o $(DEPTH_ECO_DIR)/hilsa_zb.gds $(ECO_CHECK_SETTINGS) $(OWN_CHECKS)
