#!/bin/bash
# =============================================================================
# add_plants.sh : wrong versions of the clipping count's adds, each run
# through the bench of the ECO's sign-off configuration
# =============================================================================
# Each change below is planted in turn in the patched copy's sample_spine
# (build/eco1, from make eco-copy), and sign-off's bench runs on it. The
# unchanged copy must pass and every planted change must fail a run. The copy
# is restored at the end. Logs: build/eco_add_plants/NAME.log.
set -euo pipefail
F=build/eco1/rtl/sample_spine.sv
OUT=build/eco_add_plants
CORES=${SIGNOFF_CORES:-4}
test -f "$F" || { echo "add_plants: $F missing, run make eco-copy first"; exit 2; }
rm -rf "$OUT"; mkdir -p "$OUT"
cp "$F" "$OUT/sample_spine.sv.orig"
trap 'cp "$OUT/sample_spine.sv.orig" "$F"' EXIT
status=0
plant() {
  local name=$1 old=$2 new=$3 expect=$4
  cp "$OUT/sample_spine.sv.orig" "$F"
  python3 - "$F" "$old" "$new" <<'PY'
import sys
f, old, new = sys.argv[1:4]
s = open(f).read()
if s.count(old) != 1:
    sys.exit(f"add_plants: the text to change was found {s.count(old)} times: {old}")
open(f, "w").write(s.replace(old, new))
PY
  signoff run signoff/bimini_cir_eco1.toml --only lock,design,bench --out "$OUT/$name" -j "$CORES" \
    > "$OUT/$name.log" 2>&1 || true
  local line
  line=$(grep -E "^(PASS|FAIL|ERROR) +bench" "$OUT/$name.log" || echo "NONE bench: no result line")
  echo "$name: $line"
  case "$expect:$line" in
    pass:PASS*|fail:FAIL*) ;;
    *) echo "add_plants: $name expected to $expect"; status=1 ;;
  esac
  grep -E "^ +fail run" "$OUT/$name.log" | sed 's/, after:.*//' || true
}
plant none "assign sum_5" "assign sum_5" pass
plant upper2 "assign upper_ones[i] = &clipped_low[5 +: i + 1];" \
  "assign upper_ones[i] = (i == 2) ? clipped_low[5] : &clipped_low[5 +: i + 1];" fail
plant lowcarry "assign low_sum = {sum_5[5] && upper_ones[6]," "assign low_sum = {1'b0," fail
plant select4 "sum_5[5] ? upper_inc : clipped_low[11:5]" "sum_5[4] ? upper_inc : clipped_low[11:5]" fail
plant high8 "assign high_ones[i] = &clipped_high[0 +: i + 1];" \
  "assign high_ones[i] = (i == 8) ? &clipped_high[0 +: 8] : &clipped_high[0 +: i + 1];" fail
plant highbit0 "({high_ones, 1'b1} & {11{low_carry}})" "({high_ones, 1'b0} & {11{low_carry}})" fail
if [ $status = 0 ]; then echo "add_plants: PASS, the copy passes and every planted change fails"; else echo "add_plants: FAIL"; fi
exit $status
