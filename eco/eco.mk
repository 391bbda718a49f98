# ==============================================================================
# eco.mk : ECO revision at 983.04 MHz on the routed base
# ==============================================================================

# The bases are the levels' routed databases, the ECO folders hold the rounds
# and the hand-off files. A trial points the bases at copies.
ECO_LANE_BASE    ?= build/ldl_lane
ECO_TOP_BASE     ?= build/ldl_top
ECO_LANE_DIR     ?= build/ldl_lane_eco
ECO_TOP_DIR      ?= build/ldl_top_eco
ECO_LANE_ROUNDS  ?= 1
ECO_TOP_ROUNDS   ?= 1
# 0 ends each round after its global route, without a routed database
ECO_DETAIL_ROUTE ?= 1
export ECO_DETAIL_ROUTE
# 1 keeps a level's rounds to flavor swaps, with no route (eco/round.tcl).
# The lane's revision E2 was signed off with sizing and buffering; the top's
# rounds keep to swaps, since its route takes 70 minutes and 24 GB.
ECO_LANE_SWAPS_ONLY ?= 0
ECO_TOP_SWAPS_ONLY  ?= 1

ECO_SCRIPTS = eco/round.tcl eco/round_lib.tcl flow/eco_lib.tcl flow/eco_swaps.tcl flow/libraries.tcl

# The base Makefile finishes each ECO level in its own folder, called again
# with BUILD_DIR there. These rules stand only in the calling make.
ifeq ($(filter $(BUILD_DIR),$(ECO_LANE_DIR) $(ECO_TOP_DIR)),)

.PHONY: eco-lane eco-top

# ------------------------------------------------------------------------------
# Constraints and rounds
# ------------------------------------------------------------------------------
# The ECO SDC is the base SDC with the new period and setup uncertainty.
# eco_0.odb is the copy of the base, and round N reads eco_N-1.odb. The last
# round's database is the folder's 8_eco.odb, from which the base flow's
# finish, GDS and views steps go on. The round reports are written after
# their database, so they are order-only here: as plain prerequisites they
# made every later call finish the level again and rewrite a GDS that its
# sign-off had judged. The finish's make runs with 8_eco.odb taken as old,
# so its swap stage and final database are removed with each new copy.
define eco_level
# private, so that the base levels that a copy depends on keep their own.
# A private variable is not exported, so the rounds' commands set them.
$(1)/eco_%: private LEVEL = $(3)
$(1)/eco_%: private BUILD_DIR = $(1)
$(1)/eco_%: private SDC_FILE = $(1)/$(3).sdc

$(1)/$(3).sdc: constraints/$(3).sdc eco/eco_sdc.py
	@mkdir -p $(1)
	$$(PYTHON) eco/eco_sdc.py $$< $$@

$(1)/eco_0.odb: $(2)/9_final.odb
	@mkdir -p $(1)
	cp $$< $$@

$(foreach round,$(shell seq 1 $(4)),$(eval $(call eco_round,$(1),$(3),$(round))))

$(1)/8_eco.odb: $(1)/eco_$(4).odb | $(foreach round,$(shell seq 1 $(4)),$(1)/eco_$(round)_summary.csv)
	cp $$< $$@
	rm -f $(1)/8_fix.odb $(1)/9_final.odb
endef

# Each round's timing is read again in a session of its own
define eco_round
$(1)/eco_$(3).odb: $(1)/eco_$(shell expr $(3) - 1).odb $(1)/$(2).sdc $(ECO_SCRIPTS) flow/settings/$(2).tcl
	$$(call run,ECO_ROUND=$(3) LEVEL=$(2) BUILD_DIR=$(1) SDC_FILE=$(1)/$(2).sdc ECO_SWAPS_ONLY=$(if $(filter ldl_top,$(2)),$(ECO_TOP_SWAPS_ONLY),$(ECO_LANE_SWAPS_ONLY)) $(if $(filter ldl_top,$(2)),LANE_VIEWS=$(ECO_LANE_DIR)) $$(OPENROAD_RUN) eco/round.tcl,$(1)/eco_$(3).log)
	@if [ -f $(1)/eco_$(3)_swaps.txt ]; then \
	  SWAP_DB_IN=$(1)/eco_$(shell expr $(3) - 1).odb SWAP_LIST=$(1)/eco_$(3)_swaps.txt SWAP_DB_OUT=$$@ \
	    $$(OPENROAD_RUN) flow/eco_swaps.tcl > $(1)/eco_$(3)_swaps.log 2>&1 || { tail -20 $(1)/eco_$(3)_swaps.log; exit 1; }; \
	fi

$(1)/eco_$(3)_summary.csv: $(1)/eco_$(3).odb eco/report.tcl
	$$(call run,ECO_ROUND=$(3) LEVEL=$(2) BUILD_DIR=$(1) SDC_FILE=$(1)/$(2).sdc $(if $(filter ldl_top,$(2)),LANE_VIEWS=$(ECO_LANE_DIR)) $$(OPENROAD_RUN) eco/report.tcl,$(1)/eco_$(3)_report.log)
endef

$(eval $(call eco_level,$(ECO_LANE_DIR),$(ECO_LANE_BASE),ldl_lane,$(ECO_LANE_ROUNDS)))
$(eval $(call eco_level,$(ECO_TOP_DIR),$(ECO_TOP_BASE),ldl_top,$(ECO_TOP_ROUNDS)))

# The top's rounds time the lanes with the ECO lane's views, and run again
# after a new lane round
$(ECO_TOP_DIR)/eco_1.odb: $(ECO_LANE_DIR)/8_eco.odb | eco-lane
$(ECO_TOP_DIR)/eco_%: private export LANE_VIEWS = $(ECO_LANE_DIR)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The lane's GDS and views are the ECO lane's wherever the top reads them.
# The finish of each ECO level runs the base flow's swap stage with the clock
# tree left as it is, since sign-off freezes it ([frozen] clock_tree).
ECO_LANE_MACRO = ldl_top_LEFS=$(ECO_LANE_DIR)/ldl_lane.lef ldl_top_GDS=$(ECO_LANE_DIR)/9_final.gds \
                 ldl_top_VIEWS="$(foreach corner,ss tt ff,$(ECO_LANE_DIR)/ldl_lane_$(corner).lib)" \
                 LANE_VIEWS=$(ECO_LANE_DIR)

eco-lane: $(ECO_LANE_DIR)/8_eco.odb
	$(MAKE) -o $(ECO_LANE_DIR)/8_eco.odb gds views LEVEL=ldl_lane BUILD_DIR=$(ECO_LANE_DIR) \
	  SDC_FILE=$(ECO_LANE_DIR)/ldl_lane.sdc FIX_CLOCK_MOVES=0

eco-top: eco-lane $(ECO_TOP_DIR)/8_eco.odb
	$(MAKE) -o $(ECO_TOP_DIR)/8_eco.odb gds views LEVEL=ldl_top BUILD_DIR=$(ECO_TOP_DIR) \
	  SDC_FILE=$(ECO_TOP_DIR)/ldl_top.sdc $(ECO_LANE_MACRO) FIX_CLOCK_MOVES=0

endif
