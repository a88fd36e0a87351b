#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lane_invariants.sh : formal proof of the lane's head pin invariants
# ------------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
out=${LANE_INVARIANTS_DIR:-build/lane_invariants}
patch_file=${LANE_INVARIANTS_PATCH:-}
checker=tests/cases/mutants/lane_invariants.sv

for tool in sby yosys yosys-abc python3 patch timeout; do
  command -v $tool >/dev/null || { echo "lane_invariants: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "$(basename $0): PDK_ROOT not set"; exit 1; }
SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
lib=$SRAM_DIR/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
[ -f "$lib" ] || { echo "lane_invariants: $lib not found"; exit 1; }

rm -rf $out
mkdir -p $out/rtl
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for f in $files; do
  cp $f $out/rtl/
done
cp $checker $out/rtl/
if [ -n "$patch_file" ]; then
  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $out <$patch_file || { echo "lane_invariants: patch does not apply"; exit 1; }
fi

# The lane's concurrent assertions are simulation checks that the formal
# reader cannot elaborate, so the copy leaves them out. Each must be found.
python3 - $out/rtl/sbd_lane.sv <<'EOF' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
total = text.count("assert property")
text, removed = re.subn(r"  a_\w+: assert property \(.*?\);\n", "", text, flags=re.S)
if total == 0 or removed != total:
    print("lane_invariants: %d of %d concurrent assertions removed from sbd_lane.sv" % (removed, total))
    sys.exit(1)
open(path, "w").write(text)
EOF

# Framers, event unit, resync unit, record stage and buffer macro cut out
names=$(for f in $files; do basename $f; done | tr '\n' ' ')
cut="sbd_framer_uart sbd_framer_spi sbd_framer_i2c sbd_framer_canfd sbd_canfd_events sbd_resync sbd_record"
{
  echo "[options]"
  echo "mode prove"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_liberty -lib $lib"
  echo "read_slang --top sbd_lane $(for c in $cut; do printf -- '--blackboxed-module %s ' $c; done)-j 1 --single-unit --ignore-timing --unroll-limit 100000 $names lane_invariants.sv"
  echo "hierarchy -top sbd_lane"
  echo "proc"
  echo "flatten"
  echo "expose -evert t:RM_* $(for c in $cut; do printf 't:%s ' $c; done)"
  echo "prep -top sbd_lane"
  echo "setundef -undriven -anyseq"
  echo
  echo "[files]"
  for f in $names lane_invariants.sv; do echo "rtl/$f"; done
} >$out/lane.sby

# Proof
(cd $out && timeout 900 sby -f lane.sby >sby.log 2>&1)
status=$?

# Every assertion must reach the model
asserts=$(grep -c 'assert (' $checker)
found=$(grep -o 'u_invariants\.a_[a-z_]*' $out/lane/model/design.json 2>/dev/null | sort -u | wc -l)
if [ "$found" -ne "$asserts" ]; then
  echo "lane_invariants: $found of $asserts assertions found in the model"
  exit 1
fi
if [ $status -eq 0 ] && grep -q 'DONE (PASS' $out/sby.log; then
  echo "lane_invariants: all $asserts invariants proved ($(grep -o 'engine_0 (abc pdr) returned [A-Z]*' $out/sby.log))"
  exit 0
fi
grep 'Assert failed' $out/sby.log | sed 's/^.*engine_0: *[#0-9: ]*/lane_invariants: /'
echo "lane_invariants: not proved ($(grep -o 'DONE ([A-Z]*' $out/sby.log | tr -d '('))"
exit 1
