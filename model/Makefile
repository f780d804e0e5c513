BUILD = ../build/model
RUMUR = rumur
RUMURFLAGS = --threads 2 --deadlock-detection stuck --colour off
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
LDLIBS = -lpthread
TIME_LIMIT = 300

MODELS = ring_messages ring_pipeline

# faulty designs and the property that must catch each one
messages_faults = early_clear forward_first credit_on_accept deep_receiver \
  stuck_full resend drop_on_stall late_header set_at_load
pipeline_faults = shallow late_credit fill_gaps lost_credit unchecked_pop \
  credit_at_write

catch.ring_messages-early_clear = take reaches a draining tile
catch.ring_messages-forward_first = packets out of order or interleaved
catch.ring_messages-credit_on_accept = input buffer overflow
catch.ring_messages-deep_receiver = header packed with the timestamp of another take
catch.ring_messages-stuck_full = liveness property "ring returns to idle" violated
catch.ring_messages-resend = packet leaves its tile twice for one take
catch.ring_messages-drop_on_stall = beat lost, repeated or out of order
catch.ring_messages-late_header = tiles report different skip counts
catch.ring_messages-set_at_load = take reaches a draining tile
catch.ring_pipeline-shallow = bubble in a drain
catch.ring_pipeline-late_credit = bubble in a drain
catch.ring_pipeline-fill_gaps = packets interleaved
catch.ring_pipeline-lost_credit = invariant "credits conserved on the output hop" failed
catch.ring_pipeline-unchecked_pop = input buffer underflow
catch.ring_pipeline-credit_at_write = invariant "credits conserved on the input hop" failed

# the shallow node keeps the round trip and loses one buffer entry
edit.ring_pipeline-shallow = s/^  RING_DEPTH : 4;/  RING_DEPTH : 3;/

FAULTS = $(messages_faults:%=ring_messages-%) $(pipeline_faults:%=ring_pipeline-%)

# one thread makes the search order, and so the counterexample found, repeatable
$(FAULTS:%=$(BUILD)/%.c): RUMURFLAGS = --threads 1 --deadlock-detection stuck --colour off

.PHONY: all check negative clean
.SECONDARY:

all: check negative

check: $(MODELS:%=$(BUILD)/%.pass)

negative: $(FAULTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/ring_messages-%.m: ring_messages.m | $(BUILD)
	sed -e 's/^  VARIANT : 0;/  VARIANT : $(shell echo $* | tr a-z A-Z);/' $< > $@
	! cmp -s $< $@

$(BUILD)/ring_pipeline-%.m: ring_pipeline.m | $(BUILD)
	sed -e '$(or $(edit.ring_pipeline-$*),s/^  VARIANT : 0;/  VARIANT : $(shell echo $* | tr a-z A-Z);/)' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# the model must run to the end with no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status), trace in $(BUILD)/$*.log"; exit 1; \
	fi
	touch $@

# the faulty model must stop on exactly its expected counterexample
$(BUILD)/%.caught: $(BUILD)/%.verifier
	rm -f $@
	@test -n '$(catch.$*)' || { echo "$*: no expected counterexample"; exit 1; }
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$(catch.$*)' $(BUILD)/$*.log; then \
	  echo '$*: caught, $(catch.$*)'; \
	else \
	  echo "$*: FAIL (exit $$status), see $(BUILD)/$*.log"; \
	  echo 'expected: $(catch.$*)'; exit 1; \
	fi
	touch $@

clean:
	rm -rf $(BUILD)
