#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Four-state simulation of vieste_bf in Icarus
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
work=${XCHECK_WORK:-$root/build/xcheck}
mkdir -p "$work"

# Sources, package first
sources=("$rtl/vbf_pkg.sv")
for file in "$rtl"/*.sv; do
  if [[ $file != */vbf_pkg.sv ]]; then
    sources+=("$file")
  fi
done
sources+=("$root"/tb/sram/*.sv)
sources+=("$root/tb/cells/ICGx2_ASAP7_75t_L.sv")
sources+=("$root/tb/vieste_bf_xcheck_tb.sv")

# Build
if ! iverilog -g2012 -s vieste_bf_xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FAIL xcheck: build error"
  exit 1
fi

# Run
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
cat "$work/xcheck.log"

if [[ $status -ne 0 ]]; then
  echo "FAIL xcheck: vvp exit status $status"
  exit 1
fi
if ! grep -qx "XCHECK PASS" "$work/xcheck.log"; then
  echo "FAIL xcheck: see $work/xcheck.log"
  exit 1
fi
echo "PASS xcheck"
