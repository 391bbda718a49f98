# ==============================================================================
# Makefile : Abergele-LDL implementation flow
# ==============================================================================

LEVEL        ?= ldl_lane
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The stage that CI builds for each level and holds to the floorplan targets
ldl_lane_LAST = place
ldl_top_LAST  = synth

# Stage scripts that differ by level
ldl_lane_FLOORPLAN = flow/floorplan.tcl
ldl_top_FLOORPLAN  = flow/floorplan_top.tcl
ldl_lane_PDN       = flow/pdn.tcl
ldl_top_PDN        = flow/pdn_top.tcl
# The top's own upper clock tree
ldl_top_TREE       = flow/cts_top_tree.tcl flow/netlist_lib.tcl
LANE_LEF          ?= build/ldl_lane/ldl_lane.lef
export LANE_LEF

BUILD_DIR     = build/$(LEVEL)
DESIGN_JSON   = designs/$(LEVEL).json
SETTINGS      = flow/settings/$(LEVEL).tcl
SDC_FILE      = constraints/$(LEVEL).sdc
LIMITS        = signoff/$(LEVEL).limits.toml
VERILOG_FILES  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export LEVEL THREADS PLATFORM_DIR BUILD_DIR SDC_FILE VERILOG_FILES
export FLOW_DIR = flow

# Run a tool into a log, print the log's end on failure, record the time
define run
	@mkdir -p $(BUILD_DIR)
	@echo "$(LEVEL): $(notdir $(basename $@))"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/times.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -exit

# A stage that fails leaves no output behind, since some write a first
# database before their last step
.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn gplace place cts groute route eco fix final gds views check-flow check-floorplan ci-flow clean
all:
	$(MAKE) gds views LEVEL=ldl_lane
	$(MAKE) gds views LEVEL=ldl_top

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
gplace:    $(BUILD_DIR)/4_gplace.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_cts.odb
groute:    $(BUILD_DIR)/7_groute.odb
route:     $(BUILD_DIR)/8_route.odb
eco:       $(BUILD_DIR)/8_eco.odb
fix:       $(BUILD_DIR)/8_fix.odb
final:     $(BUILD_DIR)/9_final.odb
gds:       $(BUILD_DIR)/9_final.gds
views:     $(BUILD_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/$(LEVEL)_tt.lib $(BUILD_DIR)/$(LEVEL)_ff.lib

# A stage reruns when the content of its scripts, settings or sources changes,
# and at the top when the lane's abstract or timing views change, since every
# stage from the floorplan on reads them. The views are built first where
# they are missing.
STAMPS = $(BUILD_DIR)/stamps
STAMP  = flow/stamp.sh $@ $(SETTINGS)
ldl_top_VIEWS = build/ldl_lane/ldl_lane_ss.lib build/ldl_lane/ldl_lane_tt.lib build/ldl_lane/ldl_lane_ff.lib

$(STAMPS)/synth: FORCE
	@$(STAMP) Floorplan flow/synth.tcl flow/libraries.tcl $(DESIGN_JSON) $(VERILOG_FILES)
$(STAMPS)/floorplan: FORCE
	@$(STAMP) "Power grid" $($(LEVEL)_FLOORPLAN) flow/scan.tcl flow/libraries.tcl $($(LEVEL)_LEFS) $($(LEVEL)_VIEWS)
$(STAMPS)/pdn: FORCE
	@$(STAMP) Placement $($(LEVEL)_PDN) flow/libraries.tcl
$(STAMPS)/gplace: FORCE
	@$(STAMP) "Clock tree and repair" flow/global_place.tcl flow/scan.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)
$(STAMPS)/place: FORCE
	@$(STAMP) "Clock tree and repair" flow/place.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)
$(STAMPS)/cts: FORCE
	@$(STAMP) Routing flow/cts.tcl flow/clock_lib.tcl flow/eco_lib.tcl flow/netlist_lib.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_TREE) $($(LEVEL)_VIEWS)
$(STAMPS)/groute: FORCE
	@$(STAMP) Finish flow/global_route.tcl flow/eco_lib.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)
$(STAMPS)/route: FORCE
	@$(STAMP) Finish flow/detail_route.tcl flow/libraries.tcl
$(STAMPS)/eco: FORCE
	@$(STAMP) "Floorplan targets" flow/eco.tcl flow/eco_lib.tcl flow/eco_swaps.tcl flow/clock_lib.tcl flow/netlist_lib.tcl flow/scan.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)
$(STAMPS)/fix: FORCE
	@$(STAMP) "Floorplan targets" flow/fix.sh flow/fix_extract.tcl flow/fix_timing.tcl flow/fix_pick.py flow/eco_lib.tcl flow/eco_swaps.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)
$(STAMPS)/final: FORCE
	@$(STAMP) "Floorplan targets" flow/finish.tcl flow/libraries.tcl $($(LEVEL)_VIEWS)
$(STAMPS)/views: FORCE
	@$(STAMP) "Floorplan targets" flow/views.tcl flow/libraries.tcl $(SDC_FILE) $($(LEVEL)_VIEWS)

FORCE:

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) -c flow/synth.tcl,$(BUILD_DIR)/1_synth.log)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD_DIR)/1_synth.v
	$(call run,$(OPENROAD_RUN) $($(LEVEL)_FLOORPLAN),$(BUILD_DIR)/2_floorplan.log)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn $(BUILD_DIR)/2_floorplan.odb
	$(call run,$(OPENROAD_RUN) $($(LEVEL)_PDN),$(BUILD_DIR)/3_pdn.log)

$(BUILD_DIR)/4_gplace.odb: $(STAMPS)/gplace $(BUILD_DIR)/3_pdn.odb
	$(call run,$(OPENROAD_RUN) flow/global_place.tcl,$(BUILD_DIR)/4_gplace.log)

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place $(BUILD_DIR)/4_gplace.odb
	$(call run,$(OPENROAD_RUN) flow/place.tcl,$(BUILD_DIR)/5_place.log)

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts $(BUILD_DIR)/5_place.odb
	$(call run,$(OPENROAD_RUN) flow/cts.tcl,$(BUILD_DIR)/6_cts.log)
	REPORT_STAGE=6_cts $(OPENROAD_RUN) flow/report.tcl > $(BUILD_DIR)/6_cts_report.log 2>&1

$(BUILD_DIR)/7_groute.odb: $(STAMPS)/groute $(BUILD_DIR)/6_cts.odb
	$(call run,$(OPENROAD_RUN) flow/global_route.tcl,$(BUILD_DIR)/7_groute.log)
	REPORT_STAGE=7_groute $(OPENROAD_RUN) flow/report.tcl > $(BUILD_DIR)/7_groute_report.log 2>&1

$(BUILD_DIR)/8_route.odb: $(STAMPS)/route $(BUILD_DIR)/7_groute.odb
	$(call run,$(OPENROAD_RUN) flow/detail_route.tcl,$(BUILD_DIR)/8_route.log)

# A round that changed no net lists its flavor swaps, which a session of its
# own applies to the database as routed (flow/eco_swaps.tcl)
$(BUILD_DIR)/8_eco.odb: $(STAMPS)/eco $(BUILD_DIR)/8_route.odb
	$(call run,$(OPENROAD_RUN) flow/eco.tcl,$(BUILD_DIR)/8_eco.log)
	@if [ -f $(BUILD_DIR)/8_eco_swaps.txt ]; then \
	  SWAP_DB_IN=$@ SWAP_LIST=$(BUILD_DIR)/8_eco_swaps.txt SWAP_DB_OUT=$@ \
	    $(OPENROAD_RUN) flow/eco_swaps.tcl > $(BUILD_DIR)/8_eco_swaps.log 2>&1 || { tail -20 $(BUILD_DIR)/8_eco_swaps.log; exit 1; }; \
	fi

# The swap stage: the last misses at sign-off's corners, by flavor swaps
$(BUILD_DIR)/8_fix.odb: $(STAMPS)/fix $(BUILD_DIR)/8_eco.odb
	$(call run,OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) flow/fix.sh $(BUILD_DIR)/8_eco.odb $@,$(BUILD_DIR)/8_fix.log)

$(BUILD_DIR)/9_final.odb: $(STAMPS)/final $(BUILD_DIR)/8_fix.odb
	$(call run,$(OPENROAD_RUN) flow/finish.tcl,$(BUILD_DIR)/9_final.log)
	REPORT_STAGE=9_final $(OPENROAD_RUN) flow/report.tcl > $(BUILD_DIR)/9_final_report.log 2>&1

# GDS: the routed DEF merged with the kit's cell layouts (and the lanes' at the
# top) by the platform's KLayout technology. The SRAM macros have no layout.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS  = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ldl_top_LEFS = build/ldl_lane/ldl_lane.lef
ldl_top_GDS  = build/ldl_lane/9_final.gds

# The top reads the lane's views and GDS, which the lane's own run makes
ifeq ($(LEVEL),ldl_top)
$(ldl_top_LEFS) $(ldl_top_GDS) $(ldl_top_VIEWS) &:
	$(MAKE) gds views LEVEL=ldl_lane
$(addprefix $(STAMPS)/,floorplan gplace place cts groute eco fix final views): $(ldl_top_LEFS) $(ldl_top_VIEWS)
endif

$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.odb $($(LEVEL)_GDS)
	@echo "$(LEVEL): 9_final.gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $($(LEVEL)_LEFS) --reference-dir $(BUILD_DIR) > $(BUILD_DIR)/9_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/9_final.def \
	  -rd in_files="$(KIT_GDS) $($(LEVEL)_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/9_final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/9_final_gds.log; exit 1; }

# Views: abstract LEF with the SS run, and one Liberty a corner, each in a
# session of its own. The corners do not depend on each other, so make -j
# runs them side by side.
$(BUILD_DIR)/$(LEVEL)_ss.lib: $(STAMPS)/views $(BUILD_DIR)/9_final.odb
	$(call run,VIEW_CORNER=SS $(OPENROAD_RUN) flow/views.tcl,$(BUILD_DIR)/views_ss.log)
$(BUILD_DIR)/$(LEVEL)_tt.lib: $(STAMPS)/views $(BUILD_DIR)/9_final.odb
	$(call run,VIEW_CORNER=TT $(OPENROAD_RUN) flow/views.tcl,$(BUILD_DIR)/views_tt.log)
$(BUILD_DIR)/$(LEVEL)_ff.lib: $(STAMPS)/views $(BUILD_DIR)/9_final.odb
	$(call run,VIEW_CORNER=FF $(OPENROAD_RUN) flow/views.tcl,$(BUILD_DIR)/views_ff.log)

# Pin tables of the integration notes, from the floorplans of both levels
.PHONY: pin-tables
pin-tables:
	PIN_ODB=build/ldl_lane/2_floorplan.odb PIN_OUT=doc/pins_ldl_lane.rst PIN_LEVEL=ldl_lane $(OPENROAD_RUN) flow/pin_tables.tcl
	PIN_ODB=build/ldl_top/2_floorplan.odb PIN_OUT=doc/pins_ldl_top.rst PIN_LEVEL=ldl_top $(OPENROAD_RUN) flow/pin_tables.tcl

# Wire resistance and capacitance a um by layer on a level's routed database,
# held against its extraction and the kit's table (flow/rc_fit.py), for
# signal and clock nets apart. A diagnostic: no stage reads its output.
.PHONY: rc-fit
rc-fit: $(BUILD_DIR)/9_final.odb
	@for type in SIGNAL CLOCK; do \
	  RC_ODB=$< RC_SIGTYPE=$$type RC_OUT=$(BUILD_DIR)/rc_fit_$$type.txt $(OPENROAD_RUN) flow/rc_fit.tcl \
	    > $(BUILD_DIR)/rc_fit_$$type.log 2>&1 || { tail -20 $(BUILD_DIR)/rc_fit_$$type.log; exit 1; }; \
	  echo "$$type nets:"; \
	  $(PYTHON) flow/rc_fit.py $(BUILD_DIR)/rc_fit_$$type.txt $(BUILD_DIR)/9_final.spef $(PLATFORM_DIR)/setRC.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CHECK_STAGE names the checkpoint. A level that the flow does not place yet is
# held to its settings alone.
CHECK_STAGE ?= 5_place
CHECK_MODES ?= func shift
CHECK_ODB    = $(if $(filter synth,$($(LEVEL)_LAST)),,$(BUILD_DIR)/$(CHECK_STAGE).odb)

# Each SDC mode is read in a session of its own
check-flow: $(CHECK_ODB)
	@for mode in $(CHECK_MODES); do \
	  CHECK_ODB=$< CHECK_MODE=$$mode $(OPENROAD_RUN) flow/check_flow.tcl \
	    > $(BUILD_DIR)/check_flow_$$mode.log 2>&1 || { grep "^check\|rror" $(BUILD_DIR)/check_flow_$$mode.log; exit 1; }; \
	  grep "^check" $(BUILD_DIR)/check_flow_$$mode.log; \
	done

check-floorplan: $(CHECK_ODB) $(SETTINGS) $(LIMITS)
	@mkdir -p $(BUILD_DIR)
	@CHECK_ODB="$(CHECK_ODB)" CHECK_LIMITS=$(LIMITS) $(OPENROAD_RUN) flow/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_floorplan.log 2>&1 || { grep "^check\|rror" $(BUILD_DIR)/check_floorplan.log; exit 1; }
	@grep "^check" $(BUILD_DIR)/check_floorplan.log

ci-flow:
	$(MAKE) place LEVEL=ldl_lane
	$(MAKE) check-flow LEVEL=ldl_lane
	$(MAKE) check-floorplan LEVEL=ldl_lane
	$(MAKE) check-floorplan LEVEL=ldl_top

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Target checks on the routed levels, after signoff has extracted them
# ------------------------------------------------------------------------------
.PHONY: check-targets check-clock-slew flat-timing

check-targets: $(BUILD_DIR)/9_final.odb
	@CHECK_ODB=$< THREADS=2 $(OPENROAD_RUN) flow/check_targets.tcl > $(BUILD_DIR)/check_targets.log 2>&1; \
	  status=$$?; grep "^check\|^note\|rror" $(BUILD_DIR)/check_targets.log; exit $$status

check-clock-slew: $(BUILD_DIR)/9_final.odb
	@status=0; for mode in func shift; do \
	  CHECK_ODB=$< SIGNOFF_MODE=$$mode THREADS=2 $(OPENROAD_RUN) flow/check_clock_slew.tcl \
	    > $(BUILD_DIR)/check_clock_slew_$$mode.log 2>&1 || status=1; \
	  grep "^check\|^note\|rror" $(BUILD_DIR)/check_clock_slew_$$mode.log; \
	done; exit $$status

# One corner a session. The flat netlist takes about 7 GB and ten minutes a
# corner, and sta runs it on one thread, since two crashed.
FLAT_OUT ?= build/ldl_top
flat-timing:
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner SIGNOFF_MODE=func sta -no_splash -threads 1 -exit flow/flat_timing.tcl \
	    > $(FLAT_OUT)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep "^check\|^  \|rror" $(FLAT_OUT)/flat_timing_$$corner.log; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Tests and records
# ------------------------------------------------------------------------------
.PHONY: ci model-check power-up lane-rate picture signoff

# Integration checks, as .ci/run runs them
ci:
	tests/run_ci.sh

# Every level to GDS, sign-off and the own checks. Takes hours. The steps
# share SIGNOFF_THREADS among them (flow/signoff.sh), apart from the stage
# thread count of single-level targets.
SIGNOFF_THREADS ?= 14
signoff:
	THREADS=$(SIGNOFF_THREADS) flow/signoff.sh

# Fixed-point model against a floating-point LDL, 16 LSB bound
model-check:
	$(PYTHON) model/check_accuracy.py --cases 2000 --seed 1

# CTRL and est_ready after power-up resets, from set request states
power-up:
	tests/power_up/run.sh

# Cycles per tone of one loaded lane with one and two multipliers
lane-rate:
	tests/lane_rate/run.sh

# Layout picture of the routed level after its ECO round, before fill
ldl_lane_PICTURE_WIDTH = 900
ldl_top_PICTURE_WIDTH  = 300
picture: $(BUILD_DIR)/8_eco.odb
	echo "read_db $(BUILD_DIR)/8_eco.odb; write_def $(BUILD_DIR)/8_eco.def" > $(BUILD_DIR)/write_def.tcl
	$(OPENROAD_RUN) $(BUILD_DIR)/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD_DIR)/8_eco.def runs/$(LEVEL).png $($(LEVEL)_PICTURE_WIDTH) $($(LEVEL)_LEFS)

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------
include eco/eco.mk
