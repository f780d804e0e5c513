TOP_BUILD := build/pmu_top
TOP_FLOW := flow/pmu_top
TOP_SDC := constraints/pmu_top.sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/pmu_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/pmu_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FIGURES := $(TOP_BUILD)/figures
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/pmu_top.v

TOP_RTL := $(addprefix rtl/,pmu_pkg.sv pmu_sync.sv pmu_ahb_slave.sv pmu_trigger.sv pmu_timebase.sv \
	pmu_ring_rx.sv pmu_packer.sv pmu_record_ram.sv pmu_record_fifo.sv pmu_axi_writer.sv pmu_top.sv)

# the tile's abstract and timing views
TOP_TILE_LEF := $(TILE_VIEWS)/pmu_tile.lef
TOP_TILE_SLOW_LIB := $(TILE_VIEWS)/pmu_tile_slow.lib
TOP_TILE_FAST_LIB := $(TILE_VIEWS)/pmu_tile_fast.lib
TOP_RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the tile's cell choices hold at the top too
TOP_VT := $(TILE_VT)
TOP_SYNTH_DONT_USE := $(TILE_SYNTH_DONT_USE)
TOP_DONT_USE := $(TILE_DONT_USE)

# the router's own settings for placement come in a hook of their own
TOP_ORFS = $(call orfs,$(TOP_FLOW)/config.mk,$(TOP_BUILD)) \
	PRE_GLOBAL_PLACE_TCL=$(abspath tools/top_place.tcl) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VERILOG_FILES='$(abspath $(TOP_RTL))' \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB))

.PHONY: top-synth top-floorplan top-place top-sources top-figures top-clean
top-synth: $(TOP_FIGURES)/synth.txt
top-floorplan: top-synth $(TOP_FIGURES)/floorplan.txt signoff/pmu_top_sources.toml
top-place: top-floorplan $(TOP_FIGURES)/place.txt $(TOP_BUILD)/pmu_top_placed.def
top-sources: signoff/pmu_top_sources.toml

# synthesis, with the tiles and srams as cells of their views
$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl \
	$(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF),\
	$(TILE_SLVT_MAX) $(TOP_VT) $(TOP_SYNTH_DONT_USE) $(SYNTHESIS_VERSION)))
$(TOP_STAMPS)/synth.sum: $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF)

$(TOP_SYNTH)/done: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_SYNTH)/run $(TOP_FIGURES)
	start=$$(date +%s); \
	SYNTH_TOP=pmu_top SYNTH_OUT=$(TOP_SYNTH)/run PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(TOP_RTL)' SDC_MODE=flow \
	$(SYNTHESIS) tools/synth.tcl > $(TOP_SYNTH)/run/synth.log 2>&1 \
	|| { tail -20 $(TOP_SYNTH)/run/synth.log; exit 1; }; \
	$(call seconds,$$start,$(TOP_SYNTH)/run/seconds)
	$(call copy_changed,$(TOP_SYNTH)/run/pmu_top.v,$(TOP_NETLIST))
	touch $@

$(TOP_NETLIST): $(TOP_SYNTH)/done ;

$(TOP_FIGURES)/synth.txt: $(TOP_SYNTH)/done
	{ cat $(TOP_SYNTH)/run/figures.txt && echo "seconds $$(cat $(TOP_SYNTH)/run/seconds)"; } > $@.new
	mv $@.new $@

# the netlist, constraints and views in the layout database
$(eval $(call content_stamp,$(TOP_STAMPS)/import.sum,$(TOP_FLOW)/config.mk $(TOP_SDC) \
	$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),$(TOP_DONT_USE) $(ROUTER_VERSION)))
$(TOP_STAMPS)/import.sum: $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_STAMPS)/import.sum
	$(TOP_ORFS) do-yosys do-1_synth

# floorplan: die, tiles, srams, pins, taps and grid
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sum,$(addprefix $(TOP_FLOW)/,\
	floorplan.tcl macros.tcl pins.tcl pdn.tcl bump_grid.tcl),))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan

# placement
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sum,tools/top_place.tcl $(TOP_FLOW)/resize.tcl,))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

# the placed layout for the checks that read a DEF
$(TOP_BUILD)/pmu_top_placed.def: $(TOP_RESULTS)/3_place.odb
	rm -f $@.new
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
		ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@.new)
	mv $@.new $@

# bump sources for the top's sign-off, from the grid of the floorplan; the file
# is committed, and a new die or grid changes it
signoff/pmu_top_sources.toml: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/bumps.tcl
	rm -f $(TOP_BUILD)/sources.new
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/bumps.tcl) RUN_LOG_NAME_STEM=bumps \
		GRID_DB=$(abspath $<) SOURCES_FILE=$(abspath $(TOP_BUILD)/sources.new)
	$(call copy_changed,$(TOP_BUILD)/sources.new,$@)

# figures of a stage, with the run time of its steps and the placer's overflow
$(TOP_FIGURES)/floorplan.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/place.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/floorplan.txt $(TOP_FIGURES)/place.txt:
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=figures_$(basename $(@F)) \
		TOP_STAGE=$(basename $(notdir $<)) TOP_REPORT=$(abspath $(basename $@)) TOP_SLVT_MAX=$(TILE_SLVT_MAX)
	{ cat $(basename $@).figures && tools/stage_figures.sh $(TOP_LOGS) $(basename $(@F)); } > $@.new
	mv $@.new $@

top-figures:
	@tools/figures.sh $(wildcard $(TOP_FIGURES)/synth.txt $(TOP_FIGURES)/floorplan.txt $(TOP_FIGURES)/place.txt)

top-clean:
	rm -rf $(TOP_BUILD)
