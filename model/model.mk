MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_CPUS ?= 0,1
MODEL_TIMEOUT ?= 300
MODELS := messages pipeline

.PHONY: model model-tools
model: $(MODELS:%=$(MODEL_DIR)/%.log)

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc is not installed"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error, deadlock or liveness failure; the
# grep also catches a run that stopped without its summary line
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin FORCE
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< > $@.run 2>&1 || status=$$?; \
	tail -n 8 $@.run; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then echo "model: $* failed, trace in $@.run"; exit 1; fi; \
	mv $@.run $@

.PHONY: FORCE
FORCE:
