# release 1.1: the released RTL and testbench with the ECO's patches, copied under build/eco/src
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/hilsa_zb_eco.toml

.PHONY: eco-src eco-function-check

build/eco/src.sha: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that no longer applies exactly stops the build, so a change to the released files
# cannot slip into the copy unseen
$(ECO_SRC)/applied: build/eco/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply to the released files"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

eco-function-check: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(FUNCTION_CORES) --out build/signoff/eco_function

# synthesis of the patched copy with the released script, the reference of the ECO's equivalence
ECO_FLOW := build/eco/flow
ECO_ORFS_RESULTS := $(ECO_FLOW)/orfs/results/ihp-sg13g2/hilsa_zb/base
ECO_RTL_FILES = $(shell jq -r '.files[]' eco/design.json)

.PHONY: eco-synth
eco-synth: $(ECO_FLOW)/1_synth.v

build/eco/synth.sha: $(ECO_SRC)/applied flow/config.mk constraints/hilsa_zb_mission.sdc FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/rtl/*.sv flow/config.mk constraints/hilsa_zb_mission.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.v: build/eco/synth.sha
	@mkdir -p $(ECO_FLOW)/logs
	@rm -rf $(ECO_FLOW)/orfs
	@start=$$(date +%s); $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs \
	  NUM_CORES=8 RTL_FILES="$(ECO_RTL_FILES)" $(CURDIR)/$(ECO_ORFS_RESULTS)/1_2_yosys.v > $(ECO_FLOW)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/logs/1_synth.log; exit 1; }; \
	  echo "eco: 1_synth done in $$(( $$(date +%s) - start )) s"
	@cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
