# ============================================================================
# signoff.mk  Whole sign-off run and the project's own checks
# ============================================================================

SIGNOFF_CONFIG := signoff/hearthstone.toml
SIGNOFF_OUT    := $(BUILD)/signoff/hearthstone
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

.PHONY: signoff signoff-run own-checks check-layout

# ----------------------------------------------------------------------------
# Layout check on the final database
# ----------------------------------------------------------------------------

# Die, utilization, DCO halo, macros, pads, layers and chains of the routed
# chip, with the rules that the placed design is held to
check-layout: $(PNR_DIR)/6_final.odb
	@mkdir -p $(PNR_DIR)/reports
	set -o pipefail; CHECK_ODB=$< $(OPENROAD) checks/floorplan_check.tcl 2>&1 \
	  | tee $(PNR_DIR)/reports/layout_check.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-run: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.odb $(SYNTH_DIR)/hearthstone.v
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Scan shift on the final netlist, four-state reset, layout, current
# density and AVDD drop on sign-off's supply currents, the TopMetal2 space
# beside wide lines (TM2.bR), the loop latency at the DCO pins and the
# transmit bit clock switch
# Each check runs whatever the others gave, since a listed miss in one (the
# layout check's utilization) stopped the rest on the fourth pass
OWN_CHECKS := xprop xprop-selftest check-layout check-floorplan-selftest \
              ir-em-check ir-em-selftest fill-check-selftest \
              tm2-wide-space tm2-wide-space-selftest \
              loop-latency loop-latency-selftest clock-switch clock-switch-selftest

own-checks: $(PNR_DIR)/6_final.odb
	@status=0; \
	$(MAKE) SCAN_NETLIST=$(PNR_DIR)/6_final.v scan-shift scan-shift-selftest || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The own checks and the hand-off views run whatever sign-off's verdict,
# and the target fails if any of them did
signoff: $(PNR_DIR)/6_final.gds
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Cell growth report
# ----------------------------------------------------------------------------

.PHONY: growth

# New cells by class and stage, from the synthesized netlist to the final
# layout, into reports/growth.rpt
growth: $(PNR_DIR)/6_final.odb
	$(PNR_RUN) $(OPENROAD) flow/growth.tcl 2>&1 | tee $(PNR_DIR)/logs/growth.log
