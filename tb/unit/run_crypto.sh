#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_crypto.sh
# Builds and runs the crypto datapath unit testbench
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/crypto/unit}

command -v verilator > /dev/null || { echo "run_crypto.sh: verilator not found" >&2; exit 1; }

sources=(
  "$root/sim/fakeram7_64x256.sv"
  "$root/rtl/common/mee_key_ram.sv"
  "$root/rtl/partition/mee_gf16_multiply.sv"
  "$root/rtl/partition/mee_gf16_inverse.sv"
  "$root/rtl/partition/mee_sbox.sv"
  "$root/rtl/partition/mee_round_constant.sv"
  "$root/rtl/partition/mee_mix_column.sv"
  "$root/rtl/partition/mee_round_unit.sv"
  "$root/rtl/partition/mee_key_step.sv"
  "$root/rtl/partition/mee_key_load.sv"
  "$root/rtl/partition/mee_tweak.sv"
  "$root/rtl/partition/mee_crypto.sv"
  "$root/tb/unit/mee_crypto_tb.sv"
)

# Build
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 \
  --timescale 1ns/1ps --unroll-count 1 \
  --top-module mee_crypto_tb \
  -Mdir "$build/obj" -o mee_crypto_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log" >&2; exit 1; }

# Run, passing plusargs such as +seed=N through
"$build/obj/mee_crypto_tb" "$@" 2>&1 | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
