# Kowhai-LSU build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/config.mk

SIGNOFF := signoff run -j $(NUM_THREADS)
YOSYS   := yosys -q

.PHONY: all synth synth-bank synth-top check check-bank check-top early early-bank early-top test signoff signoff-bank model clean
.SECONDARY:

all: synth

# Content stamps
# Stages follow their inputs' content, not their dates. Each source file
# has a stamp under build/stamps that changes only with its checksum, and
# every stage depends on the stamps of its sources. The stamps are brought
# up to date while make reads this file, before it compares any dates, and
# have no rule of their own: a stage that names a file outside these folders
# stops with no rule for its stamp.
STAMPS := build/stamps
STAMPED_SOURCES := $(sort $(shell find rtl designs flow constraints scripts eco tests/cases -type f 2> /dev/null))
STAMPS_UPDATED := $(shell scripts/stamp.sh $(STAMPS) $(STAMPED_SOURCES) 2>&1)
$(if $(STAMPS_UPDATED),$(info $(STAMPS_UPDATED)))
src = $(patsubst %,$(STAMPS)/%.md5,$(1))

# Synthesis, one level at a time
synth: synth-bank synth-top
synth-bank: build/lsu_bank/reports/synth_cells.txt
synth-top: build/kowhai_lsu/reports/synth_cells.txt

# The top reads the bank's sources too, so both levels load every memory
# macro, and the top keeps the bank as a black box.
export MACRO_NAMES := $(BANK_MACROS) $(TOP_MACROS)
export MACRO_LIBS := $(call macro_libs,$(MACRO_NAMES))
build/lsu_bank/%: export SYNTH_BLACKBOXES :=
build/kowhai_lsu/%: export SYNTH_BLACKBOXES := lsu_bank

synth_env = DESIGN=$(1) DESIGN_JSON=designs/$(1).json SYNTH_DIR=build/$(1)/synth \
	REPORT_DIR=build/$(1)/reports SYNTH_NETLIST=build/$(1)/synth.v

# Each level is read again only when one of its own design files changes.
design_files = $(shell python3 -c "import glob, json; \
	print(' '.join(f for p in json.load(open('designs/$(1).json'))['files'] for f in sorted(glob.glob(p))))")

.SECONDEXPANSION:
build/%/synth/1_read.rtlil: $(call src,designs/%.json flow/synth/read.tcl flow/config.mk) \
		$$(call src,$$(call design_files,$$*))
	@echo "== $*: read and elaborate"
	@mkdir -p $(@D)
	@$(call synth_env,$*) $(YOSYS) -l $(@D)/1_read.log -c flow/synth/read.tcl

build/%/synth/2_generic.rtlil: build/%/synth/1_read.rtlil $(call src,flow/synth/generic.tcl)
	@echo "== $*: generic logic"
	@$(call synth_env,$*) $(YOSYS) -l $(@D)/2_generic.log -c flow/synth/generic.tcl

build/%/synth.v: build/%/synth/2_generic.rtlil $(call src,flow/synth/map.tcl flow/synth/abc.script)
	@echo "== $*: map to cells"
	@$(call synth_env,$*) $(YOSYS) -l build/$*/synth/3_map.log -c flow/synth/map.tcl

build/%/reports/synth_cells.txt: build/%/synth.v $(call src,flow/synth/report.tcl)
	@echo "== $*: cell count"
	@mkdir -p $(@D)
	@$(call synth_env,$*) $(YOSYS) -l build/$*/synth/4_report.log -c flow/synth/report.tcl > /dev/null
	@cat $@

# Floorplan, power grid and placement
-include flow/place.mk

# Own checks of the routed levels
include flow/ownchecks.mk

# Four-state reset check
include flow/xcheck.mk

# Rev B, held for the B stepping
include eco/eco.mk
BANK_EARLY_INPUT ?= build/lsu_bank/synth.v

# Hand-off views
include flow/handoff.mk

# Sources, design and bench of each level
check: check-bank check-top
check-bank:
	$(SIGNOFF) signoff/lsu_bank.toml --only lock,design,bench,coverage,mutants
check-top:
	$(SIGNOFF) signoff/kowhai_lsu.toml --only lock,design,bench,coverage,mutants

# Constraints and taps before routing
early: early-bank early-top
early-bank: $(BANK_EARLY_INPUT)
	$(SIGNOFF) signoff/lsu_bank.toml --early $(BANK_EARLY_INPUT)
early-top: build/kowhai_lsu/synth.v
	$(SIGNOFF) signoff/kowhai_lsu.toml --early build/kowhai_lsu/synth.v

# Continuous integration
# Three groups go side by side: both levels' sign-off runs of the sources
# and bench (four threads each), the four-state and own-check cases, and the
# flow from synthesis through the bank's placement with its early checks.
# Each group reports its time.
.PHONY: test test-bench test-own test-flow
test:
	@start=$$(date +%s); $(MAKE) -j 3 -O test-bench test-own test-flow; status=$$?; \
		echo "== make test took $$(( $$(date +%s) - start )) s"; exit $$status

test-bench:
	@start=$$(date +%s); $(MAKE) -j 2 -O check; status=$$?; \
		echo "== test-bench took $$(( $$(date +%s) - start )) s"; exit $$status

test-own:
	@start=$$(date +%s); $(MAKE) xcheck xcheck-bad own-checks-bad; status=$$?; \
		echo "== test-own took $$(( $$(date +%s) - start )) s"; exit $$status

test-flow:
	@start=$$(date +%s); $(MAKE) synth && $(MAKE) place-bank && $(MAKE) -j 2 -O early && \
		$(MAKE) check-floorplan; status=$$?; \
		echo "== test-flow took $$(( $$(date +%s) - start )) s"; exit $$status

# Whole sign-off
# Both levels and both revisions are built to GDS from a clean checkout,
# the bank first, since the top reads its abstract and views. Rev B of each
# level is an ECO on rev A's routed database of that level, and rev B's top
# reads rev B's bank. Each level's whole run reads the finished run of its
# banks (its levels check), so a top's run starts once its bank's has ended.
# The bank's whole run (four threads) runs beside the top's route (twelve)
# and rev B's bank (four). The top's whole run (eleven), rev B's top (eight),
# the own checks and rev B's top run (eleven) then run one after another.
# Rev B's top routes in about 31 GB, and the kernel ended that route for lack
# of memory twice, once beside the top's whole run and once beside the own
# checks. Each run writes build/signoff/NAME, and the own checks read rev
# A's. A failing step does not stop the next one, nor a failing own check
# the others, and the target fails if any did.
SIGNOFF_TOP := signoff run -j 11

.PHONY: signoff-top signoff-revb-bank signoff-revb-top
signoff:
	$(MAKE) synth
	$(MAKE) route-bank views-bank
	status=0; \
	$(MAKE) -j 3 -k signoff-bank route-top signoff-revb-bank || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) revb-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) signoff-revb-top || status=1; \
	exit $$status

signoff-bank:
	$(SIGNOFF) signoff/lsu_bank.toml

signoff-top:
	$(SIGNOFF_TOP) signoff/kowhai_lsu.toml

signoff-revb-bank: revb-bank
	$(SIGNOFF) signoff/lsu_bank_revb.toml

signoff-revb-top:
	$(SIGNOFF_TOP) signoff/kowhai_lsu_revb.toml

# Protocol models
model:
	$(MAKE) -C model

clean:
	rm -rf build/lsu_bank build/kowhai_lsu build/signoff
