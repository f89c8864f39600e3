SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS ?= 4
SIGNOFF_CONFIG := signoff/lag.toml

-include flow/late_kit.mk
-include flow/flow.mk
-include eco/late.mk
-include model/model.mk

.PHONY: ci function early lock xcheck xcheck-selftest scan-shift scan-shift-selftest ack-latency ack-latency-selftest

# checks run on every landing
ci: function ci-flow check-floorplan check-floorplan-selftest xcheck xcheck-selftest early
ci: FLOW_TIMING_DRIVEN := 0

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
# build folder that holds the run-time SRAM Liberty copies
SCAN_BUILD ?= $(FLOW_BUILD)

SCAN_WORK ?= build/scan

.PHONY: scan-order-selftest scan-domains scan-domains-selftest

$(SCAN_WORK)/netlist.v: $(SCAN_DB)
	@mkdir -p $(SCAN_WORK)
	LAG_SETTINGS=flow/settings.tcl LAG_BUILD=$(SCAN_BUILD) LAG_NETLIST_DB=$(SCAN_DB) LAG_NETLIST=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(SCAN_WORK)/write.log 2>&1

scan-shift: $(SCAN_WORK)/netlist.v
	bash scripts/scan_shift.sh $(SCAN_WORK)/netlist.v $(SCAN_CHAINS) $(SCAN_WORK)

# The check must fail on a netlist whose chain 0 is cut from its input.
scan-shift-selftest: $(SCAN_WORK)/netlist.v
	@mkdir -p $(SCAN_WORK)_bad_cut
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_WORK)/netlist.v > $(SCAN_WORK)_bad_cut/netlist.v
	@if cmp -s $(SCAN_WORK)/netlist.v $(SCAN_WORK)_bad_cut/netlist.v; then echo "the bad case changed nothing"; exit 1; fi
	@if bash scripts/scan_shift.sh $(SCAN_WORK)_bad_cut/netlist.v $(SCAN_CHAINS) $(SCAN_WORK)_bad_cut > $(SCAN_WORK)_bad_cut/result.log 2>&1; then \
	  echo "scan-shift passed a netlist with chain 0 cut"; exit 1; \
	elif grep -q "^SCAN FAIL chain 0" $(SCAN_WORK)_bad_cut/result.log; then \
	  echo "scan-shift rejects a netlist with chain 0 cut, as it must"; \
	else \
	  tail -5 $(SCAN_WORK)_bad_cut/result.log; exit 1; \
	fi

# The check must fail on a chain report that swaps two neighbouring flops
# deep in chain 3. The chain still shifts its pattern unchanged, so only the
# comparison of each flop with its place in the report finds this.
scan-order-selftest: $(SCAN_WORK)/netlist.v
	@mkdir -p $(SCAN_WORK)_bad_order
	awk -f tests/cases/scan_chain_swap.awk $(SCAN_CHAINS) > $(SCAN_WORK)_bad_order/scan_chains.txt
	@if cmp -s $(SCAN_CHAINS) $(SCAN_WORK)_bad_order/scan_chains.txt; then echo "the bad case changed nothing"; exit 1; fi
	@if bash scripts/scan_shift.sh $(SCAN_WORK)/netlist.v $(SCAN_WORK)_bad_order/scan_chains.txt $(SCAN_WORK)_bad_order \
	    > $(SCAN_WORK)_bad_order/result.log 2>&1; then \
	  echo "scan-shift passed a chain report with two flops of chain 3 swapped"; exit 1; \
	elif grep -q "^SCAN FAIL chain 3: flop 700 " $(SCAN_WORK)_bad_order/result.log; then \
	  echo "scan-shift rejects a chain report with two flops of chain 3 swapped, as it must"; \
	else \
	  tail -5 $(SCAN_WORK)_bad_order/result.log; exit 1; \
	fi

# one clock domain per chain
scan-domains: $(SCAN_DB)
	@mkdir -p $(SCAN_WORK)
	LAG_SETTINGS=flow/settings.tcl LAG_BUILD=$(SCAN_BUILD) LAG_CHAIN_DB=$(SCAN_DB) LAG_CHAIN_REPORT=$(SCAN_CHAINS) \
	  openroad -no_splash -exit scripts/check_chain_domains.tcl > $(SCAN_WORK)/domains.log 2>&1 || true
	@grep "^DOMAIN" $(SCAN_WORK)/domains.log || tail -5 $(SCAN_WORK)/domains.log
	@grep -q "^DOMAIN PASS" $(SCAN_WORK)/domains.log && ! grep -q "^DOMAIN FAIL" $(SCAN_WORK)/domains.log

# The check must fail on a chain report that trades a pclk flop of chain 15
# for a clk flop of chain 0.
scan-domains-selftest: $(SCAN_DB)
	@mkdir -p $(SCAN_WORK)_bad_domain
	awk -f tests/cases/scan_chain_mixed.awk $(SCAN_CHAINS) > $(SCAN_WORK)_bad_domain/scan_chains.txt
	@if cmp -s $(SCAN_CHAINS) $(SCAN_WORK)_bad_domain/scan_chains.txt; then echo "the bad case changed nothing"; exit 1; fi
	@if LAG_SETTINGS=flow/settings.tcl LAG_BUILD=$(SCAN_BUILD) LAG_CHAIN_DB=$(SCAN_DB) \
	    LAG_CHAIN_REPORT=$(SCAN_WORK)_bad_domain/scan_chains.txt \
	    openroad -no_splash -exit scripts/check_chain_domains.tcl > $(SCAN_WORK)_bad_domain/result.log 2>&1; then \
	  echo "scan-domains passed a chain report with a pclk flop in chain 0"; exit 1; \
	elif grep -q "^DOMAIN FAIL chain 0 " $(SCAN_WORK)_bad_domain/result.log; then \
	  echo "scan-domains rejects a chain report with a pclk flop in chain 0, as it must"; \
	else \
	  tail -5 $(SCAN_WORK)_bad_domain/result.log; exit 1; \
	fi

# worst paths
# The path of least slack of each mode, setup at ss and hold at ff, from the
# sign-off command's timing reports of the whole run.
WORST_RUN ?= build/signoff/lag

worst-paths:
	@mkdir -p $(FINAL_WORK)
	for mode in func shift; do \
	  python3 scripts/worst_path.py $(WORST_RUN)/timing/$$mode/ss_100C_1v60/setup.rpt > $(FINAL_WORK)/worst_setup_$${mode}_ss.txt; \
	  python3 scripts/worst_path.py $(WORST_RUN)/timing/$$mode/ff_n40C_1v95/hold.rpt > $(FINAL_WORK)/worst_hold_$${mode}_ff.txt; \
	done
	@grep -H "slack" $(FINAL_WORK)/worst_*.txt

# claim bench
# The receive window decides a claim from slot selects registered a cycle
# ahead, and the bench asserts that they match the live sequence in every
# request cycle. The check also runs a copy with a stale select, which must fail.
claim-check:
	bash scripts/claim_check.sh build/claim_check

# whole sign-off
# Every stage is rebuilt to GDS, then the command runs with every group and
# the own checks run on the final database and its netlist. Each part runs
# even when another fails, and the target fails if any of them does.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_WORK := build/final

.PHONY: signoff signoff-run clock-arrivals power-groups power-groups-selftest final-scan final-xcheck final-floorplan banned-cells claim-check worst-paths

# The base's sign-off and the late kit's ECO both start from the base's final
# database and share no output, so the two branches run side by side; each
# runs its own parts in order, since the checks after the sign-off command
# read its reports.
.PHONY: signoff-base signoff-late
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_max.spef $(SRAM_ANTENNA_LEF)
	$(MAKE) -k -j2 signoff-base signoff-late

signoff-base:
	$(MAKE) -k -j1 signoff-run worst-paths power-groups power-groups-selftest clock-arrivals final-scan final-xcheck final-floorplan \
	  banned-cells claim-check ack-latency ack-latency-selftest ACK_LATENCY_RUN=build/signoff/lag handoff

signoff-late:
	$(MAKE) -k -j1 late-eco late-gds late-signoff-run late-check late-handoff

# The whole run writes its figures to runs/signoff.csv, which is committed
# with the records of the run.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --out build/signoff/lag --record

final-scan:
	$(MAKE) -k scan-shift scan-shift-selftest scan-order-selftest scan-domains scan-domains-selftest \
	  SCAN_DB=$(FINAL_DB) SCAN_WORK=$(FINAL_WORK)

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

# clock arrival at each corner
# Late (max) and early (min) arrival at the register clock pins of the final
# database, for the integration notes.
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(FLOW_BUILD)/6_final
CLOCK_WORK ?= $(FINAL_WORK)
CLOCK_RC := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

clock-arrivals:
	@mkdir -p $(CLOCK_WORK)
	for pair in $(CLOCK_RC); do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  LAG_CLOCK_CORNER=$$corner LAG_CLOCK_DB=$(CLOCK_DB) LAG_CLOCK_SPEF=$(CLOCK_SPEF)_$$rc.spef \
	  LAG_CLOCK_REPORT=$(CLOCK_WORK)/clocks_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_corners.tcl > $(CLOCK_WORK)/clocks_$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_WORK)/clocks_$$corner.log; exit 1; }; \
	  echo "$$corner"; head -4 $(CLOCK_WORK)/clocks_$$corner.txt; \
	done

# power by group
# Sign-off's power check leaves each instance's power on the workload in its
# folder, and the report sums it for the clock network, the registers, the
# other logic and the SRAMs.
POWER_RUN ?= build/signoff/lag
POWER_DB ?= $(FINAL_DB)
POWER_REPORT ?= $(FINAL_WORK)/power_groups.txt
# each SRAM's own power, as the specification takes it for IR drop
export LAG_POWER_MACRO_MW := 6.0

power-groups:
	@mkdir -p $(dir $(POWER_REPORT))
	LAG_POWER_DB=$(POWER_DB) LAG_POWER_TABLE=$(POWER_RUN)/power/instances.tsv LAG_POWER_REPORT=$(POWER_REPORT) \
	  openroad -no_splash -exit scripts/power_groups.tcl > $(POWER_REPORT:.txt=.log) 2>&1 || { tail -5 $(POWER_REPORT:.txt=.log); exit 1; }
	@cat $(POWER_REPORT)

# The report must refuse a table whose columns are not the ones it sums.
power-groups-selftest:
	@mkdir -p build/power_groups_bad
	@if LAG_POWER_DB=$(POWER_DB) LAG_POWER_TABLE=tests/cases/power_table_columns.tsv LAG_POWER_REPORT=build/power_groups_bad/report.txt \
	    openroad -no_splash -exit scripts/power_groups.tcl > build/power_groups_bad/result.log 2>&1 \
	    && grep -q "^POWER GROUPS" build/power_groups_bad/result.log; then \
	  echo "power-groups summed a table with other columns"; exit 1; \
	elif grep -q "unexpected table header" build/power_groups_bad/result.log; then \
	  echo "power-groups rejects a table with other columns, as it must"; \
	else \
	  tail -5 build/power_groups_bad/result.log; exit 1; \
	fi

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
