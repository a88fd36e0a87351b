#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant_proofs.sh : equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
list=${MUTANT_LIST:-tests/cases/mutants/proofs.txt}
out=${MUTANT_PROOFS_DIR:-build/mutant_proofs}
cases=tests/cases/mutants

# Tools and macro views
for tool in yosys yosys-abc python3 patch timeout; do
  command -v $tool >/dev/null || { echo "mutant_proofs: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "$(basename $0): PDK_ROOT not set"; exit 1; }
SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
SRAM_MACROS=${SRAM_MACROS:-$(sed -n 's/^export SRAM_MACROS *:= *//p' flow/settings.mk)}
[ -n "$SRAM_MACROS" ] || { echo "mutant_proofs: SRAM_MACROS not found in flow/settings.mk"; exit 1; }
sram_libs=""
for macro in $SRAM_MACROS; do
  lib=$SRAM_DIR/lib/${macro}_typ_1p20V_25C.lib
  [ -f "$lib" ] || { echo "mutant_proofs: $lib not found"; exit 1; }
  sram_libs="$sram_libs read_liberty -lib $lib;"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# One flattened copy of a module, with its macros turned into ports
flatten_copy() {
  local root=$1 module=$2 name=$3 log=$4
  local sources=""
  for f in $files; do sources="$sources $root/$f"; done
  yosys -q -l $log -p "$sram_libs
    read_slang --top $module -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 -I$root/rtl $sources
    hierarchy -top $module
    proc
    flatten
    expose -evert t:RM_*
    setundef -undriven -init -zero
    opt_clean
    rename $module $name
    write_rtlil $(dirname $log)/$name.il" >/dev/null
}

# Wrapper ports as "direction width name" lines
port_lines() {
  awk '/^(input|output) /{w=($2 ~ /^\[/) ? $2 : "[0:0]"; print $1, w, $NF}' "$1"
}

run_one() {
  local name=$1 module=$2 reset=$3 timeout=$4 change=$5 constraint=$6
  local dir=$out/$name
  rm -rf $dir
  mkdir -p $dir/gate

  # Mutated copy
  cp -r rtl $dir/gate/
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $dir/gate <$cases/$change; then
    echo "$name: patch does not apply"
    return 1
  fi
  if diff -rq rtl $dir/gate/rtl >/dev/null; then
    echo "$name: patch changes nothing"
    return 1
  fi

  # Gold and mutant, then the miter
  flatten_copy . $module gold $dir/gold.log || { echo "$name: yosys failed on the RTL"; return 1; }
  flatten_copy $dir/gate $module gate $dir/gate.log || { echo "$name: yosys failed on the mutant"; return 1; }
  yosys -q -l $dir/miter.log -p "read_rtlil $dir/gold.il; read_rtlil $dir/gate.il
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    write_rtlil $dir/miter.il
    tee -o $dir/miter.ports portlist miter" >/dev/null || { echo "$name: miter failed"; return 1; }

  # Input constraint, a module <constraint>_assume with output holds. With no
  # constraint named, one named after the proof is used where it exists.
  local assume=""
  if [ -z "$constraint" ]; then
    [ -f $cases/$name.assume.sv ] && constraint=$name && assume=$cases/$name.assume.sv
  elif [ "$constraint" != "-" ]; then
    assume=$cases/$constraint.assume.sv
    [ -f $assume ] || { echo "$name: $assume not found"; return 1; }
  fi
  if [ -n "$assume" ]; then
    yosys -q -l $dir/assume.log -p "$sram_libs
      read_slang --top ${constraint}_assume -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl -I$cases $files $assume
      hierarchy -top ${constraint}_assume
      proc
      flatten
      hierarchy -top ${constraint}_assume
      write_rtlil $dir/assume.il
      tee -o $dir/assume.ports portlist ${constraint}_assume" >/dev/null || { echo "$name: assumption failed to read"; return 1; }
  fi

  if [ "$reset" != "-" ] && ! grep -q " in_$reset\$" $dir/miter.ports; then
    echo "$name: no reset port $reset"
    return 1
  fi

  # Top of the proof: free inputs, reset in the first cycle, constraint
  {
    echo "module proof_top ("
    port_lines $dir/miter.ports | awk '$1 == "input" {printf "%s  input %s \\%s \n", sep, $2, $3; sep = ","}'
    echo ");"
    echo "  wire trigger;"
    echo "  miter u_miter ("
    port_lines $dir/miter.ports | awk '$1 == "input" {printf "    .\\%s (\\%s ),\n", $3, $3}'
    echo "    .trigger (trigger)"
    echo "  );"
    if [ "$reset" != "-" ]; then
      echo "  initial assume (!in_$reset);"
    fi
    if [ -n "$assume" ]; then
      echo "  wire holds;"
      echo "  ${constraint}_assume u_assume ("
      port_lines $dir/assume.ports | awk '$1 == "input" {printf "    .\\%s (\\in_%s ),\n", $3, $3}'
      echo "    .holds (holds)"
      echo "  );"
      echo "  always @* assume (holds);"
    fi
    echo "endmodule"
  } >$dir/proof_top.v || { echo "$name: wrapper failed"; return 1; }

  # Model as sby builds it, every register starting from 0 in both copies
  local assume_il=""
  [ -n "$assume" ] && assume_il="read_rtlil $dir/assume.il"
  yosys -q -l $dir/model.log -p "read_rtlil $dir/miter.il
    $assume_il
    read_verilog -sv -formal $dir/proof_top.v
    prep -top proof_top
    flatten
    async2sync
    chformal -assume -early
    formalff -setundef -clk2ff -ff2anyinit
    setundef -undriven -anyseq
    opt -fast
    techmap
    opt -fast
    formalff -clk2ff -ff2anyinit
    simplemap
    dffunmap
    aigmap
    opt_clean
    stat
    write_aiger -I -B -zinit -no-startoffset $dir/model.aig" >$dir/model.out 2>&1 || { echo "$name: model failed"; return 1; }

  # Register correspondence first. What is left goes to a combinational
  # check when no register remains, else to an unbounded proof. A time-out
  # or an undecided result fails.
  timeout 1800 yosys-abc -c "read_aiger $dir/model.aig; fold; strash; print_stats;
    &get; &scl; &lcorr; &scorr -C 5000; &put; print_stats; write_aiger $dir/reduced.aig" >$dir/reduce.log 2>&1 \
    || { echo "$name: reduction failed"; return 1; }
  local engine="pdr -v -T $timeout"
  grep -q 'lat = *0 ' $dir/reduce.log && engine="dprove"
  timeout $((timeout + 60)) yosys-abc -c "read_aiger $dir/reduced.aig; print_stats; $engine" >$dir/abc.log 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^Property proved\|^UNSATISFIABLE' $dir/abc.log; then
    echo "$name: proved equivalent at the ports of $module ($engine: $(grep -m1 '^Property proved\|^UNSATISFIABLE' $dir/abc.log))"
    return 0
  fi
  if grep -q 'was asserted in frame\|^SATISFIABLE' $dir/abc.log; then
    echo "$name: not equivalent ($module, $engine: $(grep -m1 -o 'was asserted in frame [0-9]*\|^SATISFIABLE' $dir/abc.log))"
    return 1
  fi
  echo "$name: undecided ($module, $engine, abc exit $status, $(tail -1 $dir/abc.log))"
  return 1
}

# Each listed proof, or those named on the command line
status=0
found=0
while read -r name module reset timeout change constraint; do
  case "$name" in ''|\#*) continue ;; esac
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  found=$((found + 1))
  run_one $name $module $reset $timeout ${change:-$name.patch} "$constraint" || status=1
done <$list

if [ $found -eq 0 ]; then
  echo "mutant_proofs: no proof selected"
  exit 1
fi
exit $status
