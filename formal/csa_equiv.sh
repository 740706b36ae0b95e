#!/bin/bash
# Carry-save tree equivalence
# usage: csa_equiv.sh OUT TREE [PROOF ...]
# Proves each unit of csa_proofs.txt, as it stands in the RTL freeze commit,
# equal to the unit in rtl/ built on the compressor tree in TREE.
set -u

frozen=3903709
out=$1
tree=$(readlink -f "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
table=$root/formal/csa_proofs.txt
units="rsp_mul|rsp_accum_mul|rsp_accum_square"

# check the table against the package
stale=0
while read -r _ name _ value; do
  if ! grep -q "localparam int $name = $value;" "$root/rtl/rsp_pkg.sv"; then
    echo "csa-equiv: FAIL rtl/rsp_pkg.sv no longer sets $name = $value"
    stale=1
  fi
done < <(grep '^package ' "$table")

# check the table against every instantiation in rtl/
proofs=$(grep -Ev '^(#|package |$)' "$table")
expected=$(awk -F '  +' '{print $4}' <<< "$proofs" | sort -u)
found=$(grep -hE "^[[:space:]]*($units)[[:space:]]" "$root"/rtl/*.sv |
  sed -E 's/^[[:space:]]+//; s/ u_[A-Za-z0-9_]+ \($//' | sort -u)
if [ "$found" != "$expected" ]; then
  echo "csa-equiv: FAIL the instantiations in rtl/ differ from formal/csa_proofs.txt:"
  diff <(echo "$expected") <(echo "$found") | sed -n 's/^[<>]/  &/p'
  stale=1
fi
[ $stale = 0 ] || exit 1

# take the gold sources from the freeze commit
mkdir -p "$out/gold"
for file in rsp_mul.sv rsp_accum_mul.sv rsp_accum_square.sv rsp_prefix_add.sv; do
  if ! git -C "$root" show "$frozen:rtl/$file" > "$out/gold/$file" 2> "$out/git.log"; then
    echo "csa-equiv: FAIL git show $frozen:rtl/$file failed, see $out/git.log"
    exit 1
  fi
done

# prove one unit at one parameter set
prove() {
  local name=$1 unit=$2 params=$3
  local work=$out/$name label="$unit $params"
  local gold="$out/gold/$unit.sv $out/gold/rsp_prefix_add.sv"
  local gate="$root/rtl/$unit.sv $tree $root/rtl/rsp_prefix_add.sv"
  local overrides="" setting partition target verdict open="" status start seconds
  local partitions=0 smtbmc=0 pdr=0

  rm -rf "$work"
  mkdir -p "$work"
  for setting in $params; do
    overrides="$overrides -G $setting"
  done
  sed -e "s|@UNIT@|$unit|g" -e "s|@PARAMS@|$overrides|g" -e "s|@GOLD@|$gold|g" -e "s|@GATE@|$gate|g" \
    "$root/formal/csa_equiv.eqy" > "$work/$unit.eqy"

  echo "csa-equiv: proving $label"
  start=$SECONDS
  eqy -f -j "${CSA_JOBS:-3}" -d "$work/eqy" "$work/$unit.eqy" > "$work/eqy.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  # judge every partition, and count the engine that decided it
  if [ ! -s "$work/eqy/summary_targets.list" ]; then
    echo "csa-equiv: FAIL $label: EQY listed no partitions (exit $status), see $work/eqy.log"
    return 1
  fi
  while read -r target; do
    partition=${target#strategies/}
    partition=${partition%%/*}
    partitions=$((partitions + 1))
    if grep -qx PASS "$work/eqy/strategies/$partition/smtbmc/status" 2> /dev/null; then
      smtbmc=$((smtbmc + 1))
    elif grep -qx PASS "$work/eqy/strategies/$partition/pdr/status" 2> /dev/null; then
      pdr=$((pdr + 1))
    else
      verdict=$(head -n 1 "$work/eqy/$target" 2> /dev/null)
      open="$open ${partition#$unit.}(${verdict:-no status})"
    fi
  done < "$work/eqy/summary_targets.list"

  if [ -n "$open" ]; then
    echo "csa-equiv: FAIL $label: not proved:$open, see $work/eqy.log"
    return 1
  fi
  if [ $status != 0 ] || ! grep -q "Successfully proved designs equivalent" "$work/eqy.log"; then
    echo "csa-equiv: FAIL $label: EQY exited with $status and no verdict, see $work/eqy.log"
    return 1
  fi

  # refuse a run in which any solver but z3 took part
  if grep -rlis yices "$work/eqy/strategies" > "$work/yices.list"; then
    echo "csa-equiv: FAIL $label: Yices appears in $(wc -l < "$work/yices.list") files, see $work/yices.list"
    return 1
  fi

  echo "csa-equiv: PASS $label: $partitions partitions, $smtbmc by smtbmc z3, $pdr by abc pdr, $seconds s"
}

# run the chosen proofs, or all of them
passed=0
failed=0
if [ $# -gt 0 ]; then
  names=("$@")
else
  mapfile -t names < <(awk '{print $1}' <<< "$proofs")
fi
for name in "${names[@]}"; do
  line=$(awk -v name="$name" '$1 == name' <<< "$proofs")
  if [ -z "$line" ]; then
    echo "csa-equiv: FAIL no proof named $name in formal/csa_proofs.txt"
    failed=$((failed + 1))
    continue
  fi
  unit=$(awk -F '  +' '{print $2}' <<< "$line")
  params=$(awk -F '  +' '{print $3}' <<< "$line")
  if prove "$name" "$unit" "$params"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "csa-equiv: $passed passed, $failed failed"
[ $failed = 0 ]
