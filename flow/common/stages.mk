ifndef flow_common_stages
flow_common_stages := 1

# TOOLS
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
KLAYOUT ?= klayout
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 4
flow_kit := $(FLOW_HOME)/platforms/asap7
flow_tools := $(shell $(OPENROAD) -version 2>&1; $(YOSYS) -V 2>&1)

# KIT
# $(call flow_cell_libs,VT,CORNER): the standard-cell Liberty files of one flavour
flow_cell_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(flow_kit)/lib/NLDM/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))
flow_comma := ,
flow_upper = $(shell echo '$(1)' | tr a-z A-Z)
flow_space := $(subst ,, )

# STAGE KEYS
# A stage is redone when its key changes. The key hashes the previous stage's key,
# the stage's settings and the content of its files, never file dates, because a
# build folder can come back with fresh dates on every file.
flow_quote = '$(subst ','\'',$(1))'
flow_key = $(firstword $(shell { printf '%s\n' $(call flow_quote,$(1)) $(call flow_quote,$(3)) $(call flow_quote,$(flow_tools)); cat $(2) /dev/null; } | sha1sum))

# The output's target list is the phony flow-always unless the output exists and
# its key file holds the current key.
flow_stale = $(if $(and $(wildcard $(1)),$(filter $(2),$(file <$(1).key))),,flow-always)

.PHONY: flow-always
flow-always:

# THREADS
# Placement, routing and repair give other results at another thread count, so
# each stage runs at a count fixed here or by its level, and FLOW_THREADS serves
# only the scripts that judge a layout. A level pins a stage by a private
# target variable, which its prerequisites don't inherit:
#   $(output): private flow_stage_threads := 8
flow_stage_threads := 4

# OPENROAD STAGES
# $(call flow_openroad,script,log,environment): one batch session with the stage's
# pinned thread count. The log is printed in part when the session fails.
define flow_openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1) > $(2)"
	@start=$$(date +%s); \
	if env $(3) $(OPENROAD) -exit -no_init -threads $(flow_stage_threads) $(1) > $(2) 2>&1; then \
	  echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(2); \
	else \
	  tail -n 40 $(2); echo "failed: $(1), log $(2)"; exit 1; \
	fi
endef

# $(call flow_done,output,key): records the key once the stage has succeeded.
define flow_done
	@echo '$(2)' > $(1).key
endef

endif
