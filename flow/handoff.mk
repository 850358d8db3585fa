HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/../signoff)
HANDOFF_FLAT ?= $(abspath $(BUILD)/../signoff-own/flat)
HANDOFF_RUN ?= the last make signoff
PIN_PLAN ?= $(ROOT)/doc/generated/pin_plan.rst

HANDOFF_SLICE = $(HANDOFF_DIR)/iopmp_slice
HANDOFF_TOP = $(HANDOFF_DIR)/iopmp
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECK = $(PYTHON_EXE) $(ROOT)/scripts/handoff_check.py
HANDOFF_VIEWS = RUN_SCRIPT=$(ROOT)/scripts/handoff_views.tcl

SLICE_FINAL = $(SLICE_DIR)/results/6_final
TOP_FINAL = $(TOP_DIR)/results/6_final
SLICE_SIGNOFF = $(HANDOFF_SIGNOFF)/$(notdir $(SLICE_DIR))
TOP_SIGNOFF = $(HANDOFF_SIGNOFF)/$(notdir $(TOP_DIR))
SLICE_VIEW_FILES = $(addprefix $(SLICE_DIR)/views/iopmp_slice,.lef _slow.lib _fast.lib _typical.lib \
  _slow_insertion.txt _fast_insertion.txt _typical_insertion.txt)

# timing views read sign-off's export of the final database, whose names are those of its SPEF; the flow's database
# keeps the escaped slashes of the tree builder's names, so its clock nets would find no parasitics
SLICE_TIMING_DB = $(SLICE_SIGNOFF)/layout/final.odb
TOP_TIMING_DB = $(TOP_SIGNOFF)/layout/final.odb

# Liberty corners with the sign-off extraction that each one reads
LIBERTY_CORNERS = slow fast typical
spef_of = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
SPEF_CORNERS = SS FF TT
FLAT_REPORTS = clock_arrival.txt slack.txt summary.txt

# the flow's stage commands with every folder of theirs moved into the hand-off's work folder, so the build is only read
handoff_dirs = WORK_HOME=$(HANDOFF_WORK)/$(1) RESULTS_DIR=$(HANDOFF_WORK)/$(1)/results LOG_DIR=$(HANDOFF_WORK)/$(1)/logs \
  REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects VIEWS_DIR=$(HANDOFF_DIR)/$(1)

HANDOFF_FILES = $(addprefix $(HANDOFF_SLICE)/iopmp_slice,.gds .lef .v .pg.v $(foreach corner,$(LIBERTY_CORNERS),_$(corner).lib \
    _$(corner)_insertion.txt) $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) _func.sdc _shift.sdc _spares.csv) \
  $(addprefix $(HANDOFF_TOP)/iopmp,.gds .lef .v .pg.v $(foreach corner,$(LIBERTY_CORNERS),_$(corner).lib _$(corner)_insertion.txt) \
    $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) _func.sdc _shift.sdc _spares.csv) \
  $(addprefix $(HANDOFF_DIR)/flat/,$(FLAT_REPORTS)) $(HANDOFF_DIR)/pin_plan.rst

.PHONY: handoff handoff-inputs handoff-slice handoff-top handoff-pin-plan pin-plan

# the final databases of both levels, and sign-off's runs on exactly those
handoff-inputs:
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	@for file in $(SLICE_FINAL).odb $(SLICE_FINAL).gds $(SLICE_FINAL).v $(SLICE_VIEW_FILES) \
	  $(TOP_FINAL).odb $(TOP_FINAL).gds $(TOP_FINAL).v \
	  $(foreach level,$(SLICE_SIGNOFF) $(TOP_SIGNOFF),$(level)/report.json $(addprefix $(level)/layout/final,.odb .pg.v) $(foreach corner,$(SPEF_CORNERS),$(level)/parasitics/$(corner).spef)) \
	  $(addprefix $(HANDOFF_FLAT)/,$(FLAT_REPORTS)); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; exit 1; fi; \
	done
	$(HANDOFF_CHECK) sources --report $(SLICE_SIGNOFF)/report.json $(SLICE_FINAL).odb $(SLICE_FINAL).gds
	$(HANDOFF_CHECK) sources --report $(TOP_SIGNOFF)/report.json $(TOP_FINAL).odb $(TOP_FINAL).gds $(SLICE_FINAL).gds \
	  $(filter %.lef %.lib,$(SLICE_VIEW_FILES))
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_WORK) $(HANDOFF_DIR)/flat $(HANDOFF_DIR)/pin_plan.rst
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_DIR)/flat $(HANDOFF_WORK)/iopmp/results
	cp $(addprefix $(HANDOFF_FLAT)/,$(FLAT_REPORTS)) $(HANDOFF_DIR)/flat/

# the slice's abstract and Liberty are the views that the top was built and signed off against
handoff-slice: handoff-inputs
	cp $(SLICE_FINAL).gds $(HANDOFF_SLICE)/iopmp_slice.gds
	cp $(SLICE_FINAL).v $(HANDOFF_SLICE)/iopmp_slice.v
	cp $(SLICE_SIGNOFF)/layout/final.pg.v $(HANDOFF_SLICE)/iopmp_slice.pg.v
	cp $(SLICE_VIEW_FILES) $(HANDOFF_SLICE)/
	$(PYTHON_EXE) $(ROOT)/scripts/spare_list $(SLICE_FINAL).odb $(HANDOFF_SLICE)/iopmp_slice_spares.csv
	$(foreach corner,$(SPEF_CORNERS),cp $(SLICE_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_SLICE)/iopmp_slice_$(corner).spef &&) true
	$(foreach mode,func shift,$(SLICE) run $(HANDOFF_VIEWS) $(call handoff_dirs,iopmp_slice) RUN_LOG_NAME_STEM=sdc_$(mode) \
	  HANDOFF_VIEW=sdc SIGNOFF_MODE=$(mode) HANDOFF_DB=$(SLICE_TIMING_DB) HANDOFF_OUT=$(HANDOFF_SLICE) CORNERS='slow fast' \
	  HANDOFF_SPEF='$(SLICE_SIGNOFF)/parasitics/SS.spef $(SLICE_SIGNOFF)/parasitics/FF.spef' &&) true

# the top's Liberty is written without port drivers, one corner a session, on sign-off's extraction
handoff-top: handoff-inputs
	cp $(TOP_FINAL).gds $(HANDOFF_TOP)/iopmp.gds
	cp $(TOP_FINAL).v $(HANDOFF_TOP)/iopmp.v
	cp $(TOP_SIGNOFF)/layout/final.pg.v $(HANDOFF_TOP)/iopmp.pg.v
	$(PYTHON_EXE) $(ROOT)/scripts/spare_list $(TOP_FINAL).odb $(HANDOFF_TOP)/iopmp_spares.csv
	$(foreach corner,$(SPEF_CORNERS),cp $(TOP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_TOP)/iopmp_$(corner).spef &&) true
	$(TOP) run $(HANDOFF_VIEWS) $(call handoff_dirs,iopmp) RUN_LOG_NAME_STEM=placements HANDOFF_VIEW=placements \
	  HANDOFF_DB=$(TOP_FINAL).odb HANDOFF_OUT=$(HANDOFF_WORK)/iopmp
	$(HANDOFF_CHECK) gds --gds $(HANDOFF_TOP)/iopmp.gds --top iopmp --placements $(HANDOFF_WORK)/iopmp/iopmp_placements.txt \
	  --block-gds $(SLICE_FINAL).gds --no-layout fakeram7_64x256
	@if $(HANDOFF_CHECK) gds --gds $(HANDOFF_TOP)/iopmp.gds --top iopmp --placements $(HANDOFF_WORK)/iopmp/iopmp_placements.txt \
	  --block-gds $(SLICE_FINAL).gds --no-layout fakeram7_64x256 --bad > $(HANDOFF_WORK)/gds_bad.log 2>&1; then \
	  echo "the GDS check passed a top whose slices were emptied"; exit 1; \
	else \
	  grep -h "^FAIL" $(HANDOFF_WORK)/gds_bad.log | head -3; echo "the GDS check refused the emptied slices"; \
	fi
	ln -sf $(TOP_FINAL).odb $(HANDOFF_WORK)/iopmp/results/6_final.odb
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl $(call handoff_dirs,iopmp) RUN_LOG_NAME_STEM=lef VIEW=lef \
	  VIEW_DB=6_final.odb
	$(foreach corner,$(LIBERTY_CORNERS),$(TOP) run $(HANDOFF_VIEWS) $(call handoff_dirs,iopmp) \
	  RUN_LOG_NAME_STEM=liberty_$(corner) HANDOFF_VIEW=liberty HANDOFF_DB=$(TOP_TIMING_DB) HANDOFF_OUT=$(HANDOFF_TOP) \
	  CORNERS=$(corner) WRITE_VIEWS=1 HANDOFF_SPEF=$(TOP_SIGNOFF)/parasitics/$(call spef_of,$(corner)).spef &&) true
	$(foreach mode,func shift,$(TOP) run $(HANDOFF_VIEWS) $(call handoff_dirs,iopmp) RUN_LOG_NAME_STEM=sdc_$(mode) \
	  HANDOFF_VIEW=sdc SIGNOFF_MODE=$(mode) HANDOFF_DB=$(TOP_TIMING_DB) HANDOFF_OUT=$(HANDOFF_TOP) CORNERS='slow fast' \
	  HANDOFF_SPEF='$(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef' &&) true

handoff-pin-plan: handoff-inputs
	PIN_PLAN_DB=$(TOP_FINAL).odb PIN_PLAN_OUT=$(HANDOFF_DIR)/pin_plan.rst PIN_PLAN_RUN='$(HANDOFF_RUN)' \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/scripts/pin_plan.tcl

handoff: handoff-slice handoff-top handoff-pin-plan
	$(HANDOFF_CHECK) list $(HANDOFF_FILES)
	@echo "hand-off views of $(HANDOFF_RUN) in $(HANDOFF_DIR)"

# the pin plan that the integration notes include
pin-plan:
	@test -s $(TOP_FINAL).odb || { echo "pin-plan: $(TOP_FINAL).odb is missing or empty"; exit 1; }
	mkdir -p $(dir $(PIN_PLAN))
	PIN_PLAN_DB=$(TOP_FINAL).odb PIN_PLAN_OUT=$(PIN_PLAN) PIN_PLAN_RUN='$(HANDOFF_RUN)' \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/scripts/pin_plan.tcl
