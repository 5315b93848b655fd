#!/usr/bin/env python3
"""Lint of the RTL and the unit runs of the top-level buffers, FIFO and links.

    tests/unit/top/run.py lint
    tests/unit/top/run.py sim [TEST ...]

The engine is taken from design.json. ENGINE_STANDIN names a file that replaces
the engine's files, for runs made before the engine exists. The simulator is
run through tools/simulate.sh, and LINTER names the linter. Exits non-zero on any failure, including a run that cannot start.
"""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_top"

SIMULATOR = str(ROOT / "tools" / "simulate.sh")
LINTER = os.environ.get("LINTER", "verilator")

TESTS = ["stream", "slow", "gap", "stall", "dac_reset", "core_reset", "commit"]
MODELS = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tests/models/tie_cells.sv", "tb/models/fakeram_256x64.sv",
          "rtl/fakeregfile_64x64.sv"]

# Files of the design that are not the engine's
NOT_ENGINE = {
    "cfr_pkg.sv", "cfr_coef_pkg.sv", "cfr_buffer_pkg.sv", "cfr_clock_gate.sv",
    "cfr_sync.sv", "cfr_reset_sync.sv", "cfr_sram_sp.sv", "cfr_sram_tp.sv",
    "cfr_west_link.sv", "cfr_fill.sv", "cfr_band_channel.sv", "cfr_buffers.sv",
    "cfr_set_queue.sv", "cfr_set_control.sv", "cfr_engine_control.sv", "cfr_drain_control.sv",
    "cfr_output_fifo.sv", "cfr_dac_link.sv", "cfr_registers.sv",
    "cfr_settings_receiver.sv", "cerredo_cfr.sv",
}


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    standin = os.environ.get("ENGINE_STANDIN")
    if standin:
        kept = [f for f in files if pathlib.Path(f).name in NOT_ENGINE]
        top = kept.pop()
        files = kept + [standin, top]
    missing = [f for f in files if not (ROOT / f).exists()]
    if missing:
        sys.exit("missing design files: " + " ".join(missing))
    return files


def lint():
    files = design_files() + MODELS
    command = [LINTER, "--lint-only", "-Wall", "--top-module", "cerredo_cfr",
               str(HERE / "lint.vlt")] + files
    result = subprocess.run(command, cwd=ROOT)
    print("LINT", "PASS" if result.returncode == 0 else "FAIL")
    return result.returncode == 0


def simulate(tests):
    BUILD.mkdir(parents=True, exist_ok=True)
    file_list = BUILD / "files.f"
    sources = design_files() + MODELS + ["tests/unit/top/cerredo_cfr_unit_tb.sv"]
    file_list.write_text("".join(str(ROOT / f) + "\n" for f in sources))
    passed = True
    for seed, test in enumerate(tests, start=1):
        log = BUILD / f"{test}.log"
        command = [SIMULATOR, str(file_list), "cerredo_cfr_unit_tb", str(seed), f"+test={test}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    timeout=1800)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output = "time-out\n"
            code = -1
        log.write_text(output)
        good = code == 0 and f"UNIT PASS {test}" in output and "ERROR" not in output
        for line in output.splitlines():
            if line.startswith(("FIGURE", "ERROR", "UNIT", "block", "set")):
                print(f"  {test}: {line}")
        print(f"{test}: {'pass' if good else 'FAIL'} (log {log.relative_to(ROOT)})")
        passed = passed and good
    return passed


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("lint", "sim"):
        sys.exit(__doc__)
    if sys.argv[1] == "lint":
        good = lint()
    else:
        good = simulate(sys.argv[2:] or TESTS)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
