#!/bin/bash
# ============================================================
# xcheck.sh  Four-state run for unknown control outputs
# ============================================================
set -euo pipefail
cd "$(dirname "$0")/.."

seed=1
cycles=4000
rtl_dir=rtl
out=""
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed)   seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --rtl)    rtl_dir=${2%/}; shift 2 ;;
    --out)    out=$2; shift 2 ;;
    -*)       echo "xcheck: unknown option $1" >&2; exit 2 ;;
    *)        netlists+=("$1"); shift ;;
  esac
done

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
if [ ${#netlists[@]} -eq 0 ]; then
  out=${out:-build/xcheck/rtl}
  mkdir -p "$out"
  design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  files=""
  for file in $design_files; do
    files="$files $rtl_dir/${file#rtl/}"
  done
  files="$files $(echo rtl/macros/*.v) tb/cells/icg_model.sv"
  extra_args=""
else
  out=${out:-build/xcheck/netlist}
  mkdir -p "$out/cells"
  for netlist in "${netlists[@]}"; do
    [ -r "$netlist" ] || { echo "xcheck: cannot read $netlist" >&2; exit 2; }
  done

  # The kit models only the R cells. The L and SL cells behave alike, so
  # their models are renamed copies, without the shared primitives.
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  [ -d "$models" ] || { echo "xcheck: no cell models in $models" >&2; exit 2; }
  cat "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" > "$out/cells/cells_R.v"
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      "$out/cells/cells_R.v" > "$out/cells/cells_$vt.v"
  done
  files="${netlists[*]} $out/cells/cells_R.v $out/cells/cells_L.v $out/cells/cells_SL.v $(echo rtl/macros/*.v)"

  # Timing checks are off. Without cell delays, data changes in the same
  # instant as the clock edge, and each check would turn the register to X.
  extra_args="$(make -s --no-print-directory -f tools/tools.mk --eval 'print-netlist-args: ; @echo $(NETLIST_SIM_ARGS)' print-netlist-args)"
fi
files="$files tb/genet_bin_xcheck_tb.sv"

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
# The simulator's command comes from the tools' make include
log=$out/xcheck.log
echo "$files" | tr ' ' '\n' | sed '/^$/d' > "$out/files.txt"
status=0
make -s --no-print-directory -f tools/tools.mk \
  --eval 'xcheck-run: ; $(call four_state_run,genet_bin_xcheck_tb,$(XCHECK_FILES),$(XCHECK_ARGS),$(XCHECK_LOG))' \
  xcheck-run XCHECK_FILES="$files" XCHECK_ARGS="$extra_args +seed=$seed +cycles=$cycles" XCHECK_LOG="$log" \
  || status=$?

if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "XCHECK PASS" ]; then
  grep "core cycles" "$log"
  echo "xcheck: pass ($log)"
  exit 0
fi
grep -m 5 -i -E "fatal|error|unknown| is [01]*[xz]" "$log" || tail -n 20 "$log"
echo "xcheck: FAIL ($log)"
exit 1
