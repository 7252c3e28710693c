#!/usr/bin/env bash
# ============================================================
# run_walker_row.sh  Equivalence proof of the walker row mutant
# ============================================================
# Usage: run_walker_row.sh [--source DIR] [--out DIR] [--mutation SED] [--task prove|bmc]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source=$root
out=$root/build/mutant_proofs/walker_row
task=prove
mutation="s/{head_first_y\[4:1\], 5'd0} - {3'd0, head_first_y\[5:1\], 1'b0}/{head_first_y[4:1], 5'd2} - {3'd0, head_first_y[5:1], 1'b0}/"

while [ $# -gt 0 ]; do
  case $1 in
    --source)   source=$(cd "$2" && pwd); shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --mutation) mutation=$2; shift 2 ;;
    --task)     task=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

rm -rf "$out"
mkdir -p "$out/mutant"
out=$(cd "$out" && pwd)

# Mutant copy
# Only the walker and the slice that instantiates it are renamed, so both
# copies share every other module.
cp "$source/rtl/genet_slice_walker.sv" "$out/mutant/genet_slice_walker_mutant.sv"
cp "$source/rtl/genet_slice.sv" "$out/mutant/genet_slice_mutant.sv"
sed -i "$mutation" "$out/mutant/genet_slice_walker_mutant.sv"
changed=$(diff "$source/rtl/genet_slice_walker.sv" "$out/mutant/genet_slice_walker_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "mutation changed $changed lines of the walker, not one" >&2
  exit 1
fi
diff "$source/rtl/genet_slice_walker.sv" "$out/mutant/genet_slice_walker_mutant.sv" > "$out/mutation.diff" || true

sed -i 's/^module genet_slice_walker$/module genet_slice_walker_mutant/' "$out/mutant/genet_slice_walker_mutant.sv"
sed -i 's/^module genet_slice$/module genet_slice_mutant/; s/^  genet_slice_walker u_walker/  genet_slice_walker_mutant u_walker/' \
  "$out/mutant/genet_slice_mutant.sv"
grep -q '^module genet_slice_walker_mutant$' "$out/mutant/genet_slice_walker_mutant.sv"
grep -q '^module genet_slice_mutant$' "$out/mutant/genet_slice_mutant.sv"
grep -q '^  genet_slice_walker_mutant u_walker' "$out/mutant/genet_slice_mutant.sv"

# Sources of both copies
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/genet_slice.json")
for file in $files; do
  echo "$source/$file"
done > "$out/files.f"
echo "$root/tb/cells/icg_model.sv" >> "$out/files.f"
echo "$out/mutant/genet_slice_walker_mutant.sv" >> "$out/files.f"
echo "$out/mutant/genet_slice_mutant.sv" >> "$out/files.f"
echo "$here/walker_row_miter.sv" >> "$out/files.f"

# Register pairs
# Every flip-flop, latch and memory word of the slice, by its name in the
# flattened reference. The local index and the three tile keys are related
# by the miter's own assertions instead of by equality.
reference_files=$(grep -v -e '/mutant/' -e 'walker_row_miter' "$out/files.f" | tr '\n' ' ')
yosys -q -l "$out/state.log" -p "read_verilog $here/macro_stubs.v; read_slang $reference_files --top genet_slice; \
  hierarchy -top genet_slice; proc; flatten; opt_clean; \
  tee -q -o $out/state.txt select -list t:\$dff t:\$dlatch %u %x:+[Q] t:\$dff t:\$dlatch %u %d w:* %i; \
  write_rtlil $out/state.il" > /dev/null
# Arrays that stay memories are compared word by word
awk '$1 == "memory" { name = $NF; sub(/^\\/, "", name); for (i = 0; i < $5; i++) print name "[" i "]" }' \
  "$out/state.il" >> "$out/state.txt"
shifted='^(u_walker\.ev_local|u_evaluator\.rd_key|u_read_stage\.ts_key|u_occluder_test\.wb_key)$'
# Registers loaded from macro read data are compared only while their
# stage holds a tile, because an open clock gate in reset loads them too.
loaded='^(u_read_stage\.ts_(set|ranks)|u_occluder_test\.wb_(set|ranks|upper_pair)|u_write_back\.retired_(set|ranks))$'
sed 's|^genet_slice/||' "$out/state.txt" | grep -v '^\$' | grep -Ev "$shifted" | grep -Ev "$loaded" | sort | \
  sed 's/.*/`STATE_PAIR(&)/' > "$out/state_pairs.svh"
pairs=$(grep -c PAIR "$out/state_pairs.svh")
if [ "$(sed 's|^genet_slice/||' "$out/state.txt" | grep -Ec "$shifted")" != 4 ] ||
   [ "$(sed 's|^genet_slice/||' "$out/state.txt" | grep -Ec "$loaded")" != 7 ] || [ "$pairs" -lt 50 ]; then
  echo "register list of the slice is not as expected ($pairs pairs)" >&2
  exit 1
fi

# Slice proof
cp "$here/walker_row.sby" "$here/formal_sources.v" "$here/macro_stubs.v" "$here/walker_row_miter.sv" "$out/"
start=$(date +%s)
status=0
(cd "$out" && sby -f walker_row.sby "$task" > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary|DONE" "$out/sby.log" | sed 's/^SBY [0-9:]* //' || true
echo "mutation:"
grep '^>' "$out/mutation.diff"
echo "register pairs: $pairs, time: ${seconds} s"
slice=fail
if [ "$status" = 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
  slice=pass
fi

# Memory proof
cp "$here/memory_map.sby" "$here/memory_map.sv" "$out/"
start=$(date +%s)
status=0
(cd "$out" && sby -f memory_map.sby > memory.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary|DONE" "$out/memory.log" | sed 's/^SBY [0-9:]* //' || true
echo "memory time: ${seconds} s"
memory=fail
if [ "$status" = 0 ] && [ "$(grep -c "DONE (PASS" "$out/memory.log")" = 2 ]; then
  memory=pass
fi

echo "walker row mutant: slice $task $slice, memory prove $memory"
if [ "$slice" = pass ] && [ "$memory" = pass ] && [ "$task" = prove ]; then
  exit 0
fi
exit 1
