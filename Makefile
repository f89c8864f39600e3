SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS ?= 4
SIGNOFF_CONFIG := signoff/lag.toml

-include flow/flow.mk
-include model/model.mk

.PHONY: ci function early lock xcheck xcheck-selftest scan-shift scan-shift-selftest ack-latency ack-latency-selftest

# checks run on every landing
ci: function ci-flow check-floorplan check-floorplan-selftest xcheck xcheck-selftest early

lock:
	signoff lock

# The sign-off configuration names the SRAM's run-time LEF, so it is built first.
function: $(SRAM_ANTENNA_LEF)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

early: ci-flow $(SRAM_ANTENNA_LEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) -j $(THREADS) --out build/signoff/early

# four-state check after reset
XCHECK_NETLIST ?= $(FLOW_BUILD)/1_synth.v
# The bad case ties the synchronizer's reset input, a port that only the
# hierarchical netlist keeps. A flat netlist takes the case that ties the
# synchronizer's cell pins instead.
XCHECK_BAD_CASE ?= tests/cases/xcheck_core_reset_open.sed

xcheck: $(XCHECK_NETLIST)
	bash scripts/xcheck.sh $(XCHECK_NETLIST) build/xcheck

# The check must fail on a netlist whose core reset never reaches the logic.
xcheck-selftest: $(XCHECK_NETLIST)
	@mkdir -p build/xcheck_bad
	sed -f $(XCHECK_BAD_CASE) $(XCHECK_NETLIST) > build/xcheck_bad/netlist.v
	@if cmp -s $(XCHECK_NETLIST) build/xcheck_bad/netlist.v; then echo "the bad case changed nothing"; exit 1; fi
	@if bash scripts/xcheck.sh build/xcheck_bad/netlist.v build/xcheck_bad > build/xcheck_bad/result.log 2>&1; then \
	  echo "xcheck passed a netlist with the core reset open"; exit 1; \
	elif grep -q "^XCHECK FAIL" build/xcheck_bad/result.log; then \
	  echo "xcheck rejects a netlist with the core reset open, as it must"; \
	else \
	  tail -5 build/xcheck_bad/result.log; exit 1; \
	fi

# scan shift through every chain
SCAN_DB ?= $(FLOW_BUILD)/5_1_scan.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

SCAN_WORK ?= build/scan

$(SCAN_WORK)/netlist.v: $(SCAN_DB)
	@mkdir -p $(SCAN_WORK)
	LAG_SETTINGS=flow/settings.tcl LAG_BUILD=$(FLOW_BUILD) LAG_NETLIST_DB=$(SCAN_DB) LAG_NETLIST=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(SCAN_WORK)/write.log 2>&1

scan-shift: $(SCAN_WORK)/netlist.v
	bash scripts/scan_shift.sh $(SCAN_WORK)/netlist.v $(SCAN_CHAINS) $(SCAN_WORK)

# The check must fail on a netlist whose chain 0 is cut from its input.
scan-shift-selftest: $(SCAN_WORK)/netlist.v
	@mkdir -p build/scan_bad
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_WORK)/netlist.v > build/scan_bad/netlist.v
	@if cmp -s $(SCAN_WORK)/netlist.v build/scan_bad/netlist.v; then echo "the bad case changed nothing"; exit 1; fi
	@if bash scripts/scan_shift.sh build/scan_bad/netlist.v $(SCAN_CHAINS) build/scan_bad > build/scan_bad/result.log 2>&1; then \
	  echo "scan-shift passed a netlist with chain 0 cut"; exit 1; \
	elif grep -q "^SCAN FAIL chain 0" build/scan_bad/result.log; then \
	  echo "scan-shift rejects a netlist with chain 0 cut, as it must"; \
	else \
	  tail -5 build/scan_bad/result.log; exit 1; \
	fi

# whole sign-off
# Every stage is rebuilt to GDS, then the command runs with every group and
# the own checks run on the final database and its netlist. Each part runs
# even when another fails, and the target fails if any of them does.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_WORK := build/final

.PHONY: signoff signoff-run final-scan final-xcheck final-floorplan banned-cells

signoff: $(FLOW_BUILD)/6_final.gds $(SRAM_ANTENNA_LEF)
	$(MAKE) -k signoff-run final-scan final-xcheck final-floorplan banned-cells \
	  ack-latency ack-latency-selftest ACK_LATENCY_RUN=build/signoff/lag

# The whole run writes its figures to runs/signoff.csv, which is committed
# with the records of the run.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --out build/signoff/lag --record

final-scan:
	$(MAKE) -k scan-shift scan-shift-selftest SCAN_DB=$(FINAL_DB) SCAN_WORK=$(FINAL_WORK)

final-xcheck:
	$(MAKE) -k xcheck xcheck-selftest XCHECK_NETLIST=$(FINAL_WORK)/netlist.v XCHECK_BAD_CASE=tests/cases/xcheck_core_reset_open_flat.sed \
	  SCAN_DB=$(FINAL_DB) SCAN_WORK=$(FINAL_WORK)

final-floorplan:
	$(MAKE) -k check-floorplan check-floorplan-selftest FLOORPLAN_CHECK_DB=$(FINAL_DB)

# The late kit release bans some cells, and the ECO is planned from this count.
banned-cells: $(FINAL_DB)
	@mkdir -p $(FINAL_WORK)
	LAG_COUNT_DB=$(FINAL_DB) LAG_COUNT_REPORT=$(FINAL_WORK)/banned_cells.txt \
	  openroad -no_splash -exit scripts/count_banned.tcl > $(FINAL_WORK)/banned_cells.log 2>&1
	@cat $(FINAL_WORK)/banned_cells.txt

# worst receive-to-acknowledgment latency over the bench runs of make function
ACK_LATENCY_RUN ?= build/signoff/function

ack-latency:
	bash scripts/check_ack_latency.sh $(ACK_LATENCY_RUN)

# The check must fail on a bench log that reports 6 cycles.
ack-latency-selftest:
	@mkdir -p build/ack_latency_bad
	@if bash scripts/check_ack_latency.sh tests/cases/ack_latency_late > build/ack_latency_bad/result.log 2>&1; then \
	  echo "ack-latency passed a log with a latency of 6 cycles"; exit 1; \
	elif grep -q "^LATENCY FAIL test=frames: 6 cycles" build/ack_latency_bad/result.log; then \
	  echo "ack-latency rejects a log with a latency of 6 cycles, as it must"; \
	else \
	  tail -5 build/ack_latency_bad/result.log; exit 1; \
	fi
