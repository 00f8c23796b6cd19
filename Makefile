SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -threads 8 -no_init -no_splash -exit
PYTHON_EXE ?= python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all ci olr_tile olr_tile-synth olr_tile-floorplan olr_tile-pdn olr_tile-pins olr_tile-place \
	olr_tile-picture olr_tile-bench olr_tile-early olr_tile-clean

all: olr_tile

# OLR_TILE
TILE_BUILD := build/olr_tile
TILE_FLOW := flow/olr_tile
TILE_RTL := rtl/olr_pkg.sv rtl/olr_clock_gate.sv $(wildcard rtl/olr_pair*.sv) rtl/olr_tile_config.sv rtl/olr_tile.sv
TILE_SDC := constraints/olr_tile.sdc constraints/olr_tile.func.sdc constraints/olr_tile.shift.sdc

olr_tile: olr_tile-place olr_tile-picture
olr_tile-synth: $(TILE_BUILD)/1_synth.v
olr_tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
olr_tile-pdn: $(TILE_BUILD)/3_pdn.odb
olr_tile-pins: $(TILE_BUILD)/3_pins.odb
olr_tile-place: $(TILE_BUILD)/4_place.odb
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

$(TILE_BUILD)/4_place.png: $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/picture.py
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)/4_place.def $@ \
	$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

olr_tile-bench:
	signoff run signoff/olr_tile.toml --only lock,design,bench

olr_tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/olr_tile.toml --early $(TILE_BUILD)/4_place.odb --out build/signoff_early_tile

olr_tile-clean:
	rm -rf $(TILE_BUILD)

# OLR_TOP
-include flow/olr_top/top.mk

# CI
# The tile is the main partition: its flow runs through placement, and its constraints are held to the limits.
ci: olr_tile-bench olr_tile-place olr_tile-early
