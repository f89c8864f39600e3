BASE_BUILD ?= build/lag
LATE_BUILD ?= build/lag_late
LATE_KIT ?= build/late_kit

LATE_LOGS := $(LATE_BUILD)/logs
LATE_REPORTS := $(LATE_BUILD)/reports
LATE_CHECKS := $(LATE_BUILD)/checks
LATE_SRAM_FILES := $(LATE_BUILD)/lib/$(SRAM)_antenna.lef $(foreach corner,$(SRAM_CORNERS),$(LATE_BUILD)/lib/$(SRAM)_$(corner).lib)
LATE_SETTINGS := eco/late_settings.tcl $(FLOW_SETTINGS)
LATE_ENV := LAG_BUILD=$(LATE_BUILD) LAG_REPORTS=$(LATE_REPORTS) LAG_LATE_KIT=$(LATE_KIT) LAG_RULES=$(LATE_KIT)

.PHONY: late-eco late-gds late-check late-banned late-banned-selftest late-macros late-macros-selftest late-signoff-run

late-eco: $(LATE_BUILD)/6_final_max.spef $(LATE_BUILD)/6_final.v late-banned
late-gds: $(LATE_BUILD)/6_final.gds
late-check: late-banned late-banned-selftest late-macros late-macros-selftest

# late synthesis
# The base's synthesized netlist holds cells that the late kit no longer
# has, so the sign-off reads the late kit's synthesis of the same RTL as
# the reference for equivalence and the gate-level bench.
$(LATE_BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl $(LATE_SETTINGS) $(LATE_KIT)/late_kit.txt
	@mkdir -p $(LATE_LOGS) $(LATE_REPORTS)
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl yosys -c flow/synth.tcl > $(LATE_LOGS)/1_synth.log 2>&1 || { tail -20 $(LATE_LOGS)/1_synth.log; exit 1; }
	@tail -1 $(LATE_REPORTS)/synth_units.txt

# base copy
# The ECO never writes into the base's build folder.
$(LATE_BUILD)/6_0_base.odb: $(BASE_BUILD)/6_final.odb
	@mkdir -p $(LATE_LOGS) $(LATE_REPORTS)
	cp $< $@

$(LATE_BUILD)/lib/%: $(BASE_BUILD)/lib/%
	@mkdir -p $(@D)
	cp $< $@

# The base is extracted with the late rules and timed with its own cells,
# which shows the margin that the late wires take before any change.
$(LATE_BUILD)/6_0_extract_max.spef: $(LATE_BUILD)/6_0_base.odb $(LATE_SRAM_FILES) $(LATE_KIT)/late_kit.txt flow/extract.tcl
	$(LATE_ENV) LAG_SETTINGS=$(FLOW_SETTINGS) LAG_EXTRACT="6_0_base 6_0_extract base_late" LAG_EXTRACT_RC="$(RC_CORNERS)" \
	  $(OPENROAD) flow/extract.tcl > $(LATE_LOGS)/6_0_extract.log 2>&1 || { tail -20 $(LATE_LOGS)/6_0_extract.log; exit 1; }
	@cat $(LATE_REPORTS)/base_late_timing.txt

# banned cells, repair and reroute
$(LATE_BUILD)/6_0_late.odb: $(LATE_BUILD)/6_0_extract_max.spef eco/late.tcl eco/port_balance.tcl $(LATE_SETTINGS) $(FLOW_SDC)
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_LATE="6_0_base 6_0_extract 6_0_late" \
	  $(OPENROAD) eco/late.tcl > $(LATE_LOGS)/6_0_late.log 2>&1 || { tail -20 $(LATE_LOGS)/6_0_late.log; exit 1; }
	@cat $(LATE_REPORTS)/6_0_late_changes.txt $(LATE_REPORTS)/6_0_late_port_balance.txt $(LATE_REPORTS)/6_0_late_swap_timing.txt $(LATE_REPORTS)/6_0_late_repair_timing.txt

# The flow's own ECO rounds follow with the late views, each on the late
# extraction of the routes before it, and repair the antennas too. As in
# the base, the second round works on the extraction of the first one's
# routes. On T24's base one round met +0.100 ns on its extraction read
# again and its routes came to -0.143 ns (L8), and -0.537 ns with the setup
# margin at 0.3 ns (L9), each time on the slot select nets of u_tx_window,
# whose routes it had changed.
# late_round: stage, routed database, SPEF prefix of its extraction
define late_round
$$(LATE_BUILD)/$(3)_max.spef: $$(LATE_BUILD)/$(2).odb flow/extract.tcl
	$$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_EXTRACT="$(2) $(3) {}" LAG_EXTRACT_RC="$$(RC_CORNERS)" \
	  $$(OPENROAD) flow/extract.tcl > $$(LATE_LOGS)/$(3).log 2>&1 || { tail -20 $$(LATE_LOGS)/$(3).log; exit 1; }

$$(LATE_BUILD)/$(1).odb: $$(LATE_BUILD)/$(3)_max.spef $$(NPC_PAIRS) flow/eco.tcl $$(LATE_SETTINGS) $$(FLOW_SDC)
	$$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_ECO="$(2) $(3) $(1)" \
	  $$(OPENROAD) flow/eco.tcl > $$(LATE_LOGS)/$(1).log 2>&1 || { tail -20 $$(LATE_LOGS)/$(1).log; exit 1; }
	@cat $$(LATE_REPORTS)/$(1)_before_timing.txt $$(LATE_REPORTS)/$(1)_repair_timing.txt
endef
$(eval $(call late_round,6_1_eco,6_0_late,6_1_extract))
$(eval $(call late_round,6_2_eco,6_1_eco,6_2_extract))

# slew repair
# A net whose loads lie in clusters on both sides of its driver passes the
# rounds' long-net step (T32: two scan enable nets, 18 pins over 1.5 ns at
# ss), so a last stage splits every net still over its slew or capacitance
# limit on the extraction of the second round's routes.
$(LATE_BUILD)/6_3_extract_max.spef: $(LATE_BUILD)/6_2_eco.odb flow/extract.tcl
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_EXTRACT="6_2_eco 6_3_extract {}" LAG_EXTRACT_RC="$(RC_CORNERS)" \
	  $(OPENROAD) flow/extract.tcl > $(LATE_LOGS)/6_3_extract.log 2>&1 || { tail -20 $(LATE_LOGS)/6_3_extract.log; exit 1; }

$(LATE_BUILD)/6_3_slew.odb: $(LATE_BUILD)/6_3_extract_max.spef eco/late_slew.tcl $(LATE_SETTINGS) $(FLOW_SDC)
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_LATE_SLEW="6_2_eco 6_3_extract 6_3_slew" \
	  $(OPENROAD) eco/late_slew.tcl > $(LATE_LOGS)/6_3_slew.log 2>&1 || { tail -20 $(LATE_LOGS)/6_3_slew.log; exit 1; }
	@cat $(LATE_REPORTS)/6_3_slew_nets.txt $(LATE_REPORTS)/6_3_slew_before_timing.txt $(LATE_REPORTS)/6_3_slew_after_timing.txt

# fill, final database and DEF
$(LATE_BUILD)/6_final.odb: $(LATE_BUILD)/6_3_slew.odb flow/finish.tcl $(LATE_SETTINGS)
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_FINISH=6_3_slew $(OPENROAD) flow/finish.tcl > $(LATE_LOGS)/6_3_finish.log 2>&1 || { tail -20 $(LATE_LOGS)/6_3_finish.log; exit 1; }
	@grep -h "ANT-0002" $(LATE_LOGS)/6_3_finish.log

$(LATE_BUILD)/6_final_max.spef: $(LATE_BUILD)/6_final.odb flow/extract.tcl
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_EXTRACT="6_final 6_final final" LAG_EXTRACT_RC="$(RC_CORNERS)" \
	  $(OPENROAD) flow/extract.tcl > $(LATE_LOGS)/6_4_extract.log 2>&1 || { tail -20 $(LATE_LOGS)/6_4_extract.log; exit 1; }
	@cat $(LATE_REPORTS)/final_timing.txt

$(LATE_BUILD)/6_final.v: $(LATE_BUILD)/6_final.odb
	$(LATE_ENV) LAG_SETTINGS=eco/late_settings.tcl LAG_NETLIST_DB=$< LAG_NETLIST=$@ \
	  $(OPENROAD) scripts/write_netlist.tcl > $(LATE_LOGS)/6_final_netlist.log 2>&1 || { tail -20 $(LATE_LOGS)/6_final_netlist.log; exit 1; }

# gds
# The stream-out of the base, with the late kit's LEFs.
LATE_GDS_LEFS := $(abspath $(LATE_KIT)/sky130_fd_sc_hd.tlef $(LATE_KIT)/sky130_fd_sc_hd_merged.lef $(LATE_BUILD)/lib/$(SRAM)_antenna.lef)

$(LATE_BUILD)/6_final.gds: $(LATE_BUILD)/6_final.odb flow/gds.py
	klayout -zz -rd tech_file=$(GDS_TECH) -rd layer_map=$(GDS_MAP) -rd "lef_files=$(LATE_GDS_LEFS)" \
	  -rd def_file=$(LATE_BUILD)/6_final.def -rd "gds_files=$(GDS_CELLS)" -rd gds_file=$@ \
	  -r flow/gds.py > $(LATE_LOGS)/6_gds.log 2>&1 || { tail -20 $(LATE_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LATE_LOGS)/6_gds.log

# checks
# The final database must hold no banned cell.
late-banned: $(LATE_BUILD)/6_final.odb
	@mkdir -p $(LATE_CHECKS)
	LAG_COUNT_DB=$< LAG_COUNT_REPORT=$(LATE_CHECKS)/banned_cells.txt LAG_COUNT_MAX=0 \
	  openroad -no_splash -exit scripts/count_banned.tcl > $(LATE_CHECKS)/banned_cells.log 2>&1 || { cat $(LATE_CHECKS)/banned_cells.txt; tail -1 $(LATE_CHECKS)/banned_cells.log; exit 1; }
	@tail -1 $(LATE_CHECKS)/banned_cells.log

# The count must fail on the base, which still holds the banned cells.
late-banned-selftest: $(BASE_BUILD)/6_final.odb
	@mkdir -p $(LATE_CHECKS)
	@if LAG_COUNT_DB=$< LAG_COUNT_REPORT=$(LATE_CHECKS)/banned_cells_base.txt LAG_COUNT_MAX=0 \
	    openroad -no_splash -exit scripts/count_banned.tcl > $(LATE_CHECKS)/banned_cells_base.log 2>&1; then \
	  echo "count_banned passed the base with its banned cells"; exit 1; \
	elif grep -q "^count_banned: FAIL, [1-9][0-9]* banned cells" $(LATE_CHECKS)/banned_cells_base.log; then \
	  echo "count_banned rejects the base, as it must: $$(tail -1 $(LATE_CHECKS)/banned_cells_base.log)"; \
	else \
	  tail -5 $(LATE_CHECKS)/banned_cells_base.log; exit 1; \
	fi

# The SRAMs keep the base's places and orientations.
late-macros: $(LATE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.odb
	@mkdir -p $(LATE_CHECKS)
	LAG_MACROS_START=$(BASE_BUILD)/6_final.odb LAG_MACROS_FINAL=$< \
	  openroad -no_splash -exit scripts/check_macros_frozen.tcl > $(LATE_CHECKS)/macros.log 2>&1 || { tail -10 $(LATE_CHECKS)/macros.log; exit 1; }
	@tail -1 $(LATE_CHECKS)/macros.log

# The check must fail on a copy of the final database with one bank moved
# a site east and another turned.
late-macros-selftest: $(LATE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.odb
	@mkdir -p $(LATE_CHECKS)
	LAG_MACROS_FINAL=$< LAG_MACROS_BAD=$(LATE_CHECKS)/macros_moved.odb \
	  openroad -no_splash -exit tests/cases/macros_moved.tcl > $(LATE_CHECKS)/macros_moved.log 2>&1 || { tail -5 $(LATE_CHECKS)/macros_moved.log; exit 1; }
	@if LAG_MACROS_START=$(BASE_BUILD)/6_final.odb LAG_MACROS_FINAL=$(LATE_CHECKS)/macros_moved.odb \
	    openroad -no_splash -exit scripts/check_macros_frozen.tcl > $(LATE_CHECKS)/macros_bad.log 2>&1; then \
	  echo "check_macros_frozen passed a database with two banks moved"; exit 1; \
	elif grep -q "^check_macros_frozen: u_rx_arb1/u_sram/u_macro is" $(LATE_CHECKS)/macros_bad.log && \
	     grep -q "^check_macros_frozen: u_tx_arb2/u_sram/u_macro is" $(LATE_CHECKS)/macros_bad.log; then \
	  echo "check_macros_frozen rejects the moved banks, as it must"; \
	else \
	  tail -5 $(LATE_CHECKS)/macros_bad.log; exit 1; \
	fi
	rm -f $(LATE_CHECKS)/macros_moved.odb

late-signoff-run: $(LATE_BUILD)/6_final.gds $(LATE_BUILD)/6_final_max.spef $(LATE_BUILD)/1_synth.v
	signoff run signoff/lag_late.toml -D base=$(BASE_BUILD) -D late=$(LATE_BUILD) -D kit=$(LATE_KIT) \
	  -j $(THREADS) --out build/signoff/lag_late --record

# hand-off views of the late kit, as for the base
.PHONY: late-handoff
late-handoff: $(LATE_BUILD)/6_final.gds $(LATE_BUILD)/6_final_max.spef
	$(call handoff_views,$(LATE_BUILD),eco/late_settings.tcl,$(LATE_ENV))
