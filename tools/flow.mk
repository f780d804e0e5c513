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

# $(call content_stamp,STAMP,FILES,WORDS) keeps STAMP, whose time changes
# only with the content of FILES or with WORDS, so that a stage that depends
# on it is redone only then. The stamp is brought up to date while the
# makefile is read, so that make -n and make -q see it as it will be; a file
# that is missing then counts as a content of its own.
define content_stamp
$(shell mkdir -p $(dir $(1)); { sha256sum $(2) 2>&1; printf '%s\n' '$(strip $(3))'; } > $(1).new; if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi)
$(1): ;
endef

# $(call copy_changed,FROM,TO) leaves TO and its time alone when FROM is the same
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# seconds since START, into FILE: $(call seconds,START,FILE)
seconds = echo $$(( $$(date +%s) - $(1) )) > $(2)

# the four tools of the project, before anything runs
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
