# cerredo-cfr build
#
# Every stage keeps a stamp that holds the hashes of its inputs. A stamp is
# rewritten only when those hashes change, so a stage runs again when the
# content of its inputs changes, not their dates.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := cerredo_cfr
BUILD := build
SYN_DIR := $(BUILD)/syn
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps
SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8

include tools/flow.mk

.PHONY: all help
all: place

help:
	@echo "synth floorplan place cts grt   flow stages, each into $(BUILD)/"
	@echo "picture                         the placed design as a picture"
	@echo "picture-routed picture-clock    the routed layout, and one band channel's clock nets"
	@echo "picture-spares                  the spare groups and revision tie cells over the routed layout"
	@echo "floorplan-check                 placed design against the floorplan and scan targets, and its spare cells"
	@echo "floorplan-check-broken          the spare check on a damaged copy of the clock tree stage"
	@echo "spare-check                     spare groups and revision ties of the routed layout"
	@echo "test                            model, vectors, unit benches, four-state run, RTL sign-off"
	@echo "signoff-rtl signoff-early       sign-off of the RTL, and of the constraints before routing"
	@echo "ci                              the checks of continuous integration"
	@echo "route clock-eco port-hold final detailed routing and fill, the clock ECO, the sequencer hold chains,"
	@echo "                                final database and GDS"
	@echo "route-check equiv scan-flush    the routed layout's DRC and slack, equivalence, scan shift"
	@echo "clock-targets area-targets      insertion delay, skew and schedule; hold buffers, SLVT, outline"
	@echo "hold-report                     hold buffers by where their chains end, at one stage (HOLD_DEF)"
	@echo "views                           hand-off views: LEF, Liberty per corner, SDC per mode, netlist, SPEF, GDS, DEF, database, skew schedule"
	@echo "views-check views-check-broken  the views against the pin plan and the routed block's timing, and a damaged copy"
	@echo "signoff                         the whole sign-off of the routed layout and the project's own checks"

FORCE:

# Rewrites the stamp $@ only if the hashes of its other prerequisites changed
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/$(DESIGN)_func.sdc
DERATES_SDC := constraints/$(DESIGN)_derates.sdc
SDC_FILES := $(FUNC_SDC) constraints/$(DESIGN)_common.sdc $(DERATES_SDC)
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SKEW_SCHEDULE := constraints/skew_schedule.tsv
NETLIST := $(SYN_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(NETLIST)

$(STAMP_DIR)/synth.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/flow.mk FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(update_stamp)

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYN_DIR)
	$(SYNTH) $(SYN_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYN_DIR)/synth.log

# ---------------------------------------------------------------------------
# Floorplan: macros, pins, scan swap, taps and power grid

RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
REPORTS := $(FLOW_DIR)/reports/asap7/$(DESIGN)/base

FLOORPLAN_HOOKS := flow/config.mk flow/dont_use.tcl flow/macro_place.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def

.PHONY: floorplan
floorplan: $(FLOORPLAN_DEF) $(FLOW_DIR)/power_sources.toml

$(STAMP_DIR)/floorplan.sha: $(NETLIST) $(SDC_FILES) $(FLOW_SDC) $(FLOORPLAN_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

# The constraints source their shared file by their own path, so the flow gets
# a one-line file that sources them where they stand.
$(FLOORPLAN_DEF): $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR) flow/write_def.tcl

# Static IR drop with the macro powers and a trial placement of the logic, as
# sign-off counts it, and the feed points at this die's bumps. It runs in
# OpenROAD, whose solver sign-off uses.
$(FLOW_DIR)/power_sources.toml: $(FLOORPLAN_DEF) flow/ir_estimate.tcl
	DEF=$(FLOORPLAN_DEF) SDC=$(FUNC_SDC) OUT_DIR=$(FLOW_DIR) \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit flow/ir_estimate.tcl 2>&1 | tee $(FLOW_DIR)/ir_floorplan.log

# Sign-off must read the feed points of this die
.PHONY: power-sources-check
power-sources-check: $(FLOW_DIR)/power_sources.toml
	cmp $(FLOW_DIR)/power_sources.toml signoff/power_sources.toml

# ---------------------------------------------------------------------------
# Placement: global placement, repair, detailed placement

PLACE_HOOKS := flow/config.mk flow/place_repair.tcl flow/spares.tcl
PLACE_DEF := $(RESULTS)/3_place.def

.PHONY: place
place: $(PLACE_DEF)

$(STAMP_DIR)/place.sha: $(FLOORPLAN_DEF) $(PLACE_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

$(PLACE_DEF): $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Clock tree: the tree, port budgets read again from it, scan stitch, setup and hold repair

CTS_HOOKS := flow/config.mk flow/cts_post.tcl flow/scan_stitch.tcl flow/clock_schedule.tcl flow/schedule_procs.tcl $(SKEW_SCHEDULE) \
  flow/hold_buffers.tcl
CTS_DEF := $(RESULTS)/4_cts.def

.PHONY: cts
cts: $(CTS_DEF)

$(STAMP_DIR)/cts.sha: $(PLACE_DEF) $(SDC_FILES) $(FLOW_SDC) $(CTS_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

$(CTS_DEF): $(STAMP_DIR)/cts.sha
	$(ORFS) do-cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Global routing, with repair on its parasitics

GRT_HOOKS := flow/config.mk flow/grt_pre.tcl flow/grt_schedule.tcl flow/schedule_procs.tcl $(SKEW_SCHEDULE) $(DERATES_SDC) \
  flow/hold_buffers.tcl
GRT_DEF := $(RESULTS)/5_1_grt.def

.PHONY: grt
grt: $(GRT_DEF)

$(STAMP_DIR)/grt.sha: $(CTS_DEF) $(GRT_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

$(GRT_DEF): $(STAMP_DIR)/grt.sha
	$(ORFS) do-grt
	ODB=$(RESULTS)/5_1_grt.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Detailed routing, antenna repair and filler cells

ROUTE_HOOKS := flow/config.mk
ROUTE_DEF := $(RESULTS)/5_route.def

.PHONY: route
route: $(ROUTE_DEF)

$(STAMP_DIR)/route.sha: $(GRT_DEF) $(ROUTE_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

# The flow's do-route would run global routing again, so its steps are named
$(ROUTE_DEF): $(STAMP_DIR)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Clock ECO: the skew schedule trimmed on the extracted routed layout

ECO_HOOKS := flow/config.mk flow/clock_eco.tcl flow/schedule_procs.tcl $(SKEW_SCHEDULE) $(DERATES_SDC) \
  flow/hold_buffers.tcl flow/eco_route.tcl
ECO_DEF := $(RESULTS)/5_4_clock_eco.def

.PHONY: clock-eco
clock-eco: $(ECO_DEF)

$(STAMP_DIR)/clock_eco.sha: $(ROUTE_DEF) $(ECO_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

# The stage times the macro clock pins at the typical corner too
$(ECO_DEF): $(STAMP_DIR)/clock_eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	  CORNERS="slow fast typical"
	ODB=$(RESULTS)/5_4_clock_eco.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Hold chains of the sequencer inputs trimmed on the extracted routed layout

PORT_HOLD_HOOKS := flow/config.mk flow/port_hold.tcl flow/eco_route.tcl flow/hold_buffers.tcl $(DERATES_SDC)
PORT_HOLD_DEF := $(RESULTS)/6_1_fill.def

.PHONY: port-hold
port-hold: $(PORT_HOLD_DEF)

$(STAMP_DIR)/port_hold.sha: $(ECO_DEF) $(PORT_HOLD_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

$(PORT_HOLD_DEF): $(STAMP_DIR)/port_hold.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_hold.tcl RUN_LOG_NAME_STEM=5_5_port_hold
	ODB=$(RESULTS)/6_1_fill.odb DEF=$@ $(PNR) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Final database, its DEF, extraction and report, and the merged GDS

FINAL_HOOKS := flow/config.mk flow/final_report_pre.tcl $(DERATES_SDC)
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds

.PHONY: final
final: $(FINAL_DEF) $(FINAL_GDS)

$(STAMP_DIR)/final.sha: $(PORT_HOLD_DEF) $(FINAL_HOOKS) tools/flow.mk FORCE
	$(update_stamp)

# The sequencer hold step writes the database that the final report starts from.
# Sign-off reads the layout from these copies.
$(FINAL_GDS): $(STAMP_DIR)/final.sha
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $@

$(FINAL_DEF): $(FINAL_GDS)

# ---------------------------------------------------------------------------
# Pictures

PICTURE := $(FLOW_DIR)/$(DESIGN)_place.png

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF) flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# The routed layout, and one band's channel with its clock nets picked out.
# ROUTED_DEF can name the DEF of an earlier run instead.
ROUTED_DEF := $(FINAL_DEF)
ROUTED_PICTURE := $(FLOW_DIR)/$(DESIGN)_routed.png
CLOCK_PICTURE := $(FLOW_DIR)/$(DESIGN)_clock.png
CLOCK_BAND := 2

.PHONY: picture-routed picture-clock
picture-routed: $(ROUTED_PICTURE)
picture-clock: $(CLOCK_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DEF) flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --width 1200 --colors 40

# The spare groups and the revision tie cells over the routed layout
SPARE_PICTURE := $(FLOW_DIR)/$(DESIGN)_spares.png

.PHONY: picture-spares
picture-spares: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(ROUTED_DEF) flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --spares --width 1200 --colors 40

$(CLOCK_PICTURE): $(ROUTED_DEF) flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --clock-band $(CLOCK_BAND) --width 480 --colors 32

# ---------------------------------------------------------------------------
# Checks

# The chains are stitched on the clock tree, so the check reads that stage.
# The spare check reads the database, since DEF does not carry dont_touch.
SPARE_DIR := $(BUILD)/spare-check
SPARE_CHECK = $(PNR) checks/spare_check.tcl

.PHONY: floorplan-check floorplan-check-broken spare-check
floorplan-check: $(CTS_DEF)
	status=0; \
	CHECK_DEF=$(CTS_DEF) CHECK_CONFIG=flow/config.mk \
	  openroad -no_splash -exit -threads 4 checks/floorplan_check.tcl || status=1; \
	CHECK_ODB=$(RESULTS)/4_cts.odb $(SPARE_CHECK) || status=1; \
	exit $$status

# The spare check on a copy with one spare cell unfixed and free to touch, one
# spare input moved onto a net of the logic, and revision bit 3 driven by its
# high cell, which must fail on all three
floorplan-check-broken: $(CTS_DEF)
	@mkdir -p $(SPARE_DIR)
	cp $(RESULTS)/4_cts.odb $(SPARE_DIR)/broken.odb
	DAMAGE_ODB=$(SPARE_DIR)/broken.odb $(PNR) checks/spare_damage.tcl
	CHECK_ODB=$(SPARE_DIR)/broken.odb $(SPARE_CHECK) > $(SPARE_DIR)/broken.log 2>&1 || true
	grep -E "^FAIL  ties: .*spare_2_3/A on " $(SPARE_DIR)/broken.log
	grep -E "^FAIL  fixed and dont_touch: .*spare_1_3 PLACED not dont_touch" $(SPARE_DIR)/broken.log
	grep -E '^FAIL  revision ties: .*reading 0x0c \(0x04\).*rev_bit\\\[3\\\]\.u_tie_high output not open' $(SPARE_DIR)/broken.log
	grep -E "^spare check: [0-9]+ failed$$" $(SPARE_DIR)/broken.log

# Spare groups and revision ties of the routed layout
spare-check: $(FINAL_GDS)
	CHECK_ODB=$(RESULTS)/6_final.odb $(SPARE_CHECK)

# Targets that sign-off does not measure, on the routed layout
.PHONY: clock-targets area-targets
clock-targets: $(FINAL_GDS) $(SKEW_SCHEDULE) checks/clock_targets.tcl
	@mkdir -p $(BUILD)/targets
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_SPEF=$(RESULTS)/6_final.spef \
	  CHECK_SCHEDULE_TABLE=$(BUILD)/targets/skew_schedule.rst \
	  openroad -no_splash -exit -threads 4 checks/clock_targets.tcl 2>&1 | tee $(BUILD)/targets/clock_targets.log

area-targets: $(FINAL_GDS) checks/area_targets.tcl
	@mkdir -p $(BUILD)/targets
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  openroad -no_splash -exit -threads 4 checks/area_targets.tcl 2>&1 | tee $(BUILD)/targets/area_targets.log

# Hold buffers by where their chains end, with cells, wire length and
# overflow, for the layout of one stage (HOLD_DEF, its logs in HOLD_LOGS)
LOGS := $(FLOW_DIR)/logs/asap7/$(DESIGN)/base
HOLD_DEF ?= $(RESULTS)/6_final.def
HOLD_LOGS ?= $(LOGS)
HOLD_REPORT ?= $(BUILD)/targets/hold_report.log

.PHONY: hold-report
hold-report: checks/hold_report.tcl
	@mkdir -p $(dir $(HOLD_REPORT))
	CHECK_DEF=$(HOLD_DEF) CHECK_LOGS=$(HOLD_LOGS) \
	  openroad -no_splash -exit -threads 4 checks/hold_report.tcl 2>&1 | tee $(HOLD_REPORT)

# ---------------------------------------------------------------------------
# Hand-off views: abstract, timing models, constraints, netlist, parasitics,
# layout, database and skew schedule

VIEWS_DIR := $(BUILD)/views
VIEWS_SCRATCH = $(VIEWS_DIR)-scratch
VIEWS_CHECK_DIR = $(VIEWS_DIR)-check
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _slow.lib _fast.lib _func.sdc _shift.sdc .v .spef .gds .def .odb) \
  $(VIEWS_DIR)/skew_schedule.rst
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_SCRATCH) \
  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef
corner_libs = $$($(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: views views-check views-check-broken
views: $(VIEWS)

# One session a corner and mode, so that no corner's figures leak into another's
# model. The skew schedule table is written whether or not the clock targets are
# met, because a miss is for clock-targets to report. A run that stopped early
# leaves no verdict line and fails here.
$(VIEWS) &: $(FINAL_GDS) flow/write_views.tcl $(SDC_FILES) $(SHIFT_SDC) $(SKEW_SCHEDULE) checks/clock_targets.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_SCRATCH)
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_MODE=func VIEWS="liberty lef sdc" VIEWS_SDC=$(FUNC_SDC) \
	  VIEWS_LIBS="$(call corner_libs,SLOW)" $(PNR) flow/write_views.tcl
	$(VIEWS_ENV) VIEWS_CORNER=fast VIEWS_MODE=func VIEWS=liberty VIEWS_SDC=$(FUNC_SDC) \
	  VIEWS_LIBS="$(call corner_libs,FAST)" $(PNR) flow/write_views.tcl
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_MODE=shift VIEWS=sdc VIEWS_SDC=$(SHIFT_SDC) \
	  VIEWS_LIBS="$(call corner_libs,SLOW)" $(PNR) flow/write_views.tcl
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.def $(VIEWS_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.odb $(VIEWS_DIR)/$(DESIGN).odb
	rm -f $(VIEWS_DIR)/skew_schedule.rst
	status=0; CHECK_DEF=$(RESULTS)/6_final.def CHECK_SPEF=$(RESULTS)/6_final.spef \
	  CHECK_SCHEDULE_TABLE=$(VIEWS_DIR)/skew_schedule.rst \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) checks/clock_targets.tcl \
	  > $(VIEWS_SCRATCH)/clock_targets.log 2>&1 || status=$$?; \
	  tail -n 1 $(VIEWS_SCRATCH)/clock_targets.log; \
	  test $$status -le 1 && test -s $(VIEWS_DIR)/skew_schedule.rst && \
	  tail -n 1 $(VIEWS_SCRATCH)/clock_targets.log | grep -Eq '^clock targets: (all passed|[0-9]+ failed)$$'

# The views as they stand in $(VIEWS_DIR), against the pin plan, the
# constraints and the routed block's own timing at both corners
VIEWS_CHECK = $(PYTHON) checks/views_check.py --slow-libs "$(call corner_libs,SLOW)" \
  --fast-libs "$(call corner_libs,FAST)" --router "$(PNR)" --threads $(FLOW_THREADS) --work $(VIEWS_CHECK_DIR)

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) $(VIEWS_DIR) 2>&1 | tee $(VIEWS_CHECK_DIR)/views_check.log

# The same on a copy with one sequencer pin moved to the east edge and one
# setup value 20 ps larger, which must fail on both
views-check-broken:
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -rf $(VIEWS_CHECK_DIR)/broken
	$(PYTHON) checks/views_check.py $(VIEWS_DIR) --damage $(VIEWS_CHECK_DIR)/broken
	$(VIEWS_CHECK) $(VIEWS_CHECK_DIR)/broken > $(VIEWS_CHECK_DIR)/broken.log 2>&1 || true
	grep -E "^FAIL  lef: seq_\S+ lies on east" $(VIEWS_CHECK_DIR)/broken.log
	grep -E "^FAIL  slow, clock slew 0 ps, seq setup: seq_\S+ model" $(VIEWS_CHECK_DIR)/broken.log
	grep -E "^views check: [0-9]+ failed$$" $(VIEWS_CHECK_DIR)/broken.log

# Router DRC, antennas, the flow's slack and design rules, against the pending list
.PHONY: route-check
route-check: $(FINAL_GDS)
	$(PYTHON) checks/judge_route.py

# The windows that sign-off's drc covered in several draws (one run of
# `signoff run ... --only drc --seed N --out build/signoff-drc-N` a draw),
# with the markers of each draw by rule
DRC_RUNS ?= $(BUILD)/signoff $(wildcard $(BUILD)/signoff-drc-*)

.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) checks/drc_windows.py $(DRC_RUNS) --columns 34 --rows 21

# Equivalence of the routed netlist with the RTL, scan held off, and the same
# on a copy with one gate changed, which must be found
.PHONY: equiv equiv-broken
equiv: $(FINAL_GDS) $(NETLIST)
	tools/equiv.sh $(RESULTS)/6_final.v $(SYN_DIR)/stages

equiv-broken: $(FINAL_GDS) $(NETLIST)
	status=0; tools/equiv.sh --swap-gate $(RESULTS)/6_final.v $(SYN_DIR)/stages || status=$$?; \
	  test $$status -eq 1

# Scan shift through every chain of the routed netlist, and the same on a
# copy with one element of chain 17 skipped, which must fail
.PHONY: scan-flush scan-flush-broken
scan-flush: $(FINAL_GDS)
	$(PYTHON) checks/scan_flush.py $(RESULTS)/6_final.v --report $(REPORTS)/scan_chains.txt

scan-flush-broken: $(FINAL_GDS)
	@mkdir -p $(BUILD)/scan
	$(PYTHON) checks/scan_flush.py $(RESULTS)/6_final.v --report $(REPORTS)/scan_chains.txt --break 17 \
	  > $(BUILD)/scan/broken.log 2>&1 || true
	grep -E "^chain +17 FAIL" $(BUILD)/scan/broken.log
	grep "SCAN FLUSH FAIL: 49 of 50 chains pass" $(BUILD)/scan/broken.log

# Reference model, vectors and RTL tests

PYTHON ?= python3
SIM_FILES := $(BUILD)/sim/rtl.f
SIM_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tests/models/tie_cells.sv tb/models/fakeram_256x64.sv rtl/fakeregfile_64x64.sv

.PHONY: model-test cases cases-check unit-engine unit-top xcheck test
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed vectors and tables must be what the model writes now
cases-check: cases
	git diff --exit-code --stat -- tests/cases rtl/cfr_coef_pkg.sv doc/coefficients.rst

unit-engine:
	tests/unit/engine/run.sh

unit-top:
	$(PYTHON) tests/unit/top/run.py sim

$(SIM_FILES): design.json FORCE
	@mkdir -p $(@D)
	@for f in $(SIM_MODELS) $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  do echo "$(CURDIR)/$$f"; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# No control output is unknown once the resets are out, in four-state simulation
xcheck: $(SIM_FILES)
	@echo "$(CURDIR)/tb/xcheck_tb.sv" | cat $(SIM_FILES) - > $(BUILD)/sim/xcheck.f
	tools/simulate.sh $(BUILD)/sim/xcheck.f cerredo_cfr_xcheck_tb 1

test: model-test cases-check unit-engine unit-top xcheck signoff-rtl

# The release's testbench: the locked testbench with the release's patch, in
# a copy. It is replaced only when its content changes.
BENCH_DIR := $(BUILD)/bench
BENCH_PATCH := tb/cerredo_cfr_tb.patch
BENCH_TB := $(BENCH_DIR)/cerredo_cfr_tb.sv

.PHONY: bench-src
bench-src: $(BENCH_TB)

$(BENCH_TB): tb/cerredo_cfr_tb.sv $(BENCH_PATCH) FORCE
	@rm -rf $(BENCH_DIR)/new
	@mkdir -p $(BENCH_DIR)/new/tb
	@cp tb/cerredo_cfr_tb.sv $(BENCH_DIR)/new/tb/
	patch -p1 -s -d $(BENCH_DIR)/new < $(BENCH_PATCH)
	@if cmp -s $(BENCH_DIR)/new/tb/cerredo_cfr_tb.sv $@; then rm -rf $(BENCH_DIR)/new; \
	  else mv $(BENCH_DIR)/new/tb/cerredo_cfr_tb.sv $@; rm -rf $(BENCH_DIR)/new; echo "$(@F): patched anew"; fi

# ---------------------------------------------------------------------------
# Sign-off

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# --record renews runs/signoff.csv from the whole run
SIGNOFF_ARGS ?=

# RTL checks: the lock, design.json and every bench run
.PHONY: signoff-rtl signoff-early signoff
signoff-rtl: design.json $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff-rtl

# Constraints and taps: on the flow's clock tree stage, since the scan chains
# are stitched there and shift mode needs them
signoff-early: $(CTS_DEF) design.json $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) --early $(CTS_DEF) --out $(BUILD)/signoff-early

# The whole sign-off of the routed layout, then the project's own checks: the
# targets that it does not measure, router DRC and the flow's slack, the feed
# points, scan shift, equivalence, the four-state run, the spare cells, and the
# hand-off views with their check. Every part runs, and any failure fails.
signoff: $(FINAL_GDS) $(NETLIST) $(BENCH_TB)
	@echo "layout judged: $$(sha256sum $(FINAL_DEF))"
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) clock-targets || status=1; \
	$(MAKE) area-targets || status=1; \
	$(MAKE) route-check || status=1; \
	$(MAKE) power-sources-check || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-broken || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration

.PHONY: ci
ci:
	checks/ci.sh

# ---------------------------------------------------------------------------
# Clean

.PHONY: clean-flow clean
clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports \
	  $(STAMP_DIR)/floorplan.sha $(STAMP_DIR)/place.sha $(STAMP_DIR)/cts.sha $(STAMP_DIR)/grt.sha \
	  $(STAMP_DIR)/route.sha $(STAMP_DIR)/clock_eco.sha $(STAMP_DIR)/port_hold.sha \
	  $(STAMP_DIR)/final.sha
clean:
	rm -rf $(SYN_DIR) $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports $(STAMP_DIR)
