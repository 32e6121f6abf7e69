# ----------------------------------------------------------------------------
# Makefile : Arucast-CFR implementation flow
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.DELETE_ON_ERROR:
BUILD        := build
ENGINE       := $(BUILD)/flow/cfr_engine
TOP          := $(BUILD)/flow/cfr_top

THREADS      := 4
export QT_QPA_PLATFORM := offscreen
OPENROAD     := openroad -threads $(THREADS) -no_init -exit
YOSYS        := yosys -q
PYTHON_ODB   := openroad -python -no_init -no_splash -exit

RTL          := rtl/cfr_pkg.sv $(filter-out rtl/cfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT          := flow/lib/kit.tcl
SESSION      := $(KIT) flow/lib/session.tcl flow/lib/layout.tcl flow/lib/report.tcl constraints/port_reference.tcl

ENGINE_SDC   := constraints/cfr_engine.func.sdc
TOP_SDC      := constraints/cfr_top.func.sdc

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth-engine floorplan-engine place-engine views-engine clock-engine \
        synth-top floorplan-top place-top clock-top clean FORCE

all: place-top

synth-engine:     $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine:     $(ENGINE)/place.odb
views-engine:     $(ENGINE)/cfr_engine.lef
clock-engine:     $(ENGINE)/clock.odb
synth-top:        $(TOP)/synth.v
floorplan-top:    $(TOP)/floorplan.odb
place-top:        $(TOP)/place.odb
clock-top:        $(TOP)/clock.odb

clean:
	rm -rf $(ENGINE) $(TOP)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's .inputs file holds a hash of its inputs' contents and of its
# settings. It is rewritten only when that hash changes, so a stage is redone
# on a change of content and never on a date alone. The earlier stage that it
# names is built first.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha1sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha1sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs one tool with its log, and prints the log's tail when it fails
define run
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(@D)/$(1).log 2>&1; then tail -30 $(@D)/$(1).log; exit 1; fi; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$(1).log
endef

# ----------------------------------------------------------------------------
# cfr_engine
# ----------------------------------------------------------------------------

ENGINE_ENV   := LEVEL=cfr_engine OUT_DIR=$(ENGINE) NETLIST=$(ENGINE)/synth.v SDC=$(ENGINE_SDC) \
                PORT_REFERENCE=$(ENGINE)/port_reference.tcl

ENGINE_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cfr_engine.json'))['files']))")

$(ENGINE)/synth.inputs: FORCE
	$(call stamp,$(ENGINE_RTL) flow/synth.tcl flow/abc.script $(KIT) flow/cfr_engine/setup.tcl)

$(ENGINE)/synth.v: $(ENGINE)/synth.inputs
	$(call run,synth,cfr_engine,$(ENGINE_ENV) $(YOSYS) -l $(ENGINE)/synth.yosys.log -c flow/synth.tcl)

$(ENGINE)/floorplan.inputs: $(ENGINE)/synth.v FORCE
	$(call stamp,$(ENGINE)/synth.v $(ENGINE_SDC) $(SESSION) flow/lib/floorplan.tcl flow/scan.tcl \
	  flow/cfr_engine/setup.tcl flow/cfr_engine/floorplan.tcl)

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.inputs
	$(call run,floorplan,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(ENGINE)/place_global.inputs: $(ENGINE)/floorplan.odb FORCE
	$(call stamp,$(ENGINE)/floorplan.odb $(ENGINE)/synth.v $(ENGINE_SDC) $(SESSION) flow/lib/global_place.tcl \
	  flow/scan.tcl flow/cfr_engine/setup.tcl)

$(ENGINE)/place_global.odb: $(ENGINE)/place_global.inputs
	$(call run,global_place,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/global_place.tcl)

$(ENGINE)/place.inputs: $(ENGINE)/place_global.odb FORCE
	$(call stamp,$(ENGINE)/place_global.odb $(ENGINE)/synth.v $(ENGINE_SDC) $(SESSION) flow/lib/place.tcl \
	  flow/scan.tcl flow/cfr_engine/setup.tcl)

$(ENGINE)/place.odb: $(ENGINE)/place.inputs
	$(call run,place,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/place.tcl)

$(ENGINE)/clock.inputs: $(ENGINE)/place.odb FORCE
	$(call stamp,$(ENGINE)/place.odb $(ENGINE_SDC) $(SESSION) flow/lib/clock.tcl \
	  flow/cfr_engine/setup.tcl flow/cfr_engine/clock.tcl flow/cfr_engine/eco.tcl)

$(ENGINE)/clock.odb: $(ENGINE)/clock.inputs
	$(call run,clock,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/clock.tcl)

# The top reads the placed engine through these views
$(ENGINE)/views.inputs: $(ENGINE)/place.odb FORCE
	$(call stamp,$(ENGINE)/place.odb $(ENGINE_SDC) $(SESSION) flow/lib/views.tcl flow/cfr_engine/setup.tcl)

$(ENGINE)/cfr_engine.lef $(addprefix $(ENGINE)/cfr_engine_,slow.lib typical.lib fast.lib) &: $(ENGINE)/views.inputs
	$(call run,views_slow,cfr_engine,CORNER=slow $(ENGINE_ENV) $(OPENROAD) flow/lib/views.tcl)
	$(call run,views_typical,cfr_engine,CORNER=typical $(ENGINE_ENV) $(OPENROAD) flow/lib/views.tcl)
	$(call run,views_fast,cfr_engine,CORNER=fast $(ENGINE_ENV) $(OPENROAD) flow/lib/views.tcl)

# ----------------------------------------------------------------------------
# cfr_top
# ----------------------------------------------------------------------------

# The top reads the routed engine's hand-off views from its floorplan on
ENGINE_HANDOFF := $(addprefix $(ENGINE)/handoff/cfr_engine,.lef .v .gds _slow.lib _typical.lib _fast.lib)
ENGINE_VIEWS   := cfr_engine $(addprefix $(ENGINE)/handoff/cfr_engine,.lef _slow.lib _fast.lib)
TOP_ENV        := LEVEL=cfr_top OUT_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) BLOCK_VIEWS="$(ENGINE_VIEWS)" \
                  PORT_REFERENCE=$(TOP)/port_reference.tcl \
                  BLOCK_GDS=$(ENGINE)/handoff/cfr_engine.gds
TOP_BLOCKS     := $(filter-out cfr_engine,$(ENGINE_VIEWS)) $(ENGINE)/handoff/cfr_engine.gds

$(TOP)/synth.inputs: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/abc_nf.script $(KIT) flow/cfr_top/setup.tcl)

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call run,synth,cfr_top,$(TOP_ENV) $(YOSYS) -l $(TOP)/synth.yosys.log -c flow/synth.tcl)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(ENGINE_HANDOFF) FORCE
	$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(TOP_BLOCKS) $(SESSION) flow/lib/floorplan.tcl flow/scan.tcl \
	  flow/cfr_top/setup.tcl flow/cfr_top/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call run,floorplan,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(TOP)/place_global.inputs: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb $(TOP)/synth.v $(TOP_SDC) $(TOP_BLOCKS) \
	  $(SESSION) flow/lib/global_place.tcl flow/scan.tcl flow/cfr_top/setup.tcl)

$(TOP)/place_global.odb: $(TOP)/place_global.inputs
	$(call run,global_place,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/global_place.tcl)

$(TOP)/place.inputs: $(TOP)/place_global.odb FORCE
	$(call stamp,$(TOP)/place_global.odb $(TOP)/synth.v $(TOP_SDC) $(TOP_BLOCKS) \
	  $(SESSION) flow/lib/place.tcl flow/scan.tcl flow/cfr_top/setup.tcl)

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call run,place,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl)

$(TOP)/clock.inputs: $(TOP)/place.odb FORCE
	$(call stamp,$(TOP)/place.odb $(TOP)/scan_chains.rpt $(TOP_SDC) $(TOP_BLOCKS) $(SESSION) flow/lib/clock.tcl \
	  flow/scan.tcl flow/cfr_top/setup.tcl flow/cfr_top/clock.tcl flow/cfr_top/eco.tcl)

$(TOP)/clock.odb: $(TOP)/clock.inputs
	$(call run,clock,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/clock.tcl)

.PHONY: route-top eco-top final-top
route-top: $(TOP)/route.odb
eco-top:   $(TOP)/eco.odb
final-top: $(TOP)/final.gds

$(TOP)/route.inputs: $(TOP)/clock.odb FORCE
	$(call stamp,$(TOP)/clock.odb $(TOP)/port_reference.tcl $(TOP_SDC) $(TOP_BLOCKS) $(SESSION) flow/lib/route.tcl \
	  flow/cfr_top/setup.tcl flow/cfr_top/eco.tcl)

$(TOP)/route.odb: $(TOP)/route.inputs
	$(call run,route,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/route.tcl)

$(TOP)/eco.inputs: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP)/route.odb $(TOP)/route.spef $(TOP_SDC) $(TOP_BLOCKS) $(SESSION) \
	  flow/lib/eco_route.tcl flow/lib/eco.sh flow/cfr_top/setup.tcl)

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call run,eco,cfr_top,$(TOP_ENV) sh flow/lib/eco.sh $(OPENROAD) flow/lib/eco_route.tcl)

$(TOP)/final.inputs: $(TOP)/eco.odb FORCE
	$(call stamp,$(TOP)/eco.odb $(TOP_BLOCKS) $(SESSION) flow/lib/finish.tcl flow/lib/stream.py \
	  flow/cfr_top/setup.tcl)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds &: $(TOP)/final.inputs
	$(call run,finish,cfr_top,$(TOP_ENV) $(OPENROAD) flow/lib/finish.tcl)

# ----------------------------------------------------------------------------
# Routing and hand-off
# ----------------------------------------------------------------------------

.PHONY: route-engine eco-engine final-engine handoff-engine
route-engine:   $(ENGINE)/route.odb
eco-engine:     $(ENGINE)/eco.odb
final-engine:   $(ENGINE)/final.gds
handoff-engine: $(ENGINE)/handoff/cfr_engine.lef

$(ENGINE)/route.inputs: $(ENGINE)/clock.odb FORCE
	$(call stamp,$(ENGINE)/clock.odb $(ENGINE)/port_reference.tcl $(ENGINE_SDC) $(SESSION) flow/lib/route.tcl \
	  flow/cfr_engine/setup.tcl flow/cfr_engine/eco.tcl)

$(ENGINE)/route.odb: $(ENGINE)/route.inputs
	$(call run,route,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/route.tcl)

# Hold that the routed wires took is repaired on the routed database
$(ENGINE)/eco.inputs: $(ENGINE)/route.odb FORCE
	$(call stamp,$(ENGINE)/route.odb $(ENGINE)/route.spef $(ENGINE_SDC) $(SESSION) flow/lib/eco_route.tcl flow/lib/eco.sh \
	  flow/cfr_engine/setup.tcl)

$(ENGINE)/eco.odb: $(ENGINE)/eco.inputs
	$(call run,eco,cfr_engine,$(ENGINE_ENV) sh flow/lib/eco.sh $(OPENROAD) flow/lib/eco_route.tcl)

$(ENGINE)/final.inputs: $(ENGINE)/eco.odb FORCE
	$(call stamp,$(ENGINE)/eco.odb $(SESSION) flow/lib/finish.tcl flow/lib/stream.py \
	  flow/cfr_engine/setup.tcl)

$(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v $(ENGINE)/final.gds &: $(ENGINE)/final.inputs
	$(call run,finish,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/finish.tcl)

# Views of the routed engine for the top, one session a corner

$(ENGINE)/handoff.inputs: $(ENGINE)/final.odb FORCE
	$(call stamp,$(ENGINE)/final.odb $(ENGINE)/final.gds $(ENGINE)/port_reference.tcl $(ENGINE_SDC) $(SESSION) flow/lib/handoff.tcl \
	  flow/cfr_engine/setup.tcl)

$(ENGINE_HANDOFF) &: $(ENGINE)/handoff.inputs
	@mkdir -p $(ENGINE)/handoff
	$(call run,handoff_slow,cfr_engine,CORNER=slow $(ENGINE_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_typical,cfr_engine,CORNER=typical $(ENGINE_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_fast,cfr_engine,CORNER=fast $(ENGINE_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	cp $(ENGINE)/final.gds $(ENGINE)/handoff/cfr_engine.gds

# Plain constraints of each mode for integration
ENGINE_SDC_VIEWS := $(addprefix $(ENGINE)/handoff/cfr_engine_,func.sdc shift.sdc)

$(ENGINE)/handoff/cfr_engine_%.sdc: $(ENGINE)/handoff.inputs constraints/cfr_engine.%.sdc flow/lib/handoff_sdc.tcl
	$(call run,handoff_$*_sdc,cfr_engine,MODE=$* $(ENGINE_ENV) SDC=constraints/cfr_engine.$*.sdc $(OPENROAD) flow/lib/handoff_sdc.tcl)

# The top's views for integration, the same way
TOP_HANDOFF    := $(addprefix $(TOP)/handoff/cfr_top,.lef .v .gds _slow.lib _typical.lib _fast.lib)
TOP_SDC_VIEWS  := $(addprefix $(TOP)/handoff/cfr_top_,func.sdc shift.sdc)

$(TOP)/handoff.inputs: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.gds $(TOP)/port_reference.tcl $(TOP_SDC) $(TOP_BLOCKS) $(SESSION) \
	  flow/lib/handoff.tcl flow/cfr_top/setup.tcl)

$(TOP_HANDOFF) &: $(TOP)/handoff.inputs
	@mkdir -p $(TOP)/handoff
	$(call run,handoff_slow,cfr_top,CORNER=slow $(TOP_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_typical,cfr_top,CORNER=typical BLOCK_TYPICAL=$(ENGINE)/handoff/cfr_engine_typical.lib \
	  $(TOP_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_fast,cfr_top,CORNER=fast $(TOP_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	cp $(TOP)/final.gds $(TOP)/handoff/cfr_top.gds

$(TOP)/handoff/cfr_top_%.sdc: $(TOP)/handoff.inputs constraints/cfr_top.%.sdc flow/lib/handoff_sdc.tcl
	$(call run,handoff_$*_sdc,cfr_top,MODE=$* $(TOP_ENV) SDC=constraints/cfr_top.$*.sdc $(OPENROAD) flow/lib/handoff_sdc.tcl)

.PHONY: handoff
handoff: $(ENGINE_HANDOFF) $(ENGINE_SDC_VIEWS) $(TOP_HANDOFF) $(TOP_SDC_VIEWS)

# ----------------------------------------------------------------------------
# Placed-level checks
# ----------------------------------------------------------------------------

# The flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply
$(ENGINE)/guard.rpt: $(ENGINE)/place.odb flow/lib/guard.tcl
	$(call run,guard,cfr_engine,$(ENGINE_ENV) $(OPENROAD) flow/lib/guard.tcl)

.PHONY: guard-engine check-engine
guard-engine: $(ENGINE)/guard.rpt

# Floorplan and scan targets, and one planted fault that the check must catch
check-engine: $(ENGINE)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_engine --floorplan $(ENGINE)/floorplan.odb --placed $(ENGINE)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_engine --floorplan $(ENGINE)/floorplan.odb --placed $(ENGINE)/place.odb \
	  --plant cell_in_keep_out --expect-fail placed/keep_out_cells > $(ENGINE)/check_planted.log
	@tail -1 $(ENGINE)/check_planted.log

# Small pictures of the placed levels for runs/
.PHONY: pictures
pictures: $(ENGINE)/place.odb $(TOP)/place.odb
	STAGE=place PIXELS=480 $(ENGINE_ENV) $(OPENROAD) flow/lib/picture.tcl > $(ENGINE)/picture.log 2>&1
	STAGE=place PIXELS=960 $(TOP_ENV) $(OPENROAD) flow/lib/picture.tcl > $(TOP)/picture.log 2>&1

# Pin tables of the integration notes, from the floorplans, which place
# the pins. PIN_SOURCE names the run in each table's header.
PIN_SOURCE := this build
.PHONY: pin-tables
pin-tables:
	@mkdir -p doc/pins
	for level in cfr_engine cfr_top cfr_engine_revb cfr_top_revb; do \
	  $(PYTHON_ODB) scripts/pin_table.py $(BUILD)/flow/$$level/floorplan.odb --out doc/pins/$$level.rst \
	    --source "the floorplan of $$level in $(PIN_SOURCE)" || exit 1; \
	done

# The routed top, its east region, and engine 3's pin row over the spine
.PHONY: pictures-final
pictures-final: $(TOP)/final.odb
	STAGE=final PIXELS=1600 $(TOP_ENV) $(OPENROAD) flow/lib/picture.tcl > $(TOP)/picture.log 2>&1
	STAGE=final PIXELS=360 AREA="913 0 992.468 145" NAME=east $(TOP_ENV) $(OPENROAD) flow/lib/picture.tcl >> $(TOP)/picture.log 2>&1
	STAGE=final PIXELS=800 AREA="380 5 430 22" NAME=engine_pins $(TOP_ENV) $(OPENROAD) flow/lib/picture.tcl >> $(TOP)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: xcheck

# No control output may be unknown after both resets, on the synthesized
# netlists. Other netlists can be given as XCHECK_TOP and XCHECK_ENGINE.
XCHECK_TOP    := $(TOP)/synth.v
XCHECK_ENGINE := $(ENGINE)/synth.v

xcheck: $(XCHECK_TOP) $(XCHECK_ENGINE)
	python3 scripts/xcheck.py --netlist $(XCHECK_TOP) --engine-netlist $(XCHECK_ENGINE) --out $(BUILD)/xcheck

.PHONY: vt-engine clocks-engine

# Vt mix at placement and after the tree's timing repair, and a planted swap
# to SLVT that the check must catch
vt-engine: $(ENGINE)/place.odb $(ENGINE)/clock.odb
	$(PYTHON_ODB) scripts/check_vt.py cfr_engine $(ENGINE)/clock.odb \
	  --plant slvt_swap --expect-fail clock/slvt_share > $(ENGINE)/vt_planted.log
	@tail -1 $(ENGINE)/vt_planted.log
	$(PYTHON_ODB) scripts/check_vt.py cfr_engine $(ENGINE)/place.odb $(ENGINE)/clock.odb

# Insertion and skew on the built tree at both corners. The
# placed database has no tree, which the check must report first.
clocks-engine: $(ENGINE)/place.odb $(ENGINE)/clock.odb
	$(ENGINE_ENV) DB=$(ENGINE)/place.odb THREADS=$(THREADS) EXPECT_FAIL=tree/built \
	  $(OPENROAD) scripts/check_clocks.tcl > $(ENGINE)/clocks_unbuilt.log
	@tail -1 $(ENGINE)/clocks_unbuilt.log
	$(ENGINE_ENV) DB=$(ENGINE)/clock.odb THREADS=$(THREADS) $(OPENROAD) scripts/check_clocks.tcl

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

SCAN         := $(BUILD)/scan
SCAN_THREADS := 3
SCAN_SHIFT   := python3 scripts/scan_shift.py

# Scan shift through every chain, on the routed level once it exists
SCAN_ENGINE_DB     ?= $(firstword $(wildcard $(ENGINE)/final.odb) $(ENGINE)/place.odb)
SCAN_ENGINE_CHAINS ?= $(ENGINE)/scan_chains.rpt
SCAN_TOP_DB        ?= $(firstword $(wildcard $(TOP)/final.odb) $(TOP)/place.odb)
# The top's clock stage may rotate chains so that their ends sit near the
# mean clock arrival, and writes the chains as they then stand
SCAN_TOP_CHAINS    ?= $(if $(wildcard $(TOP)/final.odb),$(TOP)/scan_chains_clock.rpt,$(TOP)/scan_chains.rpt)

.PHONY: scan-engine scan-top scan-engine-planted scan-top-planted

scan-engine: $(SCAN_ENGINE_DB)
	$(SCAN_SHIFT) cfr_engine --database $(SCAN_ENGINE_DB) --chains $(SCAN_ENGINE_CHAINS) \
	  --out $(SCAN)/engine --threads $(SCAN_THREADS)

scan-top: $(SCAN_TOP_DB) $(SCAN_ENGINE_DB)
	$(SCAN_SHIFT) cfr_top --database $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
	  --engine-database $(SCAN_ENGINE_DB) --engine-chains $(SCAN_ENGINE_CHAINS) \
	  --out $(SCAN)/top --threads $(SCAN_THREADS)

# Planted faults that must fail their own chain and no other
scan-engine-planted: $(SCAN_ENGINE_DB)
	for fault in cut_chain skip_stage; do \
	  $(SCAN_SHIFT) cfr_engine --database $(SCAN_ENGINE_DB) --chains $(SCAN_ENGINE_CHAINS) \
	    --out $(SCAN)/engine_$$fault --threads $(SCAN_THREADS) --plant $$fault || exit 1; \
	done

scan-top-planted: $(SCAN_TOP_DB) $(SCAN_ENGINE_DB)
	$(SCAN_SHIFT) cfr_top --database $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
	  --engine-database $(SCAN_ENGINE_DB) --engine-chains $(SCAN_ENGINE_CHAINS) \
	  --out $(SCAN)/top_cut_chain --threads $(SCAN_THREADS) --plant cut_chain

FLAT         := $(BUILD)/flat
FLAT_LEVEL   ?= cfr_top
FLAT_THREADS := 2
FLAT_TIMING  := python3 scripts/flat_timing.py $(FLAT_LEVEL) --build $(BUILD) --threads $(FLAT_THREADS)

FLAT_INPUTS_cfr_engine := $(ENGINE)/final.odb
FLAT_INPUTS_cfr_top    := $(TOP)/final.odb $(ENGINE_HANDOFF)

.PHONY: flat-timing

# Setup and hold of the whole hierarchy from the routed netlists and SPEF,
# each mode in its own session. A functional run that leaves out the last
# SPEF (the last engine copy's at the top) must fail first.
# FLAT_LEVEL=cfr_engine times the engine alone.
flat-timing: $(FLAT_INPUTS_$(FLAT_LEVEL))
	@mkdir -p $(FLAT)
	$(FLAT_TIMING) --out $(FLAT)/$(FLAT_LEVEL)/planted --modes func \
	  --plant drop_spef --expect-fail parasitics/slow > $(FLAT)/$(FLAT_LEVEL).planted.log
	@tail -1 $(FLAT)/$(FLAT_LEVEL).planted.log
	$(FLAT_TIMING) --out $(FLAT)/$(FLAT_LEVEL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF      := signoff run
CI           := $(BUILD)/ci

.PHONY: ci ci-model ci-top ci-engine ci-flow-engine ci-early-top

# Runs side by side under make -j; each prints its own verdict
ci: ci-model ci-top ci-engine ci-flow-engine ci-early-top
	@echo "ci: all passed"

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

ci-top:
	$(SIGNOFF) signoff/cfr_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/top

ci-engine:
	$(SIGNOFF) signoff/cfr_engine.toml --only lock,design,bench,mutants --out $(CI)/engine

# Before the tree no port reference is recorded, so the early checks name none
ci-flow-engine: guard-engine check-engine
	$(SIGNOFF) signoff/cfr_engine.toml --early $(ENGINE)/place.odb -D port_reference=

# With the placed engine's views the top's paths through the engines are judged too
ci-early-top: $(TOP)/synth.v $(ENGINE)/cfr_engine.lef
	$(SIGNOFF) signoff/cfr_top.toml --early $(TOP)/synth.v -D engine_views=$(ENGINE) -D port_reference=

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level to GDS and the sign-off command on each level. Each level's
# sign-off starts as soon as its GDS, its views and (at a top) its engine's
# report exist, beside the flows still running: under make -j2 the two
# engines' sign-offs held both job slots and the tops waited (run 31), so
# make signoff runs under -j4, and a top's sign-off no longer waits for the
# other revision's flow. Once every level has its GDS and views, the
# project's own checks on the final databases run SIGNOFF_JOBS at a time,
# each with its log in build/signoff_steps. Every step runs even when
# another fails, and the target fails if any did. SIGNOFF_RECORD=--record
# renews runs/signoff.csv.
#
# The two tops' sign-offs side by side, with or without the own checks
# beside them, filled the 48 GB machine until the OOM killer ended them
# (run 37). Each top's sign-off and the batch of own checks therefore hold
# one lock, so that only one of the three runs at a time.
MEMORY_LOCK    := flock $(abspath $(BUILD))/memory.lock
SIGNOFF_RECORD :=
SIGNOFF_STEPS  := feed-points check-engine check-top vt-final clocks-final \
                  xcheck-final resets-final scan-engine scan-engine-planted scan-top scan-top-planted flat-timing
SIGNOFF_JOBS   := 4
SIGNOFF_LEVELS := signoff-engine signoff-top
SIGNOFF_LOGS   := $(BUILD)/signoff_steps
ENGINE_REPORT  := $(BUILD)/signoff/cfr_engine/report.json
TOP_REPORT     := $(BUILD)/signoff/cfr_top/report.json

.PHONY: signoff signoff-steps signoff-engine signoff-top feed-points check-top vt-final clocks-final xcheck-final \
        resets-final

signoff-steps: $(ENGINE_REPORT) $(TOP)/final.gds handoff
	@mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_STEPS); do rm -f $(SIGNOFF_LOGS)/$$step.log $(SIGNOFF_LOGS)/$$step.rc; done; \
	printf '%s\n' $(SIGNOFF_STEPS) | $(MEMORY_LOCK) xargs -P $(SIGNOFF_JOBS) -I STEP sh -c \
	  '$(MAKE) --no-print-directory STEP > $(SIGNOFF_LOGS)/STEP.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/STEP.rc'

signoff: signoff-steps $(ENGINE_REPORT) $(TOP_REPORT)
	@failed=; for step in $(SIGNOFF_LEVELS); do \
	  echo "== $$step"; tail -n 3 $(SIGNOFF_LOGS)/$$step.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$step.rc 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; tail -n 5 $(SIGNOFF_LOGS)/$$step.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$step.rc 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The report stands even where the engine fails, since the top's levels
# check reads it; the verdict goes to signoff-engine.rc
$(ENGINE_REPORT): $(ENGINE_HANDOFF)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: cfr_engine"
	@$(SIGNOFF) signoff/cfr_engine.toml $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff-engine.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-engine.rc; tail -n 3 $(SIGNOFF_LOGS)/signoff-engine.log
	@test -f $@ || { echo "signoff: the engine's sign-off wrote no $@"; exit 1; }

signoff-engine: $(ENGINE_HANDOFF)
	$(SIGNOFF) signoff/cfr_engine.toml $(SIGNOFF_RECORD)

# The top's levels check reads the engine's own sign-off of the same GDS,
# and its rebuilt check the top's hand-off views. Under make signoff the
# top's sign-off starts as soon as these exist, beside revision B's flow,
# and its verdict goes to signoff-top.rc
$(TOP_REPORT): $(TOP)/final.gds $(TOP_HANDOFF) $(ENGINE_REPORT)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: cfr_top"
	@$(MEMORY_LOCK) $(SIGNOFF) signoff/cfr_top.toml $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff-top.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-top.rc; tail -n 3 $(SIGNOFF_LOGS)/signoff-top.log
	@test -f $@ || { echo "signoff: the top's sign-off wrote no $@"; exit 1; }

signoff-top: $(TOP)/final.gds $(TOP_HANDOFF) $(ENGINE_REPORT)
	$(SIGNOFF) signoff/cfr_top.toml $(SIGNOFF_RECORD)

# The feed points in the top's power settings follow its grid, and a file
# with one point moved must fail
feed-points: $(TOP)/final.odb
	$(PYTHON_ODB) scripts/feed_points.py $(TOP)/final.odb --out signoff/cfr_top.power.toml --check
	sed '0,/\["M9", */s//["M9", 1/' signoff/cfr_top.power.toml > $(TOP)/power_planted.toml
	! $(PYTHON_ODB) scripts/feed_points.py $(TOP)/final.odb --out $(TOP)/power_planted.toml --check

check-top: $(TOP)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_top --floorplan $(TOP)/floorplan.odb --placed $(TOP)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_top --floorplan $(TOP)/floorplan.odb --placed $(TOP)/place.odb \
	  --plant moved_engine --expect-fail engines/row > $(TOP)/check_planted.log
	@tail -1 $(TOP)/check_planted.log

vt-final: $(ENGINE)/final.odb $(TOP)/final.odb
	$(PYTHON_ODB) scripts/check_vt.py cfr_engine $(ENGINE)/place.odb $(ENGINE)/clock.odb $(ENGINE)/final.odb
	$(PYTHON_ODB) scripts/check_vt.py cfr_top $(TOP)/place.odb $(TOP)/clock.odb $(TOP)/final.odb

# The top's boundary check must fail on a port register behind a longer leaf
clocks-final: $(ENGINE)/final.odb $(TOP)/final.odb
	$(ENGINE_ENV) DB=$(ENGINE)/final.odb SPEF=$(ENGINE)/eco.spef THREADS=$(THREADS) $(OPENROAD) scripts/check_clocks.tcl
	$(TOP_ENV) DB=$(TOP)/final.odb SPEF=$(TOP)/eco.spef THREADS=$(THREADS) PLANT=long_leaf \
	  EXPECT_FAIL=boundary/hclk_inputs_vs_reference $(OPENROAD) scripts/check_clocks.tcl > $(TOP)/clocks_planted.log
	@tail -1 $(TOP)/clocks_planted.log
	$(TOP_ENV) DB=$(TOP)/final.odb SPEF=$(TOP)/eco.spef THREADS=$(THREADS) PLANT=lost_class \
	  EXPECT_FAIL=boundary/spine_to_east/paths $(OPENROAD) scripts/check_clocks.tcl > $(TOP)/clocks_lost.log
	@tail -1 $(TOP)/clocks_lost.log
	$(TOP_ENV) DB=$(TOP)/final.odb SPEF=$(TOP)/eco.spef THREADS=$(THREADS) $(OPENROAD) scripts/check_clocks.tcl

xcheck-final: $(TOP)/final.v $(ENGINE)/final.v
	$(MAKE) --no-print-directory xcheck XCHECK_TOP=$(TOP)/final.v XCHECK_ENGINE=$(ENGINE)/final.v

# A synthesized netlist and its engine view can be given as RESETS_TOP and RESETS_ENGINE
RESETS_TOP       ?= $(TOP)/final.v
RESETS_ENGINE    ?= $(ENGINE)/handoff/cfr_engine_slow.lib
RESETS_HIERARCHY ?= $(TOP)/synth.v
RESETS           := $(BUILD)/resets
CHECK_RESETS     := sta -no_init -no_splash -exit scripts/check_resets.tcl

# No data input takes a reset's assertion, and retiming stages read as cleared must fail
resets-final: $(RESETS_TOP) $(RESETS_ENGINE) $(RESETS_HIERARCHY)
	@mkdir -p $(RESETS)
	LEVEL=cfr_top NETLIST=$(RESETS_TOP) SYNTH_NETLIST=$(RESETS_HIERARCHY) ENGINE_LIB=$(RESETS_ENGINE) \
	  PLANT=retimed_as_cleared EXPECT_FAIL=rst_dsp_n $(CHECK_RESETS) > $(RESETS)/cfr_top_planted.log
	@tail -1 $(RESETS)/cfr_top_planted.log
	LEVEL=cfr_top NETLIST=$(RESETS_TOP) SYNTH_NETLIST=$(RESETS_HIERARCHY) ENGINE_LIB=$(RESETS_ENGINE) $(CHECK_RESETS)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

include flow/revb.mk
