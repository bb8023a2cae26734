# Continuous integration, run by .ci/run as `make ci`

CI_OUT := build/signoff

.PHONY: ci ci-function ci-bank ci-top ci-top-early ci-checks

ci: ci-function ci-bank ci-top ci-checks
	@echo "ci: 4 passed, 0 failed"

# Lock, design, bench, coverage and mutants on the whole RTL, and the bank's
# coverage under the same bench
ci-function:
	signoff lock
	signoff run signoff/l2c.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_l2c
	signoff run signoff/l2c_bank.toml --only lock,design,coverage -j $(THREADS) --out $(CI_OUT)/ci_l2c_bank

# The bank through placement, with its constraints and taps judged early
ci-bank: $(BANK)/place.odb
	signoff run signoff/l2c_bank.toml --early $(BANK)/place.odb -j $(THREADS) --out $(CI_OUT)/ci_l2c_bank_early

# The top's synthesized netlist, with its constraints judged early, on the
# placed bank's views
ci-top:
	$(MAKE) BANK_VIEW_SOURCE=place ci-top-early

ci-top-early: $(TOP)/synth.v $(BANK_VIEWS)
	signoff run signoff/l2c.toml --early $(TOP)/synth.v -j $(THREADS) --out $(CI_OUT)/ci_l2c_early

# Floorplan and scan targets of the placed bank, the check's own failure
# case, the four-state reset simulation with its failure cases, the
# repair stage's router-violation check on its failure cases, the SLVT
# share check on its two netlists, and the scan-path proof's failure case
ci-checks: $(BANK)/place.odb
	$(MAKE) check-floorplan-bank check-floorplan-fails route-violations-fails vt-share-fails reset4
	tests/scan_paths/fails.sh
