TOP_BUILD := build/olr_top
TOP_FLOW := flow/olr_top
TILE_BUILD := build/olr_tile
TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_RTL := rtl/olr_pkg.sv $(filter-out rtl/olr_pkg.sv rtl/olr_tile.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/olr_top.sdc constraints/olr_top.func.sdc constraints/olr_top.shift.sdc
TOP_OPENROAD := openroad -no_init -no_splash -exit
TOP_VIEW_FILES := $(TILE_VIEWS)/olr_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/olr_tile_$(corner).lib)

# The tile's views, database and GDS are the tile flow's to build. They are never prerequisites of a top target,
# which would let make start the tile flow from here: the recipes only check that they are there.
check_tile_files = for file in $(1); do test -f $$file || { echo "$$file is missing: run the tile flow first"; exit 1; }; done

.PHONY: olr_top olr_top-synth olr_top-views olr_top-tile-insertion olr_top-floorplan olr_top-pdn olr_top-place olr_top-cts \
	olr_top-route olr_top-eco olr_top-final olr_top-clock olr_top-signoff olr_top-early olr_top-clean

olr_top: olr_top-final
olr_top-synth: $(TOP_BUILD)/1_synth.v
olr_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
olr_top-pdn: $(TOP_BUILD)/3_pdn.odb
olr_top-place: $(TOP_BUILD)/4_place.odb
olr_top-cts: $(TOP_BUILD)/5_cts.odb

# SYNTHESIS
# olr_tile is a black box taken from its slow view, in place of its RTL, whose generate loops slang would pass on
# as instance parameters that the netlist readers reject. ABC maps for the 735 ps left to logic in each stage.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/synth.tcl flow/platform.tcl
	$(call check_tile_files,$(TOP_VIEW_FILES))
	mkdir -p $(TOP_BUILD) /tmp/olr_top_yosys
	TMPDIR=/tmp/olr_top_yosys TOP=olr_top OUT_DIR=$(TOP_BUILD) RTL="$(TOP_RTL)" \
	EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TILE_VIEWS)/olr_tile_ss.lib" \
	ABC_DELAY=735 SCAN_ENABLE=scan_en \
	yosys -c flow/synth.tcl > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	grep -E "Number of cells|cells$$|Chip area" $(TOP_BUILD)/reports/synth_stat.txt | tail -3

# TILE VIEWS
# The top reads the tile's delivered views from TILE_VIEWS. Interim views can be written from an earlier tile
# database (its tree database, say) into the top's own build folder, one session a corner so that each view
# has its own corner's clock-to-output, and used with TILE_VIEWS=$(TOP_BUILD)/tile_views.
TILE_VIEW_SOURCE ?= $(TILE_BUILD)/5_cts.odb
INTERIM_VIEWS := $(TOP_BUILD)/tile_views

olr_top-views: $(INTERIM_VIEWS)/olr_tile_ss.lib $(INTERIM_VIEWS)/olr_tile_tt.lib $(INTERIM_VIEWS)/olr_tile_ff.lib

$(INTERIM_VIEWS)/olr_tile_%.lib: $(TOP_FLOW)/tile_views.tcl constraints/olr_tile.sdc constraints/olr_tile.views.sdc
	$(call check_tile_files,$(TILE_VIEW_SOURCE))
	mkdir -p $(INTERIM_VIEWS)
	CORNER=$$(echo $* | tr a-z A-Z) TILE_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEWS=$(INTERIM_VIEWS) \
	$(TOP_OPENROAD) $(TOP_FLOW)/tile_views.tcl \
	> $(INTERIM_VIEWS)/views_$*.log 2>&1 || (tail -20 $(INTERIM_VIEWS)/views_$*.log; exit 1)

# The abstract comes from the slow corner's session.
$(INTERIM_VIEWS)/olr_tile.lef: $(INTERIM_VIEWS)/olr_tile_ss.lib

# TILE CLOCK INSERTION
# The tile's own clock arrivals from its clock pin, one session a corner, on the tile's final database with its
# extracted parasitics, or on an earlier one with estimated parasitics. The top's tree is balanced to them and
# the top's clock report adds them to the tile pins' arrivals.
TILE_INSERTION_DB ?= $(TILE_BUILD)/6_final.odb
TILE_INSERTION := $(foreach corner,ss tt ff,$(TOP_BUILD)/reports/tile_insertion_$(corner).txt)

olr_top-tile-insertion: $(TILE_INSERTION)

$(TOP_BUILD)/reports/tile_insertion_%.txt: $(TOP_FLOW)/tile_insertion.tcl constraints/olr_tile.sdc
	$(call check_tile_files,$(TILE_INSERTION_DB))
	mkdir -p $(TOP_BUILD)/reports
	CORNER=$$(echo $* | tr a-z A-Z) TILE_CLOCK_DB=$(TILE_INSERTION_DB) \
	SPEF=$(if $(filter %6_final.odb,$(TILE_INSERTION_DB)),$(TILE_BUILD)/6_final_$*.spef) \
	$(TOP_OPENROAD) $(TOP_FLOW)/tile_insertion.tcl > $(TOP_BUILD)/reports/tile_insertion_$*.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/reports/tile_insertion_$*.log; exit 1)
	grep "^TILE" $(TOP_BUILD)/reports/tile_insertion_$*.log > $@
	cat $@

# FLOORPLAN, GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_SDC)
	$(call check_tile_files,$(TOP_VIEW_FILES))
	TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/floorplan.log; exit 1)
	grep -E "^Outline|^Design area" $(TOP_BUILD)/floorplan.log

# The sign-off configuration's bump feed points sit on the M9 straps, so the grid stage checks that they match.
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.py
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/pdn.log; exit 1)
	python3 $(TOP_FLOW)/bumps.py $(TOP_BUILD)/reports/m9_straps.csv signoff/olr_top.toml --check

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/picture.tcl $(TOP_SDC)
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/place.log; exit 1)
	cat $(TOP_BUILD)/reports/place_summary.txt

# CLOCK TREE
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/checks.tcl $(TOP_SDC) \
		$(TOP_BUILD)/reports/tile_insertion_ss.txt
	TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/cts.log; exit 1)
	cat $(TOP_BUILD)/reports/cts_summary.txt

# ROUTING
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_cts.odb $(TOP_FLOW)/route.tcl flow/route_tail.tcl $(TOP_FLOW)/checks.tcl
	TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/route.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/route.log; exit 1)
	cat $(TOP_BUILD)/reports/route_summary.txt

# ECO
# The routed database is extracted and timed. A setup or hold miss is repaired in place, and only the nets of
# changed cells are rerouted; with no miss the database goes on as it is.
$(TOP_BUILD)/6_route.spef: $(TOP_BUILD)/6_route.odb $(TOP_FLOW)/extract.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/extract.log 2>&1 || (tail -20 $(TOP_BUILD)/extract.log; exit 1)

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/checks.tcl $(TOP_SDC) \
		$(TOP_BUILD)/reports/tile_insertion_ss.txt $(TOP_BUILD)/reports/tile_insertion_ff.txt
	TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/eco.log; exit 1)
	grep -E "^(Routed|ECO|No setup|Slew)" $(TOP_BUILD)/eco.log

# FINAL VIEWS
# The DEF, netlist, SDC, one SPEF a corner and the picture come from the same session as the final database.
TOP_FINAL := $(addprefix $(TOP_BUILD)/6_final,.odb .def .v .sdc _ss.spef _tt.spef _ff.spef .png)
$(TOP_FINAL) &: $(TOP_BUILD)/6_eco.odb $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/checks.tcl $(TOP_SDC)
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl > $(TOP_BUILD)/finish.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/finish.log; exit 1)
	cat $(TOP_BUILD)/reports/final_summary.txt

# The tile's GDS is merged in with its own standard cells. The kit ships no GDS for its SRAM, which stays an
# empty cell and is checked as a black box.
TILE_GDS ?= $(TILE_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/stream.py flow/def_extensions.py
	$(call check_tile_files,$(TILE_GDS) $(TILE_VIEWS)/olr_tile.lef)
	$(PYTHON_EXE) $(TOP_FLOW)/stream.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --out $@ --top olr_top \
	--lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(TILE_VIEWS)/olr_tile.lef \
	--cells $(TILE_CELL_GDS) --block olr_tile $(TILE_GDS) --black-box fakeram7_256x32 > $(TOP_BUILD)/stream.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/stream.log; exit 1)
	grep -E "shapes|Streamed|ERROR" $(TOP_BUILD)/stream.log

olr_top-route: $(TOP_BUILD)/6_route.odb
olr_top-eco: $(TOP_BUILD)/6_eco.odb
olr_top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png

# CLOCK REPORT
# One session a corner, on the final database with its extracted parasitics, or on another database (the tree
# database, say) with estimated ones. A limit can be tightened on the command line, for example MAX_PIN_SPREAD_PS=10.
TOP_CLOCK_DB ?= $(TOP_BUILD)/6_final.odb
TOP_CLOCK_LIMITS := MAX_PIN_INSERTION_PS MAX_PIN_SPREAD_PS MAX_INSERTION_PS MAX_TILE_SKEW_PS MAX_FACING_OFFSET_PS \
	MAX_VIEW_DIFFERENCE_PS
TILE_INSERTION_DIR ?= $(TOP_BUILD)/reports

olr_top-clock: $(TOP_CLOCK_DB) $(foreach corner,ss tt ff,$(TILE_INSERTION_DIR)/tile_insertion_$(corner).txt)
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    spef=$(if $(filter %6_final.odb,$(TOP_CLOCK_DB)),$(TOP_BUILD)/6_final_$$lower.spef); \
	    CLOCK_DB=$(TOP_CLOCK_DB) CORNER=$$corner SPEF=$$spef TILE_VIEWS=$(TILE_VIEWS) \
	    TILE_INSERTION=$(TILE_INSERTION_DIR)/tile_insertion_$$lower.txt \
	    $(foreach limit,$(TOP_CLOCK_LIMITS),$(limit)=$($(limit))) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/clock_report.tcl > $(TOP_BUILD)/reports/clock_$$lower.txt 2>&1 || status=1; \
	    grep -E "^CLOCK|Error" $(TOP_BUILD)/reports/clock_$$lower.txt || true; \
	done; \
	exit $$status

# SIGN-OFF
olr_top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/olr_top.toml --out build/signoff_top

# EARLY SIGN-OFF
olr_top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/olr_top.toml --early $(TOP_BUILD)/4_place.odb --out build/signoff_early_top -j 4

olr_top-clean:
	rm -rf $(TOP_BUILD)
