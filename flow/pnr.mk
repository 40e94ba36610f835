# ============================================================================
# pnr.mk  Floorplan, power grid and placement rules
# ============================================================================

PNR_DIR  := $(BUILD)/pnr
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
PNR_RUN  := set -o pipefail; mkdir -p $(PNR_DIR)/logs; BUILD_DIR=$(PNR_DIR) NETLIST=$(SYNTH_DIR)/hearthstone.v

# A stage that runs again first moves the log of its last run, with a copy
# of the reports as they stood, into previous/, so that a run record that
# cites them stays true.
define keep_previous
if [ -e $(PNR_DIR)/logs/$(1).log ]; then \
  previous=$(PNR_DIR)/previous/$(1)-$$(date -r $(PNR_DIR)/logs/$(1).log +%Y%m%d-%H%M%S); \
  mkdir -p $$previous && mv $(PNR_DIR)/logs/$(1).log $$previous/ && cp -a $(PNR_DIR)/reports $$previous/; \
fi;
endef

.PHONY: check-floorplan check-floorplan-selftest

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The netlist counts by content, so that synthesis run again for a change
# of its script's comments does not start the layout again.
STAMP_INPUTS_floorplan := flow/common.tcl flow/floorplan.tcl views/asrc_dco.lef \
                          views/asrc_dco_slow.lib views/asrc_dco_fast.lib $(SYNTH_DIR)/hearthstone.v

floorplan: $(PNR_DIR)/1_floorplan.odb

$(call stamp,floorplan): $(SYNTH_DIR)/hearthstone.v

$(PNR_DIR)/1_floorplan.odb: $(call stamp,floorplan) | $(SYNTH_DIR)/hearthstone.v
	$(call keep_previous,1_floorplan) $(PNR_RUN) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

STAMP_INPUTS_pdn := flow/common.tcl flow/pdn.tcl

pdn: $(PNR_DIR)/2_pdn.odb

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(call stamp,pdn)
	$(call keep_previous,2_pdn) $(PNR_RUN) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/logs/2_pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

STAMP_INPUTS_place := flow/common.tcl flow/place.tcl flow/scan.tcl constraints/func.sdc

place: $(PNR_DIR)/3_place.odb

# The netlist holds the stitched scan chains for the shift check
$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.v &: $(PNR_DIR)/2_pdn.odb $(call stamp,place)
	$(call keep_previous,3_place) $(PNR_RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place.log

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/3_place.odb
	set -o pipefail; CHECK_ODB=$< $(OPENROAD) checks/floorplan_check.tcl 2>&1 \
	  | tee $(PNR_DIR)/reports/floorplan_check.rpt

# The check must fail on a placed design with one history macro turned R90
check-floorplan-selftest: $(PNR_DIR)/3_place.odb
	@CHECK_ODB=$< $(OPENROAD) tests/cases/floorplan_macro_r90.tcl > $(PNR_DIR)/logs/selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  macro orientation' $(PNR_DIR)/logs/selftest.log; then \
	  echo "check-floorplan-selftest: the check failed on the bad input, as it must"; \
	else \
	  echo "check-floorplan-selftest: the check did not fail on the bad input (exit $$status)"; \
	  exit 1; \
	fi
