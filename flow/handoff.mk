include flow/common/stages.mk

.PHONY: handoff handoff-a handoff-b handoff-oct_engine-a handoff-oland_oct-a handoff-oct_engine-b handoff-oland_oct-b

# HAND-OFF FOLDERS
# Each folder collects one level of one revision from its build folder and its
# whole sign-off run as they stand. No flow target is a prerequisite, so
# collecting never starts a stage: a missing view or report fails the target,
# and so does any input that has changed since the sign-off run, or a run that
# did not pass. Revision B places revision A's netlist, so its functional
# netlist comes from revision A's synthesis.
HANDOFF ?= build/handoff
PYTHON ?= python3
OCT_ENGINE_SDC ?= constraints/oct_engine.sdc
OLAND_OCT_SDC ?= constraints/oland_oct.sdc
OCT_ENGINE_A_BUILD ?= build/oct_engine
OCT_ENGINE_B_BUILD ?= build/oct_engine_b
OLAND_OCT_A_BUILD ?= build/oland_oct
OLAND_OCT_B_BUILD ?= build/oland_oct_b
OCT_ENGINE_A_SIGNOFF_OUT ?= build/signoff/oct_engine
OCT_ENGINE_B_SIGNOFF_OUT ?= build/signoff/oct_engine_revb
OLAND_OCT_A_SIGNOFF_OUT ?= build/signoff/oland_oct
OLAND_OCT_B_SIGNOFF_OUT ?= build/signoff/oland_oct_revb

# LIBERTY AT EACH CORNER
# $(call handoff_LEVEL_libs,corner,engine build folder)
handoff_corners := slow fast typical
handoff_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_oct_engine_libs = $(call flow_cell_libs,LVT,$(call handoff_code,$(1))) \
  $(flow_kit)/lib/NLDM/fakeram7_256x32.lib $(flow_kit)/lib/NLDM/fakeram7_64x28.lib
handoff_oland_oct_libs = $(call flow_cell_libs,LVT,$(call handoff_code,$(1))) \
  $(wildcard $(flow_kit)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(call handoff_code,$(1))_nldm_2*.lib*) \
  $(2)/oct_engine_$(1).lib
handoff_oct_engine_sdc = $(OCT_ENGINE_SDC)
handoff_oland_oct_sdc = $(OLAND_OCT_SDC)

# CONSTRAINTS BY MODE
# Both SDC files pick their port references from the routed clock tree, so each
# mode is written out whole by write_sdc on the final database and its SPEF.
# $(call handoff_mode,level,revision,build,engine build,mode)
handoff_mode = $(PYTHON) scripts/handoff.py sdc --mode $(5) --database $(3)/6_final.odb \
  --spef '$(3)/$(1)_CORNER.spef' $(foreach corner,$(handoff_corners),--corner $(corner) $(call handoff_$(1)_libs,$(corner),$(4))) \
  --sdc $(handoff_$(1)_sdc) --output $(HANDOFF)/$(1)_$(2)/$(1)_$(5).sdc --log $(HANDOFF)/logs/$(1)_$(2)_$(5).log --threads 2

# $(call handoff_level,level,revision,build,sign-off out,engine build,synthesis build)
define handoff_level
	@$(PYTHON) scripts/handoff.py collect --level $(1) --build $(3) --synth-build $(6) --signoff $(4) --sdc $(handoff_$(1)_sdc) \
	  --folder $(HANDOFF)/$(1)_$(2) --needs $(3)/6_final.odb $(foreach corner,$(handoff_corners),$(call handoff_$(1)_libs,$(corner),$(5)))
	@$(call handoff_mode,$(1),$(2),$(3),$(5),func)
	@$(call handoff_mode,$(1),$(2),$(3),$(5),shift)
	@$(PYTHON) scripts/handoff.py manifest --level $(1) --revision $(2) --build $(3) --synth-build $(6) --signoff $(4) \
	  --sdc $(handoff_$(1)_sdc) --folder $(HANDOFF)/$(1)_$(2)
endef

handoff-oct_engine-a:
	$(call handoff_level,oct_engine,a,$(OCT_ENGINE_A_BUILD),$(OCT_ENGINE_A_SIGNOFF_OUT),$(OCT_ENGINE_A_BUILD),$(OCT_ENGINE_A_BUILD))

handoff-oland_oct-a:
	$(call handoff_level,oland_oct,a,$(OLAND_OCT_A_BUILD),$(OLAND_OCT_A_SIGNOFF_OUT),$(OCT_ENGINE_A_BUILD),$(OLAND_OCT_A_BUILD))

handoff-oct_engine-b:
	$(call handoff_level,oct_engine,b,$(OCT_ENGINE_B_BUILD),$(OCT_ENGINE_B_SIGNOFF_OUT),$(OCT_ENGINE_B_BUILD),$(OCT_ENGINE_A_BUILD))

handoff-oland_oct-b:
	$(call handoff_level,oland_oct,b,$(OLAND_OCT_B_BUILD),$(OLAND_OCT_B_SIGNOFF_OUT),$(OCT_ENGINE_B_BUILD),$(OLAND_OCT_A_BUILD))

handoff-a: handoff-oct_engine-a handoff-oland_oct-a

handoff-b: handoff-oct_engine-b handoff-oland_oct-b

handoff: handoff-a handoff-b
