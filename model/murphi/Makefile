BUILD ?= ../../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := iommu_link iommu_link_invalidate iommu_link_two_queues iommu_link_progress context_pipeline

.PHONY: model all clean
.SECONDARY:
model all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# the main run has no invalidations or host disables, because with them three
# queues at two lines each run far past five minutes; this run adds them with
# one line a queue and one miss slot and one record
$(BUILD)/iommu_link_invalidate.m: iommu_link.m | $(BUILD)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  RECORDS: 2;/  RECORDS: 1;/' \
	    -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/' \
	    -e 's/^  HOST_DISABLE: false;/  HOST_DISABLE: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 7

# two queues keep two lines each with invalidations and disables, so a miss
# can wait behind an older line through several epoch changes
$(BUILD)/iommu_link_two_queues.m: iommu_link.m | $(BUILD)
	sed -e 's/^  QUEUES: 3;/  QUEUES: 2;/' \
	    -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  RECORDS: 2;/  RECORDS: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/' \
	    -e 's/^  HOST_DISABLE: false;/  HOST_DISABLE: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 7

$(BUILD)/iommu_link_progress.m: iommu_link.m | $(BUILD)
	sed -e 's/^  PROGRESS: false;/  PROGRESS: true;/' \
	    -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  ROB_LINES: 1;/  ROB_LINES: 2;/' \
	    -e 's/^  UNREADABLE_XLATE: false;/  UNREADABLE_XLATE: true;/' \
	    -e 's/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 5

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

clean:
	rm -rf $(BUILD)
