#!/usr/bin/env python3
"""Write the test vectors in tests/cases/ and the generated coefficient files.

Intermediate streams for debugging go to build/model/CASE/.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model  # noqa: E402
from coefficients import BANDS, LANES, REPO, band_shift, prototype, write_outputs  # noqa: E402

BLOCK = model.BLOCK
CASES = os.path.join(REPO, "tests", "cases")
DEBUG = os.path.join(REPO, "build", "model")
FULL_SCALE = 32767


# Signal sources

def band_noise(rng, positions, rms, occupancy=0.8):
    """Complex Gaussian noise per band, limited to +-occupancy x 250 MHz."""
    noise = (rng.standard_normal((positions, BANDS))
             + 1j * rng.standard_normal((positions, BANDS)))
    passband = np.abs(np.fft.fftfreq(positions)) <= occupancy / 2
    signal = np.fft.ifft(np.fft.fft(noise, axis=0) * passband[:, None], axis=0)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    return to_stream(signal)


def to_stream(signal):
    stream = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
    return np.clip(stream, -32768, 32767).astype(np.int64)


def with_zero_block(stream):
    return np.concatenate([stream, np.zeros((BLOCK, BANDS, 2), np.int64)])


def settings_rows(rows, blocks):
    table = np.array(rows, np.int64)
    if table.ndim == 1:
        table = np.tile(table, (blocks, 1))
    assert table.shape == (blocks, 4)
    return table


def composite_pulse(stream, cycle, lane, value, taps):
    """Add band samples that raise the composite near one sample.

    All four bands get the same share, shifted to add in phase at composite
    sample 8 x cycle + lane of the model's composite. The band position is
    the one whose prototype centre lies nearest that sample.
    """
    sample = LANES * cycle + lane
    position = cycle - 2 + (lane >= 4)
    offset = sample - LANES * position
    weight = taps[offset]
    for band in range(BANDS):
        share = (-1) ** cycle * value / (4 * weight) * np.exp(-1j * band_shift(band) * sample)
        stream[position, band, 0] += int(round(share.real))
        stream[position, band, 1] += int(round(share.imag))
    assert np.all(np.abs(stream[position] + 0.5) <= 32767.5)


# Cases

def case_workload(rng):
    data = band_noise(rng, 8 * BLOCK, 5200)
    return with_zero_block(data), settings_rows([20000, 18500, 17500, 0xa0], 9)


def case_engine(rng):
    data = band_noise(rng, 2 * BLOCK, 5200)
    rows = [[19000, 18000, 17000, 0x80],
            [21000, 19000, 16000, 0xc0],
            [18000, 18000, 18000, 0x60]]
    return with_zero_block(data), settings_rows(rows, 3)


def case_stalls(rng):
    data = band_noise(rng, 4 * BLOCK, 5200)
    return with_zero_block(data), settings_rows([20000, 18500, 17500, 0xa0], 5)


def case_commit(rng):
    data = band_noise(rng, 6 * BLOCK, 5200)
    rows = [[20000, 18500, 17500, 0x20],
            [0x7FFFF, 0x7FFFF, 0x7FFFF, 0x80],
            [22000, 19000, 17000, 0xff],
            [19000, 0, 18000, 0x55],
            [17000, 18000, 19000, 0xc3],
            [21000, 19000, 16500, 0x40],
            [20000, 18000, 16000, 0x9a]]
    return with_zero_block(data), settings_rows(rows, 7)


def case_fullscale(rng):
    # Constant sample sets, each held for 64 positions. The aligned sets put
    # every band at a corner of the 16-bit square with the four phases lined
    # up at composite sample 2 modulo 16, so the composite reaches about
    # 4 x 46341. The mixed sets flip corners at random.
    segments = 2 * BLOCK // 64
    data = np.zeros((2 * BLOCK, BANDS, 2), np.int64)
    for segment in range(segments):
        if segment % 2 == 0:
            turn = rng.integers(4)
            corners = []
            for band in range(BANDS):
                angle = -band_shift(band) * 2 + np.pi / 2 * turn
                corners.append((np.cos(angle), np.sin(angle)))
            corners = np.array(corners)
        else:
            corners = rng.choice([-1.0, 1.0], size=(BANDS, 2))
        values = np.where(corners > 0, FULL_SCALE, -FULL_SCALE - 1)
        data[segment * 64:(segment + 1) * 64] = values[None]
    rows = [[120000, 100000, 90000, 0x80],
            [150000, 110000, 80000, 0xe0],
            [120000, 100000, 90000, 0x80]]
    return with_zero_block(data), settings_rows(rows, 3)


def case_seampeak(rng):
    taps = prototype()
    data = band_noise(rng, 3 * BLOCK, 1500)
    for block in (1, 2):
        # Pass 1: a two-sample run over the block seam, largest in lane 7
        seam = block * BLOCK + BLOCK - 1
        composite_pulse(data, seam, 7, 60000, taps)
        composite_pulse(data, seam + 1, 0, 55000, taps)

        # Pass 2 restores a small run maximum and starts on a larger peak
        first = block * BLOCK - model.LAG
        composite_pulse(data, first - 1, 7, 30000, taps)
        composite_pulse(data, first, 0, 45000, taps)

    # A constant in every band for three blocks, which gives each lane a fixed
    # magnitude, the largest in lane 0 (18411). The first block, under a high
    # threshold, takes the step response. The next two share one run over their
    # seam, so lane 0 of that seam equals the restored run maximum exactly and
    # must not be taken for a new peak.
    tone = np.zeros((3 * BLOCK, BANDS, 2), np.int64)
    tone[:] = [[5267, -5884], [11771, -1319], [-525, 109], [1981, 1283]]
    rows = ([[50000, 20000, 20000, 0x80]] * 3 + [[50000, 50000, 50000, 0x80]]
            + [[2000, 2000, 2000, 0x80]] * 3)
    return with_zero_block(np.concatenate([data, tone])), settings_rows(rows, 7)


def case_reset_after(rng):
    data = band_noise(rng, 2 * BLOCK, 5200)
    return with_zero_block(data), settings_rows([20000, 18500, 17500, 0xa0], 3)


def case_gap(rng):
    data = np.concatenate([band_noise(rng, BLOCK, 5200), band_noise(rng, BLOCK, 5200)])
    return with_zero_block(data), settings_rows([20000, 18500, 17500, 0xa0], 3)


def case_reset_order(rng):
    # The first block runs with the reset values of the settings, which the register side
    # delivers when it leaves reset after the core. With the thresholds at the top of the
    # magnitude range nothing is clipped, so that block comes out as its input, 12 positions late.
    data = band_noise(rng, 2 * BLOCK, 5200)
    rows = [[0x7FFFF, 0x7FFFF, 0x7FFFF, 0x80],
            [20000, 18500, 17500, 0xa0],
            [20000, 18500, 17500, 0xa0]]
    return with_zero_block(data), settings_rows(rows, 3)


CASE_LIST = [
    ("workload", case_workload, True),
    ("engine", case_engine, True),
    ("stalls", case_stalls, False),
    ("commit", case_commit, False),
    ("fullscale", case_fullscale, False),
    ("seampeak", case_seampeak, False),
    ("reset_after", case_reset_after, False),
    ("gap", case_gap, False),
    ("reset_order", case_reset_order, False),
]


# File writers

def sample_words(samples):
    """32-bit words, Q above I, of an (..., 2) sample array."""
    return ((samples[..., 1] & 0xFFFF) << 16) | (samples[..., 0] & 0xFFFF)


def band_lines(samples):
    words = sample_words(samples)
    return ["".join(f"{int(word):08x}" for word in row[::-1]) for row in words]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dac_lines(output):
    words = sample_words(output)
    lines = []
    for block in range(output.shape[0] // BLOCK):
        for word in range(BLOCK // 2):
            position = block * BLOCK + 2 * word
            high = "".join(f"{int(v):08x}" for v in words[position + 1][::-1])
            low = "".join(f"{int(v):08x}" for v in words[position][::-1])
            lines.append(("1" if word == 0 else "0") + high + low)
    return lines


def engine_lines(engine):
    inputs = []
    outputs = []
    for number, threshold, gain, working, result in engine:
        data_in = band_lines(working)
        data_out = band_lines(result)
        for address in range(BLOCK):
            control = (4 if address == 0 else 0) | number
            inputs.append(f"{control:x}{threshold:06x}{gain:02x}{data_in[address]}")
        outputs.extend(data_out)
    return inputs, outputs


def write_debug(folder, records):
    os.makedirs(folder, exist_ok=True)
    for number, record in enumerate(records, start=1):
        cycles = record["composite"].shape[0]
        position = np.arange(record["start"], record["start"] + cycles)[:, None]
        peak_mask = (record["peak"] * (1 << np.arange(LANES))).sum(axis=1)[:, None]
        columns = [position, record["y"].reshape(cycles, -1), record["composite"],
                   record["magnitude"], record["carried"], peak_mask, record["error"],
                   np.stack([record["error_i"], record["error_q"]], axis=-1).reshape(cycles, -1)]
        header = (["cycle"]
                  + [f"y{band}_{lane}" for band in range(BANDS) for lane in range(LANES)]
                  + [f"c{lane}" for lane in range(LANES)]
                  + [f"a{lane}" for lane in range(LANES)]
                  + [f"r{lane}" for lane in range(LANES)]
                  + ["peak_mask"]
                  + [f"e{lane}" for lane in range(LANES)]
                  + [f"e{part}{band}" for band in range(BANDS) for part in "IQ"])
        np.savetxt(os.path.join(folder, f"pass{number}.txt"), np.hstack(columns),
                   fmt="%d", header=" ".join(header))


# Checks on the seam case

def seam_conditions(records, settings):
    """Blocks, passes and cycles at which the seam conditions hold."""
    blocks = settings.shape[0]
    largest_at_seam = []
    run_over_seam = []
    restored_peak = []

    # Record index i of every pass is cycle start + i, block i // 1024
    for number, record in enumerate(records):
        above = record["above"].reshape(-1)
        peak = record["peak"].reshape(-1)
        for block in range(blocks - 1):
            last = ((block + 1) * BLOCK - 1) * LANES + LANES - 1
            cycle = (block + 1) * BLOCK - 1 + record["start"]
            following = last + 1
            while following < above.size and above[following] and not peak[following]:
                following += 1
            ends_without_peak = following >= above.size or not above[following]
            if peak[last] and ends_without_peak:
                largest_at_seam.append((block, number + 1, cycle))
            if above[last] and above[last + 1]:
                run_over_seam.append((block, number + 1, cycle))

    # Pass seams in engine order: pass p of block N is followed by pass p+1
    # of block N, and pass 3 of block N by pass 1 of block N+1.
    order = [(block, number) for block in range(blocks) for number in range(3)]
    for (block, number), (next_block, next_number) in zip(order, order[1:]):
        old = records[number]
        new = records[next_number]
        old_last = (block + 1) * BLOCK - 1
        old_value = old["magnitude"][old_last, LANES - 1]
        old_carried = (max(old["carried"][old_last, LANES - 1], old_value)
                       if old["above"][old_last, LANES - 1] else 0)
        new_first = next_block * BLOCK
        restored = new["carried"][new_first, 0]
        for lane in range(LANES):
            value = new["magnitude"][new_first, lane]
            if new["peak"][new_first, lane] and restored < value < old_carried:
                restored_peak.append((next_block, next_number + 1,
                                      new_first + new["start"], lane,
                                      int(old_carried), int(restored), int(value)))
    return largest_at_seam, run_over_seam, restored_peak


# Checks on the clip counts

def cut_counts(record, blocks):
    """Peaks per block of one pass if runs were cut at every cycle boundary."""
    magnitude = record["magnitude"]
    above = record["above"]
    carried = np.zeros_like(magnitude)
    for lane in range(1, LANES):
        carried[:, lane] = np.where(above[:, lane - 1],
                                    np.maximum(carried[:, lane - 1], magnitude[:, lane - 1]), 0)
    flat = magnitude.reshape(-1)
    following = np.concatenate([flat[1:], [model.MAGNITUDE_MAX + 1]])
    peak = above.reshape(-1) & (flat > carried.reshape(-1)) & (flat >= following)
    decided = np.concatenate([[False], peak[:-1]])[:blocks * BLOCK * LANES]
    return decided.reshape(blocks, -1).sum(axis=1)


def count_conditions(records, counts):
    """Blocks whose counts of pass 1 or 3 rest on runs joined across cycles or
    across the block seam, and blocks with no peak after one with peaks."""
    blocks = counts.shape[0]
    joined = []
    seam = []
    for number in (0, 2):
        record = records[number]
        cut = cut_counts(record, blocks)
        above = record["above"].reshape(-1)
        peak = record["peak"].reshape(-1)
        for block in range(blocks):
            if cut[block] != counts[block, number]:
                joined.append((block, number + 1, int(counts[block, number]), int(cut[block])))
            last = block * BLOCK * LANES - 1
            if block > 0 and (peak[last] or (above[last] and above[last + 1])):
                seam.append((block, number + 1))
    empty = [block for block in range(1, blocks)
             if not counts[block, 0] and not counts[block, 2]
             and (counts[block - 1, 0] or counts[block - 1, 2])]
    return joined, seam, empty


def main():
    for path in write_outputs():
        print(f"wrote {os.path.relpath(path, REPO)}")
    total_bytes = 0
    for number, (name, builder, with_engine) in enumerate(CASE_LIST):
        rng = np.random.default_rng(1000 + number)
        stream, settings = builder(rng)
        blocks = stream.shape[0] // BLOCK

        records = []
        extremes = model.Extremes()
        output = model.run_stream(stream, settings, records, extremes)
        engine = [] if with_engine else None
        block_peaks = []
        check = model.run_blocks(stream, settings, engine, peaks=block_peaks)
        if not np.array_equal(output, check):
            raise SystemExit(f"{name}: stream and block forms differ")
        counts = model.clip_counts(records, blocks)
        if not np.array_equal(counts, np.array(block_peaks)):
            raise SystemExit(f"{name}: stream and block forms differ in the clip counts")
        if counts.max() > model.PEAKS_MAX:
            raise SystemExit(f"{name}: a pass counts {counts.max()} peaks")

        folder = os.path.join(CASES, name)
        os.makedirs(folder, exist_ok=True)
        dac = dac_lines(output)
        settings_text = [f"{int(v):08x}" for v in settings.reshape(-1)]
        write_lines(os.path.join(folder, "count.hex"),
                    [f"{stream.shape[0]:08x}", f"{blocks:08x}",
                     f"{len(dac):08x}", f"{len(settings_text):08x}"])
        write_lines(os.path.join(folder, "input.hex"), band_lines(stream))
        write_lines(os.path.join(folder, "settings.hex"), settings_text)
        write_lines(os.path.join(folder, "expected.hex"), dac)
        write_lines(os.path.join(folder, "clip_count.hex"),
                    [f"{model.clip_count_word(row):08x}" for row in counts])
        if engine is not None:
            inputs, outputs = engine_lines(engine)
            write_lines(os.path.join(folder, "engine_in.hex"), inputs)
            write_lines(os.path.join(folder, "engine_out.hex"), outputs)
        write_debug(os.path.join(DEBUG, name), records)
        total_bytes += sum(os.path.getsize(os.path.join(folder, f))
                           for f in os.listdir(folder))

        peaks = [int(record["peak"].sum()) for record in records]
        clipped = [100 * record["peak"].any(axis=1).mean() for record in records]
        papr_in = model.peak_to_average_db(records[0]["composite"][:-BLOCK])
        papr_out = model.peak_to_average_db(
            model.model_composite(output[:-BLOCK]))
        print(f"{name}: {blocks} blocks, peaks per pass {peaks}, cycles clipped "
              f"{', '.join(f'{v:.1f}%' for v in clipped)}, PAPR {papr_in:.1f} dB "
              f"to {papr_out:.1f} dB, largest composite "
              f"{extremes.values['composite before clamp']}")

        if name == "seampeak":
            largest, crossing, restored = seam_conditions(records, settings)
            for block, number, cycle in largest:
                print(f"  peak in lane 7 of the last cycle: block {block} pass {number} cycle {cycle}")
            for block, number, cycle in crossing:
                print(f"  run over the seam: block {block}/{block + 1} pass {number} cycle {cycle}")
            for block, number, cycle, lane, old, new, value in restored:
                print(f"  restored run maximum {new} below peak {value} below the previous pass's "
                      f"{old}: block {block} pass {number} cycle {cycle} lane {lane}")
            if not (largest and crossing and restored):
                raise SystemExit("seampeak: a seam condition is missing")

            # The clip counts of these blocks rest on the carried run maximum
            joined, seam, empty = count_conditions(records, counts)
            for block, number, count, cut in joined:
                print(f"  clip count {count} with runs joined, {cut} with runs cut at each "
                      f"cycle: block {block} pass {number}")
            print(f"  runs or peaks over the seam counted in block and pass {seam}")
            print(f"  no peak in passes 1 and 3 after a block with peaks: blocks {empty}")
            if not (joined and seam and empty):
                raise SystemExit("seampeak: a clip count condition is missing")
    print(f"tests/cases: {total_bytes / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
