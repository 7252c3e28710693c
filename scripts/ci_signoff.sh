#!/bin/bash
# ============================================================
# ci_signoff.sh  Sign-off runs of every level for CI
# ============================================================
# A run fails CI only on SIGNOFF FAIL or ERROR; open items stand in the
# pending lists and leave a run OPEN or PARTIAL.
set -u
kind=$1
status=0

for level in slice setup top; do
  vars=
  case $level in
    slice) config=signoff/genet_slice.toml ;;
    setup) config=signoff/genet_setup.toml ;;
    top)   config=signoff/genet_bin.toml ;;
  esac

  # Coverage is held from RTL freeze on; the top's bench covers every module,
  # and the faults planted in copies of the project must fail it
  bench_checks=lock,design,bench
  [ $level = top ] && bench_checks=lock,design,bench,coverage,faults

  # CI places the partitions, so their early runs read the placed layout;
  # the top's reads its synthesized netlist
  layout=build/$level/2_place.def
  [ $level = top ] && layout=build/$level/synth.v

  # The top's early run times the partitions by the views of their placement
  if [ $level = top ] && [ $kind = early ]; then
    vars="setup_views=build/setup slice_views=build/slice"
  fi

  out=build/signoff/$level-$kind
  mkdir -p build/signoff
  case $kind in
    bench) make -s signoff-run CONFIG=$config OUT=$out ONLY=$bench_checks ;;
    early) make -s signoff-run CONFIG=$config OUT=$out EARLY=$layout VARS="$vars" ;;
  esac > build/signoff/$level-$kind.log 2>&1
  grep "^SIGNOFF" build/signoff/$level-$kind.log || tail -n 5 build/signoff/$level-$kind.log

  # The throughput figures stand beside the verdict; their goals are judged with the layout's figures
  [ $kind = bench ] && grep "^figures:" build/signoff/$level-$kind.log
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" build/signoff/$level-$kind.log || status=1
done

exit $status
