VERIFY := build/verify
VERIFY_THREADS := 2
VERIFY_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
VERIFY_CELL_MODELS = $(VERIFY_PLATFORM)/verilog/stdcell

# copies of RTL files, such as a unit with a fault put in, that stand in for
# the files of the same name in every run of this include
RTL_COPIES ?=
verify_rtl = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(RTL_COPIES)),$(file)))
verify_need = $(if $($(1)),,$(error verify.mk: $(1) is not set))

# a run passes on exit 0 with its pass line and no failure in the log
verify_passed = grep -q '$(2)' $(1) && ! grep -q 'FAIL' $(1)

SIMULATE = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed 1

.PHONY: unit fourstate fourstate-tile-rtl fourstate-top-rtl fourstate-tile-netlist fourstate-top-netlist
.PHONY: fourstate-tile-layout fourstate-top-layout
.PHONY: equiv-tile equiv-top equiv-tile-layout equiv-top-layout

# counter wrap, in the simulator and in Verilator
UNIT_BENCH := tests/cases/pmu_counter_wrap_tb.sv
UNIT_FILES = $(call verify_rtl,rtl/pmu_counter.sv) $(UNIT_BENCH)

unit:
	@mkdir -p $(VERIFY)/unit
	@rm -f $(VERIFY)/unit/failed
	@start=$$(date +%s); \
	$(SIMULATE) $(UNIT_FILES) --top pmu_counter_wrap_tb > $(VERIFY)/unit/simulator.log 2>&1; \
	status=$$?; grep -E 'BENCH|ERROR' $(VERIFY)/unit/simulator.log | tail -4 | sed 's/^/unit, simulator: /'; \
	[ $$status -eq 0 ] && $(call verify_passed,$(VERIFY)/unit/simulator.log,^BENCH PASS) \
	&& echo "unit: simulator passed in $$(( $$(date +%s) - start )) s" \
	|| { echo "unit: simulator failed (exit $$status), see $(VERIFY)/unit/simulator.log"; touch $(VERIFY)/unit/failed; }
	@start=$$(date +%s); rm -rf $(VERIFY)/unit/verilator; \
	verilator --binary --timing --timescale 1ns/1ps -j $(VERIFY_THREADS) --Mdir $(VERIFY)/unit/verilator \
		--top-module pmu_counter_wrap_tb -o counter_wrap $(UNIT_FILES) > $(VERIFY)/unit/verilator_build.log 2>&1 \
	|| { tail -20 $(VERIFY)/unit/verilator_build.log; echo "unit: Verilator build failed"; exit 1; }; \
	$(VERIFY)/unit/verilator/counter_wrap > $(VERIFY)/unit/verilator.log 2>&1; \
	status=$$?; grep -E 'BENCH|Error' $(VERIFY)/unit/verilator.log | tail -4 | sed 's/^/unit, Verilator: /'; \
	[ $$status -eq 0 ] && $(call verify_passed,$(VERIFY)/unit/verilator.log,^BENCH PASS) \
	&& echo "unit: Verilator passed in $$(( $$(date +%s) - start )) s" \
	|| { echo "unit: Verilator failed (exit $$status), see $(VERIFY)/unit/verilator.log"; exit 1; }
	@test ! -f $(VERIFY)/unit/failed

# four-state reset check: every register starts unknown, and the kit's cell
# models run without their timing, also for the clock gate in the RTL
FOURSTATE_BENCH := tests/cases/reset_x
FOURSTATE_TILE_NETLIST ?= build/pmu_tile/synth/pmu_tile.v
FOURSTATE_TOP_NETLIST ?= build/pmu_top/synth/pmu_top.v
fourstate_layout = $(firstword $(shell ls -t build/$(1)/final/$(1).v build/$(1)/results/asap7/$(1)/base/6_final.v 2>/dev/null))
FOURSTATE_TILE_LAYOUT ?= $(call fourstate_layout,pmu_tile)
FOURSTATE_TOP_LAYOUT ?= $(call fourstate_layout,pmu_top)
FOURSTATE_SRAM := model/fakeregfile_128x64.sv
FOURSTATE_CELLS := $(VERIFY)/cells/asap7_cells.v

# The kit models only the RVT cells. The LVT and SLVT cells share their
# function, so the netlist runs take renamed copies of the RVT models.
$(FOURSTATE_CELLS):
	@mkdir -p $(@D)
	@test -n "$(wildcard $(VERIFY_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)" \
		|| { echo "fourstate: no cell models in $(VERIFY_CELL_MODELS)"; exit 1; }
	@for vt in R L SL; do \
		sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(VERIFY_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v || exit 1; \
	done > $@.new
	@mv $@.new $@

# $(call fourstate,NAME,FILES,BENCH)
define fourstate
	@mkdir -p $(VERIFY)/fourstate
	@start=$$(date +%s); \
	$(SIMULATE) -nospecify $(2) $(FOURSTATE_BENCH)/$(3).sv --top $(3) > $(VERIFY)/fourstate/$(1).log 2>&1; \
	status=$$?; grep -E '^X |ERROR' $(VERIFY)/fourstate/$(1).log | head -24 | sed 's/^/$(1): /'; \
	[ $$status -eq 0 ] && $(call verify_passed,$(VERIFY)/fourstate/$(1).log,^X PASS) \
	|| { echo "$(1): failed (exit $$status), see $(VERIFY)/fourstate/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

fourstate-tile-rtl:
	$(call verify_need,TILE_RTL)
	$(call fourstate,$@,$(call verify_rtl,$(TILE_RTL)) -v $(wildcard $(VERIFY_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v),pmu_tile_reset_x_tb)

fourstate-top-rtl:
	$(call verify_need,TILE_RTL)
	$(call verify_need,TOP_RTL)
	$(call fourstate,$@,$(call verify_rtl,$(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))) $(FOURSTATE_SRAM) \
		$(addprefix -v ,$(wildcard $(addprefix $(VERIFY_CELL_MODELS)/asap7sc7p5t_,SEQ_RVT_*.v SIMPLE_RVT_*.v))),pmu_top_reset_x_tb)

fourstate-tile-netlist: $(FOURSTATE_CELLS)
	@echo "$@: $(strip $(FOURSTATE_TILE_NETLIST))"
	$(call fourstate,$@,$(FOURSTATE_TILE_NETLIST) -v $(FOURSTATE_CELLS) rtl/pmu_pkg.sv,pmu_tile_reset_x_tb)

fourstate-top-netlist: $(FOURSTATE_CELLS)
	@echo "$@: $(strip $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_TILE_NETLIST))"
	$(call fourstate,$@,$(FOURSTATE_TOP_NETLIST) $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_SRAM) \
		-v $(FOURSTATE_CELLS) rtl/pmu_pkg.sv,pmu_top_reset_x_tb)

fourstate-tile-layout: $(FOURSTATE_CELLS)
	@echo "$@: $(strip $(FOURSTATE_TILE_LAYOUT))"
	$(call fourstate,$@,$(FOURSTATE_TILE_LAYOUT) -v $(FOURSTATE_CELLS) rtl/pmu_pkg.sv,pmu_tile_reset_x_tb)

fourstate-top-layout: $(FOURSTATE_CELLS)
	@echo "$@: $(strip $(FOURSTATE_TOP_LAYOUT) $(FOURSTATE_TILE_LAYOUT))"
	$(call fourstate,$@,$(FOURSTATE_TOP_LAYOUT) $(FOURSTATE_TILE_LAYOUT) $(FOURSTATE_SRAM) \
		-v $(FOURSTATE_CELLS) rtl/pmu_pkg.sv,pmu_top_reset_x_tb)

# the RTL of both levels, and each netlist that has been built, synthesized
# or routed, when make starts
fourstate_built = $(if $(wildcard $(1)),$(if $(wildcard $(2)),$(3)))
FOURSTATE_NETLIST_RUNS := \
	$(call fourstate_built,$(FOURSTATE_TILE_NETLIST),$(FOURSTATE_TILE_NETLIST),fourstate-tile-netlist) \
	$(call fourstate_built,$(FOURSTATE_TILE_NETLIST),$(FOURSTATE_TOP_NETLIST),fourstate-top-netlist) \
	$(call fourstate_built,$(FOURSTATE_TILE_LAYOUT),$(FOURSTATE_TILE_LAYOUT),fourstate-tile-layout) \
	$(call fourstate_built,$(FOURSTATE_TILE_LAYOUT),$(FOURSTATE_TOP_LAYOUT),fourstate-top-layout)

fourstate: fourstate-tile-rtl fourstate-top-rtl $(FOURSTATE_NETLIST_RUNS)
	@echo "fourstate: not run for want of a netlist: $(strip $(or $(filter-out $(FOURSTATE_NETLIST_RUNS),\
		fourstate-tile-netlist fourstate-top-netlist fourstate-tile-layout fourstate-top-layout),none))"

# Equivalence of each level's netlists with its RTL. Synthesis runs again with
# the same script and settings and leaves its inner stages as hints for the
# checker. The checker runs in the real folder with its inputs one folder
# below, and only exit 0 passes.
EQCHECK := $(VERIFY)/eqcheck
EQCHECK_BUDGET_S := 600
EQCHECK_TILE_NETLIST ?= build/pmu_tile/synth/pmu_tile.v
EQCHECK_TOP_NETLIST ?= build/pmu_top/synth/pmu_top.v
EQCHECK_TILE_ODB ?=
EQCHECK_TOP_ODB ?=
eqcheck_databases = build/$(1)/final/$(1).odb \
	$(addprefix build/$(1)/results/asap7/$(1)/base/,$(addsuffix .odb,6_final 5_route 4_cts 3_place 2_floorplan))
EQCHECK_TILE_VIEW = $(or $(TOP_TILE_SLOW_LIB),build/pmu_tile/abstract/pmu_tile_slow.lib)
EQCHECK_SRAM_LIB = $(VERIFY_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

eqcheck_cells = $(foreach vt,$(TILE_VT),$(foreach kind,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(VERIFY_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
eqcheck_libs_tile = $(eqcheck_cells)
eqcheck_libs_top = $(eqcheck_cells) $(EQCHECK_TILE_VIEW) $(EQCHECK_SRAM_LIB)

# $(call eqcheck_synth,LEVEL,JOB,ENVIRONMENT): the synthesis again, with its stages
define eqcheck_synth
	@rm -rf $(EQCHECK)/$(1)_$(2)
	@mkdir -p $(EQCHECK)/$(1)_$(2)/in
	@start=$$(date +%s); \
	env $(3) SYNTH_TOP=$(1) SYNTH_OUT=$(EQCHECK)/$(1)_$(2)/synth SYNTH_STAGES=$(EQCHECK)/$(1)_$(2)/stages \
		PLATFORM_DIR=$(VERIFY_PLATFORM) SYNTH_THREADS=$(VERIFY_THREADS) SDC_MODE=flow \
		gatesyn tools/eqcheck/synth_stages.tcl > $(EQCHECK)/$(1)_$(2)/stages.log 2>&1 \
	|| { tail -20 $(EQCHECK)/$(1)_$(2)/stages.log; echo "eqcheck: synthesis of $(1) failed"; exit 1; }; \
	echo "$(1) $(2): synthesis with stages in $$(( $$(date +%s) - start )) s"
endef

# $(call eqcheck_run,LEVEL,JOB,SOURCES,EXTRA): reference, job file and proof of in/netlist.v
define eqcheck_run
	@test -n "$(strip $(eqcheck_libs_$(patsubst pmu_%,%,$(1))))" || { echo "eqcheck: no libraries"; exit 1; }
	@start=$$(date +%s); \
	gatesyn ref --top $(1) $(addprefix --lib ,$(eqcheck_libs_$(patsubst pmu_%,%,$(1)))) $(4) --threads $(VERIFY_THREADS) \
		-o $(EQCHECK)/$(1)_$(2)/in/ref.v --findings $(EQCHECK)/$(1)_$(2)/in/findings.txt $(3) \
		> $(EQCHECK)/$(1)_$(2)/ref.log 2>&1 \
	|| { tail -20 $(EQCHECK)/$(1)_$(2)/ref.log; echo "eqcheck: reference of $(1) failed"; exit 1; }; \
	libs=$$(for lib in $(eqcheck_libs_$(patsubst pmu_%,%,$(1))); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s#@LIBERTY@#$${libs%, }#" -e "s#@BUDGET@#$(EQCHECK_BUDGET_S)#" -e "s#@THREADS@#$(VERIFY_THREADS)#" \
		tools/eqcheck/$(1)_$(2).yaml > $(EQCHECK)/$(1)_$(2)/job.yaml; \
	cd -P $(EQCHECK)/$(1)_$(2) && eqcheck --config job.yaml > proof.out 2>&1; \
	status=$$?; grep -o 'Verdict.*' proof.out | sed 's/^/$(1) $(2): /'; \
	echo "$(1) $(2): exit $$status in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep -E 'Found difference|diagnosis' proof.out | head -6; \
		echo "eqcheck: $(1) $(2) not proved, see $(EQCHECK)/$(1)_$(2)/proof.out"; exit 1; }
endef

EQCHECK_TILE_SYNTH_ENV = SYNTH_VT='$(TILE_VT)' SYNTH_DONT_USE='$(TILE_SYNTH_DONT_USE)' \
	SYNTH_PARAMETERS=$(if $(COUNTERS),COUNTERS=$(COUNTERS),none) SYNTH_KEEP=pmu_group \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TILE_SDC) SYNTH_RTL='$(TILE_RTL)'
EQCHECK_TOP_SYNTH_ENV = SYNTH_VT='$(TOP_VT)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_MACRO_LIBS='$(TOP_TILE_SLOW_LIB) $(TOP_RAM_LIB)' SYNTH_MACRO_LEFS='$(TOP_TILE_LEF) $(TOP_RAM_LEF)' \
	SYNTH_SLVT_MAX=$(TILE_SLVT_MAX) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(TOP_RTL)' SYNTH_DONT_TOUCH='$(TOP_SYNTH_DONT_TOUCH)'

equiv-tile: $(EQCHECK_TILE_NETLIST)
	$(call verify_need,TILE_RTL)
	$(call verify_need,TILE_SDC)
	$(call eqcheck_synth,pmu_tile,synth,$(EQCHECK_TILE_SYNTH_ENV))
	@cmp -s $(EQCHECK)/pmu_tile_synth/synth/pmu_tile.v $(EQCHECK_TILE_NETLIST) \
		|| echo "pmu_tile synth: note: the netlist differs from that of the run with stages"
	@cp $(EQCHECK_TILE_NETLIST) $(EQCHECK)/pmu_tile_synth/in/netlist.v
	$(call eqcheck_run,pmu_tile,synth,$(TILE_RTL),$(if $(COUNTERS),-G COUNTERS=$(COUNTERS)))

equiv-top: $(EQCHECK_TOP_NETLIST)
	$(call verify_need,TOP_RTL)
	$(call verify_need,TOP_SDC)
	$(call eqcheck_synth,pmu_top,synth,$(EQCHECK_TOP_SYNTH_ENV))
	@cmp -s $(EQCHECK)/pmu_top_synth/synth/pmu_top.v $(EQCHECK_TOP_NETLIST) \
		|| echo "pmu_top synth: note: the netlist differs from that of the run with stages"
	@cp $(EQCHECK_TOP_NETLIST) $(EQCHECK)/pmu_top_synth/in/netlist.v
	$(call eqcheck_run,pmu_top,synth,$(TOP_RTL))

# The last netlist of the layout flow, written from its newest database. The
# scan chains are proved elsewhere: scan_en is held at 0 and scan_out is taken
# off the reference and off a copy of the netlist.
# $(call eqcheck_layout,LEVEL,DATABASES,DATABASE): the given database, else the newest one
define eqcheck_layout
	@odb=$(3); \
	[ -n "$$odb" ] || odb=$$(ls -t $(2) 2>/dev/null | head -1); \
	[ -f "$$odb" ] || { echo "eqcheck: no layout database of $(1)"; exit 1; }; \
	echo "$(1) layout: netlist from $$odb"; \
	ODB_FILE=$$(realpath $$odb) VERILOG_FILE=$(abspath $(EQCHECK)/$(1)_layout/in/full.v) \
		laypnr -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(EQCHECK)/$(1)_layout/write.log 2>&1 \
	&& [ -s $(EQCHECK)/$(1)_layout/in/full.v ] \
	|| { tail -20 $(EQCHECK)/$(1)_layout/write.log; echo "eqcheck: no netlist written from $$odb"; exit 1; }
	@tools/eqcheck/drop_output.sh scan_out $(EQCHECK)/$(1)_layout/in/full.v $(EQCHECK)/$(1)_layout/in/netlist.v
	@rm $(EQCHECK)/$(1)_layout/in/full.v
endef

equiv-tile-layout:
	$(call verify_need,TILE_RTL)
	$(call eqcheck_synth,pmu_tile,layout,$(EQCHECK_TILE_SYNTH_ENV))
	$(call eqcheck_layout,pmu_tile,$(call eqcheck_databases,pmu_tile),$(EQCHECK_TILE_ODB))
	$(call eqcheck_run,pmu_tile,layout,$(TILE_RTL),--remove-port scan_out $(if $(COUNTERS),-G COUNTERS=$(COUNTERS)))

equiv-top-layout:
	$(call verify_need,TOP_RTL)
	$(call eqcheck_synth,pmu_top,layout,$(EQCHECK_TOP_SYNTH_ENV))
	$(call eqcheck_layout,pmu_top,$(call eqcheck_databases,pmu_top),$(EQCHECK_TOP_ODB))
	@tools/eqcheck/tie_box_pins.py pmu_tile scan_in 8 $(EQCHECK)/pmu_top_layout/in/netlist.v \
		$(EQCHECK)/pmu_top_layout/in/netlist.v
	$(call eqcheck_run,pmu_top,layout,$(TOP_RTL),--remove-port scan_out)

# The tile stops elaboration at a counter count that leaves a group without
# whole beats. The synthesis front end elaborates it at each value.
COUNTERS_REFUSED := 56 72 88
COUNTERS_ACCEPTED := 48 64 80 96

.PHONY: counters-check
counters-check:
	@mkdir -p $(VERIFY)/counters
	@models="$(wildcard $(VERIFY_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)"; \
	test -n "$$models" || { echo "counters-check: no cell models in $(VERIFY_CELL_MODELS)"; exit 1; }; \
	for n in $(COUNTERS_REFUSED) $(COUNTERS_ACCEPTED); do \
		log=$(VERIFY)/counters/$$n.log; \
		gatesyn lint --top pmu_tile -G COUNTERS=$$n $$(printf -- '-v %s ' $$models) $(call verify_rtl,$(TILE_RTL)) > $$log 2>&1; \
		status=$$?; \
		case " $(COUNTERS_REFUSED) " in \
		*" $$n "*) \
			if [ $$status -eq 1 ] && grep -q "COUNTERS is $$n, and must be a multiple of 16" $$log; then \
				echo "counters-check: N = $$n refused"; \
			else echo "counters-check: N = $$n not refused (exit $$status), see $$log"; exit 1; fi ;; \
		*) \
			if [ $$status -eq 0 ]; then echo "counters-check: N = $$n elaborates"; \
			else echo "counters-check: N = $$n fails (exit $$status), see $$log"; exit 1; fi ;; \
		esac; \
	done
