#!/usr/bin/env bash
# ============================================================
# run_memory_gate.sh  Memory clock gate survivors on the probe bench
# ============================================================
# Usage: run_memory_gate.sh [--out DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/mutants/memory_gate

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

top_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# ------------------------------------------------------------
# Mutant edits
# ------------------------------------------------------------
# genet_clock_gate and the wrappers are shared, so each mutant is made
# instance-specific by a STUCK parameter, 0 by default, passed down to the
# one instance that the sign-off mutated.
stuck_header='s/^module \(genet_[a-z0-9_]*\) (/module \1 #(parameter bit STUCK = 1'\''b0) (/'

mutate() {
  local copy=$1 edit=$2
  case $edit in
    score_bank1_reset)
      sed -i "$stuck_header; s/^  assign open_gate = enable | ~rst_n;/  assign open_gate = enable | (STUCK ? 1'b1 : ~rst_n);/" \
        "$copy/rtl/genet_clock_gate.sv"
      sed -i "$stuck_header; s/^  genet_clock_gate u_clock_gate (/  genet_clock_gate #(.STUCK(STUCK)) u_clock_gate (/" \
        "$copy/rtl/genet_sram_256x64.sv"
      sed -i "s/^  genet_sram_256x64 u_score_bank1 (/  genet_sram_256x64 #(.STUCK(1'b1)) u_score_bank1 (/" \
        "$copy/rtl/genet_slice_memory.sv"
      ;;
    queue_read_reset)
      sed -i "$stuck_header; s/^  assign open_gate = enable | ~rst_n;/  assign open_gate = enable | (STUCK ? 1'b1 : ~rst_n);/" \
        "$copy/rtl/genet_clock_gate.sv"
      sed -i "$stuck_header; s/^  genet_clock_gate u_read_gate (/  genet_clock_gate #(.STUCK(STUCK)) u_read_gate (/" \
        "$copy/rtl/genet_regfile_64x64.sv"
      sed -i "s/^    genet_regfile_64x64 u_regfile (/    genet_regfile_64x64 #(.STUCK(bank == 2)) u_regfile (/" \
        "$copy/rtl/genet_setup_queue.sv"
      ;;
    score_bank0_ce_in|score_bank0_gate)
      if [ "$edit" = score_bank0_ce_in ]; then
        sed -i "$stuck_header; s/^    \.ce_in   (enable),/    .ce_in   (STUCK ? 1'b1 : enable),/" "$copy/rtl/genet_sram_256x64.sv"
      else
        sed -i "$stuck_header; s/^    \.enable    (enable),/    .enable    (STUCK ? 1'b1 : enable),/" "$copy/rtl/genet_sram_256x64.sv"
      fi
      sed -i "$stuck_header; s/^  genet_sram_256x64 u_score_bank0 (/  genet_sram_256x64 #(.STUCK(STUCK)) u_score_bank0 (/" \
        "$copy/rtl/genet_slice_memory.sv"
      sed -i "s/^  parameter int RECORD_QUEUE_DEPTH = genet_pkg::RECORD_QUEUE_DEPTH$/&,\n  parameter bit STUCK = 1'b0/; \
              s/^  genet_slice_memory u_memory (/  genet_slice_memory #(.STUCK(STUCK)) u_memory (/" "$copy/rtl/genet_slice.sv"
      sed -i "s/^  genet_slice u_slice1 (/  genet_slice #(.STUCK(1'b1)) u_slice1 (/" "$copy/rtl/genet_bin.sv"
      ;;
  esac
}

# The probe bench's files, as its make target lists them
printf 'print-probe-files:\n\t@echo $(PROBE_FILES)\n' > "$out/print.mk"
probe_files=$(make -s -C "$root" -f Makefile -f "$out/print.mk" print-probe-files)
echo "$probe_files" | grep -qw "tb/genet_bin_tb_memory_gate_check.sv"

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------
# Each run: name, edit, bench, lines the edit adds, what must fail, the
# instance that the memory clock errors must name, and the sign-off's
# description. A run marked gate must fail the memory clock check, one
# marked bench must fail the probe bench by any check. The bench
# no_slice_check is the probe bench with the slice access checks' errors
# left out of its total, since those end the top 29 run in its first
# reset, before any edge is judged out of reset.
runs=(
  "none          none               probe           0  pass   -                                                  unmutated copy"
  "slice_93      score_bank1_reset  probe           5  gate   u_memory\.u_score_bank1\.u_gate_check              slice 93: '~rst_n' stuck at 1 in u_memory.u_score_bank1.u_clock_gate"
  "setup_94      queue_read_reset   probe           5  gate   u_queue\.g_bank\[2\]\.u_regfile\.u_read_gate_check setup 94: '~rst_n' stuck at 1 in u_queue.g_bank[2].u_regfile.u_read_gate"
  "top_29        score_bank0_ce_in  probe           8  bench  -                                                  top 29: u_slice1.u_memory.u_score_bank0.u_clock_gate.enable stuck at 1 at pin ce_in of u_macro"
  "top_29_alone  score_bank0_ce_in  no_slice_check  8  gate   u_slice1\.u_memory\.u_score_bank0\.u_gate_check    top 29 as above, slice access checks left out"
  "top_29_gate   score_bank0_gate   probe           8  gate   u_slice1\.u_memory\.u_score_bank0\.u_gate_check    top 29 at the clock gate's enable pin, ce_in keeping its value"
)

failed=0
for entry in "${runs[@]}"; do
  read -r name edit bench lines expect instance description <<< "$entry"
  copy=$out/$name
  mkdir -p "$copy/tb"
  cp -r "$root/rtl" "$copy/rtl"
  mutate "$copy" "$edit"

  diff -r "$root/rtl" "$copy/rtl" > "$copy/mutation.diff" || true
  changed=$(grep -c '^>' "$copy/mutation.diff" || true)
  if [ "$changed" != "$lines" ]; then
    echo "$name: the edit gave $changed lines, not $lines" >&2
    exit 1
  fi

  files=$probe_files
  if [ "$bench" = no_slice_check ]; then
    cp "$root/tb/genet_bin_probe_tb.sv" "$copy/tb/"
    sed -i 's/^      total_errors += slice_errors\[k\];/      total_errors += 0;/' "$copy/tb/genet_bin_probe_tb.sv"
    grep -q '^      total_errors += 0;' "$copy/tb/genet_bin_probe_tb.sv"
    files=$(echo "$probe_files" | sed "s|tb/genet_bin_probe_tb.sv|$copy/tb/genet_bin_probe_tb.sv|")
    echo "$files" | grep -q "$copy/tb/genet_bin_probe_tb.sv"
  fi

  # The probe bench's own make target, built from the copy
  status=0
  make -s -C "$root" bench-probe BUILD_ROOT="$copy" PROBE_RUNS=workload PROBE_FILES="$files" \
    TOP_FILES="$(for file in $top_files; do printf '%s ' "$copy/$file"; done)" > "$copy/make.log" 2>&1 || status=$?
  log=$copy/bench/probe/workload.log
  last=$( (grep -v "^- " "$log" || true) | tail -n 1)
  gate_errors=$(grep -c "^ERROR .* memory clock " "$log" || true)
  other_errors=$( (grep "^ERROR " "$log" || true) | grep -vc " memory clock " || true)
  strays=$( (grep "^ERROR .* memory clock " "$log" || true) | grep -vc -- "$instance" || true)

  echo "$name: $description"
  (grep '^>' "$copy/mutation.diff" || true) | sed 's/^/  /'
  (grep "^ERROR " "$log" || true) | head -n 2 | sed 's/^/  /'
  echo "  $( (grep "^probe +test=" "$copy/make.log" || echo "probe: no result") | tail -n 1), last line '$last'"
  echo "  memory clock errors printed $gate_errors ($strays elsewhere), other errors printed $other_errors"

  result=FAIL
  case $expect in
    pass)
      [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && [ "$gate_errors" = 0 ] && result=pass ;;
    gate)
      [ "$status" != 0 ] && [ "$last" != "BENCH PASS" ] && [ "$gate_errors" -gt 0 ] && [ "$strays" = 0 ] &&
        result=caught ;;
    bench)
      [ "$status" != 0 ] && [ "$last" != "BENCH PASS" ] && result=caught ;;
  esac
  echo "  result: $result"
  [ "$result" = FAIL ] && failed=$((failed + 1))
done

echo "memory gate runs: $(( ${#runs[@]} - failed )) of ${#runs[@]} as required"
[ "$failed" = 0 ]
