#!/usr/bin/env bash
# ============================================================================
# equiv_release.sh   Release 1.2 equivalence with the memory test off
# ============================================================================
#
# Usage: equiv_release.sh GOLD_DIR GATE_DIR WORK_DIR
#
# GOLD_DIR and GATE_DIR each hold rtl/ and design.json. Exit status 0 when
# every partition is proved equivalent, every unchanged file is identical and
# every instance of an unchanged unit gets the same parameters on both sides,
# 1 when a partition is proved not equivalent or such parameters differ, 2
# for anything else.

set -uo pipefail

gold=$1
gate=$2
work=$3
label=${EQUIV_LABEL:-equiv-release}
jobs=${EQUIV_JOBS:-4}
start=$SECONDS

verdict() {
  echo "$1 $label: $2, $((SECONDS - start)) s"
  exit "$3"
}

for tool in yosys eqy python3; do
  command -v $tool > /dev/null || verdict FAIL "$tool is not on PATH" 2
done

# ----------------------------------------------------------------------------
# Changed and unchanged units
# ----------------------------------------------------------------------------

file_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}

gold_files=$(file_list "$gold") || verdict FAIL "no file list in $gold/design.json" 2
gate_files=$(file_list "$gate") || verdict FAIL "no file list in $gate/design.json" 2

# A unit may be added, and is then proved as part of the new RTL, but none
# may be dropped.
added=()
for file in $gold_files; do
  [[ $'\n'"$gate_files"$'\n' == *$'\n'"$file"$'\n'* ]] || verdict FAIL "$file is not in the new RTL" 2
done
for file in $gate_files; do
  [[ $'\n'"$gold_files"$'\n' == *$'\n'"$file"$'\n'* ]] || added+=("$(basename "$file" .sv)")
done

# A unit whose file is byte-identical to the release is a black box on both
# sides, so EQY compares only its instance and pins, and its parameters are
# compared below. Every other unit, and the top in any case, is elaborated
# and proved.
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$gate/design.json")
blackboxes=()
blackbox_modules=()
changed=()
for file in $gold_files; do
  module=$(basename "$file" .sv)
  if [ "$module" != "$top" ] && cmp -s "$gold/$file" "$gate/$file"; then
    blackboxes+=(--blackboxed-module "$module")
    blackbox_modules+=("$module")
  else
    changed+=("$module")
  fi
done
echo "units proved: ${changed[*]:-none}"
echo "units added: ${added[*]:-none}"

# Files under rtl/ that the build does not read must not differ either.
while read -r file; do
  [[ $'\n'"$gold_files"$'\n'"$gate_files"$'\n' == *$'\n'"$file"$'\n'* ]] && continue
  cmp -s "$gold/$file" "$gate/$file" || verdict FAIL "$file differs from the release" 2
done < <({ (cd "$gold" && find rtl -type f); (cd "$gate" && find rtl -type f); } | sort -u)

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=(
  "$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
  "$lib_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
  "$lib_dir/fakeram_256x128.lib"
  "$lib_dir/fakeram_256x64.lib"
  "$lib_dir/fakeram7_64x28.lib"
)
for lib in "${liberty[@]}"; do
  [ -f "$lib" ] || verdict FAIL "$lib not found" 2
done

# REVISION reads another RELEASE on each side, so its read is held off on
# both. The memory test is new and is held off on the gate side only.
gold_params="-G REVISION_READ=0"
gate_params="-G REVISION_READ=0 -G MBIST=0"
gold_paths=$(echo $gold_files | sed "s|[^ ]*|$(realpath "$gold")/&|g")
gate_paths=$(echo $gate_files | sed "s|[^ ]*|$(realpath "$gate")/&|g")

mkdir -p "$work"
config=$work/release.eqy
template=$(dirname "$0")/equiv_release.eqy
gate_only=$work/gate_only.sel
sed -e "s|@LIBERTY@|${liberty[*]}|" \
    -e "s|@BLACKBOXES@|${blackboxes[*]}|" \
    -e "s|@GOLD_FILES@|$gold_paths|" \
    -e "s|@GATE_FILES@|$gate_paths|" \
    -e "s|@GOLD_PARAMS@|$gold_params|" \
    -e "s|@GATE_PARAMS@|$gate_params|" \
    -e "s|@GATE_ONLY@|$gate_only|" \
    "$template" > "$config"

# ----------------------------------------------------------------------------
# Parameters of the unchanged units
# ----------------------------------------------------------------------------

# EQY matches a black box's pins but not the parameters that its instance
# receives, so a changed top-level parameter that reaches only unchanged
# units would pass the proof. Each side is elaborated with the same black
# boxes, and every instance of an unchanged unit must exist on both sides
# with the same parameters.
elaborate() {
  local side=$1 params=$2 paths=$3
  yosys -q -p "read_liberty -lib ${liberty[*]}; read_slang --ignore-assertions --top $top $params ${blackboxes[*]} $paths; hierarchy -top $top; write_json $work/params_$side.json" \
    > "$work/params_$side.log" 2>&1
}
elaborate gold "$gold_params" "$gold_paths" || verdict FAIL "the release RTL did not elaborate, see $work/params_gold.log" 2
elaborate gate "$gate_params" "$gate_paths" || verdict FAIL "the new RTL did not elaborate, see $work/params_gate.log" 2

python3 - "$work/params_gold.json" "$work/params_gate.json" "${blackbox_modules[*]}" <<'PYTHON'
import json, sys

def instances(path, types):
    found = {}
    for module_name, module in json.load(open(path))['modules'].items():
        for cell_name, cell in module['cells'].items():
            if cell['type'] in types:
                found[f'{module_name}/{cell_name}'] = (cell['type'], cell.get('parameters', {}))
    return found

types = set(sys.argv[3].split())
gold = instances(sys.argv[1], types)
gate = instances(sys.argv[2], types)
if types and not gold:
    print('no instance of an unchanged unit was found')
    sys.exit(2)
differ = 0
for name in sorted(set(gold) | set(gate)):
    if name not in gate or name not in gold:
        print(f'parameters differ: {name} is on one side only')
        differ += 1
    elif gold[name] != gate[name]:
        keys = sorted(key for key in set(gold[name][1]) | set(gate[name][1])
                      if gold[name][1].get(key) != gate[name][1].get(key))
        print(f'parameters differ: {name} ({gold[name][0]}): {", ".join(keys) or "unit"}')
        differ += 1
print(f'parameters: {len(gold) - differ} of {len(gold)} instances of unchanged units equal')
sys.exit(1 if differ else 0)
PYTHON
params_status=$?
case $params_status in
  0) ;;
  1) verdict FAIL "parameters of unchanged units differ" 1 ;;
  *) verdict FAIL "the parameter comparison did not run (exit $params_status)" 2 ;;
esac

# ----------------------------------------------------------------------------
# Names of the new RTL alone
# ----------------------------------------------------------------------------

# Each side is read with the configuration's read_slang command, and every
# wire name of the new RTL that the release does not have is listed, for
# the gate side to hide before any pass can pick it to stand for a net.
wire_names() {
  local side=$1 params=$2 paths=$3
  yosys -q -p "read_liberty -lib ${liberty[*]}; read_slang --ignore-assertions --top $top $params ${blackboxes[*]} $paths; tee -q -o $work/names_$side.txt select -list w:*" \
    > "$work/names_$side.log" 2>&1
}
wire_names gold "$gold_params" "$gold_paths" || verdict FAIL "the release RTL did not read, see $work/names_gold.log" 2
wire_names gate "$gate_params" "$gate_paths" || verdict FAIL "the new RTL did not read, see $work/names_gate.log" 2

grep '/[^$]' "$work/names_gold.txt" | sort -u > "$work/names_gold.sorted"
grep '/[^$]' "$work/names_gate.txt" | sort -u > "$work/names_gate.sorted"
[ -s "$work/names_gold.sorted" ] || verdict FAIL "no wire names were read from the release RTL" 2
[ -s "$work/names_gate.sorted" ] || verdict FAIL "no wire names were read from the new RTL" 2
comm -13 "$work/names_gold.sorted" "$work/names_gate.sorted" > "$gate_only"
echo "wires of the new RTL alone: $(wc -l < "$gate_only")"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

TMPDIR=/tmp eqy -f -j "$jobs" -d "$work/eqy" "$config" > "$work/eqy.log" 2>&1
eqy_status=$?

targets=$work/eqy/summary_targets.list
[ -s "$targets" ] || verdict FAIL "EQY made no partitions (exit $eqy_status), see $work/eqy.log" 2

total=0
proved=0
unequal=0
open=0
while read -r target; do
  total=$((total + 1))
  status=$(cat "$work/eqy/$target" 2> /dev/null)
  case $status in
    PASS*) proved=$((proved + 1)) ;;
    FAIL*) unequal=$((unequal + 1)); echo "not equivalent: $(basename "$(dirname "$(dirname "$target")")")" ;;
    *)     open=$((open + 1)); echo "undecided: $(basename "$(dirname "$(dirname "$target")")") (${status:-no status})" ;;
  esac
done < "$targets"

counts="$proved of $total partitions proved, $unequal not equivalent, $open undecided, $((${#blackboxes[@]} / 2)) units unchanged"
if [ "$unequal" -gt 0 ]; then
  verdict FAIL "$counts" 1
fi
if [ "$open" -gt 0 ] || [ "$eqy_status" -ne 0 ] || [ "$total" -eq 0 ]; then
  verdict FAIL "$counts, EQY exit $eqy_status" 2
fi
verdict pass "$counts" 0
