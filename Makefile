SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS ?= 4
SIGNOFF_CONFIG := signoff/lag.toml

-include flow/flow.mk
-include model/model.mk

.PHONY: ci function early lock

# checks run on every landing
ci: function ci-flow check-floorplan check-floorplan-selftest early

lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) -j $(THREADS) --out build/signoff/early
