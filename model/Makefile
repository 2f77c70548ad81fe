# Murphi models of the remap protocol and the dequeue pipeline, checked with rumur
#
# make -C model model    both models and their seeded faults

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := remap dequeue
REMAP_FAULTS := 1 2 3 4
DEQUEUE_FAULTS := 1 2 3 4

.PHONY: model tools clean
.DELETE_ON_ERROR:

model: $(foreach m,$(MODELS),$(BUILD)/$(m).pass) \
       $(foreach k,$(REMAP_FAULTS),$(BUILD)/remap_fault$(k).fail) \
       $(foreach k,$(DEQUEUE_FAULTS),$(BUILD)/dequeue_fault$(k).fail)
	@echo "model: remap and dequeue pass, every seeded fault is found"

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# Design as described: must finish in time with no error
$(BUILD)/%.pass: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || \
	  { echo "model: $* failed or ran out of time, see $(BUILD)/$*.log"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { echo "model: $* did not report a clean run"; exit 1; }
	grep -E "^[[:space:]]+[0-9]+ states" $(BUILD)/$*.log > $@

# Seeded faults: each must be found (exit status 1 and an error trace)
$(BUILD)/remap_fault%.fail: remap.m | tools $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $(BUILD)/remap_fault$*.m
	grep -q '^  FAULT: $*;' $(BUILD)/remap_fault$*.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $(BUILD)/remap_fault$*.c $(BUILD)/remap_fault$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/remap_fault$* $(BUILD)/remap_fault$*.c -lpthread
	status=0; timeout $(TIME_LIMIT) $(BUILD)/remap_fault$* > $(BUILD)/remap_fault$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "model: seeded fault $* in remap not found (status $$status)"; exit 1; }
	grep -q "error trace" $(BUILD)/remap_fault$*.log
	grep -A2 "error trace for the error" $(BUILD)/remap_fault$*.log | tail -1 > $@

$(BUILD)/dequeue_fault%.fail: dequeue.m | tools $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $(BUILD)/dequeue_fault$*.m
	grep -q '^  FAULT: $*;' $(BUILD)/dequeue_fault$*.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $(BUILD)/dequeue_fault$*.c $(BUILD)/dequeue_fault$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/dequeue_fault$* $(BUILD)/dequeue_fault$*.c -lpthread
	status=0; timeout $(TIME_LIMIT) $(BUILD)/dequeue_fault$* > $(BUILD)/dequeue_fault$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "model: seeded fault $* in dequeue not found (status $$status)"; exit 1; }
	grep -q "error trace" $(BUILD)/dequeue_fault$*.log
	grep -A2 "error trace for the error" $(BUILD)/dequeue_fault$*.log | tail -1 > $@

clean:
	rm -rf $(BUILD)
