TOP_BUILD := build/pmu_top
TOP_FLOW := flow/pmu_top
TOP_SDC := constraints/pmu_top.sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/pmu_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/pmu_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/pmu_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FIGURES := $(TOP_BUILD)/figures
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/pmu_top.v
TOP_FINAL := $(TOP_BUILD)/final
TOP_TIMING := $(TOP_BUILD)/timing
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/pmu_top/eco
TOP_ECO_LOGS := $(TOP_LOGS)/eco
TOP_SIGNOFF := build/signoff/pmu_top

TOP_RTL := $(addprefix rtl/,pmu_pkg.sv pmu_clock_gate.sv pmu_sync.sv pmu_revision.sv pmu_ahb_slave.sv pmu_cfg_stage.sv pmu_trigger.sv \
	pmu_timebase.sv pmu_ring_rx.sv pmu_packer.sv pmu_record_ram.sv pmu_record_fifo.sv pmu_axi_writer.sv pmu_top.sv)

# the tile's abstract, its timing view for each corner, its layout and its
# chain table, all from the routed tile; the stamps read the last two by
# content, so that the top's make never starts the tile's flow
TOP_TILE_LEF := $(TILE_VIEWS)/pmu_tile.lef
TOP_TILE_SLOW_LIB := $(TILE_VIEWS)/pmu_tile_slow.lib
TOP_TILE_FAST_LIB := $(TILE_VIEWS)/pmu_tile_fast.lib
TOP_TILE_TYPICAL_LIB := $(TILE_VIEWS)/pmu_tile_typical.lib
TOP_TILE_GDS := $(TILE_FINAL)/pmu_tile.gds
TOP_TILE_CHAINS := $(TILE_FINAL)/scan_chains.tsv
TOP_RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The tile's synthesis choices hold at the top too. The top's layout steps
# keep the platform's barred cells, the delay cells among them, and take no
# SLVT buffers either: the repairs would else spend them on the thousands of
# nets into the tiles, past the specification's cap of a quarter of the cells.
TOP_VT := $(TILE_VT)
TOP_SYNTH_DONT_USE := $(TILE_SYNTH_DONT_USE)
TOP_DONT_USE := $(BARRED_CELLS) BUF*_ASAP7_75t_SL

# the revision's tie cells and the nets of its bits, which a metal change
# moves from one tie cell to the other
TOP_SYNTH_DONT_TOUCH := u_ahb_slave.u_revision.g_bit*.u_high u_ahb_slave.u_revision.g_bit*.u_low \
	u_ahb_slave.revision*

# the router's own settings for placement come in a hook of their own
TOP_ORFS = $(call orfs,$(TOP_FLOW)/config.mk,$(TOP_BUILD)) \
	PRE_GLOBAL_PLACE_TCL=$(abspath tools/top_place.tcl) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VERILOG_FILES='$(abspath $(TOP_RTL))' \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
	TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
	SCAN_TILE_TABLE=$(abspath $(TOP_TILE_CHAINS))

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-timing top-picture \
	top-sources top-checks top-signoff-layout top-signoff top-figures top-clean
top-synth: $(TOP_FIGURES)/synth.txt
top-floorplan: top-synth $(TOP_FIGURES)/floorplan.txt $(TOP_BUILD)/sources.done
top-place: top-floorplan $(TOP_FIGURES)/place.txt $(TOP_BUILD)/pmu_top_placed.def
top-cts: top-place $(TOP_FIGURES)/cts.txt
top-route: top-cts $(TOP_FIGURES)/route.txt
top-eco: top-route $(TOP_FIGURES)/final.txt $(TOP_FINAL)/pmu_top.gds $(TOP_FINAL)/scan_chains.tsv
top-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_TIMING)/$(mode)_$(corner).figures))
top-picture: $(TOP_FINAL)/pmu_top.png
top-sources: $(TOP_BUILD)/sources.done

# synthesis, with the tiles and srams as cells of their views
$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl \
	$(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF),\
	$(TILE_SLVT_MAX) $(TOP_VT) $(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_DONT_TOUCH) $(SYNTHESIS_VERSION)))

$(TOP_SYNTH)/done: $(TOP_STAMPS)/synth.sum | $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF)
	@mkdir -p $(TOP_SYNTH)/run $(TOP_FIGURES)
	start=$$(date +%s); \
	SYNTH_TOP=pmu_top SYNTH_OUT=$(TOP_SYNTH)/run PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(TOP_RTL)' SDC_MODE=flow \
	SYNTH_DONT_TOUCH='$(TOP_SYNTH_DONT_TOUCH)' \
	$(SYNTHESIS) tools/synth.tcl > $(TOP_SYNTH)/run/synth.log 2>&1 \
	|| { tail -20 $(TOP_SYNTH)/run/synth.log; exit 1; }; \
	$(call seconds,$$start,$(TOP_SYNTH)/run/seconds)
	if cmp -s $(TOP_SYNTH)/run/pmu_top.v $(TOP_NETLIST); then touch -r $(TOP_NETLIST) $< $@; \
	else cp $(TOP_SYNTH)/run/pmu_top.v $(TOP_NETLIST) && touch -r $(TOP_NETLIST) $@; fi

$(TOP_NETLIST): $(TOP_SYNTH)/done ;

$(TOP_FIGURES)/synth.txt: $(TOP_SYNTH)/done
	{ cat $(TOP_SYNTH)/run/figures.txt && echo "seconds $$(cat $(TOP_SYNTH)/run/seconds)"; } > $@.new
	mv $@.new $@

# the netlist, constraints and views in the layout database; every view of
# the tile that the layout reads counts by its content
$(eval $(call content_stamp,$(TOP_STAMPS)/import.sum,$(TOP_FLOW)/config.mk $(TOP_SDC) $(COMMON)/clock_rc.tcl \
	$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),$(TOP_DONT_USE) $(ROUTER_VERSION)))

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_STAMPS)/import.sum | $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
	$(TOP_ORFS) do-yosys do-1_synth

# floorplan: die, scan flops, tiles, srams, pins, taps and grid
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sum,$(addprefix $(TOP_FLOW)/,\
	floorplan.mk floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl bump_grid.tcl),))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan

# placement, with the scan chains stitched and the revision's tie cells and
# the spare cells placed after global placement; the chains' table counts
# the tile's chains, so it is read by content too
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sum,tools/top_place.tcl $(addprefix $(TOP_FLOW)/,\
	place.mk port_ties.tcl resize.tcl after_global_place.tcl scan_stitch.tcl scan_trace.tcl revision.tcl) \
	$(COMMON)/scan_chains.tcl $(COMMON)/spares.tcl $(TOP_TILE_CHAINS),))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

# clock tree, with the srams hung on its leaves and the constraints read
# again behind it
$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sum,$(addprefix $(TOP_FLOW)/,cts.mk cts_pre.tcl cts.tcl port_registers.tcl),))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-cts

# global route with repair, detailed route and filler cells
$(eval $(call content_stamp,$(TOP_STAMPS)/route.sum,$(TOP_FLOW)/route.mk,))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-route

# final database, DEF, netlist and the flow's report, with the grid's
# upper straps given resistance for its drop analysis
$(eval $(call content_stamp,$(TOP_STAMPS)/finish.sum,$(TOP_FLOW)/final_rc.tcl,))

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sum
	$(TOP_ORFS) do-finish

# The ECO times the routed top on its own extraction, made as sign-off
# makes it, and repairs what misses the flow's margins. Where it finds
# nothing to repair the layout stays as routed; else the variant finishes
# again from its database and is extracted again. The final folder then
# holds the chosen variant's files, and names it in final/variant.
TOP_EXTRACT = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/extract.tcl) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/eco.sum,$(TOP_FLOW)/eco.tcl $(COMMON)/extract.tcl $(COMMON)/extract_rc.tcl,))

$(TOP_FINAL)/pmu_top.odb: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/eco.sum
	@mkdir -p $(TOP_FINAL) $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	rm -f $(TOP_ECO_RESULTS)/unchanged $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_FINAL)/variant
	date +%s > $(TOP_ECO_LOGS)/start
	$(TOP_EXTRACT) RUN_LOG_NAME_STEM=extract_routed EXTRACT_ODB=$(abspath $<) \
		EXTRACT_SPEF=$(abspath $(TOP_RESULTS)/6_final_extracted.spef)
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=eco \
		EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl) TOP_ECO_SOURCE=$(abspath $<) \
		TOP_ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final_extracted.spef)
	if [ -f $(TOP_ECO_RESULTS)/unchanged ]; then \
		variant=base; \
	else \
		variant=eco; \
		$(TOP_ORFS) FLOW_VARIANT=eco do-6_report || exit 1; \
		cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc; \
		$(TOP_EXTRACT) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=extract_final \
			EXTRACT_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) \
			EXTRACT_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final_extracted.spef) || exit 1; \
	fi; \
	from=$(TOP_BUILD)/results/asap7/pmu_top/$$variant; \
	cp $$from/6_final.odb $@ && \
	for kind in v sdc; do cp $$from/6_final.$$kind $(TOP_FINAL)/pmu_top.$$kind || exit 1; done && \
	cp $$from/6_final_extracted.spef $(TOP_FINAL)/pmu_top.spef && \
	echo $$variant > $(TOP_FINAL)/variant
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/def.tcl) RUN_LOG_NAME_STEM=def_final \
		TOP_DEF_ODB=$(abspath $@) TOP_DEF=$(abspath $(TOP_FINAL)/pmu_top.def)
	cd $(TOP_FINAL) && sha256sum pmu_top.odb pmu_top.def pmu_top.v pmu_top.spef > layout.sha256
	$(call seconds,$$(cat $(TOP_ECO_LOGS)/start),$(TOP_ECO_LOGS)/seconds)

$(TOP_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.v $(TOP_FINAL)/pmu_top.spef $(TOP_FINAL)/variant: \
	$(TOP_FINAL)/pmu_top.odb ;

# The GDS of the chosen variant with the tile's layout merged in, streamed
# once for each database and tile layout. The stream's dates are set to
# zero, so that the same database always gives the same bytes.
$(eval $(call content_stamp,$(TOP_STAMPS)/gds.sum,$(TOP_TILE_GDS) scripts/gds_dates.py,))

$(TOP_FINAL)/pmu_top.gds: $(TOP_FINAL)/pmu_top.odb $(TOP_STAMPS)/gds.sum
	variant=$$(cat $(TOP_FINAL)/variant) && \
	$(TOP_ORFS) FLOW_VARIANT=$$variant do-gds && \
	python3 scripts/gds_dates.py $(TOP_BUILD)/results/asap7/pmu_top/$$variant/6_final.gds && \
	cp $(TOP_BUILD)/results/asap7/pmu_top/$$variant/6_final.gds $@

# the chains of the final layout, for the scan shift simulation
$(TOP_FINAL)/scan_chains.tsv: $(TOP_FINAL)/pmu_top.odb $(TOP_FLOW)/scan_describe.tcl $(TOP_FLOW)/scan_trace.tcl \
		$(TOP_STAMPS)/place.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/scan_describe.tcl) RUN_LOG_NAME_STEM=scan_chains \
		SCAN_DATABASE=$(abspath $<) SCAN_TABLE=$(abspath $@) \
		SCAN_SEGMENTS=$(abspath $(TOP_FINAL)/scan_segments.tsv)

# the placed layout for the checks that read a DEF
$(TOP_BUILD)/pmu_top_placed.def: $(TOP_RESULTS)/3_place.odb
	rm -f $@.new
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
		ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@.new)
	mv $@.new $@

# bump sources for the top's sign-off, from the grid of the floorplan; the file
# is committed, and a new die or grid changes it
$(TOP_BUILD)/sources.done: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/bumps.tcl
	rm -f $(TOP_BUILD)/sources.new
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/bumps.tcl) RUN_LOG_NAME_STEM=bumps \
		GRID_DB=$(abspath $<) SOURCES_FILE=$(abspath $(TOP_BUILD)/sources.new)
	$(call copy_changed,$(TOP_BUILD)/sources.new,signoff/pmu_top_sources.toml)
	touch $@

# timing of the final layout, one mode and one corner a session, on its
# extracted wires
$(TOP_TIMING)/%.figures: $(TOP_FINAL)/pmu_top.odb $(TOP_FLOW)/timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing.tcl) RUN_LOG_NAME_STEM=timing_$* CORNERS=$$corner \
		TOP_DATABASE=$(abspath $<) TOP_MODE=$$mode TOP_REPORT=$(abspath $(TOP_TIMING))

# clock arrival at the port registers of each interface against the mean
# from which the port budgets count, one corner a session
.PHONY: top-port-arrivals
top-port-arrivals: $(TOP_TIMING)/port_arrivals_slow.txt $(TOP_TIMING)/port_arrivals_fast.txt

$(TOP_TIMING)/port_arrivals_%.txt: $(TOP_FINAL)/pmu_top.odb $(TOP_FLOW)/port_arrivals.tcl $(TOP_FLOW)/port_registers.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/port_arrivals.tcl) RUN_LOG_NAME_STEM=port_arrivals_$* CORNERS=$* \
		TOP_DATABASE=$(abspath $<) TOP_REPORT=$(abspath $@) PORT_REGISTERS_TCL=$(abspath $(TOP_FLOW)/port_registers.tcl)
	cat $@

# port paths into and out of the tref_clk registers, which decide what the
# timing models' missing -to exceptions could touch
.PHONY: top-crossings
top-crossings: $(TOP_TIMING)/crossing_ports.txt

$(TOP_TIMING)/crossing_ports.txt: $(TOP_FINAL)/pmu_top.odb $(TOP_FLOW)/crossing_ports.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/crossing_ports.tcl) RUN_LOG_NAME_STEM=crossing_ports CORNERS=slow \
		TOP_DATABASE=$(abspath $<) TOP_REPORT=$(abspath $@)
	cat $@

# picture of the routed top
$(TOP_FINAL)/pmu_top.png: $(TOP_FINAL)/pmu_top.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $<) TOP_PICTURE=$(abspath $@) \
		TOP_PICTURE_LEFS='$(abspath $(TOP_TILE_LEF)) $(TOP_RAM_LEF)' PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -gui -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_FINAL)/picture.log 2>&1 \
		|| { tail -5 $(TOP_FINAL)/picture.log; exit 1; }

# own checks of the placed and the final layout
top-checks: $(TOP_BUILD)/pmu_top_placed.def $(TOP_FINAL)/pmu_top.def
	@mkdir -p $(TOP_BUILD)/checks
	for def in $^; do \
		name=$$(basename $$def .def); \
		scripts/check_top_floorplan $$def --lef $(TOP_TILE_LEF) \
			--flow-config $(TOP_FLOW)/config.mk > $(TOP_BUILD)/checks/$$name.floorplan.txt 2>&1; \
		scripts/check_slvt $$def > $(TOP_BUILD)/checks/$$name.slvt.txt 2>&1; \
		echo "$$name: $$(tail -1 $(TOP_BUILD)/checks/$$name.floorplan.txt), $$(tail -1 $(TOP_BUILD)/checks/$$name.slvt.txt)"; \
	done
	scripts/check_top_floorplan $(TOP_FINAL)/pmu_top.def --lef $(TOP_TILE_LEF) --flow-config $(TOP_FLOW)/config.mk \
		> $(TOP_BUILD)/checks/final.floorplan.txt
	scripts/check_slvt $(TOP_FINAL)/pmu_top.def > $(TOP_BUILD)/checks/final.slvt.txt

# sign-off of the final layout: the layout's checks after each layout, and
# the whole run
TOP_SIGNOFF_LAYOUT := slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,routing,grid,crossings

top-signoff-layout: $(TOP_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.gds
	signoff run signoff/pmu_top.toml --only $(TOP_SIGNOFF_LAYOUT)

top-signoff: $(TOP_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.gds
	signoff run signoff/pmu_top.toml

# figures of a stage, with the run time of its steps and the routers' overflow
$(TOP_FIGURES)/floorplan.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/place.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/cts.txt: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/route.txt: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/final.txt: $(TOP_FINAL)/pmu_top.odb $(TOP_FLOW)/report.tcl
$(TOP_FIGURES)/floorplan.txt $(TOP_FIGURES)/place.txt $(TOP_FIGURES)/cts.txt $(TOP_FIGURES)/route.txt \
		$(TOP_FIGURES)/final.txt:
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=figures_$(basename $(@F)) \
		TOP_STAGE=$(basename $(@F)) TOP_DATABASE=$(abspath $<) TOP_REPORT=$(abspath $(basename $@)) \
		TOP_SLVT_MAX=$(TILE_SLVT_MAX)
	{ cat $(basename $@).figures && tools/stage_figures.sh $(TOP_LOGS) $(basename $(@F)); } > $@.new
	mv $@.new $@

top-figures:
	@tools/figures.sh $(wildcard $(addprefix $(TOP_FIGURES)/,synth.txt floorplan.txt place.txt cts.txt route.txt final.txt))

top-clean:
	rm -rf $(TOP_BUILD)

# Views of the top for the chip, one corner a session like the tile's, from
# the final layout. The flow's configuration names no typical libraries, so
# the session gets the platform's with the tile's and the sram's views.
TOP_VIEWS := $(TOP_BUILD)/abstract
TOP_TYPICAL_LIB_FILES = $$(TC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_TYPICAL_LIB)) $(TOP_RAM_LIB)
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,pmu_top.lef pmu_top_slow.lib pmu_top_fast.lib pmu_top_typical.lib \
	pmu_top_slow.spef pmu_top_fast.spef pmu_top_func.sdc pmu_top_shift.sdc)

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

$(eval $(call content_stamp,$(TOP_STAMPS)/views.sum,$(TOP_SDC) $(TOP_FLOW)/views.tcl,))

$(TOP_VIEWS)/pmu_top_%.lib: $(TOP_FINAL)/pmu_top.odb $(TOP_STAMPS)/views.sum
	@mkdir -p $(@D)
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
		TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIB_FILES)' TOP_VIEWS_ODB=$(abspath $<) \
		TOP_VIEWS_SPEF=$(abspath $(TOP_FINAL)/pmu_top.spef) TOP_VIEWS=$(abspath $(@D))
	@test -s $@ || { echo "$@ was not written, see $(TOP_LOGS)/base/views_$*.log"; exit 1; }

$(TOP_VIEWS)/pmu_top.lef: $(TOP_VIEWS)/pmu_top_slow.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# The platform has one set of extraction rules, so both corners get the same wires.
$(TOP_VIEWS)/pmu_top_slow.spef $(TOP_VIEWS)/pmu_top_fast.spef: $(TOP_FINAL)/pmu_top.spef
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode, resolved on the final layout of each level
HANDOFF_SDC_RUN = run RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) CORNERS=slow HANDOFF_MODE=$*

$(TOP_VIEWS)/pmu_top_%.sdc: $(TOP_FINAL)/pmu_top.odb $(TOP_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(TOP_ORFS) $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_$* HANDOFF_ODB=$(abspath $<) \
		HANDOFF_SPEF=$(abspath $(TOP_FINAL)/pmu_top.spef) HANDOFF_CONSTRAINTS=$(abspath $(TOP_SDC)) \
		HANDOFF_SDC=$(abspath $@)
	@test -s $@ || { echo "$@ was not written, see $(TOP_LOGS)/base/handoff_sdc_$*.log"; exit 1; }

$(TILE_VIEWS)/pmu_tile_%.sdc: $(TILE_FINAL)/pmu_tile.odb $(TILE_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(TILE_ORFS) $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_$* HANDOFF_ODB=$(abspath $<) \
		HANDOFF_SPEF=$(abspath $(TILE_FINAL)/pmu_tile.spef) HANDOFF_CONSTRAINTS=$(abspath $(TILE_SDC)) \
		HANDOFF_SDC=$(abspath $@)
	@test -s $@ || { echo "$@ was not written, see $(TILE_LOGS)/base/handoff_sdc_$*.log"; exit 1; }
