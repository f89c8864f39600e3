FLOW_THREADS ?= 4
FLOW_TIMING_DRIVEN ?= 0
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

export LAG_BUILD := $(FLOW_BUILD)
export LAG_REPORTS := $(FLOW_REPORTS)
export LAG_SETTINGS := $(FLOW_SETTINGS)
export LAG_SDC := $(FLOW_SDC)
export LAG_RTL := $(RTL_FILES)
export LAG_THREADS := $(FLOW_THREADS)
export LAG_TIMING_DRIVEN = $(FLOW_TIMING_DRIVEN)
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: picture synth floorplan pdn place ci-flow clean-flow check-floorplan check-floorplan-selftest FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
ci-flow: $(FLOW_BUILD)/4_1_global.odb

# CI places without timing-driven reweighting to stay within its time.
ci-flow check-floorplan check-floorplan-selftest: FLOW_TIMING_DRIVEN := 0

# Each stage reruns when the content of its inputs changes. The digest file
# of a stage is rewritten only when the digest differs, so its date moves
# only then and a touched but unchanged input triggers nothing.
define digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	  $(FLOW_BUILD)/synth $(FLOW_BUILD)/lib $(FLOW_LOGS) $(FLOW_REPORTS)

FORCE:

# layout picture by unit
PICTURE_DB ?= $(FLOW_BUILD)/4_place.odb
PICTURE ?= $(FLOW_REPORTS)/place_units.png

picture: $(PICTURE_DB)
	LAG_PICTURE_DB=$(PICTURE_DB) LAG_PICTURE_BOXES=$(FLOW_REPORTS)/unit_boxes.csv \
	  $(OPENROAD) scripts/dump_units.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_REPORTS)/unit_boxes.csv $(PICTURE)
