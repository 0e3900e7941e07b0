# Oland-OCT build: reference model, cases, flow stages and sign-off runs.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4
# Extra options of a level's whole sign-off run, for example --record to write
# its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-mutants ci-engine ci-top model-test cases cases-check function xcheck script-tests signoff compare-pins integration-tables clean

all: oct_engine-place oland_oct-place

-include flow/oct_engine.mk
-include flow/oland_oct.mk
-include flow/handoff.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# SIGN-OFF, FUNCTION GROUP
function:
	$(SIGNOFF) run signoff/oct_engine.toml --only lock,design,bench -j $(JOBS) --out build/signoff/oct_engine.function
	$(SIGNOFF) run signoff/oland_oct.toml --only lock,design,bench -j $(JOBS) --out build/signoff/oland_oct.function

# FOUR-STATE RESET RUN
xcheck:
	bash scripts/xcheck.sh

# PROJECT SCRIPTS ON BAD AND GOOD INPUTS
# $(call expect,fail|pass,command)
expect = if $(2) > /dev/null; then result=pass; else result=fail; fi; \
  if [ $$result = $(1) ]; then echo "PASS expected $(1): $(2)"; else echo "FAIL expected $(1), got $$result: $(2)"; exit 1; fi

# The top's hold stage selection on a one-block case: the block's output
# reaches the output port through a top-level LVT buffer, which a margin over
# the path's hold slack swaps for its RVT twin and a margin under it leaves
# alone; a setup margin over the path's setup slack undoes the swap, and an
# unreadable swap list stops the session.
# $(call hold_case,step,hold margin,setup margin,kit corner,corner,swap list)
hold_case = { ( env TOP=hold_top MODE=func SDC_FILE=tests/cases/scripts/flat_tiny.sdc HOLD_VT_STEP=$(1) \
  HOLD_VT_MARGIN=$(2) HOLD_VT_SETUP_MARGIN=$(3) HOLD_VT_ROUNDS=3 \
  LIB_FILES='$(call flow_cell_libs,LVT,$(4)) $(call oland_oct_rvt_libs,$(4))' \
  TOP_NETLIST=tests/cases/scripts/hold_top.v TOP_SPEF=tests/cases/scripts/hold_top.spef \
  BLOCK_NETLIST=tests/cases/scripts/flat_block.v BLOCK_SPEF=tests/cases/scripts/flat_block_$(5).spef \
  INSTANCES=u_block0 SWAPS=$(6) $(STA) -no_init -no_splash -exit -threads 2 flow/oland_oct/hold_vt_select.tcl ) > $(6).log 2>&1; }
hold_swapped = grep -qx 'u_out BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R' $(1)
hold_tests := build/script-tests/hold

# Flat timing of a top whose two flops sit behind the kit's clock gate, its
# test enable on test_mode, on either side of one block copy. Shift mode must
# time both flops through the gate; an output without its delay and flops cut
# from their clock must each fail on their own verdict.
# $(call flat_gated,constraints,corners,work folder)
flat_gated = rm -rf build/script-tests/$(3) && $(PYTHON) scripts/flat_timing.py --top flat_gated_top \
  --top-netlist tests/cases/scripts/flat_gated_top.v --top-spef tests/cases/scripts/flat_gated_top.spef --block flat_block \
  --block-netlist tests/cases/scripts/flat_block.v --block-spef tests/cases/scripts/flat_block_CORNER.spef --instances u_block0 \
  --sdc tests/cases/scripts/$(1) --modes shift --corners $(2) --threads 2 --work build/script-tests/$(3) > /dev/null
flat_gated_timed = grep -q '^Endpoint: u_second ' $(1) && grep -q 'u_clock_gate/GCLK' $(1)
flat_gated_verdict = grep -qF '$(1)' build/script-tests/$(2)/flat_timing.rpt

# The top's change stages time changed nets on placement estimates and the
# others on their extracted wires, at both corners; an extracted file without
# a capacitance unit and an estimate with an unparsed line each stop them.
# $(call parasitics_case,case)
parasitics_case = env CASE=$(1) WORK=build/script-tests/parasitics_$(1) FLOW_HOME=$(FLOW_HOME) \
  LIB_FILES='$(flow_kit)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz' \
  $(OPENROAD) -exit -no_init -threads 1 tests/cases/scripts/parasitics/run.tcl > build/script-tests/parasitics_$(1).log 2>&1

# The trim ECO's clock edge step sizes a clock net's driver to the smallest
# size that brings its edge within the limit, leaves it where no size does,
# and the trim ECO without the step leaves the edge over.
# $(call clock_edges_case,case)
clock_edges_case = env CASE=$(1) FLOW_HOME=$(FLOW_HOME) \
  LIB_FILES='$(flow_kit)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $(flow_kit)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib' \
  $(OPENROAD) -exit -no_init -threads 1 tests/cases/scripts/clock_edges/run.tcl > build/script-tests/clock_edges_$(1).log 2>&1

# The sensor bus tracks in a LEF abstract of the top.
abstract_check = $(PYTHON) scripts/check_abstract_tracks.py --tech-lef $(flow_kit)/lef/asap7_tech_1x_201209.lef

script-tests:
	@rm -rf $(hold_tests); mkdir -p $(hold_tests)
	@$(call expect,pass,$(call hold_case,select,1000,25,FF,fast,$(hold_tests)/wide.txt) && $(call hold_swapped,$(hold_tests)/wide.txt))
	@$(call expect,fail,$(call hold_case,select,0,25,FF,fast,$(hold_tests)/narrow.txt) && $(call hold_swapped,$(hold_tests)/narrow.txt))
	@cp $(hold_tests)/wide.txt $(hold_tests)/checked.txt
	@$(call expect,pass,$(call hold_case,check,1000,25,SS,slow,$(hold_tests)/checked.txt) && $(call hold_swapped,$(hold_tests)/checked.txt))
	@cp $(hold_tests)/wide.txt $(hold_tests)/undone.txt
	@$(call expect,fail,$(call hold_case,check,1000,100000,SS,slow,$(hold_tests)/undone.txt) && $(call hold_swapped,$(hold_tests)/undone.txt))
	@cp tests/cases/scripts/hold_swaps_bad.txt $(hold_tests)/bad.txt
	@$(call expect,fail,$(call hold_case,select,1000,25,FF,fast,$(hold_tests)/bad.txt))
	@$(call expect,pass,$(call parasitics_case,good))
	@$(call expect,fail,$(call parasitics_case,no_units))
	@$(call expect,fail,$(call parasitics_case,bad_estimate))
	@$(call expect,fail,$(call parasitics_case,unknown))
	@$(call expect,pass,$(call clock_edges_case,sized))
	@$(call expect,pass,$(call clock_edges_case,within))
	@$(call expect,pass,$(call clock_edges_case,unreachable))
	@$(call expect,fail,$(call clock_edges_case,before))
	@$(call expect,fail,$(call clock_edges_case,unknown))
	@$(call expect,fail,$(PYTHON) scripts/sram_power.py --instances tests/cases/scripts/sram_over_budget.tsv --expect 3)
	@$(call expect,pass,$(PYTHON) scripts/sram_power.py --instances tests/cases/scripts/sram_within_budget.tsv --expect 3)
	@$(call expect,fail,$(PYTHON) scripts/sram_power.py --instances tests/cases/scripts/sram_within_budget.tsv --expect 9)
	@$(call expect,fail,$(PYTHON) scripts/vt_share.py tests/cases/scripts/vt_slvt_heavy.v)
	@$(call expect,pass,$(PYTHON) scripts/vt_share.py tests/cases/scripts/vt_slvt_light.v)
	@$(call expect,fail,$(PYTHON) scripts/vt_share.py tests/cases/scripts/missing.v)
	@$(call expect,fail,$(PYTHON) scripts/flat_timing.py --top-netlist tests/cases/scripts/vt_slvt_light.v \
	  --top-spef tests/cases/scripts/missing_CORNER.spef --block slvt_light --block-netlist tests/cases/scripts/vt_slvt_light.v \
	  --block-spef tests/cases/scripts/missing_CORNER.spef --instances u1 --sdc constraints/oland_oct.sdc --work build/script-tests)
	@$(call expect,fail,$(PYTHON) scripts/flat_timing.py --top flat_top --top-netlist tests/cases/scripts/flat_top.v \
	  --top-spef tests/cases/scripts/flat_top_bad_CORNER.spef --block flat_block --block-netlist tests/cases/scripts/flat_block.v \
	  --block-spef tests/cases/scripts/flat_block_CORNER.spef --instances u_block0 u_block1 --sdc tests/cases/scripts/flat_tiny.sdc \
	  --modes func --threads 2 --work build/script-tests/flat_bad)
	@$(call expect,pass,$(PYTHON) scripts/flat_timing.py --top flat_top --top-netlist tests/cases/scripts/flat_top.v \
	  --top-spef tests/cases/scripts/flat_top_good_CORNER.spef --block flat_block --block-netlist tests/cases/scripts/flat_block.v \
	  --block-spef tests/cases/scripts/flat_block_CORNER.spef --instances u_block0 u_block1 --sdc tests/cases/scripts/flat_tiny.sdc \
	  --modes func --threads 2 --work build/script-tests/flat_good)
	@$(call expect,pass,$(call flat_gated,flat_gated.sdc,slow fast,flat_gated) \
	  && $(call flat_gated_timed,build/script-tests/flat_gated/shift_slow_paths.rpt) \
	  && $(call flat_gated_timed,build/script-tests/flat_gated/shift_fast_paths.rpt))
	@$(call expect,fail,$(call flat_gated,flat_gated_open.sdc,slow,flat_gated_open) \
	  || ! $(call flat_gated_verdict,unconstrained endpoints in shift at slow: 1 (out),flat_gated_open))
	@$(call expect,fail,$(call flat_gated,flat_gated_unclocked.sdc,slow,flat_gated_unclocked) \
	  || ! $(call flat_gated_verdict,unclocked register pins in shift at slow: 2,flat_gated_unclocked))
	@$(call expect,pass,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_north_moved.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_west_to_east.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_lost_pin.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_east_reordered.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_supply_cut.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/block_b_unparsed.lef)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.lef tests/cases/scripts/pins/missing.lef)
	@$(call expect,pass,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.def tests/cases/scripts/pins/block_b.def)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.def tests/cases/scripts/pins/block_b_north_moved.def)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.def tests/cases/scripts/pins/block_b_west_to_east.def)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.def tests/cases/scripts/pins/block_b_lost_pin.def)
	@$(call expect,fail,$(PYTHON) scripts/compare_pins.py --level pin_block tests/cases/scripts/pins/block_a.def tests/cases/scripts/pins/block_b_unplaced.def)
	@$(call expect,fail,env INPUT=tests/cases/scripts/pdn/strap_end_flush.def LEF_FILES=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef openroad -exit -no_init -threads 2 scripts/check_strap_ends.tcl)
	@$(call expect,pass,env INPUT=tests/cases/scripts/pdn/strap_end_clear.def LEF_FILES=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef openroad -exit -no_init -threads 2 scripts/check_strap_ends.tcl)
	@$(call expect,fail,$(PYTHON) scripts/integration_tables.py --engine-a tests/cases/scripts/missing --engine-b tests/cases/scripts/missing \
	  --top-a tests/cases/scripts/missing --top-b tests/cases/scripts/missing --source test --output build/script-tests/tables)
	@$(call expect,fail,env INPUT=tests/cases/scripts/pdn/missing.odb openroad -exit -no_init -threads 2 scripts/check_strap_ends.tcl)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py collect --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/missing --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/passed)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py collect --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/changed)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py collect --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/partial)
	@$(call expect,pass,$(PYTHON) scripts/handoff.py collect --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/passed)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py manifest --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/passed --revision A)
	@cp tests/cases/scripts/handoff/blk.sdc build/script-tests/handoff/blk_a/blk_func.sdc && cp tests/cases/scripts/handoff/blk.sdc build/script-tests/handoff/blk_a/blk_shift.sdc
	@$(call expect,pass,$(PYTHON) scripts/handoff.py manifest --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/passed --revision A)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py manifest --level blk --sdc tests/cases/scripts/handoff/blk.sdc --folder build/script-tests/handoff/blk_a \
	  --build tests/cases/scripts/handoff/views --synth-build tests/cases/scripts/handoff/views --signoff tests/cases/scripts/handoff/failed --revision A)
	@$(call expect,fail,$(PYTHON) scripts/handoff.py sdc --mode func --database tests/cases/scripts/handoff/missing.odb --spef tests/cases/scripts/handoff/views/blk_CORNER.spef \
	  --corner slow tests/cases/scripts/handoff/views/blk_slow.lib --sdc tests/cases/scripts/handoff/blk.sdc --output build/script-tests/handoff/blk_func.sdc --log build/script-tests/handoff/blk_func.log)
	@rm -rf build/script-tests/abstract; mkdir -p build/script-tests/abstract
	@$(call expect,pass,{ env FLOW_HOME=$(FLOW_HOME) OUTPUT=build/script-tests/abstract $(OPENROAD) -exit -no_init -threads 2 \
	  tests/cases/scripts/abstract/write_abstracts.tcl > build/script-tests/abstract/write_abstracts.log 2>&1; })
	@$(call expect,fail,$(abstract_check) build/script-tests/abstract/plain/oland_oct.lef)
	@$(call expect,pass,$(abstract_check) build/script-tests/abstract/views/oland_oct.lef)
	@$(call expect,pass,$(abstract_check) tests/cases/scripts/abstract/good.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/whole_layer.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/merged.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/pin_on_track.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/unparsed.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/no_m7.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/no_size.lef)
	@$(call expect,fail,$(abstract_check) tests/cases/scripts/abstract/missing.lef)

# WHOLE SIGN-OFF
# Both revisions of both levels from their committed files to GDS, each one's
# sign-off run and the project's own scripts, the pin comparison of the two
# revisions at each level, and the hand-off folders. Revision B places
# revision A's synthesized netlists and takes revision A's scan chain order, so
# each level's revision A stitching stage runs first; revision B's sign-off
# proves its netlist against revision A's final one. Runs that do not depend
# on each other go side by side, each stage at its pinned thread count, and
# every step runs whatever the others gave; the target fails at the end if any
# failed. Revision A's top starts as soon as revision A's engine is final,
# beside revision B's engine; revision B's top and both engines' sign-off
# start once revision B's engine is final too.
REVB_ENGINE := OCT_ENGINE_REVISION=B OCT_ENGINE_BUILD=build/oct_engine_b OCT_ENGINE_SYNTH_BUILD=build/oct_engine \
  OCT_ENGINE_SIGNOFF_OUT=build/signoff/oct_engine_revb
REVB_TOP := $(REVB_ENGINE) OLAND_OCT_REVISION=B OLAND_OCT_BUILD=build/oland_oct_b OLAND_OCT_SYNTH_BUILD=build/oland_oct \
  OLAND_OCT_SIGNOFF_OUT=build/signoff/oland_oct_revb

# $(call side_by_side,goal and settings|goal and settings|...): each in its own
# make, all at once; fails if any failed.
side_by_side = ( pids=; for goal in '$(subst |,' ',$(1))'; do eval $(MAKE) --no-print-directory $$goal & pids="$$pids $$!"; done; \
  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed )

signoff:
	@status=0; \
	$(MAKE) --no-print-directory oct_engine-synth oland_oct-synth oct_engine-stitch || status=1; \
	$(MAKE) --no-print-directory oct_engine-final $(REVB_ENGINE) & engine_b=$$!; \
	stitched=0; \
	$(MAKE) --no-print-directory oct_engine-final && $(MAKE) --no-print-directory oland_oct-stitch && stitched=1 || status=1; \
	if [ $$stitched = 1 ]; then $(MAKE) --no-print-directory oland_oct-final & top_a=$$!; else top_a=; fi; \
	wait $$engine_b || status=1; \
	if [ $$stitched = 1 ]; then $(MAKE) --no-print-directory oland_oct-final $(REVB_TOP) & top_b=$$!; else top_b=; fi; \
	$(call side_by_side,oct_engine-signoff|oct_engine-signoff $(REVB_ENGINE)) || status=1; \
	for pid in $$top_a $$top_b; do wait $$pid || status=1; done; \
	[ -n "$$top_a" ] && [ -n "$$top_b" ] || status=1; \
	$(call side_by_side,oland_oct-signoff|oland_oct-signoff $(REVB_TOP)) || status=1; \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# PIN COMPARISON OF THE TWO REVISIONS
# The abstracts and the final DEF of each level. Revision A's pins on the west,
# north and south edges must stand unchanged in revision B, and its east-edge
# pins must lie on revision B's east edge in the same order.
compare-pins:
	@status=0; \
	for level in oct_engine oland_oct; do \
	  $(PYTHON) scripts/compare_pins.py --level $$level build/$$level/$$level.lef build/$${level}_b/$$level.lef || status=1; \
	  $(PYTHON) scripts/compare_pins.py --level $$level build/$$level/6_final.def build/$${level}_b/6_final.def || status=1; \
	done; \
	exit $$status

# INTEGRATION NOTES' TABLES
# Outlines, pins, supply pins, clock insertion and scan chains of both
# revisions, written from the build folders into doc/tables, which the
# integration notes include. TABLES_SOURCE names the commit and the runs.
TABLES_SOURCE ?= the build folders as they stand
integration-tables:
	$(PYTHON) scripts/integration_tables.py --engine-a build/oct_engine --engine-b build/oct_engine_b \
	  --top-a build/oland_oct --top-b build/oland_oct_b --source "$(TABLES_SOURCE)" --output doc/tables

# CONTINUOUS INTEGRATION
# The function checks, mutants and coverage, the engine's flow through global placement and the
# top's synthesis run side by side; each early run judges the SDC on what its level built.
ci:
	$(MAKE) model-test cases-check xcheck script-tests
	$(MAKE) -j 4 --output-sync=target function ci-mutants ci-engine ci-top JOBS=2

ci-mutants:
	$(SIGNOFF) run signoff/oland_oct.toml --only mutants -j 6 --out build/signoff/oland_oct.mutants
	$(SIGNOFF) run signoff/oland_oct.toml --only coverage -j 4 --out build/signoff/oland_oct.coverage

ci-engine:
	$(MAKE) oct_engine-gpl
	$(SIGNOFF) run signoff/oct_engine.toml --early build/oct_engine/3_gpl.odb -j 2 --out build/signoff/oct_engine.early

ci-top:
	$(MAKE) oland_oct-synth
	$(SIGNOFF) run signoff/oland_oct.toml --early build/oland_oct/1_synth.v -j 2 --out build/signoff/oland_oct.early

clean:
	rm -rf build/*
