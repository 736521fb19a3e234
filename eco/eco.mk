# Functional ECOs

.PHONY: revb-rtl revb-synth revb-bank revb-top revb revb-compare-lsu_bank revb-compare-kowhai_lsu revb-compare-bad

# Rev B sources
# Like rev A's stages, these follow their sources' content stamps. The
# frozen rtl/ stays as it is. Rev B is a patched copy. The patches carry
# one line of context, so they are applied without fuzz, and a patch that no
# longer applies exactly stops the build rather than leaving a reject behind.
REVB_DIR     := build/revb
REVB_PATCHES := eco/revb/bank_drain_threshold.patch eco/revb/top_shared_load.patch

revb-rtl: $(REVB_DIR)/rtl/.patched

$(REVB_DIR)/rtl/.patched: $(call src,$(wildcard rtl/*.sv rtl/macros/*.sv) $(REVB_PATCHES))
	@echo "== revb: copy rtl/ to $(REVB_DIR)/rtl"
	@rm -rf $(REVB_DIR)/rtl
	@mkdir -p $(REVB_DIR)
	@cp -r rtl $(REVB_DIR)/rtl
	@for patch in $(REVB_PATCHES); do \
		echo "== revb: apply $$patch"; \
		patch -p1 -d $(REVB_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@

# Rev B synthesis
# Each level is synthesized from the patched copy with the flow's own
# scripts and settings, into build/revb/NAME.
revb_synth_env = DESIGN=$(1) DESIGN_JSON=designs/$(1)_revb.json SYNTH_DIR=$(REVB_DIR)/$(1)/synth \
	REPORT_DIR=$(REVB_DIR)/$(1)/reports SYNTH_NETLIST=$(REVB_DIR)/$(1)/synth.v

$(REVB_DIR)/lsu_bank/%: export SYNTH_BLACKBOXES :=
$(REVB_DIR)/kowhai_lsu/%: export SYNTH_BLACKBOXES := lsu_bank

$(REVB_DIR)/%/synth/1_read.rtlil: $(REVB_DIR)/rtl/.patched $(call src,designs/%_revb.json flow/synth/read.tcl flow/config.mk)
	@echo "== revb $*: read and elaborate"
	@mkdir -p $(@D)
	@$(call revb_synth_env,$*) $(YOSYS) -l $(@D)/1_read.log -c flow/synth/read.tcl

$(REVB_DIR)/%/synth/2_generic.rtlil: $(REVB_DIR)/%/synth/1_read.rtlil $(call src,flow/synth/generic.tcl)
	@echo "== revb $*: generic logic"
	@$(call revb_synth_env,$*) $(YOSYS) -l $(@D)/2_generic.log -c flow/synth/generic.tcl

$(REVB_DIR)/%/synth.v: $(REVB_DIR)/%/synth/2_generic.rtlil $(call src,flow/synth/map.tcl flow/synth/abc.script)
	@echo "== revb $*: map to cells"
	@$(call revb_synth_env,$*) $(YOSYS) -l $(REVB_DIR)/$*/synth/3_map.log -c flow/synth/map.tcl

$(REVB_DIR)/%/reports/synth_cells.txt: $(REVB_DIR)/%/synth.v $(call src,flow/synth/report.tcl)
	@echo "== revb $*: cell count"
	@mkdir -p $(@D)
	@$(call revb_synth_env,$*) $(YOSYS) -l $(REVB_DIR)/$*/synth/4_report.log -c flow/synth/report.tcl > /dev/null
	@cat $@

revb-synth: $(REVB_DIR)/lsu_bank/reports/synth_cells.txt $(REVB_DIR)/kowhai_lsu/reports/synth_cells.txt

# Rev B on the routed databases
# Each level's ECO starts from rev A's routed database, which rev A's make
# rebuilds unchanged, and writes rev B's database beside it. The top's ECO
# reads the rev B bank's timing views and takes its GDS.
REVB_START_lsu_bank    ?= $(PR_BUILD)/lsu_bank/final.odb
REVB_START_kowhai_lsu  ?= $(PR_BUILD)/kowhai_lsu/final.odb
REVB_LIBS_lsu_bank     := $(SLOW_LIB_FILES) $(call macro_libs,$(BANK_MACROS))
REVB_LIBS_kowhai_lsu   := $(SLOW_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(REVB_DIR)/lsu_bank/6_final_SS.lib
revb_env_lsu_bank       = MACROS="$(BANK_MACROS)"
revb_env_kowhai_lsu     = MACROS="$(TOP_MACROS)" ECO_SIZE_ONLY=1 BLOCK_LIBS="$(REVB_DIR)/lsu_bank/6_final_SS.lib" \
	BLOCK_LIBS_SLOW="$(REVB_DIR)/lsu_bank/6_final_SS.lib" BLOCK_LIBS_FAST="$(REVB_DIR)/lsu_bank/6_final_FF.lib"

# Time for the proofs of the endpoints that simulation finds unchanged
# Endpoints left unproved rest on simulation and on sign-off's equivalence
# check.
REVB_PROOF_SECONDS ?= 1800

# Run one ECO stage script on one level
# Arguments: level, script, log name, extra environment. Each level's ECO
# stages take a pinned thread count, the detailed router's too, so that a
# trial repeats: the bank four, the top eight, since the top's ECO route took
# 84 minutes at four threads.
REVB_THREADS_lsu_bank := 4
REVB_THREADS_kowhai_lsu := 8
revb_run = @echo "== revb $(1): $(2)" && mkdir -p $(REVB_DIR)/$(1)/logs && \
	env DESIGN=$(1) BUILD_DIR=$(REVB_DIR)/$(1) SDC=constraints/$(1).func.sdc NUM_THREADS=$(REVB_THREADS_$(1)) \
	ECO_START=$(REVB_START_$(1)) ECO_NETLIST=$(REVB_DIR)/$(1)/eco/start.v \
	ECO_PATCH=$(REVB_DIR)/$(1)/eco/patch.tcl $(revb_env_$(1)) $(4) \
	/usr/bin/time -f "Elapsed %e s, peak memory %M KB" \
	$(OPENROAD) -no_init -exit $(PD_SCRIPTS)/$(2).tcl > $(REVB_DIR)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 25 $(REVB_DIR)/$(1)/logs/$(3).log; exit 1; }

# Stages of a level's ECO
# Argument: level.
define revb_level
$(REVB_DIR)/$(1)/eco/start.v: $(REVB_START_$(1)) $(call src,$(PD_SCRIPTS)/eco_netlist.tcl)
	$$(call revb_run,$(1),eco_netlist,8_1_eco_netlist)

$(REVB_DIR)/$(1)/eco/patch.tcl: $(REVB_DIR)/$(1)/synth.v $(REVB_DIR)/$(1)/eco/start.v $(call src,eco/eco_patch.py) \
		$(filter $(REVB_DIR)/%,$(REVB_LIBS_$(1)))
	@echo "== revb $(1): patch from the rev B netlist"
	@python3 eco/eco_patch.py --new $(REVB_DIR)/$(1)/synth.v --start $(REVB_DIR)/$(1)/eco/start.v \
		--top $(1) --liberty $(REVB_LIBS_$(1)) --hold scan_en=0 test_mode=0 --prefix eco_revb \
		--proof-seconds $(REVB_PROOF_SECONDS) \
		--work $(REVB_DIR)/$(1)/eco --tcl $$@ --report $(REVB_DIR)/$(1)/eco/patch.json \
		> $(REVB_DIR)/$(1)/logs/8_2_eco_patch.log 2>&1 \
		|| { tail -n 25 $(REVB_DIR)/$(1)/logs/8_2_eco_patch.log; exit 1; }
	@grep "changed\|patch:" $(REVB_DIR)/$(1)/logs/8_2_eco_patch.log | grep -v "  changed"

$(REVB_DIR)/$(1)/5_route.odb: $(REVB_DIR)/$(1)/eco/patch.tcl $(call src,$(PD_SCRIPTS)/eco_route.tcl $(PD_SCRIPTS)/eco_common.tcl) \
		$(call pr_settings,$(1))
	$$(call revb_run,$(1),eco_route,8_3_eco_route)

$(REVB_DIR)/$(1)/6_final.odb $(REVB_DIR)/$(1)/6_final.def $(REVB_DIR)/$(1)/6_final.v \
		$(REVB_DIR)/$(1)/6_final.spef &: $(REVB_DIR)/$(1)/5_route.odb $(call src,$(PD_SCRIPTS)/eco_finish.tcl)
	$$(call revb_run,$(1),eco_finish,8_4_eco_finish)

$(REVB_DIR)/$(1)/6_final.gds: $(REVB_DIR)/$(1)/6_final.def $(call src,$(PD_SCRIPTS)/gds_merge.py)
	@echo "== revb $(1): GDS merge"
	@/usr/bin/time -f "Elapsed %e s, peak memory %M KB" \
		$(KLAYOUT) -b -r $(PD_SCRIPTS)/gds_merge.py -rd def_file=$$< -rd gds_file=$$@ \
		-rd lefs="$$(pd_lefs_$(1))" -rd cell_gds="$(SC_GDS)" \
		-rd block_gds="$$(REVB_GDS_BLOCKS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
		> $(REVB_DIR)/$(1)/logs/8_5_gds_merge.log 2>&1 \
		|| { tail -n 25 $(REVB_DIR)/$(1)/logs/8_5_gds_merge.log; exit 1; }

$(REVB_DIR)/$(1)/final.odb: $(REVB_DIR)/$(1)/6_final.odb
	cp $$< $$@

$(REVB_DIR)/$(1)/final.gds: $(REVB_DIR)/$(1)/6_final.gds
	cp $$< $$@

# Cells added, removed, resized and moved against rev A
$(REVB_DIR)/$(1)/eco/start_cells.tsv: $(REVB_START_$(1)) $(call src,$(PD_SCRIPTS)/eco_dump.tcl)
	$$(call revb_run,$(1),eco_dump,9_3_dump_start,ECO_DUMP_DB=$(REVB_START_$(1)) ECO_DUMP_FILE=$$@)

$(REVB_DIR)/$(1)/eco/final_cells.tsv: $(REVB_DIR)/$(1)/final.odb $(call src,$(PD_SCRIPTS)/eco_dump.tcl)
	$$(call revb_run,$(1),eco_dump,9_4_dump_final,ECO_DUMP_DB=$(REVB_DIR)/$(1)/final.odb ECO_DUMP_FILE=$$@)

revb-compare-$(1): $(REVB_DIR)/$(1)/eco/start_cells.tsv $(REVB_DIR)/$(1)/eco/final_cells.tsv $(call src,eco/eco_compare.py)
	@python3 eco/eco_compare.py --start $(REVB_DIR)/$(1)/eco/start_cells.tsv \
		--eco $(REVB_DIR)/$(1)/eco/final_cells.tsv --level $(1) --list $(REVB_DIR)/$(1)/eco/changes.tsv
endef

$(eval $(call revb_level,lsu_bank))
$(eval $(call revb_level,kowhai_lsu))

# Rev B bank abstract and timing views
# As for rev A, each corner is written in a session of its own.
$(REVB_DIR)/lsu_bank/6_final.lef: $(REVB_DIR)/lsu_bank/final.odb $(call src,$(PD_SCRIPTS)/views_bank.tcl)
	$(call revb_run,lsu_bank,views_bank,9_1_abstract,VIEW=abstract)

$(REVB_DIR)/lsu_bank/6_final_%.lib: $(REVB_DIR)/lsu_bank/final.odb $(REVB_DIR)/lsu_bank/6_final.spef \
		$(call src,$(PD_SCRIPTS)/views_bank.tcl constraints/lsu_bank.func.sdc)
	$(call revb_run,lsu_bank,views_bank,9_2_timing_$*,VIEW=$*)

REVB_BANK_VIEWS := $(REVB_DIR)/lsu_bank/views/lsu_bank

$(REVB_BANK_VIEWS).lef: $(REVB_DIR)/lsu_bank/6_final.lef
	@mkdir -p $(@D)
	cp $< $@

$(REVB_BANK_VIEWS).gds: $(REVB_DIR)/lsu_bank/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REVB_BANK_VIEWS)_%.lib: $(REVB_DIR)/lsu_bank/6_final_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's ECO reads the rev B bank's views and merges its GDS
$(REVB_DIR)/kowhai_lsu/eco/patch.tcl $(REVB_DIR)/kowhai_lsu/5_route.odb \
$(REVB_DIR)/kowhai_lsu/6_final.odb: $(REVB_DIR)/lsu_bank/6_final_SS.lib $(REVB_DIR)/lsu_bank/6_final_FF.lib
$(REVB_DIR)/kowhai_lsu/6_final.gds: REVB_GDS_BLOCKS = $(REVB_DIR)/lsu_bank/6_final.gds
$(REVB_DIR)/kowhai_lsu/6_final.gds: $(REVB_DIR)/lsu_bank/6_final.gds

revb-bank: $(REVB_DIR)/lsu_bank/final.odb $(REVB_DIR)/lsu_bank/final.gds $(REVB_DIR)/lsu_bank/6_final.lef \
	$(foreach corner,SS TT FF,$(REVB_DIR)/lsu_bank/6_final_$(corner).lib) \
	$(REVB_BANK_VIEWS).lef $(REVB_BANK_VIEWS).gds $(foreach corner,SS TT FF,$(REVB_BANK_VIEWS)_$(corner).lib)
revb-top: $(REVB_DIR)/kowhai_lsu/final.odb $(REVB_DIR)/kowhai_lsu/final.gds
revb: revb-bank revb-top

# ECO size check on a bad input
# The case's ECO moves one gate, resizes one and adds a register on a clock
# net of its own outside every scan chain, so it must fail on all three.
ECO_COMPARE_CASE := tests/cases/eco_compare_new_flop
revb-compare-bad:
	@echo "== eco_compare on a case with a new register outside the clock tree, expected to fail"
	@python3 eco/eco_compare.py --start $(ECO_COMPARE_CASE)/start.tsv --eco $(ECO_COMPARE_CASE)/eco.tsv \
		--level case > $(REVB_DIR)/eco_compare_bad.log 2>&1; status=$$?; cat $(REVB_DIR)/eco_compare_bad.log; \
	if [ $$status -eq 0 ]; then echo "eco_compare passed the bad case"; exit 1; fi; \
	for fault in "not an existing leaf" "in no scan chain" "over the limit"; do \
		grep -q "FAIL.*$$fault" $(REVB_DIR)/eco_compare_bad.log \
			|| { echo "eco_compare did not report: $$fault"; exit 1; }; \
	done; \
	echo "eco_compare failed on the bad case, as expected"
