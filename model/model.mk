MODEL_BUILD := build/model
MODEL_PYTHON ?= python3
MODEL_THREADS := 8
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16 -pthread
MODEL_TIME_LIMIT := 300

.PHONY: model model-check vectors

vectors:
	$(MODEL_PYTHON) model/gen_vectors.py

model-check:
	$(MODEL_PYTHON) model/tlr_model.py --self-test
	rm -rf $(MODEL_BUILD)/vectors
	$(MODEL_PYTHON) model/gen_vectors.py --output $(MODEL_BUILD)/vectors
	diff -r tb/vectors $(MODEL_BUILD)/vectors

# murphi models, outside CI
model: $(MODEL_BUILD)/read_protocol $(MODEL_BUILD)/mask_cache
	for name in read_protocol mask_cache; do \
	  echo "$$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "not hit|error|states, .* rules fired" $(MODEL_BUILD)/$$name.log | grep -v "error trace"; \
	  test $$status -eq 0 || { echo "$$name failed with status $$status"; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || exit 1; \
	done

$(MODEL_BUILD)/read_protocol.c: model/read_protocol.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# every step of mask_cache.m is a clock edge, so its final state idles and liveness replaces the deadlock check
$(MODEL_BUILD)/mask_cache.c: model/mask_cache.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/read_protocol $(MODEL_BUILD)/mask_cache: %: %.c
	cc $(MODEL_CFLAGS) -o $@ $<
