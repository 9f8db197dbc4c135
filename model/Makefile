# Murphi models of the update protocol, and the reference model's own test

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS_MODEL = -O2 -mcx16

.PHONY: model python clean

model: $(BUILD)/fdb_messages.log $(BUILD)/fdb_pipeline.log

# rumur exits 0 only when no error was found, so a failed check stops make
$(BUILD)/%.log: %.m | $(BUILD)
	timeout 120 rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	timeout 600 cc $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	tail -3 $@

python:
	timeout 300 python3 test_model.py

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
