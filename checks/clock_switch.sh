#!/usr/bin/env bash
# ============================================================================
# clock_switch.sh  Transmit bit clock pulse widths across divider changes
# ============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${CLOCK_SWITCH_DIR:-$ROOT/build/checks/clock_switch}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
PYTHON=${PYTHON_EXE:-python3}

# A check that cannot run exits with 2, a failed one with 1
cannot_run() {
  echo "CLOCK SWITCH FAIL: cannot run: $1"
  exit 2
}

cd "$ROOT" || cannot_run "no project root"
mkdir -p "$WORK" || cannot_run "cannot create $WORK"

for tool in iverilog vvp "$PYTHON"; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL=$("$PYTHON" -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
  || cannot_run "design.json cannot be read"

# RTL files that the selftest replaces by a faulty copy (CLOCK_SWITCH_REPLACE,
# a list of FILE=COPY)
for pair in ${CLOCK_SWITCH_REPLACE:-}; do
  RTL=$(echo "$RTL" | sed "s|^${pair%%=*}\$|${pair#*=}|")
done

MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

for file in tb/tx_clock_switch_tb.sv "${MODELS[@]}" $RTL; do
  [ -f "$file" ] || cannot_run "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Every RTL file is read, so that a module that the transmit clocking comes
# to use is found, and only the bench's hierarchy is elaborated.
# shellcheck disable=SC2086
iverilog -g2012 -gsupported-assertions -s tx_clock_switch_tb -o "$WORK/clock_switch.vvp" \
  tb/tx_clock_switch_tb.sv "${MODELS[@]}" $RTL > "$WORK/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:" "$WORK/build.log" | head -20
  cannot_run "iverilog failed (see $WORK/build.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Arguments go to the bench as plusargs (+seed=N)
timeout 300 vvp -n "$WORK/clock_switch.vvp" "$@" > "$WORK/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q -e "^CLOCK SWITCH PASS" -e "^CLOCK SWITCH FAIL" "$WORK/run.log"; then
  tail -20 "$WORK/run.log"
  cannot_run "simulation ended without a verdict (exit $status, see $WORK/run.log)"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -e "^[0-9]* divider changes" -e "^signal " -e "^CLOCK SWITCH" "$WORK/run.log"
if grep -q "^CLOCK SWITCH FAIL" "$WORK/run.log"; then
  exit 1
fi
if grep -q "^CLOCK SWITCH PASS" "$WORK/run.log"; then
  exit 0
fi
exit 1
