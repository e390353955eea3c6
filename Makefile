DESIGN    := lauerz_tdm
FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/$(DESIGN)
VARIANT   ?= base
NUM_CORES ?= 8

RESULTS := $(WORK)/results/asap7/$(DESIGN)/$(VARIANT)
STAMPS  := $(WORK)/stamps/$(VARIANT)

# DFFHQx4 has no scan twin. The platform assigns this list with '=', so only
# the command line can replace it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(DESIGN)/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  VERILOG_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

BLOCK     := flow/$(DESIGN)
CONFIG    := $(BLOCK)/config.mk $(wildcard constraints/*.sdc)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# settings from the command line count as stage inputs, except the thread
# count and the build folder
SETTINGS = $(DONT_USE) $(filter-out NUM_CORES=% WORK=% ORFS=% SIGNOFF_ARGS=%,$(MAKEOVERRIDES))
STAGE = STAGE_SETTINGS="$(SETTINGS)" flow/lib/stage.sh

.PHONY: synth floorplan do-floorplan do-eco global-place place cts groute route eco final ci-place check-layout check-constraints check-floorplan report-timing

synth: macro-abstract
	STAGE_INPUTS="$(CONFIG) design.json $(BLOCK)/synth.tcl $(RTL_FILES)" \
	$(STAGE) $(STAMPS)/synth.sha $(RESULTS)/1_synth.odb -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(WORK)/reports/asap7/$(DESIGN)/$(VARIANT)/synth_stat.txt | tail -2

floorplan: synth
	STAGE_INPUTS="$(CONFIG) $(STAMPS)/synth.sha $(BLOCK)/outline.tcl $(BLOCK)/floorplan.tcl \
	  $(BLOCK)/pins.tcl $(BLOCK)/tapcell.tcl $(BLOCK)/pdn.tcl $(BLOCK)/scan.tcl flow/lib/floorplan.tcl \
	  flow/lib/scan.tcl flow/lib/turned_macro_lef.py" \
	$(STAGE) $(STAMPS)/floorplan.sha $(RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-floorplan

MACRO_LEF := $(WORK)/macros/fakeram7_2048x39.lef
.PHONY: macro-abstract
macro-abstract:
	mkdir -p $(dir $(MACRO_LEF))
	python3 flow/lib/turned_macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
	  fakeram7_2048x39 $(MACRO_LEF)

# The SRAMs are placed by the block's own script in place of the macro
# placer, which sizes them upright and finds that they cannot fit.
do-floorplan:
	$(ORFS) run RUN_SCRIPT=$(BLOCK)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=$(BLOCK)/floorplan.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

global-place: floorplan
	STAGE_INPUTS="$(CONFIG) $(STAMPS)/floorplan.sha $(BLOCK)/place.tcl $(BLOCK)/clock_pin.tcl flow/lib/scan.tcl" \
	$(STAGE) $(STAMPS)/global-place.sha $(RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	STAGE_INPUTS="$(CONFIG) $(STAMPS)/global-place.sha" \
	$(STAGE) $(STAMPS)/place.sha $(RESULTS)/3_place.odb -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

BACKEND := $(BLOCK)/backend.mk

cts: place
	STAGE_INPUTS="$(CONFIG) $(BACKEND) $(STAMPS)/place.sha $(BLOCK)/clock_pre.tcl $(BLOCK)/clock.tcl \
	  flow/lib/clock.tcl flow/lib/skew.tcl flow/lib/floorplan.tcl" \
	$(STAGE) $(STAMPS)/cts.sha $(RESULTS)/4_cts.odb -- $(ORFS) do-cts

groute: cts
	STAGE_INPUTS="$(CONFIG) $(BACKEND) $(STAMPS)/cts.sha" \
	$(STAGE) $(STAMPS)/groute.sha $(RESULTS)/5_1_grt.odb -- $(ORFS) do-5_1_grt

route: groute
	STAGE_INPUTS="$(CONFIG) $(BACKEND) $(STAMPS)/groute.sha" \
	$(STAGE) $(STAMPS)/route.sha $(RESULTS)/5_route.odb -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed database, which replaces 5_route.odb
eco: route
	STAGE_INPUTS="$(CONFIG) $(BACKEND) $(STAMPS)/route.sha $(BLOCK)/eco_extract.tcl $(BLOCK)/eco.tcl" \
	$(STAGE) $(STAMPS)/eco.sha $(RESULTS)/5_route.odb -- $(MAKE) --no-print-directory do-eco

do-eco:
	$(ORFS) run RUN_SCRIPT=$(BLOCK)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(BLOCK)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

final: eco
	STAGE_INPUTS="$(CONFIG) $(BACKEND) $(STAMPS)/eco.sha $(BLOCK)/final.tcl" \
	$(STAGE) $(STAMPS)/final.sha $(RESULTS)/6_final.gds -- $(ORFS) do-finish do-gds

# hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by
# mode. ASAP7 has one set of extraction rules, so one SPEF serves both
# corners.
VIEWS    := $(WORK)/views
VIEW_RUN  = $(ORFS) run RUN_SCRIPT=$(BLOCK)/views.tcl VIEW_SDC=constraints/$(DESIGN)_func.sdc

.PHONY: views do-views view-models check-views check-models

views: final
	$(MAKE) --no-print-directory do-views
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-models

do-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_lef VIEW=lef VIEW_CORNER=slow VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN).lef
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_func VIEW=sdc VIEW_CORNER=slow VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN)_func.sdc
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_shift VIEW=sdc VIEW_CORNER=slow \
	  VIEW_SDC=constraints/$(DESIGN)_shift.sdc VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN)_shift.sdc
	$(MAKE) --no-print-directory view-models CORNER=slow SUFFIX=ss
	$(MAKE) --no-print-directory view-models CORNER=fast SUFFIX=ff
	sed -i '1i # generated by make views from the routed database' $(VIEWS)/$(DESIGN).lef

# The stock model writer sets the SDC's derates aside and gives each output
# its late clock-to-output only, so its raw view is optimistic against the
# flat block. Each corner's raw view is calibrated to the flat port slack into
# a late view for setup and an early view for hold.
MODEL_RUN = $(ORFS) run RUN_SCRIPT=scripts/model_timing.tcl MODEL_VIEWS=$(abspath $(VIEWS)) \
  MODEL_SDC=constraints/$(DESIGN)_func.sdc
MODEL_REPORTS = $(abspath $(WORK)/reports/models)
RAW_VIEW = $(MODEL_REPORTS)/raw_$(SUFFIX).lib

view-models:
	mkdir -p $(MODEL_REPORTS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_liberty_$(CORNER) VIEW=liberty VIEW_CORNER=$(CORNER) VIEW_FILE=$(RAW_VIEW)
	$(MODEL_RUN) RUN_LOG_NAME_STEM=views_flat_$(CORNER) MODEL_SIDE=flat MODEL_CORNER=$(CORNER) \
	  MODEL_REPORT=$(MODEL_REPORTS)/calibration_flat_$(CORNER).txt
	$(MODEL_RUN) RUN_LOG_NAME_STEM=views_raw_$(CORNER) MODEL_SIDE=model MODEL_CORNER=$(CORNER) \
	  MODEL_LATE=$(RAW_VIEW) MODEL_REPORT=$(MODEL_REPORTS)/calibration_raw_$(CORNER).txt
	python3 scripts/model_slack.py calibrate $(RAW_VIEW) $(MODEL_REPORTS)/calibration_flat_$(CORNER).txt \
	  $(MODEL_REPORTS)/calibration_raw_$(CORNER).txt $(VIEWS)/$(DESIGN)_$(SUFFIX).lib $(VIEWS)/$(DESIGN)_$(SUFFIX)_early.lib
	sed -i 's/^  comment *: "";/  comment : "generated by make views from the routed database, calibrated to its flat port slack";/' \
	  $(VIEWS)/$(DESIGN)_$(SUFFIX).lib $(VIEWS)/$(DESIGN)_$(SUFFIX)_early.lib

# the calibrated views against the flat block, timed afresh at each corner
check-models:
	mkdir -p $(MODEL_REPORTS)
	@for corner in slow fast; do \
	  suffix=$$(case $$corner in slow) echo ss;; fast) echo ff;; esac); \
	  $(MODEL_RUN) RUN_LOG_NAME_STEM=check_models_flat_$$corner MODEL_SIDE=flat MODEL_CORNER=$$corner \
	    MODEL_REPORT=$(MODEL_REPORTS)/flat_$$corner.txt || exit 1; \
	  $(MODEL_RUN) RUN_LOG_NAME_STEM=check_models_$$corner MODEL_SIDE=model MODEL_CORNER=$$corner \
	    MODEL_LATE=$(abspath $(VIEWS))/$(DESIGN)_$$suffix.lib MODEL_EARLY=$(abspath $(VIEWS))/$(DESIGN)_$${suffix}_early.lib \
	    MODEL_REPORT=$(MODEL_REPORTS)/model_$$corner.txt || exit 1; \
	done
	python3 scripts/model_slack.py check $(MODEL_REPORTS)

# the GDS is read with the klayout module
PYTHON_EXE ?= python3
check-views:
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS) $(DESIGN)

# one step of the stock flow on a build folder, for trials from a saved
# database: make orfs-do-5_1_grt WORK=...
orfs-%:
	$(ORFS) $*

# checks
CHECK_ODB  ?= $(RESULTS)/3_3_place_gp.odb
PLACED_ODB ?= $(RESULTS)/3_place.odb
MODE_SDC   ?= constraints/lauerz_tdm_flow.sdc constraints/lauerz_tdm_func.sdc constraints/lauerz_tdm_shift.sdc

ci-place: global-place
	$(MAKE) -k --no-print-directory check-layout check-constraints

check-layout:
	$(ORFS) run RUN_SCRIPT=scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout CHECK_ODB=$(CHECK_ODB)

check-constraints:
	@status=0; for sdc in $(MODE_SDC); do \
	  $(ORFS) run RUN_SCRIPT=scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$$sdc || status=1; \
	done; exit $$status

check-floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PLACED_ODB)

MODE ?= func
report-timing:
	$(ORFS) run RUN_SCRIPT=scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=timing_$(MODE) \
	  CHECK_ODB=$(PLACED_ODB) CHECK_SDC=constraints/lauerz_tdm_$(MODE).sdc

# sign-off: the routed design, the sign-off command, the own checks and the
# hand-off views
FINAL_ODB  ?= $(RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff

.PHONY: clock-probe hold-probe clock-rc-probe report-trunk signoff signoff-run own-checks check-port-skew check-final-floorplan four-state scan-shift bump-sources

# the views go first: the sign-off command compares them with the committed ones
signoff: final
	$(MAKE) -k --no-print-directory views own-checks signoff-run

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

own-checks: check-port-skew check-final-floorplan four-state scan-shift report-trunk

check-port-skew:
	@status=0; for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=scripts/check_port_skew.tcl RUN_LOG_NAME_STEM=check_port_skew_$$corner \
	    CHECK_ODB=$(FINAL_ODB) CHECK_SDC=constraints/lauerz_tdm_func.sdc CHECK_CORNER=$$corner || status=1; \
	done; exit $$status

check-final-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(FINAL_ODB)

four-state:
	scripts/four_state.sh -o build/four_state

scan-shift:
	scripts/scan_shift.sh -o build/scan_shift $(FINAL_ODB)

# the trunk's rule and routed layers (review finding R8)
TRUNK_ODB ?= $(FINAL_ODB)
report-trunk:
	$(ORFS) run RUN_SCRIPT=scripts/report_trunk.tcl RUN_LOG_NAME_STEM=report_trunk CHECK_ODB=$(TRUNK_ODB) \
	  TRUNK_DEF=$(abspath $(WORK))/trunk.def
	python3 scripts/trunk_layers.py $(WORK)/logs/asap7/$(DESIGN)/$(VARIANT)/report_trunk.log $(WORK)/trunk.def

# clock-pin slew at TT on a database with a tree (a probe, judges nothing)
PROBE_ODB ?= $(RESULTS)/4_cts.odb
clock-probe:
	$(ORFS) run RUN_SCRIPT=scripts/clock_slew_probe.tcl RUN_LOG_NAME_STEM=clock_probe_$(notdir $(basename $(PROBE_ODB))) \
	  CHECK_ODB=$(PROBE_ODB) CHECK_SDC=constraints/lauerz_tdm_func.sdc

# hold of the tightest endpoints at FF on the global-route estimate and on
# the final extraction (a probe, judges nothing)
HOLD_PROBE = $(abspath $(WORK)/reports/hold_probe)
hold-probe:
	mkdir -p $(HOLD_PROBE)
	for stage in final grt; do \
	  $(ORFS) run RUN_SCRIPT=scripts/hold_probe.tcl RUN_LOG_NAME_STEM=hold_probe_$$stage PROBE_STAGE=$$stage \
	    PROBE_CORNER=fast PROBE_COUNT=20 PROBE_LIST=$(HOLD_PROBE)/endpoints.txt \
	    PROBE_REPORT=$(HOLD_PROBE)/$$stage.txt CHECK_SDC=constraints/lauerz_tdm_func.sdc || exit 1; \
	done
	head -50 $(HOLD_PROBE)/final.txt $(HOLD_PROBE)/grt.txt

# clock arrival and wire delay at one corner (FF unless PROBE_CORNER=slow) on
# the global-route estimate against the final extraction, at every pin of
# every clock net (a probe, judges nothing)
CLOCK_RC_PROBE = $(abspath $(WORK)/reports/clock_rc_probe)
PROBE_CORNER ?= fast
clock-rc-probe:
	mkdir -p $(CLOCK_RC_PROBE)
	for stage in grt final; do \
	  $(ORFS) run RUN_SCRIPT=scripts/clock_rc_probe.tcl RUN_LOG_NAME_STEM=clock_rc_probe_$${stage}_$(PROBE_CORNER) \
	    PROBE_STAGE=$$stage PROBE_CORNER=$(PROBE_CORNER) PROBE_REPORT=$(CLOCK_RC_PROBE)/$${stage}_$(PROBE_CORNER).txt \
	    CHECK_SDC=constraints/lauerz_tdm_func.sdc || exit 1; \
	done
	python3 scripts/clock_rc_compare.py $(CLOCK_RC_PROBE)/grt_$(PROBE_CORNER).txt $(CLOCK_RC_PROBE)/final_$(PROBE_CORNER).txt

# an estimate of static drop for comparing grids; PROBE_PDN rebuilds the grid
PROBE_PDN ?=
ir-probe:
	$(ORFS) run RUN_SCRIPT=scripts/ir_probe.tcl RUN_LOG_NAME_STEM=ir_probe CHECK_ODB=$(PLACED_ODB) \
	  CHECK_SDC=$(RESULTS)/3_place.sdc PROBE_PDN=$(PROBE_PDN)

# feed points for [power] in the sign-off configuration
bump-sources:
	$(ORFS) run RUN_SCRIPT=scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources CHECK_ODB=$(RESULTS)/2_floorplan.odb

# continuous integration: model tests, bench with mutants and coverage, and the
# flow through placement with its checks. Placement here is neither timing-
# nor routability-driven, which the checks do not need. The keep-outs are
# judged after detailed placement, since global placement is not legal.
CI_WORK    := build/ci
CI_RESULTS := $(CI_WORK)/results/asap7/$(DESIGN)/$(VARIANT)
CI_THREADS ?= 8

.PHONY: ci ci-model ci-function ci-flow

ci: ci-model ci-function four-state ci-flow

ci-model:
	python3 -m pytest -q tests

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff-ci

ci-flow:
	$(MAKE) --no-print-directory ci-place WORK=$(CI_WORK) NUM_CORES=$(CI_THREADS) \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) --no-print-directory place WORK=$(CI_WORK) NUM_CORES=$(CI_THREADS) \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) --no-print-directory check-floorplan WORK=$(CI_WORK) PLACED_ODB=$(CI_RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(CI_RESULTS)/3_place.odb --out build/signoff-ci-early
