#!/usr/bin/env bash
# ============================================================================
# bist_netlist.sh
# Memory BIST run on a gate-level netlist
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

SELF_TEST=0
STARTS=zeros
NETLIST=build/chachani/results/ihp-sg13g2/chachani/main/6_final.v
THREADS=4
for argument in "$@"; do
  case "$argument" in
    --self-test)    SELF_TEST=1 ;;
    --random-start) STARTS="zeros random" ;;
    --threads=*)    THREADS=${argument#--threads=} ;;
    -*)             echo "usage: $0 [--self-test] [--random-start] [--threads=N] [NETLIST]"; exit 2 ;;
    *)              NETLIST=$argument ;;
  esac
done

WORK=$ROOT/build/sim3/bist_netlist
[ "$SELF_TEST" = 1 ] && WORK=${WORK}_self
mkdir -p "$WORK"

fail() {
  echo "BIST_NETLIST FAIL: $*"
  if [ "$SELF_TEST" = 1 ]; then
    echo "SELF-TEST PASS: the check failed on the netlist with a broken BIST write"
    exit 0
  fi
  exit 1
}

# A self-test failure must come from the simulation, never from a missing input
cannot_run() {
  echo "BIST_NETLIST FAIL: $*"
  [ "$SELF_TEST" = 1 ] && echo "SELF-TEST FAIL: the check could not run"
  exit 1
}

[ -f "$NETLIST" ] || cannot_run "netlist $NETLIST not found"

# ============================================================================
# Broken copy for the self-test
# ============================================================================

# Tie the BIST write enable of bank 3 low, so March C- reads back data that was never written
if [ "$SELF_TEST" = 1 ]; then
  BROKEN=$WORK/broken_netlist.v
  sed -e '/RM_IHPSG13_1P_512x64_c2_bm_bist .*u_bank\[3\]/,/);/ s/\.A_BIST_WEN([^)]*)/.A_BIST_WEN(1'"'"'b0)/' \
    "$NETLIST" > "$BROKEN"
  CHANGED=$(diff "$NETLIST" "$BROKEN" | grep -c '^>')
  [ "$CHANGED" = 1 ] || cannot_run "the BIST break changed $CHANGED lines, expected 1"
  NETLIST=$BROKEN
fi
echo "netlist: $NETLIST"

# ============================================================================
# Cell models
# ============================================================================

# Liberty functions for the plain cells. The clock gates, the clock mux and the pads come from
# tests/models, so their Liberty versions are dropped.
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_MODELS=$(ls tests/models/*.v)
DROP=""
for model in $OWN_MODELS; do
  name=$(basename "$model" .v)
  case "$name" in
    sg13g2_IOPad*) ;;
    sg13g2_*)      DROP="$DROP delete $name;" ;;
  esac
done
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; $DROP write_verilog -noattr $WORK/cells_liberty.v" \
  > "$WORK/yosys.log" 2>&1 || cannot_run "cell models from Liberty not written"

# ============================================================================
# Build
# ============================================================================

SR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES="rtl/chachani_pkg.sv tb/frame_pkg.sv tb/scoreboard.sv tb/rmii_phy.sv tb/spi_host.sv tb/chachani_tb.sv"
START=$(date +%s)
timeout 3600 verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --top-module chachani_tb --Mdir "$WORK/obj" -o Vtb \
  $BENCH_FILES "$NETLIST" "$WORK/cells_liberty.v" $OWN_MODELS \
  "$SR/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SR/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SR/RM_IHPSG13_1P_512x16_c2_bm_bist.v" > "$WORK/build.log" 2>&1 \
  || cannot_run "verilator build failed, see $WORK/build.log"
echo "build: $(( $(date +%s) - START )) s"

# ============================================================================
# BIST runs
# ============================================================================

# From zeros, and with --random-start also from random flop and memory contents
PERIOD_NS=8.6957
RESULT=0
for start in $STARTS; do
  RANDOM_START=""
  [ "$start" = random ] && RANDOM_START="+verilator+rand+reset+2 +verilator+seed+7"
  LOG=$WORK/bist_$start.log
  timeout 1200 "$WORK/obj/Vtb" +test=bist +seed=12 +period_ns=$PERIOD_NS $RANDOM_START > "$LOG" 2>&1
  STATUS=$?
  VERDICT=$(grep '^BENCH ' "$LOG" | tail -1)
  echo "bist from $start: exit $STATUS, ${VERDICT:-no verdict}"
  grep -E '^(FIGURE|frames:)' "$LOG"
  if [ "$STATUS" -ne 0 ] || [ "$VERDICT" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$LOG"; then
    RESULT=1
  fi
done

# The self-test counts only a failure that the bench reports in BIST_RESULT
if [ "$SELF_TEST" = 1 ] && ! grep -q 'BIST_RESULT (002c) read 0*[1-9a-f]' "$WORK/bist_zeros.log"; then
  cannot_run "the bench did not report the broken bank in BIST_RESULT"
fi
if [ "$RESULT" -ne 0 ]; then
  fail "BIST test did not pass on $NETLIST"
fi
if [ "$SELF_TEST" = 1 ]; then
  echo "SELF-TEST FAIL: the broken BIST write was not caught"
  exit 1
fi
echo "BIST_NETLIST PASS"
