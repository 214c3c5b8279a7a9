# Chebba-PID build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
# Release builds run every stage at 7 threads, because placement and routing
# give other cells at another thread count. THREADS sets the checks, the
# sign-off command and the tests.
BASE_THREADS := 7
# time bins per cycle; 12 is the design, 6 only for the trial synthesis
LANES ?= 12

FLOW_DIR := $(abspath $(BUILD))/flow
ORFS_HOME := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/chebba_pid/base
ORFS_REPORTS := $(ORFS_HOME)/reports/ihp-sg13g2/chebba_pid/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) NUM_CORES=$(BASE_THREADS) \
	VERILOG_TOP_PARAMS="LANES $(LANES)"
OPENROAD = openroad -exit -no_init -threads $(THREADS)
# The stage scripts set their thread count from THREADS in the environment.
FLOW_OPENROAD = THREADS=$(BASE_THREADS) openroad -exit -no_init -threads $(BASE_THREADS)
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
	$(FLOW_OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

# placement and setup repair
$(FLOW_DIR)/stamps/place.md5: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/place.tcl flow/scripts/share_ties.tcl flow/scripts/spares.tcl flow/scripts/gate_clone.tcl flow/scripts/clone.tcl flow/scripts/scan_stitch.tcl flow/scripts/image.py $(SDC_FILES))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place.md5
	$(FLOW_OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log
	STAGE=3_place klayout -zz -r flow/scripts/image.py 2>&1 | tee $(FLOW_DIR)/logs/3_place_image.log

# stage report and density by region on the placed database
place-reports: $(FLOW_DIR)/3_place.odb
	CHEBBA_ODB=$< CHEBBA_STAGE_REPORT=$(FLOW_DIR)/reports/3_place_stages.rpt \
		$(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place_stages.log
	CHEBBA_ODB=$< CHEBBA_DENSITY_REPORT=$(FLOW_DIR)/reports/3_place_regions.rpt \
		$(OPENROAD) scripts/region_density.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place_regions.log

.PHONY: cts route eco final gds fingerprint route-reports
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco2.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.fingerprint
gds: $(FLOW_DIR)/6_final.gds
fingerprint: $(FLOW_DIR)/6_final.fingerprint

# register cloning, clock tree, and setup and hold repair
$(FLOW_DIR)/stamps/cts.md5: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/cts.tcl flow/scripts/gated_trees.tcl flow/scripts/scan_restitch.tcl $(SDC_FILES))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts.md5
	$(FLOW_OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

# global route, repair, antennas and detailed route
$(FLOW_DIR)/stamps/route.md5: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/route.tcl $(SDC_FILES))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/stamps/route.md5
	$(FLOW_OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

# timing repair on the routed wires
$(FLOW_DIR)/stamps/eco.md5: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/eco.tcl $(SDC_FILES))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/stamps/eco.md5
	$(FLOW_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_eco.log

# second ECO round on the first round's wires
$(FLOW_DIR)/stamps/eco2.md5: $(FLOW_DIR)/5_eco.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/eco.tcl $(SDC_FILES))

$(FLOW_DIR)/5_eco2.odb: $(FLOW_DIR)/stamps/eco2.md5
	CHEBBA_ECO_IN=5_eco CHEBBA_ECO_OUT=5_eco2 $(FLOW_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_eco2.log

# fill, final checks, netlist, DEF and GDS
$(FLOW_DIR)/stamps/final.md5: $(FLOW_DIR)/5_eco2.odb FORCE
	$(call stamp,$< flow/scripts/load.tcl flow/scripts/rc.tcl flow/scripts/finish.tcl flow/scripts/image.py $(SDC_FILES))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/stamps/final.md5
	$(FLOW_OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log
	STAGE=6_final klayout -zz -r flow/scripts/image.py 2>&1 | tee $(FLOW_DIR)/logs/6_final_image.log

# placement fingerprint of the final database, and its cell list beside it
$(FLOW_DIR)/6_final.fingerprint: $(FLOW_DIR)/6_final.odb scripts/fingerprint.tcl
	CHEBBA_FINGERPRINT_MODE=write CHEBBA_ODB=$< CHEBBA_FINGERPRINT=$@ CHEBBA_FINGERPRINT_CELLS=$(FLOW_DIR)/6_final_cells.txt \
		$(OPENROAD) scripts/fingerprint.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_fingerprint.log

# base layers of a metal-only ECO against the release's fingerprint
# The ECO stage takes the stamp as a prerequisite, so it stops when its start
# database differs from the release.
BASE_FINGERPRINT ?= runs/release_1.2.fingerprint
BASE_CELLS ?=
ECO_START_ODB ?= $(FLOW_DIR)/6_final.odb
.PHONY: base-check
base-check: $(FLOW_DIR)/stamps/base_check.ok

$(FLOW_DIR)/stamps/base_check.ok: $(ECO_START_ODB) $(BASE_FINGERPRINT) scripts/fingerprint.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	CHEBBA_FINGERPRINT_MODE=compare CHEBBA_ODB=$(ECO_START_ODB) CHEBBA_FINGERPRINT=$(BASE_FINGERPRINT) \
		CHEBBA_FINGERPRINT_LIST=$(BASE_CELLS) CHEBBA_FINGERPRINT_CELLS=$(FLOW_DIR)/reports/base_check_cells.txt \
		$(OPENROAD) scripts/fingerprint.tcl 2>&1 | tee $(FLOW_DIR)/logs/base_check.log
	touch $@

# stage report on the routed database
route-reports: $(FLOW_DIR)/5_route.odb
	CHEBBA_ODB=$< CHEBBA_STAGE_REPORT=$(FLOW_DIR)/reports/5_route_stages.rpt \
		$(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route_stages.log

# tests that CI runs
.PHONY: test test-model test-function test-reset test-flow test-checks test-scan test-spares test-fingerprint
test: test-model test-function test-reset test-flow test-checks test-scan test-spares
	@echo "make test: every check passed"

test-model:
	python3 model/chebba_model.py --self-test
	python3 model/gen_cases.py --check

test-function:
	signoff run signoff/chebba_pid.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

test-reset:
	bash tests/reset/run.sh

test-flow: place
	signoff run signoff/chebba_pid.toml --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/early -j $(THREADS)
	CHEBBA_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan_check.log

test-scan: place
	bash tests/scan/run.sh

test-checks: place
	CHEBBA_CHECK_STAGES=place bash tests/checks/run.sh

test-spares: place
	CHEBBA_ODB=$(FLOW_DIR)/3_place.odb bash tests/spares/run.sh

# fingerprint tests on the final database
# CI builds only to placement, so test leaves this out. The cases also run on
# the placed database (CHEBBA_ODB=$(FLOW_DIR)/3_place.odb).
test-fingerprint: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< bash tests/fingerprint/run.sh

# hand-off views of the final database
# Every Liberty view is written in a session of its own, with one corner loaded.
HANDOFF_DIR := $(abspath $(BUILD))/handoff
HANDOFF_ODB := $(FLOW_DIR)/6_final.odb
HANDOFF_INPUTS := $(HANDOFF_ODB) scripts/handoff.tcl flow/handoff/corners.tcl
HANDOFF_VIEWS := chebba_pid.gds chebba_pid.lef chebba_pid.v \
	chebba_pid_slow.lib chebba_pid_fast.lib chebba_pid_slow.spef chebba_pid_fast.spef \
	chebba_pid_func.sdc chebba_pid_scan_shift.sdc
HANDOFF = CHEBBA_ODB=$(HANDOFF_ODB) CHEBBA_HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff.tcl

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

$(HANDOFF_DIR)/chebba_pid.gds: $(HANDOFF_INPUTS) $(FLOW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=gds $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/gds.log

$(HANDOFF_DIR)/chebba_pid.lef: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=lef $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/lef.log

$(HANDOFF_DIR)/chebba_pid.v: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=netlist $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/netlist.log

$(HANDOFF_DIR)/chebba_pid_%.lib: $(HANDOFF_INPUTS) $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=liberty CHEBBA_CORNER=$* $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/liberty_$*.log

$(HANDOFF_DIR)/chebba_pid_%.spef: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=spef CHEBBA_CORNER=$* $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/spef_$*.log

$(HANDOFF_DIR)/chebba_pid_%.sdc: $(HANDOFF_INPUTS) $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)/logs
	CHEBBA_HANDOFF_VIEW=sdc CHEBBA_MODE=$* $(HANDOFF) 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*.log

# clone table of the run: register clones from the place stage, clock-gate
# clones from the clock tree stage
.PHONY: clone-table
clone-table: $(FLOW_DIR)/6_final.odb
	{ echo "# Generated by make clone-table from $(notdir $(FLOW_DIR))/reports/3_clones.csv (flow/scripts/clone.tcl) and 3_gate_clones.csv (flow/scripts/gate_clone.tcl), one row for each clone"; \
	  echo "original,clone,loads,original_loads,reason,path,slack_ns"; \
	  grep -hv -e '^#' -e '^original,' $(FLOW_DIR)/reports/3_clones.csv $(FLOW_DIR)/reports/3_gate_clones.csv; } > runs/clones.csv

# spare cells by kind, their groups and reach, and a map of the groups
.PHONY: spare-report spare-map
spare-report: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< CHEBBA_SPARE_REPORT=$(FLOW_DIR)/reports/6_final_spares.rpt \
	  CHEBBA_SPARE_TABLE=$(FLOW_DIR)/reports/6_final_spares.csv \
		$(OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_spares.log

spare-map: spare-report
	STAGE=6_final klayout -zz -r scripts/spare_map.py 2>&1 | tee $(FLOW_DIR)/logs/6_final_spare_map.log

# own checks on the final database
.PHONY: xcheck fanout-report clock-report interface-report reset-report
xcheck: $(FLOW_DIR)/6_final.odb
	CHEBBA_XCHECK_WORK=$(FLOW_DIR)/xcheck scripts/xcheck_sim.sh $(FLOW_DIR)/6_final.v 2>&1 | tee $(FLOW_DIR)/logs/6_final_xcheck.log

fanout-report: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< CHEBBA_FANOUT_REPORT=$(FLOW_DIR)/reports/6_final_fanout.rpt \
		$(OPENROAD) scripts/register_fanout.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_fanout.log

# antenna diodes on each register's tree, by span (flow data, not a check)
.PHONY: diode-census
diode-census: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< CHEBBA_CENSUS_TABLE=$(FLOW_DIR)/reports/6_final_diodes.csv \
		CHEBBA_CENSUS_REPORT=$(FLOW_DIR)/reports/6_final_diodes.rpt \
		$(OPENROAD) scripts/diode_census.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_diodes.log

# power at typical of a stage's database with a sign-off run's workload
# activity (an estimate to compare builds by, not a check)
POWER_ODB ?= $(FLOW_DIR)/4_cts.odb
ACTIVITY ?= $(abspath $(BUILD))/signoff/chebba_pid/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	CHEBBA_ODB=$(POWER_ODB) CHEBBA_SPEF=$(POWER_SPEF) CHEBBA_ACTIVITY=$(ACTIVITY) \
		$(OPENROAD) scripts/power_estimate.tcl 2>&1 | tee $(FLOW_DIR)/logs/power_estimate.log

# DEF, netlist and GDS (without time stamps) against another build's flow folder
.PHONY: compare-builds
compare-builds: $(FLOW_DIR)/6_final.gds
	@test -n "$(OTHER)" || { echo "name the other build's flow folder in OTHER"; exit 2; }
	scripts/compare_builds.py $(FLOW_DIR) $(OTHER)

interface-report: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< CHEBBA_INTERFACE_REPORT=$(FLOW_DIR)/reports/6_final_interfaces.rpt \
		$(OPENROAD) scripts/interface_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_interfaces.log

# timing of the reset's assertion to the pins that outlive it, one corner in each session
reset-report: $(FLOW_DIR)/6_final.odb
	for corner in slow typ fast; do \
	  CHEBBA_ODB=$< CHEBBA_CORNER=$$corner CHEBBA_RESET_REPORT=$(FLOW_DIR)/reports/6_final_reset_$$corner.rpt \
	    $(OPENROAD) scripts/reset_assertion.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_reset_$$corner.log || exit 1; \
	done

clock-report: $(FLOW_DIR)/6_final.odb
	CHEBBA_ODB=$< CHEBBA_CLOCK_REPORT=$(FLOW_DIR)/reports/6_final_clock.rpt CHEBBA_THREADS=$(THREADS) \
		$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final_clock.log

# full sign-off: the sign-off command and the project's own scripts on the
# final database; every step runs, and the summary lists each verdict
SIGNOFF_SUMMARY := $(FLOW_DIR)/reports/signoff_summary.txt
.PHONY: signoff
signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.fingerprint
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@: > $(SIGNOFF_SUMMARY)
	@status=0; \
	step() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(FLOW_DIR)/logs/signoff_$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  if [ $$name = signoff ]; then \
	    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(FLOW_DIR)/logs/signoff_$$name.log | tail -n 1 | cut -d' ' -f2); \
	    if [ "$$verdict" != PASS ]; then verdict=$${verdict:-FAIL}; status=1; fi; \
	  fi; \
	  tail -n 3 $(FLOW_DIR)/logs/signoff_$$name.log; echo "$$verdict  $$name" | tee -a $(SIGNOFF_SUMMARY); }; \
	step signoff signoff run signoff/chebba_pid.toml -D flow=$(FLOW_DIR) --out $(BUILD)/signoff/chebba_pid -j $(THREADS); \
	step current_density env CHEBBA_IR_DIR=$(BUILD)/signoff/chebba_pid/ir CHEBBA_ODB=$(FLOW_DIR)/6_final.odb \
	  CHEBBA_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  CHEBBA_CD_REPORT=$(FLOW_DIR)/reports/6_final_current_density.rpt $(OPENROAD) -python scripts/current_density.py; \
	step current_density_tests bash tests/current_density/run.sh $(BUILD)/signoff/chebba_pid/ir $(FLOW_DIR)/6_final.odb; \
	step fingerprint_tests env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb bash tests/fingerprint/run.sh; \
	step spare_report env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_SPARE_REPORT=$(FLOW_DIR)/reports/6_final_spares.rpt \
	  CHEBBA_SPARE_TABLE=$(FLOW_DIR)/reports/6_final_spares.csv $(OPENROAD) scripts/spare_report.tcl; \
	step spare_tests env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb bash tests/spares/run.sh; \
	step handoff make --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) handoff; \
	step stage_report env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_STAGE_REPORT=$(FLOW_DIR)/reports/6_final_stages.rpt \
	  $(OPENROAD) scripts/stage_report.tcl; \
	step interface_report env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_INTERFACE_REPORT=$(FLOW_DIR)/reports/6_final_interfaces.rpt \
	  $(OPENROAD) scripts/interface_report.tcl; \
	for corner in slow typ fast; do \
	  step reset_assertion_$$corner env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_CORNER=$$corner \
	    CHEBBA_RESET_REPORT=$(FLOW_DIR)/reports/6_final_reset_$$corner.rpt $(OPENROAD) scripts/reset_assertion.tcl; \
	done; \
	step reset_proofs env CHEBBA_RESET_PROOFS_WORK=$(FLOW_DIR)/reset_proofs scripts/reset_proofs.sh; \
	step scan_shift scripts/scan_shift_sim.sh $(FLOW_DIR)/6_final.v; \
	step xcheck env CHEBBA_XCHECK_WORK=$(FLOW_DIR)/xcheck scripts/xcheck_sim.sh $(FLOW_DIR)/6_final.v; \
	step register_fanout env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_FANOUT_REPORT=$(FLOW_DIR)/reports/6_final_fanout.rpt \
	  $(OPENROAD) scripts/register_fanout.tcl; \
	step clock_report env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_CLOCK_REPORT=$(FLOW_DIR)/reports/6_final_clock.rpt \
	  CHEBBA_THREADS=$(THREADS) $(OPENROAD) scripts/clock_report.tcl; \
	step floorplan_check env CHEBBA_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) scripts/floorplan_check.tcl; \
	step region_density env CHEBBA_ODB=$(FLOW_DIR)/6_final.odb CHEBBA_DENSITY_REPORT=$(FLOW_DIR)/reports/6_final_regions.rpt \
	  $(OPENROAD) scripts/region_density.tcl; \
	step check_tests env CHEBBA_CHECK_STAGES=all CHEBBA_ODB=$(FLOW_DIR)/3_place.odb CHEBBA_CTS_ODB=$(FLOW_DIR)/4_cts.odb \
	  CHEBBA_ROUTED_ODB=$(FLOW_DIR)/6_final.odb bash tests/checks/run.sh; \
	echo "summary in $(SIGNOFF_SUMMARY)"; cat $(SIGNOFF_SUMMARY); exit $$status
