include flow/common/stages.mk

.PHONY: oland_oct-synth oland_oct-views oland_oct-floorplan oland_oct-gpl oland_oct-place

# Both revisions place the one netlist under OLAND_OCT_SYNTH_BUILD, each in a
# build folder of its own.
OLAND_OCT_SYNTH_BUILD ?= build/oland_oct
OLAND_OCT_BUILD ?= build/oland_oct

# ENGINE VIEWS
# The abstract and one timing model a corner come from the engine's placed
# database, whose clocks are still ideal. Each corner has a session of its own.
OLAND_OCT_ENGINE_ODB ?= $(oct_engine_dpl)
OLAND_OCT_ENGINE_CLOCKS ?= ideal
OLAND_OCT_ENGINE_SDC ?= constraints/oct_engine.sdc
oland_oct_views := $(OLAND_OCT_BUILD)/views
oland_oct_engine_lef := $(oland_oct_views)/oct_engine.lef
oland_oct_view_libs = $(call flow_cell_libs,LVT,$(1)) \
  $(flow_kit)/lib/NLDM/fakeram7_256x32.lib \
  $(flow_kit)/lib/NLDM/fakeram7_64x28.lib
oland_oct_engine_key := $(if $(filter $(oct_engine_dpl),$(OLAND_OCT_ENGINE_ODB)),$(oct_engine_dpl_key),$(call flow_key,,$(OLAND_OCT_ENGINE_ODB),))
oland_oct_views_key := $(call flow_key,$(oland_oct_engine_key),flow/oland_oct/engine_views.tcl flow/common/open.tcl flow/common/match.tcl $(OLAND_OCT_ENGINE_SDC),$(OLAND_OCT_ENGINE_ODB) $(OLAND_OCT_ENGINE_CLOCKS))
oland_oct_views_env = FLOW_HOME=$(FLOW_HOME) INPUT=$(OLAND_OCT_ENGINE_ODB) ENGINE_SDC=$(OLAND_OCT_ENGINE_SDC) \
  SIGNOFF_MODE=func ENGINE_CLOCKS=$(OLAND_OCT_ENGINE_CLOCKS) VIEWS=$(oland_oct_views) CORNER=$(1) \
  LIB_FILES='$(call oland_oct_view_libs,$(1))'

$(oland_oct_engine_lef): $(call flow_stale,$(oland_oct_engine_lef),$(oland_oct_views_key)) | $(OLAND_OCT_ENGINE_ODB)
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_SS.log,$(call oland_oct_views_env,SS))
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_TT.log,$(call oland_oct_views_env,TT))
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_FF.log,$(call oland_oct_views_env,FF))
	$(call flow_done,$@,$(oland_oct_views_key))

oland_oct-views: $(oland_oct_engine_lef)

# KIT
# The port drivers of the constraints are RVT buffers. Their Liberty is read for
# timing only: with no LEF loaded, no RVT cell is ever placed.
oland_oct_lefs := $(flow_kit)/lef/asap7_tech_1x_201209.lef \
  $(flow_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(oland_oct_engine_lef)
oland_oct_libs := $(call flow_cell_libs,LVT,SS) \
  $(wildcard $(flow_kit)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*) \
  $(oland_oct_views)/oct_engine_SS.lib
oland_oct_env := FLOW_HOME=$(FLOW_HOME) DESIGN=oland_oct \
  LEF_FILES='$(oland_oct_lefs)' LIB_FILES='$(oland_oct_libs)'
oland_oct_common := $(sort $(wildcard flow/common/*.tcl)) flow/oland_oct/constraints.tcl flow/oland_oct/checks.tcl

# SYNTHESIS
# The engine is a black box, so its RTL is read for its ports alone. DFFHQx4 has
# no scan twin, and the platform sets the don't-use list, so the list given on
# the command line repeats the platform's own entries.
OLAND_OCT_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv))
oland_oct_synth := $(OLAND_OCT_SYNTH_BUILD)/1_synth.v
oland_oct_orfs := $(OLAND_OCT_SYNTH_BUILD)/orfs
oland_oct_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
oland_oct_synth_key := $(call flow_key,,flow/oland_oct/config.mk flow/oland_oct/synth_blackbox.tcl $(OLAND_OCT_RTL),$(OLAND_OCT_RTL) $(oland_oct_dont_use))

$(oland_oct_synth): $(call flow_stale,$(oland_oct_synth),$(oland_oct_synth_key))
	@test -n "$(filter rtl/top/%,$(OLAND_OCT_RTL))" || { echo "oland_oct: no RTL under rtl/top"; exit 1; }
	rm -rf $(oland_oct_orfs)
	@mkdir -p $(OLAND_OCT_SYNTH_BUILD)/logs $(OLAND_OCT_SYNTH_BUILD)/reports
	@echo "ORFS synthesis > $(OLAND_OCT_SYNTH_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/oland_oct/config.mk WORK_HOME=$(oland_oct_orfs) FLOW_HOME=$(FLOW_HOME) \
	  OLAND_OCT_RTL="$(OLAND_OCT_RTL)" DONT_USE_CELLS="$(oland_oct_dont_use)" NUM_CORES=$(FLOW_THREADS) \
	  YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD)) \
	  $(oland_oct_orfs)/results/asap7/oland_oct/base/1_2_yosys.v > $(OLAND_OCT_SYNTH_BUILD)/logs/1_synth.log 2>&1; then \
	  echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(OLAND_OCT_SYNTH_BUILD)/logs/1_synth.log; \
	else \
	  tail -n 40 $(OLAND_OCT_SYNTH_BUILD)/logs/1_synth.log; exit 1; \
	fi
	cp $(oland_oct_orfs)/reports/asap7/oland_oct/base/synth_stat.txt $(OLAND_OCT_SYNTH_BUILD)/reports/1_synth_stat.txt
	cp $(oland_oct_orfs)/results/asap7/oland_oct/base/1_2_yosys.v $@
	$(call flow_done,$@,$(oland_oct_synth_key))

oland_oct-synth: $(oland_oct_synth)

# FLOORPLAN
# With the engine die at 148.392 x 93.69 um, the width is the 1.08 um margin, the
# 20 um spine, a 1.08 um keep-out rounded up to the 0.432 um macro grid (engines
# at x = 22.464), the engine, and again keep-out and margin: 173.016 um. The
# height is the margin, a 5.4 um south channel, six engines with channels of
# about 5.4 um and one of about 9.7 um between engines 2 and 3, each engine
# snapped to the 2.16 um grid, a 5.4 um north channel and the margin: 606.42 um.
# The snapped channels come out at 5.67 and 9.99 um. Revision B gives up the
# engine's east strip.
OLAND_OCT_REVISION ?= A
OLAND_OCT_OUTLINE ?= 173.016 606.42
OLAND_OCT_EAST_STRIP ?= $(OCT_ENGINE_EAST_STRIP)
OLAND_OCT_SDC ?= constraints/oland_oct.sdc
oland_oct_keepout := 1.08
oland_oct_floorplan_settings := REVISION=$(OLAND_OCT_REVISION) OUTLINE='$(OLAND_OCT_OUTLINE)' \
  EAST_STRIP=$(OLAND_OCT_EAST_STRIP) DIE_MARGIN=1.08 KEEPOUT=$(oland_oct_keepout) \
  SDC_FILE=$(OLAND_OCT_SDC) SIGNOFF_MODE=func DONT_USE=$(subst $(flow_space),$(flow_comma),$(oland_oct_dont_use))
oland_oct_floorplan := $(OLAND_OCT_BUILD)/2_floorplan.odb
oland_oct_floorplan_key := $(call flow_key,$(oland_oct_synth_key)$(oland_oct_views_key),flow/oland_oct/floorplan.tcl $(OLAND_OCT_SDC) $(oland_oct_common),$(oland_oct_floorplan_settings))

$(oland_oct_floorplan): $(call flow_stale,$(oland_oct_floorplan),$(oland_oct_floorplan_key)) | $(oland_oct_synth) $(oland_oct_engine_lef)
	$(call flow_openroad,flow/oland_oct/floorplan.tcl,$(OLAND_OCT_BUILD)/logs/2_floorplan.log,$(oland_oct_env) $(oland_oct_floorplan_settings) INPUT=$(oland_oct_synth) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_floorplan_key))

# MACROS
oland_oct_macros := $(OLAND_OCT_BUILD)/2_macros.odb
oland_oct_macros_key := $(call flow_key,$(oland_oct_floorplan_key),flow/oland_oct/macros.tcl,KEEPOUT=$(oland_oct_keepout))

$(oland_oct_macros): $(call flow_stale,$(oland_oct_macros),$(oland_oct_macros_key)) | $(oland_oct_floorplan)
	$(call flow_openroad,flow/oland_oct/macros.tcl,$(OLAND_OCT_BUILD)/logs/2_macros.log,$(oland_oct_env) KEEPOUT=$(oland_oct_keepout) INPUT=$(oland_oct_floorplan) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_macros_key))

# PINS
oland_oct_pins := $(OLAND_OCT_BUILD)/2_pins.odb
oland_oct_pins_key := $(call flow_key,$(oland_oct_macros_key),flow/oland_oct/pins.tcl,)

$(oland_oct_pins): $(call flow_stale,$(oland_oct_pins),$(oland_oct_pins_key)) | $(oland_oct_macros)
	$(call flow_openroad,flow/oland_oct/pins.tcl,$(OLAND_OCT_BUILD)/logs/2_pins.log,$(oland_oct_env) INPUT=$(oland_oct_macros) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_pins_key))

# TAPS
oland_oct_taps_settings := TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L KEEPOUT=$(oland_oct_keepout)
oland_oct_taps := $(OLAND_OCT_BUILD)/2_taps.odb
oland_oct_taps_key := $(call flow_key,$(oland_oct_pins_key),flow/oland_oct/taps.tcl,$(oland_oct_taps_settings))

$(oland_oct_taps): $(call flow_stale,$(oland_oct_taps),$(oland_oct_taps_key)) | $(oland_oct_pins)
	$(call flow_openroad,flow/oland_oct/taps.tcl,$(OLAND_OCT_BUILD)/logs/2_taps.log,$(oland_oct_env) $(oland_oct_taps_settings) INPUT=$(oland_oct_pins) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_taps_key))

# POWER GRID
oland_oct_pdn := $(OLAND_OCT_BUILD)/2_pdn.odb
oland_oct_pdn_key := $(call flow_key,$(oland_oct_taps_key),flow/oland_oct/pdn.tcl,)

$(oland_oct_pdn): $(call flow_stale,$(oland_oct_pdn),$(oland_oct_pdn_key)) | $(oland_oct_taps)
	$(call flow_openroad,flow/oland_oct/pdn.tcl,$(OLAND_OCT_BUILD)/logs/2_pdn.log,$(oland_oct_env) INPUT=$(oland_oct_taps) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_pdn_key))

oland_oct-floorplan: $(oland_oct_pdn)

# SCAN
# Synchronizer flops keep their plain masters, so that no chain passes through a
# synchronizer.
oland_oct_scan_settings := SYNCHRONIZERS='*_sync.*' SCAN_ENABLE=scan_en
oland_oct_scan := $(OLAND_OCT_BUILD)/3_scan.odb
oland_oct_scan_key := $(call flow_key,$(oland_oct_pdn_key),flow/oland_oct/scan.tcl,$(oland_oct_scan_settings))

$(oland_oct_scan): $(call flow_stale,$(oland_oct_scan),$(oland_oct_scan_key)) | $(oland_oct_pdn)
	$(call flow_openroad,flow/oland_oct/scan.tcl,$(OLAND_OCT_BUILD)/logs/3_scan.log,$(oland_oct_env) $(oland_oct_scan_settings) INPUT=$(oland_oct_pdn) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_scan_key))

# PLACEMENT
# Placement is timed in functional mode at SS with estimated parasitics and the
# engine's SS model. Each placed stage is then timed again in shift mode.
oland_oct_place_settings := SDC_FILE=$(OLAND_OCT_SDC) SIGNOFF_MODE=func KEEPOUT=$(oland_oct_keepout) \
  PLACE_DENSITY=0.55 DONT_USE=$(subst $(flow_space),$(flow_comma),$(oland_oct_dont_use)) \
  REPORTS=$(OLAND_OCT_BUILD)/reports
oland_oct_gpl := $(OLAND_OCT_BUILD)/3_gpl.odb
oland_oct_gpl_key := $(call flow_key,$(oland_oct_scan_key),flow/oland_oct/gpl.tcl flow/oland_oct/report.tcl,$(oland_oct_place_settings))

$(oland_oct_gpl): $(call flow_stale,$(oland_oct_gpl),$(oland_oct_gpl_key)) | $(oland_oct_scan)
	$(call flow_openroad,flow/oland_oct/gpl.tcl,$(OLAND_OCT_BUILD)/logs/3_gpl.log,$(oland_oct_env) $(oland_oct_place_settings) INPUT=$(oland_oct_scan) OUTPUT=$@)
	$(call flow_openroad,flow/oland_oct/report.tcl,$(OLAND_OCT_BUILD)/logs/3_gpl_shift.log,$(oland_oct_env) $(oland_oct_place_settings) SIGNOFF_MODE=shift INPUT=$@)
	$(call flow_done,$@,$(oland_oct_gpl_key))

oland_oct_dpl := $(OLAND_OCT_BUILD)/3_dpl.odb
oland_oct_dpl_key := $(call flow_key,$(oland_oct_gpl_key),flow/oland_oct/dpl.tcl flow/oland_oct/report.tcl,$(oland_oct_place_settings))

$(oland_oct_dpl): $(call flow_stale,$(oland_oct_dpl),$(oland_oct_dpl_key)) | $(oland_oct_gpl)
	$(call flow_openroad,flow/oland_oct/dpl.tcl,$(OLAND_OCT_BUILD)/logs/3_dpl.log,$(oland_oct_env) $(oland_oct_place_settings) INPUT=$(oland_oct_gpl) OUTPUT=$@)
	$(call flow_openroad,flow/oland_oct/report.tcl,$(OLAND_OCT_BUILD)/logs/3_dpl_shift.log,$(oland_oct_env) $(oland_oct_place_settings) SIGNOFF_MODE=shift INPUT=$@)
	$(call flow_done,$@,$(oland_oct_dpl_key))

# CHECKS AND PICTURE
oland_oct_check = $(OPENROAD) -python -exit scripts/check_floorplan.py --level oland_oct \
  --revision $(OLAND_OCT_REVISION) $(1)

oland_oct-gpl: $(oland_oct_gpl)
	$(call oland_oct_check,$(oland_oct_gpl))

oland_oct-place: $(oland_oct_dpl)
	$(call oland_oct_check,$(oland_oct_dpl))
	$(call flow_openroad,flow/common/image.tcl,$(OLAND_OCT_BUILD)/logs/3_image.log,INPUT=$(oland_oct_dpl) SHAPES=$(OLAND_OCT_BUILD)/reports/3_dpl_shapes.txt)
	$(FLOW_PYTHON) flow/common/image.py $(OLAND_OCT_BUILD)/reports/3_dpl_shapes.txt $(OLAND_OCT_BUILD)/oland_oct.png

# FAULT TRIALS
# Each case under tests/cases/flow puts one fault into a built stage, and the
# flow's own check must stop on it with the expected message. A case that runs
# clean, or stops for another reason, fails the target.
oland_oct_faults := $(OLAND_OCT_BUILD)/faults
oland_oct_fault_env := $(oland_oct_env) $(oland_oct_place_settings) REPORTS=$(oland_oct_faults)

# $(call oland_oct_fault,name,script,settings,expected message)
define oland_oct_fault
	@if env $(oland_oct_fault_env) $(3) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(2) > $(oland_oct_faults)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the checks passed a bad input, log $(oland_oct_faults)/$(1).log"; exit 1; \
	elif grep -q '$(4)' $(oland_oct_faults)/$(1).log; then \
	  echo "PASS $(1): stopped with '$(4)'"; \
	else \
	  echo "FAIL $(1): stopped without '$(4)', log $(oland_oct_faults)/$(1).log"; exit 1; \
	fi
endef

.PHONY: oland_oct-faults
oland_oct-faults: $(oland_oct_dpl)
	@mkdir -p $(oland_oct_faults)
	$(call oland_oct_fault,unconstrained,flow/oland_oct/report.tcl,INPUT=$(oland_oct_gpl) SDC_FILE=tests/cases/flow/oland_oct_unconstrained.sdc,unconstrained outputs)
	$(call oland_oct_fault,unmatched,flow/oland_oct/report.tcl,INPUT=$(oland_oct_gpl) SDC_FILE=tests/cases/flow/oland_oct_unmatched.sdc,matches nothing)
	$(call oland_oct_fault,overlap,tests/cases/flow/oland_oct_macro_fault.tcl,INPUT=$(oland_oct_macros) FAULT=overlap CHECK=macros,overlap within the keep-out)
	$(call oland_oct_fault,overlap_placed,tests/cases/flow/oland_oct_macro_fault.tcl,INPUT=$(oland_oct_dpl) FAULT=overlap CHECK=placement,DPL-0033)
	$(call oland_oct_fault,outside,tests/cases/flow/oland_oct_macro_fault.tcl,INPUT=$(oland_oct_macros) FAULT=outside CHECK=macros,outside the core)
	$(call oland_oct_fault,offgrid,tests/cases/flow/oland_oct_macro_fault.tcl,INPUT=$(oland_oct_macros) FAULT=offgrid CHECK=grid,off the 0.432 x 2.16 um grid)
	$(call oland_oct_fault,supply_pin,tests/cases/flow/oland_oct_supply_fault.tcl,INPUT=$(oland_oct_pdn) FAULT=pin,not on their supply net)
	$(call oland_oct_fault,supply_grid,tests/cases/flow/oland_oct_supply_fault.tcl,INPUT=$(oland_oct_pdn) FAULT=grid,grid check of VDD failed)
