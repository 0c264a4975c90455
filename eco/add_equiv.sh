#!/bin/bash
# =============================================================================
# add_equiv.sh : the clipping count's adds of eco/rtl.patch against the first
# version of the patch
# =============================================================================
# The second version of the patch (commit 5d937d8) changed only how the count
# is added: a 5-bit sum with a carry select over bits 11:5, and AND-prefix
# increments in place of the 12-bit and 11-bit ripple adds. This script applies
# both versions to copies of the released RTL and proves the two sample_spine
# modules equal with Yosys's equiv passes (same registers, same next states).
#
#   eco/add_equiv.sh [FOLDER]         proof; exits 1 if any equiv cell is unproven
#   PLANT=1 eco/add_equiv.sh [FOLDER] the same with a wrong increment planted in
#                                     the new version (bit 7 takes bit 5's carry
#                                     only), which must fail
# It needs the project's git history for the first version.
set -euo pipefail
OUT=${1:-build/eco_add_equiv}
FIRST_REV=5d937d8^
rm -rf "$OUT"
mkdir -p "$OUT/first" "$OUT/second"
git show "$FIRST_REV:eco/rtl.patch" > "$OUT/first.patch"
for version in first second; do
  cp -r rtl "$OUT/$version/rtl"
done
(cd "$OUT/first" && patch -s -p1 -i ../first.patch)
(cd "$OUT/second" && patch -s -p1 -i "$OLDPWD/eco/rtl.patch")
if [ -n "${PLANT:-}" ]; then
  sed -i 's/assign upper_ones\[i\] = &clipped_low\[5 +: i + 1\];/assign upper_ones[i] = (i == 2) ? \&clipped_low[5 +: 1] : \&clipped_low[5 +: i + 1];/' \
    "$OUT/second/rtl/sample_spine.sv"
  grep -q "(i == 2)" "$OUT/second/rtl/sample_spine.sv" || { echo "add_equiv: the planted change did not apply"; exit 2; }
fi
yosys -q -l "$OUT/equiv.log" -p "
  read_slang $OUT/first/rtl/sample_spine.sv --top sample_spine
  proc; async2sync; opt_clean; rename sample_spine gold; design -stash gold
  read_slang $OUT/second/rtl/sample_spine.sv --top sample_spine
  proc; async2sync; opt_clean; rename sample_spine gate; design -stash gate
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct
  tee -o $OUT/equiv_status.txt equiv_status
  equiv_status -assert
" && status=0 || status=1
cat "$OUT/equiv_status.txt"
if [ $status = 0 ]; then echo "add_equiv: PASS, every equiv cell proven"; else echo "add_equiv: FAIL"; fi
exit $status
