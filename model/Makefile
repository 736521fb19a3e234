# Protocol models

BUILD := ../build/model
RUMUR := rumur
THREADS ?= 0
CC := cc
CFLAGS := -O2 -mcx16
MODELS := lsu_messages lsu_pipeline

.PHONY: all selftest clean $(MODELS)

all: selftest $(MODELS)

# Keep the verdict, the covers and every hundredth progress line
$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking"
	@$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	awk '/states explored/ { if (++n % 100) next } { print }' $(BUILD)/$@.log \
	| grep -E "states explored|cover|rror|Assert|invariant|liveness \"|No error|states, "; \
	echo "model $@: exit $$status"; \
	exit $$status

$(BUILD)/%: murphi/%.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

# Check the reference cases, then that a wrong count is caught
selftest:
	python3 lsu_ref.py --selftest
	python3 lsu_ref.py --selftest --bad

clean:
	rm -rf $(BUILD)
