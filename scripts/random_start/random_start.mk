# bench on the RTL with its assertions, from all-ones and random start states
RANDOM_START_DIR ?= $(CHECKS_DIR)/random_start
RANDOM_START_RTL ?= $(CHECKS_RTL_FILES)
RANDOM_START_TESTS ?= reset_core bist
RANDOM_START_SEEDS ?= 3 17 101
RANDOM_START_SECONDS ?= 60
RANDOM_START_SOURCES := $(BENCH_FILES) $(RANDOM_START_RTL) scripts/power/sg13g2_slgcp_1.v $(SRAM_MODELS)

# gcc stays at -O1 and off -march=native, which gcc 12 has miscompiled on some hosts
RANDOM_START_FLAGS := --binary --timing --timescale 1ns/1ps --assert --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: random-start

$(RANDOM_START_DIR)/sim: $(RANDOM_START_SOURCES)
	@mkdir -p $(@D)
	@echo "checks: building the bench on RTL with assertions"
	@timeout 1800 verilator $(RANDOM_START_FLAGS) --top-module hilsa_zb_tb -Mdir $(@D)/obj -o ../sim \
	  $(RANDOM_START_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/build.log | head -n 20; rm -f $@; echo "RANDOM-START FAIL: the bench does not build"; exit 1; }

random-start:
	@for file in $(RANDOM_START_SOURCES); do \
	  test -f $$file || { echo "random-start: $$file is missing"; echo "RANDOM-START FAIL"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RANDOM_START_DIR)/sim
	@bash scripts/random_start/random_start.sh $(RANDOM_START_DIR)/sim $(RANDOM_START_DIR)/runs $(RANDOM_START_SECONDS) \
	  "$(RANDOM_START_TESTS)" "$(RANDOM_START_SEEDS)"
