# hand mutants of the line blank logic against the patched bench (scripts/blank_mutants/probe.py);
# its report is runs/blank_mutant_probe.txt
BLANK_MUTANT_DIR := $(BLANK_DIR)/mutant_probe
BLANK_MUTANT_MODELS = scripts/power/sg13g2_slgcp_1.v $(SRAM_MODELS)

.PHONY: blank-mutant-probe

blank-mutant-probe: blank-src
	python3 scripts/blank_mutants/probe.py --rtl $(BLANK_SRC)/rtl --design-json eco/blank/design.json \
	  --models "$(BLANK_MUTANT_MODELS)" --work $(BLANK_MUTANT_DIR) --report runs/blank_mutant_probe.txt --jobs 2
