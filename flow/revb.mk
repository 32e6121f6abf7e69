# ----------------------------------------------------------------------------
# revb.mk : revision B of both levels in the shorter outline
# ----------------------------------------------------------------------------

ENGINE_REVB  := $(BUILD)/flow/cfr_engine_revb
TOP_REVB     := $(BUILD)/flow/cfr_top_revb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-engine-revb place-engine-revb views-engine-revb clock-engine-revb route-engine-revb \
        eco-engine-revb final-engine-revb handoff-engine-revb floorplan-top-revb place-top-revb \
        clock-top-revb route-top-revb eco-top-revb final-top-revb handoff-top-revb handoff-revb clean-revb

floorplan-engine-revb: $(ENGINE_REVB)/floorplan.odb
place-engine-revb:     $(ENGINE_REVB)/place.odb
views-engine-revb:     $(ENGINE_REVB)/cfr_engine.lef
clock-engine-revb:     $(ENGINE_REVB)/clock.odb
route-engine-revb:     $(ENGINE_REVB)/route.odb
eco-engine-revb:       $(ENGINE_REVB)/eco.odb
final-engine-revb:     $(ENGINE_REVB)/final.gds
handoff-engine-revb:   $(ENGINE_REVB)/handoff/cfr_engine.lef
floorplan-top-revb:    $(TOP_REVB)/floorplan.odb
place-top-revb:        $(TOP_REVB)/place.odb
clock-top-revb:        $(TOP_REVB)/clock.odb
route-top-revb:        $(TOP_REVB)/route.odb
eco-top-revb:          $(TOP_REVB)/eco.odb
final-top-revb:        $(TOP_REVB)/final.gds
handoff-top-revb:      $(TOP_REVB)/handoff/cfr_top.lef

clean-revb:
	rm -rf $(ENGINE_REVB) $(TOP_REVB)

# ----------------------------------------------------------------------------
# cfr_engine_revb
# ----------------------------------------------------------------------------

# Revision A's synthesized netlist is read, not synthesized again, and the
# pins are copied from revision A's floorplan, where they are placed
ENGINE_REVB_ENV   := LEVEL=cfr_engine_revb OUT_DIR=$(ENGINE_REVB) NETLIST=$(ENGINE)/synth.v SDC=$(ENGINE_SDC) \
                     PORT_REFERENCE=$(ENGINE_REVB)/port_reference.tcl PINS_FROM=$(ENGINE)/floorplan.odb

# Revision B's level files source revision A's
ENGINE_REVB_SETUP := flow/cfr_engine/setup.tcl flow/cfr_engine_revb/setup.tcl
ENGINE_REVB_ECO   := flow/cfr_engine/eco.tcl flow/cfr_engine_revb/eco.tcl

$(ENGINE_REVB)/floorplan.inputs: $(ENGINE)/synth.v $(ENGINE)/floorplan.odb FORCE
	$(call stamp,$(ENGINE)/synth.v $(ENGINE)/floorplan.odb $(ENGINE_SDC) $(SESSION) flow/lib/floorplan.tcl flow/scan.tcl \
	  $(ENGINE_REVB_SETUP) flow/cfr_engine/floorplan.tcl flow/cfr_engine_revb/floorplan.tcl flow/cfr_engine_revb/pins.tcl)

$(ENGINE_REVB)/floorplan.odb: $(ENGINE_REVB)/floorplan.inputs
	$(call run,floorplan,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(ENGINE_REVB)/place_global.inputs: $(ENGINE_REVB)/floorplan.odb FORCE
	$(call stamp,$(ENGINE_REVB)/floorplan.odb $(ENGINE)/synth.v $(ENGINE_SDC) $(SESSION) flow/lib/global_place.tcl \
	  flow/scan.tcl $(ENGINE_REVB_SETUP))

$(ENGINE_REVB)/place_global.odb: $(ENGINE_REVB)/place_global.inputs
	$(call run,global_place,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/global_place.tcl)

$(ENGINE_REVB)/place.inputs: $(ENGINE_REVB)/place_global.odb FORCE
	$(call stamp,$(ENGINE_REVB)/place_global.odb $(ENGINE)/synth.v $(ENGINE_SDC) $(SESSION) flow/lib/place.tcl \
	  flow/scan.tcl $(ENGINE_REVB_SETUP))

$(ENGINE_REVB)/place.odb: $(ENGINE_REVB)/place.inputs
	$(call run,place,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/place.tcl)

$(ENGINE_REVB)/clock.inputs: $(ENGINE_REVB)/place.odb FORCE
	$(call stamp,$(ENGINE_REVB)/place.odb $(ENGINE_SDC) $(SESSION) flow/lib/clock.tcl $(ENGINE_REVB_SETUP) \
	  flow/cfr_engine/clock.tcl flow/cfr_engine_revb/clock.tcl $(ENGINE_REVB_ECO))

$(ENGINE_REVB)/clock.odb: $(ENGINE_REVB)/clock.inputs
	$(call run,clock,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/clock.tcl)

# Views of the placed engine, for the top's floorplan before the engine is
# routed and for its early check
$(ENGINE_REVB)/views.inputs: $(ENGINE_REVB)/place.odb FORCE
	$(call stamp,$(ENGINE_REVB)/place.odb $(ENGINE_SDC) $(SESSION) flow/lib/views.tcl $(ENGINE_REVB_SETUP))

$(ENGINE_REVB)/cfr_engine.lef $(addprefix $(ENGINE_REVB)/cfr_engine_,slow.lib typical.lib fast.lib) &: $(ENGINE_REVB)/views.inputs
	$(call run,views_slow,cfr_engine_revb,CORNER=slow $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/views.tcl)
	$(call run,views_typical,cfr_engine_revb,CORNER=typical $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/views.tcl)
	$(call run,views_fast,cfr_engine_revb,CORNER=fast $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/views.tcl)

$(ENGINE_REVB)/route.inputs: $(ENGINE_REVB)/clock.odb FORCE
	$(call stamp,$(ENGINE_REVB)/clock.odb $(ENGINE_REVB)/port_reference.tcl $(ENGINE_SDC) $(SESSION) flow/lib/route.tcl \
	  $(ENGINE_REVB_SETUP) $(ENGINE_REVB_ECO))

$(ENGINE_REVB)/route.odb: $(ENGINE_REVB)/route.inputs
	$(call run,route,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/route.tcl)

$(ENGINE_REVB)/eco.inputs: $(ENGINE_REVB)/route.odb FORCE
	$(call stamp,$(ENGINE_REVB)/route.odb $(ENGINE_REVB)/route.spef $(ENGINE_SDC) $(SESSION) flow/lib/eco_route.tcl \
	  flow/lib/eco.sh $(ENGINE_REVB_SETUP))

$(ENGINE_REVB)/eco.odb: $(ENGINE_REVB)/eco.inputs
	$(call run,eco,cfr_engine_revb,$(ENGINE_REVB_ENV) sh flow/lib/eco.sh $(OPENROAD) flow/lib/eco_route.tcl)

$(ENGINE_REVB)/final.inputs: $(ENGINE_REVB)/eco.odb FORCE
	$(call stamp,$(ENGINE_REVB)/eco.odb $(SESSION) flow/lib/finish.tcl flow/lib/stream.py $(ENGINE_REVB_SETUP))

$(ENGINE_REVB)/final.odb $(ENGINE_REVB)/final.def $(ENGINE_REVB)/final.v $(ENGINE_REVB)/final.gds &: $(ENGINE_REVB)/final.inputs
	$(call run,finish,cfr_engine_revb,$(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/finish.tcl)

# Views of the routed engine for revision B's top, one session a corner
ENGINE_REVB_HANDOFF := $(addprefix $(ENGINE_REVB)/handoff/cfr_engine,.lef .v .gds _slow.lib _typical.lib _fast.lib)

$(ENGINE_REVB)/handoff.inputs: $(ENGINE_REVB)/final.odb FORCE
	$(call stamp,$(ENGINE_REVB)/final.odb $(ENGINE_REVB)/final.gds $(ENGINE_REVB)/port_reference.tcl $(ENGINE_SDC) \
	  $(SESSION) flow/lib/handoff.tcl $(ENGINE_REVB_SETUP))

$(ENGINE_REVB_HANDOFF) &: $(ENGINE_REVB)/handoff.inputs
	@mkdir -p $(ENGINE_REVB)/handoff
	$(call run,handoff_slow,cfr_engine_revb,CORNER=slow $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_typical,cfr_engine_revb,CORNER=typical $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_fast,cfr_engine_revb,CORNER=fast $(ENGINE_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	cp $(ENGINE_REVB)/final.gds $(ENGINE_REVB)/handoff/cfr_engine.gds

ENGINE_REVB_SDC_VIEWS := $(addprefix $(ENGINE_REVB)/handoff/cfr_engine_,func.sdc shift.sdc)

$(ENGINE_REVB)/handoff/cfr_engine_%.sdc: $(ENGINE_REVB)/handoff.inputs constraints/cfr_engine.%.sdc flow/lib/handoff_sdc.tcl
	$(call run,handoff_$*_sdc,cfr_engine_revb,MODE=$* $(ENGINE_REVB_ENV) SDC=constraints/cfr_engine.$*.sdc $(OPENROAD) \
	  flow/lib/handoff_sdc.tcl)

# ----------------------------------------------------------------------------
# cfr_top_revb
# ----------------------------------------------------------------------------

# Revision A's netlist and pins, with revision B's routed engine
ENGINE_REVB_VIEWS := cfr_engine $(addprefix $(ENGINE_REVB)/handoff/cfr_engine,.lef _slow.lib _fast.lib)
TOP_REVB_ENV      := LEVEL=cfr_top_revb OUT_DIR=$(TOP_REVB) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) \
                     PORT_REFERENCE=$(TOP_REVB)/port_reference.tcl PINS_FROM=$(TOP)/floorplan.odb \
                     BLOCK_VIEWS="$(ENGINE_REVB_VIEWS)" BLOCK_GDS=$(ENGINE_REVB)/handoff/cfr_engine.gds
TOP_REVB_BLOCKS   := $(filter-out cfr_engine,$(ENGINE_REVB_VIEWS)) $(ENGINE_REVB)/handoff/cfr_engine.gds

TOP_REVB_SETUP    := flow/cfr_top/setup.tcl flow/cfr_top_revb/setup.tcl
TOP_REVB_ECO      := flow/cfr_top/eco.tcl flow/cfr_top_revb/eco.tcl

$(TOP_REVB)/floorplan.inputs: $(TOP)/synth.v $(TOP)/floorplan.odb $(ENGINE_REVB_HANDOFF) FORCE
	$(call stamp,$(TOP)/synth.v $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_REVB_BLOCKS) $(SESSION) flow/lib/floorplan.tcl \
	  flow/scan.tcl $(TOP_REVB_SETUP) flow/cfr_top/floorplan.tcl flow/cfr_top_revb/floorplan.tcl flow/cfr_engine_revb/pins.tcl)

$(TOP_REVB)/floorplan.odb: $(TOP_REVB)/floorplan.inputs
	$(call run,floorplan,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(TOP_REVB)/place_global.inputs: $(TOP_REVB)/floorplan.odb FORCE
	$(call stamp,$(TOP_REVB)/floorplan.odb $(TOP)/synth.v $(TOP_SDC) $(TOP_REVB_BLOCKS) \
	  $(SESSION) flow/lib/global_place.tcl flow/scan.tcl $(TOP_REVB_SETUP))

$(TOP_REVB)/place_global.odb: $(TOP_REVB)/place_global.inputs
	$(call run,global_place,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/global_place.tcl)

$(TOP_REVB)/place.inputs: $(TOP_REVB)/place_global.odb FORCE
	$(call stamp,$(TOP_REVB)/place_global.odb $(TOP)/synth.v $(TOP_SDC) $(TOP_REVB_BLOCKS) \
	  $(SESSION) flow/lib/place.tcl flow/scan.tcl $(TOP_REVB_SETUP))

$(TOP_REVB)/place.odb: $(TOP_REVB)/place.inputs
	$(call run,place,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/place.tcl)

$(TOP_REVB)/clock.inputs: $(TOP_REVB)/place.odb FORCE
	$(call stamp,$(TOP_REVB)/place.odb $(TOP_REVB)/scan_chains.rpt $(TOP_SDC) $(TOP_REVB_BLOCKS) $(SESSION) \
	  flow/lib/clock.tcl flow/scan.tcl $(TOP_REVB_SETUP) flow/cfr_top/clock.tcl flow/cfr_top_revb/clock.tcl $(TOP_REVB_ECO))

$(TOP_REVB)/clock.odb: $(TOP_REVB)/clock.inputs
	$(call run,clock,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/clock.tcl)

$(TOP_REVB)/route.inputs: $(TOP_REVB)/clock.odb FORCE
	$(call stamp,$(TOP_REVB)/clock.odb $(TOP_REVB)/port_reference.tcl $(TOP_SDC) $(TOP_REVB_BLOCKS) $(SESSION) \
	  flow/lib/route.tcl $(TOP_REVB_SETUP) $(TOP_REVB_ECO))

$(TOP_REVB)/route.odb: $(TOP_REVB)/route.inputs
	$(call run,route,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/route.tcl)

$(TOP_REVB)/eco.inputs: $(TOP_REVB)/route.odb FORCE
	$(call stamp,$(TOP_REVB)/route.odb $(TOP_REVB)/route.spef $(TOP_SDC) $(TOP_REVB_BLOCKS) $(SESSION) \
	  flow/lib/eco_route.tcl flow/lib/eco.sh $(TOP_REVB_SETUP))

$(TOP_REVB)/eco.odb: $(TOP_REVB)/eco.inputs
	$(call run,eco,cfr_top_revb,$(TOP_REVB_ENV) sh flow/lib/eco.sh $(OPENROAD) flow/lib/eco_route.tcl)

$(TOP_REVB)/final.inputs: $(TOP_REVB)/eco.odb FORCE
	$(call stamp,$(TOP_REVB)/eco.odb $(TOP_REVB_BLOCKS) $(SESSION) flow/lib/finish.tcl flow/lib/stream.py \
	  $(TOP_REVB_SETUP))

$(TOP_REVB)/final.odb $(TOP_REVB)/final.def $(TOP_REVB)/final.v $(TOP_REVB)/final.gds &: $(TOP_REVB)/final.inputs
	$(call run,finish,cfr_top_revb,$(TOP_REVB_ENV) $(OPENROAD) flow/lib/finish.tcl)

# The top's views for integration, as revision A's
TOP_REVB_HANDOFF   := $(addprefix $(TOP_REVB)/handoff/cfr_top,.lef .v .gds _slow.lib _typical.lib _fast.lib)
TOP_REVB_SDC_VIEWS := $(addprefix $(TOP_REVB)/handoff/cfr_top_,func.sdc shift.sdc)

$(TOP_REVB)/handoff.inputs: $(TOP_REVB)/final.odb FORCE
	$(call stamp,$(TOP_REVB)/final.odb $(TOP_REVB)/final.gds $(TOP_REVB)/port_reference.tcl $(TOP_SDC) $(TOP_REVB_BLOCKS) \
	  $(SESSION) flow/lib/handoff.tcl $(TOP_REVB_SETUP))

$(TOP_REVB_HANDOFF) &: $(TOP_REVB)/handoff.inputs
	@mkdir -p $(TOP_REVB)/handoff
	$(call run,handoff_slow,cfr_top_revb,CORNER=slow $(TOP_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_typical,cfr_top_revb,CORNER=typical BLOCK_TYPICAL=$(ENGINE_REVB)/handoff/cfr_engine_typical.lib \
	  $(TOP_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	$(call run,handoff_fast,cfr_top_revb,CORNER=fast $(TOP_REVB_ENV) $(OPENROAD) flow/lib/handoff.tcl)
	cp $(TOP_REVB)/final.gds $(TOP_REVB)/handoff/cfr_top.gds

$(TOP_REVB)/handoff/cfr_top_%.sdc: $(TOP_REVB)/handoff.inputs constraints/cfr_top.%.sdc flow/lib/handoff_sdc.tcl
	$(call run,handoff_$*_sdc,cfr_top_revb,MODE=$* $(TOP_REVB_ENV) SDC=constraints/cfr_top.$*.sdc $(OPENROAD) \
	  flow/lib/handoff_sdc.tcl)

handoff-revb: $(ENGINE_REVB_HANDOFF) $(ENGINE_REVB_SDC_VIEWS) $(TOP_REVB_HANDOFF) $(TOP_REVB_SDC_VIEWS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Revision B's routed top and its east region, as for revision A
.PHONY: pictures-final-revb
pictures-final-revb: $(TOP_REVB)/final.odb
	STAGE=final PIXELS=1600 $(TOP_REVB_ENV) $(OPENROAD) flow/lib/picture.tcl > $(TOP_REVB)/picture.log 2>&1
	STAGE=final PIXELS=360 AREA="913 0 992.468 134.73" NAME=east $(TOP_REVB_ENV) $(OPENROAD) flow/lib/picture.tcl \
	  >> $(TOP_REVB)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Pins of both revisions
# ----------------------------------------------------------------------------

# Revision B's pins against revision A's at both levels, on the routed
# databases once they exist, and a moved pin that the check must catch
PINS_ENGINE_REVB_DB ?= $(firstword $(wildcard $(ENGINE_REVB)/final.odb) $(ENGINE_REVB)/floorplan.odb)
PINS_TOP_REVB_DB    ?= $(firstword $(wildcard $(TOP_REVB)/final.odb) $(TOP_REVB)/floorplan.odb)
CHECK_PINS          := $(PYTHON_ODB) scripts/check_pins.py

.PHONY: check-pins

check-pins: $(ENGINE)/final.odb $(PINS_ENGINE_REVB_DB) $(TOP)/final.odb $(PINS_TOP_REVB_DB)
	$(CHECK_PINS) cfr_engine_revb --revision-a $(ENGINE)/final.odb --revision-b $(PINS_ENGINE_REVB_DB) \
	  --plant moved_pin --expect-fail pins/south > $(ENGINE_REVB)/pins_planted.log
	@tail -1 $(ENGINE_REVB)/pins_planted.log
	$(CHECK_PINS) cfr_engine_revb --revision-a $(ENGINE)/final.odb --revision-b $(PINS_ENGINE_REVB_DB)
	$(CHECK_PINS) cfr_top_revb --revision-a $(TOP)/final.odb --revision-b $(PINS_TOP_REVB_DB)

# ----------------------------------------------------------------------------
# Own checks of revision B
# ----------------------------------------------------------------------------

.PHONY: check-engine-revb check-top-revb feed-points-revb vt-final-revb clocks-final-revb xcheck-final-revb \
        resets-final-revb scan-engine-revb scan-top-revb flat-timing-revb

check-engine-revb: $(ENGINE_REVB)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_engine_revb --floorplan $(ENGINE_REVB)/floorplan.odb \
	  --placed $(ENGINE_REVB)/place.odb

check-top-revb: $(TOP_REVB)/place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py cfr_top_revb --floorplan $(TOP_REVB)/floorplan.odb --placed $(TOP_REVB)/place.odb

# The bumps keep their coordinates, so both revisions share one file
feed-points-revb: $(TOP_REVB)/final.odb
	$(PYTHON_ODB) scripts/feed_points.py $(TOP_REVB)/final.odb --out signoff/cfr_top.power.toml --check

vt-final-revb: $(ENGINE_REVB)/final.odb $(TOP_REVB)/final.odb
	$(PYTHON_ODB) scripts/check_vt.py cfr_engine_revb $(ENGINE_REVB)/place.odb $(ENGINE_REVB)/clock.odb $(ENGINE_REVB)/final.odb
	$(PYTHON_ODB) scripts/check_vt.py cfr_top_revb $(TOP_REVB)/place.odb $(TOP_REVB)/clock.odb $(TOP_REVB)/final.odb

clocks-final-revb: $(ENGINE_REVB)/final.odb $(TOP_REVB)/final.odb
	$(ENGINE_REVB_ENV) DB=$(ENGINE_REVB)/final.odb SPEF=$(ENGINE_REVB)/eco.spef THREADS=$(THREADS) $(OPENROAD) \
	  scripts/check_clocks.tcl
	$(TOP_REVB_ENV) DB=$(TOP_REVB)/final.odb SPEF=$(TOP_REVB)/eco.spef THREADS=$(THREADS) $(OPENROAD) scripts/check_clocks.tcl

xcheck-final-revb: $(TOP_REVB)/final.v $(ENGINE_REVB)/final.v
	python3 scripts/xcheck.py --netlist $(TOP_REVB)/final.v --engine-netlist $(ENGINE_REVB)/final.v --out $(BUILD)/xcheck_revb

# Reset assertion into data inputs, on revision B's final netlist and engine view
RESETS_TOP_REVB    ?= $(TOP_REVB)/final.v
RESETS_ENGINE_REVB ?= $(ENGINE_REVB)/handoff/cfr_engine_slow.lib

resets-final-revb: $(RESETS_TOP_REVB) $(RESETS_ENGINE_REVB) $(RESETS_HIERARCHY)
	LEVEL=cfr_top_revb NETLIST=$(RESETS_TOP_REVB) SYNTH_NETLIST=$(RESETS_HIERARCHY) ENGINE_LIB=$(RESETS_ENGINE_REVB) \
	  $(CHECK_RESETS)

scan-engine-revb: $(ENGINE_REVB)/final.odb
	$(SCAN_SHIFT) cfr_engine_revb --database $(ENGINE_REVB)/final.odb --chains $(ENGINE_REVB)/scan_chains.rpt \
	  --out $(SCAN)/engine_revb --threads $(SCAN_THREADS)

scan-top-revb: $(TOP_REVB)/final.odb $(ENGINE_REVB)/final.odb
	$(SCAN_SHIFT) cfr_top_revb --database $(TOP_REVB)/final.odb --chains $(TOP_REVB)/scan_chains_clock.rpt \
	  --engine-database $(ENGINE_REVB)/final.odb --engine-chains $(ENGINE_REVB)/scan_chains.rpt \
	  --out $(SCAN)/top_revb --threads $(SCAN_THREADS)

FLAT_INPUTS_cfr_top_revb := $(TOP_REVB)/final.odb $(ENGINE_REVB_HANDOFF)

flat-timing-revb: $(FLAT_INPUTS_cfr_top_revb)
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=cfr_top_revb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# As for revision A, the engine's report stands even where the engine
# fails, since the top's levels check reads it, and the verdict goes to
# signoff-engine-revb.rc
ENGINE_REVB_REPORT := $(BUILD)/signoff/cfr_engine_revb/report.json
TOP_REVB_REPORT    := $(BUILD)/signoff/cfr_top_revb/report.json

.PHONY: signoff-engine-revb signoff-top-revb

$(ENGINE_REVB_REPORT): $(ENGINE_REVB_HANDOFF)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: cfr_engine_revb"
	@$(SIGNOFF) signoff/cfr_engine_revb.toml $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff-engine-revb.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-engine-revb.rc; tail -n 3 $(SIGNOFF_LOGS)/signoff-engine-revb.log
	@test -f $@ || { echo "signoff: the engine's sign-off wrote no $@"; exit 1; }

signoff-engine-revb: $(ENGINE_REVB_HANDOFF)
	$(SIGNOFF) signoff/cfr_engine_revb.toml $(SIGNOFF_RECORD)

# As for revision A, the top's sign-off starts as soon as its GDS, its
# views and its engine's report exist, and its verdict goes to
# signoff-top-revb.rc
$(TOP_REVB_REPORT): $(TOP_REVB)/final.gds $(TOP_REVB_HANDOFF) $(ENGINE_REVB_REPORT)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: cfr_top_revb"
	@$(MEMORY_LOCK) $(SIGNOFF) signoff/cfr_top_revb.toml $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff-top-revb.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-top-revb.rc; tail -n 3 $(SIGNOFF_LOGS)/signoff-top-revb.log
	@test -f $@ || { echo "signoff: the top's sign-off wrote no $@"; exit 1; }

signoff-top-revb: $(TOP_REVB)/final.gds $(TOP_REVB_HANDOFF) $(ENGINE_REVB_REPORT)
	$(SIGNOFF) signoff/cfr_top_revb.toml $(SIGNOFF_RECORD)

# make signoff takes revision B too
SIGNOFF_LEVELS  += signoff-engine-revb signoff-top-revb
SIGNOFF_STEPS   += check-pins check-engine-revb check-top-revb feed-points-revb vt-final-revb clocks-final-revb \
                   xcheck-final-revb resets-final-revb scan-engine-revb scan-top-revb flat-timing-revb

signoff-steps: $(ENGINE_REVB_REPORT) $(TOP_REVB)/final.gds handoff-revb
signoff: $(ENGINE_REVB_REPORT) $(TOP_REVB_REPORT)
