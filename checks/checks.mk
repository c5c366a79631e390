# ==========================================================================
# checks.mk   project checks beside the sign-off command
# ==========================================================================

CHECK_DIR    = $(BUILD_ROOT)/checks
CHECK_LEVELS = reach_tile reach_engine

# The newest of some files, or the last one named when none exists
newest_of = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null) $(lastword $(1)))

# The first of the files that exists, in the order given
first_of = $(firstword $(wildcard $(1)) $(lastword $(1)))

# The last netlist that the flow wrote for a level, or CHECK_NETLIST_LEVEL
last_netlist = $(or $(CHECK_NETLIST_$(1)),$(call newest_of,$(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/place.v))

include tools/equivalence.mk

# ==========================================================================
# Scan shift and reset simulations
# ==========================================================================
# The top runs with the tile's own last netlist in each tile instance.
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
check-xprop: $(addprefix check-xprop-,$(CHECK_LEVELS))

check-scan-%:
	NETLIST_SIM="$(NETLIST_SIM)" bash checks/scan_shift.sh $* $(call last_netlist,$*) \
	    $(CHECK_DIR)/scan/$* $(if $(filter reach_engine,$*),$(call last_netlist,reach_tile))

check-xprop-%:
	NETLIST_SIM="$(NETLIST_SIM)" bash checks/reset_xprop.sh $* $(call last_netlist,$*) \
	    $(CHECK_DIR)/xprop/$* $(if $(filter reach_engine,$*),$(call last_netlist,reach_tile))

.PHONY: check-scan check-xprop

# ==========================================================================
# Memory BIST simulation
# ==========================================================================
# The top's last netlist with the tile's in every tile instance, in a clean
# run and in one with a stuck cell in BIST_FAULT_SRAM. The limit is per run.
BIST_TIME_LIMIT ?= 900
BIST_FAULT_SRAM ?= u_sram_3_4

check-bist:
	NETLIST_SIM="$(NETLIST_SIM)" BIST_TIME_LIMIT=$(BIST_TIME_LIMIT) BIST_FAULT_SRAM=$(BIST_FAULT_SRAM) \
	    bash checks/bist_netlist.sh $(call last_netlist,reach_engine) $(call last_netlist,reach_tile) \
	    $(CHECK_DIR)/bist

.PHONY: check-bist

# ==========================================================================
# Short test_mbist pulses
# ==========================================================================
# Both pulse cases with every length, on rtl/ at 128 and 32 lanes
check-mbist-pulse:
	bash checks/mbist_pulse.sh rtl tb $(CHECK_DIR)/mbist_pulse

.PHONY: check-mbist-pulse

# ==========================================================================
# Routed level audit
# ==========================================================================
# make check-route LEVEL=reach_tile audits one level, and without LEVEL
# both. The database is that of the level's last stage that exists, from
# final.odb back to detail_route.odb in the order of the level's stages,
# or CHECK_DATABASE_LEVEL. The layout tool
# checks its layout and writes its DEF, where the final stage's is not
# there. Its constraints and timing are read one session for each mode and
# corner, by the program that reads the mode as sign-off does
# (ROUTE_TIMER, ROUTE_TIMER_shift, with timer settings ROUTE_HOOKS_shift).
# The first session extracts a DEF that has no SPEF beside it, and the
# others then run side by side.
ROUTE_MODES      ?= func shift bist
ROUTE_CORNERS    ?= ss ff
ROUTE_PENDING    ?= signoff/pending
ROUTE_TIME_LIMIT ?= 1800

stages_from     = $(if $(filter $(1),$(firstword $(2))),$(2),$(if $(2),$(call stages_from,$(1),$(wordlist 2,$(words $(2)),$(2)))))
reverse         = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
routed_stages   = $(call reverse,$(call stages_from,detail_route,$(STAGES_$(1))))
routed_database = $(or $(CHECK_DATABASE_$(1)),\
    $(call first_of,$(foreach stage,$(call routed_stages,$(1)),$(BUILD_ROOT)/$(1)/$(stage).odb)))

# The levels run side by side, each level's output kept together.
check-route:
	@$(MAKE) --no-print-directory -j2 --output-sync=target $(addprefix check-route-,$(or $(LEVEL),$(CHECK_LEVELS)))

check-route-%: PNR_THREADS := 4
check-route-%: ROUTE_THREADS := 2
check-route-%:
	@mkdir -p $(CHECK_DIR)/route/$*
	@status=0; dir=$(CHECK_DIR)/route/$*; database=$(call routed_database,$*); rm -f $$dir/*.status; \
	def=$${database%.odb}.def; own_def=; \
	if [ "$$(basename $$database)" != final.odb ] || [ ! -e $$def ]; then \
	    def=$$dir/$$(basename $${database%.odb}).def; own_def="AUDIT_DEF=$$def"; rm -f $$def $${def%.def}.spef; \
	fi; \
	env LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* AUDIT_DATABASE=$$database $$own_def AUDIT_PENDING=$(ROUTE_PENDING) \
	    AUDIT_REPORT_DIR=$$dir timeout $(ROUTE_TIME_LIMIT) $(PNR_RUN) checks/route_layout.tcl > $$dir/layout.log 2>&1 || status=1; \
	grep -E '^(pass|pending|FAIL|audit:|route audit) ' $$dir/layout.log || true; \
	grep -q '^route audit ' $$dir/layout.log || { echo "route audit $* layout: did not finish, see $$dir/layout.log"; status=1; }; \
	first=yes; \
	for mode in $(ROUTE_MODES); do \
	    for corner in $(ROUTE_CORNERS); do \
	        case $$mode in shift) timer="$(ROUTE_TIMER_shift)"; hooks="$(ROUTE_HOOKS_shift)";; \
	                       *) timer="$(ROUTE_TIMER)"; hooks=;; esac; \
	        ( LEVEL=$* BUILD_DIR=$(BUILD_ROOT)/$* AUDIT_DEF=$$def AUDIT_MODE=$$mode AUDIT_CORNER=$$corner \
	          AUDIT_HOOKS=$$hooks AUDIT_PENDING=$(ROUTE_PENDING) AUDIT_REPORT_DIR=$$dir \
	            timeout $(ROUTE_TIME_LIMIT) $$timer checks/route_timing.tcl > $$dir/$${mode}_$$corner.log 2>&1; \
	          echo $$? > $$dir/$${mode}_$$corner.status ) & \
	        if [ $$first = yes ]; then wait; first=no; fi; \
	    done; \
	done; \
	wait; \
	for mode in $(ROUTE_MODES); do \
	    for corner in $(ROUTE_CORNERS); do \
	        log=$$dir/$${mode}_$$corner.log; \
	        grep -E '^(pass|pending|FAIL|audit:|route audit) ' $$log || true; \
	        [ "$$(cat $$dir/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	        grep -q '^route audit ' $$log || { echo "route audit $* $$mode $$corner: did not finish, see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

.PHONY: check-route

# ==========================================================================
# Own targets
# ==========================================================================
# SLVT share, outline, strip and bumps from the netlists, the top's last
# DEF (CHECK_TOP_DEF) and the bump file (CHECK_BUMPS). The channel widths come from the floorplan check, run
# on the top's placed database (CHECK_TOP_PLACED), and the tile's starting
# utilization from the database that its placement starts from
# (CHECK_TILE_PLACED).
check-targets: PNR_THREADS := 4
check-targets:
	@mkdir -p $(CHECK_DIR)/targets
	@status=0; \
	python3 checks/targets.py --netlist reach_tile=$(call last_netlist,reach_tile) \
	    --netlist reach_engine=$(call last_netlist,reach_engine) \
	    --top-def $(or $(CHECK_TOP_DEF),$(call newest_of,$(BUILD_ROOT)/reach_engine/final.def $(BUILD_ROOT)/reach_engine/place.def)) \
	    --bumps $(or $(CHECK_BUMPS),signoff/reach_engine.bumps.toml) || status=1; \
	log=$(CHECK_DIR)/targets/floorplan_top.log; \
	LEVEL=reach_engine BUILD_DIR=$(BUILD_ROOT)/reach_engine $(if $(CHECK_TOP_PLACED),CHECK_DATABASE=$(CHECK_TOP_PLACED)) \
	    $(PNR_RUN) flow/check_floorplan.tcl > $$log 2>&1 || true; \
	grep -E '^(pass|FAIL) +channels ' $$log || { echo "FAIL   channels           no verdict in $$log"; status=1; }; \
	! grep -qE '^FAIL +channels ' $$log || status=1; \
	log=$(CHECK_DIR)/targets/utilization_tile.log; \
	CHECK_DATABASE=$(or $(CHECK_TILE_PLACED),$(BUILD_ROOT)/reach_tile/power.odb) \
	    $(PNR_RUN) checks/start_utilization.tcl > $$log 2>&1 || true; \
	grep -E '^(pass|FAIL) +start_utilization ' $$log || { echo "FAIL   start_utilization  no verdict in $$log"; status=1; }; \
	! grep -qE '^FAIL +start_utilization ' $$log || status=1; \
	exit $$status

.PHONY: check-targets

# ==========================================================================
# Combined static drop
# ==========================================================================
# Worst drop per rail of the tile and the top from their whole sign-off
# runs, added and scaled to 1.25 times virus power.
IR_TILE_REPORT ?= $(BUILD_ROOT)/signoff/reach_tile/report.json
IR_TOP_REPORT  ?= $(BUILD_ROOT)/signoff/reach_engine/report.json

check-ir:
	python3 checks/combined_ir.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

.PHONY: check-ir

# ==========================================================================
# Every own check
# ==========================================================================
check-all: check-equiv check-scan check-xprop check-bist check-route check-targets check-ir

.PHONY: check-all
