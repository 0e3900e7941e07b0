include flow/common/stages.mk

.PHONY: oct_engine-synth oct_engine-floorplan oct_engine-gpl oct_engine-place

# Both revisions place the one netlist under OCT_ENGINE_SYNTH_BUILD, each in a
# build folder of its own.
OCT_ENGINE_SYNTH_BUILD ?= build/oct_engine
OCT_ENGINE_BUILD ?= build/oct_engine

# KIT
oct_engine_lefs := $(flow_kit)/lef/asap7_tech_1x_201209.lef \
  $(flow_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(flow_kit)/lef/fakeram7_256x32.lef \
  $(flow_kit)/lef/fakeram7_64x28.lef
oct_engine_libs := $(call flow_cell_libs,LVT,SS) \
  $(flow_kit)/lib/NLDM/fakeram7_256x32.lib \
  $(flow_kit)/lib/NLDM/fakeram7_64x28.lib
oct_engine_env := FLOW_HOME=$(FLOW_HOME) DESIGN=oct_engine \
  LEF_FILES='$(oct_engine_lefs)' LIB_FILES='$(oct_engine_libs)'
oct_engine_common := $(sort $(wildcard flow/common/*.tcl)) $(oct_engine_lefs) $(oct_engine_libs)

# SYNTHESIS
# DFFHQx4 has no scan twin. The platform sets the don't-use list, so a value given
# on the command line must repeat the platform's own entries.
OCT_ENGINE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv))
oct_engine_synth := $(OCT_ENGINE_SYNTH_BUILD)/1_synth.v
oct_engine_orfs := $(OCT_ENGINE_SYNTH_BUILD)/orfs
oct_engine_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
oct_engine_synth_key := $(call flow_key,,flow/oct_engine/config.mk $(OCT_ENGINE_RTL),$(OCT_ENGINE_RTL) $(oct_engine_dont_use))

$(oct_engine_synth): $(call flow_stale,$(oct_engine_synth),$(oct_engine_synth_key))
	@test -n "$(OCT_ENGINE_RTL)" || { echo "oct_engine: no RTL under rtl/common and rtl/engine"; exit 1; }
	rm -rf $(oct_engine_orfs)
	@mkdir -p $(OCT_ENGINE_SYNTH_BUILD)/logs $(OCT_ENGINE_SYNTH_BUILD)/reports
	@echo "ORFS synthesis > $(OCT_ENGINE_SYNTH_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/oct_engine/config.mk WORK_HOME=$(oct_engine_orfs) FLOW_HOME=$(FLOW_HOME) \
	  OCT_ENGINE_RTL="$(OCT_ENGINE_RTL)" DONT_USE_CELLS="$(oct_engine_dont_use)" NUM_CORES=$(FLOW_THREADS) \
	  YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD)) \
	  $(oct_engine_orfs)/results/asap7/oct_engine/base/1_2_yosys.v > $(OCT_ENGINE_SYNTH_BUILD)/logs/1_synth.log 2>&1; then \
	  echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(OCT_ENGINE_SYNTH_BUILD)/logs/1_synth.log; \
	else \
	  tail -n 40 $(OCT_ENGINE_SYNTH_BUILD)/logs/1_synth.log; exit 1; \
	fi
	cp $(oct_engine_orfs)/reports/asap7/oct_engine/base/synth_stat.txt $(OCT_ENGINE_SYNTH_BUILD)/reports/1_synth_stat.txt
	cp $(oct_engine_orfs)/results/asap7/oct_engine/base/1_2_yosys.v $@
	$(call flow_done,$@,$(oct_engine_synth_key))

oct_engine-synth: $(oct_engine_synth)

# FLOORPLAN
# The outline is the revision A core. The first placement held 6,132 um2 of cells,
# taps, scan flops, repair buffers and macros, so 50% needs 12,263 um2, which at
# 1.6 to 1 is 140.076 x 87.48 um on the site and row grid. Revision B gives up an
# east strip of 14.958 um (10.7% of the width) for 56%, and keeps everything west of it.
OCT_ENGINE_REVISION ?= A
OCT_ENGINE_CORE_WIDTH ?= 140.076
OCT_ENGINE_CORE_HEIGHT ?= 87.48
OCT_ENGINE_EAST_STRIP ?= 14.958
oct_engine_floorplan_settings := REVISION=$(OCT_ENGINE_REVISION) \
  CORE_WIDTH=$(OCT_ENGINE_CORE_WIDTH) CORE_HEIGHT=$(OCT_ENGINE_CORE_HEIGHT) \
  EAST_STRIP=$(OCT_ENGINE_EAST_STRIP) DIE_MARGIN=1.08 \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLOCK_LAYER=M4
oct_engine_floorplan := $(OCT_ENGINE_BUILD)/2_floorplan.odb
oct_engine_floorplan_key := $(call flow_key,$(oct_engine_synth_key),flow/oct_engine/floorplan.tcl $(oct_engine_common),$(oct_engine_floorplan_settings))

$(oct_engine_floorplan): $(call flow_stale,$(oct_engine_floorplan),$(oct_engine_floorplan_key)) | $(oct_engine_synth)
	$(call flow_openroad,flow/oct_engine/floorplan.tcl,$(OCT_ENGINE_BUILD)/logs/2_floorplan.log,$(oct_engine_env) $(oct_engine_floorplan_settings) INPUT=$(oct_engine_synth) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_floorplan_key))

# MACROS
# Bank pairs face a channel of CHANNEL_WIDTH. The keep-out is the halo on every
# macro side, where rows are cut.
oct_engine_keepout := 1.0
oct_engine_macros_settings := $(oct_engine_floorplan_settings) CHANNEL_WIDTH=10.0 KEEPOUT=$(oct_engine_keepout)
oct_engine_macros := $(OCT_ENGINE_BUILD)/2_macros.odb
oct_engine_macros_key := $(call flow_key,$(oct_engine_floorplan_key),flow/oct_engine/macros.tcl,$(oct_engine_macros_settings))

$(oct_engine_macros): $(call flow_stale,$(oct_engine_macros),$(oct_engine_macros_key)) | $(oct_engine_floorplan)
	$(call flow_openroad,flow/oct_engine/macros.tcl,$(OCT_ENGINE_BUILD)/logs/2_macros.log,$(oct_engine_env) $(oct_engine_macros_settings) INPUT=$(oct_engine_floorplan) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_macros_key))

# PINS
oct_engine_pins_settings := $(oct_engine_floorplan_settings)
oct_engine_pins := $(OCT_ENGINE_BUILD)/2_pins.odb
oct_engine_pins_key := $(call flow_key,$(oct_engine_macros_key),flow/oct_engine/pins.tcl,$(oct_engine_pins_settings))

$(oct_engine_pins): $(call flow_stale,$(oct_engine_pins),$(oct_engine_pins_key)) | $(oct_engine_macros)
	$(call flow_openroad,flow/oct_engine/pins.tcl,$(OCT_ENGINE_BUILD)/logs/2_pins.log,$(oct_engine_env) $(oct_engine_pins_settings) INPUT=$(oct_engine_macros) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_pins_key))

# TAPS
oct_engine_taps_settings := TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L KEEPOUT=$(oct_engine_keepout)
oct_engine_taps := $(OCT_ENGINE_BUILD)/2_taps.odb
oct_engine_taps_key := $(call flow_key,$(oct_engine_pins_key),flow/oct_engine/taps.tcl,$(oct_engine_taps_settings))

$(oct_engine_taps): $(call flow_stale,$(oct_engine_taps),$(oct_engine_taps_key)) | $(oct_engine_pins)
	$(call flow_openroad,flow/oct_engine/taps.tcl,$(OCT_ENGINE_BUILD)/logs/2_taps.log,$(oct_engine_env) $(oct_engine_taps_settings) INPUT=$(oct_engine_pins) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_taps_key))

# POWER GRID
oct_engine_pdn_settings := $(oct_engine_floorplan_settings) KEEPOUT=$(oct_engine_keepout)
oct_engine_pdn := $(OCT_ENGINE_BUILD)/2_pdn.odb
oct_engine_pdn_key := $(call flow_key,$(oct_engine_taps_key),flow/oct_engine/pdn.tcl,$(oct_engine_pdn_settings))

$(oct_engine_pdn): $(call flow_stale,$(oct_engine_pdn),$(oct_engine_pdn_key)) | $(oct_engine_taps)
	$(call flow_openroad,flow/oct_engine/pdn.tcl,$(OCT_ENGINE_BUILD)/logs/2_pdn.log,$(oct_engine_env) $(oct_engine_pdn_settings) INPUT=$(oct_engine_taps) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_pdn_key))

oct_engine-floorplan: $(oct_engine_pdn)

# SCAN
# Synchronizer flops keep their plain masters, so that no chain passes through a
# synchronizer.
oct_engine_scan_settings := SYNCHRONIZERS='*_sync.*,u_core_reset.*,u_ring_reset.*' SCAN_ENABLE=scan_en
oct_engine_scan := $(OCT_ENGINE_BUILD)/3_scan.odb
oct_engine_scan_key := $(call flow_key,$(oct_engine_pdn_key),flow/oct_engine/scan.tcl,$(oct_engine_scan_settings))

$(oct_engine_scan): $(call flow_stale,$(oct_engine_scan),$(oct_engine_scan_key)) | $(oct_engine_pdn)
	$(call flow_openroad,flow/oct_engine/scan.tcl,$(OCT_ENGINE_BUILD)/logs/3_scan.log,$(oct_engine_env) $(oct_engine_scan_settings) INPUT=$(oct_engine_pdn) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_scan_key))

# PLACEMENT
# Placement is timed in functional mode at SS with estimated parasitics.
OCT_ENGINE_SDC ?= constraints/oct_engine.sdc
oct_engine_place_settings := SDC_FILE=$(OCT_ENGINE_SDC) SIGNOFF_MODE=func \
  KEEPOUT=$(oct_engine_keepout) PLACE_DENSITY=0.55 DONT_USE=$(subst $(flow_space),$(flow_comma),$(oct_engine_dont_use)) \
  REPORTS=$(OCT_ENGINE_BUILD)/reports
oct_engine_gpl := $(OCT_ENGINE_BUILD)/3_gpl.odb
oct_engine_gpl_key := $(call flow_key,$(oct_engine_scan_key),flow/oct_engine/global_place.tcl $(OCT_ENGINE_SDC),$(oct_engine_place_settings))

$(oct_engine_gpl): $(call flow_stale,$(oct_engine_gpl),$(oct_engine_gpl_key)) | $(oct_engine_scan)
	$(call flow_openroad,flow/oct_engine/global_place.tcl,$(OCT_ENGINE_BUILD)/logs/3_gpl.log,$(oct_engine_env) $(oct_engine_place_settings) INPUT=$(oct_engine_scan) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_gpl_key))

oct_engine_dpl := $(OCT_ENGINE_BUILD)/3_dpl.odb
oct_engine_dpl_key := $(call flow_key,$(oct_engine_gpl_key),flow/oct_engine/detail_place.tcl flow/common/report.tcl,$(oct_engine_place_settings))

$(oct_engine_dpl): $(call flow_stale,$(oct_engine_dpl),$(oct_engine_dpl_key)) | $(oct_engine_gpl)
	$(call flow_openroad,flow/oct_engine/detail_place.tcl,$(OCT_ENGINE_BUILD)/logs/3_dpl.log,$(oct_engine_env) $(oct_engine_place_settings) INPUT=$(oct_engine_gpl) OUTPUT=$@)
	$(call flow_openroad,flow/common/report.tcl,$(OCT_ENGINE_BUILD)/logs/3_dpl_shift.log,$(oct_engine_env) $(oct_engine_place_settings) SIGNOFF_MODE=shift INPUT=$@)
	$(call flow_done,$@,$(oct_engine_dpl_key))

# CHECKS AND PICTURE
oct_engine_check = $(OPENROAD) -python -exit scripts/check_floorplan.py --level oct_engine \
  --revision $(OCT_ENGINE_REVISION) $(1)

oct_engine-gpl: $(oct_engine_gpl)
	$(call oct_engine_check,$(oct_engine_gpl))

oct_engine-place: $(oct_engine_dpl)
	$(call oct_engine_check,$(oct_engine_dpl))
	$(call flow_openroad,flow/common/image.tcl,$(OCT_ENGINE_BUILD)/logs/3_image.log,INPUT=$(oct_engine_dpl) SHAPES=$(OCT_ENGINE_BUILD)/reports/3_dpl_shapes.txt)
	$(FLOW_PYTHON) flow/common/image.py $(OCT_ENGINE_BUILD)/reports/3_dpl_shapes.txt $(OCT_ENGINE_BUILD)/oct_engine.png
