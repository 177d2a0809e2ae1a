DESIGN := ssbs
BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# configuration of the layout flow
# Both configurations lay out the RTL of rtl/ with the CRC-fail patch of eco/ applied
# in build/eco, and run the same stage scripts; the plan file in flow/plans holds what
# differs in the floorplan and its check.
# release: the release outline of 210.87 x 142.02 um.
# compact: the compact derivative in its square slot, synthesized with constants and
# unused ports propagated across the kept module boundaries.
CONFIG ?= release
ECO_SOURCE := $(BUILD)/eco
DESIGN_JSON := $(ECO_SOURCE)/design.json
ifeq ($(CONFIG),compact)
RUN ?= $(BUILD)/$(DESIGN)_compact
SIGNOFF_NAME := $(DESIGN)_compact
SYNTH_SCRIPT_FILE := flow/synth_hier.tcl
SYNTH_SETTINGS := SYNTH_OPT_HIER=1 SYNTH_SCRIPT=$(abspath $(SYNTH_SCRIPT_FILE))
SKEW_EXCLUDED := *_reset_sync/*
MODEL_MIDPOINTS := 1
ECO_VT_SWAPS_ONLY := 1
else ifeq ($(CONFIG),release)
RUN ?= $(BUILD)/$(DESIGN)
SIGNOFF_NAME := $(DESIGN)
SYNTH_SCRIPT_FILE :=
SYNTH_SETTINGS :=
SKEW_EXCLUDED :=
MODEL_MIDPOINTS := 0
ECO_VT_SWAPS_ONLY := 0
else
$(error CONFIG is release or compact, not $(CONFIG))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
# the patched copies, named from the project's file list so that a missing copy is made
# by its rule before any hash reads it
RTL_FILES ?= $(addprefix $(ECO_SOURCE)/src/,$(shell jq -r '.files[]' design.json))
export FLOW_PLAN := $(abspath flow/plans/$(CONFIG).tcl)
# registers that the clock report allows at neither end of the clk arrivals
export SKEW_EXCLUDED
# clock-to-output tables of the timing models with a point between each two of the tool's
export MODEL_MIDPOINTS
# timing ECO by threshold-voltage swaps alone, the only moves that its apply step keeps
export ECO_VT_SWAPS_ONLY

export DESIGN_NAME := $(DESIGN)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RUN_DIR := $(abspath $(RUN))
export NUM_CORES
export FLOW_SDC := $(abspath constraints/ssbs_flow.sdc)

.PHONY: synth floorplan grid scan place detail early check check-floorplan check-function check-model check-four-state clean FORCE
synth: $(RUN)/synth.v
floorplan: $(RUN)/floorplan.odb
grid: $(RUN)/grid.odb
scan: $(RUN)/scan.odb
place: $(RUN)/place.odb
detail: $(RUN)/detail.odb

# stage hashes
# A stage's hash covers the content of its inputs and the hash of the stage before
# it. The file is rewritten only when that content changes, so a stage is redone
# when its inputs change, not when they are merely touched.
HASH := $(RUN)/hash
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES := $(filter-out %_func.sdc %_shift.sdc,$(SDC_FILES))
inputs_synth := $(DESIGN_JSON) flow/config.mk $(RTL_FILES) $(SYNTH_SCRIPT_FILE)
inputs_floorplan := flow/common.tcl flow/floorplan.tcl $(FLOW_PLAN) $(FLOW_SDC_FILES) $(HASH)/synth
# settings that are no file's content: the synthesis settings of the configuration
hash_extra_synth := $(subst $(CURDIR)/,,$(SYNTH_SETTINGS))
hash_extra_eco := ECO_VT_SWAPS_ONLY=$(ECO_VT_SWAPS_ONLY)
inputs_grid := flow/common.tcl flow/power_grid.tcl $(HASH)/floorplan
inputs_scan := flow/common.tcl flow/scan_swap.tcl $(FLOW_SDC_FILES) $(HASH)/grid
inputs_place := flow/common.tcl flow/place.tcl flow/report_timing.tcl $(SDC_FILES) $(HASH)/scan
inputs_detail := flow/common.tcl flow/detail.tcl flow/report_timing.tcl $(SDC_FILES) $(HASH)/place

$(HASH)/synth: $(DESIGN_JSON)
$(HASH)/floorplan: $(HASH)/synth
$(HASH)/grid: $(HASH)/floorplan
$(HASH)/scan: $(HASH)/grid
$(HASH)/place: $(HASH)/scan
$(HASH)/detail: $(HASH)/place

$(HASH)/%: FORCE
	@mkdir -p $(@D)
	@{ cat $(inputs_$*); printf '%s' "$(hash_extra_$*)"; } | sha256sum > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# synthesis by ORFS
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(RUN_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" $(SYNTH_SETTINGS)
ORFS_RESULTS = $(RUN_DIR)/orfs/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(RUN_DIR)/orfs/reports/asap7/$(DESIGN)/base

$(RUN)/synth.v: $(HASH)/synth
	@mkdir -p $(RUN)/reports
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(RUN)/reports/synth_stat.txt

# own stages, each from the database of the one before
STAGE = @mkdir -p $(RUN)/logs && $(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(RUN)/logs/$(basename $(@F)).log
TIMING = STAGE=$(basename $(@F)) $(OPENROAD) -threads $(NUM_CORES) -no_init -exit

$(RUN)/floorplan.odb: $(HASH)/floorplan | $(RUN)/synth.v
	$(STAGE) flow/floorplan.tcl

$(RUN)/grid.odb: $(HASH)/grid | $(RUN)/floorplan.odb
	$(STAGE) flow/power_grid.tcl

$(RUN)/scan.odb: $(HASH)/scan | $(RUN)/grid.odb
	$(STAGE) flow/scan_swap.tcl

# The stitch adds lockup latches that the constraints name, so the placed database
# is timed in fresh sessions.
$(RUN)/place.odb: $(HASH)/place | $(RUN)/scan.odb
	$(STAGE) flow/place.tcl
	MODE=flow $(TIMING) -log $(RUN)/logs/place_flow.log flow/report_timing.tcl
	MODE=func $(TIMING) -log $(RUN)/logs/place_func.log flow/report_timing.tcl

$(RUN)/detail.odb: $(HASH)/detail | $(RUN)/place.odb
	$(STAGE) flow/detail.tcl
	MODE=func $(TIMING) -log $(RUN)/logs/detail_func.log flow/report_timing.tcl
	MODE=shift $(TIMING) -log $(RUN)/logs/detail_shift.log flow/report_timing.tcl

# constraints and taps of the placed database against the limits
early: $(RUN)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN)/place.odb --out $(BUILD)/signoff/$(SIGNOFF_NAME).early

# floorplan and scan targets of the placed database
CHECK_DB ?= $(RUN)/place.odb
check-floorplan: $(RUN)/place.odb
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# bench, coverage and mutants on the RTL
check-function: $(DESIGN_JSON)
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(DESIGN).function

check-model:
	python3 model/test_model.py

check-four-state:
	sh tests/four_state/run.sh $(BUILD)/four_state

.PHONY: check-clock-gates
check-clock-gates:
	sh tests/clock_gates/run.sh $(BUILD)/clock_gates

# the test command: every check runs, and the count of failures decides
CHECKS := check-model check-function check-port-faults check-four-state check-clock-gates early check-floorplan \
  eco-tests-on-base compact-early
check:
	@passed=0; failed=0; \
	for target in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check failed: $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# constraints, taps, floorplan and scan targets of the compact derivative's placed database
.PHONY: compact-early
compact-early: $(DESIGN_JSON)
	@status=0; $(MAKE) --no-print-directory CONFIG=compact NUM_CORES=$(COMPACT_CORES) early || status=1; \
	$(MAKE) --no-print-directory CONFIG=compact NUM_CORES=$(COMPACT_CORES) check-floorplan || status=1; exit $$status

clean:
	rm -rf $(RUN)

# clock tree, routing, repair and layout
.PHONY: cts route eco recover final clocks
cts: $(RUN)/cts.odb
route: $(RUN)/route.odb
eco: $(RUN)/eco.odb
recover: $(RUN)/recover.odb
final: $(RUN)/final.gds

PYTHON_EXE ?= python3
KLAYOUT ?= klayout
inputs_cts := flow/common.tcl flow/cts.tcl $(FLOW_PLAN) $(SDC_FILES) $(HASH)/detail
inputs_route := flow/common.tcl flow/route.tcl $(SDC_FILES) $(HASH)/cts
inputs_eco := flow/common.tcl flow/eco.tcl flow/eco_apply.tcl $(FLOW_PLAN) $(SDC_FILES) $(HASH)/route
inputs_recover := flow/common.tcl flow/rvt.tcl flow/recover.tcl flow/recover_apply.tcl flow/recover_check.tcl \
  scripts/def_master_diff.py $(SDC_FILES) $(HASH)/eco
inputs_final := scripts/layout_picture.py $(HASH)/recover

$(HASH)/cts: $(HASH)/detail
$(HASH)/route: $(HASH)/cts
$(HASH)/eco: $(HASH)/route
$(HASH)/recover: $(HASH)/eco
$(HASH)/final: $(HASH)/recover

$(RUN)/cts.odb: $(HASH)/cts | $(RUN)/detail.odb
	$(STAGE) flow/cts.tcl

$(RUN)/route.odb: $(HASH)/route | $(RUN)/cts.odb
	$(STAGE) flow/route.tcl

# last repairs on the extracted, routed database
$(RUN)/eco.odb: $(HASH)/eco | $(RUN)/route.odb
	$(STAGE) flow/eco.tcl
	$(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(RUN)/logs/eco_apply.log flow/eco_apply.tcl

# leakage recovery on the routed database: threshold-voltage swaps chosen in one session
# and made on a fresh copy, then the DEF compared and every swap checked in each mode
$(RUN)/recover.odb: $(HASH)/recover | $(RUN)/eco.odb
	$(STAGE) flow/recover.tcl
	$(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(RUN)/logs/recover_apply.log flow/recover_apply.tcl
	$(PYTHON_EXE) scripts/def_master_diff.py $(RUN)/eco.def $(RUN)/recover.def > $(RUN)/reports/recover_def.rpt
	cat $(RUN)/reports/recover_def.rpt
	for mode in func shift flow; do \
	  MODE=$$mode $(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(RUN)/logs/recover_check_$$mode.log \
	    flow/recover_check.tcl || exit 1; \
	done

# GDS from the routed DEF, with the platform's layer map and the cells' own GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written
# there. The SRAMs have no layout and stay empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(RUN)/final.gds: $(HASH)/final | $(RUN)/recover.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RUN)/final.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(RUN)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(RUN)/recover.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(RUN)/final_stream.gds \
	  -rd tech_file=$(RUN)/final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(RUN)/logs/final_gds.log 2>&1
	mv $(RUN)/final_stream.gds $@
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(RUN)/recover.def -rd png_file=$(RUN)/reports/final.png

# skew, insertion delay and port registers against the mean arrival
CLOCK_STAGE ?= recover
clocks: $(RUN)/$(CLOCK_STAGE).odb
	status=0; for mode in func shift; do \
	  STAGE=$(CLOCK_STAGE) MODE=$$mode $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
	    -log $(RUN)/logs/$(CLOCK_STAGE)_clocks_$$mode.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

# project target checks and hand-off views
.PHONY: targets views
TARGETS_DB = $(firstword $(shell ls -t $(RUN)/recover.odb $(RUN)/eco.odb $(RUN)/route.odb $(RUN)/detail.odb 2>/dev/null))
targets:
	@mkdir -p $(RUN)/logs
	CHECK_DB=$(TARGETS_DB) CHECK_MODE=func $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
	  -log $(RUN)/logs/targets.log scripts/check_targets.tcl

# Each corner's parasitics and each timing model come from a session of their own. The
# constraints need both SPEF files. Each model is written in its mode and corner from
# derated copies of the corner's views; a second session times its clock-to-output
# tables again at each load, with a second file for min analysis, and finds the limits
# of its pins; a wrapper around it is then timed arc by arc against the block.
VIEW_DB ?= $(RUN)/recover.odb
VIEW = VIEW_DB=$(abspath $(VIEW_DB)) $(OPENROAD) -threads $(NUM_CORES) -no_init -exit
# The four models' sessions run side by side at FANOUT_THREADS each.
FANOUT_THREADS ?= 2
VIEW_SHARED = VIEW_DB=$(abspath $(VIEW_DB)) $(OPENROAD) -threads $(FANOUT_THREADS) -no_init -exit
STA ?= sta
READ_VIEW = VIEW_DIR=$(abspath $(RUN))/views sh scripts/run_view_read.sh
MODELS := func:SS func:FF shift:SS shift:FF
# runs its argument once for each model, side by side, with mode, corner and suffix set
EACH_MODEL = status=0; pids=""; for model in $(MODELS); do mode=$${model%:*}; corner=$${model\#*:}; \
  suffix=$$(echo $$corner | tr A-Z a-z); { $(1); } & pids="$$pids $$!"; done; \
  for pid in $$pids; do wait $$pid || status=1; done; exit $$status
views: $(VIEW_DB)
	@mkdir -p $(RUN)/logs
	VIEW_STEP=netlist $(VIEW) -log $(RUN)/logs/views_netlist.log flow/views.tcl
	VIEW_STEP=parasitics VIEW_CORNER=SS $(VIEW) -log $(RUN)/logs/views_parasitics_ss.log flow/views.tcl
	VIEW_STEP=parasitics VIEW_CORNER=FF $(VIEW) -log $(RUN)/logs/views_parasitics_ff.log flow/views.tcl
	VIEW_STEP=constraints VIEW_MODE=func $(VIEW) -log $(RUN)/logs/views_func.log flow/views.tcl
	VIEW_STEP=constraints VIEW_MODE=shift $(VIEW) -log $(RUN)/logs/views_shift.log flow/views.tcl
	VIEW_STEP=derated VIEW_CORNER=SS $(VIEW) -log $(RUN)/logs/views_derated_ss.log flow/views.tcl
	VIEW_STEP=derated VIEW_CORNER=FF $(VIEW) -log $(RUN)/logs/views_derated_ff.log flow/views.tcl
	@$(call EACH_MODEL,VIEW_STEP=model_constraints VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_SHARED) \
	  -log $(RUN)/logs/views_model_sdc_$${mode}_$$suffix.log flow/views.tcl > /dev/null)
	@$(call EACH_MODEL,VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_SHARED) \
	  -log $(RUN)/logs/views_model_$${mode}_$$suffix.log flow/views.tcl > /dev/null)
	@$(call EACH_MODEL,VIEW_STEP=model_tables VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_SHARED) \
	  -log $(RUN)/logs/views_model_tables_$${mode}_$$suffix.log flow/views.tcl > /dev/null)
	@test $(RUN)/final.gds -nt $(VIEW_DB) || { echo "$(RUN)/final.gds is missing or older than $(VIEW_DB)"; exit 1; }
	cp $(RUN)/final.gds $(RUN)/views/$(DESIGN).gds
	@echo "read-back of every view"
	$(READ_VIEW) $(RUN)/logs/views_read_gds.log $(KLAYOUT) -zz -rd gds_file=$(RUN)/views/$(DESIGN).gds \
	  -rd lef_file=$(RUN)/views/$(DESIGN).lef -rd design=$(DESIGN) -r scripts/read_gds.py
	$(READ_VIEW) $(RUN)/logs/views_read_lef.log $(OPENROAD) -threads $(NUM_CORES) -no_init -exit scripts/read_lef.tcl
	@$(call EACH_MODEL,VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	  $(READ_VIEW) $(RUN)/logs/views_read_$${mode}_$$suffix.log $(STA) -no_init -no_splash -exit scripts/read_views.tcl)
	@echo "block and model timing at every arc"
	@$(call EACH_MODEL,for target in block model; do VIEW_TARGET=$$target VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	  VIEW_ARCS=$(RUN)/logs/views_arcs_$${target}_$${mode}_$$suffix.txt VIEW_VERDICT="arcs written" \
	  $(READ_VIEW) $(RUN)/logs/views_arcs_$${target}_$${mode}_$$suffix.log $(STA) -no_init -no_splash -exit \
	  scripts/model_arcs.tcl > /dev/null || exit 1; done)
	@status=0; for model in $(MODELS); do mode=$${model%:*}; suffix=$$(echo $${model#*:} | tr A-Z a-z); \
	  name=$(DESIGN)_$${mode}_$$suffix; \
	  $(PYTHON_EXE) scripts/compare_model.py $(RUN)/logs/views_arcs_block_$${mode}_$$suffix.txt \
	    $(RUN)/logs/views_arcs_model_$${mode}_$$suffix.txt $(RUN)/views/$${name}_model_check.rpt \
	    > $(RUN)/logs/views_compare_$${mode}_$$suffix.log 2>&1 || status=1; \
	  tail -1 $(RUN)/logs/views_compare_$${mode}_$$suffix.log | sed "s/^/$$name: /"; \
	done; exit $$status
	@cd $(RUN)/views && ls -lL | awk 'NR > 1 {printf "%-32s %12d bytes\n", $$9, $$5}'

# leakage and slack before and after the recovery
# The leakage takes the workload's activity from the sign-off run's power check, so
# it follows that run.
ACTIVITY ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/activity/activity.tcl
RECOVERY_REPORTS = $(foreach corner,TT SS,leakage:$(1):$(corner):func) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,slack:$(1):$(corner):$(mode)))
# The eight reports of a database run FANOUT_JOBS at a time, at FANOUT_THREADS each.
FANOUT_JOBS ?= 4
.PHONY: recovery-report
recovery-report: $(RUN)/recover.odb
	@mkdir -p $(RUN)/reports/recovery
	@for db in eco recover; do \
	  status=0; pids=""; jobs=0; \
	  for report in $(call RECOVERY_REPORTS,$$db); do \
	    set -- $$(echo $$report | tr : ' '); \
	    REPORT_DB=$(RUN)/$$2.odb REPORT_SPEF=$(RUN)/$$2.spef REPORT_CORNER=$$3 REPORT_MODE=$$4 \
	      REPORT_ACTIVITY=$(ACTIVITY) REPORT_OUT=$(RUN)/reports/recovery/$$1_$$2_$$4_$$3.rpt \
	      $(OPENROAD) -threads $(FANOUT_THREADS) -no_init -exit scripts/$${1}_report.tcl \
	      > $(RUN)/logs/recovery_$$1_$$2_$$4_$$3.log 2>&1 & pids="$$pids $$!"; jobs=$$((jobs + 1)); \
	    if [ $$jobs -ge $(FANOUT_JOBS) ]; then for pid in $$pids; do wait $$pid || status=1; done; pids=""; jobs=0; fi; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { echo "a leakage or slack report of $$db failed, see $(RUN)/logs/recovery_*.log"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/recovery_table.py $(RUN)/reports/recovery $(RUN)/reports/recover_choice.rpt \
	  $(RUN)/reports/recover_flavours.rpt > $(RUN)/reports/recovery.rpt
	cat $(RUN)/reports/recovery.rpt

# swapped cells of the recovery on no timed path, by the net they serve
.PHONY: untimed-report
untimed-report: $(RUN)/recover.odb
	@mkdir -p $(RUN)/logs
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(RUN)/logs/untimed_swaps_$$mode.log \
	    scripts/untimed_swaps.tcl || exit 1; \
	done

# scan shift through every chain of the hand-off netlist
# The release configuration keeps its check folders in build/, the compact one in its run.
CHECKS_DIR := $(if $(filter release,$(CONFIG)),$(BUILD),$(RUN)/checks)
BREAK_CHAIN ?=
check-scan-shift:
	sh tests/scan_shift/run.sh $(RUN)/views/$(DESIGN).v $(RUN)/views/$(DESIGN).scandef $(CHECKS_DIR)/scan_shift $(BREAK_CHAIN)

# each own check on a broken copy of its input, which it must fail
check-bad-inputs: $(RUN)/place.odb $(RUN)/detail.odb $(RUN)/cts.odb $(RUN)/recover.odb
	INPUT_RUN=$(RUN) THREADS=$(NUM_CORES) sh tests/bad_inputs/run.sh $(CHECKS_DIR)/bad_inputs

# The whole sign-off of both configurations: every stage to GDS, the views, the command
# and the project's own checks. Every check runs, and the count of failures decides.
#
# Thread plan, for 15 cores: the release outline's layout runs at NUM_CORES (8) beside
# the compact derivative's at COMPACT_CORES (6), 14 threads. The fixed fan-outs (the
# four models of the views, the eight recovery reports) run at FANOUT_THREADS a process
# and at most FANOUT_JOBS processes at a time, within the threads of their
# configuration. Each sign-off run of the command uses up to 4.
SIGNOFF_ARGS ?=
COMPACT_CORES := 6
SIGNOFF_CHECKS := targets clocks recovery-report untimed-report check-four-state check-scan-shift check-bad-inputs
COMPACT_CHECKS := check-floorplan targets clocks recovery-report untimed-report check-scan-shift check-bad-inputs
COMPACT_LOG := $(BUILD)/logs/compact_signoff.log
# runs each check target of its first argument with the settings of its second,
# counting into passed and failed
RUN_CHECKS = for target in $(1); do \
  if $(MAKE) --no-print-directory $$target $(2); then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "check failed: $$target"; fi; \
  done
# adds the counts that a part's log ends with, "NAME: P passed, F failed", or counts
# one failure if it has none
ADD_COUNTS = part_passed=$$(sed -n 's/^$(1): \([0-9]*\) passed.*/\1/p' $(2) | tail -1); \
  part_failed=$$(sed -n 's/^$(1): [0-9]* passed, \([0-9]*\) failed/\1/p' $(2) | tail -1); \
  passed=$$((passed + $${part_passed:-0})); failed=$$((failed + $${part_failed:-0})); \
  grep -q "^$(1): [0-9]* passed, [0-9]* failed" $(2) || { failed=$$((failed + 1)); echo "check failed: $(1) did not finish"; }
.PHONY: signoff release-signoff compact-signoff config-signoff check-scan-shift check-bad-inputs
signoff: $(DESIGN_JSON)
	@mkdir -p $(BUILD)/logs
	@$(MAKE) --no-print-directory compact-signoff > $(COMPACT_LOG) 2>&1 & compact=$$!; \
	passed=0; failed=0; \
	$(MAKE) --no-print-directory release-signoff | tee $(BUILD)/logs/release_signoff.log; \
	$(call ADD_COUNTS,RELEASE,$(BUILD)/logs/release_signoff.log); \
	wait $$compact; echo "compact derivative's sign-off and checks (log $(COMPACT_LOG)):"; \
	grep -E "^(SIGNOFF|check failed|COMPACT:)" $(COMPACT_LOG); \
	$(call ADD_COUNTS,COMPACT,$(COMPACT_LOG)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the release outline
release-signoff: $(RUN)/final.gds
	@passed=0; failed=0; \
	if $(MAKE) --no-print-directory views; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check failed: views"; fi; \
	if $(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "check failed: signoff run"; fi; \
	$(call RUN_CHECKS,$(SIGNOFF_CHECKS)); \
	echo "RELEASE: $$passed passed, $$failed failed"

# the compact derivative, in a make of its own configuration
compact-signoff: $(DESIGN_JSON)
	@$(MAKE) --no-print-directory CONFIG=compact NUM_CORES=$(COMPACT_CORES) FANOUT_THREADS=1 \
	  FANOUT_JOBS=$(COMPACT_CORES) config-signoff

# layout, views, sign-off and own checks of the configuration
config-signoff: $(RUN)/final.gds
	@passed=0; failed=0; \
	if $(MAKE) --no-print-directory views; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check failed: views"; fi; \
	if $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "check failed: signoff run"; fi; \
	$(call RUN_CHECKS,$(COMPACT_CHECKS)); \
	echo "COMPACT: $$passed passed, $$failed failed"

# RTL, model, bench and vectors with the CRC-fail interrupt of release 1.4, patched into
# a copy under build/eco
.PHONY: eco-source eco-tests-on-base check-port-faults

$(DESIGN_JSON): eco/source.sh eco/crc_fail_irq.patch design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  $(wildcard model/*.py) $(wildcard tests/cases/*)
	sh eco/source.sh $(ECO_SOURCE)
eco-source: $(DESIGN_JSON)

# the patch's new bench runs fail on the unpatched RTL
eco-tests-on-base: $(DESIGN_JSON)
	sh eco/tests_on_base.sh $(BUILD)/eco_tests_on_base

# the bench runs of the port repairs fail on the RTL before them
check-port-faults:
	sh tests/port_faults/run.sh $(BUILD)/port_faults
