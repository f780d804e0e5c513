TILE_BUILD := build/pmu_tile
TILE_FLOW := flow/pmu_tile
TILE_SDC := constraints/pmu_tile.sdc
TILE_RESULTS := $(TILE_BUILD)/results/asap7/pmu_tile/base
TILE_LOGS := $(TILE_BUILD)/logs/asap7/pmu_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_FIGURES := $(TILE_BUILD)/figures
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/pmu_tile.v
TILE_VIEWS := $(TILE_BUILD)/abstract

# cell choice
TILE_VT := LVT RVT SLVT
TILE_SLVT_MAX := 25

# Synthesis may not use the platform's barred cells, flops without a scan twin
# or the scan flops, which replace the plain ones after the floorplan. The
# layout steps may size the scan flops but not the clock gates.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

TILE_ORFS = $(call orfs,$(TILE_FLOW)/config.mk,$(TILE_BUILD)) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	VERILOG_FILES='$(abspath $(TILE_RTL))' \
	SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-views tile-figures tile-clean
tile-synth: $(TILE_FIGURES)/synth.txt
tile-floorplan: tile-synth $(TILE_FIGURES)/floorplan.txt
tile-place: tile-floorplan $(TILE_FIGURES)/place.txt
tile-cts: tile-place $(TILE_FIGURES)/cts.txt
tile-views: $(TILE_VIEWS)/pmu_tile.lef $(TILE_VIEWS)/pmu_tile_slow.lib $(TILE_VIEWS)/pmu_tile_fast.lib

# synthesis
$(eval $(call content_stamp,$(TILE_STAMPS)/synth.sum,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,\
	COUNTERS=$(COUNTERS) pmu_group $(TILE_SLVT_MAX) $(TILE_VT) $(TILE_SYNTH_DONT_USE) $(SYNTHESIS_VERSION)))

$(TILE_SYNTH)/done: $(TILE_STAMPS)/synth.sum
	@mkdir -p $(TILE_SYNTH)/run $(TILE_FIGURES)
	start=$$(date +%s); \
	SYNTH_TOP=pmu_tile SYNTH_OUT=$(TILE_SYNTH)/run PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT='$(TILE_VT)' SYNTH_DONT_USE='$(TILE_SYNTH_DONT_USE)' \
	SYNTH_PARAMETERS=$(if $(COUNTERS),COUNTERS=$(COUNTERS),none) SYNTH_KEEP=pmu_group \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TILE_SDC) SYNTH_RTL='$(TILE_RTL)' SDC_MODE=flow \
	$(SYNTHESIS) tools/synth.tcl > $(TILE_SYNTH)/run/synth.log 2>&1 \
	|| { tail -20 $(TILE_SYNTH)/run/synth.log; exit 1; }; \
	$(call seconds,$$start,$(TILE_SYNTH)/run/seconds)
	$(call copy_changed,$(TILE_SYNTH)/run/pmu_tile.v,$(TILE_NETLIST))
	touch $@

$(TILE_NETLIST): $(TILE_SYNTH)/done ;

$(TILE_FIGURES)/synth.txt: $(TILE_SYNTH)/done
	{ cat $(TILE_SYNTH)/run/figures.txt && echo "seconds $$(cat $(TILE_SYNTH)/run/seconds)"; } > $@.new
	mv $@.new $@

# the netlist and constraints in the layout database
$(eval $(call content_stamp,$(TILE_STAMPS)/import.sum,$(TILE_FLOW)/config.mk $(TILE_SDC),\
	$(TILE_DONT_USE) $(ROUTER_VERSION)))

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_STAMPS)/import.sum
	$(TILE_ORFS) do-yosys do-1_synth

# floorplan: outline, pins, notch, regions, scan flops, taps and grid
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sum,$(TILE_FLOW)/floorplan.mk \
	$(addprefix $(TILE_FLOW)/,outline.tcl geometry.tcl pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl),))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sum
	$(TILE_ORFS) do-floorplan

# placement
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sum,$(TILE_FLOW)/place.mk,))

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-place

# clock tree, with the constraints read again behind it
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sum,$(TILE_FLOW)/cts.mk $(TILE_FLOW)/cts.tcl,))

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sum
	$(TILE_ORFS) do-cts

# abstract and timing views for the top, from the tree until the tile is routed
$(eval $(call content_stamp,$(TILE_STAMPS)/views.sum,$(TILE_SDC) $(TILE_FLOW)/views.tcl,))

$(TILE_VIEWS)/pmu_tile_slow.lib $(TILE_VIEWS)/pmu_tile_fast.lib: $(TILE_VIEWS)/pmu_tile_%.lib: \
		$(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/views.sum
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* TILE_VIEWS_SOURCE=4_cts TILE_VIEWS=$(abspath $(@D))

$(TILE_VIEWS)/pmu_tile.lef: $(TILE_VIEWS)/pmu_tile_slow.lib ;

# figures of a stage, with the run time of its steps and the placer's overflow
$(TILE_FIGURES)/floorplan.txt: $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/place.txt: $(TILE_RESULTS)/3_place.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/cts.txt: $(TILE_RESULTS)/4_cts.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/floorplan.txt $(TILE_FIGURES)/place.txt $(TILE_FIGURES)/cts.txt:
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report.tcl) RUN_LOG_NAME_STEM=figures_$(basename $(@F)) \
		TILE_STAGE=$(basename $(notdir $<)) TILE_REPORT=$(abspath $(basename $@)) TILE_SLVT_MAX=$(TILE_SLVT_MAX)
	{ cat $(basename $@).figures && tools/stage_figures.sh $(TILE_LOGS) $(basename $(@F)); } > $@.new
	mv $@.new $@

tile-figures:
	@tools/figures.sh $(wildcard $(addprefix $(TILE_FIGURES)/,synth.txt floorplan.txt place.txt cts.txt))

tile-clean:
	rm -rf $(TILE_BUILD)
