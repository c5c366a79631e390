# ==========================================================================
# checks.mk   project checks beside the sign-off command
# ==========================================================================

CHECK_DIR = $(BUILD_ROOT)/checks

# The last netlist that the flow wrote for a level: the newer of final.v
# and place.v, or CHECK_NETLIST_LEVEL when it is given.
last_netlist = $(or $(CHECK_NETLIST_$(1)),$(firstword \
    $(shell ls -t $(wildcard $(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/place.v) 2>/dev/null) \
    $(BUILD_ROOT)/$(1)/place.v))

include tools/equivalence.mk

# ==========================================================================
# Scan shift and reset simulations
# ==========================================================================
# The top runs with the tile's own last netlist in each tile instance.
check-scan: check-scan-reach_tile check-scan-reach_engine
check-xprop: check-xprop-reach_tile check-xprop-reach_engine

check-scan-%:
	NETLIST_SIM="$(NETLIST_SIM)" bash checks/scan_shift.sh $* $(call last_netlist,$*) \
	    $(CHECK_DIR)/scan/$* $(if $(filter reach_engine,$*),$(call last_netlist,reach_tile))

check-xprop-%:
	NETLIST_SIM="$(NETLIST_SIM)" bash checks/reset_xprop.sh $* $(call last_netlist,$*) \
	    $(CHECK_DIR)/xprop/$* $(if $(filter reach_engine,$*),$(call last_netlist,reach_tile))

.PHONY: check-scan check-xprop
