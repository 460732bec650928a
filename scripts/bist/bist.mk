# memory BIST of both sets from the AHB registers, on the routed netlist
BIST_SIM_DIR := $(CHECKS_DIR)/bist_gatesim
BIST_SIM_NETLIST ?= build/backend/hilsa_zb.v
BIST_SETS ?= 3
BIST_EXPECT_FAIL ?= 0000
BIST_WAIT_US ?= 1000
BIST_ID ?=
BIST_NETLIST := $(BIST_SIM_DIR)/netlist.v
BIST_BENCH := scripts/bist/hilsa_bist_gate_tb.sv scripts/bist/hilsa_bist_macro_monitor.sv

.PHONY: bist-gatesim

$(BIST_SIM_DIR)/sim: $(BIST_NETLIST) $(BIST_BENCH) $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "checks: building the BIST bench on $(BIST_NETLIST)"
	@verilator $(VERILATOR_FLAGS) --top-module hilsa_bist_gate_tb -Mdir $(@D)/obj -o ../sim \
	  $(BIST_BENCH) $(BIST_NETLIST) $(GATE_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -A3 '%Error' $(@D)/build.log | head -n 20; exit 1; }

bist-gatesim:
	@test -s $(BIST_SIM_NETLIST) || { echo "BIST GATESIM FAIL: netlist $(BIST_SIM_NETLIST) is missing"; exit 1; }
	$(call update_netlist,,$(BIST_SIM_NETLIST),$(BIST_NETLIST))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BIST_SIM_DIR)/sim
	python3 scripts/bist/bist_gatesim.py --sim $(BIST_SIM_DIR)/sim --netlist $(BIST_NETLIST) \
	  --netlist-name $(BIST_SIM_NETLIST) --sets $(BIST_SETS) --expect-fail $(BIST_EXPECT_FAIL) \
	  --wait-us $(BIST_WAIT_US) $(if $(BIST_ID),--id $(BIST_ID)) --out $(BIST_SIM_DIR)
