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
