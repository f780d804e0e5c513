ECO_BUILD := build/pmu_top_eco
ECO_FLOW := $(TOP_FLOW)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/pmu_top.v
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_CHANGES := $(ECO_BUILD)/changes
ECO_STEPS := $(ECO_BUILD)/steps
ECO_FINAL := $(ECO_BUILD)/final
ECO_TIMING := $(ECO_BUILD)/timing
ECO_CHECK := $(ECO_BUILD)/check
ECO_RESULTS := $(ECO_BUILD)/results/asap7/pmu_top/base
ECO_BASE := $(TOP_FINAL)/pmu_top.odb

include $(ECO_FLOW)/eco_fill.mk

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
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/$(1)) RUN_LOG_NAME_STEM=$(basename $(1))
ECO_EXTRACT = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/extract.tcl) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)

.PHONY: eco-src eco-synth eco-changes eco-layout eco-timing eco-check eco-equiv
eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done
eco-synth: $(ECO_NETLIST)
eco-changes: $(ECO_CHANGES)/registers.tsv
eco-layout: $(addprefix $(ECO_FINAL)/,pmu_top.odb pmu_top.def pmu_top.v pmu_top.spef pmu_top.sdc pmu_top.gds \
	scan_chains.tsv scan_segments.tsv layout.sha256 frozen.toml)
eco-timing: $(foreach corner,slow fast,$(ECO_TIMING)/func_$(corner).figures)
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
	$(TILE_SLVT_MAX) $(TOP_VT) $(TOP_SYNTH_DONT_USE) $(SYNTHESIS_VERSION)))

$(ECO_SYNTH)/done: $(ECO_SRC)/rtl.done $(ECO_STAMPS)/synth.sum | $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF)
	@mkdir -p $(ECO_SYNTH)/run
	start=$$(date +%s); \
	SYNTH_TOP=pmu_top SYNTH_OUT=$(ECO_SYNTH)/run PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(ECO_RTL)' SDC_MODE=flow \
	$(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH)/run/synth.log 2>&1 \
	|| { tail -20 $(ECO_SYNTH)/run/synth.log; exit 1; }; \
	$(call seconds,$$start,$(ECO_SYNTH)/run/seconds)
	if cmp -s $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST); then touch $@; \
	else cp $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST) && touch -r $(ECO_NETLIST) $@; fi

$(ECO_NETLIST): $(ECO_SYNTH)/done ;

# Registers whose data differ between the release's final netlist and the
# patched one, which are proved equal to the RTL elsewhere. The checker pairs
# the registers by name and compares their data, with scan_en held at 0, and
# a register that the release lacks is counted as new.
$(eval $(call content_stamp,$(ECO_STAMPS)/changes.sum,tools/eqcheck/eco_changes.py \
	tools/eqcheck/pmu_top_eco_changes.yaml tools/eqcheck/drop_output.sh tools/eqcheck/tie_box_pins.py,))

$(ECO_CHANGES)/registers.tsv: $(ECO_NETLIST) $(TOP_FINAL)/pmu_top.v $(ECO_STAMPS)/changes.sum
	rm -rf $(ECO_CHANGES)
	mkdir -p $(ECO_CHANGES)/in
	tools/eqcheck/drop_output.sh scan_out $(ECO_NETLIST) $(ECO_CHANGES)/in/patched.v
	tools/eqcheck/drop_output.sh scan_out $(TOP_FINAL)/pmu_top.v $(ECO_CHANGES)/in/full.v
	tools/eqcheck/tie_box_pins.py pmu_tile scan_in 8 $(ECO_CHANGES)/in/full.v $(ECO_CHANGES)/in/release.v
	tools/eqcheck/eco_changes.py pair $(addprefix $(ECO_CHANGES)/in/,patched.v release.v golden.v netlist.v new.txt)
	rm $(ECO_CHANGES)/in/full.v $(ECO_CHANGES)/in/patched.v $(ECO_CHANGES)/in/release.v
	libs=$$(for lib in $(eqcheck_libs_top); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s#@LIBERTY@#$${libs%, }#" -e "s#@BUDGET@#$(EQCHECK_BUDGET_S)#" -e "s#@THREADS@#$(THREADS)#" \
		tools/eqcheck/pmu_top_eco_changes.yaml > $(ECO_CHANGES)/job.yaml
	cd -P $(ECO_CHANGES) && eqcheck --config job.yaml > proof.out 2>&1; \
	status=$$?; grep -o 'Verdict.*' $(ECO_CHANGES)/proof.out | cut -c1-100; \
	[ $$status -le 1 ] || { tail -5 $(ECO_CHANGES)/proof.out; echo "eco-changes: the checker gave no answer (exit $$status)"; exit 1; }
	tools/eqcheck/eco_changes.py list $(ECO_CHANGES)/proof.json $(ECO_CHANGES)/in/new.txt > $@.new
	mv $@.new $@
	@echo "eco-changes: $$(grep -c '^changed' $@) changed and $$(grep -c '^new' $@) new registers"

# Layout of the patch on the release's routed database, one step a session,
# each saved: the patched netlist, placement with the clock and scan joined,
# repair on the placement, routing, and rounds of repair on the extraction.
$(eval $(call content_stamp,$(ECO_STAMPS)/netlist.sum,$(ECO_FLOW)/eco_fill_netlist.tcl,))
$(eval $(call content_stamp,$(ECO_STAMPS)/place.sum,$(ECO_FLOW)/eco_fill_place.tcl $(ECO_FLOW)/eco_fill.mk,))
$(eval $(call content_stamp,$(ECO_STAMPS)/repair.sum,$(ECO_FLOW)/eco_fill_repair.tcl $(ECO_FLOW)/eco_fill_common.tcl \
	$(ECO_FLOW)/eco_fill.mk $(TOP_SDC) $(ECO_FLOW)/cts.mk,))
$(eval $(call content_stamp,$(ECO_STAMPS)/route.sum,$(ECO_FLOW)/eco_fill_route.tcl $(ECO_FLOW)/eco_fill_common.tcl,))
$(eval $(call content_stamp,$(ECO_STAMPS)/extract.sum,$(COMMON)/extract.tcl $(COMMON)/extract_rc.tcl,))
$(eval $(call content_stamp,$(ECO_STAMPS)/close.sum,$(ECO_FLOW)/eco_fill_close.tcl $(ECO_FLOW)/eco_fill_common.tcl \
	$(ECO_FLOW)/eco_fill.mk $(COMMON)/extract_rc.tcl $(TOP_SDC) $(ECO_FLOW)/cts.mk,))
$(eval $(call content_stamp,$(ECO_STAMPS)/views.sum,$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),\
	$(TOP_DONT_USE) $(ROUTER_VERSION)))

$(ECO_STEPS)/1_netlist.odb: $(ECO_BASE) $(ECO_NETLIST) $(ECO_CHANGES)/registers.tsv $(ECO_STAMPS)/netlist.sum \
		$(ECO_STAMPS)/views.sum
	@mkdir -p $(ECO_STEPS)
	date +%s > $(ECO_STEPS)/start
	$(call ECO_RUN,eco_fill_netlist.tcl) ECO_BASE=$(abspath $(ECO_BASE)) ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
		ECO_REGISTERS=$(abspath $(ECO_CHANGES)/registers.tsv)

$(ECO_STEPS)/2_place.odb: $(ECO_STEPS)/1_netlist.odb $(ECO_STAMPS)/place.sum
	$(call ECO_RUN,eco_fill_place.tcl)

$(ECO_STEPS)/3_repair.odb: $(ECO_STEPS)/2_place.odb $(ECO_STAMPS)/repair.sum
	$(call ECO_RUN,eco_fill_repair.tcl)

$(ECO_STEPS)/4_route.odb: $(ECO_STEPS)/3_repair.odb $(ECO_STAMPS)/route.sum
	$(call ECO_RUN,eco_fill_route.tcl)

$(ECO_STEPS)/4_route.spef: $(ECO_STEPS)/4_route.odb $(ECO_STAMPS)/extract.sum
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=extract_route EXTRACT_ODB=$(abspath $<) EXTRACT_SPEF=$(abspath $@)

# the final database, DEF and netlist, then their own extraction
$(ECO_FINAL)/pmu_top.odb: $(ECO_STEPS)/4_route.spef $(ECO_STAMPS)/close.sum
	@mkdir -p $(ECO_FINAL)
	$(call ECO_RUN,eco_fill_close.tcl) ECO_FINAL=$(abspath $(ECO_FINAL)) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)
	$(call seconds,$$(cat $(ECO_STEPS)/start),$(ECO_STEPS)/seconds)

$(ECO_FINAL)/pmu_top.def $(ECO_FINAL)/pmu_top.v: $(ECO_FINAL)/pmu_top.odb ;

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

# the chains of the patched layout, for the scan shift simulation
$(ECO_FINAL)/scan_chains.tsv: $(ECO_FINAL)/pmu_top.odb $(TOP_FLOW)/scan_describe.tcl $(TOP_FLOW)/scan_trace.tcl \
		$(COMMON)/scan_chains.tcl $(TOP_TILE_CHAINS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/scan_describe.tcl) RUN_LOG_NAME_STEM=scan_chains \
		SCAN_DATABASE=$(abspath $<) SCAN_TABLE=$(abspath $@) \
		SCAN_SEGMENTS=$(abspath $(ECO_FINAL)/scan_segments.tsv)

$(ECO_FINAL)/scan_segments.tsv: $(ECO_FINAL)/scan_chains.tsv ;

# the cells that the [frozen] check of sign-off must let pass: those of the
# old cones that were removed, and the new flip-flops, which join the tree
$(ECO_FINAL)/frozen.toml: $(ECO_FINAL)/pmu_top.odb $(ECO_CHANGES)/registers.tsv
	{ echo "# generated by make eco-frozen (tools/eco.mk) from the ECO stage: the cells of"; \
	echo "# the old cones that it removed, and the new flip-flops, which join the clock tree"; \
	echo "[frozen]"; echo "except = ["; \
	{ cat $(ECO_STEPS)/removed.txt; awk -F'\t' '$$1 == "new" { print $$2 }' $(ECO_CHANGES)/registers.tsv; } \
		| sed -e 's/\\//g' -e 's/.*/    "&",/'; \
	echo "]"; } > $@

# timing of the patched top, one corner a session, on its own extraction
$(ECO_TIMING)/func_%.figures: $(ECO_FINAL)/pmu_top.odb $(ECO_FINAL)/pmu_top.spef $(TOP_FLOW)/timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing.tcl) RUN_LOG_NAME_STEM=timing_func_$* CORNERS=$* \
		TOP_DATABASE=$(abspath $<) TOP_MODE=func TOP_REPORT=$(abspath $(@D))

# cells added, removed, moved and resized against the release's DEF, nets
# routed again, the router's violations, the chains and the timing
$(ECO_CHECK)/eco.txt: $(ECO_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.def $(ECO_FINAL)/scan_chains.tsv $(TOP_FINAL)/scan_chains.tsv \
		$(ECO_TIMING)/func_slow.figures $(ECO_TIMING)/func_fast.figures $(ECO_FLOW)/eco_fill_check.tcl
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_fill_check.tcl) RUN_LOG_NAME_STEM=eco_fill_check \
		ECO_RELEASE_DEF=$(abspath $(TOP_FINAL)/pmu_top.def) ECO_FINAL_DEF=$(abspath $(ECO_FINAL)/pmu_top.def) \
		ECO_CHECK=$(abspath $(ECO_CHECK)) > /dev/null
	{ cat $(ECO_CHECK)/cells.txt; \
	echo "router violations $$(grep -c . $$(ls -t $(ECO_BUILD)/reports/asap7/pmu_top/base/eco_fill_*_drc.rpt | head -1))"; \
	echo "chains (release, patched)"; paste $(TOP_FINAL)/scan_chains.tsv $(ECO_FINAL)/scan_chains.tsv | cut -f1,2,7; \
	for corner in slow fast; do echo "func $$corner"; cat $(ECO_TIMING)/func_$$corner.figures; done; \
	echo "seconds $$(cat $(ECO_STEPS)/seconds)"; } > $@
	cat $@

# equivalence of the patched layout's netlist with the patched RTL, as the
# release's layout is proved
ECO_EQCHECK_SYNTH_ENV = SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(ECO_RTL)'

eco-equiv: EQCHECK := $(ECO_BUILD)/eqcheck
eco-equiv: $(ECO_FINAL)/pmu_top.odb $(ECO_SRC)/rtl.done
	$(call eqcheck_synth,pmu_top,layout,$(ECO_EQCHECK_SYNTH_ENV))
	$(call eqcheck_layout,pmu_top,,$(ECO_FINAL)/pmu_top.odb)
	@tools/eqcheck/tie_box_pins.py pmu_tile scan_in 8 $(EQCHECK)/pmu_top_layout/in/netlist.v \
		$(EQCHECK)/pmu_top_layout/in/netlist.v
	$(call eqcheck_run,pmu_top,layout,$(ECO_RTL),--remove-port scan_out)

# the [frozen] exceptions where the patch's sign-off configuration reads them
.PHONY: eco-frozen
eco-frozen: $(ECO_FINAL)/frozen.toml
	$(call copy_changed,$<,signoff/pmu_top_eco_frozen.toml)

# Views of the patched top for the chip, one corner a session, from its final
# database and extraction. Their stamp is abstract.sum, because views.sum
# already holds the tile views that the patch was laid out on.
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
