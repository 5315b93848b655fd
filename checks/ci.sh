#!/bin/bash
# Steps of continuous integration; each runs on its own, and the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "model        make model-test"
  "cases        make cases-check"
  "unit-engine  make unit-engine"
  "unit-top     make unit-top"
  "xcheck       make xcheck"
  "signoff-rtl  make signoff-rtl"
  "place        make place"
  "floorplan    make floorplan-check"
  "floorplan-broken make floorplan-check-broken"
  "route        make final"
  "early        make signoff-early"
  "route-check  make route-check"
  "spare        make spare-check"
  "equiv        make equiv"
  "equiv-broken make equiv-broken"
  "scan         make scan-flush"
  "scan-broken  make scan-flush-broken"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%% *}
  command=${step#* }
  command=${command#"${command%%[! ]*}"}
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 30 "build/ci/$name.log"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
