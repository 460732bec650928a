# revision C: release 3.0, the released RTL and testbench with the patches of eco/, eco/blank/
# and revision_c/ applied to a copy, laid out by revision B's rules under build/c
C_DIR := build/c
C_SRC := $(C_DIR)/src
C_PATCHES := eco/rtl.patch eco/tb.patch eco/blank/rtl.patch eco/blank/tb.patch revision_c/rtl.patch revision_c/tb.patch
C_CONFIG := signoff/hilsa_zb_c.toml
C_ID := 485A0103
C_RTL_FILES = $(shell jq -r '.files[]' revision_c/design.json)
C_BENCH_FILES = $(shell jq -r '.bench.files[]' revision_c/design.json)

.PHONY: c-src c-function-check c-bench-check c-synth c-floorplan c-place c-route c-route-checks c-gds c-views c-own-checks \
  c-ci-flow c-release-views c-signoff c-antenna-check

$(C_DIR)/src.sha: $(C_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C_SRC)/applied: $(C_DIR)/src.sha
	@rm -rf $(C_SRC)
	@mkdir -p $(C_SRC)
	@cp -r rtl tb $(C_SRC)/
	@for patch in $(C_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(C_SRC) < $$patch \
	    || { echo "revision C: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

c-src: $(C_SRC)/applied

c-function-check: c-src
	signoff run $(C_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/c_function

c-bench-check: c-src
	signoff run $(C_CONFIG) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/c_bench

# synthesis with the released script
C_SYNTH := $(C_DIR)/synth
C_ORFS_RESULTS := $(C_SYNTH)/orfs/results/ihp-sg13g2/hilsa_zb/base

c-synth: $(C_SYNTH)/1_synth.v

$(C_DIR)/synth.sha: $(C_SRC)/applied flow/config.mk constraints/hilsa_zb_mission.sdc FORCE
	@mkdir -p $(@D)
	@sha256sum $(C_SRC)/rtl/*.sv flow/config.mk constraints/hilsa_zb_mission.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C_SYNTH)/1_synth.v: $(C_DIR)/synth.sha
	@mkdir -p $(C_SYNTH)/logs
	@rm -rf $(C_SYNTH)/orfs
	@start=$$(date +%s); $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(C_SYNTH)/orfs \
	  NUM_CORES=8 RTL_FILES="$(C_RTL_FILES)" $(CURDIR)/$(C_ORFS_RESULTS)/1_2_yosys.v > $(C_SYNTH)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(C_SYNTH)/logs/1_synth.log; exit 1; }; \
	  echo "revision C: 1_synth done in $$(( $$(date +%s) - start )) s"
	@cp $(C_ORFS_RESULTS)/1_2_yosys.v $@

# revision B's stage rules with revision C's source, settings, folder and checks
C_MAKE = $(MAKE) B_DIR=$(C_DIR) B_NAME=C B_REVISION=c B_EXTRA_SETTINGS=flow/revision_c.tcl \
  B_CONFIG=$(C_CONFIG) B_SYNTH_SOURCE=$(C_SYNTH)/1_synth.v B_SRC_TARGET=c-src \
  B_RTL_FILES="$(C_RTL_FILES)" B_BENCH_FILES="$(C_BENCH_FILES)" B_ID=$(C_ID) \
  B_CURRENT_DIR=build/signoff/hilsa_zb_c/ir B_RELEASE_VIEWS_DIR=views_3.0 B_CLOCK_TRIM=1 B_MACRO_DIODES=1

c-floorplan:
	$(C_MAKE) b-floorplan

c-place:
	$(C_MAKE) b-place

c-route:
	$(C_MAKE) b-route

c-route-checks:
	$(C_MAKE) b-route-checks

c-gds:
	$(C_MAKE) b-gds

c-views:
	$(C_MAKE) b-views

c-own-checks:
	$(C_MAKE) -k b-own-checks; status=$$?; \
	$(MAKE) c-antenna-check || status=1; \
	exit $$status

# the strict antenna check on the GDS, with the macros' own metal and gates
c-antenna-check:
	$(MAKE) antenna-check ANTENNA_GDS=$(C_DIR)/backend/hilsa_zb.gds ANTENNA_DIR=$(C_DIR)/checks/antenna

c-release-views:
	$(C_MAKE) b-release-views

# CI: the placed design with its spares, its checks and the early sign-off
c-ci-flow:
	$(C_MAKE) b-ci-flow B_EARLY_OUT=build/signoff/c_early

# the layout, its views, its sign-off run and every own check, each past a miss
c-signoff: c-gds
	$(MAKE) c-views
	signoff run $(C_CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	$(MAKE) c-own-checks || status=1; \
	exit $$status

runs/revision_c_routed.png: $(C_DIR)/backend/final.odb scripts/spare_picture.py
	klayout -zz -r scripts/spare_picture.py -rd layout=$(C_DIR)/backend/hilsa_zb.def -rd picture=$@
