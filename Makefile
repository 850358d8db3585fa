ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/flow
VARIANT ?= base
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the platform overwrites DONT_USE_CELLS, so the flop without a scan twin is barred on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# each block keeps its results, logs, reports, views and stage keys in one folder, the variant's name appended
block_dir = $(BUILD)/$(1)$(if $(filter base,$(VARIANT)),,-$(VARIANT))
orfs_dirs = WORK_HOME=$(call block_dir,$(1)) RESULTS_DIR=$(call block_dir,$(1))/results LOG_DIR=$(call block_dir,$(1))/logs \
  REPORTS_DIR=$(call block_dir,$(1))/reports OBJECTS_DIR=$(call block_dir,$(1))/objects VIEWS_DIR=$(call block_dir,$(1))/views
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

SLICE_SOURCES ?= $(addprefix $(ROOT)/rtl/,iopmp_pkg.sv iopmp_clock_gate.sv iopmp_sram.sv iopmp_lane.sv iopmp_slot.sv iopmp_stage.sv iopmp_slice.sv)
SLICE_DIR = $(call block_dir,iopmp_slice)
SLICE = $(ORFS) $(call orfs_dirs,iopmp_slice) DESIGN_CONFIG=$(ROOT)/flow/iopmp_slice/config.mk VERILOG_FILES='$(SLICE_SOURCES)'
SLICE_LOGS = $(SLICE_DIR)/logs
SLICE_KEYS = $(SLICE_DIR)/keys

# the top reads the hardened slice from its abstract, not from its RTL
TOP_SOURCES ?= $(filter-out $(wordlist 3,7,$(SLICE_SOURCES)),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TOP_DIR = $(call block_dir,iopmp)
TOP = $(ORFS) $(call orfs_dirs,iopmp) DESIGN_CONFIG=$(ROOT)/flow/iopmp/config.mk VERILOG_FILES='$(TOP_SOURCES)' \
  SLICE_VIEWS=$(SLICE_DIR)/views SLICE_GDS=$(SLICE_DIR)/results/6_final.gds
TOP_KEYS = $(TOP_DIR)/keys

COMMON = $(ROOT)/flow/common/platform.mk $(ROOT)/flow/common/parasitics.tcl $(ROOT)/flow/common/connect.tcl
SCAN_SWAP = $(ROOT)/flow/common/scan_swap.tcl
SCAN_STITCH = $(ROOT)/flow/common/scan_stitch.tcl
SPARES = $(ROOT)/flow/common/spares.tcl

.PHONY: ci signoff formal picture power-slice power-top synth-slice place-slice ci-place check-floorplan check-floorplan-bad cts-slice grt-slice route-slice gds-slice \
  views-slice synth-top place-top cts-top grt-top route-top gds-top scan-place scan-slice scan-top FORCE

# a key file changes only with the content of the stage's inputs, so a stage reruns on content and never on dates
define stage_key
	@mkdir -p $(@D)
	@{ $(foreach file,$(1),echo '$(subst $(ROOT)/,,$(file))'; cat '$(file)';) echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage key $(notdir $@) changed"; fi
endef

$(SLICE_KEYS)/synth.key: FORCE
	$(call stage_key,$(SLICE_SOURCES) $(ROOT)/constraints/iopmp_slice.sdc $(ROOT)/flow/iopmp_slice/config.mk $(COMMON),$(DONT_USE))

$(SLICE_KEYS)/floorplan.key: $(SLICE_KEYS)/synth.key FORCE
	$(call stage_key,$< $(addprefix $(ROOT)/flow/iopmp_slice/,outline.tcl floorplan.tcl pdn.tcl setup.tcl) $(SCAN_SWAP))

$(SLICE_KEYS)/place.key: $(SLICE_KEYS)/floorplan.key FORCE
	$(call stage_key,$< $(ROOT)/flow/iopmp_slice/place.tcl $(SPARES) $(SCAN_STITCH))

$(SLICE_KEYS)/detail.key: $(SLICE_KEYS)/place.key FORCE
	$(call stage_key,$<)

$(SLICE_KEYS)/cts.key: $(SLICE_KEYS)/detail.key FORCE
	$(call stage_key,$< $(addprefix $(ROOT)/flow/iopmp_slice/,sram_clock.tcl clock.tcl) $(addprefix $(ROOT)/flow/common/,clock_sizing.tcl power_recovery.tcl hold_repair.tcl spare_clock.tcl))

$(SLICE_KEYS)/grt.key: $(SLICE_KEYS)/cts.key FORCE
	$(call stage_key,$<)

$(SLICE_KEYS)/route.key: $(SLICE_KEYS)/grt.key FORCE
	$(call stage_key,$<)

$(SLICE_KEYS)/final.key: $(SLICE_KEYS)/route.key FORCE
	$(call stage_key,$< $(FINAL_SCRIPTS) $(ROOT)/flow/iopmp_slice/eco.tcl,$(SLICE_FINAL_REACH) $(SLICE_FINAL_HELD))

# the final stage repairs the routed level on its extracted wires and routes the nets that the repair changed with
# every other net held, in up to four rounds (none on the top, see TOP_FINAL_ROUNDS); each round after the first
# routes the nets in markers of the round before and the nets near them, and where markers remain after the fourth,
# or a round leaves no fewer than the one before, every net is routed again; so it is where the router stops a held
# round, as it did with DRT-1231 on a flop's pin in S28's and S29's first rounds
FINAL_SCRIPTS = $(addprefix $(ROOT)/flow/common/,final_repair.tcl hold_repair.tcl final_route.tcl final_route_check.tcl final_fill.tcl)
# a later round also routes every net with a wire this many um from a marker on a routed net; at 0.5 um a round on
# the top routed 959 nets, which the router finished clean and the check then met with 120 markers against 79, and
# the slice's second round routed 1,075 nets, so only the nets that touch a marker's box are added
SLICE_FINAL_REACH = 0
TOP_FINAL_REACH = 0
# rounds that hold the untouched nets as fixed wires, later rounds leaving them to the router; a round on the top with
# untouched wires the router could rework met 11,962 violations in its second pass, so every round holds them
SLICE_FINAL_HELD = 4
TOP_FINAL_HELD = 4
# rounds that route only the changed nets; on the top each pass of a held round spans the whole die with every held
# wire loaded (22 and 20 minutes for T36's first two passes over 489 nets, 21 GB), and its third pass stopped with
# DRT-1231 on a flop's pin, so the top routes every net again from the repaired placement, as its route stage does
SLICE_FINAL_ROUNDS = 1 2 3 4
TOP_FINAL_ROUNDS =
define final_stage
	rm -f $(2)/results/final_* $(2)/results/6_1_fill.odb $(2)/logs/6_final_*.log $(2)/reports/6_final_*.rpt
	$(1) run RUN_SCRIPT=$(ROOT)/flow/common/final_repair.tcl RUN_LOG_NAME_STEM=6_final_repair
	for round in $(5); do \
	  test -f $(2)/results/final_routed.odb && break; \
	  test $$round = 1 || test -f $(2)/results/final_nets_$$round.txt || break; \
	  if ! $(1) run RUN_SCRIPT=$(ROOT)/flow/common/final_route.tcl RUN_LOG_NAME_STEM=6_final_route_$$round FINAL_ROUND=$$round FINAL_HELD_ROUNDS=$(4); then \
	    echo "final stage: round $$round stopped, so every net is routed again"; break; \
	  fi; \
	  $(1) run RUN_SCRIPT=$(ROOT)/flow/common/final_route_check.tcl RUN_LOG_NAME_STEM=6_final_check_$$round FINAL_ROUND=$$round FINAL_REACH=$(3) || \
	  exit 1; \
	done
	test -f $(2)/results/final_routed.odb || \
	  $(1) run RUN_SCRIPT=$(ROOT)/flow/common/final_route.tcl RUN_LOG_NAME_STEM=6_final_route_all FINAL_ROUND=all FINAL_HELD_ROUNDS=$(4)
	$(1) run RUN_SCRIPT=$(ROOT)/flow/common/final_fill.tcl RUN_LOG_NAME_STEM=6_final_fill
	$(1) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef

# views come from the routed slice once it exists, else from the placed one
SLICE_VIEW_STAGE = $(if $(wildcard $(SLICE_DIR)/results/6_final.odb),eco,detail)
SLICE_VIEW_DB = $(if $(filter eco,$(SLICE_VIEW_STAGE)),6_final.odb,3_place.odb)

$(SLICE_KEYS)/views.key: $(SLICE_KEYS)/$(SLICE_VIEW_STAGE).key FORCE
	$(call stage_key,$< $(ROOT)/flow/common/views.tcl,$(SLICE_VIEW_DB))

# slice stages

$(SLICE_KEYS)/synth.done: $(SLICE_KEYS)/synth.key
	$(SLICE) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(SLICE_KEYS)/floorplan.done: $(SLICE_KEYS)/floorplan.key $(SLICE_KEYS)/synth.done
	$(SLICE) do-floorplan
	touch $@

$(SLICE_KEYS)/place.done: $(SLICE_KEYS)/place.key $(SLICE_KEYS)/floorplan.done
	$(SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(SLICE_KEYS)/detail.done: $(SLICE_KEYS)/detail.key $(SLICE_KEYS)/place.done
	$(SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(SLICE_KEYS)/cts.done: $(SLICE_KEYS)/cts.key $(SLICE_KEYS)/detail.done
	$(SLICE) do-4_1_cts do-4_cts
	touch $@

$(SLICE_KEYS)/grt.done: $(SLICE_KEYS)/grt.key $(SLICE_KEYS)/cts.done
	$(SLICE) do-5_1_grt
	touch $@

$(SLICE_KEYS)/route.done: $(SLICE_KEYS)/route.key $(SLICE_KEYS)/grt.done
	$(SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SLICE_KEYS)/final.done: $(SLICE_KEYS)/final.key $(SLICE_KEYS)/route.done
	$(call final_stage,$(SLICE),$(SLICE_DIR),$(SLICE_FINAL_REACH),$(SLICE_FINAL_HELD),$(SLICE_FINAL_ROUNDS))
	touch $@

# the ECO on the routed database after the route of every net, at both levels; only the nets that it changes are
# routed again
$(SLICE_KEYS)/eco.key: $(SLICE_KEYS)/final.key FORCE
	$(call stage_key,$< $(ROOT)/flow/common/final_eco.tcl)

$(SLICE_KEYS)/eco.done: $(SLICE_KEYS)/eco.key $(SLICE_KEYS)/final.done
	rm -f $(SLICE_DIR)/results/eco_* $(SLICE_DIR)/results/6_1_fill.odb
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/final_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(SLICE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# views of the slice, one corner a session
$(SLICE_KEYS)/views.done: $(SLICE_KEYS)/views.key $(SLICE_KEYS)/$(SLICE_VIEW_STAGE).done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEW_DB=$(SLICE_VIEW_DB)
	$(foreach corner,slow fast typical,$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW=$(corner) VIEW_DB=$(SLICE_VIEW_DB) CORNERS=$(corner) WRITE_VIEWS=1 &&) true
	touch $@

synth-slice: $(SLICE_KEYS)/synth.done
	@grep -E "^ +[0-9]+ +[0-9.E+-]* *cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt | tail -2

place-slice: $(SLICE_KEYS)/detail.done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report REPORT_DB=3_place.odb

ci-place: $(SLICE_KEYS)/place.done
	$(foreach mode,flow func shift,$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=ci_$(mode) \
	  CHECK_DB=3_3_place_gp.odb CHECK_MODE=$(mode) &&) true

check-floorplan: $(SLICE_KEYS)/detail.done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_place.odb

# the check must refuse a copy of the placed slice with one SRAM moved
check-floorplan-bad: $(SLICE_KEYS)/detail.done
	@if $(SLICE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=3_place.odb CHECK_CASE=$(SLICE_DIR)/cases/moved_sram.odb; then \
	  echo "check_floorplan passed a moved SRAM"; exit 1; \
	else \
	  grep -q "FAIL sram" $(SLICE_LOGS)/check_floorplan_bad.log && echo "check_floorplan refused the moved SRAM"; \
	fi

cts-slice: $(SLICE_KEYS)/cts.done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=4_report REPORT_DB=4_cts.odb

grt-slice: $(SLICE_KEYS)/grt.done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=5_1_report REPORT_DB=5_1_grt.odb

route-slice: $(SLICE_KEYS)/route.done
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=5_report REPORT_DB=5_route.odb

gds-slice: $(SLICE_KEYS)/eco.done

# power at TT of one stage's database on the workload activity of a sign-off run, to judge a change before routing
POWER_DB ?= 5_1_grt.odb
power-slice:
	$(SLICE) run RUN_SCRIPT=$(ROOT)/scripts/stage_power.tcl RUN_LOG_NAME_STEM=power_$(basename $(POWER_DB)) CORNERS=typical \
	  POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY))

views-slice: $(SLICE_KEYS)/views.done

# top stages on the slice abstract

$(TOP_KEYS)/synth.key: $(SLICE_KEYS)/views.key FORCE
	$(call stage_key,$< $(TOP_SOURCES) $(ROOT)/constraints/iopmp.sdc $(ROOT)/flow/iopmp/config.mk $(COMMON),$(DONT_USE))

$(TOP_KEYS)/floorplan.key: $(TOP_KEYS)/synth.key FORCE
	$(call stage_key,$< $(addprefix $(ROOT)/flow/iopmp/,outline.tcl floorplan.tcl pdn.tcl setup.tcl) $(SCAN_SWAP))

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key FORCE
	$(call stage_key,$< $(addprefix $(ROOT)/flow/iopmp/,lift_fence.tcl repair_place.tcl) $(SPARES) $(SCAN_STITCH))

$(TOP_KEYS)/detail.key: $(TOP_KEYS)/place.key FORCE
	$(call stage_key,$<)

$(TOP_KEYS)/synth.done: $(TOP_KEYS)/synth.key $(SLICE_KEYS)/views.done
	$(TOP) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_KEYS)/floorplan.done: $(TOP_KEYS)/floorplan.key $(TOP_KEYS)/synth.done
	$(TOP) do-floorplan
	touch $@

$(TOP_KEYS)/place.done: $(TOP_KEYS)/place.key $(TOP_KEYS)/floorplan.done
	$(TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_KEYS)/detail.done: $(TOP_KEYS)/detail.key $(TOP_KEYS)/place.done
	$(TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_KEYS)/cts.key: $(TOP_KEYS)/detail.key FORCE
	$(call stage_key,$< $(addprefix $(ROOT)/flow/iopmp/,slice_clock.tcl clock.tcl) $(addprefix $(ROOT)/flow/common/,clock_sizing.tcl scan_restitch.tcl power_recovery.tcl hold_repair.tcl spare_clock.tcl))

$(TOP_KEYS)/grt.key: $(TOP_KEYS)/cts.key FORCE
	$(call stage_key,$< $(ROOT)/flow/iopmp/route_layers.tcl)

$(TOP_KEYS)/route.key: $(TOP_KEYS)/grt.key FORCE
	$(call stage_key,$<)

$(TOP_KEYS)/final.key: $(TOP_KEYS)/route.key FORCE
	$(call stage_key,$< $(FINAL_SCRIPTS) $(ROOT)/flow/iopmp/eco.tcl,$(TOP_FINAL_REACH) $(TOP_FINAL_HELD) rounds=$(TOP_FINAL_ROUNDS))

$(TOP_KEYS)/cts.done: $(TOP_KEYS)/cts.key $(TOP_KEYS)/detail.done
	$(TOP) do-4_1_cts do-4_cts
	touch $@

$(TOP_KEYS)/grt.done: $(TOP_KEYS)/grt.key $(TOP_KEYS)/cts.done
	$(TOP) do-5_1_grt
	touch $@

$(TOP_KEYS)/route.done: $(TOP_KEYS)/route.key $(TOP_KEYS)/grt.done
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_KEYS)/final.done: $(TOP_KEYS)/final.key $(TOP_KEYS)/route.done
	$(call final_stage,$(TOP),$(TOP_DIR),$(TOP_FINAL_REACH),$(TOP_FINAL_HELD),$(TOP_FINAL_ROUNDS))
	touch $@

# the route of every net leaves slew misses that the repair before it could not see, so the top's routed database
# gets an ECO on its extracted wires, and only the nets that it changes are routed again
$(TOP_KEYS)/eco.key: $(TOP_KEYS)/final.key FORCE
	$(call stage_key,$< $(ROOT)/flow/common/final_eco.tcl)

$(TOP_KEYS)/eco.done: $(TOP_KEYS)/eco.key $(TOP_KEYS)/final.done
	rm -f $(TOP_DIR)/results/eco_* $(TOP_DIR)/results/6_1_fill.odb
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/final_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

synth-top: $(TOP_KEYS)/synth.done
	@grep -E "^ +[0-9]+ +[0-9.E+-]* *cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt | tail -2

place-top: $(TOP_KEYS)/detail.done
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report REPORT_DB=3_place.odb

cts-top: $(TOP_KEYS)/cts.done
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=4_report REPORT_DB=4_cts.odb

grt-top: $(TOP_KEYS)/grt.done
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=5_1_report REPORT_DB=5_1_grt.odb

route-top: $(TOP_KEYS)/route.done
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=5_report REPORT_DB=5_route.odb

gds-top: $(TOP_KEYS)/eco.done

power-top:
	$(TOP) run RUN_SCRIPT=$(ROOT)/scripts/stage_power.tcl RUN_LOG_NAME_STEM=power_$(basename $(POWER_DB)) CORNERS=typical \
	  POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY))

# shift a pattern through every chain of the routed level, then refuse a copy with one chain connection cut
SCAN_WORK = $(BUILD)/scan
define scan_shift
	scripts/scan_shift_sim $(1) --work $(SCAN_WORK)/$(2)
	@if scripts/scan_shift_sim $(1) --work $(SCAN_WORK)/$(2)-cut --cut > $(SCAN_WORK)/$(2)-cut.log 2>&1; then \
	  echo "scan_shift_sim passed a cut chain"; exit 1; \
	else \
	  grep -h "^cut:\|FAIL" $(SCAN_WORK)/$(2)-cut.log | head -3; echo "scan_shift_sim refused the cut chain"; \
	fi
endef

scan-place: $(SLICE_KEYS)/detail.done
	@mkdir -p $(SCAN_WORK)
	$(call scan_shift,$(SLICE_DIR)/results/3_place.odb $(SLICE_DIR)/results/scan_chains.txt,slice-place)

scan-slice: $(SLICE_KEYS)/eco.done
	@mkdir -p $(SCAN_WORK)
	$(call scan_shift,$(SLICE_DIR)/results/6_final.odb $(SLICE_DIR)/results/scan_chains.txt,slice)

scan-top: $(TOP_KEYS)/eco.done
	@mkdir -p $(SCAN_WORK)
	$(call scan_shift,$(TOP_DIR)/results/6_final.odb $(TOP_DIR)/results/scan_chains.txt \
	  --block $(SLICE_DIR)/results/6_final.odb $(SLICE_DIR)/results/scan_chains.txt,top)

FORCE:

# proof that the stage check flag's reset value in one slice changes no port of the top (runs/mutants.rst)
formal:
	formal/prove.sh $(ROOT)/build/formal

# the checks that every landing must pass
ci:
	scripts/ci.sh

# every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks
signoff:
	scripts/signoff.sh

# layout picture of the routed top for the README
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3
picture: $(TOP_KEYS)/eco.done
	DATABASE=$(TOP_DIR)/results/6_final.odb DEF=$(TOP_DIR)/results/6_picture.def openroad -no_init -exit $(ROOT)/scripts/write_def.tcl
	DATABASE=$(SLICE_DIR)/results/6_final.odb DEF=$(SLICE_DIR)/results/6_picture.def openroad -no_init -exit $(ROOT)/scripts/write_def.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(TOP_DIR)/results/6_picture.def $(SLICE_DIR)/results/6_picture.def $(ROOT)/runs/iopmp_layout.png \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(SLICE_DIR)/views/iopmp_slice.lef

include $(ROOT)/flow/handoff.mk
