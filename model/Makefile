# model checking of the recovery protocol, outside CI
# usage: make -C model model [BUILD=dir]

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
MODELS := recovery_messages engine_pipeline

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.run
model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD)/%.c: murphi/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads 4 --deadlock-detection stuck --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and a time-out also fails
$(BUILD)/%.result: $(BUILD)/%.run
	timeout 300 $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep "states," $(BUILD)/$*.log | tee $@

clean:
	rm -rf $(BUILD)
