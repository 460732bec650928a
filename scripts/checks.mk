CHECKS_DIR := build/checks
CHECKS_RTL_FILES := $(shell jq -r '.files[]' design.json)
BENCH_FILES ?= $(shell jq -r '.bench.files[]' design.json)

# kit models
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_VERILOG := $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_VERILOG := $(KIT_REF)/sg13g2_sram/verilog
CHECK_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_MODELS := $(foreach macro,$(CHECK_MACROS),$(SRAM_VERILOG)/$(macro).v) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# databases from the back end
# the netlist checks take the routed database once it exists, and its SPEF with it
SCAN_DB ?= build/backend/scan.odb
FINAL_DB ?= build/backend/final.odb
FINAL_SPEF ?= build/backend/hilsa_zb.spef
PLACED_DB ?= build/flow/5_place.odb
ROUTED := $(wildcard $(FINAL_DB))

.PHONY: four-state four-state-rtl four-state-netlist power-budgets scan-sim

# netlist of a database, written afresh for every run
define write_netlist
@mkdir -p $(dir $(2))
@test -f "$(1)" || { echo "checks: database $(1) is missing"; exit 1; }
@DB=$(1) NETLIST=$(2) openroad -no_init -exit -threads 1 scripts/power/write_netlist.tcl > $(2).log 2>&1 \
  || { tail -n 20 $(2).log; rm -f $(2); exit 1; }
endef

# icarus loses register bits behind a clock gate or tree with the kit's zero-delay models,
# because a gated clock edge comes a few deltas after its flops' inputs have changed, so
# a run-time copy of the models gives every flop and latch output 0.1 ns
$(CHECKS_DIR)/models/sg13g2_stdcell_delayed_q.v: $(CELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $< > $@
	@test $$(grep -c 'buf #0.1' $@) -ge 20 || { echo "checks: flop outputs not found in $<"; rm -f $@; exit 1; }

# four-state reset check
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= $(CHECKS_RTL_FILES)
FOUR_STATE_DB ?= $(FINAL_DB)
FOUR_STATE_NETLIST ?=
FOUR_STATE_FLAGS := -g2012 -DFUNCTIONAL -s hilsa_four_state_tb

define four_state_run
@mkdir -p $(FOUR_STATE_DIR)
@iverilog $(FOUR_STATE_FLAGS) -o $(FOUR_STATE_DIR)/$(1).vvp scripts/four_state/hilsa_four_state_tb.sv $(2) \
  $(CELL_VERILOG)/sg13g2_udp.v $(3) $(SRAM_MODELS) > $(FOUR_STATE_DIR)/$(1)_build.log 2>&1 \
  || { grep -v '$(KIT_REF)' $(FOUR_STATE_DIR)/$(1)_build.log | head -n 20; exit 1; }
@timeout 600 vvp -n $(FOUR_STATE_DIR)/$(1).vvp > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
  status=$$?; grep '^four-state' $(FOUR_STATE_DIR)/$(1).log; \
  if [ $$status -ne 0 ] || [ "$$(grep '^FOUR-STATE' $(FOUR_STATE_DIR)/$(1).log)" != "FOUR-STATE PASS" ]; then \
    grep '^FOUR-STATE' $(FOUR_STATE_DIR)/$(1).log || echo "FOUR-STATE FAIL: $(1) run ended with status $$status"; exit 1; \
  fi; echo "FOUR-STATE PASS ($(1))"
endef

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	$(call four_state_run,rtl,$(FOUR_STATE_RTL),$(CELL_VERILOG)/sg13g2_stdcell.v)

four-state-netlist: $(CHECKS_DIR)/models/sg13g2_stdcell_delayed_q.v
ifeq ($(FOUR_STATE_NETLIST),)
	$(call write_netlist,$(FOUR_STATE_DB),$(FOUR_STATE_DIR)/netlist.v)
	$(call four_state_run,netlist,$(FOUR_STATE_DIR)/netlist.v,$<)
else
	$(call four_state_run,netlist,$(FOUR_STATE_NETLIST),$<)
endif

# verilator cell models from the typical liberty, and the clock gate, which liberty leaves out
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBERTY_CELLS := $(CHECKS_DIR)/models/sg13g2_cells.v

$(LIBERTY_CELLS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new" > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -q '^module sg13g2_sdfrbpq_1' $@.new || { echo "checks: no scan flop model in $@.new"; exit 1; }
	@mv $@.new $@

GATE_MODELS := $(LIBERTY_CELLS) scripts/power/sg13g2_slgcp_1.v $(SRAM_MODELS)
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL

# the netlist of a simulator is written from a database or copied from a given file, and it
# replaces the old one only when its content differs, so that the simulator is rebuilt only then
define update_netlist
$(if $(2),@mkdir -p $(dir $(3)); cp $(2) $(3).new,$(call write_netlist,$(1),$(3).new))
@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi
endef

# power budgets
POWER_DIR := $(CHECKS_DIR)/power
POWER_DB ?= $(if $(ROUTED),$(FINAL_DB),$(PLACED_DB))
POWER_SPEF ?= $(if $(ROUTED),$(FINAL_SPEF))
POWER_SDC ?= constraints/hilsa_zb_func.sdc
POWER_SIM_NETLIST ?=
POWER_THREADS ?= 4
POWER_NETLIST := $(POWER_DIR)/netlist.v
POWER_TOP := scripts/power/hilsa_power_top.sv
CORE_PERIOD := $(shell jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' design.json)

$(POWER_DIR)/rtl/sim: $(POWER_TOP) $(BENCH_FILES) $(CHECKS_RTL_FILES) scripts/power/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	@echo "checks: building the bench on RTL"
	@verilator $(VERILATOR_FLAGS) --top-module hilsa_power_top -Mdir $(@D)/obj -o ../sim \
	  $(POWER_TOP) $(BENCH_FILES) $(CHECKS_RTL_FILES) scripts/power/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log | head -n 20; exit 1; }

$(POWER_DIR)/gates/sim: $(POWER_NETLIST) $(POWER_TOP) $(BENCH_FILES) $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "checks: building the bench on $(POWER_NETLIST)"
	@verilator $(VERILATOR_FLAGS) --trace-saif --trace-underscore --top-module hilsa_power_top -Mdir $(@D)/obj -o ../sim \
	  $(POWER_TOP) $(BENCH_FILES) $(POWER_NETLIST) $(GATE_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log | head -n 20; exit 1; }

power-budgets:
	$(call update_netlist,$(POWER_DB),$(POWER_SIM_NETLIST),$(POWER_NETLIST))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_DIR)/rtl/sim $(POWER_DIR)/gates/sim
	python3 scripts/power/power_budgets.py --rtl-sim $(POWER_DIR)/rtl/sim --gate-sim $(POWER_DIR)/gates/sim \
	  --db $(POWER_DB) --spef "$(POWER_SPEF)" --sdc $(POWER_SDC) --netlist-name $(or $(POWER_SIM_NETLIST),$(POWER_DB)) \
	  --period-ns $(CORE_PERIOD) --threads $(POWER_THREADS) --out $(POWER_DIR)

# scan shift through every chain
SCAN_SIM_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SIM_DB ?= $(if $(ROUTED),$(FINAL_DB),$(SCAN_DB))
SCAN_SIM_NETLIST ?=
SCAN_LOG ?= build/backend/logs/scan.log
SCAN_NETLIST := $(SCAN_SIM_DIR)/netlist.v
SCAN_BENCH := scripts/scan_shift/hilsa_scan_shift_tb.sv scripts/scan_shift/hilsa_scan_macro_monitor.sv

$(SCAN_SIM_DIR)/sim: $(SCAN_NETLIST) $(SCAN_BENCH) $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "checks: building the scan shift bench on $(SCAN_NETLIST)"
	@verilator $(VERILATOR_FLAGS) --top-module hilsa_scan_shift_tb -Mdir $(@D)/obj -o ../sim \
	  $(SCAN_BENCH) $(SCAN_NETLIST) $(GATE_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log | head -n 20; exit 1; }

scan-sim:
	$(call update_netlist,$(SCAN_SIM_DB),$(SCAN_SIM_NETLIST),$(SCAN_NETLIST))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SCAN_SIM_DIR)/sim
	python3 scripts/scan_shift/scan_shift.py --sim $(SCAN_SIM_DIR)/sim --netlist $(SCAN_NETLIST) \
	  --scan-log $(SCAN_LOG) --netlist-name $(or $(SCAN_SIM_NETLIST),$(SCAN_SIM_DB)) --out $(SCAN_SIM_DIR)
