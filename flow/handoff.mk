# Hand-off views

.PHONY: handoff handoff-lsu_bank handoff-kowhai_lsu handoff-revb-lsu_bank handoff-revb-kowhai_lsu

# Views go to build/handoff/NAME/reva and revb
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Extraction corner
# The kit has one set of extraction rules, with one model, which the flow
# extracts as process corner X. Each level therefore hands off one SPEF
# (NAME_X.spef), and the SS, TT and FF timing corners all read it.
HANDOFF_SPEF_CORNER := X

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(1), .gds .lef .v _phys.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	_$(HANDOFF_SPEF_CORNER).spef \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# Stop on a missing or empty file
# The recipes check their inputs too, so that a level that was never built
# (rev B before its ECO, or a run with make -o) stops on the file it lacks.
handoff_need = @for file in $(filter-out $(STAMPS)/%,$(1)); do \
	test -s $$file || { echo "== handoff: $$file is missing or empty"; exit 1; }; done

# Run one view session on one level
# Arguments: level, revision, build folder of the level, view, extra
# environment. The flow's own warnings in the log are shown.
handoff_env_lsu_bank = MACROS="$(BANK_MACROS)"
handoff_env_kowhai_lsu = MACROS="$(TOP_MACROS)"
handoff_run = @echo "== handoff $(1) $(2): $(4)" && mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/logs && \
	env DESIGN=$(1) BUILD_DIR=$(3) VIEWS_DIR=$(HANDOFF_DIR)/$(1)/$(2) VIEW=$(4) $(handoff_env_$(1)) $(5) \
	$(OPENROAD) -no_init -exit $(PD_SCRIPTS)/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4).log 2>&1 \
	|| { tail -n 25 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4).log; exit 1; }; \
	grep -h "WARNING FLW" $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4).log || true

HANDOFF_SCRIPT := $(call src,$(PD_SCRIPTS)/handoff_views.tcl) $(PD_COMMON)

# Views that every level writes alike
# Arguments: level, revision, build folder of the level, build folder of the
# bank whose models the level reads (none for the bank). GDS and SPEF are the
# flow's own, copied under plain names. The constraints are written by
# OpenROAD after reading the project's, on the routed database with both
# corners' parasitics, so that every port budget stands as a plain delay
# from a named register's clock pin. They carry none of the project's
# comments, so the reasons for the exceptions stay in constraints/.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(3)/6_final.gds
	$$(call handoff_need,$$^)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(HANDOFF_SPEF_CORNER).spef: $(3)/6_final.spef
	$$(call handoff_need,$$^)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).v $(HANDOFF_DIR)/$(1)/$(2)/$(1)_phys.v &: $(3)/final.odb $(HANDOFF_SCRIPT)
	$$(call handoff_need,$$^)
	$$(call handoff_run,$(1),$(2),$(3),netlist)

$(HANDOFF_DIR)/$(1)/$(2)/$(1).%.sdc: $(3)/final.odb $(3)/6_final.spef $(HANDOFF_SCRIPT) \
		$(call src,constraints/$(1).%.sdc) $(if $(4),$(4)/6_final_SS.lib $(4)/6_final_FF.lib)
	$$(call handoff_need,$$^)
	$$(call handoff_run,$(1),$(2),$(3),$$*,SDC=constraints/$(1).$$*.sdc \
		$(if $(4),BLOCK_LIBS_SLOW=$(4)/6_final_SS.lib BLOCK_LIBS_FAST=$(4)/6_final_FF.lib))
endef

# Bank abstract and models
# They are the flow's own views of the routed bank, which the top is built
# and signed off on. Arguments: revision, build folder of the bank.
define handoff_bank
$(HANDOFF_DIR)/lsu_bank/$(1)/lsu_bank.lef: $(2)/6_final.lef
	$$(call handoff_need,$$^)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/lsu_bank/$(1)/lsu_bank_%.lib: $(2)/6_final_%.lib
	$$(call handoff_need,$$^)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Top abstract and models
# Each corner's model is written in a session of its own with the bank's
# model of that corner, since with several corners loaded the fast model
# takes the slow clock to output. Arguments: revision, build folder of the
# top, build folder of the bank.
define handoff_top
$(HANDOFF_DIR)/kowhai_lsu/$(1)/kowhai_lsu.lef: $(2)/final.odb $(HANDOFF_SCRIPT)
	$$(call handoff_need,$$^)
	$$(call handoff_run,kowhai_lsu,$(1),$(2),abstract)

$(HANDOFF_DIR)/kowhai_lsu/$(1)/kowhai_lsu_%.lib: $(2)/final.odb $(2)/6_final.spef $(3)/6_final_%.lib \
		$(HANDOFF_SCRIPT) $(call src,constraints/kowhai_lsu.func.sdc)
	$$(call handoff_need,$$^)
	$$(call handoff_run,kowhai_lsu,$(1),$(2),$$*,SDC=constraints/kowhai_lsu.func.sdc BLOCK_LIBS=$(3)/6_final_$$*.lib)
endef

$(eval $(call handoff_level,lsu_bank,reva,$(PR_BUILD)/lsu_bank))
$(eval $(call handoff_level,lsu_bank,revb,$(REVB_DIR)/lsu_bank))
$(eval $(call handoff_level,kowhai_lsu,reva,$(PR_BUILD)/kowhai_lsu,$(PR_BUILD)/lsu_bank))
$(eval $(call handoff_level,kowhai_lsu,revb,$(REVB_DIR)/kowhai_lsu,$(REVB_DIR)/lsu_bank))
$(eval $(call handoff_bank,reva,$(PR_BUILD)/lsu_bank))
$(eval $(call handoff_bank,revb,$(REVB_DIR)/lsu_bank))
$(eval $(call handoff_top,reva,$(PR_BUILD)/kowhai_lsu,$(PR_BUILD)/lsu_bank))
$(eval $(call handoff_top,revb,$(REVB_DIR)/kowhai_lsu,$(REVB_DIR)/lsu_bank))

# Check every view of a level and revision
handoff_check = @for file in $(1); do \
	test -s $$file || { echo "== handoff: $$file is missing or empty"; exit 1; }; \
	echo "== handoff: $$file, $$(stat -c %s $$file) bytes"; done

handoff-lsu_bank: $(call handoff_files,lsu_bank,reva)
	$(call handoff_check,$^)
handoff-kowhai_lsu: $(call handoff_files,kowhai_lsu,reva)
	$(call handoff_check,$^)
handoff-revb-lsu_bank: $(call handoff_files,lsu_bank,revb)
	$(call handoff_check,$^)
handoff-revb-kowhai_lsu: $(call handoff_files,kowhai_lsu,revb)
	$(call handoff_check,$^)
handoff: handoff-lsu_bank handoff-kowhai_lsu handoff-revb-lsu_bank handoff-revb-kowhai_lsu
