# Agartala-TMR build

include flow/settings.mk
include eco/settings.mk
# Names of the settings, read from the files: a sub-make gets them from its environment, where they were
# exported, so a difference of .VARIABLES before and after the includes would leave them out of its keys
flow_variables := $(shell sed -n -E 's/^(export +)?([A-Za-z_][A-Za-z0-9_]*) *[:?+]?=.*/\2/p' flow/settings.mk eco/settings.mk)

export BUILD_DIR ?= build/flow
export VIEWS_DIR ?= build/views
export TMPDIR = /tmp
export TERM = xterm
export QT_QPA_PLATFORM = offscreen
PYTHON ?= python3
# The GDS step needs the klayout module, which the tool installation's Python has
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
TOOLS = yosys -V; openroad -version

# Stage inputs, hashed by content, and the settings that each stage reads
# Only the RTL file list of the design file matters to synthesis, and its names and content are hashed here
synth_inputs = flow/synth.tcl flow/abc_delay.script $(RTL_FILES)
floorplan_inputs = flow/common.tcl flow/floorplan.tcl $(BUILD_DIR)/synth.v
pdn_inputs = flow/common.tcl flow/pdn.tcl flow/bumps.csv $(BUILD_DIR)/floorplan.odb
place_inputs = flow/common.tcl flow/place.tcl flow/check_layout.tcl flow/check_mode.tcl $(SDC_FILES) $(BUILD_DIR)/pdn.odb
tree_inputs = flow/common.tcl flow/repair.tcl flow/tree.tcl $(SDC_FILES) $(BUILD_DIR)/place.odb
cts_inputs = flow/common.tcl flow/repair.tcl flow/cts.tcl $(SDC_FILES) $(BUILD_DIR)/tree.odb
grt_inputs = flow/common.tcl flow/repair.tcl flow/grt.tcl $(SDC_FILES) $(BUILD_DIR)/cts.odb
drt_inputs = flow/common.tcl flow/drt.tcl $(BUILD_DIR)/grt.odb
eco_inputs = flow/common.tcl flow/repair.tcl flow/eco.tcl $(SDC_FILES) $(BUILD_DIR)/drt.odb
final_inputs = flow/common.tcl flow/final.tcl $(BUILD_DIR)/eco.odb
view_variables = PLATFORM_DIR LIB_DIR TECH_LEF MACRO_% VT_TAGS CELL_LEFS SLOW_LIBS FAST_LIBS
synth_variables = $(filter DESIGN_NAME SYNTH_% SLVT_% $(view_variables),$(flow_variables))
floorplan_variables = $(filter DIE_% CORE_% TARGET_UTILIZATION UTILIZATION_TOLERANCE SITE EDGE_MEMORY_OFFSET BAND_MEMORY_GAP TAP_% SCAN_FLOP $(view_variables),$(flow_variables))
pdn_variables = $(filter BUMP_% STRAP_% CUT_PITCH_% MACRO_HALO,$(flow_variables))
place_variables = $(filter PLACE_% SCAN_% MAX_SIGNAL_LAYER SLVT_% SYNTH_PERIOD_PS $(view_variables),$(flow_variables))
repair_variables = FLOW_DONT_USE HOLD_BUFFER_PATTERN HOLD_MARGIN_PS REPAIR_TNS_PERCENT MAX_SIGNAL_LAYER
tree_variables = $(filter CTS_% SCAN_ENABLE_% $(repair_variables) $(view_variables),$(flow_variables))
cts_variables = $(filter $(repair_variables) $(view_variables),$(flow_variables))
grt_variables = $(filter GRT_% $(repair_variables) $(view_variables),$(flow_variables))
drt_variables = $(filter DRT_% MAX_SIGNAL_LAYER $(view_variables),$(flow_variables))
eco_variables = $(filter ECO_% DRT_% $(repair_variables) $(view_variables),$(flow_variables))
final_variables = $(filter FILL_CELLS $(view_variables),$(flow_variables))

.PHONY: macro-checks eco1-margin-test eco1 eco1-source eco1-synth eco1-final eco1-views eco1-views-check eco1-picture eco1-port-paths signoff-release signoff-eco1
.PHONY: all ci picture synth floorplan pdn place tree cts grt drt eco worst-paths final gds views views-check signoff check-floorplan bumps bumps-current clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.checked
tree: $(BUILD_DIR)/tree.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
drt: $(BUILD_DIR)/drt.odb
eco: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/worst_paths.rpt
worst-paths: $(BUILD_DIR)/worst_paths.rpt
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(foreach tag,SS FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(tag).spef $(VIEWS_DIR)/$(DESIGN_NAME)_$(tag).lib)

# Rewrite a stage's key only when its inputs' content changes
$(BUILD_DIR)/%.key: FORCE
	@mkdir -p $(BUILD_DIR)
	@{ $(TOOLS); printf '%s\n' $(foreach variable,$($*_variables),'$(variable)=$($(variable))'); sha256sum $($*_inputs); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/pdn.key: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/place.key: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/tree.key: $(BUILD_DIR)/place.checked
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/tree.odb
$(BUILD_DIR)/grt.key: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/drt.key: $(BUILD_DIR)/grt.odb
$(BUILD_DIR)/final.key: $(BUILD_DIR)/eco.odb

# Stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	@echo "synth: log in $(BUILD_DIR)/synth.log"
	@yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@tail -4 $(BUILD_DIR)/synth.log

# Private, so that the stages before them keep their own thread count
$(BUILD_DIR)/drt.odb: private THREADS = $(THREADS_DRT)
$(BUILD_DIR)/eco.odb: private THREADS = $(THREADS_DRT)
$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.key
	@echo "$*: log in $(BUILD_DIR)/$*.log"
	@openroad -no_init -no_splash -exit -threads $(THREADS) flow/$*.tcl > $(BUILD_DIR)/$*.log 2>&1 || { tail -30 $(BUILD_DIR)/$*.log; exit 1; }
	@tail -4 $(BUILD_DIR)/$*.log

# Legal macros and cells, connected supplies, and each mode's constraints on the placed design
$(BUILD_DIR)/place.checked: $(BUILD_DIR)/place.odb
	@echo "check layout: log in $(BUILD_DIR)/check_layout.log"
	@STAGE=place openroad -no_init -no_splash -exit -threads $(THREADS) flow/check_layout.tcl > $(BUILD_DIR)/check_layout.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/check_layout.log; exit 1; }
	@tail -1 $(BUILD_DIR)/check_layout.log
	@for mode in func capture shift; do \
	  echo "check $$mode: log in $(BUILD_DIR)/check_$$mode.log"; \
	  MODE=$$mode STAGE=place openroad -no_init -no_splash -exit -threads $(THREADS) flow/check_mode.tcl > $(BUILD_DIR)/check_$$mode.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/check_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD_DIR)/check_$$mode.log; \
	done
	@touch $@

# ECO on the routed database: extract, repair and route in sessions of their own, ECO_ROUNDS times when
# ECO_REPAIR is 1, then report
eco_rounds = $(shell seq $(ECO_ROUNDS))
eco_steps = $(if $(filter 1,$(ECO_REPAIR)),$(foreach round,$(eco_rounds),extract:$(round) repair:$(round) route:$(round))) report:0
# A stage folder that starts at a routed database from elsewhere (START_STAGE=eco) takes it as given
ifeq ($(START_STAGE),eco)
$(BUILD_DIR)/eco.odb: ;
else
$(BUILD_DIR)/eco.key: $(BUILD_DIR)/drt.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.key
	@echo "eco: log in $(BUILD_DIR)/eco.log"
	@rm -f $(BUILD_DIR)/eco.log
	@for step in $(eco_steps); do \
	  echo "eco $$step" >> $(BUILD_DIR)/eco.log; \
	  ECO_STEP=$${step%:*} ECO_ROUND=$${step#*:} openroad -no_init -no_splash -exit -threads $(THREADS) flow/eco.tcl >> $(BUILD_DIR)/eco.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/eco.log; exit 1; }; \
	done
	@tail -4 $(BUILD_DIR)/eco.log
endif

# Worst setup paths of the routed database by start point, at SS with the stage's extracted wires
$(BUILD_DIR)/worst_paths.rpt: $(BUILD_DIR)/eco.odb scripts/worst_paths.tcl
	@echo "worst paths: log in $(BUILD_DIR)/worst_paths.log"
	@openroad -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD_DIR)/worst_paths.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/worst_paths.log; exit 1; }
	@head -1 $@

$(BUILD_DIR)/final.odb: | $(BUILD_DIR)/worst_paths.rpt

# GDS from the final DEF
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	@echo "gds: log in $(BUILD_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) flow/gds.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/gds.log

# Hand-off views, in sessions of one corner each: constraints, parasitics, netlists and abstract, then the timing model
view_inputs = $(BUILD_DIR)/final.odb flow/common.tcl flow/views.tcl scripts/standalone_sdc.tcl $(SDC_FILES) $(BUMP_FILE) \
  $(VIEWS_DIR)/views.key

# Rewrite the views' key only when a model setting changes
$(VIEWS_DIR)/views.key: FORCE
	@mkdir -p $(VIEWS_DIR)
	@printf '%s\n' 'MODEL_ARCS=$(MODEL_ARCS)' 'MODEL_CLOCK_EDGE=$(MODEL_CLOCK_EDGE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views settings changed"; fi

$(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib: CORNER = slow
$(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef $(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib: CORNER = fast

define view_session
	@echo "views $(1) $(CORNER): log in $(VIEWS_DIR)/$(1)_$(CORNER).log"
	@mkdir -p $(VIEWS_DIR)
	@VIEW_STEP=$(1) CORNER=$(CORNER) openroad -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl > $(VIEWS_DIR)/$(1)_$(CORNER).log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/$(1)_$(CORNER).log; exit 1; }
	@tail -1 $(VIEWS_DIR)/$(1)_$(CORNER).log
endef

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(view_inputs)
	$(call view_session,views)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef
	$(call view_session,model)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Read every view back with the tool that consumes it, against the sign-off's slack
views-check: views
	scripts/views_readback.sh

# Sign-off of both layouts: the sign-off command and the project's own checks. Release 1.0 is built alone up to
# its routed database, whose detailed route and ECO take 36 GB each. The ECO stage's stock route takes 36 GB at
# 14 threads as well, so it runs beside 1.0's fill, GDS and views (3 GB) only: with 1.0's sign-off beside it, the
# 48 GB machine ran out of memory and the route was killed (signoff-8). The sign-offs run one after the other,
# the ECO's with its views beside it: the two side by side reached 48 GB in the same run. The ECO stage and the
# two sign-offs set the time.
signoff:
	@$(MAKE) --no-print-directory $(BUILD_DIR)/eco.odb
	@$(MAKE) --no-print-directory -j2 eco1-final views
	@$(MAKE) --no-print-directory -j2 signoff-eco1 eco1-views
	@$(MAKE) --no-print-directory signoff-release
	@echo "MAKE SIGNOFF PASS"

signoff-release: $(BUILD_DIR)/final.gds views
	scripts/signoff.sh agartala_tmr $(BUILD_DIR)

signoff-eco1: eco1-final
	scripts/signoff.sh agartala_tmr_eco1 $(ECO1_DIR)/flow

# Bump placement file, regenerated by hand and checked before the grid is built
bumps:
	tclsh flow/bumps.tcl > flow/bumps.csv

bumps-current:
	@tclsh flow/bumps.tcl | cmp -s - flow/bumps.csv || { echo "flow/bumps.csv does not match the die: run make bumps"; exit 1; }

$(BUILD_DIR)/pdn.odb: | bumps-current

# Floorplan and scan check on the placed database
check-floorplan: $(BUILD_DIR)/place.checked
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Checks of every landing
ci:
	scripts/ci.sh

# README picture of the final layout, drawn from its cells, macros and pins
picture: $(BUILD_DIR)/final.odb
	DATABASE=$< GEOMETRY=$(BUILD_DIR)/layout_picture.txt openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	$(PYTHON) scripts/layout_picture.py $(BUILD_DIR)/layout_picture.txt $(BUILD_DIR)/layout_picture doc/layout.png

# ECO 1 on release 1.0, twelve-bit block tag. The patch goes to a copy of the RTL, bench and model, whose
# synthesis is the reference for equivalence, and the stage edits 1.0's routed database.
ifeq ($(START_STAGE),)
eco1_flow = $(ECO1_DIR)/flow
eco1_make = $(MAKE) --no-print-directory BUILD_DIR=$(eco1_flow) VIEWS_DIR=$(ECO1_DIR)/views DESIGN_JSON=eco/design.json \
  MODEL_ARCS=driven
eco1_copied = rtl tb model
eco1_source_inputs = eco/eco1.patch $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)
eco1_inputs = flow/common.tcl flow/repair.tcl flow/eco.tcl flow/eco1.tcl flow/eco1_route.tcl scripts/hold_nets.py scripts/ndr_spacing.py scripts/eco_sites.py $(SDC_FILES) $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef
eco1_variables = $(filter ECO1_% ECO_% MAX_SIGNAL_LAYER FLOW_DONT_USE HOLD_BUFFER_PATTERN $(view_variables),$(flow_variables))

eco1: $(eco1_flow)/eco.odb
eco1-source: $(ECO1_DIR)/source.done
eco1-synth: $(ECO1_DIR)/source.done
	@$(eco1_make) START_STAGE=synth synth

$(ECO1_DIR)/source.key: FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(eco1_source_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 source inputs changed"; fi

# Copy the sources, apply the patch and write the patched generator's test cases
$(ECO1_DIR)/source.done: $(ECO1_DIR)/source.key
	@echo "eco1: patching a copy in $(ECO1_DIR)"
	@rm -rf $(addprefix $(ECO1_DIR)/,$(eco1_copied) tests)
	@cp -r $(eco1_copied) $(ECO1_DIR)/
	@patch -d $(ECO1_DIR) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	@cd $(ECO1_DIR) && $(PYTHON) model/make_cases.py > make_cases.log 2>&1 || { tail -20 make_cases.log; exit 1; }
	@tail -1 $(ECO1_DIR)/make_cases.log
	@touch $@

$(eco1_flow)/eco1.key: FORCE
	@mkdir -p $(eco1_flow)
	@{ $(TOOLS); printf '%s\n' $(foreach variable,$(eco1_variables),'$(variable)=$($(variable))'); sha256sum $(eco1_inputs); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 inputs changed"; fi
$(eco1_flow)/eco1.key: $(BUILD_DIR)/eco.odb

# The ECO stage: edit, route the touched nets, report
$(eco1_flow)/eco.odb: private THREADS = $(THREADS_DRT)
$(eco1_flow)/eco.odb: $(eco1_flow)/eco1.key
	@echo "eco1: log in $(eco1_flow)/eco1.log"
	@rm -f $(eco1_flow)/eco1.log
	@for step in margin edit route restore report swap; do \
	  echo "eco1 $$step" | tee -a $(eco1_flow)/eco1.log; \
	  BUILD_DIR=$(eco1_flow) ECO1_START_DIR=$(BUILD_DIR) ECO_STEP=$$step openroad -no_init -no_splash -exit \
	    -threads $(THREADS) flow/eco1.tcl >> $(eco1_flow)/eco1.log 2>&1 || { tail -30 $(eco1_flow)/eco1.log; exit 1; }; \
	done
	@grep "^eco1: " $(eco1_flow)/eco1.log | tail -8

# Fill, final database and GDS of the ECO, then its views, by the release's own rules
eco1-final: $(eco1_flow)/eco.odb eco1-synth
	@$(eco1_make) START_STAGE=eco $(eco1_flow)/final.gds
eco1-views: eco1-final
	@$(eco1_make) START_STAGE=eco views

# Picture of the ECO's final layout with its new cells circled
eco1-picture: eco1-views
	DATABASE=$(eco1_flow)/final.odb GEOMETRY=$(eco1_flow)/layout_picture.txt MARK_CELLS=$(eco1_flow)/eco1_new_cells.txt \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(eco1_flow)/picture.log 2>&1
	$(PYTHON) scripts/layout_picture.py $(eco1_flow)/layout_picture.txt $(eco1_flow)/layout_picture doc/layout_eco1.png

# The margin repair of the ECO's first step on names with bus brackets, on the placed database. It names no
# stage, so that it can run beside another make of this folder once make place has run.
eco1-margin-test:
	@[ -f $(BUILD_DIR)/place.checked ] || { echo "eco1-margin-test: no placed database, run make place first"; exit 1; }
	@mkdir -p build/ci/margin_test
	@BUILD_DIR=build/ci/margin_test ECO1_START_DIR=$(BUILD_DIR) PLACE_DB=$(BUILD_DIR)/place.odb \
	  openroad -no_init -no_splash -exit -threads $(THREADS) tests/eco_names/test_margin_repair.tcl \
	  > build/ci/margin_test/test.log 2>&1; status=$$?; grep "^MARGIN TEST\|^margin drivers\|^repaired\|^found" build/ci/margin_test/test.log; \
	  [ $$status -eq 0 ] && grep -q "^MARGIN TEST PASS" build/ci/margin_test/test.log || { tail -20 build/ci/margin_test/test.log; exit 1; }

# Slack of the tag fields' port paths in the ECO's final layout, at SS and FF
eco1-port-paths: eco1-views
	@for corner in SS FF; do \
	  CORNER=$$corner FLOW=$(eco1_flow) VIEWS=$(ECO1_DIR)/views sta -no_init -no_splash -exit scripts/port_paths.tcl 2>&1 \
	    | grep "^port paths\|rror"; \
	done

# Worst setup and hold slack at the memories' inputs of both releases' final layouts, in every mode at SS and FF.
# MACRO_CHECK_DERATE=1.0 times the memories' checks without the constraints' derate.
macro-checks: views eco1-views
	@for release in "1.0 $(BUILD_DIR) $(VIEWS_DIR)" "1.1 $(eco1_flow) $(ECO1_DIR)/views"; do \
	  set -- $$release; \
	  for corner in SS FF; do for mode in func capture shift; do \
	    CORNER=$$corner MODE=$$mode FLOW=$$2 SPEF=$$3/$(DESIGN_NAME)_$$corner.spef \
	      $(if $(MACRO_CHECK_DERATE),CHECK_DERATE=$(MACRO_CHECK_DERATE)) \
	      sta -no_init -no_splash -exit scripts/macro_checks.tcl > build/macro_checks.log 2>&1 \
	      || { cat build/macro_checks.log; exit 1; }; \
	    grep "^memory inputs" build/macro_checks.log | sed "s/^/$$1 /" \
	      || { cat build/macro_checks.log; exit 1; }; \
	  done; done; \
	done

# Read the ECO's views back, and hold its abstract's outline and pins to release 1.0's
eco1-views-check: eco1-views views
	VIEWS_DIR=$(ECO1_DIR)/views SIGNOFF_REPORT=build/signoff/agartala_tmr_eco1/report.json scripts/views_readback.sh
	$(PYTHON) scripts/lef_compare.py $(VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO1_DIR)/views/$(DESIGN_NAME).lef
endif
