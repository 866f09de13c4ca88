BUILD ?= ../../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := iommu_link iommu_link_progress context_pipeline

.PHONY: model all clean
.SECONDARY:
model all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# the progress run repeats the link model with one line per queue, because
# the liveness pass at two lines takes longer than five minutes
$(BUILD)/iommu_link_progress.m: iommu_link.m | $(BUILD)
	sed -e 's/^  PROGRESS: false;/  PROGRESS: true;/' -e 's/^  LINES: 2;/  LINES: 1;/' $< > $@
	grep -q '^  PROGRESS: true;' $@
	grep -q '^  LINES: 1;' $@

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
