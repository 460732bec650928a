ANTENNA_MK := $(lastword $(MAKEFILE_LIST))
ANTENNA_GDS ?=
ANTENNA_TOP ?= hilsa_zb
ANTENNA_DIR ?= build/checks/antenna
ANTENNA_THREADS ?= 8
ANTENNA_TIMEOUT ?= 5400
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK_END := strict antenna deck finished

.PHONY: antenna-check antenna-check-probe

# strict antenna check of a GDS, the SRAM macros' metal and gates included
# the kit's deck takes a net with a driver or diode anywhere on it as protected, even where
# only a higher metal joins them; the run-time copy counts a layer's metal only while the
# net up to that layer has no diffusion, and it reads its rule values from the kit's folder.
# its with-diode rules Ant.e and Ant.f then never fire
antenna-check:
	@test -n "$(ANTENNA_GDS)" || { echo "ANTENNA FAIL: no layout given, run make antenna-check ANTENNA_GDS=FILE"; exit 1; }
	@test -f "$(ANTENNA_GDS)" || { echo "ANTENNA FAIL: layout $(ANTENNA_GDS) is missing"; exit 1; }
	@test -f "$(ANTENNA_KIT_DECKS)/antenna.drc" || { echo "ANTENNA FAIL: kit deck $(ANTENNA_KIT_DECKS)/antenna.drc is missing"; exit 1; }
	@command -v klayout > /dev/null || { echo "ANTENNA FAIL: klayout is not installed"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/strict.drc $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/klayout.log $(ANTENNA_DIR)/antenna.txt

# strict deck
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc.new
	@grep -qF "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc.new \
	  && grep -qF '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc.new \
	  && grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/strict.drc.new \
	  && grep -qF "script_dir = '$(ANTENNA_KIT_DECKS)'" $(ANTENNA_DIR)/strict.drc.new \
	  || { echo "ANTENNA FAIL: the kit's antenna deck has changed, its strict copy misses a substitution"; exit 1; }
	@echo "logger.info('$(ANTENNA_DECK_END)')" >> $(ANTENNA_DIR)/strict.drc.new
	@mv $(ANTENNA_DIR)/strict.drc.new $(ANTENNA_DIR)/strict.drc

# klayout takes a relative report path from the layout's folder, so every path is absolute;
# it also ends with status 0 when it cannot write the report, which only its log then tells
	@echo "antenna: strict deck on $(ANTENNA_GDS), top cell $(ANTENNA_TOP), $(ANTENNA_THREADS) threads, log $(ANTENNA_DIR)/klayout.log"
	@start=$$(date +%s); \
	timeout -k 60 $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(ANTENNA_DIR)/strict.drc) \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1; \
	status=$$?; echo "antenna: klayout ran $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { tail -n 20 $(ANTENNA_DIR)/klayout.log; \
	  echo "ANTENNA FAIL: klayout ended with status $$status$$( [ $$status -eq 124 ] && echo ', the time-out of $(ANTENNA_TIMEOUT) s')"; exit 1; }

	python3 -B scripts/antenna/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --log $(ANTENNA_DIR)/klayout.log \
	  --log-end "$(ANTENNA_DECK_END)" --rules $(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json --deck $(ANTENNA_DIR)/strict.drc \
	  --top $(ANTENNA_TOP) --out $(ANTENNA_DIR)/antenna.txt

# probe of the check: one SRAM macro with a long Metal2 wire on a clock pin, alone and with
# an antenna diode joined to the wire on Metal2; the bad input must fail on Metal2 with items
# listed, not on a crash, and the good one must pass
ANTENNA_PROBE_DIR := $(ANTENNA_DIR)/probe

antenna-check-probe:
	@mkdir -p $(ANTENNA_PROBE_DIR)
	@rm -f $(ANTENNA_PROBE_DIR)/bad.gds $(ANTENNA_PROBE_DIR)/good.gds
	@klayout -b -r scripts/antenna/bad_input.py -rd out=$(abspath $(ANTENNA_PROBE_DIR)) > $(ANTENNA_PROBE_DIR)/inputs.log 2>&1 \
	  && test -f $(ANTENNA_PROBE_DIR)/bad.gds && test -f $(ANTENNA_PROBE_DIR)/good.gds \
	  || { cat $(ANTENNA_PROBE_DIR)/inputs.log; echo "ANTENNA PROBE FAIL: no probe inputs"; exit 1; }
	@cat $(ANTENNA_PROBE_DIR)/inputs.log
	@for input in bad good; do \
	  $(MAKE) --no-print-directory -f $(ANTENNA_MK) antenna-check ANTENNA_GDS=$(ANTENNA_PROBE_DIR)/$$input.gds \
	    ANTENNA_TOP=hilsa_zb ANTENNA_DIR=$(ANTENNA_PROBE_DIR)/$$input > $(ANTENNA_PROBE_DIR)/$$input.log 2>&1; \
	  echo $$? > $(ANTENNA_PROBE_DIR)/$$input.status; \
	done
	@bad=$$(grep '^ANTENNA ' $(ANTENNA_PROBE_DIR)/bad.log); good=$$(grep '^ANTENNA ' $(ANTENNA_PROBE_DIR)/good.log); \
	for input in bad good; do \
	  echo "antenna probe, $$input input: $$(grep '^ANTENNA ' $(ANTENNA_PROBE_DIR)/$$input.log || echo no verdict)" \
	    "[klayout $$(sed -n 's/^antenna: klayout ran //p' $(ANTENNA_PROBE_DIR)/$$input.log)]"; \
	done; \
	if [ "$$(cat $(ANTENNA_PROBE_DIR)/bad.status)" != 0 ] && echo "$$bad" | grep -Eq '^ANTENNA FAIL: [0-9]+ items, .*Ant\.b_Metal2 [1-9]' \
	  && [ "$$(cat $(ANTENNA_PROBE_DIR)/good.status)" = 0 ] && echo "$$good" | grep -q '^ANTENNA PASS: '; then \
	  echo "ANTENNA PROBE PASS: the bad input fails on Metal2 and the good input passes"; \
	else \
	  echo "ANTENNA PROBE FAIL: see $(ANTENNA_PROBE_DIR)/bad.log and $(ANTENNA_PROBE_DIR)/good.log"; exit 1; \
	fi
