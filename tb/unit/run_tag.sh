#!/usr/bin/env bash
# ------------------------------------------------------------------------------
#  run_tag.sh                                Partition tag and station bench
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$(realpath -m "${1:-$root/build/partition/unit}")"
seeds="${TAG_SEEDS:-1 2 3}"

command -v verilator > /dev/null || { echo "run_tag.sh: verilator not found" >&2; exit 1; }

mkdir -p "$out"
cd "$root"

# Build
verilator --binary --timing -j 2 --assert \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module mee_partition_tag_tb --Mdir "$out/obj" -o mee_partition_tag_tb \
  sim/mee_sim_pkg.sv \
  sim/fakeram_256x64.sv \
  sim/fakeram7_64x256.sv \
  rtl/common/mee_tag_ram.sv \
  rtl/common/mee_key_ram.sv \
  rtl/partition/*.sv \
  tb/unit/mee_partition_tag_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; echo "tag: FAIL (build)"; exit 1; }

# Every flop starts random, with one seed per run
for seed in $seeds; do
  log="$out/run_$seed.log"
  status=0
  "$out/obj/mee_partition_tag_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -qx PASS "$log"; then
    tail -n 30 "$log"
    echo "tag: FAIL (seed $seed)"
    exit 1
  fi
  grep -E '^(secded|tag|station):' "$log" | sed "s/^/seed $seed /"
done
echo "tag: PASS"
