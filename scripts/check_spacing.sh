#!/usr/bin/env bash
# ==========================================================================
# check_spacing.sh  Metal spacing on every edge of a GDS (check_spacing.drc)
# ==========================================================================
# SPACING_GDS      the layout
# SPACING_OUT      folder for the summary, the marker database and the log
# SPACING_THREADS  KLayout threads (default 4)
# SPACING_CELL     top cell (default: the layout's only top cell)
# Prints one line a layer and ends on CHECK_SPACING PASS or FAIL. A missing
# layout, a KLayout error, a missing layer line, an unparsed line or a
# missing END fails the check.

set -u
gds=${SPACING_GDS:?SPACING_GDS is not set}
out=${SPACING_OUT:?SPACING_OUT is not set}
threads=${SPACING_THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
summary=$out/summary.txt
rm -f "$summary" "$out/markers.lyrdb"

fail() {
  echo "CHECK_SPACING FAIL: $*"
  exit 1
}

[ -f "$gds" ] || fail "layout $gds does not exist"
command -v klayout > /dev/null || fail "klayout is not on PATH"

args=(-b -r "$root/scripts/check_spacing.drc" -rd "in_gds=$gds" -rd "summary=$summary"
      -rd "report=$out/markers.lyrdb" -rd "threads=$threads")
[ -n "${SPACING_CELL:-}" ] && args+=(-rd "cell=$SPACING_CELL")
start=$(date +%s)
klayout "${args[@]}" > "$out/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || { tail -n 20 "$out/klayout.log"; fail "klayout exited $status after $seconds s"; }
[ -f "$summary" ] || fail "klayout wrote no summary"
[ "$(tail -n 1 "$summary")" = END ] || fail "the summary does not end on END"

total=0
seen=""
while read -r first second third fourth; do
  case $first in
    M[1-9])
      [[ $second =~ ^[0-9]+$ && $third =~ ^[0-9]+$ && -z $fourth ]] || fail "unparsed line: $first $second $third $fourth"
      printf '  %-3s under %2s nm: %s\n' "$first" "$second" "$third"
      total=$((total + third))
      seen="$seen $first"
      ;;
    at)
      echo "    at $second ($third, $fourth) um"
      ;;
    END) ;;
    *) fail "unparsed line: $first $second $third $fourth" ;;
  esac
done < "$summary"

for layer in M1 M2 M3 M4 M5 M6 M7 M8 M9; do
  [[ " $seen " == *" $layer "* ]] || fail "no line for $layer in the summary"
done

echo "  $gds, $seconds s, markers in $out/markers.lyrdb"
if [ "$total" -eq 0 ]; then
  echo "CHECK_SPACING PASS: no two metal edges closer than the layer's spacing"
else
  echo "CHECK_SPACING FAIL: $total markers of metal spacing"
  exit 1
fi
