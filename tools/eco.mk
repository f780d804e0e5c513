ECO_BUILD := build/pmu_top_eco
ECO_FLOW := $(TOP_FLOW)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/pmu_top.v
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_STEPS := $(ECO_BUILD)/steps
ECO_FINAL := $(ECO_BUILD)/final
ECO_TIMING := $(ECO_BUILD)/timing
ECO_CHECK := $(ECO_BUILD)/check
ECO_RESULTS := $(ECO_BUILD)/results/asap7/pmu_top/base
ECO_BASE := $(TOP_FINAL)/pmu_top.odb

# the stock flow in the patch's own folder, with the top's settings and the
# tile's views
ECO_ORFS = $(call orfs,$(TOP_FLOW)/config.mk,$(ECO_BUILD)) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
	TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
	SCAN_TILE_TABLE=$(abspath $(TOP_TILE_CHAINS)) \
	ECO_STEPS=$(abspath $(ECO_STEPS))
# the change's own steps run at a fixed thread count, so that any build
# gives the same routes
ECO_THREADS := 4
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/$(1)) RUN_LOG_NAME_STEM=$(basename $(1)) \
	NUM_CORES=$(ECO_THREADS)
ECO_EXTRACT = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/extract.tcl) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)

.PHONY: eco-src eco-synth eco-layout eco-timing eco-check eco-equiv
eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done
eco-synth: $(ECO_NETLIST)
eco-layout: $(addprefix $(ECO_FINAL)/,pmu_top.odb pmu_top.def pmu_top.v pmu_top.spef pmu_top.sdc pmu_top.gds \
	scan_chains.tsv scan_segments.tsv layout.sha256 spares_used.tsv)
eco-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_TIMING)/$(mode)_$(corner).figures))
eco-check: $(ECO_CHECK)/eco.txt

# Sources of the release with every patch applied, in two parts: the RTL,
# which synthesis reads, and the model and testbench. Each part counts only
# the patches that reach it, and a folder is replaced only where its patched
# content differs, so that a testbench patch leaves synthesis alone.
ECO_RTL_PATCHES := $(foreach patch,$(ECO_PATCHES),$(if $(shell grep -l '^+++ b/rtl/' $(patch)),$(patch)))
$(eval $(call content_stamp,$(ECO_STAMPS)/rtl_src.sum,$(sort $(shell find rtl -type f)) $(ECO_RTL_PATCHES),))
$(eval $(call content_stamp,$(ECO_STAMPS)/bench_src.sum,$(sort $(shell find model tb -type f)) $(ECO_PATCHES),))

# $(call eco_patch,PART,FOLDERS): a patched copy, with FOLDERS put in place where they differ
define eco_patch
	rm -rf $(ECO_SRC).new-$(1)
	mkdir -p $(ECO_SRC).new-$(1) $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC).new-$(1)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC).new-$(1) < $$patch \
		|| { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	for folder in $(2); do \
		diff -r -q $(ECO_SRC).new-$(1)/$$folder $(ECO_SRC)/$$folder > /dev/null 2>&1 && continue; \
		rm -rf $(ECO_SRC)/$$folder && mv $(ECO_SRC).new-$(1)/$$folder $(ECO_SRC)/$$folder || exit 1; \
	done
	rm -rf $(ECO_SRC).new-$(1)
	touch $@
endef

$(ECO_SRC)/rtl.done: $(ECO_STAMPS)/rtl_src.sum
	$(call eco_patch,rtl,rtl)

$(ECO_SRC)/bench.done: $(ECO_STAMPS)/bench_src.sum
	$(call eco_patch,bench,model tb)

# synthesis of the patched top with the release's settings
$(eval $(call content_stamp,$(ECO_STAMPS)/synth.sum,$(TOP_SDC) tools/synth.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF),\
	$(TILE_SLVT_MAX) $(TOP_VT) $(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_DONT_TOUCH) $(SYNTHESIS_VERSION)))

$(ECO_SYNTH)/done: $(ECO_SRC)/rtl.done $(ECO_STAMPS)/synth.sum | $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF)
	@mkdir -p $(ECO_SYNTH)/run
	start=$$(date +%s); \
	SYNTH_TOP=pmu_top SYNTH_OUT=$(ECO_SYNTH)/run PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(ECO_RTL)' SDC_MODE=flow \
	SYNTH_DONT_TOUCH='$(TOP_SYNTH_DONT_TOUCH)' \
	$(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH)/run/synth.log 2>&1 \
	|| { tail -20 $(ECO_SYNTH)/run/synth.log; exit 1; }; \
	$(call seconds,$$start,$(ECO_SYNTH)/run/seconds)
	if cmp -s $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST); then touch $@; \
	else cp $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST) && touch -r $(ECO_NETLIST) $@; fi

$(ECO_NETLIST): $(ECO_SYNTH)/done ;


# The metal change on the routed top of release 1.2, one step a session:
# the edit of the database, the route of the changed nets in a scratch
# session that holds every other wire, and the splice of those routes into
# the edited layout.
ECO_REVISION := 0x03
ECO_ROUTE_LAYERS := ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M3 ECO_TAP_MARGIN=0.06

$(eval $(call content_stamp,$(ECO_STAMPS)/edit.sum,$(ECO_FLOW)/eco_stop_edit.tcl,$(ECO_REVISION)))
$(eval $(call content_stamp,$(ECO_STAMPS)/route.sum,$(ECO_FLOW)/eco_stop_route.tcl,$(ECO_ROUTE_LAYERS)))

$(ECO_STEPS)/1_edit.odb: $(ECO_BASE) $(ECO_STAMPS)/edit.sum
	@mkdir -p $(ECO_STEPS)
	date +%s > $(ECO_STEPS)/start
	$(call ECO_RUN,eco_stop_edit.tcl) ECO_BASE=$(abspath $(ECO_BASE)) ECO_REVISION=$(ECO_REVISION)
	touch -r $@ $(ECO_STEPS)/changed_nets.tsv $(ECO_STEPS)/spares_used.tsv

$(ECO_STEPS)/1_edit.def $(ECO_STEPS)/changed_nets.tsv $(ECO_STEPS)/spares_used.tsv: $(ECO_STEPS)/1_edit.odb ;

$(ECO_STEPS)/2_route.def: $(ECO_STEPS)/1_edit.def $(ECO_STEPS)/changed_nets.tsv $(ECO_STAMPS)/route.sum \
		scripts/route_markers.py
	rm -f $@
	$(call ECO_RUN,eco_stop_route.tcl) $(ECO_ROUTE_LAYERS)
	python3 scripts/route_markers.py $(ECO_STEPS)/2_route_drc.rpt $(ECO_STEPS)/taps.tsv $@ || { rm -f $@; exit 1; }

$(ECO_STEPS)/3_splice.def: $(ECO_STEPS)/2_route.def scripts/def_splice.py
	cd $(ECO_STEPS) && python3 $(abspath scripts/def_splice.py) 1_edit.def 2_route.def changed_nets.tsv taps.tsv \
		3_splice.def.new > splice.txt && mv 3_splice.def.new 3_splice.def
	cat $(ECO_STEPS)/splice.txt

# the final database, DEF and netlist from the spliced layout, then their
# own extraction
$(eval $(call content_stamp,$(ECO_STAMPS)/close.sum,$(ECO_FLOW)/eco_stop_close.tcl,))
$(eval $(call content_stamp,$(ECO_STAMPS)/extract.sum,$(COMMON)/extract.tcl $(COMMON)/extract_rc.tcl,))

$(ECO_FINAL)/pmu_top.odb: $(ECO_STEPS)/3_splice.def $(ECO_STAMPS)/close.sum
	@mkdir -p $(ECO_FINAL)
	$(call ECO_RUN,eco_stop_close.tcl) ECO_FINAL=$(abspath $(ECO_FINAL))
	cp $(ECO_STEPS)/spares_used.tsv $(ECO_FINAL)/spares_used.tsv
	$(call seconds,$$(cat $(ECO_STEPS)/start),$(ECO_STEPS)/seconds)

$(ECO_FINAL)/pmu_top.def $(ECO_FINAL)/pmu_top.v $(ECO_FINAL)/spares_used.tsv: $(ECO_FINAL)/pmu_top.odb ;

$(ECO_FINAL)/pmu_top.spef: $(ECO_FINAL)/pmu_top.odb $(ECO_STAMPS)/extract.sum
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=extract_final EXTRACT_ODB=$(abspath $<) EXTRACT_SPEF=$(abspath $@)

# the constraints stay those of the release
$(ECO_FINAL)/pmu_top.sdc: $(TOP_FINAL)/pmu_top.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/layout.sha256: $(addprefix $(ECO_FINAL)/,pmu_top.odb pmu_top.def pmu_top.v pmu_top.spef)
	cd $(ECO_FINAL) && sha256sum pmu_top.odb pmu_top.def pmu_top.v pmu_top.spef > layout.sha256

# The GDS with the tile's layout merged in, streamed once for each database
# and tile layout, with its dates set to zero.
$(eval $(call content_stamp,$(ECO_STAMPS)/gds.sum,$(TOP_TILE_GDS) scripts/gds_dates.py,))

$(ECO_FINAL)/pmu_top.gds: $(ECO_FINAL)/pmu_top.def $(ECO_STAMPS)/gds.sum
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $@

# the chains of the changed layout, for the scan shift simulation
$(ECO_FINAL)/scan_chains.tsv: $(ECO_FINAL)/pmu_top.odb $(TOP_FLOW)/scan_describe.tcl $(TOP_FLOW)/scan_trace.tcl \
		$(COMMON)/scan_chains.tcl $(TOP_TILE_CHAINS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/scan_describe.tcl) RUN_LOG_NAME_STEM=scan_chains \
		SCAN_DATABASE=$(abspath $<) SCAN_TABLE=$(abspath $@) \
		SCAN_SEGMENTS=$(abspath $(ECO_FINAL)/scan_segments.tsv)

$(ECO_FINAL)/scan_segments.tsv: $(ECO_FINAL)/scan_chains.tsv ;

# timing of the changed top, one mode and one corner a session, on its own
# extraction
$(ECO_TIMING)/%.figures: $(ECO_FINAL)/pmu_top.odb $(ECO_FINAL)/pmu_top.spef $(TOP_FLOW)/timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing.tcl) RUN_LOG_NAME_STEM=timing_$* CORNERS=$$corner \
		TOP_DATABASE=$(abspath $<) TOP_MODE=$$mode TOP_REPORT=$(abspath $(@D))

# slack at the changed register and nets, before and after, at SS and FF
ECO_PATHS_NETS := _06690_ net22851 net10025 net26341 eco_stop_nand eco_stop_data

$(ECO_CHECK)/paths_%.txt: $(ECO_FINAL)/pmu_top.odb $(ECO_FINAL)/pmu_top.spef $(TOP_FINAL)/pmu_top.odb \
		$(ECO_FLOW)/eco_stop_paths.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_stop_paths.tcl) RUN_LOG_NAME_STEM=paths_before_$* \
		CORNERS=$* PATHS_DATABASE=$(abspath $(TOP_FINAL)/pmu_top.odb) PATHS_REPORT=$(abspath $(@D))/before_$*.txt \
		PATHS_NETS='$(ECO_PATHS_NETS)'
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_stop_paths.tcl) RUN_LOG_NAME_STEM=paths_after_$* \
		CORNERS=$* PATHS_DATABASE=$(abspath $(ECO_FINAL)/pmu_top.odb) PATHS_REPORT=$(abspath $(@D))/after_$*.txt \
		PATHS_NETS='$(ECO_PATHS_NETS)'
	{ sed 's/^/release 1.2: /' $(@D)/before_$*.txt; sed 's/^/release 1.2.1: /' $(@D)/after_$*.txt; } > $@

# Own checks of the change: the cells and wires that differ from release
# 1.2 by layer, the floorplan check with the spares that the change uses and
# the new revision, SLVT, and timing of both modes at SS and FF.
$(ECO_CHECK)/eco.txt: $(ECO_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.def $(ECO_FINAL)/spares_used.tsv \
		$(ECO_FINAL)/scan_chains.tsv $(TOP_FINAL)/scan_chains.tsv $(foreach mode,func shift,$(foreach corner,slow fast,\
		$(ECO_TIMING)/$(mode)_$(corner).figures $(TOP_TIMING)/$(mode)_$(corner).figures)) \
		$(ECO_CHECK)/paths_slow.txt $(ECO_CHECK)/paths_fast.txt scripts/def_layer_changes.py scripts/check_top_floorplan
	@mkdir -p $(@D)
	python3 scripts/def_layer_changes.py $(TOP_FINAL)/pmu_top.def $(ECO_FINAL)/pmu_top.def > $(@D)/layers.txt
	scripts/check_top_floorplan $(ECO_FINAL)/pmu_top.def --lef $(TOP_TILE_LEF) --flow-config $(TOP_FLOW)/config.mk \
		--used-spares $(ECO_FINAL)/spares_used.tsv --revision $(ECO_REVISION) > $(@D)/floorplan.txt
	scripts/check_slvt $(ECO_FINAL)/pmu_top.def > $(@D)/slvt.txt
	cmp -s $(TOP_FINAL)/scan_chains.tsv $(ECO_FINAL)/scan_chains.tsv \
		|| { echo "eco-check: the scan chains differ from release 1.2's"; exit 1; }
	{ cat $(ECO_STEPS)/splice.txt; cat $(@D)/layers.txt; \
	echo "spares used"; grep -v '^#' $(ECO_FINAL)/spares_used.tsv; \
	echo "floorplan $$(tail -1 $(@D)/floorplan.txt), SLVT $$(tail -1 $(@D)/slvt.txt), scan chains as in release 1.2"; \
	for run in func_slow func_fast shift_slow shift_fast; do \
		echo "$$run release 1.2: $$(head -4 $(TOP_TIMING)/$$run.figures | tr '\n' ' ')"; \
		echo "$$run release 1.2.1: $$(head -4 $(ECO_TIMING)/$$run.figures | tr '\n' ' ')"; \
	done; \
	cat $(ECO_CHECK)/paths_slow.txt $(ECO_CHECK)/paths_fast.txt; \
	echo "seconds $$(cat $(ECO_STEPS)/seconds)"; } > $@
	cat $@

# equivalence of the changed layout's netlist with the patched RTL, as the
# release's layout is proved
ECO_EQCHECK_SYNTH_ENV = SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(ECO_RTL)' SYNTH_DONT_TOUCH='$(TOP_SYNTH_DONT_TOUCH)'

eco-equiv: EQCHECK := $(ECO_BUILD)/eqcheck
eco-equiv: $(ECO_FINAL)/pmu_top.odb $(ECO_SRC)/rtl.done
	$(call eqcheck_synth,pmu_top,layout,$(ECO_EQCHECK_SYNTH_ENV))
	$(call eqcheck_layout,pmu_top,,$(ECO_FINAL)/pmu_top.odb)
	@tools/eqcheck/tie_box_pins.py pmu_tile scan_in 8 $(EQCHECK)/pmu_top_layout/in/netlist.v \
		$(EQCHECK)/pmu_top_layout/in/netlist.v
	$(call eqcheck_run,pmu_top,layout,$(ECO_RTL),--remove-port scan_out)

# Views of the changed top for the chip, one corner a session, from its
# final database and extraction.
ECO_VIEWS := $(ECO_BUILD)/abstract
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,pmu_top.lef pmu_top_slow.lib pmu_top_fast.lib pmu_top_typical.lib \
	pmu_top_slow.spef pmu_top_fast.spef pmu_top_func.sdc pmu_top_shift.sdc)

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

$(eval $(call content_stamp,$(ECO_STAMPS)/abstract.sum,$(TOP_SDC) $(TOP_FLOW)/views.tcl,))

$(ECO_VIEWS)/pmu_top_%.lib: $(ECO_FINAL)/pmu_top.odb $(ECO_FINAL)/pmu_top.spef $(ECO_STAMPS)/abstract.sum
	@mkdir -p $(@D)
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
		TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIB_FILES)' TOP_VIEWS_ODB=$(abspath $<) \
		TOP_VIEWS_SPEF=$(abspath $(ECO_FINAL)/pmu_top.spef) TOP_VIEWS=$(abspath $(@D))
	@test -s $@ || { echo "$@ was not written, see $(ECO_BUILD)/logs/asap7/pmu_top/base/views_$*.log"; exit 1; }

$(ECO_VIEWS)/pmu_top.lef: $(ECO_VIEWS)/pmu_top_slow.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

$(ECO_VIEWS)/pmu_top_slow.spef $(ECO_VIEWS)/pmu_top_fast.spef: $(ECO_FINAL)/pmu_top.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/pmu_top_%.sdc: $(ECO_FINAL)/pmu_top.odb $(ECO_FINAL)/pmu_top.spef $(TOP_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(ECO_ORFS) $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_$* HANDOFF_ODB=$(abspath $<) \
		HANDOFF_SPEF=$(abspath $(ECO_FINAL)/pmu_top.spef) HANDOFF_CONSTRAINTS=$(abspath $(TOP_SDC)) \
		HANDOFF_SDC=$(abspath $@)
	@test -s $@ || { echo "$@ was not written, see $(ECO_BUILD)/logs/asap7/pmu_top/base/handoff_sdc_$*.log"; exit 1; }
