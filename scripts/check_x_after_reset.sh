#!/usr/bin/env bash
# ------------------------------------------------------------------------------
#  check_x_after_reset.sh                    Four-state reset check in Icarus
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."
out="${1:-build/x_reset}"
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "check_x_after_reset: iverilog not found" >&2; exit 1; }

rtl=$(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
iverilog -g2012 -o "$out/x_reset.vvp" -s x_reset_tb \
  sim/mee_sim_pkg.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv $rtl tb/x_reset_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/x_reset.vvp" > "$out/run.log" 2>&1 || true
grep "^X_RESET" "$out/run.log" || tail -5 "$out/run.log"
grep -q "^X_RESET PASS" "$out/run.log"
