#!/usr/bin/env python3
"""Engine vectors of a case, from its input stream and settings.

The reference model runs the case block by block, as the engine does, and the
vectors are written in the format of engine_in.hex and engine_out.hex. The
composite magnitudes of every engine cycle go to engine_magnitude.hex, lane 7
first, five hex digits a lane, for the bench's check inside the engine.
Usage: make_vectors.py CASE_FOLDER OUTPUT_FOLDER
"""

import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

import cfr_model as model  # noqa: E402
from make_cases import engine_lines, write_lines  # noqa: E402


def read_words(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_stream(path):
    rows = []
    for line in read_words(path):
        words = [int(line[8 * i:8 * i + 8], 16) for i in range(len(line) // 8)][::-1]
        row = []
        for word in words:
            low = word & 0xFFFF
            high = word >> 16
            row.append([low - (1 << 16) * (low >> 15), high - (1 << 16) * (high >> 15)])
        rows.append(row)
    return np.array(rows, np.int64)


def magnitude_lines(engine):
    """Composite magnitudes per engine cycle, each pass from its own history."""
    history = {}
    lines = []
    for number, _threshold, _gain, working, _result in engine:
        previous = history.get(number, np.zeros((model.PHASE_TAPS - 1, model.BANDS, 2), np.int64))
        source = np.concatenate([previous, working])
        total = np.zeros((working.shape[0], model.BANDS, model.LANES), np.int64)
        for tap in range(model.PHASE_TAPS):
            delayed = source[model.PHASE_TAPS - 1 - tap:model.PHASE_TAPS - 1 - tap + working.shape[0]]
            total += model.INTERP_A[:, tap, :][None] * delayed[:, :, 0:1]
            total += model.INTERP_B[:, tap, :][None] * delayed[:, :, 1:2]
        composite = model.saturate((total >> 12).sum(axis=1), 20)
        magnitude = np.minimum(np.abs(composite), model.MAGNITUDE_MAX)
        lines.extend("".join(f"{int(value):05x}" for value in row[::-1]) for row in magnitude)
        history[number] = working[-(model.PHASE_TAPS - 1):]
    return lines


def main():
    case, output = sys.argv[1], sys.argv[2]
    stream = read_stream(os.path.join(case, "input.hex"))
    settings = np.array([int(word, 16) for word in read_words(os.path.join(case, "settings.hex"))],
                        np.int64).reshape(-1, 4)
    engine = []
    model.run_blocks(stream, settings, engine)
    inputs, outputs = engine_lines(engine)
    os.makedirs(output, exist_ok=True)
    write_lines(os.path.join(output, "engine_in.hex"), inputs)
    write_lines(os.path.join(output, "engine_out.hex"), outputs)
    write_lines(os.path.join(output, "engine_magnitude.hex"), magnitude_lines(engine))
    print(f"{os.path.basename(case.rstrip('/'))}: {len(inputs)} engine cycles")


if __name__ == "__main__":
    main()
