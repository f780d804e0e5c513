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
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/$(1)) RUN_LOG_NAME_STEM=$(basename $(1))
ECO_EXTRACT = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(COMMON)/extract.tcl) EXTRACT_RC=$(abspath $(COMMON)/extract_rc.tcl)

.PHONY: eco-src eco-synth eco-layout eco-timing eco-check eco-equiv
eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done
eco-synth: $(ECO_NETLIST)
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
	if cmp -s $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST); then touch -r $(ECO_NETLIST) $< $@; \
	else cp $(ECO_SYNTH)/run/pmu_top.v $(ECO_NETLIST) && touch -r $(ECO_NETLIST) $@; fi

$(ECO_NETLIST): $(ECO_SYNTH)/done ;

