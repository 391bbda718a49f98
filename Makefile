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
# The last stage that the flow builds for each level
ldl_lane_LAST = place
ldl_top_LAST  = synth

BUILD_DIR     = build/$(LEVEL)
DESIGN_JSON   = designs/$(LEVEL).json
SETTINGS      = flow/settings/$(LEVEL).tcl
SDC_FILE      = constraints/$(LEVEL).sdc
LIMITS        = signoff/$(LEVEL).limits.toml
VERILOG_FILES  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
COMMON        = flow/libraries.tcl $(SETTINGS) Makefile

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

.PHONY: all synth floorplan pdn gplace place check-flow check-floorplan ci-flow clean
all:
	$(MAKE) $(ldl_lane_LAST) LEVEL=ldl_lane
	$(MAKE) $(ldl_top_LAST) LEVEL=ldl_top

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
gplace:    $(BUILD_DIR)/4_gplace.odb
place:     $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/1_synth.v: flow/synth.tcl $(COMMON) $(DESIGN_JSON) $(VERILOG_FILES)
	$(call run,$(YOSYS) -c flow/synth.tcl,$(BUILD_DIR)/1_synth.log)

$(BUILD_DIR)/2_floorplan.odb: flow/floorplan.tcl flow/scan.tcl $(COMMON) $(BUILD_DIR)/1_synth.v
	$(call run,$(OPENROAD_RUN) flow/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)

$(BUILD_DIR)/3_pdn.odb: flow/pdn.tcl $(COMMON) $(BUILD_DIR)/2_floorplan.odb
	$(call run,$(OPENROAD_RUN) flow/pdn.tcl,$(BUILD_DIR)/3_pdn.log)

$(BUILD_DIR)/4_gplace.odb: flow/global_place.tcl flow/scan.tcl $(COMMON) $(SDC_FILE) $(BUILD_DIR)/3_pdn.odb
	$(call run,$(OPENROAD_RUN) flow/global_place.tcl,$(BUILD_DIR)/4_gplace.log)

$(BUILD_DIR)/5_place.odb: flow/place.tcl $(COMMON) $(SDC_FILE) $(BUILD_DIR)/4_gplace.odb
	$(call run,$(OPENROAD_RUN) flow/place.tcl,$(BUILD_DIR)/5_place.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CHECK_STAGE names the checkpoint. A level that the flow does not place yet is
# held to its settings alone.
CHECK_STAGE ?= 5_place
CHECK_MODES ?= flow func shift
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
# Tests and records
# ------------------------------------------------------------------------------
.PHONY: ci model-check picture

# Integration checks, as .ci/run runs them
ci:
	tests/run_ci.sh

# Fixed-point model against a floating-point LDL, 16 LSB bound
model-check:
	$(PYTHON) model/check_accuracy.py --cases 2000 --seed 1

# Layout picture of the placed lane for the README
picture: build/ldl_lane/5_place.odb
	echo "read_db build/ldl_lane/5_place.odb; write_def build/ldl_lane/5_place.def" > build/ldl_lane/write_def.tcl
	$(OPENROAD_RUN) build/ldl_lane/write_def.tcl > build/ldl_lane/write_def.log 2>&1
	$(PYTHON_EXE) flow/layout_picture.py build/ldl_lane/5_place.def runs/ldl_lane_place.png 900
