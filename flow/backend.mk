# ============================================================================
# backend.mk  Clock tree, routing and final layout rules
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE   ?= python3

.PHONY: gds eco eco-pins

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------

STAMP_INPUTS_cts := flow/common.tcl flow/cts.tcl constraints/func.sdc constraints/shift.sdc

cts: $(PNR_DIR)/4_cts.odb

# Three sessions: the tree is read back from disk before it is timed, and
# scan shift hold is repaired with its own constraints
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(call stamp,cts)
	$(call keep_previous,4_1_tree) $(PNR_RUN) CTS_STEP=tree $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_1_tree.log
	$(call keep_previous,4_2_repair) $(PNR_RUN) CTS_STEP=repair $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_2_repair.log
	$(call keep_previous,4_3_shift) $(PNR_RUN) CTS_STEP=shift $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_3_shift.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

STAMP_INPUTS_route := flow/common.tcl flow/parasitics.tcl flow/route.tcl constraints/func.sdc

route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(call stamp,route)
	$(call keep_previous,5_route) $(PNR_RUN) $(OPENROAD) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_route.log

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

STAMP_INPUTS_eco := flow/common.tcl flow/parasitics.tcl flow/eco.tcl constraints/func.sdc \
                    constraints/shift.sdc

eco: $(PNR_DIR)/5_eco.odb

# Four sessions: three rounds in the functional mode, each on the one
# before's extraction, then hold in scan shift mode
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb $(call stamp,eco)
	$(call keep_previous,5_eco_func) $(PNR_RUN) ECO_MODE=func $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco_func.log
	$(call keep_previous,5_eco_func2) $(PNR_RUN) ECO_MODE=func2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco_func2.log
	$(call keep_previous,5_eco_func3) $(PNR_RUN) ECO_MODE=func3 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco_func3.log
	$(call keep_previous,5_eco_shift) $(PNR_RUN) ECO_MODE=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco_shift.log

# ----------------------------------------------------------------------------
# Last ECO: a buffer beside each input pin that its wire leaves over a limit
# ----------------------------------------------------------------------------

STAMP_INPUTS_eco_pins := flow/common.tcl flow/parasitics.tcl flow/eco_pins.tcl constraints/func.sdc

eco-pins: $(PNR_DIR)/5_eco_pins.odb

$(PNR_DIR)/5_eco_pins.odb: $(PNR_DIR)/5_eco.odb $(call stamp,eco_pins)
	$(call keep_previous,5_eco_pins) $(PNR_RUN) $(OPENROAD) flow/eco_pins.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco_pins.log

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

STAMP_INPUTS_finish := flow/common.tcl flow/finish.tcl

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_eco_pins.odb $(call stamp,finish)
	$(call keep_previous,6_finish) $(PNR_RUN) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/logs/6_finish.log

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.keepouts: $(PNR_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS: cells, fill and seal ring
# ----------------------------------------------------------------------------

# The DCO has no layout yet and stays an empty cell, as do the placeholder
# cells inside the SRAM layouts.
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef views/asrc_dco.lef
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
STREAM_EMPTY := asrc_dco \
                'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
KIT_SCRIPTS  := $(KIT_KLAYOUT)/tech/scripts

STAMP_INPUTS_gds := flow/stream.py flow/fill.py checks/fill_check.py views/asrc_dco.lef

final gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.keepouts $(call stamp,gds)
	$(call keep_previous,6_gds) set -o pipefail; mkdir -p $(PNR_DIR)/logs; { \
	  $(PYTHON_EXE) flow/stream.py --def $(PNR_DIR)/6_final.def --top hearthstone \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --empty $(STREAM_EMPTY) \
	    --out $(PNR_DIR)/6_stream.gds && \
	  $(PYTHON_EXE) flow/fill.py --in $(PNR_DIR)/6_stream.gds --out $(PNR_DIR)/6_filled.gds \
	    --top hearthstone --keepouts $(PNR_DIR)/6_final.keepouts && \
	  die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(PNR_DIR)/6_final.def) && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$die -rd height=$$die -rd input=$(abspath $(PNR_DIR)/6_filled.gds) \
	    -rd output=$(abspath $@); \
	} 2>&1 | tee $(PNR_DIR)/logs/6_gds.log
	test -s $@
	set -o pipefail; $(PYTHON_EXE) checks/fill_check.py $@ --top hearthstone 2>&1 \
	  | tee $(PNR_DIR)/reports/fill_check.rpt || { mv $@ $(PNR_DIR)/6_final_bad_fill.gds; exit 1; }
