BUILD ?= ../../../build/model_read_error
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := iommu_link iommu_link_invalidate iommu_link_two_queues iommu_link_progress context_pipeline
FAILS := iommu_link_parser_wrap context_pipeline_parser_wrap

.PHONY: model all clean
.SECONDARY:
model all: $(MODELS:%=$(BUILD)/%.log) $(FAILS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# the parser holds one line until its stop is decided, a line carries one
# packet, and the dispatcher port has no skid.
# with read errors, three queues at two lines passed 16 million states in five
# minutes without finishing, so the main run has two queues. two queues at two
# lines with invalidations passed 36 million, so only the one-line run has them.
$(BUILD)/iommu_link_invalidate.m: iommu_link.m | $(BUILD)
	sed -e 's/^  QUEUES: 2;/  QUEUES: 3;/' \
	    -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  RECORDS: 2;/  RECORDS: 1;/' \
	    -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/' \
	    -e 's/^  HOST_DISABLE: false;/  HOST_DISABLE: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 8

# host disables meet a bad line that is older than a fault of its queue
$(BUILD)/iommu_link_two_queues.m: iommu_link.m | $(BUILD)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  RECORDS: 2;/  RECORDS: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  HOST_DISABLE: false;/  HOST_DISABLE: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 5

$(BUILD)/iommu_link_progress.m: iommu_link.m | $(BUILD)
	sed -e 's/^  QUEUES: 2;/  QUEUES: 3;/' \
	    -e 's/^  PROGRESS: false;/  PROGRESS: true;/' \
	    -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 6

# these runs let an enable pass while the parser holds a line of the queue,
# and each must fail with its message
$(BUILD)/iommu_link_parser_wrap.m: iommu_link.m | $(BUILD)
	sed -e 's/^  QUEUES: 2;/  QUEUES: 1;/' \
	    -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  RECORDS: 2;/  RECORDS: 1;/' \
	    -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  REDIRECTS: true;/  REDIRECTS: false;/' \
	    -e 's/^  HOST_DISABLE: false;/  HOST_DISABLE: true;/' \
	    -e 's/^  PARSER_LIVE: true;/  PARSER_LIVE: false;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 7

$(BUILD)/context_pipeline_parser_wrap.m: context_pipeline.m | $(BUILD)
	sed -e 's/^  PARSER_LIVE: true;/  PARSER_LIVE: false;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(BUILD)/iommu_link_parser_wrap.fail: EXPECT := stale line matches a wrapped epoch\|current bad line of a disabled queue
$(BUILD)/context_pipeline_parser_wrap.fail: EXPECT := waiting stop belongs to an enabled queue\|stop applied after

$(BUILD)/iommu_link.m $(BUILD)/context_pipeline.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on a violation, so the target fails with it
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@

$(BUILD)/%.fail: $(BUILD)/%
	if $< > $@.tmp 2>&1; then echo '$* found no error'; exit 1; fi
	grep -m1 '$(EXPECT)' $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
