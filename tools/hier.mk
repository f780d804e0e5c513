FLAT := build/flat
SCAN := build/scanshift
HIER_THREADS := 2
HIER_ROUTER := laypnr -no_splash -exit
HIER_SIMULATOR := poppy sim --threads $(HIER_THREADS) --build-threads $(HIER_THREADS) --seed 1
HIER_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
HIER_VT := LVT RVT SLVT
HIER_TILE := build/pmu_tile
HIER_TOP := build/pmu_top
HIER_TOP_RESULTS := $(HIER_TOP)/results/asap7/pmu_top/base

.PHONY: flat-timing skew scan-shift scan-shift-tile scan-shift-top hier-selftest
.PHONY: flat-selftest skew-selftest scan-shift-selftest

# libraries of a corner: $(call hier_liberty,SS)
hier_liberty = $(foreach vt,$(HIER_VT),\
	$(foreach kind,AO OA SIMPLE,$(HIER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(HIER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(HIER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(HIER_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
hier_check_files = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error hier.mk: $(file) is missing)))

# newest of the databases given
hier_newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

# The other levels' results are never prerequisites, so that these checks
# never start their flows. A stamp of their content stands in for them and
# changes only with it: $(call hier_stamp,STAMP,FILES)
.PHONY: hier-force
hier-force:
define hier_stamp
$(1): hier-force
	@mkdir -p $$(@D)
	@for file in $(2); do test -f "$$$$file" || { echo "hier: $$$$file is missing"; exit 1; }; done
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# Flat timing: both levels' netlists linked flat, with each level's parasitics,
# one session for each mode and corner.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SDC := constraints/pmu_top.sdc
FLAT_PATHS := 5
FLAT_TILE_NETLIST ?= $(HIER_TILE)/final/pmu_tile.v
hier_tile_spef = $(if $(shell test -f $(1) && test ! $(1) -ot $(FLAT_TILE_NETLIST) && echo yes),$(1),$(HIER_TILE)/final/pmu_tile.spef)
FLAT_TILE_SPEF_SS ?= $(call hier_tile_spef,$(HIER_TILE)/abstract/pmu_tile_slow.spef)
FLAT_TILE_SPEF_FF ?= $(call hier_tile_spef,$(HIER_TILE)/abstract/pmu_tile_fast.spef)

# The top is timed on its routed netlist and parasitics once they exist, and
# until then on parasitics estimated from its newest placed database.
FLAT_TOP_DATABASE ?= $(call hier_newest,$(addprefix $(HIER_TOP_RESULTS)/,5_route.odb 4_cts.odb 3_place.odb))
ifneq ($(and $(wildcard $(HIER_TOP)/final/pmu_top.v),$(wildcard $(HIER_TOP)/final/pmu_top.spef)),)
FLAT_TOP_NETLIST ?= $(HIER_TOP)/final/pmu_top.v
FLAT_TOP_SPEF ?= $(HIER_TOP)/final/pmu_top.spef
FLAT_TOP_SOURCE := routed, $(HIER_TOP)/final
else ifneq ($(and $(wildcard $(HIER_TOP_RESULTS)/6_final.v),$(wildcard $(HIER_TOP_RESULTS)/6_final.spef)),)
FLAT_TOP_NETLIST ?= $(HIER_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(HIER_TOP_RESULTS)/6_final.spef
FLAT_TOP_SOURCE := routed, $(HIER_TOP_RESULTS)/6_final
else
FLAT_TOP_NETLIST ?= $(FLAT)/estimate/pmu_top.v
FLAT_TOP_SPEF ?= $(FLAT)/estimate/pmu_top.spef
FLAT_TOP_SOURCE := estimated from the placement in $(or $(FLAT_TOP_DATABASE),no database)
endif
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF)

$(eval $(call hier_stamp,$(FLAT)/estimate/database.sum,$(FLAT_TOP_DATABASE)))
$(FLAT)/estimate/pmu_top.v $(FLAT)/estimate/pmu_top.spef &: $(FLAT)/estimate/database.sum scripts/hier/top_estimate.tcl
	@test -n "$(FLAT_TOP_DATABASE)" || { echo "flat timing: the top has no placed database"; exit 1; }
	$(call hier_check_files,$(call hier_liberty,SS) $(HIER_TILE)/abstract/pmu_tile_slow.lib)
	@mkdir -p $(FLAT)/estimate
	@echo "flat timing: top parasitics estimated from $(FLAT_TOP_DATABASE)"
	@FLAT_THREADS=$(HIER_THREADS) FLAT_TOP_DATABASE=$(FLAT_TOP_DATABASE) FLAT_ESTIMATE=$(FLAT)/estimate \
		FLAT_LIBERTY='$(call hier_liberty,SS) $(HIER_TILE)/abstract/pmu_tile_slow.lib' PLATFORM_DIR=$(HIER_PLATFORM) \
		$(HIER_ROUTER) scripts/hier/top_estimate.tcl > $(FLAT)/estimate/estimate.log 2>&1 \
	|| { tail -20 $(FLAT)/estimate/estimate.log; echo "flat timing: estimate failed"; exit 1; }
	@test -s $(FLAT)/estimate/pmu_top.spef && test -s $(FLAT)/estimate/pmu_top.v

# Counter flops: the accumulator and shadow bits of every counter in every
# group of every tile, 8 tiles x COUNTERS x 64.
SKEW_LIMIT_PS := 120
SKEW_COUNTERS := $(or $(COUNTERS),96)
SKEW_FLOPS := $(shell echo $$((8 * $(SKEW_COUNTERS) * 64)))
SKEW_PATTERNS := u_tile*/u_group*.g_slice*.u_slice.u_counter.low_byte* u_tile*/u_group*.g_slice*.u_slice.u_counter.upper_bits* u_tile*/u_group*.g_slice*.u_slice.shadow*

# the estimate is built here, and the routed files are only read
flat_own = $(filter $(FLAT)/%,$(1))
flat_read = $(filter-out $(FLAT)/%,$(1))

# $(call flat_session,MODE,CORNER)
define flat_session
$(FLAT)/$(1)_$(2)/summary.txt: scripts/hier/flat_timing.tcl scripts/hier/summary.tcl $(FLAT_SDC) $(FLAT)/inputs_$(2).sum \
		$(call flat_own,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(2)))
	$$(call hier_check_files,$$(call hier_liberty,$(2)))
	@mkdir -p $$(@D)
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLAT_THREADS=$(HIER_THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) FLAT_SDC=$(FLAT_SDC) \
		FLAT_LIBERTY='$$(call hier_liberty,$(2))' FLAT_TILES=8 FLAT_PATHS=$(FLAT_PATHS) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
		FLAT_SKEW_FLOPS='$(SKEW_PATTERNS)' \
		$(HIER_ROUTER) scripts/hier/flat_timing.tcl > $$(@D)/session.log 2>&1; \
	status=$$$$?; echo "flat timing: $(1) $(2) in $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	[ $$$$status -eq 0 ] && [ -f $$@ ] \
	|| { grep -E 'Error|ERROR' $$(@D)/session.log | tail -5; echo "flat timing: $(1) $(2) failed, see $$(@D)/session.log"; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call hier_stamp,$(FLAT)/inputs_$(corner).sum,\
	$(call flat_read,$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF_$(corner)) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(corner))))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/summary.txt)
	@echo "flat timing: top $(FLAT_TOP_SOURCE)"
	@tclsh scripts/hier/flat_judge.tcl $(FLAT) $(FLAT_SESSIONS) | tee $(FLAT)/flat_timing.txt

skew: $(FLAT)/func_SS/summary.txt $(FLAT)/func_FF/summary.txt
	@echo "skew: top $(FLAT_TOP_SOURCE)"
	@echo "skew: counter flops $(SKEW_PATTERNS)"
	@tclsh scripts/hier/skew_judge.tcl $(SKEW_LIMIT_PS) $(SKEW_FLOPS) $(FLAT) func_SS func_FF | tee $(FLAT)/skew.txt

# Scan shift through every chain of each level, on the final netlist, or else
# on the last stitched database, with the chain description that the layout
# flow wrote beside it. The kit models only the RVT cells. The LVT and SLVT
# cells share their function, so they run as renamed copies. A stitched
# database still holds its tap cells, which take the platform's empty models.
SCAN_CELLS := $(SCAN)/asap7_cells.v
SCAN_BENCH := tests/cases/scan_shift
SCAN_SRAM := model/fakeregfile_128x64.sv

$(SCAN_CELLS): tools/hier.mk
	@mkdir -p $(@D)
	@test -n "$(wildcard $(HIER_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)" \
		|| { echo "scan shift: no cell models in $(HIER_PLATFORM)/verilog/stdcell"; exit 1; }
	@for vt in R L SL; do \
		sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(HIER_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
			$(HIER_PLATFORM)/verilog/stdcell/empty.v || exit 1; \
	done > $@.new
	@mv $@.new $@

# netlist and chain description of each level, final or else stitched
scan_final = $(and $(wildcard $(1)/final/$(2).v),$(wildcard $(1)/final/scan_chains.tsv))
scan_database = $(call hier_newest,$(addprefix $(1)/results/asap7/$(2)/base/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
SCAN_TILE_FINAL := $(call scan_final,$(HIER_TILE),pmu_tile)
SCAN_TILE_NETLIST ?= $(if $(SCAN_TILE_FINAL),$(HIER_TILE)/final/pmu_tile.v,$(SCAN)/pmu_tile/stitched.v)
SCAN_TILE_CHAINS ?= $(if $(SCAN_TILE_FINAL),$(HIER_TILE)/final,$(HIER_TILE)/reports/asap7/pmu_tile/base)/scan_chains.tsv
SCAN_TOP_FINAL := $(call scan_final,$(HIER_TOP),pmu_top)
SCAN_TOP_NETLIST ?= $(if $(SCAN_TOP_FINAL),$(HIER_TOP)/final/pmu_top.v,$(SCAN)/pmu_top/stitched.v)
SCAN_TOP_CHAINS ?= $(if $(SCAN_TOP_FINAL),$(HIER_TOP)/final,$(HIER_TOP)/reports/asap7/pmu_top/base)/scan_chains.tsv
SCAN_TILE_DATABASE := $(call scan_database,$(HIER_TILE),pmu_tile)
SCAN_TOP_DATABASE := $(call scan_database,$(HIER_TOP),pmu_top)

# the netlist of the last stitched database: $(call scan_write,DATABASE,NETLIST)
define scan_write
	@test -n "$(1)" || { echo "scan shift: no layout database for $(2)"; exit 1; }
	@mkdir -p $(dir $(2))
	@echo "scan shift: netlist from $(1)"
	@ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) \
		$(HIER_ROUTER) $(FLOW_HOME)/scripts/write_verilog.tcl > $(2).log 2>&1 && test -s $(2) \
	|| { tail -20 $(2).log; echo "scan shift: no netlist written from $(1)"; exit 1; }
endef

$(eval $(call hier_stamp,$(SCAN)/pmu_tile/database.sum,$(SCAN_TILE_DATABASE)))
$(SCAN)/pmu_tile/stitched.v: $(SCAN)/pmu_tile/database.sum
	$(call scan_write,$(SCAN_TILE_DATABASE),$@)

$(eval $(call hier_stamp,$(SCAN)/pmu_top/database.sum,$(SCAN_TOP_DATABASE)))
$(SCAN)/pmu_top/stitched.v: $(SCAN)/pmu_top/database.sum
	$(call scan_write,$(SCAN_TOP_DATABASE),$@)

# Every scan flop of the netlists must be in a chain, so the chains' lengths
# add up to the count of scan flops; the spare flops stand off the chains by
# plan and are counted apart: $(call scan_count,CHAINS,NETLIST,COPIES)
scan_flops = $$(grep -E '^\s*SDFH\w+_ASAP7_75t_\w+\s' $(1) | grep -cvE '^\s*\S+\s+\\?spare_')
spare_flops = $$(grep -E '^\s*SDFH\w+_ASAP7_75t_\w+\s' $(1) | grep -cE '^\s*\S+\s+\\?spare_')
define scan_count
	@test -f $(1) || { echo "scan shift: no chain description $(1)"; exit 1; }
	@described=$$(awk 'NR > 1 && NF { total += $$2 } END { print total + 0 }' $(1)); \
	flops=$$(( $(call scan_flops,$(2)) * $(3) + $(if $(4),$(call scan_flops,$(4)),0) )); \
	spares=$$(( $(call spare_flops,$(2)) * $(3) + $(if $(4),$(call spare_flops,$(4)),0) )); \
	echo "scan shift: $$flops scan flops, $$described in the chains of $(1), and $$spares spare flops off them"; \
	[ "$$flops" -eq "$$described" ] || { echo "scan shift: FAIL, $$(( flops - described )) scan flops outside the chains"; exit 1; }
endef

# $(call scan_run,NAME,BENCH,CHAINS,FILES)
define scan_run
	@mkdir -p $(SCAN)/$(1)
	@start=$$(date +%s); \
	$(HIER_SIMULATOR) -nospecify $(4) -v $(SCAN_CELLS) $(SCAN_BENCH)/scan_shift_check.sv $(SCAN_BENCH)/$(2).sv \
		--top $(2) +chains=$(3) > $(SCAN)/$(1)/simulator.log 2>&1; \
	status=$$?; grep -E '^SCAN' $(SCAN)/$(1)/simulator.log | grep -v ': cycle' | sed 's/^/$(1): /'; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN)/$(1)/simulator.log && ! grep -q 'FAIL' $(SCAN)/$(1)/simulator.log \
	|| { grep -E 'SCAN chain [0-9]+: cycle|ERROR|Error' $(SCAN)/$(1)/simulator.log | head -12; \
		echo "$(1): FAIL, see $(SCAN)/$(1)/simulator.log"; exit 1; }
endef

# only a netlist written here is a prerequisite
scan_own = $(filter $(SCAN)/%,$(1))
scan_need = @for file in $(1); do test -f "$$file" || { echo "scan shift: $$file is missing"; exit 1; }; done

scan-shift-tile: $(SCAN_CELLS) $(call scan_own,$(SCAN_TILE_NETLIST))
	@echo "scan-shift-tile: $(SCAN_TILE_NETLIST), chains $(SCAN_TILE_CHAINS)"
	$(call scan_need,$(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS))
	$(call scan_count,$(SCAN_TILE_CHAINS),$(SCAN_TILE_NETLIST),1)
	$(call scan_run,scan-shift-tile,pmu_tile_scan_tb,$(SCAN_TILE_CHAINS),$(SCAN_TILE_NETLIST))

scan-shift-top: $(SCAN_CELLS) $(call scan_own,$(SCAN_TOP_NETLIST))
	@echo "scan-shift-top: $(SCAN_TOP_NETLIST) with $(FLAT_TILE_NETLIST), chains $(SCAN_TOP_CHAINS)"
	$(call scan_need,$(SCAN_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(SCAN_TOP_CHAINS))
	$(call scan_count,$(SCAN_TOP_CHAINS),$(FLAT_TILE_NETLIST),8,$(SCAN_TOP_NETLIST))
	$(call scan_run,scan-shift-top,pmu_top_scan_tb,$(SCAN_TOP_CHAINS),$(SCAN_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(SCAN_SRAM))

scan-shift: scan-shift-tile scan-shift-top

# Each check is seen to fail on a bad input. A session summary with good
# slack must pass, and copies of it with one slack negative, with a line cut
# off and with an unknown line must fail. The skew must fail against a limit
# of 1 ps and a wrong flop count, and the scan shift on a tile netlist whose
# chain 3 is cut at its first flop.
FLAT_SELFTEST := $(FLAT)/selftest
flat-selftest: $(FLAT)/func_SS/summary.txt
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(addprefix $(FLAT_SELFTEST)/,good_SS negative_SS cut_SS unknown_SS)
	@sed -E -e 's/^(setup|hold)_wns_ps .*/\1_wns_ps 5.00/' -e 's/^(setup|hold)_tns_ps .*/\1_tns_ps 0.00/' \
		$< > $(FLAT_SELFTEST)/good_SS/summary.txt
	@sed -E 's/^hold_wns_ps .*/hold_wns_ps -1.00/' $(FLAT_SELFTEST)/good_SS/summary.txt > $(FLAT_SELFTEST)/negative_SS/summary.txt
	@grep -v '^setup_tns_ps' $(FLAT_SELFTEST)/good_SS/summary.txt > $(FLAT_SELFTEST)/cut_SS/summary.txt
	@{ cat $(FLAT_SELFTEST)/good_SS/summary.txt; echo 'slack met'; } > $(FLAT_SELFTEST)/unknown_SS/summary.txt
	@tclsh scripts/hier/flat_judge.tcl $(FLAT_SELFTEST) good_SS > $(FLAT_SELFTEST)/good_SS.txt \
		|| { cat $(FLAT_SELFTEST)/good_SS.txt; echo "flat-selftest: the good summary failed"; exit 1; }
	@echo "flat-selftest: good_SS: $$(tail -1 $(FLAT_SELFTEST)/good_SS.txt)"
	@for case in negative_SS cut_SS unknown_SS; do \
		if tclsh scripts/hier/flat_judge.tcl $(FLAT_SELFTEST) $$case > $(FLAT_SELFTEST)/$$case.txt; then \
			echo "flat-selftest: $$case passed, but must fail"; exit 1; fi; \
		grep '^FAIL' $(FLAT_SELFTEST)/$$case.txt | sed "s/^/flat-selftest: $$case: /"; \
	done
	@echo "flat-selftest: the good summary passes and the three bad ones fail"

skew-selftest: $(FLAT)/func_SS/summary.txt
	@if tclsh scripts/hier/skew_judge.tcl 1 $(SKEW_FLOPS) $(FLAT) func_SS > $(FLAT)/skew_selftest.txt; then \
		echo "skew-selftest: a limit of 1 ps passed, but must fail"; exit 1; fi
	@grep -E '^(FAIL|FIGURE)' $(FLAT)/skew_selftest.txt | sed 's/^/skew-selftest: /'
	@if tclsh scripts/hier/skew_judge.tcl $(SKEW_LIMIT_PS) 100 $(FLAT) func_SS > $(FLAT)/skew_selftest.txt; then \
		echo "skew-selftest: a wrong flop count passed, but must fail"; exit 1; fi
	@grep -E '^FAIL' $(FLAT)/skew_selftest.txt | sed 's/^/skew-selftest: /'
	@echo "skew-selftest: both bad cases fail"

SCAN_BROKEN_CHAIN := 3
scan-shift-selftest: $(SCAN_CELLS) $(call scan_own,$(SCAN_TILE_NETLIST))
	$(call scan_need,$(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS))
	@mkdir -p $(SCAN)/broken
	@flop=$$(awk -v chain=$(SCAN_BROKEN_CHAIN) 'NR > 1 && $$1 == chain { print $$3 }' $(SCAN_TILE_CHAINS)); \
	tclsh scripts/hier/break_chain.tcl $(SCAN_TILE_NETLIST) $(SCAN)/broken/pmu_tile.v "$$flop"
	@if $(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(SCAN)/broken/pmu_tile.v \
		SCAN_TILE_CHAINS=$(SCAN_TILE_CHAINS) SCAN=$(SCAN)/broken SCAN_CELLS=$(SCAN_CELLS) \
		> $(SCAN)/broken/make.log 2>&1; then \
		echo "scan-shift-selftest: the broken netlist passed, but must fail"; exit 1; fi
	@grep -E 'chain [0-9]+: [0-9]+ flops|FAIL' $(SCAN)/broken/make.log | sed 's/^/scan-shift-selftest: /'
	@grep -q 'chain $(SCAN_BROKEN_CHAIN): .* FAIL' $(SCAN)/broken/make.log \
		&& [ $$(grep -c 'chain [0-9]*: .* FAIL' $(SCAN)/broken/make.log) -eq 1 ] \
		|| { echo "scan-shift-selftest: chain $(SCAN_BROKEN_CHAIN) alone must fail"; exit 1; }
	@echo "scan-shift-selftest: the broken chain $(SCAN_BROKEN_CHAIN) fails, and only it"

hier-selftest: flat-selftest skew-selftest scan-shift-selftest
