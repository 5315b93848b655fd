#!/bin/bash
# Engine unit bench: every case, with and without idle cycles between passes.
# Usage: run.sh. Builds into build/engine; exits non-zero on any failure.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/engine
VERILATOR=${VERILATOR:-verilator}
PYTHON=${PYTHON:-python3}
cd "$ROOT"

RTL=(
  rtl/cfr_pkg.sv rtl/cfr_coef_pkg.sv rtl/cfr_clock_gate.sv rtl/cfr_sram_tp.sv rtl/cfr_constant_sum.sv
  rtl/cfr_interpolator.sv rtl/cfr_decimator.sv rtl/cfr_correction.sv rtl/cfr_engine_channel.sv
  rtl/cfr_band_sum.sv rtl/cfr_clip_error.sv rtl/cfr_peak_detector.sv rtl/cfr_composite_history.sv
  rtl/cfr_clip_count.sv rtl/cfr_composite.sv rtl/cfr_engine.sv
)
MODELS=(tb/models/ICGx2_ASAP7_75t_L.sv rtl/fakeregfile_64x64.sv)
mkdir -p "$BUILD/log"


# Vectors from the reference model for the cases that have none, and the
# composite magnitudes of every case
CASES=(engine workload seampeak fullscale commit stalls gap)
for name in "${CASES[@]}"; do
  "$PYTHON" tests/unit/engine/make_vectors.py "tests/cases/$name" "$BUILD/vectors/$name" > /dev/null
  if [ -f "tests/cases/$name/engine_in.hex" ]; then
    for file in engine_in.hex engine_out.hex; do
      if ! cmp -s "tests/cases/$name/$file" "$BUILD/vectors/$name/$file"; then
        echo "tests/cases/$name/$file differs from the reference model's"
        exit 1
      fi
    done
  fi
done

vectors() {
  local folder=$BUILD/vectors/$1
  if [ -f "tests/cases/$1/engine_in.hex" ]; then
    folder=tests/cases/$1
  fi
  echo "+input=$folder/engine_in.hex +expected=$folder/engine_out.hex +magnitude=$BUILD/vectors/$1/engine_magnitude.hex"
}

"$VERILATOR" --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top engine_tb \
  -Mdir "$BUILD/verilated" -j 4 "${MODELS[@]}" "${RTL[@]}" tests/unit/engine/engine_tb.sv \
  > "$BUILD/log/verilate.log" 2>&1 || { tail -20 "$BUILD/log/verilate.log"; exit 1; }

passed=0
failed=0

# run NAME EXPECT COMMAND...: EXPECT is pass or fail
run() {
  local name=$1 expect=$2
  shift 2
  local result=pass
  "$@" > "$BUILD/log/$name.log" 2>&1 || result=fail
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok    $name: $(grep -h 'engine_tb:' "$BUILD/log/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (expected to $expect): see $BUILD/log/$name.log"
  fi
}

bench=$BUILD/verilated/Vengine_tb

for name in engine workload; do
  run "$name-back-to-back" pass "$bench" $(vectors "$name")
  run "$name-gap-1" pass "$bench" $(vectors "$name") +gap_mode=fixed +gap=1
  run "$name-gap-40" pass "$bench" $(vectors "$name") +gap_mode=fixed +gap=40
  run "$name-gap-random" pass "$bench" $(vectors "$name") +gap_mode=random +gap=12 +seed=11
done
for name in seampeak fullscale commit stalls gap; do
  run "$name-back-to-back" pass "$bench" $(vectors "$name")
  run "$name-gap-random" pass "$bench" $(vectors "$name") +gap_mode=random +gap=9 +seed=5
done
run engine-reset-mid-pass pass "$bench" $(vectors engine) +reset_at=5000 +gap_mode=random +gap=5
run engine-reset-at-seam pass "$bench" $(vectors engine) +reset_at=3072
run engine-reset-idle pass "$bench" $(vectors engine) +reset_at=3072 +reset_wait=20

# The bench must see a single wrong expected line
mkdir -p "$BUILD/corrupt"
sed '5000s/^./f/' tests/cases/engine/engine_out.hex > "$BUILD/corrupt/engine_out.hex"
if cmp -s "$BUILD/corrupt/engine_out.hex" tests/cases/engine/engine_out.hex; then
  sed -i '5000s/^./0/' "$BUILD/corrupt/engine_out.hex"
fi
run engine-corrupt-line fail "$bench" +input=tests/cases/engine/engine_in.hex +expected="$BUILD/corrupt/engine_out.hex"

# Four-state runs: unset registers and macro words must not reach a valid output
for name in engine seampeak; do
  printf '%s\n' "${MODELS[@]}" "${RTL[@]}" tests/unit/engine/engine_tb.sv > "$BUILD/four_state.f"
  run "$name-four-state" pass tools/simulate.sh "$BUILD/four_state.f" engine_tb 1 \
    $(vectors "$name") +gap_mode=random +gap=5 +reset_at=2500
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
