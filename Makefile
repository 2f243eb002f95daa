# Rankweil-IME build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Speed grade: GRADE=1250 builds and signs off the 1.25 GHz grade, with a build folder, a sign-off configuration and
# checks of its own. Without it, the 1.0 GHz grade, which is the released design.
GRADE ?=
ifeq ($(GRADE),)
DESIGN_NAME := ime
else ifeq ($(GRADE),1250)
DESIGN_NAME := ime_$(GRADE)
else
$(error GRADE is $(GRADE); the grades are 1250 and, without GRADE, 1000)
endif
export GRADE

# Metal-only ECO: ECO=step_limit builds the grade's ECO from its released database, with the patched sources that
# eco_src writes under build/step_limit/src. make signoff runs it after the grade.
ECO ?=
ECO_SRC := build/step_limit/src
ifneq ($(ECO),)
ifneq ($(ECO),step_limit)
$(error ECO is $(ECO); the only ECO is step_limit)
endif
ifeq ($(wildcard $(ECO_SRC)/design.json),)
$(error ECO=$(ECO) needs the patched sources: run make eco_src first)
endif
RELEASED_DIR := build/$(DESIGN_NAME)
DESIGN_NAME := $(DESIGN_NAME)_$(ECO)
DESIGN_JSON := $(ECO_SRC)/design.json
endif
export ECO
BUILD_DIR ?= build/$(DESIGN_NAME)
DESIGN_JSON ?= design.json
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash
PYTHON ?= python3
PYTHON_EXE ?= python3
export NUM_THREADS FLOW_HOME BUILD_DIR PYTHON_EXE

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)
FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/ime_grade.tcl
# The flow's stages read only the flow constraints, so the sign-off modes and the model's constraints rerun none of them
SDC_FILES := constraints/ime_flow.sdc constraints/ime_interfaces.sdc constraints/ime_grade.tcl
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

.PHONY: FORCE synth synth_rows1 floorplan pdn scan place ir check_floorplan layout_image final_image
.PHONY: cts groute droute eco fill gds ir_final signoff signoff_command checks

# A stage reruns when the content of its inputs changes. Its stamp holds their hashes and the tool versions, and is
# rewritten only when they differ, because every checkout gives the files new dates while build/ is kept.
define stamp
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@{ sha256sum $(1); echo "$(2) $(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a stage into its log and print its run time
define run_stage
	@echo "$(1): $(LOG_DIR)/$(2).log"
	@start=$$(date +%s); $(3) > $(LOG_DIR)/$(2).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

# ---------------------------------------------------------------------------
# Synthesis

# Print the cell count of a synthesis report
# Yosys counts the seven SRAMs among its cells, and the sign-off figure synth_cells counts standard cells only.
define synth_count
awk '/ cells$$/ {total = $$1} /fakeram_/ {macros += $$1} /Chip area/ {area = $$NF} \
  END {printf "Synthesis: %d cells, %d of them SRAMs, so %d standard cells; area %s um2\n", total, macros, total - macros, area}' $(1)
endef

synth: $(BUILD_DIR)/1_synth.v

$(STAMP_DIR)/synth: FORCE
	$(call stamp,flow/synth.tcl flow/reset_gates.py flow/settings.tcl constraints/ime_grade.tcl $(DESIGN_JSON) $(RTL_FILES),)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(call run_stage,Synthesis,1_synth,RTL_FILES="$(RTL_FILES)" OUT_DIR=$(BUILD_DIR) $(YOSYS) -c flow/synth.tcl)
	@$(call synth_count,$(BUILD_DIR)/synth_stat.txt)

# Cell count at one block row per lane and cycle, for sizing only
synth_rows1: $(BUILD_DIR)/synth_rows1/1_synth.v

$(STAMP_DIR)/synth_rows1: FORCE
	$(call stamp,flow/synth.tcl flow/reset_gates.py flow/settings.tcl constraints/ime_grade.tcl $(DESIGN_JSON) $(RTL_FILES),ROWS_PER_CYCLE=1)

$(BUILD_DIR)/synth_rows1/1_synth.v: $(STAMP_DIR)/synth_rows1
	$(call run_stage,Synthesis at ROWS_PER_CYCLE=1,synth_rows1,ROWS_PER_CYCLE=1 RTL_FILES="$(RTL_FILES)" OUT_DIR=$(BUILD_DIR)/synth_rows1 $(YOSYS) -c flow/synth.tcl)
	@$(call synth_count,$(BUILD_DIR)/synth_rows1/synth_stat.txt)

# ---------------------------------------------------------------------------
# Patched sources of the ECO: a copy of the frozen RTL, model, cases and bench with eco/step_limit.patch applied.
# The generator writes the new case and must give every released case unchanged.

.PHONY: eco_src

eco_src: $(ECO_SRC)/design.json

FROZEN_SOURCES := design.json $(sort $(wildcard rtl/*.sv model/*.py tests/*.py tests/*.sv tb/*.sv tests/cases/*/*))

build/step_limit/stamp: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum eco/step_limit.patch eco/sources.py $(FROZEN_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(ECO_SRC)/design.json: build/step_limit/stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tests tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/step_limit.patch
	cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py step_limit > ../gen_cases.log && $(PYTHON) tests/gen_cases.py --check >> ../gen_cases.log
	@tail -1 build/step_limit/gen_cases.log
	$(PYTHON) eco/sources.py $(ECO_SRC)

# Cycles per block of the sustained workload at step_limit 0, 4 and 2 on the patched RTL: a figure, not a target
.PHONY: eco_workload
eco_workload: eco_src
	$(PYTHON) eco/workload_steps.py 0 4 2 | tee build/step_limit/workload_steps.txt

# ---------------------------------------------------------------------------
# Floorplan: core size, macros, pins, tracks and taps

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON) $(BUILD_DIR)/1_synth.v,)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call run_stage,Floorplan,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# ---------------------------------------------------------------------------
# Power grid

pdn: $(BUILD_DIR)/3_pdn.odb

$(STAMP_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb,)

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(call run_stage,Power grid,3_pdn,$(OPENROAD) flow/pdn.tcl)

# ---------------------------------------------------------------------------
# Scan flops

scan: $(BUILD_DIR)/4_scan.odb

$(STAMP_DIR)/scan: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/scan.tcl $(FLOW_COMMON) $(BUILD_DIR)/3_pdn.odb,)

$(BUILD_DIR)/4_scan.odb: $(STAMP_DIR)/scan
	$(call run_stage,Scan flops,4_scan,$(OPENROAD) flow/scan.tcl)

# ---------------------------------------------------------------------------
# Global placement, scan chains and placed timing

place: $(BUILD_DIR)/reports/5_place_summary.txt

$(STAMP_DIR)/place: $(BUILD_DIR)/4_scan.odb FORCE
	$(call stamp,flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/clock_gate.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/4_scan.odb,)

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(call run_stage,Global placement,5_place,$(OPENROAD) flow/place.tcl)

$(STAMP_DIR)/place_timing: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,flow/report_timing.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/5_place.odb,)

$(BUILD_DIR)/reports/5_place_summary.txt: $(STAMP_DIR)/place_timing
	$(call run_stage,Placed timing,5_place_timing,STAGE=5_place $(OPENROAD) flow/report_timing.tcl)
	@cat $@

# ---------------------------------------------------------------------------
# Static drop estimate on the placed block

ir: $(BUILD_DIR)/reports/5_place_power.rpt

$(STAMP_DIR)/place_ir: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,flow/report_ir.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/5_place.odb,)

$(BUILD_DIR)/reports/5_place_power.rpt: $(STAMP_DIR)/place_ir
	$(call run_stage,Static drop,5_place_ir,STAGE=5_place $(OPENROAD) flow/report_ir.tcl)
	@grep "^Net \\|^Percentage drop" $(LOG_DIR)/5_place_ir.log

# ---------------------------------------------------------------------------
# Checks and pictures of the placed block

ifeq ($(ECO),)
check_floorplan: $(BUILD_DIR)/5_place.odb
	STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl
else
check_floorplan: $(BUILD_DIR)/final.odb
	STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
endif

check_place: $(BUILD_DIR)/5_place.odb
	$(call run_stage,Placed design gate,5_place_check,STAGE=5_place $(OPENROAD) flow/check_place.tcl)
	@grep "^check_place" $(LOG_DIR)/5_place_check.log

layout_image: $(BUILD_DIR)/5_place.odb
	$(call run_stage,Layout image,5_place_image,STAGE=5_place $(OPENROAD) flow/image.tcl)

final_image: $(BUILD_DIR)/final.odb
	$(call run_stage,Routed layout image,final_image,STAGE=final $(OPENROAD) flow/image.tcl)

# ---------------------------------------------------------------------------
# Continuous integration: bench, mutants and coverage, then the flow through global placement

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

.PHONY: ci ci_function ci_early ci_grade ci_eco

ci: ci_function ci_eco place check_place check_floorplan ci_early ci_grade

ci_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci_early: $(BUILD_DIR)/5_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb --out build/signoff/ci_early_$(DESIGN_NAME)

# The step limit ECO's patched sources, bench, coverage and mutants; the 1.25 GHz grade's ECO has the same RTL and bench
ci_eco: eco_src
	$(SIGNOFF) run signoff/ime_step_limit.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco

# The 1.25 GHz grade through global placement, its gate and the early sign-off run
ci_grade:
	$(MAKE) --no-print-directory place check_place check_floorplan ci_early GRADE=1250 BUILD_DIR=build/ime_1250

# Timing, area and clock reports of a checkpoint, at every corner and at the typical one for clock slew
define stage_reports
$(STAMP_DIR)/$(1)_reports: $(BUILD_DIR)/$(1).odb FORCE
	$$(call stamp,flow/report_timing.tcl flow/report_clock.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/$(1).odb,)

$(BUILD_DIR)/reports/$(1)_summary.txt: $(STAMP_DIR)/$(1)_reports
	$$(call run_stage,Timing of $(1),$(1)_timing,STAGE=$(1) $(OPENROAD) flow/report_timing.tcl)
	$$(call run_stage,Clock of $(1) at slow,$(1)_clock_slow,STAGE=$(1) CORNER=slow $(OPENROAD) flow/report_clock.tcl)
	$$(call run_stage,Clock of $(1) at typical,$(1)_clock_typical,STAGE=$(1) CORNER=typical $(OPENROAD) flow/report_clock.tcl)
	$$(call run_stage,Clock of $(1) at fast,$(1)_clock_fast,STAGE=$(1) CORNER=fast $(OPENROAD) flow/report_clock.tcl)
	@cat $(BUILD_DIR)/reports/$(1)_clock_*.txt
	@cat $$@
endef

# ---------------------------------------------------------------------------
# Clock tree, then setup and hold repair at both corners

cts: $(BUILD_DIR)/reports/6_cts_summary.txt

$(STAMP_DIR)/cts: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/restitch.tcl flow/clock_gate.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/5_place.odb,)

$(BUILD_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	$(call run_stage,Clock tree,6_cts,$(OPENROAD) flow/cts.tcl)

$(eval $(call stage_reports,6_cts))

# ---------------------------------------------------------------------------
# Global route and repair from its parasitics

groute: $(BUILD_DIR)/reports/7_groute_summary.txt

$(STAMP_DIR)/groute: $(BUILD_DIR)/6_cts.odb FORCE
	$(call stamp,flow/groute.tcl flow/decap.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/6_cts.odb,)

$(BUILD_DIR)/7_groute.odb: $(STAMP_DIR)/groute
	$(call run_stage,Global route,7_groute,$(OPENROAD) flow/groute.tcl)
	@grep -A12 "Final congestion report" $(LOG_DIR)/7_groute.log | tail -12

$(eval $(call stage_reports,7_groute))

# ---------------------------------------------------------------------------
# Detailed route

droute: $(BUILD_DIR)/reports/8_droute_summary.txt

$(STAMP_DIR)/droute: $(BUILD_DIR)/7_groute.odb FORCE
	$(call stamp,flow/droute.tcl $(FLOW_COMMON) $(BUILD_DIR)/7_groute.odb,)

$(BUILD_DIR)/8_droute.odb: $(STAMP_DIR)/droute
	$(call run_stage,Detailed route,8_droute,$(OPENROAD) flow/droute.tcl)
	@grep "Number of violations" $(LOG_DIR)/8_droute.log | tail -1

$(eval $(call stage_reports,8_droute))

# ---------------------------------------------------------------------------
# Port register ECO on the routed block

eco: $(BUILD_DIR)/9_eco.odb

# ECO_MOVE_THRESHOLD lowers the plan's threshold for a trial run only
ECO_MOVE_THRESHOLD ?=
export ECO_MOVE_THRESHOLD

$(STAMP_DIR)/eco: $(BUILD_DIR)/8_droute.odb FORCE
	$(call stamp,flow/eco_plan.tcl flow/eco.tcl $(FLOW_COMMON) constraints/ime_func.sdc constraints/ime_flow.sdc constraints/ime_interfaces.sdc $(BUILD_DIR)/8_droute.odb,ECO_MOVE_THRESHOLD=$(ECO_MOVE_THRESHOLD))

$(BUILD_DIR)/9_eco.odb: $(STAMP_DIR)/eco
	$(call run_stage,Port register ECO plan,9_eco_plan,$(OPENROAD) flow/eco_plan.tcl)
	$(call run_stage,Port register ECO,9_eco,$(OPENROAD) flow/eco.tcl)
	@grep -h "^eco: " $(LOG_DIR)/9_eco_plan.log $(LOG_DIR)/9_eco.log | grep -v "^eco: move"

# ---------------------------------------------------------------------------
# Fill, final database and GDS

fill: $(BUILD_DIR)/final.odb

ifeq ($(ECO),)
$(STAMP_DIR)/fill: $(BUILD_DIR)/9_eco.odb FORCE
	$(call stamp,flow/fill.tcl $(FLOW_COMMON) $(BUILD_DIR)/9_eco.odb,)

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/fill
	$(call run_stage,Fill,9_fill,$(OPENROAD) flow/fill.tcl)
else
# ---------------------------------------------------------------------------
# ECO on the released database: the gate-level patch in the spare cells, then the new nets routed in metal below M6

$(STAMP_DIR)/eco_netlist: $(RELEASED_DIR)/final.odb FORCE
	$(call stamp,eco/netlist.tcl eco/step_limit.tcl eco/anchors.py flow/clock_gate.tcl $(FLOW_COMMON) $(RELEASED_DIR)/1_synth.v $(RELEASED_DIR)/final.odb,)

# The tapped signals are found by function in the grade's synthesized netlist, whose cell names follow the RTL
$(BUILD_DIR)/10_eco_netlist.odb: $(STAMP_DIR)/eco_netlist
	@mkdir -p $(LOG_DIR)
	$(PYTHON) eco/anchors.py $(RELEASED_DIR)/1_synth.v $(BUILD_DIR)/eco_anchors.txt | tee $(LOG_DIR)/10_eco_anchors.log
	$(call run_stage,ECO netlist,10_eco_netlist,RELEASED_DB=$(RELEASED_DIR)/final.odb ECO_ANCHORS=$(BUILD_DIR)/eco_anchors.txt $(OPENROAD) eco/netlist.tcl)
	@grep -h "^eco: " $(LOG_DIR)/10_eco_netlist.log | grep -v " group "

$(STAMP_DIR)/eco_route: $(BUILD_DIR)/10_eco_netlist.odb FORCE
	$(call stamp,eco/route.tcl eco/splice.tcl eco/splice.py $(FLOW_COMMON) $(BUILD_DIR)/10_eco_netlist.odb,)

# Route in rounds of up to ECO_ROUNDS (a trial of the 1.25 GHz grade took twelve). The first routes every touched
# net. A held net that blocks a new pin is routed again in the next round. A place where the check of the spliced block finds a new wire too near another gets a
# guard, and the next round routes only the nets that broke a rule, from the spliced DEF.
ECO_ROUNDS := 14
$(BUILD_DIR)/final.odb: $(STAMP_DIR)/eco_route
	@cd $(BUILD_DIR) && rm -f eco_base.def eco_guards.txt && cp eco_nets.txt eco_reroute.txt && cp eco_nets.txt eco_changed.txt
	@for round in $(shell seq 1 $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco_route_round ROUND=$$round || exit 1; \
	  if [ -s $(BUILD_DIR)/eco_blockers.txt ]; then \
	    for list in eco_reroute.txt eco_changed.txt; do { echo; cat $(BUILD_DIR)/eco_blockers.txt; } >> $(BUILD_DIR)/$$list; done; \
	    continue; \
	  fi; \
	  $(MAKE) --no-print-directory eco_splice ROUND=$$round || exit 1; \
	  if [ ! -s $(BUILD_DIR)/eco_guards_new.txt ]; then exit 0; fi; \
	  { echo; cat $(BUILD_DIR)/eco_guards_new.txt; } >> $(BUILD_DIR)/eco_guards.txt; \
	  cp $(BUILD_DIR)/eco_reroute_new.txt $(BUILD_DIR)/eco_reroute.txt; \
	  { echo; cat $(BUILD_DIR)/eco_reroute_new.txt; } >> $(BUILD_DIR)/eco_changed.txt; \
	  cp $(BUILD_DIR)/final.def $(BUILD_DIR)/eco_base.def; \
	done; \
	echo "eco: the routed nets are not clean after $(ECO_ROUNDS) rounds"; rm -f $@; exit 1

.PHONY: eco_route_round eco_splice
eco_route_round:
	$(call run_stage,ECO route round $(ROUND),11_eco_route_$(ROUND),$(OPENROAD) eco/route.tcl)
	@grep "^eco: \\|Number of violations" $(LOG_DIR)/11_eco_route_$(ROUND).log | tail -3

eco_splice:
	$(call run_stage,ECO splice and check round $(ROUND),11_eco_splice_$(ROUND),$(OPENROAD) eco/splice.tcl)
	@grep "^eco: [0-9]" $(LOG_DIR)/11_eco_splice_$(ROUND).log
endif

gds: $(BUILD_DIR)/final.gds

$(STAMP_DIR)/gds: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,flow/gds.tcl flow/gds.py flow/settings.tcl $(BUILD_DIR)/final.def,)

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds
	$(call run_stage,GDS,10_gds,tclsh flow/gds.tcl)
	@tail -1 $(LOG_DIR)/10_gds.log

# Static drop on the final block, at the flow's estimate of power
ir_final: $(BUILD_DIR)/reports/final_power.rpt

$(STAMP_DIR)/final_ir: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,flow/report_ir.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/final.odb,)

$(BUILD_DIR)/reports/final_power.rpt: $(STAMP_DIR)/final_ir
	$(call run_stage,Static drop of the final block,final_ir,STAGE=final $(OPENROAD) flow/report_ir.tcl)
	@grep "^Net \\|^Percentage drop\\|^Worstcase" $(LOG_DIR)/final_ir.log

# ---------------------------------------------------------------------------
# Sign-off: the sign-off command, then the project's own checks

SIGNOFF_DIR := build/signoff/$(DESIGN_NAME)
SIGNOFF_THREADS ?= $(NUM_THREADS)
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

# Run the command and keep its verdict, so that the own checks run after a failing verdict too
# The sum of the database that sign-off read is kept beside its log, and the hand-off reads parasitics only for that
# database. A file date cannot tell, because a checkout or a copy gives every file a new date.
signoff_command: $(BUILD_DIR)/final.gds $(if $(ECO),$(BUILD_DIR)/1_synth.v,$(foreach stage,6_cts 7_groute 8_droute,$(BUILD_DIR)/reports/$(stage)_summary.txt))
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/signoff.odb.sha256
	@sha256sum $(BUILD_DIR)/final.odb > $(LOG_DIR)/signoff.odb.sha256.new
	@echo "signoff: $(LOG_DIR)/signoff.log"
	@start=$$(date +%s); signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(LOG_DIR)/signoff.log 2>&1; \
	echo $$? > $(LOG_DIR)/signoff.status; \
	mv $(LOG_DIR)/signoff.odb.sha256.new $(LOG_DIR)/signoff.odb.sha256; \
	echo "signoff: $$(( $$(date +%s) - start )) s, exit $$(cat $(LOG_DIR)/signoff.status)"; \
	tail -1 $(LOG_DIR)/signoff.log

# Each project check is a prerequisite of checks
checks: check_floorplan own_checks

# ECO_SIGNOFF_ARGS are the ECO's own sign-off arguments, such as --record
ECO_SIGNOFF_ARGS ?=

.PHONY: signoff_grade
signoff_grade: signoff_command handoff checks handoff_reports handoff_checks final_image hold_skew $(if $(ECO),eco_hold eco_image eco_workload,hold_shift)
	@tail -1 $(LOG_DIR)/signoff.log
	@test "$$(cat $(LOG_DIR)/signoff.status)" = 0

# Sign off the grade, then its ECO, and fail if either fails
ifeq ($(ECO),)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff_grade || status=1; \
	$(MAKE) --no-print-directory eco_src && \
	  $(MAKE) --no-print-directory signoff_grade ECO=step_limit BUILD_DIR=$(BUILD_DIR)_step_limit \
	    SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" || status=1; \
	exit $$status
else
signoff: signoff_grade
endif

# ---------------------------------------------------------------------------
# Hand-off views: GDS, abstract LEF, Liberty at the slow and fast corners, netlists, SPEF and SDC

.PHONY: handoff

HANDOFF_ENV = DATABASE=$(BUILD_DIR)/final.odb SPEF_DIR=$(SIGNOFF_DIR)/parasitics SIGNOFF_SUM=$(LOG_DIR)/signoff.odb.sha256

handoff: $(BUILD_DIR)/final.gds
	$(call run_stage,Hand-off views slow,handoff_slow,VIEW_CORNER=slow $(HANDOFF_ENV) $(OPENROAD) flow/handoff.tcl)
	$(call run_stage,Hand-off views fast,handoff_fast,VIEW_CORNER=fast $(HANDOFF_ENV) $(OPENROAD) flow/handoff.tcl)
	$(call run_stage,Scan description,handoff_scan,$(OPENROAD) flow/scan_chains.tcl)
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/handoff/ime_top.gds
	for corner in SS FF; do \
	  if [ -f $(SIGNOFF_DIR)/parasitics/$$corner.spef ]; then cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(BUILD_DIR)/handoff/ime_top_$$corner.spef; \
	  else echo "handoff: no $(SIGNOFF_DIR)/parasitics/$$corner.spef, run the sign-off command first"; exit 1; fi; \
	done
	$(call run_stage,Hand-off SDC,handoff_sdc,SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef SPEF_FAST=$(SIGNOFF_DIR)/parasitics/FF.spef $(OPENROAD) flow/handoff_sdc.tcl)
	@grep "budgets count from" $(LOG_DIR)/handoff_sdc.log || true
	@ls $(BUILD_DIR)/handoff

# Read the hand-off views and constraints back against the block
.PHONY: handoff_checks check_views check_handoff_sdc

handoff_checks: check_views check_handoff_sdc

check_views:
	$(call own_check,check_views,DATABASE=$(BUILD_DIR)/final.odb SPEF_DIR=$(SIGNOFF_DIR)/parasitics OUT_DIR=$(CHECK_DIR)/views CHECK_THREADS=$(CHECK_THREADS) $(PYTHON) scripts/check_views.py)

check_handoff_sdc:
	$(call own_check,check_handoff_sdc_slow,CORNER=slow SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef DATABASE=$(BUILD_DIR)/final.odb HANDOFF_DIR=$(BUILD_DIR)/handoff OUT_DIR=$(CHECK_DIR)/handoff_sdc $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl)
	$(call own_check,check_handoff_sdc_fast,CORNER=fast SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef DATABASE=$(BUILD_DIR)/final.odb HANDOFF_DIR=$(BUILD_DIR)/handoff OUT_DIR=$(CHECK_DIR)/handoff_sdc $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl)

# Per-stage slack and fan-out reports of the final block, from the own checks with sign-off's parasitics
.PHONY: handoff_reports

handoff_reports:
	@mkdir -p $(BUILD_DIR)/handoff
	cp $(CHECK_DIR)/final/stage_slack_final.txt $(BUILD_DIR)/handoff/ime_top_stage_slack.txt
	cp $(CHECK_DIR)/final/fanout.txt $(BUILD_DIR)/handoff/ime_top_fanout.txt

# ---------------------------------------------------------------------------
# Own checks: the targets that the sign-off command does not measure

CHECK_DIR := $(if $(GRADE)$(ECO),$(BUILD_DIR)/checks,build/checks)
CHECK_THREADS := 4
CHECK_DB ?= $(BUILD_DIR)/final.odb
CHECK_PARASITICS ?= spef
CHECK_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
CHECK_OUT = $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB)))
CHECK_OPENROAD := openroad -exit -no_splash -threads $(CHECK_THREADS)
OWN_CHECKS := scan_shift reset_x reset_x_netlist stage_slack loop_length vt_mix utilization fanout check_spares check_decap

.PHONY: own_checks own_checks_place $(OWN_CHECKS)

# Run one check into its log
define own_check
	@mkdir -p $(CHECK_OUT)/logs
	@echo "$(1): $(CHECK_OUT)/logs/$(1).log"
	@$(2) 2>&1 | tee $(CHECK_OUT)/logs/$(1).log
endef

scan_shift:
	$(call own_check,scan_shift,DATABASE=$(CHECK_DB) OUT_DIR=$(CHECK_OUT)/scan_shift tclsh scripts/scan_shift.tcl)

reset_x:
	$(call own_check,reset_x,DESIGN_JSON=$(DESIGN_JSON) OUT_DIR=$(CHECK_OUT)/reset_x_rtl tclsh scripts/reset_x.tcl)

reset_x_netlist:
	$(call own_check,reset_x_netlist,DATABASE=$(CHECK_DB) OUT_DIR=$(CHECK_OUT)/reset_x tclsh scripts/reset_x.tcl)

stage_slack:
	$(call own_check,stage_slack,DATABASE=$(CHECK_DB) PARASITICS=$(CHECK_PARASITICS) SPEF=$(CHECK_SPEF) OUT_DIR=$(CHECK_OUT) $(CHECK_OPENROAD) scripts/stage_slack.tcl)

loop_length:
	$(call own_check,loop_length,DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/loop_length.tcl)

vt_mix:
	$(call own_check,vt_mix,DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/vt_mix.tcl)

utilization:
	$(call own_check,utilization,SYNTHESIZED=$(BUILD_DIR)/1_synth.v FLOORPLAN=$(or $(RELEASED_DIR),$(BUILD_DIR))/2_floorplan.odb DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/utilization.tcl)

check_spares:
	$(call own_check,check_spares,DATABASE=$(CHECK_DB) $(if $(ECO),ECO_START=$(RELEASED_DIR)/final.odb) $(CHECK_OPENROAD) scripts/check_spares.tcl)

check_decap:
	$(call own_check,check_decap,DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_decap.tcl)

fanout:
	$(call own_check,fanout,DATABASE=$(CHECK_DB) REPORT=$(CHECK_OUT)/fanout.txt $(CHECK_OPENROAD) scripts/fanout.tcl)

# Hold buffers and clock skew of the final block, with sign-off's parasitics; a report, not a check
.PHONY: hold_skew

hold_skew:
	@mkdir -p $(CHECK_OUT)
	for corner in fast typical; do \
	  spef=$$(case $$corner in fast) echo FF;; typical) echo TT;; esac); \
	  DATABASE=$(CHECK_DB) SPEF=$(SIGNOFF_DIR)/parasitics/$$spef.spef CORNER=$$corner \
	    REFERENCE=$(or $(RELEASED_DIR),$(BUILD_DIR))/5_place.odb $(CHECK_OPENROAD) scripts/hold_skew.tcl \
	    > $(CHECK_OUT)/hold_skew_$$corner.txt 2>&1 || exit 1; \
	  tail -1 $(CHECK_OUT)/hold_skew_$$corner.txt; \
	done

# Hold slack at the fast corner and setup slack at the slow corner moved between global route and sign-off, per
# endpoint; a report, not a check
.PHONY: hold_shift

hold_shift:
	@mkdir -p $(CHECK_OUT)
	DATABASE=$(BUILD_DIR)/7_groute.odb SPEF=global_route OUT=$(CHECK_OUT)/hold_7_groute.txt SETUP_OUT=$(CHECK_OUT)/setup_7_groute.txt \
	  NUM_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/hold_shift.tcl > $(CHECK_OUT)/hold_shift_7_groute.log 2>&1
	DATABASE=$(CHECK_DB) SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef \
	  OUT=$(CHECK_OUT)/hold_final.txt SETUP_OUT=$(CHECK_OUT)/setup_final.txt NUM_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) scripts/hold_shift.tcl > $(CHECK_OUT)/hold_shift_final.log 2>&1
	FROM=$(CHECK_OUT)/hold_7_groute.txt TO=$(CHECK_OUT)/hold_final.txt tclsh scripts/hold_shift.tcl | tee $(CHECK_OUT)/hold_shift.txt
	CHECK=setup FROM=$(CHECK_OUT)/setup_7_groute.txt TO=$(CHECK_OUT)/setup_final.txt tclsh scripts/hold_shift.tcl | tee $(CHECK_OUT)/setup_shift.txt

# Picture of the ECO's nets and spare cells
.PHONY: eco_image

eco_image: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/images
	$(PYTHON_EXE) eco/image.py --def $(BUILD_DIR)/final.def --nets $(BUILD_DIR)/eco_changed.txt \
	  --spares $(BUILD_DIR)/reports/eco_spares.txt --png $(BUILD_DIR)/images/eco.png \
	  --lef $$(echo 'source flow/settings.tcl; puts "$$tech_lef [join $$cell_lefs] [join $$slvt_lef] [join $$macro_lefs]"' | tclsh)

# Hold slack that the ECO moved against the released database, per endpoint near zero; a report, not a check
.PHONY: eco_hold

RELEASED_CHECK_OUT = $(if $(GRADE),$(RELEASED_DIR)/checks,build/checks)/final

eco_hold:
	@mkdir -p $(CHECK_OUT)
	DATABASE=$(CHECK_DB) SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef \
	  OUT=$(CHECK_OUT)/hold_final.txt SETUP_OUT=$(CHECK_OUT)/setup_final.txt NUM_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) scripts/hold_shift.tcl > $(CHECK_OUT)/hold_shift_final.log 2>&1
	FROM=$(RELEASED_CHECK_OUT)/hold_final.txt TO=$(CHECK_OUT)/hold_final.txt tclsh eco/hold_moved.tcl | tee $(CHECK_OUT)/eco_hold.txt

# Fit wire RC to sign-off's extraction of the signed-off database, for the table in the physical design document
# The flow reads the kit's values; see that document for why.
.PHONY: layer_rc

layer_rc:
	@test -n "$(RUN)" -a -n "$(DESIGN)" || { echo "layer_rc: set RUN and DESIGN"; exit 1; }
	sha256sum --quiet -c $(LOG_DIR)/signoff.odb.sha256
	grep " $(BUILD_DIR)/7_groute.odb$$" $(STAMP_DIR)/droute | sha256sum --quiet -c
	$(PYTHON) flow/rc_calibrate.py --odb $(BUILD_DIR)/final.odb --groute-odb $(BUILD_DIR)/7_groute.odb \
	  --spef slow=$(SIGNOFF_DIR)/parasitics/SS.spef --spef fast=$(SIGNOFF_DIR)/parasitics/FF.spef \
	  --threads $(CHECK_THREADS) --run $(RUN) --design $(DESIGN) --out flow/layer_rc.tcl

# Run every check, go on after a failure, and end with a line for each
own_checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) || failed=$$((failed + 1)); \
	done; \
	echo "Own checks on $(CHECK_DB):"; \
	for check in $(OWN_CHECKS); do \
	  log=$(CHECK_OUT)/logs/$$check.log; \
	  verdict=$$(grep -E "^[a-z_]+: (PASS|FAIL)" $$log 2>/dev/null | tail -1 | sed -E "s/^[a-z_]+: //"); \
	  echo "  $$check: $${verdict:-FAIL, no verdict in $$log}"; \
	done; \
	echo "Own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Run them on the placed design, with parasitics estimated from placement
own_checks_place:
	@$(MAKE) --no-print-directory own_checks CHECK_DB=$(BUILD_DIR)/5_place.odb CHECK_PARASITICS=placement \
	  OWN_CHECKS="$(filter-out check_decap,$(OWN_CHECKS))"
