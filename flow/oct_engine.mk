include flow/common/stages.mk

.PHONY: oct_engine-synth oct_engine-floorplan oct_engine-gpl oct_engine-place oct_engine-stitch oct_engine-cts oct_engine-route oct_engine-final oct_engine-eco oct_engine-signoff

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
oct_engine_common := flow/common/open.tcl flow/common/checks.tcl $(oct_engine_lefs) $(oct_engine_libs)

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
	  OCT_ENGINE_RTL="$(OCT_ENGINE_RTL)" DONT_USE_CELLS="$(oct_engine_dont_use)" NUM_CORES=$(flow_stage_threads) \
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
# The outline is the revision A core, sized for 50% in the routed layout. On the
# first core (140.076 x 87.48 um) the routed layout held 1.045 times the placed
# area. With the small-node path the engine placed at 6,397 um2 of cells, taps,
# scan flops, repair buffers and macros, so the routed layout needs about 6,681
# um2, and 50% of it 13,362 um2: at 1.6 to 1 on the site and row grid that is
# 146.232 x 91.53 um. Revision B gives up an east strip of 14.202 um, which the
# plan derives from revision A's measured 50.6% for 56%. The supply pins of
# both revisions end 15.66 um west of revision A's east core edge, where the
# first estimate from 50.0% put revision B's edge. That lies inside revision
# B's core, so the pins keep their coordinates, and revision A's layout stays
# as it was signed off.
OCT_ENGINE_REVISION ?= A
OCT_ENGINE_CORE_WIDTH ?= 146.232
OCT_ENGINE_CORE_HEIGHT ?= 91.53
OCT_ENGINE_EAST_STRIP ?= 14.202
OCT_ENGINE_SUPPLY_STRIP ?= 15.66
oct_engine_outline_strip := $(if $(filter B,$(OCT_ENGINE_REVISION)),$(OCT_ENGINE_EAST_STRIP),$(OCT_ENGINE_SUPPLY_STRIP))
oct_engine_floorplan_settings := REVISION=$(OCT_ENGINE_REVISION) \
  CORE_WIDTH=$(OCT_ENGINE_CORE_WIDTH) CORE_HEIGHT=$(OCT_ENGINE_CORE_HEIGHT) \
  EAST_STRIP=$(oct_engine_outline_strip) DIE_MARGIN=1.08 \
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
oct_engine_pdn_settings := $(subst EAST_STRIP=$(oct_engine_outline_strip),EAST_STRIP=$(OCT_ENGINE_SUPPLY_STRIP),$(oct_engine_floorplan_settings)) \
  KEEPOUT=$(oct_engine_keepout)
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
oct_engine_scan_key := $(call flow_key,$(oct_engine_pdn_key),flow/oct_engine/scan.tcl flow/common/scan.tcl,$(oct_engine_scan_settings))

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
oct_engine_gpl_key := $(call flow_key,$(oct_engine_scan_key),flow/oct_engine/global_place.tcl flow/common/timing.tcl flow/common/match.tcl $(OCT_ENGINE_SDC),$(oct_engine_place_settings))

$(oct_engine_gpl): $(call flow_stale,$(oct_engine_gpl),$(oct_engine_gpl_key)) | $(oct_engine_scan)
	$(call flow_openroad,flow/oct_engine/global_place.tcl,$(OCT_ENGINE_BUILD)/logs/3_gpl.log,$(oct_engine_env) $(oct_engine_place_settings) INPUT=$(oct_engine_scan) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_gpl_key))

oct_engine_dpl := $(OCT_ENGINE_BUILD)/3_dpl.odb
oct_engine_dpl_key := $(call flow_key,$(oct_engine_gpl_key),flow/oct_engine/detail_place.tcl flow/common/report.tcl,$(oct_engine_place_settings))

$(oct_engine_dpl): $(call flow_stale,$(oct_engine_dpl),$(oct_engine_dpl_key)) | $(oct_engine_gpl)
	$(call flow_openroad,flow/oct_engine/detail_place.tcl,$(OCT_ENGINE_BUILD)/logs/3_dpl.log,$(oct_engine_env) $(oct_engine_place_settings) INPUT=$(oct_engine_gpl) OUTPUT=$@)
	$(call flow_openroad,flow/common/report.tcl,$(OCT_ENGINE_BUILD)/logs/3_dpl_shift.log,$(oct_engine_env) $(oct_engine_place_settings) SIGNOFF_MODE=shift INPUT=$@)
	$(call flow_done,$@,$(oct_engine_dpl_key))

# SCAN CHAINS
# Chains 0 to 6 on clk and chain 7 on ring_clk, stitched by location once the
# flops are legal. Revision B keeps revision A's netlist, its scan connections
# included, so it takes revision A's chain list as its order; revision A's
# stitching stage must have run first.
oct_engine_chain_order := $(if $(filter B,$(OCT_ENGINE_REVISION)),$(OCT_ENGINE_SYNTH_BUILD)/oct_engine_scan_chains.txt)
oct_engine_stitch_settings := $(oct_engine_place_settings) SCAN_CHAINS='clk 7 ring_clk 1' \
  LOCKUP_LATCH=DLLx1_ASAP7_75t_L PORT_BUFFER=BUFx2_ASAP7_75t_L \
  CHAIN_LIST=$(OCT_ENGINE_BUILD)/oct_engine_scan_chains.txt SCAN_NETLIST=$(OCT_ENGINE_BUILD)/oct_engine_scan.v \
  $(if $(oct_engine_chain_order),CHAIN_ORDER=$(oct_engine_chain_order))
oct_engine_stitch := $(OCT_ENGINE_BUILD)/3_stitch.odb
oct_engine_stitch_key := $(call flow_key,$(oct_engine_dpl_key),flow/oct_engine/stitch.tcl flow/common/chains.tcl $(oct_engine_chain_order),$(oct_engine_stitch_settings))

$(oct_engine_stitch): $(call flow_stale,$(oct_engine_stitch),$(oct_engine_stitch_key)) | $(oct_engine_dpl)
	$(call flow_openroad,flow/oct_engine/stitch.tcl,$(OCT_ENGINE_BUILD)/logs/3_stitch.log,$(oct_engine_env) $(oct_engine_stitch_settings) INPUT=$(oct_engine_dpl) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_stitch_key))

oct_engine-stitch: $(oct_engine_stitch)

# CORNERS
# From the clock tree on, every session loads the slow and the fast corner. The
# SRAMs have typical views only, which serve at both.
oct_engine_srams := $(flow_kit)/lib/NLDM/fakeram7_256x32.lib $(flow_kit)/lib/NLDM/fakeram7_64x28.lib
oct_engine_slow_libs := $(call flow_cell_libs,LVT,SS) $(oct_engine_srams)
oct_engine_fast_libs := $(call flow_cell_libs,LVT,FF) $(oct_engine_srams)
oct_engine_typical_libs := $(call flow_cell_libs,LVT,TT) $(oct_engine_srams)
oct_engine_corner_env := FLOW_HOME=$(FLOW_HOME) DESIGN=oct_engine CORNERS='slow fast' \
  SLOW_LIB_FILES='$(oct_engine_slow_libs)' FAST_LIB_FILES='$(oct_engine_fast_libs)'
oct_engine_corner_files := flow/common/corners.tcl flow/common/checks.tcl flow/common/match.tcl \
  $(OCT_ENGINE_SDC) $(oct_engine_slow_libs) $(oct_engine_fast_libs)

# CLOCK TREE
oct_engine_cts_settings := $(oct_engine_place_settings) CTS_BUFFER=BUFx12_ASAP7_75t_L HOLD_MARGIN=10 \
  MACRO_CLOCK_PIN=clk CLOCK_SLEW_SPLIT=45 LOCKUP_LATCH=DLLx1_ASAP7_75t_L
oct_engine_cts := $(OCT_ENGINE_BUILD)/4_cts.odb
oct_engine_cts_key := $(call flow_key,$(oct_engine_stitch_key),flow/oct_engine/cts.tcl $(oct_engine_corner_files),$(oct_engine_cts_settings))

$(oct_engine_cts): $(call flow_stale,$(oct_engine_cts),$(oct_engine_cts_key)) | $(oct_engine_stitch)
	$(call flow_openroad,flow/oct_engine/cts.tcl,$(OCT_ENGINE_BUILD)/logs/4_cts.log,$(oct_engine_corner_env) $(oct_engine_cts_settings) INPUT=$(oct_engine_stitch) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_cts_key))

oct_engine-cts: $(oct_engine_cts)

# GLOBAL ROUTE
oct_engine_grt_settings := $(oct_engine_cts_settings) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 LAYER_ADJUSTMENT=0.25
oct_engine_grt := $(OCT_ENGINE_BUILD)/5_1_grt.odb
oct_engine_grt_key := $(call flow_key,$(oct_engine_cts_key),flow/oct_engine/global_route.tcl,$(oct_engine_grt_settings))

$(oct_engine_grt): $(call flow_stale,$(oct_engine_grt),$(oct_engine_grt_key)) | $(oct_engine_cts)
	$(call flow_openroad,flow/oct_engine/global_route.tcl,$(OCT_ENGINE_BUILD)/logs/5_1_grt.log,$(oct_engine_corner_env) $(oct_engine_grt_settings) INPUT=$(oct_engine_cts) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_grt_key))

# DETAILED ROUTE
# Routing starts only within 50 ps of setup at both corners, the margin that
# placed timing must meet before routing. The engineering change stage routes
# the engine again from its guides, so this route may leave a few local markers
# (a revision B layout in its own scan order left one M2 spacing marker between
# a clock delay buffer's net and a VDD rail); more than five means a congested
# layout, and stops the flow.
oct_engine_route_settings := $(oct_engine_grt_settings) SETUP_ENTRY_MARGIN=50 ROUTE_MARKER_LIMIT=5
oct_engine_route := $(OCT_ENGINE_BUILD)/5_2_route.odb
oct_engine_route_key := $(call flow_key,$(oct_engine_grt_key),flow/oct_engine/detail_route.tcl,$(oct_engine_route_settings))

$(oct_engine_route): $(call flow_stale,$(oct_engine_route),$(oct_engine_route_key)) | $(oct_engine_grt)
	$(call flow_openroad,flow/oct_engine/detail_route.tcl,$(OCT_ENGINE_BUILD)/logs/5_2_route.log,$(oct_engine_corner_env) $(oct_engine_route_settings) INPUT=$(oct_engine_grt) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_route_key))

oct_engine-route: $(oct_engine_route)

# ENGINEERING CHANGE
# A scripted change on the routed database for the misses that sign-off found
# there: the work clock gate upsized for the clock slew limit at SS, the clk
# chains' lockup latches moved to nets of the stack cache's clock tree (the
# same root in both revisions, for revision B's frozen check) that the tree's
# buffers drive within 40 um and whose falling edge comes from 20 ps before to
# 10 ps after the port registers' mean arrival, nets over the slew or
# capacitance limit buffered with a 15% margin before and after the hold
# repair, and hold repaired on extracted wires with a 20 ps margin on input
# paths and 12 ps elsewhere: an 8 ps margin left 3.5 ps once routed, and flat
# timing reads hold inside an engine a few picoseconds worse than the engine
# alone. The detailed router then routes the whole engine again on the
# guides, at a pinned eight threads.
oct_engine_eco_settings := $(oct_engine_grt_settings) HOLD_MARGIN=20 REGISTER_HOLD_MARGIN=12 RCX_RULES=$(flow_kit)/rcx_patterns.rules \
  ECO_CLOCK_GATES='u_work_gate.u_cell ICGx2_ASAP7_75t_L' ECO_LATCH_EARLY=20 ECO_LATCH_LATE=10 ECO_LATCH_REACH=40 \
  ECO_LATCH_ROOT=u_stack.cache_clk ECO_LATCHES_PER_NET=7 ECO_SLEW_MARGIN=15
oct_engine_eco := $(OCT_ENGINE_BUILD)/5_3_eco.odb
oct_engine_eco_key := $(call flow_key,$(oct_engine_route_key),flow/oct_engine/eco.tcl flow/common/eco.tcl,$(oct_engine_eco_settings))

$(oct_engine_eco): $(call flow_stale,$(oct_engine_eco),$(oct_engine_eco_key)) | $(oct_engine_route)
	$(call flow_openroad,flow/oct_engine/eco.tcl,$(OCT_ENGINE_BUILD)/logs/5_3_eco.log,$(oct_engine_corner_env) $(oct_engine_eco_settings) INPUT=$(oct_engine_route) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_eco_key))

$(oct_engine_eco): private flow_stage_threads := 8

oct_engine-eco: $(oct_engine_eco)

# FILL AND FINAL DATABASE
oct_engine_final_settings := FILL_CELLS='FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L' \
  DEF=$(OCT_ENGINE_BUILD)/6_final.def NETLIST=$(OCT_ENGINE_BUILD)/6_final.v
oct_engine_final := $(OCT_ENGINE_BUILD)/6_final.odb
oct_engine_final_key := $(call flow_key,$(oct_engine_eco_key),flow/oct_engine/final.tcl,$(oct_engine_final_settings))

$(oct_engine_final): $(call flow_stale,$(oct_engine_final),$(oct_engine_final_key)) | $(oct_engine_eco)
	$(call flow_openroad,flow/oct_engine/final.tcl,$(OCT_ENGINE_BUILD)/logs/6_final.log,$(oct_engine_env) $(oct_engine_final_settings) INPUT=$(oct_engine_eco) OUTPUT=$@)
	$(call flow_done,$@,$(oct_engine_final_key))

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF, so the
# run-time technology file is written beside the DEF. The SRAMs have no layout.
oct_engine_gds := $(OCT_ENGINE_BUILD)/6_final.gds
oct_engine_lyt := $(OCT_ENGINE_BUILD)/oct_engine.lyt
oct_engine_cell_gds := $(flow_kit)/gds/asap7sc7p5t_28_L_220121a.gds
oct_engine_gds_key := $(call flow_key,$(oct_engine_final_key),$(oct_engine_cell_gds) $(flow_kit)/KLayout/asap7.lyt,)

$(oct_engine_gds): $(call flow_stale,$(oct_engine_gds),$(oct_engine_gds_key)) | $(oct_engine_final)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(flow_kit)/KLayout/asap7.lyt \
	  --output $(oct_engine_lyt) --lef-files $(oct_engine_lefs) --reference-dir $(OCT_ENGINE_BUILD)
	@echo "klayout def2stream > $(OCT_ENGINE_BUILD)/logs/6_gds.log"
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=oct_engine -rd in_def=$(OCT_ENGINE_BUILD)/6_final.def \
	  -rd in_files=$(oct_engine_cell_gds) -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(oct_engine_lyt) -r $(FLOW_HOME)/util/def2stream.py > $(OCT_ENGINE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(OCT_ENGINE_BUILD)/logs/6_gds.log; exit 1; }
	$(call flow_done,$@,$(oct_engine_gds_key))

# HAND-OFF VIEWS
# One session a corner, so that each Liberty view has its own corner's delays.
oct_engine_views_settings := $(oct_engine_place_settings) VIEWS=$(OCT_ENGINE_BUILD) RCX_RULES=$(flow_kit)/rcx_patterns.rules
oct_engine_views := $(OCT_ENGINE_BUILD)/oct_engine_slow.lib
oct_engine_views_key := $(call flow_key,$(oct_engine_final_key),flow/oct_engine/views.tcl flow/oct_engine/view_checks.tcl $(oct_engine_corner_files) $(oct_engine_typical_libs),$(oct_engine_views_settings))
oct_engine_view_env = FLOW_HOME=$(FLOW_HOME) DESIGN=oct_engine CORNERS=$(1) \
  $(call flow_upper,$(1))_LIB_FILES='$(oct_engine_$(1)_libs)'

$(oct_engine_views): $(call flow_stale,$(oct_engine_views),$(oct_engine_views_key)) | $(oct_engine_final)
	$(call flow_openroad,flow/oct_engine/views.tcl,$(OCT_ENGINE_BUILD)/logs/6_views_slow.log,$(call oct_engine_view_env,slow) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_openroad,flow/oct_engine/view_checks.tcl,$(OCT_ENGINE_BUILD)/logs/6_view_checks_slow.log,$(call oct_engine_view_env,slow) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_openroad,flow/oct_engine/views.tcl,$(OCT_ENGINE_BUILD)/logs/6_views_fast.log,$(call oct_engine_view_env,fast) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_openroad,flow/oct_engine/view_checks.tcl,$(OCT_ENGINE_BUILD)/logs/6_view_checks_fast.log,$(call oct_engine_view_env,fast) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_openroad,flow/oct_engine/views.tcl,$(OCT_ENGINE_BUILD)/logs/6_views_typical.log,$(call oct_engine_view_env,typical) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_openroad,flow/oct_engine/view_checks.tcl,$(OCT_ENGINE_BUILD)/logs/6_view_checks_typical.log,$(call oct_engine_view_env,typical) $(oct_engine_views_settings) INPUT=$(oct_engine_final))
	$(call flow_done,$@,$(oct_engine_views_key))

oct_engine-final: $(oct_engine_gds) $(oct_engine_views)

# SIGN-OFF
# The sign-off command, then the scan shift through every chain, the clock
# slew at every tree pin, each SRAM's power in the sign-off power run, the SLVT
# share and the floorplan rules on the final layout. Each runs whatever the
# others gave, and the target fails at the end if any failed.
OCT_ENGINE_SIGNOFF_OUT ?= build/signoff/oct_engine
oct_engine_signoff_config := signoff/oct_engine$(if $(filter B,$(OCT_ENGINE_REVISION)),_revb).toml
oct_engine-signoff: oct_engine-final
	@status=0; \
	$(SIGNOFF) run $(oct_engine_signoff_config) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(OCT_ENGINE_SIGNOFF_OUT) || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(OCT_ENGINE_BUILD)/6_final.v \
	  --chains $(OCT_ENGINE_BUILD)/oct_engine_scan_chains.txt --work $(OCT_ENGINE_BUILD)/scan_shift || status=1; \
	$(PYTHON) scripts/clock_report.py --database $(oct_engine_final) --spef $(OCT_ENGINE_BUILD)/oct_engine_CORNER.spef \
	  --sdc $(OCT_ENGINE_SDC) --work $(OCT_ENGINE_BUILD)/clock_report --threads $(FLOW_THREADS) || status=1; \
	$(PYTHON) scripts/sram_power.py --instances $(OCT_ENGINE_SIGNOFF_OUT)/power/instances.tsv --expect 9 || status=1; \
	$(PYTHON) scripts/vt_share.py $(OCT_ENGINE_BUILD)/6_final.v || status=1; \
	INPUT=$(oct_engine_final) $(OPENROAD) -exit -no_init -threads 2 scripts/check_strap_ends.tcl \
	  > $(OCT_ENGINE_BUILD)/logs/6_strap_ends.log 2>&1 && tail -n 1 $(OCT_ENGINE_BUILD)/logs/6_strap_ends.log \
	  || { tail -n 20 $(OCT_ENGINE_BUILD)/logs/6_strap_ends.log; status=1; }; \
	$(call oct_engine_check,$(oct_engine_final)) || status=1; \
	exit $$status

# CHECKS AND PICTURE
oct_engine_check = $(OPENROAD) -python -exit scripts/check_floorplan.py --level oct_engine \
  --revision $(OCT_ENGINE_REVISION) $(1)

oct_engine-gpl: $(oct_engine_gpl)
	$(call oct_engine_check,$(oct_engine_gpl))

oct_engine-place: $(oct_engine_dpl)
	$(call oct_engine_check,$(oct_engine_dpl))
	$(call flow_openroad,flow/common/image.tcl,$(OCT_ENGINE_BUILD)/logs/3_image.log,INPUT=$(oct_engine_dpl) SHAPES=$(OCT_ENGINE_BUILD)/reports/3_dpl_shapes.txt)
	$(FLOW_PYTHON) flow/common/image.py $(OCT_ENGINE_BUILD)/reports/3_dpl_shapes.txt $(OCT_ENGINE_BUILD)/oct_engine.png
