# ============================================================================
# views.mk  Hand-off views and pad list of the final chip
# ============================================================================

VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := set -o pipefail; mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs; BUILD_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: pad-list

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_FILES := $(addprefix $(VIEWS_DIR)/hearthstone, \
                .gds .lef _func_slow.lib _func_typ.lib _func_fast.lib .v _physical.v _lvs.v \
                _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

STAMP_INPUTS_views := flow/views.tcl constraints/func.sdc constraints/shift.sdc \
                      views/asrc_dco_slow.lib views/asrc_dco_typ.lib views/asrc_dco_fast.lib

views: $(VIEW_FILES) $(VIEWS_DIR)/pad_list.csv

$(PNR_DIR)/5_eco_pins.spef $(PNR_DIR)/5_eco_pins_slow.spef $(PNR_DIR)/5_eco_pins_fast.spef: $(PNR_DIR)/5_eco_pins.odb

# The GDS holds fill and the seal ring. Each corner's timing model is written
# in a session of its own, from the scaled SPEF of that corner. Every view is
# removed first, so that a failed step leaves the set incomplete and the rule
# runs again.
$(VIEW_FILES) &: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds $(PNR_DIR)/5_eco_pins.spef \
                 $(PNR_DIR)/5_eco_pins_slow.spef $(PNR_DIR)/5_eco_pins_fast.spef $(call stamp,views)
	rm -f $(VIEW_FILES)
	@for input in $^; do \
	  test -s $$input || { echo "views: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	cp $(PNR_DIR)/6_final.gds $(VIEWS_DIR)/hearthstone.gds
	$(VIEWS_RUN) VIEW_STEP=physical $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR_DIR)/logs/views_physical.log
	$(VIEWS_RUN) VIEW_STEP=timing VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR_DIR)/logs/views_slow.log
	$(VIEWS_RUN) VIEW_STEP=timing VIEW_CORNER=typ $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR_DIR)/logs/views_typ.log
	$(VIEWS_RUN) VIEW_STEP=timing VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR_DIR)/logs/views_fast.log
	cp $(PNR_DIR)/5_eco_pins_slow.spef $(VIEWS_DIR)/hearthstone_slow.spef
	cp $(PNR_DIR)/5_eco_pins.spef $(VIEWS_DIR)/hearthstone_typ.spef
	cp $(PNR_DIR)/5_eco_pins_fast.spef $(VIEWS_DIR)/hearthstone_fast.spef
	cp constraints/func.sdc $(VIEWS_DIR)/hearthstone_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/hearthstone_shift.sdc
	@for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file is empty"; rm -f $(VIEW_FILES); exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

STAMP_INPUTS_pad_list := flow/pad_list.tcl

pad-list: $(VIEWS_DIR)/pad_list.csv

# The document goes into doc/ and names the build that it was written from
$(VIEWS_DIR)/pad_list.csv doc/pad_list.rst &: $(PNR_DIR)/6_final.odb $(call stamp,pad_list)
	rm -f $(VIEWS_DIR)/pad_list.csv
	$(VIEWS_RUN) $(OPENROAD) flow/pad_list.tcl 2>&1 | tee $(PNR_DIR)/logs/pad_list.log
	test -s $(VIEWS_DIR)/pad_list.csv && test -s doc/pad_list.rst
