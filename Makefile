# Chebba-PID build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
# time bins per cycle; 12 is the design, 6 only for the trial synthesis
LANES ?= 12

FLOW_DIR := $(abspath $(BUILD))/flow
ORFS_HOME := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/chebba_pid/base
ORFS_REPORTS := $(ORFS_HOME)/reports/ihp-sg13g2/chebba_pid/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) NUM_CORES=$(THREADS) \
	VERILOG_TOP_PARAMS="LANES $(LANES)"
OPENROAD = openroad -exit -no_init -threads $(THREADS)
export FLOW_DIR THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL_FILES))
SDC_FILES := $(wildcard constraints/*.sdc)

# Record the md5 sums of a stage's inputs, and touch the stamp only when they change.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) | sed 's|  .*/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan place place-reports FORCE
all: place
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb place-reports

# synthesis
$(FLOW_DIR)/stamps/synth.md5: FORCE
	@mkdir -p $(@D) && echo "LANES $(LANES)" > $(@D)/lanes.txt
	$(call stamp,$(@D)/lanes.txt $(VERILOG_FILES) design.json flow/config.mk flow/scripts/synth_names.tcl flow/scripts/synth_rename.tcl constraints/chebba_pid_flow.sdc)

# ABC can hang under a long TMPDIR, so synthesis runs with /tmp.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth.md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) VERILOG_FILES="$(VERILOG_FILES)" clean_synth
	TMPDIR=/tmp $(ORFS) VERILOG_FILES="$(VERILOG_FILES)" synth 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	SYNTH_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v SYNTH_RENAMED=$@ yosys -c flow/scripts/synth_rename.tcl 2>&1 \
		| tee $(FLOW_DIR)/logs/1_synth_rename.log

# floorplan, scan replacement and power grid
$(FLOW_DIR)/stamps/floorplan.md5: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/pdn.tcl $(SDC_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.md5
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

# placement and setup repair
$(FLOW_DIR)/stamps/place.md5: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/share_ties.tcl flow/scripts/scan_stitch.tcl flow/scripts/image.py $(SDC_FILES))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place.md5
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log
	STAGE=3_place klayout -zz -r flow/scripts/image.py 2>&1 | tee $(FLOW_DIR)/logs/3_place_image.log

# stage report and density by region on the placed database
place-reports: $(FLOW_DIR)/3_place.odb
	CHEBBA_ODB=$< CHEBBA_STAGE_REPORT=$(FLOW_DIR)/reports/3_place_stages.rpt \
		$(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place_stages.log
	CHEBBA_ODB=$< CHEBBA_DENSITY_REPORT=$(FLOW_DIR)/reports/3_place_regions.rpt \
		$(OPENROAD) scripts/region_density.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place_regions.log

# tests that CI runs
.PHONY: test test-model test-function test-flow test-checks
test: test-model test-function test-flow test-checks
	@echo "make test: every check passed"

test-model:
	python3 model/chebba_model.py --self-test
	python3 model/gen_cases.py --check

test-function:
	signoff run signoff/chebba_pid.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)

test-flow: place
	signoff run signoff/chebba_pid.toml --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/early -j $(THREADS)
	CHEBBA_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan_check.log

test-checks: place
	bash tests/checks/run.sh
