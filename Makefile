# Rankweil-IME build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/ime
DESIGN_JSON ?= design.json
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash
PYTHON ?= python3
PYTHON_EXE ?= python3
export NUM_THREADS FLOW_HOME BUILD_DIR PYTHON_EXE

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

.PHONY: FORCE synth synth_rows1 floorplan pdn scan place ir check_floorplan layout_image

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

synth: $(BUILD_DIR)/1_synth.v

$(STAMP_DIR)/synth: FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES),)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(call run_stage,Synthesis,1_synth,RTL_FILES="$(RTL_FILES)" OUT_DIR=$(BUILD_DIR) $(YOSYS) -c flow/synth.tcl)
	@grep -A2 "cells$$" $(BUILD_DIR)/synth_stat.txt | head -1
	@grep "Chip area" $(BUILD_DIR)/synth_stat.txt

# Cell count at one block row per lane and cycle, for sizing only
synth_rows1: $(BUILD_DIR)/synth_rows1/1_synth.v

$(STAMP_DIR)/synth_rows1: FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES),ROWS_PER_CYCLE=1)

$(BUILD_DIR)/synth_rows1/1_synth.v: $(STAMP_DIR)/synth_rows1
	$(call run_stage,Synthesis at ROWS_PER_CYCLE=1,synth_rows1,ROWS_PER_CYCLE=1 RTL_FILES="$(RTL_FILES)" OUT_DIR=$(BUILD_DIR)/synth_rows1 $(YOSYS) -c flow/synth.tcl)
	@grep -A2 "cells$$" $(BUILD_DIR)/synth_rows1/synth_stat.txt | head -1
	@grep "Chip area" $(BUILD_DIR)/synth_rows1/synth_stat.txt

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
	$(call stamp,flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD_DIR)/4_scan.odb,)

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

check_floorplan: $(BUILD_DIR)/5_place.odb
	STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl

layout_image: $(BUILD_DIR)/5_place.odb
	$(call run_stage,Layout image,5_place_image,STAGE=5_place $(OPENROAD) flow/image.tcl)
