# Scan, clock tree, routing, GDS and views

.PHONY: route-bank views-bank route-top repair-bank repair-top

# Build folder of the back-end stages
PR_BUILD ?= build

# Threads of the detailed router and the repair after it
# Every other stage takes NUM_THREADS. Results repeat at a fixed count. The
# top's router runs alone on the machine once the bank is signed off.
ROUTE_THREADS_lsu_bank := 8
ROUTE_THREADS_kowhai_lsu := 12

# Run one stage script on one level and time it
# Arguments: level, script, log name, extra environment.
pr_run = @echo "== $(1): $(2)" && mkdir -p $(PR_BUILD)/$(1)/logs && \
	env DESIGN=$(1) BUILD_DIR=$(PR_BUILD)/$(1) NETLIST=$(PR_BUILD)/$(1)/synth.v \
	SDC=constraints/$(1).func.sdc $(pd_env_$(1)) $(pr_env_$(1)) $(4) \
	/usr/bin/time -f "Elapsed %e s, peak memory %M KB" \
	$(OPENROAD) -no_init -exit $(PD_SCRIPTS)/$(2).tcl > $(PR_BUILD)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 25 $(PR_BUILD)/$(1)/logs/$(3).log; exit 1; }

pr_settings = $(PD_COMMON) $(call src,$(PD_SCRIPTS)/settings_$(1).tcl $(PD_SCRIPTS)/route_settings_$(1).tcl)

# Cells that the GDS merge may leave without layout
# The kit's SRAMs have none. A level's hardened blocks come from GDS_BLOCKS.
GDS_ALLOW_EMPTY ?= fake(ram|regfile)

# Routed database that each level finishes from
# Both levels finish from their detailed route, and the repair after routing
# (make repair-top, repair-bank) stays outside the chain. On the fourth-pass
# top it took setup from -279.2 to -239.7 ps at SS (TNS -100.1 to -64.7 ns),
# but routing every net again moved the clock tree's wires and left longer
# port wires behind its hold cells: hold at FF went from -22.4 to -34.7 ps
# and slew over the limit from 15 to 167 pins (runs/top_route_repair.rst).
# On the first freeze's bank it made setup worse, -65.9 to -172.9 ps, with a
# gate copy sized on estimated wires that then drove 241.5 ps into six store
# buffer entries' gate enables.
ROUTED_lsu_bank := 5_route
ROUTED_kowhai_lsu := 5_route

# Stages of a level
# Argument: level.
define pr_level
$(PR_BUILD)/$(1)/4_1_scan.odb: $(PR_BUILD)/$(1)/3_place.odb $(call src,$(PD_SCRIPTS)/scan_stitch.tcl) $(call pr_settings,$(1))
	$$(call pr_run,$(1),scan_stitch,4_1_scan)

$(PR_BUILD)/$(1)/4_cts.odb: $(PR_BUILD)/$(1)/4_1_scan.odb $(call src,$(PD_SCRIPTS)/cts.tcl) $(call src,constraints/$(1).func.sdc)
	$$(call pr_run,$(1),cts,4_2_cts)

$(PR_BUILD)/$(1)/5_1_grt.odb: $(PR_BUILD)/$(1)/4_cts.odb $(call src,$(PD_SCRIPTS)/global_route.tcl)
	$$(call pr_run,$(1),global_route,5_1_global_route)

$(PR_BUILD)/$(1)/5_route.odb: $(PR_BUILD)/$(1)/5_1_grt.odb $(call src,$(PD_SCRIPTS)/detail_route.tcl)
	$$(call pr_run,$(1),detail_route,5_2_detail_route,NUM_THREADS=$(ROUTE_THREADS_$(1)))

# Repair on the routed database
# The first stage repairs slew, setup and hold on the extracted wires and
# moves only new and resized cells, the second routes every net again.
$(PR_BUILD)/$(1)/5_3_repair_place.odb: $(PR_BUILD)/$(1)/5_route.odb \
		$(call src,$(PD_SCRIPTS)/route_repair.tcl $(PD_SCRIPTS)/eco_common.tcl)
	$$(call pr_run,$(1),route_repair,5_3_route_repair,NUM_THREADS=$(ROUTE_THREADS_$(1)))

$(PR_BUILD)/$(1)/5_3_repair.odb: $(PR_BUILD)/$(1)/5_3_repair_place.odb $(call src,$(PD_SCRIPTS)/route_repair_route.tcl)
	$$(call pr_run,$(1),route_repair_route,5_4_route_repair_route,NUM_THREADS=$(ROUTE_THREADS_$(1)))

$(PR_BUILD)/$(1)/6_final.odb $(PR_BUILD)/$(1)/6_final.def $(PR_BUILD)/$(1)/6_final.v \
		$(PR_BUILD)/$(1)/6_final.spef &: \
		$(PR_BUILD)/$(1)/$(ROUTED_$(1)).odb $(call src,$(PD_SCRIPTS)/finish.tcl)
	$$(call pr_run,$(1),finish,6_1_finish,ROUTED=$(ROUTED_$(1)))

$(PR_BUILD)/$(1)/6_final.gds: $(PR_BUILD)/$(1)/6_final.def $(call src,$(PD_SCRIPTS)/gds_merge.py)
	@echo "== $(1): GDS merge"
	@/usr/bin/time -f "Elapsed %e s, peak memory %M KB" \
		$(KLAYOUT) -b -r $(PD_SCRIPTS)/gds_merge.py -rd def_file=$$< -rd gds_file=$$@ \
		-rd lefs="$$(pd_lefs_$(1))" -rd cell_gds="$(SC_GDS)" \
		-rd block_gds="$$(GDS_BLOCKS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
		> $(PR_BUILD)/$(1)/logs/6_2_gds_merge.log 2>&1 \
		|| { tail -n 25 $(PR_BUILD)/$(1)/logs/6_2_gds_merge.log; exit 1; }

$(PR_BUILD)/$(1)/final.odb: $(PR_BUILD)/$(1)/6_final.odb
	cp $$< $$@

$(PR_BUILD)/$(1)/final.gds: $(PR_BUILD)/$(1)/6_final.gds
	cp $$< $$@

# Every stage reads the level's settings
$(PR_BUILD)/$(1)/4_cts.odb $(PR_BUILD)/$(1)/5_1_grt.odb $(PR_BUILD)/$(1)/5_route.odb \
$(PR_BUILD)/$(1)/5_3_repair_place.odb $(PR_BUILD)/$(1)/5_3_repair.odb \
$(PR_BUILD)/$(1)/6_final.odb: $(call pr_settings,$(1))
endef

$(eval $(call pr_level,lsu_bank))

# Bank abstract and timing models from the routed bank
# Each corner is written in a session of its own, since with several corners
# loaded every model takes the slow corner's clock to output.
$(PR_BUILD)/lsu_bank/6_final.lef: $(PR_BUILD)/lsu_bank/final.odb $(call src,$(PD_SCRIPTS)/views_bank.tcl)
	$(call pr_run,lsu_bank,views_bank,7_1_abstract,VIEW=abstract)

$(PR_BUILD)/lsu_bank/6_final_%.lib: $(PR_BUILD)/lsu_bank/final.odb $(PR_BUILD)/lsu_bank/6_final.spef \
		$(call src,$(PD_SCRIPTS)/views_bank.tcl constraints/lsu_bank.func.sdc)
	$(call pr_run,lsu_bank,views_bank,7_2_timing_$*,VIEW=$*)

# Copies of the bank's views where the top's sign-off reads them
BANK_VIEWS := $(PR_BUILD)/lsu_bank/views/lsu_bank

$(BANK_VIEWS).lef: $(PR_BUILD)/lsu_bank/6_final.lef
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEWS).gds: $(PR_BUILD)/lsu_bank/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEWS)_%.lib: $(PR_BUILD)/lsu_bank/6_final_%.lib
	@mkdir -p $(@D)
	cp $< $@

route-bank: $(PR_BUILD)/lsu_bank/final.odb $(PR_BUILD)/lsu_bank/final.gds
repair-bank: $(PR_BUILD)/lsu_bank/5_3_repair.odb
views-bank: $(PR_BUILD)/lsu_bank/final.odb $(PR_BUILD)/lsu_bank/final.gds $(PR_BUILD)/lsu_bank/6_final.lef $(foreach corner,SS TT FF,$(PR_BUILD)/lsu_bank/6_final_$(corner).lib) \
	$(BANK_VIEWS).lef $(BANK_VIEWS).gds $(foreach corner,SS TT FF,$(BANK_VIEWS)_$(corner).lib)

# Bank views at the top
# The top is built on the routed bank's abstract and timing views, or with
# BANK_FROM=placed on the placed bank's abstract and models (see place.mk).
# The top's GDS takes the routed bank's GDS. For a GDS of the top alone,
# empty BANK_GDS and add lsu_bank to GDS_ALLOW_EMPTY.
ifeq ($(BANK_FROM),placed)
BANK_LIB_SLOW ?= $(PR_BUILD)/lsu_bank/3_place_SS.lib
BANK_LIB_FAST ?= $(PR_BUILD)/kowhai_lsu/lsu_bank_3_place_FF.lib
else
BANK_LIB_SLOW ?= $(PR_BUILD)/lsu_bank/6_final_SS.lib
BANK_LIB_FAST ?= $(PR_BUILD)/lsu_bank/6_final_FF.lib
endif
BANK_GDS ?= $(PR_BUILD)/lsu_bank/6_final.gds
pr_env_kowhai_lsu = BLOCK_LIBS="$(BANK_LIB_SLOW)" BLOCK_LIBS_SLOW="$(BANK_LIB_SLOW)" \
	BLOCK_LIBS_FAST="$(BANK_LIB_FAST)"

$(eval $(call pr_level,kowhai_lsu))

# Fast-corner model of the placed bank
# The slow model read at the fast corner asked up to 190 ps more hold at the
# bank's inputs than the bank's fast timing gives, so the top's fast corner
# reads a model of its own, written in a session with the fast views alone.
$(PR_BUILD)/kowhai_lsu/lsu_bank_3_place_FF.lib: $(PR_BUILD)/lsu_bank/3_place.odb \
		$(call src,$(PD_SCRIPTS)/bank_model_fast.tcl) $(PD_COMMON) $(call src,$(PD_SCRIPTS)/settings_lsu_bank.tcl)
	@echo "== kowhai_lsu: bank_model_fast"
	@mkdir -p $(PR_BUILD)/kowhai_lsu/logs
	@env DESIGN=lsu_bank BUILD_DIR=$(PR_BUILD)/lsu_bank SDC=constraints/lsu_bank.func.sdc \
		$(pd_env_lsu_bank) MODEL_FILE=$@ \
		$(OPENROAD) -no_init -exit $(PD_SCRIPTS)/bank_model_fast.tcl \
		> $(PR_BUILD)/kowhai_lsu/logs/4_0_bank_model_fast.log 2>&1 \
		|| { tail -n 25 $(PR_BUILD)/kowhai_lsu/logs/4_0_bank_model_fast.log; exit 1; }

$(PR_BUILD)/kowhai_lsu/4_cts.odb: $(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(call src,$(PD_SCRIPTS)/cts_top_balance.tcl)
$(PR_BUILD)/kowhai_lsu/6_final.gds: GDS_BLOCKS = $(BANK_GDS)
$(PR_BUILD)/kowhai_lsu/6_final.gds: $(BANK_GDS)

route-top: $(PR_BUILD)/kowhai_lsu/final.odb $(PR_BUILD)/kowhai_lsu/final.gds
repair-top: $(PR_BUILD)/kowhai_lsu/5_3_repair.odb
