SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS ?= 4
SIGNOFF_CONFIG := signoff/lag.toml

-include flow/flow.mk
-include model/model.mk

.PHONY: ci function early lock xcheck xcheck-selftest

# checks run on every landing
ci: function ci-flow check-floorplan check-floorplan-selftest xcheck xcheck-selftest early

lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) -j $(THREADS) --out build/signoff/early

# four-state check after reset
XCHECK_NETLIST ?= build/lag/1_synth.v

xcheck: $(XCHECK_NETLIST)
	bash scripts/xcheck.sh $(XCHECK_NETLIST) build/xcheck

# The check must fail on a netlist whose core reset never reaches the logic.
xcheck-selftest: $(XCHECK_NETLIST)
	@mkdir -p build/xcheck_bad
	sed -f tests/cases/xcheck_core_reset_open.sed $(XCHECK_NETLIST) > build/xcheck_bad/netlist.v
	@if cmp -s $(XCHECK_NETLIST) build/xcheck_bad/netlist.v; then echo "the bad case changed nothing"; exit 1; fi
	@if bash scripts/xcheck.sh build/xcheck_bad/netlist.v build/xcheck_bad > build/xcheck_bad/result.log 2>&1; then \
	  echo "xcheck passed a netlist with the core reset open"; exit 1; \
	else \
	  echo "xcheck rejects a netlist with the core reset open, as it must"; \
	fi
