FLOW_THREADS ?= 4
# Timing-driven global placement (T20) ended global routing at -0.846 ns
# and 53 overflows, against -0.901 ns and 107 without it (T19).
FLOW_TIMING_DRIVEN ?= 1
FLOW_BUILD ?= build/lag
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_SDC ?= constraints/func.sdc
RTL_FILES ?= rtl/lag_pkg.sv $(filter-out rtl/lag_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EARLY_DB := $(FLOW_BUILD)/4_1_global.odb

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(FLOW_BUILD)/lib/$(SRAM)_$(corner).lib)
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_ANTENNA_LEF := $(FLOW_BUILD)/lib/$(SRAM)_antenna.lef
SRAM_GATE_AREA := 0.06

export LAG_BUILD := $(FLOW_BUILD)
export LAG_REPORTS := $(FLOW_REPORTS)
export LAG_SETTINGS := $(FLOW_SETTINGS)
export LAG_SDC := $(FLOW_SDC)
export LAG_RTL := $(RTL_FILES)
export LAG_THREADS := $(FLOW_THREADS)
export LAG_TIMING_DRIVEN = $(FLOW_TIMING_DRIVEN)
export LAG_NPC_PAIRS := $(abspath $(FLOW_BUILD)/npc_pairs.txt)
export QT_QPA_PLATFORM := offscreen

# Each library corner is paired with the extraction rules of its RC corner.
# The ECO reads the setup and hold corners for repair and the typical one
# for the clock pins' slew; the final timing report and the hand-off views
# read all three.
RC_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

OPENROAD := openroad -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: picture routed-picture synth floorplan pdn place scan cts groute droute eco finish final-extract gds ci-flow clean-flow check-floorplan check-floorplan-selftest FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
ci-flow: $(FLOW_BUILD)/4_1_global.odb
scan: $(FLOW_BUILD)/5_1_scan.odb
cts: $(FLOW_BUILD)/5_2_cts.odb
groute: $(FLOW_BUILD)/5_3_groute.odb
droute: $(FLOW_BUILD)/5_4_droute.odb
eco: $(FLOW_BUILD)/6_3_fix.odb
finish: $(FLOW_BUILD)/6_final.odb
final-extract: $(FLOW_BUILD)/6_final_max.spef
gds: $(FLOW_BUILD)/6_final.gds

# CI places without timing-driven reweighting to stay within its time. The
# floorplan check keeps the default, since on the final database an untimed
# setting would make it place the design again.
ci-flow: FLOW_TIMING_DRIVEN := 0

# Each stage reruns when the content of its inputs changes. The digest file
# of a stage is rewritten only when the digest differs, so its date moves
# only then and a touched but unchanged input triggers nothing. The new
# digest goes to a file named by the shell's process, since two branches of
# make signoff may check the same stage at once.
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$.new; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(FLOW_BUILD)/1_synth.digest: FORCE
	$(call digest,$(RTL_FILES) flow/synth.tcl $(FLOW_SETTINGS),$(RTL_FILES))

$(FLOW_BUILD)/2_floorplan.digest: $(FLOW_BUILD)/1_synth.v $(SRAM_LIBS) FORCE
	$(call digest,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/3_pdn.digest: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call digest,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/4_1_global.digest: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call digest,$(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC),$(FLOW_TIMING_DRIVEN))

$(FLOW_BUILD)/4_place.digest: $(FLOW_BUILD)/4_1_global.odb FORCE
	$(call digest,$(FLOW_BUILD)/4_1_global.odb flow/place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_BUILD)/5_1_scan.digest: $(FLOW_BUILD)/4_place.odb FORCE
	$(call digest,$(FLOW_BUILD)/4_place.odb flow/scan.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_BUILD)/5_2_cts.digest: $(FLOW_BUILD)/5_1_scan.odb FORCE
	$(call digest,$(FLOW_BUILD)/5_1_scan.odb flow/cts.tcl scripts/clock_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_BUILD)/5_3_groute.digest: $(FLOW_BUILD)/5_2_cts.odb $(SRAM_ANTENNA_LEF) FORCE
	$(call digest,$(FLOW_BUILD)/5_2_cts.odb $(SRAM_ANTENNA_LEF) flow/groute.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_BUILD)/5_4_droute.digest: $(FLOW_BUILD)/5_3_groute.odb FORCE
	$(call digest,$(FLOW_BUILD)/5_3_groute.odb flow/droute.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/6_final.digest: $(FLOW_BUILD)/6_3_fix.odb FORCE
	$(call digest,$(FLOW_BUILD)/6_3_fix.odb flow/finish.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/6_final.gds.digest: $(FLOW_BUILD)/6_final.odb FORCE
	$(call digest,$(FLOW_BUILD)/6_final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS))

# The SRAM LEF has no antenna figures, so a run-time copy gives each input
# pin a gate area for the antenna check and repair.
$(SRAM_ANTENNA_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION +INPUT *;/ { print "      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;" }' $< > $@

# The SRAM Liberty is typical only. Each corner gets a copy under its own
# library name, without the 0.04 ns limit on the address and mask pins.
$(FLOW_BUILD)/lib/$(SRAM)_%.lib: $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([^)]*\))/library (\1_$*)/' $< > $@

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.digest
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_REPORTS)/synth_units.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.digest
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }
	@cat $(FLOW_REPORTS)/floorplan.txt

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.digest
	$(OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/3_pdn.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_pdn.log; exit 1; }

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/4_1_global.digest
	$(OPENROAD) flow/global_place.tcl > $(FLOW_LOGS)/4_1_global.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_1_global.log; exit 1; }

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.digest
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/4_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_place.log; exit 1; }
	@cat $(FLOW_REPORTS)/place_timing.txt

$(FLOW_BUILD)/5_1_scan.odb: $(FLOW_BUILD)/5_1_scan.digest
	$(OPENROAD) flow/scan.tcl > $(FLOW_LOGS)/5_1_scan.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_scan.log; exit 1; }
	@head -16 $(FLOW_REPORTS)/scan_chains.txt

$(FLOW_BUILD)/5_2_cts.odb: $(FLOW_BUILD)/5_2_cts.digest
	$(OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/5_2_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_cts.log; exit 1; }
	@cat $(FLOW_REPORTS)/cts_timing.txt $(FLOW_REPORTS)/cts_clocks.txt

$(FLOW_BUILD)/5_3_groute.odb: $(FLOW_BUILD)/5_3_groute.digest
	$(OPENROAD) flow/groute.tcl > $(FLOW_LOGS)/5_3_groute.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_groute.log; exit 1; }
	@cat $(FLOW_REPORTS)/groute_timing.txt

$(FLOW_BUILD)/5_4_droute.odb: $(FLOW_BUILD)/5_4_droute.digest
	$(OPENROAD) flow/droute.tcl > $(FLOW_LOGS)/5_4_droute.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_droute.log; exit 1; }
	@grep -c "violation type" $(FLOW_REPORTS)/droute_drc.rpt || true

# extraction and the ECO's rounds
# extract: stage, database, SPEF prefix, timing report (or {}), further
# digest inputs. A report also goes to the terminal.
define extract
$$(FLOW_BUILD)/$(1).digest: $$(FLOW_BUILD)/$(2).odb FORCE
	$$(call digest,$$(FLOW_BUILD)/$(2).odb flow/extract.tcl $$(FLOW_SETTINGS) $(5),$$(RC_CORNERS))

$$(FLOW_BUILD)/$(3)_max.spef: $$(FLOW_BUILD)/$(1).digest
	LAG_EXTRACT="$(2) $(3) $(4)" LAG_EXTRACT_RC="$$(RC_CORNERS)" \
	  $$(OPENROAD) flow/extract.tcl > $$(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $$(FLOW_LOGS)/$(1).log; exit 1; }
	$(if $(filter-out {},$(4)),@cat $$(FLOW_REPORTS)/$(4)_timing.txt)
endef

# cell pairs that break the nitride poly cut spacing where they abut
NPC_PAIRS := $(FLOW_BUILD)/npc_pairs.txt
KIT_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KIT_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(NPC_PAIRS): scripts/npc_pairs.py $(KIT_CELL_GDS) $(KIT_CELL_LEF)
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/npc_pairs.py $(KIT_CELL_GDS) $(KIT_CELL_LEF) $@

# eco_round: stage, routed database, SPEF prefix of its extraction
define eco_round
$$(FLOW_BUILD)/$(1).digest: $$(FLOW_BUILD)/$(2).odb $$(FLOW_BUILD)/$(3)_max.spef $$(NPC_PAIRS) FORCE
	$$(call digest,$$(FLOW_BUILD)/$(2).odb $(foreach rc,max nom min,$$(FLOW_BUILD)/$(3)_$(rc).spef) $$(NPC_PAIRS) flow/eco.tcl $$(FLOW_SETTINGS) $$(FLOW_SDC))

$$(FLOW_BUILD)/$(1).odb: $$(FLOW_BUILD)/$(1).digest
	LAG_ECO="$(2) $(3) $(1)" \
	  $$(OPENROAD) flow/eco.tcl > $$(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $$(FLOW_LOGS)/$(1).log; exit 1; }
	@cat $$(FLOW_REPORTS)/$(1)_before_timing.txt $$(FLOW_REPORTS)/$(1)_repair_timing.txt
endef

# The first round repairs what the detailed route left, on its extraction.
# Its reroute and antenna diodes leave a few long nets over the slew limit
# and moved one antenna fault to a neighbouring net (T24: 46 slew pins over
# at ss and one net over the antenna rule). A second round on the
# extraction of the first one's routes runs the whole round again, but on
# a design that has met timing and most limits it changes little (T25: 103
# cells resized, 62 buffers and 34 hold cells added, 2,154 nets routed
# again, no slew pin or antenna net left).
$(eval $(call extract,5_5_extract,5_4_droute,5_5_extract,{}))
$(eval $(call eco_round,6_1_eco,5_4_droute,5_5_extract))
$(eval $(call extract,6_2_extract,6_1_eco,6_2_extract,{}))
$(eval $(call eco_round,6_2_eco,6_1_eco,6_2_extract))

# setup fix
# The last setup misses are mended by sizing alone on the extraction of the
# second round's routes, since buffers would be timed on the estimate (T37:
# -0.040 ns at the final extraction after +0.014 ns in the round).
$(eval $(call extract,6_3_extract,6_2_eco,6_3_extract,{}))

$(FLOW_BUILD)/6_3_fix.digest: $(FLOW_BUILD)/6_2_eco.odb $(FLOW_BUILD)/6_3_extract_max.spef FORCE
	$(call digest,$(FLOW_BUILD)/6_2_eco.odb $(foreach rc,max nom min,$(FLOW_BUILD)/6_3_extract_$(rc).spef) flow/fix.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_BUILD)/6_3_fix.odb: $(FLOW_BUILD)/6_3_fix.digest
	LAG_FIX="6_2_eco 6_3_extract 6_3_fix" $(OPENROAD) flow/fix.tcl > $(FLOW_LOGS)/6_3_fix.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_3_fix.log; exit 1; }
	@grep -h "^fix:" $(FLOW_LOGS)/6_3_fix.log
	@cat $(FLOW_REPORTS)/6_3_fix_before_timing.txt $(FLOW_REPORTS)/6_3_fix_repair_timing.txt

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.digest
	LAG_FINISH=6_3_fix $(OPENROAD) flow/finish.tcl > $(FLOW_LOGS)/6_4_finish.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_4_finish.log; exit 1; }
	@grep -h "ANT-0002" $(FLOW_LOGS)/6_4_finish.log

$(eval $(call extract,6_4_extract,6_final,6_final,final,$(FLOW_SDC)))

# late extraction
# A routed database timed with the late kit's extraction rules, to show the
# setup margin that the kit update takes. It times the database as it is, so
# a candidate from another commit's flow is not rebuilt first.
LATE_TIMING_DB ?= 6_final

.PHONY: late-timing
late-timing: $(LATE_KIT)/late_kit.txt
	@test -f $(FLOW_BUILD)/$(LATE_TIMING_DB).odb || { echo "late-timing: no $(FLOW_BUILD)/$(LATE_TIMING_DB).odb"; exit 1; }
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	LAG_EXTRACT="$(LATE_TIMING_DB) late_$(LATE_TIMING_DB) late_$(LATE_TIMING_DB)" LAG_EXTRACT_RC="$(RC_CORNERS)" \
	  LAG_RULES=$(LATE_KIT) $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/late_$(LATE_TIMING_DB).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/late_$(LATE_TIMING_DB).log; exit 1; }
	@cat $(FLOW_REPORTS)/late_$(LATE_TIMING_DB)_timing.txt

# gds
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
# KLayout looks for a relative LEF path beside the DEF, so every LEF is
# named by its absolute path.
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_ANTENNA_LEF))
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.gds.digest
	klayout -zz -rd tech_file=$(GDS_TECH) -rd layer_map=$(GDS_MAP) -rd "lef_files=$(GDS_LEFS)" \
	  -rd def_file=$(FLOW_BUILD)/6_final.def -rd "gds_files=$(GDS_CELLS)" -rd gds_file=$@ \
	  -r flow/gds.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/6_gds.log

# hand-off views
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_VIEWS := physical:ss_100C_1v60:max sdc_func:ss_100C_1v60:max sdc_shift:ss_100C_1v60:max $(addprefix timing:,$(RC_CORNERS))

# handoff_views: build folder, settings, further environment
define handoff_views
	@mkdir -p $(1)/handoff $(1)/logs
	for view in $(HANDOFF_VIEWS); do \
	  IFS=: read kind corner rc <<< "$$view"; \
	  $(3) LAG_BUILD=$(1) LAG_SETTINGS=$(2) LAG_HANDOFF=$(1)/handoff LAG_VIEW=$$kind LAG_CORNER=$$corner LAG_RC=$$rc \
	    $(OPENROAD) flow/handoff.tcl > $(1)/logs/handoff_$${kind}_$$corner.log 2>&1 || { tail -20 $(1)/logs/handoff_$${kind}_$$corner.log; exit 1; }; \
	done
	cp $(1)/6_final.gds $(1)/handoff/lag.gds
	@ls $(1)/handoff
endef

.PHONY: handoff
handoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_max.spef
	$(call handoff_views,$(FLOW_BUILD),$(FLOW_SETTINGS))

# floorplan targets
FLOORPLAN_CHECK_DB ?= $(EARLY_DB)

check-floorplan: $(FLOORPLAN_CHECK_DB)
	LAG_CHECK_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file that puts the lanes on the west edge.
check-floorplan-selftest: $(FLOORPLAN_CHECK_DB)
	@if LAG_CHECK_DB=$(FLOORPLAN_CHECK_DB) LAG_SETTINGS=tests/cases/floorplan_lanes_west.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed a settings file with the lanes on the west edge"; exit 1; \
	elif grep -q "lanes_transmit.*west" $(FLOW_LOGS)/check_floorplan_selftest.log; then \
	  echo "check_floorplan rejects the lanes on the west edge, as it must"; \
	else \
	  tail -5 $(FLOW_LOGS)/check_floorplan_selftest.log; exit 1; \
	fi

clean-flow:
	rm -rf $(FLOW_BUILD)/1_* $(FLOW_BUILD)/2_* $(FLOW_BUILD)/3_* $(FLOW_BUILD)/4_* \
	  $(FLOW_BUILD)/5_* $(FLOW_BUILD)/6_* \
	  $(FLOW_BUILD)/synth $(FLOW_BUILD)/lib $(FLOW_LOGS) $(FLOW_REPORTS)

FORCE:

# layout picture by unit
ROUTED_PICTURE ?= $(FLOW_REPORTS)/routed.png

# the routed layout, drawn from the final GDS
routed-picture: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $< $(ROUTED_PICTURE)

PICTURE_DB ?= $(FLOW_BUILD)/4_place.odb
PICTURE ?= $(FLOW_REPORTS)/place_units.png

picture: $(PICTURE_DB)
	LAG_PICTURE_DB=$(PICTURE_DB) LAG_PICTURE_BOXES=$(FLOW_REPORTS)/unit_boxes.csv \
	  $(OPENROAD) scripts/dump_units.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_REPORTS)/unit_boxes.csv $(PICTURE)
