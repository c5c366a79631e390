# ==========================================================================
# equivalence.mk   equivalence and netlist simulation commands
# ==========================================================================

# ==========================================================================
# Equivalence
# ==========================================================================
# check-equiv proves the last netlist of each level against its RTL, and
# check-equiv-LEVEL one level. CHECK_NETLIST_LEVEL names another netlist.
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_DIR       = $(CHECK_DIR)/equiv

check-equiv: $(addprefix check-equiv-,$(CHECK_LEVELS))

check-equiv-%:
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_BOXES="$(BLACKBOXES_$*)" \
	    bash tools/eqcheck/run.sh $* $(call last_netlist,$*) $(EQUIV_DIR)/$* $(RTL_$*)

.PHONY: check-equiv

# ==========================================================================
# Netlist simulation
# ==========================================================================
# Gate-level runs take the kit's cell models without their timing paths.
# {files} stands for the file list and {top} for the testbench.
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM = $(SIM_RUN) -nospecify --threads $(NETLIST_SIM_THREADS) -f {files} --top {top}
