TILE_BUILD := build/pmu_tile
TILE_FLOW := flow/pmu_tile
COMMON := flow/common
TILE_SDC := constraints/pmu_tile.sdc
TILE_RESULTS := $(TILE_BUILD)/results/asap7/pmu_tile/base
TILE_LOGS := $(TILE_BUILD)/logs/asap7/pmu_tile
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_FIGURES := $(TILE_BUILD)/figures
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/pmu_tile.v
TILE_VIEWS := $(TILE_BUILD)/abstract
TILE_DEFS := $(TILE_BUILD)/def
TILE_FINAL := $(TILE_BUILD)/final
TILE_CHECKS := $(TILE_BUILD)/checks
TILE_ECO_RESULTS := $(TILE_BUILD)/results/asap7/pmu_tile/eco
TILE_ECO_LOGS := $(TILE_LOGS)/eco
TILE_SIGNOFF := build/signoff/pmu_tile

# cell choice
TILE_VT := LVT RVT SLVT
TILE_SLVT_MAX := 25

# Synthesis may not use the platform's barred cells, flops without a scan twin
# or the scan flops, which replace the plain ones after the floorplan. The
# layout steps may size the scan flops but not the clock gates.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The tile's layout may also take the platform's delay cells (HB*xp67) for
# hold, which give more delay than a BUFx2 in less area. The tile's hold
# buffers otherwise take the room below its 68% that its spare cells need.
TILE_DONT_USE := *x1p*_ASAP7* *xp2*_ASAP7* *xp33*_ASAP7* *xp5*_ASAP7* *xp75*_ASAP7* \
	AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The tree builder trades skew for slack unless bounded. The bound leaves the
# top most of the specification's 120 ps over the eight tiles.
TILE_CTS_LIMITS := -max_skew 30

TILE_ORFS = $(call orfs,$(TILE_FLOW)/config.mk,$(TILE_BUILD)) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' TILE_CTS_LIMITS='$(TILE_CTS_LIMITS)' \
	VERILOG_FILES='$(abspath $(TILE_RTL))' \
	SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-views tile-picture \
	tile-checks tile-signoff tile-figures tile-clean
tile-synth: $(TILE_FIGURES)/synth.txt
tile-floorplan: tile-synth $(TILE_FIGURES)/floorplan.txt $(TILE_DEFS)/2_floorplan.def
tile-place: tile-floorplan $(TILE_FIGURES)/place.txt $(TILE_DEFS)/3_place.def
tile-cts: tile-place $(TILE_FIGURES)/cts.txt
tile-route: tile-cts $(TILE_FIGURES)/route.txt
tile-eco: tile-route $(TILE_FIGURES)/final.txt $(TILE_FINAL)/pmu_tile.gds
tile-views: tile-eco $(addprefix $(TILE_BUILD)/views/,slow.lib fast.lib typical.lib handoff)
tile-picture: $(TILE_FINAL)/pmu_tile.png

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
	if cmp -s $(TILE_SYNTH)/run/pmu_tile.v $(TILE_NETLIST); then touch -r $(TILE_NETLIST) $< $@; \
	else cp $(TILE_SYNTH)/run/pmu_tile.v $(TILE_NETLIST) && touch -r $(TILE_NETLIST) $@; fi

$(TILE_NETLIST): $(TILE_SYNTH)/done ;

$(TILE_FIGURES)/synth.txt: $(TILE_SYNTH)/done
	{ cat $(TILE_SYNTH)/run/figures.txt && echo "seconds $$(cat $(TILE_SYNTH)/run/seconds)"; } > $@.new
	mv $@.new $@

# the netlist and constraints in the layout database
$(eval $(call content_stamp,$(TILE_STAMPS)/import.sum,$(TILE_FLOW)/config.mk $(COMMON)/clock_rc.tcl $(TILE_SDC),\
	$(TILE_DONT_USE) $(ROUTER_VERSION)))

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_STAMPS)/import.sum
	$(TILE_ORFS) do-yosys do-1_synth

# floorplan: outline, pins, notch, regions, scan flops, taps and grid
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sum,$(TILE_FLOW)/floorplan.mk \
	$(addprefix $(TILE_FLOW)/,outline.tcl geometry.tcl pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl),))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sum
	$(TILE_ORFS) do-floorplan

# placement, with the scan chains stitched and the spare cells placed after
# global placement
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sum,$(TILE_FLOW)/place.mk $(TILE_FLOW)/after_global_place.tcl \
	$(COMMON)/scan_stitch.tcl $(COMMON)/scan_chains.tcl $(COMMON)/spares.tcl,))

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-place

# clock tree, with the constraints read again behind it
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sum,$(TILE_FLOW)/cts.mk $(TILE_FLOW)/cts.tcl \
	$(TILE_FLOW)/release_fences.tcl,$(TILE_CTS_LIMITS)))

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sum
	$(TILE_ORFS) do-cts

# global route with repair, detailed route and filler cells
$(eval $(call content_stamp,$(TILE_STAMPS)/route.sum,$(TILE_FLOW)/route.mk,))

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.sum
	$(TILE_ORFS) do-route

# the routed tile: database, DEF, netlist and the flow's report
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

# Wires of a database, extracted in a session of their own with the cut
# resistances that the technology LEF leaves out, as sign-off extracts them.
TILE_EXTRACT = $(TILE_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/extract.tcl) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)

# The ECO times the routed tile on its own extraction and repairs what
# misses the flow's margins. Without a miss the layout stays as routed, else
# the variant finishes again from its repaired database and is extracted
# again. The final folder then holds the chosen variant's files, and names it
# in final/variant for the GDS stage.
$(eval $(call content_stamp,$(TILE_STAMPS)/eco.sum,$(TILE_FLOW)/eco.tcl $(TILE_FLOW)/geometry.tcl $(COMMON)/extract.tcl \
	$(COMMON)/extract_rc.tcl,))

$(TILE_FINAL)/pmu_tile.odb: $(TILE_RESULTS)/6_final.odb $(TILE_STAMPS)/eco.sum
	@mkdir -p $(TILE_FINAL) $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS)
	rm -f $(TILE_ECO_RESULTS)/unchanged $(TILE_ECO_RESULTS)/6_1_fill.odb $(TILE_FINAL)/variant
	date +%s > $(TILE_ECO_LOGS)/start
	$(TILE_EXTRACT) RUN_LOG_NAME_STEM=extract_routed EXTRACT_ODB=$(abspath $<) \
		EXTRACT_SPEF=$(abspath $(TILE_RESULTS)/6_final_extracted.spef)
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TILE_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=eco \
		EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl) TILE_ECO_SOURCE=$(abspath $<) \
		TILE_ECO_SPEF=$(abspath $(TILE_RESULTS)/6_final_extracted.spef)
	if [ -f $(TILE_ECO_RESULTS)/unchanged ]; then \
		variant=base; \
	else \
		variant=eco; \
		$(TILE_ORFS) FLOW_VARIANT=eco do-6_report || exit 1; \
		cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc; \
		$(TILE_EXTRACT) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=extract_final \
			EXTRACT_ODB=$(abspath $(TILE_ECO_RESULTS)/6_final.odb) \
			EXTRACT_SPEF=$(abspath $(TILE_ECO_RESULTS)/6_final_extracted.spef) || exit 1; \
	fi; \
	from=$(TILE_BUILD)/results/asap7/pmu_tile/$$variant; \
	cp $$from/6_final.odb $@ && \
	for kind in v sdc; do cp $$from/6_final.$$kind $(TILE_FINAL)/pmu_tile.$$kind || exit 1; done && \
	cp $$from/6_final_extracted.spef $(TILE_FINAL)/pmu_tile.spef && \
	echo $$variant > $(TILE_FINAL)/variant
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/def.tcl) RUN_LOG_NAME_STEM=def_final \
		TILE_DEF_ODB=$(abspath $@) TILE_DEF=$(abspath $(TILE_FINAL)/pmu_tile.def)
	cd $(TILE_FINAL) && sha256sum pmu_tile.odb pmu_tile.def pmu_tile.v pmu_tile.spef > layout.sha256
	$(call seconds,$$(cat $(TILE_ECO_LOGS)/start),$(TILE_ECO_LOGS)/seconds)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/scan_describe.tcl) RUN_LOG_NAME_STEM=scan_chains \
		SCAN_DATABASE=$(abspath $@) SCAN_TABLE=$(abspath $(TILE_FINAL)/scan_chains.tsv)

$(TILE_FINAL)/pmu_tile.def $(TILE_FINAL)/pmu_tile.v $(TILE_FINAL)/pmu_tile.spef $(TILE_FINAL)/variant: \
	$(TILE_FINAL)/pmu_tile.odb ;

# The GDS of the chosen variant, streamed once. The stream's dates are set to
# zero, so that the same database always gives the same bytes.
$(eval $(call content_stamp,$(TILE_STAMPS)/gds.sum,scripts/gds_dates.py,))

$(TILE_FINAL)/pmu_tile.gds: $(TILE_FINAL)/pmu_tile.odb $(TILE_STAMPS)/gds.sum
	variant=$$(cat $(TILE_FINAL)/variant) && \
	$(TILE_ORFS) FLOW_VARIANT=$$variant do-gds && \
	python3 scripts/gds_dates.py $(TILE_BUILD)/results/asap7/pmu_tile/$$variant/6_final.gds && \
	cp $(TILE_BUILD)/results/asap7/pmu_tile/$$variant/6_final.gds $@

# DEFs of the earlier stages, for the own checks and the early sign-off
$(TILE_DEFS)/2_floorplan.def: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_DEFS)/3_place.def: $(TILE_RESULTS)/3_place.odb
$(TILE_DEFS)/2_floorplan.def $(TILE_DEFS)/3_place.def:
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/def.tcl) RUN_LOG_NAME_STEM=def_$(basename $(@F)) \
		TILE_DEF_ODB=$(abspath $<) TILE_DEF=$(abspath $@)

# the own checks on every DEF written, and on the synthesis netlist; only the
# final layout must pass them
tile-checks: $(TILE_DEFS)/2_floorplan.def $(TILE_DEFS)/3_place.def $(TILE_FINAL)/pmu_tile.def
	@mkdir -p $(TILE_CHECKS)
	for def in $(TILE_DEFS)/2_floorplan.def $(TILE_DEFS)/3_place.def; do \
		name=$$(basename $$def .def); \
		scripts/check_tile_floorplan $$def --flow-config $(TILE_FLOW)/config.mk > $(TILE_CHECKS)/$$name.floorplan.txt 2>&1; \
		scripts/check_slvt $$def > $(TILE_CHECKS)/$$name.slvt.txt 2>&1; \
		echo "$$name: $$(tail -1 $(TILE_CHECKS)/$$name.floorplan.txt), $$(tail -1 $(TILE_CHECKS)/$$name.slvt.txt)"; \
	done
	scripts/check_slvt $(TILE_NETLIST) | tee $(TILE_CHECKS)/synth.slvt.txt
	scripts/check_slvt $(TILE_FINAL)/pmu_tile.def | tee $(TILE_CHECKS)/final.slvt.txt
	scripts/check_tile_floorplan $(TILE_FINAL)/pmu_tile.def --flow-config $(TILE_FLOW)/config.mk \
		| tee $(TILE_CHECKS)/final.floorplan.txt

# Views for the top, one session a corner, and the hand-off files beside
# them. The top's make only reads these files, so it never starts the tile's
# flow: they are rebuilt here, by tile-views, from the final layout.
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,pmu_tile.lef pmu_tile_slow.lib pmu_tile_fast.lib \
	pmu_tile_typical.lib pmu_tile.v pmu_tile.sdc pmu_tile_slow.spef pmu_tile_fast.spef)

$(TILE_VIEW_FILES):
	@echo "$@ is missing: run make tile-views"; exit 1

$(eval $(call content_stamp,$(TILE_STAMPS)/views.sum,$(TILE_SDC) $(TILE_FLOW)/views.tcl,))

$(TILE_BUILD)/views/%.lib: $(TILE_FINAL)/pmu_tile.odb $(TILE_STAMPS)/views.sum
	@mkdir -p $(@D) $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* TILE_VIEWS_ODB=$(abspath $<) TILE_VIEWS_SPEF=$(abspath $(TILE_FINAL)/pmu_tile.spef) \
		TILE_VIEWS=$(abspath $(TILE_VIEWS))
	touch $@

# The platform has one set of extraction rules, so both corners get the same wires.
$(TILE_BUILD)/views/handoff: $(TILE_FINAL)/pmu_tile.odb
	@mkdir -p $(@D) $(TILE_VIEWS)
	cp $(TILE_FINAL)/pmu_tile.v $(TILE_VIEWS)/pmu_tile.v
	cp $(TILE_FINAL)/pmu_tile.sdc $(TILE_VIEWS)/pmu_tile.sdc
	cp $(TILE_FINAL)/pmu_tile.spef $(TILE_VIEWS)/pmu_tile_slow.spef
	cp $(TILE_FINAL)/pmu_tile.spef $(TILE_VIEWS)/pmu_tile_fast.spef
	touch $@

# picture of the routed tile
$(TILE_FINAL)/pmu_tile.png: $(TILE_FINAL)/pmu_tile.def $(TILE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_PICTURE_DEF=$(abspath $<) TILE_PICTURE=$(abspath $@) \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit $(TILE_FLOW)/picture.tcl > $(TILE_FINAL)/picture.log 2>&1 \
		|| { tail -5 $(TILE_FINAL)/picture.log; exit 1; }

# sign-off of the final layout
tile-signoff: $(TILE_FINAL)/pmu_tile.def $(TILE_FINAL)/pmu_tile.gds
	signoff run signoff/pmu_tile.toml

# figures of a stage, with the run time of its steps and the overflow and
# violations of placement and routing
$(TILE_FIGURES)/floorplan.txt: $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/place.txt: $(TILE_RESULTS)/3_place.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/cts.txt: $(TILE_RESULTS)/4_cts.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/route.txt: $(TILE_RESULTS)/6_final.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/final.txt: $(TILE_FINAL)/pmu_tile.odb $(TILE_FLOW)/report.tcl
$(TILE_FIGURES)/floorplan.txt $(TILE_FIGURES)/place.txt $(TILE_FIGURES)/cts.txt $(TILE_FIGURES)/route.txt \
		$(TILE_FIGURES)/final.txt:
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report.tcl) RUN_LOG_NAME_STEM=figures_$(basename $(@F)) \
		TILE_STAGE=$(basename $(@F)) TILE_DATABASE=$(abspath $<) TILE_REPORT=$(abspath $(basename $@)) \
		TILE_SLVT_MAX=$(TILE_SLVT_MAX)
	{ cat $(basename $@).figures && tools/stage_figures.sh $(TILE_LOGS) $(basename $(@F)); } > $@.new
	mv $@.new $@

tile-figures:
	@tools/figures.sh $(wildcard $(addprefix $(TILE_FIGURES)/,synth.txt floorplan.txt place.txt cts.txt route.txt final.txt))

tile-clean:
	rm -rf $(TILE_BUILD)
