#!/usr/bin/env bash
# Crossbar and top-level smoke benches in Verilator
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-xbar}
mkdir -p "$build"
passed=0
failed=0

# Build a bench, run it clean, then run it with each fault, which it must catch
run_bench() {
  local top=$1 faults=$2
  shift 2
  echo "run.sh: building $top"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1; then
    tail -20 "$build/$top.build.log"
    echo "run.sh: $top did not build"
    failed=$((failed + 1))
    return
  fi

  echo "run.sh: running $top"
  if "$build/$top/$top" +verilator+error+limit+100 | tee "$build/$top.log"; then
    passed=$((passed + 1))
  else
    echo "run.sh: $top failed"
    failed=$((failed + 1))
  fi

  for fault in $faults; do
    echo "run.sh: running $top with +fault=$fault, which must fail"
    "$build/$top/$top" +verilator+error+limit+100 "+fault=$fault" > "$build/$top.$fault.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -m1 "wrong\|mismatch" "$build/$top.$fault.log"; then
      echo "run.sh: $top caught +fault=$fault"
      passed=$((passed + 1))
    else
      echo "run.sh: $top missed +fault=$fault"
      failed=$((failed + 1))
    fi
  done
}

package=$root/rtl/ibc_pkg.sv
run_bench tb_xbar rotation "$package" \
  "$root/rtl/ibc_column_merge.sv" "$root/rtl/ibc_output_queue.sv" "$root/rtl/ibc_xbar.sv" \
  "$root/tests/unit/xbar/tb_xbar.sv"

sources=$(ls "$root"/rtl/*.sv | grep -v "/ibc_pkg.sv$")
run_bench tb_top_smoke "pattern bist" "$package" $sources "$root"/models/*.sv \
  "$root/tests/unit/xbar/tb_top_smoke.sv"

echo "run.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
