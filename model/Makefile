# Protocol models

BUILD   := ../build/model
MODELS  := entry_movement pipeline
THREADS := 4
LIMIT   := 300

.PHONY: all model clean $(MODELS)

all: $(MODELS)

model: all

$(MODELS): %: %.m
	@mkdir -p $(BUILD)
	@echo "model $@: generating C with rumur"
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $<
	@echo "model $@: compiling"
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model $@: FAIL, ran past $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  tail -n 40 $(BUILD)/$@.log; \
	  echo "model $@: FAIL (exit $$status), log in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model $@: PASS in $$elapsed s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$@.log)"

clean:
	rm -rf $(BUILD)
