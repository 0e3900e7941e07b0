include flow/common/stages.mk

.PHONY: oland_oct-synth oland_oct-views oland_oct-floorplan oland_oct-gpl oland_oct-place oland_oct-stitch \
  oland_oct-cts oland_oct-route oland_oct-eco oland_oct-trim oland_oct-final oland_oct-flat oland_oct-signoff

# Both revisions place the one netlist under OLAND_OCT_SYNTH_BUILD, each in a
# build folder of its own.
OLAND_OCT_SYNTH_BUILD ?= build/oland_oct
OLAND_OCT_BUILD ?= build/oland_oct

# ENGINE VIEWS
# The top is built on the engine's hand-off views: its abstract, one timing
# model a corner and the chain list of its stitching stage. With
# OLAND_OCT_ENGINE_VIEWS = placed the abstract and models come instead from the
# engine's placed database, whose clocks are still ideal, so that the floorplan
# can be tried before the engine is routed; a top balanced to those models
# misses hold on the final ones. OLAND_OCT_ENGINE_TARGETS is what make brings up
# to date in the engine first; set it empty to take the engine's files as they
# stand.
OLAND_OCT_ENGINE_VIEWS ?= final
oland_oct_views := $(OLAND_OCT_BUILD)/views
oland_oct_engine_chains := $(OCT_ENGINE_BUILD)/oct_engine_scan_chains.txt
oland_oct_engine_netlist := $(OCT_ENGINE_BUILD)/6_final.v
oland_oct_engine_gds := $(OCT_ENGINE_BUILD)/6_final.gds
oland_oct_engine_spef = $(OCT_ENGINE_BUILD)/oct_engine_$(1).spef

ifeq ($(OLAND_OCT_ENGINE_VIEWS),final)
oland_oct_engine_lef := $(OCT_ENGINE_BUILD)/oct_engine.lef
oland_oct_engine_lib = $(OCT_ENGINE_BUILD)/oct_engine_$(1).lib
oland_oct_views_key := $(oct_engine_views_key)
OLAND_OCT_ENGINE_TARGETS ?= $(oct_engine_views) $(oct_engine_gds)
oland_oct_engine_ready := $(OLAND_OCT_ENGINE_TARGETS)
else
OLAND_OCT_ENGINE_ODB ?= $(oct_engine_dpl)
OLAND_OCT_ENGINE_SDC ?= constraints/oct_engine.sdc
OLAND_OCT_ENGINE_CLOCKS ?= ideal
OLAND_OCT_ENGINE_TARGETS ?= $(OLAND_OCT_ENGINE_ODB)
oland_oct_engine_lef := $(oland_oct_views)/oct_engine.lef
oland_oct_engine_lib = $(oland_oct_views)/oct_engine_$(1).lib
oland_oct_view_libs = $(call flow_cell_libs,LVT,$(1)) \
  $(flow_kit)/lib/NLDM/fakeram7_256x32.lib \
  $(flow_kit)/lib/NLDM/fakeram7_64x28.lib
oland_oct_engine_key := $(if $(filter $(oct_engine_dpl),$(OLAND_OCT_ENGINE_ODB)),$(oct_engine_dpl_key),$(call flow_key,,$(OLAND_OCT_ENGINE_ODB),))
oland_oct_views_key := $(call flow_key,$(oland_oct_engine_key),flow/oland_oct/engine_views.tcl flow/common/open.tcl flow/common/match.tcl $(OLAND_OCT_ENGINE_SDC),$(OLAND_OCT_ENGINE_ODB) $(OLAND_OCT_ENGINE_CLOCKS))
oland_oct_views_env = FLOW_HOME=$(FLOW_HOME) INPUT=$(OLAND_OCT_ENGINE_ODB) ENGINE_SDC=$(OLAND_OCT_ENGINE_SDC) \
  SIGNOFF_MODE=func ENGINE_CLOCKS=$(OLAND_OCT_ENGINE_CLOCKS) VIEWS=$(oland_oct_views) CORNER=$(1) \
  LIB_FILES='$(call oland_oct_view_libs,$(2))'

$(oland_oct_engine_lef): $(call flow_stale,$(oland_oct_engine_lef),$(oland_oct_views_key)) | $(OLAND_OCT_ENGINE_TARGETS)
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_slow.log,$(call oland_oct_views_env,slow,SS))
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_typical.log,$(call oland_oct_views_env,typical,TT))
	$(call flow_openroad,flow/oland_oct/engine_views.tcl,$(OLAND_OCT_BUILD)/logs/1_views_fast.log,$(call oland_oct_views_env,fast,FF))
	$(call flow_done,$@,$(oland_oct_views_key))

oland_oct-views: $(oland_oct_engine_lef)
oland_oct_engine_ready := $(oland_oct_engine_lef)
endif

# KIT
# The port drivers of the constraints are RVT buffers. Their Liberty is read for
# timing only: with no LEF loaded, no RVT cell is ever placed before the hold
# stage, the last change stage, which loads the RVT LEF and swaps cells for
# their RVT twins. From that stage on every session reads the RVT twins of the
# combinational groups too. Up to detailed placement the top is timed at SS
# alone, and from the scan chains on at SS and FF together.
oland_oct_lefs := $(flow_kit)/lef/asap7_tech_1x_201209.lef \
  $(flow_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(oland_oct_engine_lef)
oland_oct_corner_libs = $(call flow_cell_libs,LVT,$(2)) \
  $(wildcard $(flow_kit)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_2*.lib*) \
  $(call oland_oct_engine_lib,$(1))
oland_oct_rvt_libs = $(subst _LVT_,_RVT_,$(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib,$(call flow_cell_libs,LVT,$(1))))
oland_oct_rvt_extra = $(filter-out %_INVBUF_RVT_$(1)_nldm_220122.lib.gz,$(call oland_oct_rvt_libs,$(1)))
oland_oct_rvt_lef := $(flow_kit)/lef/asap7sc7p5t_28_R_1x_220121a.lef
oland_oct_slow_libs := $(call oland_oct_corner_libs,slow,SS)
oland_oct_fast_libs := $(call oland_oct_corner_libs,fast,FF)
oland_oct_typical_libs := $(call oland_oct_corner_libs,typical,TT)
oland_oct_libs := $(oland_oct_slow_libs)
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
	  OLAND_OCT_RTL="$(OLAND_OCT_RTL)" DONT_USE_CELLS="$(oland_oct_dont_use)" NUM_CORES=$(flow_stage_threads) \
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
# The outline follows the engine's die. The width is the 1.08 um margin, the
# spine, a 1.08 um keep-out rounded up to the 0.432 um macro grid, the engine,
# and again keep-out and margin. The height is the margin, a 5.4 um south
# channel, six engines with channels of about 5 and 10 um on the 2.16 um grid,
# a north channel and the margin. With the engine at 148.392 x 93.69 um this
# gives 185.112 x 608.04 um, with channels of 5.67 and 9.99 um. Revision B
# gives up the engine's east strip. OLAND_OCT_OUTLINE can name a fixed width
# and height instead.
#
# The spine is 32 um wide, not the plan's 20 um. At 20 um the south group and
# the merger packed to 75% once the tree and hold buffers were in, and global
# routing ended with 75,800 of overflow, mostly on M3 across the whole width.
# A spine of 30 um is avoided, because pdngen then adds an M7 strap on a
# reserved track at the east edge.
OLAND_OCT_REVISION ?= A
OLAND_OCT_OUTLINE ?= auto
OLAND_OCT_SPINE_WIDTH ?= 32
#
# Revision A's floorplan does not read EAST_STRIP. Its settings keep the
# engine's first estimate of the strip, 15.66 um, so that its stage keys stay
# those of the signed-off layout.
OLAND_OCT_EAST_STRIP ?= $(OCT_ENGINE_EAST_STRIP)
OLAND_OCT_SDC ?= constraints/oland_oct.sdc
oland_oct_keepout := 1.08
oland_oct_outline_strip := $(if $(filter B,$(OLAND_OCT_REVISION)),$(OLAND_OCT_EAST_STRIP),$(OCT_ENGINE_SUPPLY_STRIP))
oland_oct_floorplan_settings := REVISION=$(OLAND_OCT_REVISION) OUTLINE='$(OLAND_OCT_OUTLINE)' SPINE_WIDTH=$(OLAND_OCT_SPINE_WIDTH) \
  EAST_STRIP=$(oland_oct_outline_strip) DIE_MARGIN=1.08 KEEPOUT=$(oland_oct_keepout) \
  SDC_FILE=$(OLAND_OCT_SDC) SIGNOFF_MODE=func DONT_USE=$(subst $(flow_space),$(flow_comma),$(oland_oct_dont_use))
oland_oct_floorplan := $(OLAND_OCT_BUILD)/2_floorplan.odb
oland_oct_floorplan_key := $(call flow_key,$(oland_oct_synth_key)$(oland_oct_views_key),flow/oland_oct/floorplan.tcl $(OLAND_OCT_SDC) $(oland_oct_common),$(oland_oct_floorplan_settings))

$(oland_oct_floorplan): $(call flow_stale,$(oland_oct_floorplan),$(oland_oct_floorplan_key)) | $(oland_oct_synth) $(oland_oct_engine_ready)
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
oland_oct_pdn_key := $(call flow_key,$(oland_oct_taps_key),flow/oland_oct/pdn.tcl scripts/check_strap_ends.tcl,)

$(oland_oct_pdn): $(call flow_stale,$(oland_oct_pdn),$(oland_oct_pdn_key)) | $(oland_oct_taps)
	$(call flow_openroad,flow/oland_oct/pdn.tcl,$(OLAND_OCT_BUILD)/logs/2_pdn.log,$(oland_oct_env) INPUT=$(oland_oct_taps) OUTPUT=$@)
	$(call flow_openroad,scripts/check_strap_ends.tcl,$(OLAND_OCT_BUILD)/logs/2_pdn_strap_ends.log,INPUT=$@)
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
# engine's SS model. Each placed stage is then timed again in shift mode. The
# spine is placed at 40%, without fences.
oland_oct_place_settings := SDC_FILE=$(OLAND_OCT_SDC) SIGNOFF_MODE=func KEEPOUT=$(oland_oct_keepout) \
  PLACE_DENSITY=0.4 DONT_USE=$(subst $(flow_space),$(flow_comma),$(oland_oct_dont_use)) \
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

# SCAN CHAINS
# Chains 0 to 6 on clk and chain 7 on ring_clk, stitched through the spine and
# the six engines once the flops are legal. Revision B keeps revision A's
# netlist, its scan connections included, so its spine segments take revision
# A's chain list as their order; revision A's stitching stage must have run
# first.
oland_oct_chains := $(OLAND_OCT_BUILD)/oland_oct_scan_chains.txt
oland_oct_chain_order := $(if $(filter B,$(OLAND_OCT_REVISION)),$(OLAND_OCT_SYNTH_BUILD)/oland_oct_scan_chains.txt)
oland_oct_stitch_settings := $(oland_oct_place_settings) SCAN_CHAINS='clk 7 ring_clk 1' \
  LOCKUP_LATCH=DLLx1_ASAP7_75t_L END_FLOP=DFFHQNx1_ASAP7_75t_L PORT_BUFFER=BUFx2_ASAP7_75t_L \
  ENGINE_CHAINS=$(oland_oct_engine_chains) CHAIN_LIST=$(oland_oct_chains) SCAN_NETLIST=$(OLAND_OCT_BUILD)/oland_oct_scan.v \
  $(if $(oland_oct_chain_order),CHAIN_ORDER=$(oland_oct_chain_order))
oland_oct_stitch := $(OLAND_OCT_BUILD)/3_stitch.odb
oland_oct_stitch_key := $(call flow_key,$(oland_oct_dpl_key),flow/oland_oct/stitch.tcl flow/common/chains.tcl $(oland_oct_engine_chains) $(oland_oct_chain_order),$(oland_oct_stitch_settings))

$(oland_oct_stitch): $(call flow_stale,$(oland_oct_stitch),$(oland_oct_stitch_key)) | $(oland_oct_dpl)
	$(call flow_openroad,flow/oland_oct/stitch.tcl,$(OLAND_OCT_BUILD)/logs/3_stitch.log,$(oland_oct_env) $(oland_oct_stitch_settings) INPUT=$(oland_oct_dpl) OUTPUT=$@)
	$(call flow_openroad,flow/oland_oct/report.tcl,$(OLAND_OCT_BUILD)/logs/3_stitch_shift.log,$(oland_oct_env) $(oland_oct_place_settings) SIGNOFF_MODE=shift INPUT=$@)
	$(call flow_done,$@,$(oland_oct_stitch_key))

oland_oct-stitch: $(oland_oct_stitch)

# CORNERS
# From the clock tree on, every session loads SS and FF, each with the
# engine's model of that corner.
oland_oct_corner_env := FLOW_HOME=$(FLOW_HOME) DESIGN=oland_oct CORNERS='slow fast' \
  SLOW_LIB_FILES='$(oland_oct_slow_libs)' FAST_LIB_FILES='$(oland_oct_fast_libs)'
oland_oct_corner_files := flow/common/corners.tcl flow/common/checks.tcl flow/common/match.tcl \
  flow/oland_oct/checks.tcl flow/oland_oct/clocks.tcl flow/oland_oct/constraints.tcl $(OLAND_OCT_SDC)

# CLOCK TREE
# The spine's tree and the engine taps are built apart, and every leaf and tap
# is then delayed until all registers, the engines' included, see the edge
# together. Hold is then repaired in shift mode too, where the chains' short
# links are. Every delay in the tree is a plain BUFx2, because the slow hold
# buffers used there before gave clock edges of up to 115 ps at SS.
oland_oct_cts_settings := $(oland_oct_place_settings) CTS_BUFFER=BUFx12_ASAP7_75t_L CTS_REACH=60 \
  DELAY_BUFFER=BUFx2_ASAP7_75t_L \
  COARSE_DELAY_BUFFER=BUFx2_ASAP7_75t_L COARSE_DELAY_STEP=20 ENGINE_BIAS=10 HOLD_BUFFERS='HB*xp67_ASAP7*' \
  BALANCE_ROUNDS=8 BALANCE_TOLERANCE=8 BALANCE_FRACTION=0.7 DELAY_STEP=20 HOLD_MARGIN=10 PARASITICS=placement
oland_oct_cts := $(OLAND_OCT_BUILD)/4_cts.odb
oland_oct_cts_key := $(call flow_key,$(oland_oct_stitch_key),flow/oland_oct/cts.tcl flow/oland_oct/balance.tcl flow/oland_oct/hold_shift.tcl flow/oland_oct/report_corners.tcl $(oland_oct_corner_files),$(oland_oct_cts_settings))

$(oland_oct_cts): $(call flow_stale,$(oland_oct_cts),$(oland_oct_cts_key)) | $(oland_oct_stitch)
	$(call flow_openroad,flow/oland_oct/cts.tcl,$(OLAND_OCT_BUILD)/logs/4_cts_spine.log,$(oland_oct_corner_env) $(oland_oct_cts_settings) INPUT=$(oland_oct_stitch) OUTPUT=$(OLAND_OCT_BUILD)/4_cts_spine.odb)
	$(call flow_openroad,flow/oland_oct/balance.tcl,$(OLAND_OCT_BUILD)/logs/4_cts_balance.log,$(oland_oct_corner_env) $(oland_oct_cts_settings) INPUT=$(OLAND_OCT_BUILD)/4_cts_spine.odb OUTPUT=$(OLAND_OCT_BUILD)/4_cts_func.odb)
	$(call flow_openroad,flow/oland_oct/hold_shift.tcl,$(OLAND_OCT_BUILD)/logs/4_cts_shift.log,$(oland_oct_corner_env) $(oland_oct_cts_settings) SIGNOFF_MODE=shift LABEL=4_cts INPUT=$(OLAND_OCT_BUILD)/4_cts_func.odb OUTPUT=$@)
	$(call flow_openroad,flow/oland_oct/report_corners.tcl,$(OLAND_OCT_BUILD)/logs/4_cts_report.log,$(oland_oct_corner_env) $(oland_oct_cts_settings) LABEL=4_cts_final INPUT=$@)
	$(call flow_done,$@,$(oland_oct_cts_key))

oland_oct-cts: $(oland_oct_cts)

# GLOBAL ROUTE
# Hold is repaired again in shift mode on the routed parasitics. Only 5% of
# each layer is held back for the detailed router: with 25% the spine's south
# group and merger overflowed, while the top as a whole uses under 7% of its
# tracks.
oland_oct_grt_settings := $(oland_oct_cts_settings) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 LAYER_ADJUSTMENT=0.0 \
  PARASITICS=global_routing
oland_oct_grt := $(OLAND_OCT_BUILD)/5_1_grt.odb
oland_oct_grt_key := $(call flow_key,$(oland_oct_cts_key),flow/oland_oct/global_route.tcl,$(oland_oct_grt_settings))

$(oland_oct_grt): $(call flow_stale,$(oland_oct_grt),$(oland_oct_grt_key)) | $(oland_oct_cts)
	$(call flow_openroad,flow/oland_oct/global_route.tcl,$(OLAND_OCT_BUILD)/logs/5_1_grt.log,$(oland_oct_corner_env) $(oland_oct_grt_settings) INPUT=$(oland_oct_cts) OUTPUT=$(OLAND_OCT_BUILD)/5_1_grt_func.odb)
	$(call flow_openroad,flow/oland_oct/hold_shift.tcl,$(OLAND_OCT_BUILD)/logs/5_1_grt_shift.log,$(oland_oct_corner_env) $(oland_oct_grt_settings) SIGNOFF_MODE=shift LABEL=5_1_grt INPUT=$(OLAND_OCT_BUILD)/5_1_grt_func.odb OUTPUT=$@)
	$(call flow_openroad,flow/oland_oct/report_corners.tcl,$(OLAND_OCT_BUILD)/logs/5_1_grt_report.log,$(oland_oct_corner_env) $(oland_oct_grt_settings) LABEL=5_1_grt_final INPUT=$@)
	$(call flow_done,$@,$(oland_oct_grt_key))

# DETAILED ROUTE
# Routing starts only within 50 ps of setup at both corners, the margin that
# placed timing must meet before routing. The router runs at a pinned eight
# threads and stops after 20 iterations. Markers that it leaves fail make
# signoff, after the layout has been built and judged.
oland_oct_route_settings := $(oland_oct_grt_settings) SETUP_ENTRY_MARGIN=50 ROUTE_ITERATIONS=20
oland_oct_route := $(OLAND_OCT_BUILD)/5_2_route.odb
oland_oct_route_key := $(call flow_key,$(oland_oct_grt_key),flow/oland_oct/detail_route.tcl,$(oland_oct_route_settings))

$(oland_oct_route): $(call flow_stale,$(oland_oct_route),$(oland_oct_route_key)) | $(oland_oct_grt)
	$(call flow_openroad,flow/oland_oct/detail_route.tcl,$(OLAND_OCT_BUILD)/logs/5_2_route.log,$(oland_oct_corner_env) $(oland_oct_route_settings) INPUT=$(oland_oct_grt) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_route_key))

oland_oct-route: $(oland_oct_route)

# ENGINEERING CHANGES
# On the routed top, timed on its extracted wires, in two stages that each
# route the whole top again, at eight threads and for 20 iterations as
# before. The clock stage balances the spine's register groups, the engines
# and the roots at both corners, and moves the chains' output flops and stray
# port registers to clock nets at the port registers' arrival. The repair
# stage then repairs slew and hold in both modes, keeping a setup margin,
# sizes cells for setup, and gives a load that a path under the margin reaches
# through a detoured buffer run (rows more than 1.5 times the straight line)
# a direct chain, on the wires routed after the clock stage. Each
# stage's key holds only its own settings.
oland_oct_eco_settings := $(oland_oct_route_settings) RCX_RULES=$(flow_kit)/rcx_patterns.rules
oland_oct_clock_settings := $(oland_oct_eco_settings) ECO_MAX_BUFFERS=12 ECO_MAX_CHAIN=24 ECO_CHAIN_ROUNDS=3 \
  ECO_GROUP_REACH=40 ECO_LEAF_WINDOW=10 ECO_STRAY_LIMIT=15 ECO_LEAF_DISTANCE=60 ECO_FEED_DISTANCE=200 ECO_FEED_CELL_COST=2 \
  TRIM_BUFFERS='BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L'
oland_oct_repair_settings := $(oland_oct_eco_settings) ECO_REPEATER_STEP=80 REPEATER=BUFx4_ASAP7_75t_L \
  REPAIR_HOLD_MARGIN=16 REPAIR_SETUP_MARGIN=25 ECO_DETOUR_RATIO=1.5 \
  UPSIZE_BUFFERS='BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L'
oland_oct_clock := $(OLAND_OCT_BUILD)/5_3_clock.odb
oland_oct_eco_files := flow/oland_oct/eco.tcl flow/oland_oct/parasitics.tcl flow/common/eco.tcl flow/oland_oct/clocks.tcl flow/oland_oct/checks.tcl flow/oland_oct/constraints.tcl
oland_oct_clock_key := $(call flow_key,$(oland_oct_route_key),$(oland_oct_eco_files),$(oland_oct_clock_settings) clock)

$(oland_oct_clock): $(call flow_stale,$(oland_oct_clock),$(oland_oct_clock_key)) | $(oland_oct_route)
	$(call flow_openroad,flow/oland_oct/eco.tcl,$(OLAND_OCT_BUILD)/logs/5_3_clock.log,$(oland_oct_corner_env) $(oland_oct_clock_settings) \
	  ECO_STEPS=clock LABEL=5_3_clock INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_2_route_markers.txt INPUT=$(oland_oct_route) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_clock_key))

oland_oct_repair := $(OLAND_OCT_BUILD)/5_4_repair.odb
oland_oct_repair_key := $(call flow_key,$(oland_oct_clock_key),$(oland_oct_eco_files),$(oland_oct_repair_settings) repair)

$(oland_oct_repair): $(call flow_stale,$(oland_oct_repair),$(oland_oct_repair_key)) | $(oland_oct_clock)
	$(call flow_openroad,flow/oland_oct/eco.tcl,$(OLAND_OCT_BUILD)/logs/5_4_repair.log,$(oland_oct_corner_env) $(oland_oct_repair_settings) \
	  ECO_STEPS=repair LABEL=5_4_repair INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_3_clock_markers.txt INPUT=$(oland_oct_clock) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_repair_key))

# CLOCK TRIM
# A third stage on the repaired top brings the clock report's balance items
# toward the register mean at both corners, where the clock stage's whole
# delay buffers could not: the lockup latches of each clock move to a branch
# of inverters from a buffer of the clock's tree (a stack of INVx1 pairs, then
# INVx13 repeaters at most 60 um apart), whose number of pairs sets their
# opening edge. The figures that choose the buffer, a pair 20.5 ps at SS and
# 10.7 ps at FF, and the repeaters 2.4 and 0 ps each and 0.455 and 0.40 ps for
# each um, were read on the routed and extracted branches of a first run on
# revision A's top, which the placement estimate had read 30% short for a pair
# and 70% short for the repeaters. The chains' output flops more than 16 ps off
# move beside a group of their clock within 8 ps and get repeaters on their
# data nets, and each engine or group still more than 12 ps off takes whole
# delay buffers, then another size on its driver or the buffer ahead. Hold,
# slew and setup are then repaired as in the repair stage, and the top is
# routed again. The full route moves unchanged clock wires too, so the stage
# runs a second time on the first's routed result; each run that finds no item
# over the limit, or no edit to make, keeps its input as it is.
# The trim, with the trim ECO's two runs below, is in the chain: the hold
# stage takes the second trim ECO's result, and the final database the hold
# stage's. OLAND_OCT_TRIM=0 gives the hold stage the repaired top instead, as
# the final database had it in release 1.0.
OLAND_OCT_TRIM ?= 1

# A trim run that finds no item over the limit, or no edit to make, keeps its
# input. The trim's script then writes the database after its extraction,
# and extract_parasitics drops the router's patches: on revision A's top the
# second trim ECO run's database had lost them, and sign-off's routing check
# read 10,564 minimum-area markers on M2 alone. Each trim rule therefore
# copies its input database over such a run's output. The script stays as it
# is, since it is in the keys of the trim runs that the release keeps.
define oland_oct_trim_kept
	@if grep -q "the input's wires and markers are kept" $(1); then \
	  cp $(2) $(3); echo "$(3): the input kept, copied from $(2)" | tee -a $(1); \
	fi
endef
oland_oct_trim_settings := $(oland_oct_repair_settings) BALANCE_LIMIT=20 TRIM_WINDOW=12 TRIM_TARGET_WINDOW=8 \
  TRIM_TARGET_SINKS=4 TRIM_MOVE_LIMIT=16 TRIM_REPEATER_STEP=80 TRIM_ROUNDS=2 TRIM_SLEW=50 TRIM_ROUTE=1 \
  TRIM_SIZES='BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L' \
  TRIM_BRANCH_DELAY=INVx1_ASAP7_75t_L TRIM_BRANCH_REPEATER=INVx13_ASAP7_75t_L TRIM_BRANCH_STEP=60 \
  TRIM_BRANCH_MAX_PAIRS=60 TRIM_BRANCH_RANGE=20 TRIM_BRANCH_PAIR_PS='20.5 10.7' TRIM_BRANCH_STAGE_PS='2.4 0.0' \
  TRIM_BRANCH_UM_PS='0.455 0.40' \
  TRIM_BRANCH_SIZES='INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L'
oland_oct_trim1 := $(OLAND_OCT_BUILD)/5_5_trim.odb
oland_oct_trim1_key := $(call flow_key,$(oland_oct_repair_key),flow/oland_oct/trim.tcl $(oland_oct_eco_files),$(oland_oct_trim_settings))
oland_oct_trim := $(OLAND_OCT_BUILD)/5_6_trim.odb
oland_oct_trim_key := $(call flow_key,$(oland_oct_trim1_key),,$(oland_oct_trim_settings))

$(oland_oct_trim1): $(call flow_stale,$(oland_oct_trim1),$(oland_oct_trim1_key)) | $(oland_oct_repair)
	$(call flow_openroad,flow/oland_oct/trim.tcl,$(OLAND_OCT_BUILD)/logs/5_5_trim.log,$(oland_oct_corner_env) $(oland_oct_trim_settings) \
	  LABEL=5_5_trim TRIM_PREFIX=trim INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_4_repair_markers.txt \
	  INPUT=$(oland_oct_repair) OUTPUT=$@)
	$(call oland_oct_trim_kept,$(OLAND_OCT_BUILD)/logs/5_5_trim.log,$(oland_oct_repair),$@)
	$(call flow_done,$@,$(oland_oct_trim1_key))

$(oland_oct_trim): $(call flow_stale,$(oland_oct_trim),$(oland_oct_trim_key)) | $(oland_oct_trim1)
	$(call flow_openroad,flow/oland_oct/trim.tcl,$(OLAND_OCT_BUILD)/logs/5_6_trim.log,$(oland_oct_corner_env) $(oland_oct_trim_settings) \
	  LABEL=5_6_trim TRIM_PREFIX=retrim INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_5_trim_markers.txt \
	  INPUT=$(oland_oct_trim1) OUTPUT=$@)
	$(call oland_oct_trim_kept,$(OLAND_OCT_BUILD)/logs/5_6_trim.log,$(oland_oct_trim1),$@)
	$(call flow_done,$@,$(oland_oct_trim_key))

# The trim ECO then takes, from the engines and groups that the second run
# left more than 12 ps off, a driver that stands within 10 um of its one sink
# where that is predicted to bring the sink nearer the mean, and sizes their
# drivers larger or smaller, on their extracted wires. Before that, a clock
# net with an edge over TRIM_ECO_EDGE ps at a load takes the smallest larger
# driver of TRIM_ECO_EDGE_SIZES that brings it within, 2 ps inside the clock
# slew limit of 60 ps, since the route moves the wires. It repairs and routes
# the top again as the trim does, and likewise keeps its input when no item is
# over the limit and no clock edge over TRIM_ECO_EDGE.
oland_oct_trim_eco_settings := $(oland_oct_trim_settings) TRIM_ECO_REACH=10 TRIM_ECO_EDGE=58 \
  TRIM_ECO_EDGE_SIZES='BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L'
oland_oct_trim_eco := $(OLAND_OCT_BUILD)/5_7_trim_eco.odb
oland_oct_trim_eco_key := $(call flow_key,$(oland_oct_trim_key),flow/oland_oct/trim_eco.tcl flow/oland_oct/trim_eco_procs.tcl flow/oland_oct/trim.tcl $(oland_oct_eco_files),$(oland_oct_trim_eco_settings))

$(oland_oct_trim_eco): $(call flow_stale,$(oland_oct_trim_eco),$(oland_oct_trim_eco_key)) | $(oland_oct_trim)
	$(call flow_openroad,flow/oland_oct/trim_eco.tcl,$(OLAND_OCT_BUILD)/logs/5_7_trim_eco.log,$(oland_oct_corner_env) $(oland_oct_trim_eco_settings) \
	  LABEL=5_7_trim_eco INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_6_trim_markers.txt \
	  INPUT=$(oland_oct_trim) OUTPUT=$@)
	$(call oland_oct_trim_kept,$(OLAND_OCT_BUILD)/logs/5_7_trim_eco.log,$(oland_oct_trim),$@)
	$(call flow_done,$@,$(oland_oct_trim_eco_key))

# The trim ECO runs a second time, on its own routed and extracted result,
# where an item is still over the limit; otherwise it keeps its input. This
# time it touches only the items within 3 ps of the limit, over 17 ps. The
# full route of the first run moves the wires beside the clock nets that it
# keeps: on revision B's top in release 1.1 the route added 2.5 and 2.7 fF of
# coupling to two spine nets, whose wires stayed as they were, and the two
# register groups below them came out 5 to 10 ps later than the first run's
# estimate on the wires that it read.
oland_oct_trim_eco2_settings := $(filter-out TRIM_WINDOW=%,$(oland_oct_trim_eco_settings)) TRIM_WINDOW=17
oland_oct_trim_eco2 := $(OLAND_OCT_BUILD)/5_8_trim_eco.odb
oland_oct_trim_eco2_key := $(call flow_key,$(oland_oct_trim_eco_key),flow/oland_oct/trim_eco.tcl flow/oland_oct/trim_eco_procs.tcl flow/oland_oct/trim.tcl $(oland_oct_eco_files),$(oland_oct_trim_eco2_settings))

$(oland_oct_trim_eco2): $(call flow_stale,$(oland_oct_trim_eco2),$(oland_oct_trim_eco2_key)) | $(oland_oct_trim_eco)
	$(call flow_openroad,flow/oland_oct/trim_eco.tcl,$(OLAND_OCT_BUILD)/logs/5_8_trim_eco.log,$(oland_oct_corner_env) $(oland_oct_trim_eco2_settings) \
	  LABEL=5_8_trim_eco INPUT_MARKERS=$(OLAND_OCT_BUILD)/reports/5_7_trim_eco_markers.txt \
	  INPUT=$(oland_oct_trim_eco) OUTPUT=$@)
	$(call oland_oct_trim_kept,$(OLAND_OCT_BUILD)/logs/5_8_trim_eco.log,$(oland_oct_trim_eco),$@)
	$(call flow_done,$@,$(oland_oct_trim_eco2_key))

# The routed top that the hold stage takes.
oland_oct_routed := $(if $(filter 1,$(OLAND_OCT_TRIM)),$(oland_oct_trim_eco2),$(oland_oct_repair))
oland_oct_routed_key := $(if $(filter 1,$(OLAND_OCT_TRIM)),$(oland_oct_trim_eco2_key),$(oland_oct_repair_key))
oland_oct_routed_markers := $(OLAND_OCT_BUILD)/reports/$(if $(filter 1,$(OLAND_OCT_TRIM)),5_8_trim_eco,5_4_repair)_markers.txt

# HOLD BY THRESHOLD SWAPS
# The change stages time the top on the engines' views, whose clock-to-output
# arcs at FF read above the flat netlist's, and flat timing on revision B's
# top in release 1.2 missed hold by 1.7 ps at FF on a path that they had left
# over their margin. The last change stage therefore takes each top-level
# endpoint whose flat hold slack at FF is under HOLD_VT_MARGIN ps, in func and
# then in shift mode, and swaps the LVT combinational cells of the top on its
# worst path for their RVT twins, which have the same size, pins and metal;
# a swap stays only where setup through the cell at SS keeps
# HOLD_VT_SETUP_MARGIN ps, in both modes. The choice is made on the flat
# design (the routed top's netlist and extracted parasitics, and the engine's
# final netlist and parasitics under each copy), one corner a session, by sta.
# No wire changes, so the routed top's markers stand. A run that lists no swap
# keeps its input.
oland_oct_hold_settings := HOLD_VT_MARGIN=5 HOLD_VT_SETUP_MARGIN=25 HOLD_VT_ROUNDS=3
oland_oct_hold := $(OLAND_OCT_BUILD)/5_9_hold_vt.odb
oland_oct_hold_work := $(OLAND_OCT_BUILD)/hold_vt
oland_oct_hold_key := $(call flow_key,$(oland_oct_routed_key),flow/oland_oct/hold_vt.tcl flow/oland_oct/hold_vt_select.tcl scripts/flat_design.tcl,$(oland_oct_hold_settings))
oland_oct_hold_env := FLOW_HOME=$(FLOW_HOME) DESIGN=oland_oct CORNERS='slow fast' \
  SLOW_LIB_FILES='$(oland_oct_slow_libs) $(call oland_oct_rvt_extra,SS)' \
  FAST_LIB_FILES='$(oland_oct_fast_libs) $(call oland_oct_rvt_extra,FF)' \
  $(oland_oct_eco_settings) $(oland_oct_hold_settings) HOLD_VT_WORK=$(oland_oct_hold_work) \
  SWAPS=$(oland_oct_hold_work)/swaps.txt RVT_LEF=$(oland_oct_rvt_lef) LABEL=5_9_hold_vt
# $(call oland_oct_hold_select,step,mode,kit corner,corner): one sta session of the selection.
define oland_oct_hold_select
	@echo "sta flow/oland_oct/hold_vt_select.tcl > $(oland_oct_hold_work)/$(1)_$(2).log"
	@env TOP=oland_oct MODE=$(2) SDC_FILE=$(OLAND_OCT_SDC) HOLD_VT_STEP=$(1) $(oland_oct_hold_settings) \
	  LIB_FILES='$(call flow_cell_libs,LVT,$(3)) $(call oland_oct_rvt_libs,$(3)) $(flow_kit)/lib/NLDM/fakeram7_256x32.lib $(flow_kit)/lib/NLDM/fakeram7_64x28.lib' \
	  TOP_NETLIST=$(oland_oct_hold_work)/oland_oct.v TOP_SPEF=$(oland_oct_hold_work)/oland_oct.spef \
	  BLOCK_NETLIST=$(oland_oct_engine_netlist) BLOCK_SPEF=$(OCT_ENGINE_BUILD)/oct_engine_$(4).spef \
	  INSTANCES='u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5' SWAPS=$(oland_oct_hold_work)/swaps.txt \
	  $(STA) -no_init -no_splash -exit -threads $(flow_stage_threads) flow/oland_oct/hold_vt_select.tcl \
	  > $(oland_oct_hold_work)/$(1)_$(2).log 2>&1 && ! grep -q "^Error" $(oland_oct_hold_work)/$(1)_$(2).log \
	  || { tail -n 20 $(oland_oct_hold_work)/$(1)_$(2).log; echo "failed: hold_vt_select.tcl $(1) $(2)"; exit 1; }
	@grep "^hold vt" $(oland_oct_hold_work)/$(1)_$(2).log | tail -n 3
endef

$(oland_oct_hold): $(call flow_stale,$(oland_oct_hold),$(oland_oct_hold_key)) | $(oland_oct_routed)
	@rm -rf $(oland_oct_hold_work); mkdir -p $(oland_oct_hold_work)
	$(call flow_openroad,flow/oland_oct/hold_vt.tcl,$(OLAND_OCT_BUILD)/logs/5_9_hold_vt_extract.log,$(oland_oct_hold_env) \
	  HOLD_VT_STEP=extract INPUT=$(oland_oct_routed))
	$(call oland_oct_hold_select,select,func,FF,fast)
	$(call oland_oct_hold_select,select,shift,FF,fast)
	$(call oland_oct_hold_select,check,func,SS,slow)
	$(call oland_oct_hold_select,check,shift,SS,slow)
	$(call flow_openroad,flow/oland_oct/hold_vt.tcl,$(OLAND_OCT_BUILD)/logs/5_9_hold_vt.log,$(oland_oct_hold_env) \
	  HOLD_VT_STEP=swap INPUT_MARKERS=$(oland_oct_routed_markers) INPUT=$(oland_oct_routed) OUTPUT=$@)
	@if grep -q "the input's wires and markers are kept" $(OLAND_OCT_BUILD)/logs/5_9_hold_vt.log; then \
	  cp $(oland_oct_routed) $@; cp $(oland_oct_routed_markers) $(OLAND_OCT_BUILD)/reports/5_9_hold_vt_markers.txt; \
	  echo "$@: the input kept, copied from $(oland_oct_routed)" | tee -a $(OLAND_OCT_BUILD)/logs/5_9_hold_vt.log; \
	fi
	$(call flow_done,$@,$(oland_oct_hold_key))

# Every stage up to the hold stage runs at eight threads, and the final
# database and views at four.
$(oland_oct_floorplan) $(oland_oct_macros) $(oland_oct_pins) $(oland_oct_taps) $(oland_oct_pdn) $(oland_oct_scan) \
  $(oland_oct_gpl) $(oland_oct_dpl) $(oland_oct_stitch) $(oland_oct_cts) $(oland_oct_grt) $(oland_oct_route) \
  $(oland_oct_clock) $(oland_oct_repair) $(oland_oct_trim1) $(oland_oct_trim) $(oland_oct_trim_eco) \
  $(oland_oct_trim_eco2) $(oland_oct_hold): private flow_stage_threads := 8

oland_oct-eco: $(oland_oct_repair)
oland_oct-trim: $(oland_oct_trim_eco2)
oland_oct-hold: $(oland_oct_hold)

# The last change stage, which the final database takes.
oland_oct_last := $(oland_oct_hold)
oland_oct_last_key := $(oland_oct_hold_key)
oland_oct_last_markers := $(OLAND_OCT_BUILD)/reports/5_9_hold_vt_markers.txt

# FILL AND FINAL DATABASE
oland_oct_final_settings := FILL_CELLS='FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R' KEEPOUT=$(oland_oct_keepout) \
  REVISION=$(OLAND_OCT_REVISION) EAST_STRIP=$(OLAND_OCT_EAST_STRIP) \
  DEF=$(OLAND_OCT_BUILD)/6_final.def NETLIST=$(OLAND_OCT_BUILD)/6_final.v
oland_oct_final := $(OLAND_OCT_BUILD)/6_final.odb
oland_oct_final_key := $(call flow_key,$(oland_oct_last_key),flow/oland_oct/final.tcl,$(oland_oct_final_settings))

$(oland_oct_final): $(call flow_stale,$(oland_oct_final),$(oland_oct_final_key)) | $(oland_oct_last)
	$(call flow_openroad,flow/oland_oct/final.tcl,$(OLAND_OCT_BUILD)/logs/6_final.log,$(oland_oct_env) \
	  LIB_FILES='$(oland_oct_libs) $(call oland_oct_rvt_extra,SS)' $(oland_oct_final_settings) INPUT=$(oland_oct_last) OUTPUT=$@)
	$(call flow_done,$@,$(oland_oct_final_key))

# GDS
# The engine's GDS is merged as its cell, and its SRAMs stay empty as they are
# in the engine's own GDS. KLayout reads the LEF paths of its technology file
# relative to the DEF, so the run-time technology file is written beside the
# DEF.
oland_oct_gds := $(OLAND_OCT_BUILD)/6_final.gds
oland_oct_lyt := $(OLAND_OCT_BUILD)/oland_oct.lyt
oland_oct_cell_gds := $(flow_kit)/gds/asap7sc7p5t_28_L_220121a.gds $(flow_kit)/gds/asap7sc7p5t_28_R_220121a.gds
oland_oct_gds_key := $(call flow_key,$(oland_oct_final_key)$(oct_engine_gds_key),flow/oland_oct/gds.py $(oland_oct_cell_gds) $(oland_oct_rvt_lef) $(flow_kit)/KLayout/asap7.lyt,)

$(oland_oct_gds): $(call flow_stale,$(oland_oct_gds),$(oland_oct_gds_key)) | $(oland_oct_final)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(flow_kit)/KLayout/asap7.lyt \
	  --output $(oland_oct_lyt) --lef-files $(oland_oct_lefs) $(oland_oct_rvt_lef) --reference-dir $(OLAND_OCT_BUILD)
	@echo "klayout gds.py > $(OLAND_OCT_BUILD)/logs/6_gds.log"
	$(KLAYOUT) -zz -rd design_name=oland_oct -rd in_def=$(OLAND_OCT_BUILD)/6_final.def \
	  -rd cell_gds='$(oland_oct_cell_gds)' -rd block_gds=$(oland_oct_engine_gds) -rd block_name=oct_engine \
	  -rd allow_empty='fakeram7_.*' -rd tech_file=$(oland_oct_lyt) -rd out_file=$@ \
	  -r flow/oland_oct/gds.py > $(OLAND_OCT_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(OLAND_OCT_BUILD)/logs/6_gds.log; exit 1; }
	$(call flow_done,$@,$(oland_oct_gds_key))

# HAND-OFF VIEWS
# One session a corner, so that each Liberty view has its own corner's delays.
oland_oct_views_settings := $(oland_oct_place_settings) VIEWS=$(OLAND_OCT_BUILD) RCX_RULES=$(flow_kit)/rcx_patterns.rules
oland_oct_handoff := $(OLAND_OCT_BUILD)/oland_oct_slow.lib
oland_oct_handoff_key := $(call flow_key,$(oland_oct_final_key),flow/oland_oct/views.tcl $(oland_oct_corner_files),$(oland_oct_views_settings))
oland_oct_view_env = FLOW_HOME=$(FLOW_HOME) DESIGN=oland_oct CORNERS=$(1) \
  $(call flow_upper,$(1))_LIB_FILES='$(oland_oct_$(1)_libs) $(call oland_oct_rvt_extra,$(oland_oct_kit_$(1)))'
oland_oct_kit_slow := SS
oland_oct_kit_fast := FF
oland_oct_kit_typical := TT

$(oland_oct_handoff): $(call flow_stale,$(oland_oct_handoff),$(oland_oct_handoff_key)) | $(oland_oct_final)
	$(call flow_openroad,flow/oland_oct/views.tcl,$(OLAND_OCT_BUILD)/logs/6_views_slow.log,$(call oland_oct_view_env,slow) $(oland_oct_views_settings) INPUT=$(oland_oct_final))
	$(call flow_openroad,flow/oland_oct/views.tcl,$(OLAND_OCT_BUILD)/logs/6_views_fast.log,$(call oland_oct_view_env,fast) $(oland_oct_views_settings) INPUT=$(oland_oct_final))
	$(call flow_openroad,flow/oland_oct/views.tcl,$(OLAND_OCT_BUILD)/logs/6_views_typical.log,$(call oland_oct_view_env,typical) $(oland_oct_views_settings) INPUT=$(oland_oct_final))
	$(call flow_done,$@,$(oland_oct_handoff_key))

oland_oct-final: $(oland_oct_gds) $(oland_oct_handoff)

# SIGN-OFF
# The sign-off command, then flat timing through every engine at SS and FF in
# both modes, the scan shift through every chain of the whole netlist, the
# clock slew at every tree pin of the top, the SLVT share of both levels and
# the floorplan rules on the final layout. Each
# runs whatever the others gave, and the target fails at the end if any
# failed.
OLAND_OCT_SIGNOFF_OUT ?= build/signoff/oland_oct
oland_oct_signoff_config := signoff/oland_oct$(if $(filter B,$(OLAND_OCT_REVISION)),_revb).toml
oland_oct_flat = $(FLOW_PYTHON) scripts/flat_timing.py --top-netlist $(OLAND_OCT_BUILD)/6_final.v \
  --top-spef '$(OLAND_OCT_BUILD)/oland_oct_CORNER.spef' --block-netlist $(oland_oct_engine_netlist) \
  --block-spef '$(OCT_ENGINE_BUILD)/oct_engine_CORNER.spef' --block oct_engine \
  --instances u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 \
  --sdc $(OLAND_OCT_SDC) --work $(1) --threads $(FLOW_THREADS)

oland_oct-flat: oland_oct-final
	$(call oland_oct_flat,$(OLAND_OCT_BUILD)/flat_timing)

# The scan shift runs on both levels' final netlists in one file, against the
# chain list of the top's stitching stage, which names every engine flop too.
oland_oct_scan_shift = cat $(OLAND_OCT_BUILD)/6_final.v $(oland_oct_engine_netlist) > $(OLAND_OCT_BUILD)/scan_shift_netlist.v && \
  $(PYTHON) scripts/scan_shift.py --top oland_oct --netlist $(OLAND_OCT_BUILD)/scan_shift_netlist.v \
  --chains $(oland_oct_chains) --work $(OLAND_OCT_BUILD)/scan_shift

oland_oct-signoff: oland_oct-final
	@status=0; \
	markers=$$(sed -n 's/^markers //p' $(oland_oct_last_markers) 2>/dev/null); \
	if [ "$$markers" != 0 ]; then echo "ROUTE FAIL: $${markers:-an unknown number of} markers left by the detailed router"; status=1; fi; \
	$(SIGNOFF) run $(oland_oct_signoff_config) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(OLAND_OCT_SIGNOFF_OUT) || status=1; \
	$(call oland_oct_flat,$(OLAND_OCT_BUILD)/flat_timing) || status=1; \
	$(oland_oct_scan_shift) || status=1; \
	$(PYTHON) scripts/clock_report.py --database $(oland_oct_final) --spef $(OLAND_OCT_BUILD)/oland_oct_CORNER.spef \
	  --sdc $(OLAND_OCT_SDC) --macro-lib '$(call oland_oct_engine_lib,CORNER)' --balance-limit 20 \
	  --work $(OLAND_OCT_BUILD)/clock_report --threads $(FLOW_THREADS) || status=1; \
	$(PYTHON) scripts/vt_share.py $(OLAND_OCT_BUILD)/6_final.v $(oland_oct_engine_netlist):6 || status=1; \
	INPUT=$(oland_oct_final) $(OPENROAD) -exit -no_init -threads 2 scripts/check_strap_ends.tcl \
	  > $(OLAND_OCT_BUILD)/logs/6_strap_ends.log 2>&1 && tail -n 1 $(OLAND_OCT_BUILD)/logs/6_strap_ends.log \
	  || { tail -n 20 $(OLAND_OCT_BUILD)/logs/6_strap_ends.log; status=1; }; \
	$(PYTHON) scripts/check_abstract_tracks.py --tech-lef $(flow_kit)/lef/asap7_tech_1x_201209.lef $(OLAND_OCT_BUILD)/oland_oct.lef || status=1; \
	$(call oland_oct_check,$(oland_oct_final)) || status=1; \
	exit $$status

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
