#!/usr/bin/env bash
# ------------------------------------------------------------------------------
#  run_all.sh                                Unit testbenches of the units
# ------------------------------------------------------------------------------
set -euo pipefail
out="${1:-build/unit}"
here="$(dirname "$0")"

bash "$here/run_crypto.sh" "$out/crypto"
bash "$here/run_tag.sh"    "$out/tag"
bash "$here/run_ring.sh"   "$out/ring"
