# ============================================================================
# ci.mk  Landing checks: model, bench and mutants, flow through placement
# ============================================================================

SIGNOFF_RUN := signoff run signoff/hearthstone.toml

.PHONY: ci ci-model ci-bench ci-flow

# The bench and the flow run side by side: 6 cores for the mutants, 4 threads
# for placement, and the loop-latency builds beside them.
ci:
	$(MAKE) -j3 --output-sync=target ci-model ci-bench ci-flow
	@echo "CI PASS"

# The model's selftest, then the loop latency at the DCO pins and its
# selftest, one after the other
ci-model:
	$(PYTHON) model/asrc_model.py selftest
	$(MAKE) loop-latency loop-latency-selftest

ci-bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_bench

ci-flow: $(PNR_DIR)/3_place.odb
	$(MAKE) check-floorplan check-floorplan-selftest scan-shift scan-shift-selftest \
	        ir-em-selftest xprop xprop-selftest clock-switch clock-switch-selftest \
	        tm2-wide-space-selftest
	$(SIGNOFF_RUN) --early $(PNR_DIR)/3_place.odb --out $(BUILD)/signoff/ci_early

# ----------------------------------------------------------------------------
# Committed layout picture, generated from the place stage's image
# ----------------------------------------------------------------------------
.PHONY: picture picture-final

picture: $(PNR_DIR)/3_place.odb
	convert $(PNR_DIR)/reports/place.png -resize 640x640 -colors 64 runs/place.png

picture-final: $(PNR_DIR)/6_final.odb
	convert $(PNR_DIR)/reports/final.png -resize 800x800 -colors 64 runs/layout.png
