#!/usr/bin/env bash
# ------------------------------------------------------------------------------
#  run_ring.sh                               Register ring unit testbench
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$(realpath -m "${1:-$root/build/ring}")"
seeds="${RING_SEEDS:-1 2 3}"

mkdir -p "$out"
cd "$root"

# Build
verilator --binary --timing -j 2 --assert --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module mee_ring_tb --Mdir "$out/obj" -o mee_ring_tb \
  rtl/common/mee_sync2.sv \
  rtl/common/mee_async_fifo.sv \
  rtl/top/mee_reset_ctrl.sv \
  rtl/top/mee_ring_node.sv \
  rtl/top/mee_ring_master.sv \
  rtl/top/mee_ring.sv \
  tb/unit/mee_ring_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

# Every flop starts random, with one seed per run
for seed in $seeds; do
  log="$out/run_$seed.log"
  status=0
  "$out/obj/mee_ring_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -qx PASS "$log"; then
    tail -n 30 "$log"
    echo "ring: FAIL (seed $seed)"
    exit 1
  fi
  grep '^ring:' "$log" | sed "s/^/seed $seed /"
done
echo "ring: PASS"
