# model checking of the recovery protocol, outside CI
# usage: make -C model model [BUILD=dir]

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
MODELS := recovery_messages engine_pipeline engine_pipeline_tasks closing_pass

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.run
model: $(MODELS:%=$(BUILD)/%.result)

# the pipeline model with the task lane, on two indexes and two lines
$(BUILD)/engine_pipeline_tasks.m: murphi/engine_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/^  INDEXES: 3;/  INDEXES: 2;/' -e 's/^  LINES: 3;/  LINES: 2;/' -e 's/^  TASKS: false;/  TASKS: true;/' $< > $@
	grep -q '^  TASKS: true;' $@
	grep -q '^  LINES: 2;' $@

$(BUILD)/%.c: murphi/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads 4 --symmetry-reduction heuristic --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 4 --symmetry-reduction heuristic --deadlock-detection stuck --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and a time-out also fails
$(BUILD)/%.result: $(BUILD)/%.run
	timeout 900 $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep "states," $(BUILD)/$*.log | tee $@

clean:
	rm -rf $(BUILD)
