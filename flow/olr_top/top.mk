TOP_BUILD := build/olr_top
TOP_FLOW := flow/olr_top
TILE_BUILD := build/olr_tile
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_SOURCE ?= $(TILE_BUILD)/4_place.odb
TOP_RTL := rtl/olr_pkg.sv $(filter-out rtl/olr_pkg.sv rtl/olr_tile.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/olr_top.sdc constraints/olr_top.func.sdc constraints/olr_top.shift.sdc
TOP_OPENROAD := openroad -no_init -no_splash -exit
TOP_VIEW_FILES := $(TILE_VIEWS)/olr_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/olr_tile_$(corner).lib)

.PHONY: olr_top-synth olr_top-views olr_top-floorplan olr_top-pdn olr_top-place olr_top-early olr_top-clean

olr_top-synth: $(TOP_BUILD)/1_synth.v
olr_top-views: $(TOP_VIEW_FILES)
olr_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
olr_top-pdn: $(TOP_BUILD)/3_pdn.odb
olr_top-place: $(TOP_BUILD)/4_place.odb

# SYNTHESIS
# olr_tile is a black box taken from its slow view, in place of its RTL, whose generate loops slang would pass on
# as instance parameters that the netlist readers reject. ABC maps for the 735 ps left to logic in each stage.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TILE_VIEWS)/olr_tile_ss.lib flow/synth.tcl flow/platform.tcl
	mkdir -p $(TOP_BUILD) /tmp/olr_top_yosys
	TMPDIR=/tmp/olr_top_yosys TOP=olr_top OUT_DIR=$(TOP_BUILD) RTL="$(TOP_RTL)" \
	EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TILE_VIEWS)/olr_tile_ss.lib" \
	ABC_DELAY=735 SCAN_ENABLE=scan_en \
	yosys -c flow/synth.tcl > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	grep -E "Number of cells|cells$$|Chip area" $(TOP_BUILD)/reports/synth_stat.txt | tail -3

# TILE VIEWS
# One session for each corner, so that each view has its own corner's clock-to-output.
$(TILE_VIEWS)/olr_tile_%.lib: $(TILE_SOURCE) $(TOP_FLOW)/tile_views.tcl constraints/olr_tile.sdc constraints/olr_tile.views.sdc
	mkdir -p $(TILE_VIEWS)
	CORNER=$$(echo $* | tr a-z A-Z) TILE_SOURCE=$(TILE_SOURCE) TILE_VIEWS=$(TILE_VIEWS) \
	$(TOP_OPENROAD) $(TOP_FLOW)/tile_views.tcl \
	> $(TILE_VIEWS)/views_$*.log 2>&1 || (tail -20 $(TILE_VIEWS)/views_$*.log; exit 1)

# The abstract comes from the slow corner's session.
$(TILE_VIEWS)/olr_tile.lef: $(TILE_VIEWS)/olr_tile_ss.lib

# FLOORPLAN, GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEW_FILES) $(TOP_FLOW)/floorplan.tcl $(TOP_SDC)
	TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/floorplan.log; exit 1)
	grep -E "^Outline|^Design area" $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/pdn.log; exit 1)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/picture.tcl $(TOP_SDC)
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/place.log; exit 1)
	cat $(TOP_BUILD)/reports/place_summary.txt

# EARLY SIGN-OFF
olr_top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/olr_top.toml --early $(TOP_BUILD)/4_place.odb --out build/signoff_early_top -j 4

olr_top-clean:
	rm -rf $(TOP_BUILD)
