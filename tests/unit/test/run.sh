#!/bin/sh
# Unit benches of the ring node, TAP and BIST controller
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../../../build/unit-test}
benches=${*:-tb_tap tb_ring tb_bist}
failed=0

mkdir -p "$build" || exit 1

for bench in $benches; do
  echo "unit: building $bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
      -j 4 --top-module "$bench" -Mdir "$build/$bench" -F "$here/$bench.f" > "$build/$bench.build.log" 2>&1; then
    echo "unit: $bench FAILED to build, see $build/$bench.build.log"
    failed=1
    continue
  fi

  echo "unit: running $bench"
  if "$build/$bench/V$bench" > "$build/$bench.log" 2>&1 && grep -q "^$bench: PASS" "$build/$bench.log"; then
    grep "^$bench:" "$build/$bench.log"
  else
    grep -E "^($bench:|FAIL)" "$build/$bench.log" | tail -20
    echo "unit: $bench FAILED, see $build/$bench.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit: FAIL"
  exit 1
fi
echo "unit: PASS"
