#!/bin/bash
# Engine unit bench: every case, with and without idle cycles between passes.
# Usage: run.sh [synth]. Builds into build/engine; exits non-zero on any failure.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/engine
VERILATOR=${VERILATOR:-verilator}
SIM_EXE=${SIM_EXE:-poppy}
SYNTH_EXE=${SYNTH_EXE:-gatesyn}
PYTHON=${PYTHON:-python3}
cd "$ROOT"

RTL=(
  rtl/cfr_pkg.sv rtl/cfr_coef_pkg.sv rtl/cfr_clock_gate.sv rtl/cfr_sram_tp.sv rtl/cfr_constant_sum.sv
  rtl/cfr_interpolator.sv rtl/cfr_decimator.sv rtl/cfr_correction.sv rtl/cfr_engine_channel.sv
  rtl/cfr_band_sum.sv rtl/cfr_clip_error.sv rtl/cfr_peak_detector.sv rtl/cfr_composite_history.sv
  rtl/cfr_composite.sv rtl/cfr_engine.sv
)
MODELS=(tb/models/ICGx2_ASAP7_75t_L.sv rtl/fakeregfile_64x64.sv)
mkdir -p "$BUILD/log"

# Quick synthesis at the slow corner: cells, Vt mix and the worst paths
if [ "${1:-}" = synth ]; then
  cat > "$BUILD/engine.sdc" <<'SDC'
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
SDC

  cat > "$BUILD/engine_synth.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT SLVT} {
  foreach part {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
                SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libs \$platform/lib/NLDM/asap7sc7p5t_[string map [list % \$vt] \$part]
  }
}
lappend libs \$platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty {*}\$libs
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
read_lef \$platform/lef/asap7_tech_1x_201209.lef
read_lef \$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef \$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef \$platform/lef/fakeregfile_64x64.lef
set_thread_count 4
read_rtl -top cfr_engine -ignore_assertions -blackbox fakeregfile_64x64 ${RTL[*]} rtl/fakeregfile_64x64.sv
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_sdc $BUILD/engine.sdc
set_layout_estimate -figures {leak_price 0.3}
synthesize
report_results
report_cell_usage > $BUILD/engine.stat
report_estimate -path_count 4 > $BUILD/engine_estimate.txt
report_checks -path_count 3000 -format end > $BUILD/engine_endpoints.txt
report_checks -path_count 3 > $BUILD/engine_paths.txt
write_netlist $BUILD/engine.v
TCL
  "$SYNTH_EXE" "$BUILD/engine_synth.tcl" 2>&1 | tee "$BUILD/log/synth.log"
  exit "${PIPESTATUS[0]}"
fi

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
  run "$name-four-state" pass "$SIM_EXE" sim --top engine_tb "${MODELS[@]}" "${RTL[@]}" \
    tests/unit/engine/engine_tb.sv $(vectors "$name") +gap_mode=random +gap=5 +reset_at=2500
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
