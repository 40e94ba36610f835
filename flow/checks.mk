# ============================================================================
# checks.mk  Unknown-value and scan shift simulations
# ============================================================================

CHECK_DIR    := $(BUILD)/checks
PNR_DIR      ?= $(BUILD)/pnr
SCAN_NETLIST ?= $(PNR_DIR)/3_place.v

.PHONY: xprop xprop-selftest scan-shift scan-shift-selftest clock-switch clock-switch-selftest

# ----------------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------------

xprop:
	checks/xprop_check.sh

# The check must fail on a run in which rst_n is never asserted
xprop-selftest:
	@mkdir -p $(CHECK_DIR)
	@XPROP_DIR=$(CHECK_DIR)/xprop_selftest checks/xprop_check.sh +reset=none \
	  > $(CHECK_DIR)/xprop_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^XPROP FAIL: .* unknown after reset' $(CHECK_DIR)/xprop_selftest.log; then \
	  echo "xprop-selftest: the check failed without a reset, as it must"; \
	else \
	  cat $(CHECK_DIR)/xprop_selftest.log; \
	  echo "xprop-selftest: the check did not fail without a reset (exit $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Transmit bit clock across divider changes
# ----------------------------------------------------------------------------

clock-switch:
	CLOCK_SWITCH_DIR=$(CHECK_DIR)/clock_switch checks/clock_switch.sh

# The check must fail on a copy that switches MCLK by an AND gate on its
# own rising edge
clock-switch-selftest:
	@mkdir -p $(CHECK_DIR)/clock_switch_selftest
	@$(PYTHON) tests/cases/clock_switch_fault.py rtl/tx_clock.sv $(CHECK_DIR)/clock_switch_selftest/tx_clock.sv
	@CLOCK_SWITCH_DIR=$(CHECK_DIR)/clock_switch_selftest \
	  CLOCK_SWITCH_REPLACE=rtl/tx_clock.sv=$(CHECK_DIR)/clock_switch_selftest/tx_clock.sv \
	  checks/clock_switch.sh > $(CHECK_DIR)/clock_switch_selftest/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^CLOCK SWITCH FAIL" $(CHECK_DIR)/clock_switch_selftest/check.log; then \
	  echo "clock-switch-selftest: the check failed on MCLK switched on its own edge, as it must"; \
	else \
	  tail -5 $(CHECK_DIR)/clock_switch_selftest/check.log; \
	  echo "clock-switch-selftest: the check did not fail on the faulty copy (exit $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The placed database holds the stitched chains; its netlist is written here
$(CHECK_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECK_DIR)/write_netlist.tcl
	$(OPENROAD) $(CHECK_DIR)/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 || { rm -f $@; exit 1; }

scan-shift: $(SCAN_NETLIST)
	checks/scan_shift.sh $<

# The check must fail on a copy with one chain cut, and on one with a chain
# flop held in reset, which only the simulation can see
scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_selftest
	@failed=0; \
	for fault in cut reset; do \
	  netlist=$(CHECK_DIR)/scan_selftest/$$fault.v; \
	  log=$(CHECK_DIR)/scan_selftest/$$fault.log; \
	  $(PYTHON) tests/cases/scan_fault.py $< $$netlist $$fault > $$log 2>&1 || { cat $$log; exit 1; }; \
	  SCAN_DIR=$(CHECK_DIR)/scan_selftest/$$fault checks/scan_shift.sh $$netlist >> $$log 2>&1; \
	  status=$$?; \
	  case $$fault in \
	    cut)   expected='^chain [0-9] broken' ;; \
	    reset) expected='FAIL: the pattern' ;; \
	  esac; \
	  if [ $$status -eq 1 ] && grep -q "$$expected" $$log; then \
	    echo "scan-shift-selftest: $$(head -1 $$log), the check failed, as it must"; \
	  else \
	    cat $$log; \
	    echo "scan-shift-selftest: the check did not fail on the $$fault fault (exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Fill clear of wires and cuts
# ----------------------------------------------------------------------------

# The check must fail on a fill square laid across a wire
.PHONY: fill-check-selftest
fill-check-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON_EXE) tests/cases/make_fill_short.py $(CHECK_DIR)/fill_short.gds
	@$(PYTHON_EXE) checks/fill_check.py $(CHECK_DIR)/fill_short.gds --top fill_short \
	  > $(CHECK_DIR)/fill_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  Metal3' $(CHECK_DIR)/fill_selftest.log; then \
	  echo "fill-check-selftest: the check failed on a fill square across a wire, as it must"; \
	else \
	  cat $(CHECK_DIR)/fill_selftest.log; \
	  echo "fill-check-selftest: the check did not fail on the bad input (exit $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# ----------------------------------------------------------------------------

# The kit's recommended rule TM2.bR, which sign-off's DRC does not run, on
# the final layout
.PHONY: tm2-wide-space tm2-wide-space-selftest
tm2-wide-space: $(PNR_DIR)/6_final.gds
	@mkdir -p $(PNR_DIR)/reports
	set -o pipefail; $(PYTHON_EXE) checks/tm2_wide_space.py $< --top hearthstone 2>&1 \
	  | tee $(PNR_DIR)/reports/tm2_wide_space.rpt

# The check must fail on two 10 um lines 4 um apart, and pass on lines that
# the rule allows
tm2-wide-space-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON_EXE) tests/cases/make_tm2_wide_space.py $(CHECK_DIR)/tm2_wide_space.gds
	@$(PYTHON_EXE) checks/tm2_wide_space.py $(CHECK_DIR)/tm2_wide_space.gds --top tm2_wide_space \
	  > $(CHECK_DIR)/tm2_wide_space_selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^MARKER TM2.bR space 4.000 um' $(CHECK_DIR)/tm2_wide_space_selftest.log; then \
	  echo "tm2-wide-space-selftest: the check failed on 10 um lines 4 um apart, as it must"; \
	else \
	  cat $(CHECK_DIR)/tm2_wide_space_selftest.log; \
	  echo "tm2-wide-space-selftest: the check did not fail on the bad input (exit $$status)"; \
	  exit 1; \
	fi
	@$(PYTHON_EXE) checks/tm2_wide_space.py $(CHECK_DIR)/tm2_wide_space.gds --top tm2_wide_space_ok \
	  > $(CHECK_DIR)/tm2_wide_space_ok.log 2>&1 || { \
	  cat $(CHECK_DIR)/tm2_wide_space_ok.log; \
	  echo "tm2-wide-space-selftest: the check failed on lines that the rule allows"; \
	  exit 1; }
	@echo "tm2-wide-space-selftest: the check passed the lines that the rule allows"

# ----------------------------------------------------------------------------
# Period count to tuning word
# ----------------------------------------------------------------------------

.PHONY: loop-latency loop-latency-selftest

LATENCY_RUNS := test=pll_lock test=pll_switch

# The bench with the probe bound into the DCO model (tb/dco_latency_probe.sv),
# on the two runs that step the word clock. Each must decide one latency,
# print it and hold it to 6 cycles; a run without the FIGURE line fails.
loop-latency:
	@mkdir -p $(CHECK_DIR)/latency
	BUILD=$(CHECK_DIR)/latency BENCH_EXTRA=tb/dco_latency_probe.sv tb/run_bench.sh $(LATENCY_RUNS)
	@for run in $(LATENCY_RUNS); do \
	  grep -q '^FIGURE loop_latency_cycles [0-9]' $(CHECK_DIR)/latency/$$run.log \
	    || { echo "loop-latency: $$run decided no latency"; exit 1; }; \
	done
	@echo "loop-latency: PASS"

# The check must fail on a copy of dco_port that launches two cycles late
loop-latency-selftest:
	@mkdir -p $(CHECK_DIR)/latency_selftest
	$(PYTHON) tests/cases/latency_fault.py rtl/dco_port.sv $(CHECK_DIR)/latency_selftest/dco_port.sv
	@BUILD=$(CHECK_DIR)/latency_selftest BENCH_EXTRA=tb/dco_latency_probe.sv \
	  BENCH_REPLACE=rtl/dco_port.sv=$(CHECK_DIR)/latency_selftest/dco_port.sv \
	  tb/run_bench.sh test=pll_lock > $(CHECK_DIR)/latency_selftest/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'BENCH FAIL pll_lock: loop latency 7 core cycles' \
	     $(CHECK_DIR)/latency_selftest/test=pll_lock.log; then \
	  echo "loop-latency-selftest: the check failed on a launch two cycles late, as it must"; \
	else \
	  cat $(CHECK_DIR)/latency_selftest/run.log; \
	  echo "loop-latency-selftest: the check did not fail on a launch two cycles late (exit $$status)"; \
	  exit 1; \
	fi
