#!/usr/bin/env bash
# Measure tip spacing on M1 to M3 over a whole die, and fail on any marker
# Words: GDS, top cell, output folder, threads.
# Writes FOLDER/TOP.lyrdb (markers) and FOLDER/TOP.txt (counts and places),
# and prints one verdict line. A run that ends with an error, a summary
# without all 15 rule counts and the total, or a layer without edges fails.
set -u
gds=$1
top=$2
out=$3
threads=${4:-4}
KLAYOUT=${KLAYOUT:-klayout}
name="short-edges: $top"
if [ ! -f "$gds" ]; then
  echo "$name FAIL, no GDS $gds"
  exit 1
fi
mkdir -p "$out"
rm -f "$out/$top.lyrdb" "$out/$top.txt"
script=$(dirname "$0")/short_edges.drc
if ! $KLAYOUT -b -r "$script" -rd input="$gds" -rd top="$top" -rd report="$out/$top.lyrdb" \
    -rd summary="$out/$top.txt" -rd threads="$threads" > "$out/$top.log" 2>&1; then
  echo "$name FAIL, the check ended with an error, see $out/$top.log"
  tail -n 5 "$out/$top.log"
  exit 1
fi
summary=$out/$top.txt
counts=$(grep -c '^count M[123]\.S\.[1-5] [0-9][0-9]*$' "$summary" 2>/dev/null)
total=$(awk '$1 == "total" && $2 ~ /^[0-9]+$/ { print $2 }' "$summary" 2>/dev/null)
others=$(grep -v -c -E '^(count M[123]\.S\.[1-5] [0-9]+|total [0-9]+|edges M[123] [0-9]+|at M[123]\.S\.[1-5] -?[0-9.]+ -?[0-9.]+ distance_nm [0-9.]+)$' "$summary" 2>/dev/null)
if [ "${counts:-0}" -ne 15 ] || [ -z "$total" ] || [ "${others:-1}" -ne 0 ]; then
  echo "$name FAIL, the summary $summary is incomplete or has unread lines"
  exit 1
fi
empty=$(awk '$1 == "edges" && $3 == 0 { printf " %s", $2 }' "$summary")
layers=$(grep -c '^edges M[123] ' "$summary")
if [ "$layers" -ne 3 ] || [ -n "$empty" ]; then
  echo "$name FAIL, no edges read on layer(s)${empty:- of M1 to M3}"
  exit 1
fi
sum=$(awk '$1 == "count" { n += $3 } END { print n + 0 }' "$summary")
if [ "$sum" -ne "$total" ]; then
  echo "$name FAIL, the counts add up to $sum, not the total $total"
  exit 1
fi
if [ "$total" -ne 0 ]; then
  echo "$name FAIL, $total markers: $(awk '$1 == "count" && $3 > 0 { printf "%s%s %s", sep, $2, $3; sep = ", " }' "$summary"); first places in $summary"
  exit 1
fi
echo "$name PASS, no marker in 15 rules over the whole die"
