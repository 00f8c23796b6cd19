SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Sources keep the date of their last content change, so a fresh checkout of unchanged files redoes no stage.
$(shell python3 flow/content_dates.py build/content_dates.json rtl constraints flow designs signoff tests/cases >&2)

OPENROAD := openroad -threads 8 -no_init -no_splash -exit
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEF := $(PLATFORM_DIR)/lef

.PHONY: all ci olr_tile olr_tile-synth olr_tile-floorplan olr_tile-pdn olr_tile-pins olr_tile-place \
	olr_tile-cts olr_tile-route olr_tile-final olr_tile-views olr_tile-clock olr_tile-picture olr_tile-signoff \
	olr_tile-bench olr_tile-early olr_tile-clean

all: olr_tile

# OLR_TILE
TILE_BUILD := build/olr_tile
TILE_FLOW := flow/olr_tile
TILE_RTL := rtl/olr_pkg.sv rtl/olr_clock_gate.sv $(wildcard rtl/olr_pair*.sv) rtl/olr_tile_config.sv rtl/olr_tile.sv
TILE_SDC := constraints/olr_tile.sdc constraints/olr_tile.func.sdc constraints/olr_tile.shift.sdc

olr_tile: olr_tile-picture olr_tile-final olr_tile-views
olr_tile-synth: $(TILE_BUILD)/1_synth.v
olr_tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
olr_tile-pdn: $(TILE_BUILD)/3_pdn.odb
olr_tile-pins: $(TILE_BUILD)/3_pins.odb
olr_tile-place: $(TILE_BUILD)/4_place.odb
olr_tile-cts: $(TILE_BUILD)/5_cts.odb
olr_tile-route: $(TILE_BUILD)/6_route.odb
olr_tile-final: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.png
olr_tile-signoff: $(TILE_BUILD)/6_final.gds
	signoff run signoff/olr_tile.toml --out build/signoff_tile
olr_tile-picture: $(TILE_BUILD)/4_place.png

# ABC maps for 700 ps, a little under the 735 ps that each stage leaves to logic and wire at the slow corner,
# so that placed wires fit.
$(TILE_BUILD)/1_synth.v: $(TILE_RTL) flow/synth.tcl flow/platform.tcl
	mkdir -p $(TILE_BUILD) /tmp/olr_tile_yosys
	TMPDIR=/tmp/olr_tile_yosys TOP=olr_tile OUT_DIR=$(TILE_BUILD) RTL="$(TILE_RTL)" \
	ABC_DELAY=700 SCAN_ENABLE=scan_en_in \
	yosys -c flow/synth.tcl > $(TILE_BUILD)/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth.log; exit 1)
	cat $(TILE_BUILD)/reports/synth_summary.txt

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_FLOW)/floorplan.tcl flow/platform.tcl $(TILE_SDC)
	$(OPENROAD) $(TILE_FLOW)/floorplan.tcl > $(TILE_BUILD)/floorplan.log 2>&1 \
	|| (tail -20 $(TILE_BUILD)/floorplan.log; exit 1)
	grep -E "^Outline|^Design area" $(TILE_BUILD)/floorplan.log

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_FLOW)/pdn.tcl flow/platform.tcl
	$(OPENROAD) $(TILE_FLOW)/pdn.tcl > $(TILE_BUILD)/pdn.log 2>&1 || (tail -20 $(TILE_BUILD)/pdn.log; exit 1)

$(TILE_BUILD)/3_pins.odb: $(TILE_BUILD)/3_pdn.odb $(TILE_FLOW)/pins.tcl flow/platform.tcl
	$(OPENROAD) $(TILE_FLOW)/pins.tcl > $(TILE_BUILD)/pins.log 2>&1 || (tail -20 $(TILE_BUILD)/pins.log; exit 1)

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/3_pins.odb $(TILE_FLOW)/place.tcl flow/platform.tcl $(TILE_SDC)
	$(OPENROAD) $(TILE_FLOW)/place.tcl > $(TILE_BUILD)/place.log 2>&1 || (tail -20 $(TILE_BUILD)/place.log; exit 1)
	cat $(TILE_BUILD)/reports/place_summary.txt

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/cts.tcl flow/platform.tcl $(TILE_SDC)
	$(OPENROAD) $(TILE_FLOW)/cts.tcl > $(TILE_BUILD)/cts.log 2>&1 || (tail -20 $(TILE_BUILD)/cts.log; exit 1)
	cat $(TILE_BUILD)/reports/cts_summary.txt

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/5_cts.odb $(TILE_FLOW)/route.tcl flow/route_tail.tcl flow/platform.tcl
	$(OPENROAD) $(TILE_FLOW)/route.tcl > $(TILE_BUILD)/route.log 2>&1 || (tail -20 $(TILE_BUILD)/route.log; exit 1)
	cat $(TILE_BUILD)/reports/route_summary.txt
	grep -E "^Total wire length =" $(TILE_BUILD)/route.log | tail -1

# The DEF, netlist, SDC and one SPEF a corner come from the same session as the final database.
TILE_FINAL := $(addprefix $(TILE_BUILD)/6_final,.odb .def .v .sdc _ss.spef _tt.spef _ff.spef)
$(TILE_FINAL) &: $(TILE_BUILD)/6_route.odb $(TILE_FLOW)/finish.tcl flow/platform.tcl $(TILE_SDC)
	$(OPENROAD) $(TILE_FLOW)/finish.tcl > $(TILE_BUILD)/finish.log 2>&1 || (tail -20 $(TILE_BUILD)/finish.log; exit 1)
	cat $(TILE_BUILD)/reports/final_summary.txt

TILE_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(TILE_FLOW)/stream.py
	$(PYTHON_EXE) $(TILE_FLOW)/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ olr_tile \
	$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) $(TILE_CELL_GDS) > $(TILE_BUILD)/stream.log 2>&1 \
	|| (tail -20 $(TILE_BUILD)/stream.log; exit 1)
	grep -E "shapes|Streamed" $(TILE_BUILD)/stream.log

$(TILE_BUILD)/6_final.png: $(TILE_BUILD)/6_final.def $(TILE_FLOW)/picture.py
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $< $@ $(TILE_CELL_LEFS)

$(TILE_BUILD)/4_place.png: $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/picture.py
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)/4_place.def $@ $(TILE_CELL_LEFS)

# HAND-OFF VIEWS
# One openroad session for each Liberty corner, so that each view keeps its own corner's clock-to-output. The
# abstract comes from the slow corner's session, and the netlist, SPEF and SDC are the final ones. A trial set
# goes elsewhere with TILE_VIEW_DIR, and NO_DERATE=1 writes the check arcs without the tile's OCV.
TILE_VIEW_DIR ?= $(TILE_BUILD)/views
TILE_VIEW_LIBS := $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/olr_tile_$(corner).lib)
TILE_VIEW_FILES := $(TILE_VIEW_LIBS) $(TILE_VIEW_DIR)/olr_tile.lef $(TILE_VIEW_DIR)/olr_tile.v \
	$(TILE_VIEW_DIR)/olr_tile.sdc $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/olr_tile_$(corner).spef)

olr_tile-views: $(TILE_VIEW_FILES)

$(TILE_VIEW_LIBS): $(TILE_VIEW_DIR)/olr_tile_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/views.tcl \
		constraints/olr_tile.sdc constraints/olr_tile.views.sdc
	mkdir -p $(TILE_VIEW_DIR)
	CORNER=$$(echo $* | tr a-z A-Z) VIEWS_DIR=$(TILE_VIEW_DIR) $(OPENROAD) $(TILE_FLOW)/views.tcl \
		> $(TILE_VIEW_DIR)/views_$*.log 2>&1 \
	|| (tail -20 $(TILE_VIEW_DIR)/views_$*.log; exit 1)

$(TILE_VIEW_DIR)/olr_tile.lef: $(TILE_VIEW_DIR)/olr_tile_ss.lib

$(TILE_VIEW_DIR)/olr_tile.v: $(TILE_BUILD)/6_final.v
	cp $< $@

$(TILE_VIEW_DIR)/olr_tile.sdc: $(TILE_BUILD)/6_final.sdc
	cp $< $@

$(TILE_VIEW_DIR)/olr_tile_%.spef: $(TILE_BUILD)/6_final_%.spef
	cp $< $@

# CLOCK REPORT
# One session a corner, on the final database with its extracted parasitics, or on another database (the tree
# database, say) with estimated ones. A limit can be tightened on the command line, for example MAX_SKEW_PS=60.
TILE_CLOCK_DB ?= $(TILE_BUILD)/6_final.odb
CLOCK_LIMITS := MAX_INSERTION_PS MAX_SKEW_PS MAX_PORT_OFFSET_PS MIN_E0_LEAD_PS MAX_E0_LEAD_PS

olr_tile-clock: $(TILE_CLOCK_DB)
	mkdir -p $(TILE_BUILD)/reports
	status=0; \
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    spef=$(if $(filter %6_final.odb,$(TILE_CLOCK_DB)),$(TILE_BUILD)/6_final_$$lower.spef); \
	    CLOCK_DB=$(TILE_CLOCK_DB) CORNER=$$corner SPEF=$$spef $(foreach limit,$(CLOCK_LIMITS),$(limit)=$($(limit))) \
	    $(OPENROAD) $(TILE_FLOW)/clock_report.tcl > $(TILE_BUILD)/reports/clock_$$lower.txt 2>&1 || status=1; \
	    grep -E "^CLOCK|Error" $(TILE_BUILD)/reports/clock_$$lower.txt || true; \
	done; \
	exit $$status

olr_tile-bench:
	signoff run signoff/olr_tile.toml --only lock,design,bench

olr_tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/olr_tile.toml --early $(TILE_BUILD)/4_place.odb --out build/signoff_early_tile

olr_tile-clean:
	rm -rf $(TILE_BUILD)

# OLR_TOP
-include flow/olr_top/top.mk
include flow/views.mk

# CI
# The tile is the main partition: its flow runs through placement, and its constraints are held to the limits.
ci:
	bash tests/ci.sh

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, and the project's own checks. The
# tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off, since neither of a
# pair reads what the other writes. The top's sign-off reads the tile's report, so it waits for both. A check
# that cannot run stops the target; every own check runs even when an earlier one fails.
.PHONY: signoff own-checks
signoff:
	$(MAKE) olr_tile
	mkdir -p build/own_checks
	tile=0; top=0; \
	signoff run signoff/olr_tile.toml --out build/signoff_tile -j 4 > build/own_checks/signoff_tile.log 2>&1 & \
	job=$$!; \
	$(MAKE) olr_top-final || top=1; \
	wait $$job || tile=1; \
	tail -n 3 build/own_checks/signoff_tile.log; \
	test $$tile -eq 0 -a $$top -eq 0
	checks=0; top=0; \
	$(MAKE) own-checks > build/own_checks/own_checks.log 2>&1 & \
	job=$$!; \
	$(MAKE) olr_top-signoff || top=1; \
	wait $$job || checks=1; \
	cat build/own_checks/own_checks.log; \
	test $$checks -eq 0 -a $$top -eq 0

own-checks:
	status=0; \
	tests/fourstate/run.sh rtl build/own_checks/fourstate || status=1; \
	$(MAKE) olr_tile-clock || status=1; \
	$(MAKE) olr_top-clock || status=1; \
	openroad -python -no_splash -exit tests/targets/check_targets.py olr_tile $(TILE_BUILD)/4_place.odb || status=1; \
	openroad -python -no_splash -exit tests/targets/check_targets.py olr_top build/olr_top/4_place.odb || status=1; \
	python3 tests/scan/flush.py olr_tile $(TILE_BUILD)/6_final.v || status=1; \
	python3 tests/scan/flush.py olr_top build/olr_top/6_final.v $(TILE_BUILD)/6_final.v || status=1; \
	openroad -python -no_splash -exit tests/vt/vt_share.py olr_tile $(TILE_BUILD)/6_final.odb || status=1; \
	openroad -python -no_splash -exit tests/vt/vt_share.py olr_top build/olr_top/6_final.odb || status=1; \
	tests/flat/run.sh || status=1; \
	exit $$status

# RELEASE RECORD
# Figures of both levels for a run record (power split, cells, hold buffers by class, threshold voltages, area),
# and the sha256 of every stage's DEF and netlist, from a finished make signoff.
.PHONY: release-figures stage-hashes worst-paths
# release_figures.py refuses an output folder inside build/, so the figures go beside it.
FIGURES_DIR ?= figures
release-figures:
	python3 flow/release_figures.py build $(FIGURES_DIR)

stage-hashes:
	flow/stage_hashes.sh build build/stage_hashes

# The worst setup and hold path of each mode and corner, from the last sign-off run of each level.
worst-paths:
	mkdir -p $(FIGURES_DIR)
	flow/worst_paths.sh build/signoff_tile $(FIGURES_DIR)/worst_paths_olr_tile.txt
	flow/worst_paths.sh build/signoff_top $(FIGURES_DIR)/worst_paths_olr_top.txt
