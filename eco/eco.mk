# Functional ECOs

.PHONY: revb-rtl

# Rev B sources
# The frozen rtl/ stays as it is. Rev B is a patched copy. The patches carry
# one line of context, so they are applied without fuzz, and a patch that no
# longer applies exactly stops the build rather than leaving a reject behind.
REVB_DIR     := build/revb
REVB_PATCHES := eco/revb/bank_drain_threshold.patch eco/revb/top_shared_load.patch

revb-rtl: $(REVB_DIR)/rtl/.patched

$(REVB_DIR)/rtl/.patched: $(wildcard rtl/*.sv rtl/macros/*.sv) $(REVB_PATCHES)
	@echo "== revb: copy rtl/ to $(REVB_DIR)/rtl"
	@rm -rf $(REVB_DIR)/rtl
	@mkdir -p $(REVB_DIR)
	@cp -r rtl $(REVB_DIR)/rtl
	@for patch in $(REVB_PATCHES); do \
		echo "== revb: apply $$patch"; \
		patch -p1 -d $(REVB_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@
