SHELL := /bin/bash
CONFIG := signoff/hilsa_zb.toml
SIGNOFF_CORES ?= 8
# the mutant step proves some mutants equivalent within a minute each, and with eight
# parallel runs one such proof missed its minute in CI trials, so CI runs six
FUNCTION_CORES ?= 6

.PHONY: all ci revision-a-check function-check mutants-check bench signoff signoff-b signoff-a eco-signoff own-checks stage-hashes clean

all: c-gds c-bench-check

# model, flow and views fragments
-include model/model.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/depth_eco.mk
-include scripts/checks.mk
-include scripts/power/reports.mk
-include scripts/ir/ir.mk
-include scripts/antenna/antenna.mk
-include scripts/bist/bist.mk
-include scripts/random_start/random_start.mk
-include scripts/views/views.mk
-include eco/eco.mk
-include eco/checks.mk
-include flow/revision_b.mk
-include eco/blank/blank.mk
-include eco/blank/checks.mk
-include scripts/revision_b/revision_b_check.mk
-include scripts/worst_paths/worst_paths.mk
-include scripts/blank_mutants/blank_mutants.mk
-include flow/revision_c.mk

# test command of the repository, run by CI: release 3.0's source and revision C through placement
ci: c-function-check c-ci-flow

# revision A in CI: its floorplan and grid databases against the release's, and the digest of
# every file that its later stages read against the recorded one
revision-a-check: $(FLOW_DIR)/3_grid.odb
	grep -E '  build/flow/(2_floorplan|3_grid)\.odb$$' runs/release_1.0_stages.sha256 | sha256sum --strict -c
	python3 scripts/revision_a/digest.py scripts/revision_a/inputs.txt --check runs/revision_a_digest.txt

function-check:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function

bench:
	signoff run $(CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# the routed layout, its views, the sign-off run and the project's own checks
# the views come first, since the sign-off compares the committed ones with them; the power
# reports take the activity of the budget check, and the current density the sign-off's grid
# currents, so the order matters; -k runs every check past a miss
OWN_CHECKS := backend-checks four-state scan-sim power-budgets power-reports ir-reports current-density \
  bist-gatesim views-check random-start

# release 3.0: revision C to GDS, its views, its sign-off run and every own check on it
signoff: c-signoff

# the targets below build earlier releases, which are rebuilt as released only at their own
# commits (README, Releases)

# release 2.0: revision B alone
signoff-b: b-gds
	$(MAKE) b-views
	signoff run $(B_CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	$(MAKE) -k b-own-checks || status=1; \
	exit $$status

# release 1.0: revision A's layout, its views, its sign-off run and its own checks
signoff-a: gds
	$(MAKE) views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# release 1.1: the release database, the depth-test ECO on it, its GDS and views, the ECO's
# sign-off run and its own checks
eco-signoff: eco-synth depth-eco-gds
	$(MAKE) depth-eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

own-checks: gds
	$(MAKE) views
	$(MAKE) -k $(OWN_CHECKS)

# stage databases and the GDS against release 1.0's
stage-hashes:
	python3 scripts/stage_hashes.py runs/release_1.0_stages.sha256 --show build/backend/hilsa_zb.gds

clean:
	rm -rf build/flow build/signoff build/model build/tb
