SYNTHESIS := gatesyn
ROUTER := laypnr
THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
ROUTER_VERSION = $(shell $(ROUTER) -version 2>&1 | grep -m1 source=)

# the stock flow for one level: $(call orfs,CONFIG,BUILD)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(THREADS)

# $(call content_stamp,STAMP,FILES,WORDS) makes a rule for STAMP, whose time
# changes only with the content of FILES or with WORDS, so that a stage that
# depends on it is redone only then
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && printf '%s\n' '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# $(call copy_changed,FROM,TO) leaves TO and its time alone when FROM is the same
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# seconds since START, into FILE: $(call seconds,START,FILE)
seconds = echo $$(( $$(date +%s) - $(1) )) > $(2)

.PHONY: FORCE
FORCE:

# the four tools of the project, before anything runs
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
