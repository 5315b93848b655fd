"""Bit-exact reference model of the cerredo-cfr signal processing.

Two forms are kept side by side. run_stream() applies the three passes to
the whole input stream at once, as the specification writes them. run_blocks()
follows the engine, which processes one pass of one block at a time from that
pass's own saved history. Both use integer arithmetic only, and they must
agree bit for bit.

A stream is an int64 array of shape (positions, 4, 2): band, then I and Q.
Settings are an int64 array of shape (blocks, 4): THRESHOLD1 to 3 and GAIN.
"""

import numpy as np

from coefficients import BANDS, LANES, PHASE_TAPS, tables

BLOCK = 1024
LAG = 4
PASSES = 3
MAGNITUDE_MAX = 2 ** 19 - 1
ERROR_MAX = 2047
# No two neighbouring samples are both peaks, so a pass of 8192 samples counts at most half
PEAKS_MAX = BLOCK * LANES // 2

_TABLES = tables()
INTERP_A = _TABLES["INTERP_A"]
INTERP_B = _TABLES["INTERP_B"]
DECIM_P = _TABLES["DECIM_P"]
DECIM_R = _TABLES["DECIM_R"]


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


class Extremes:
    """Largest magnitude seen at each named point of the datapath."""

    def __init__(self):
        self.values = {}

    def note(self, name, array):
        if np.size(array) == 0:
            return
        peak = int(np.max(np.abs(array)))
        self.values[name] = max(self.values.get(name, 0), peak)

    def merge(self, other):
        for name, value in other.values.items():
            self.values[name] = max(self.values.get(name, 0), value)


# Stream form

def _stream_interpolate(samples, extremes):
    # samples (cycles, band, I/Q); three zero cycles of history in front
    cycles = samples.shape[0]
    padded = np.concatenate(
        [np.zeros((PHASE_TAPS - 1, BANDS, 2), np.int64), samples])
    total = np.zeros((cycles, BANDS, LANES), np.int64)
    for tap in range(PHASE_TAPS):
        delayed = padded[PHASE_TAPS - 1 - tap:PHASE_TAPS - 1 - tap + cycles]
        total += INTERP_A[:, tap, :][None] * delayed[:, :, 0:1]
        total += INTERP_B[:, tap, :][None] * delayed[:, :, 1:2]
    extremes.note("interpolator sum", total)
    return total // 4096


def _run_maximum(above, magnitude):
    # Largest magnitude of the current run up to and including each sample
    starts = above & ~np.concatenate([[False], above[:-1]])
    run = np.cumsum(starts)
    offset = run.astype(np.int64) << 20
    keyed = np.where(above, magnitude + offset, offset)
    return np.maximum.accumulate(keyed) - offset


def stream_pass(samples, start, thresholds, gains, extremes, record=None):
    """One pass over input positions start onward; returns the corrected
    stream at positions start - 4 onward, of the same length."""
    cycles = samples.shape[0]
    y = _stream_interpolate(samples, extremes)
    extremes.note("band lane y", y)

    total = y.sum(axis=1)
    extremes.note("composite before clamp", total)
    composite = saturate(total, 20)
    magnitude = np.minimum(np.abs(composite), MAGNITUDE_MAX).reshape(-1)
    extremes.note("magnitude", magnitude)

    # Thresholds and gains per composite sample
    threshold = np.repeat(thresholds, LANES)
    gain = np.repeat(gains, LANES)
    above = magnitude > threshold

    # Carried run maximum and peaks
    run_max = _run_maximum(above, magnitude)
    carried = np.concatenate([[0], np.where(above, run_max, 0)[:-1]])
    following = np.concatenate([magnitude[1:], [MAGNITUDE_MAX + 1]])
    peak = above & (magnitude > carried) & (magnitude >= following)

    # Clip error
    excess = np.where(peak, magnitude - threshold, 0)
    size = np.minimum((excess * gain) // 2048, ERROR_MAX)
    sign = np.sign(composite.reshape(-1))
    error = np.where(peak, sign * size, 0).reshape(cycles, LANES)
    extremes.note("clip error", error)

    # Decimation, cycle n from error cycles n-3 .. n
    padded = np.concatenate([np.zeros((PHASE_TAPS - 1, LANES), np.int64), error])
    sum_i = np.zeros((cycles, BANDS), np.int64)
    sum_q = np.zeros((cycles, BANDS), np.int64)
    for tap in range(PHASE_TAPS):
        delayed = padded[PHASE_TAPS - 1 - tap:PHASE_TAPS - 1 - tap + cycles]
        sum_i += delayed @ DECIM_P[:, tap, :].T
        sum_q += delayed @ DECIM_R[:, tap, :].T
    extremes.note("decimator sum", np.stack([sum_i, sum_q]))
    error_i = sum_i // 1024
    error_q = sum_q // 1024
    extremes.note("band error", np.stack([error_i, error_q]))

    # Correction: output position q = start - 4 + index takes error cycle q + 3
    original = np.concatenate([np.zeros((LAG, BANDS, 2), np.int64), samples])[:cycles]
    band_error = np.zeros((cycles, BANDS, 2), np.int64)
    band_error[1:, :, 0] = error_i[:-1]
    band_error[1:, :, 1] = error_q[:-1]
    extremes.note("corrected before clamp", original - band_error)
    output = saturate(original - band_error, 16)

    if record is not None:
        record.update(
            start=start, y=y, composite=composite,
            magnitude=magnitude.reshape(cycles, LANES),
            carried=carried.reshape(cycles, LANES),
            above=above.reshape(cycles, LANES),
            peak=peak.reshape(cycles, LANES),
            error=error, error_i=error_i, error_q=error_q,
            thresholds=thresholds, gains=gains)
    return output


def run_stream(stream, settings, records=None, extremes=None):
    """Three chained passes; returns output positions -12 onward."""
    if extremes is None:
        extremes = Extremes()
    data = np.asarray(stream, np.int64)
    length = data.shape[0]
    for number in range(1, PASSES + 1):
        start = -LAG * (number - 1)
        position = np.arange(start, start + length)
        block = (position + LAG * (number - 1)) // BLOCK
        record = {} if records is not None else None
        data = stream_pass(data, start, settings[block, number - 1],
                           settings[block, 3], extremes, record)
        if records is not None:
            records.append(record)
    return data


# Block form

class PassHistory:
    """State that one pass carries from one block to the next."""

    def __init__(self):
        self.samples = np.zeros((LAG, BANDS, 2), np.int64)
        self.errors = np.zeros((LAG, LANES), np.int64)
        # Last sample of the block, whose peak decision waits for the next
        self.magnitude = 0
        self.sign = 0
        self.carried = 0
        self.above = False
        self.threshold = 0
        self.gain = 0
        # Peaks decided in the latest block
        self.peaks = 0


def _clip_error(magnitude, threshold, gain, sign):
    size = min(((magnitude - threshold) * gain) >> 11, ERROR_MAX)
    return sign * size


def block_pass(history, samples, threshold, gain, extremes):
    """Pass over one block: input addresses 0 .. 1023 in, output addresses
    0 .. 1023 out (four positions earlier). Updates history in place."""
    window_source = np.concatenate([history.samples[1:], samples])
    windows = np.lib.stride_tricks.sliding_window_view(window_source, PHASE_TAPS, axis=0)
    # windows[i, band, iq, w] is position i + w - 3 of the block, tap 3 - w
    coef_a = INTERP_A[:, ::-1, :]
    coef_b = INTERP_B[:, ::-1, :]
    total = (np.einsum("nbw,bwk->nbk", windows[:, :, 0, :], coef_a)
             + np.einsum("nbw,bwk->nbk", windows[:, :, 1, :], coef_b))
    y = total >> 12
    composite = saturate(y.sum(axis=1), 20)
    magnitude = np.minimum(np.abs(composite), MAGNITUDE_MAX).reshape(-1).tolist()
    signs = np.sign(composite).reshape(-1).tolist()

    # Decision for the previous block's last sample
    pending_error = 0
    peaks = 0
    first = magnitude[0]
    if (history.above and history.magnitude > history.carried
            and history.magnitude >= first):
        pending_error = _clip_error(history.magnitude, history.threshold,
                                    history.gain, history.sign)
        peaks += 1
    carried = max(history.carried, history.magnitude) if history.above else 0

    # Peak detector, one composite sample at a time
    errors = [0] * (BLOCK * LANES)
    last = BLOCK * LANES - 1
    for index in range(last):
        value = magnitude[index]
        if value > threshold:
            if value > carried and value >= magnitude[index + 1]:
                errors[index] = _clip_error(value, threshold, gain, signs[index])
                peaks += 1
            if value > carried:
                carried = value
        else:
            carried = 0
    history.magnitude = magnitude[last]
    history.sign = signs[last]
    history.carried = carried
    history.above = magnitude[last] > threshold
    history.threshold = threshold
    history.gain = gain
    history.peaks = peaks

    # Decimator over error cycles start - 4 .. start + 1022
    block_errors = np.array(errors, np.int64).reshape(BLOCK, LANES)
    saved = history.errors.copy()
    saved[LAG - 1, LANES - 1] = pending_error
    error_source = np.concatenate([saved, block_errors[:-1]])
    error_windows = np.lib.stride_tricks.sliding_window_view(error_source, PHASE_TAPS, axis=0)
    error_i = np.einsum("nkw,bwk->nb", error_windows, DECIM_P[:, ::-1, :]) >> 10
    error_q = np.einsum("nkw,bwk->nb", error_windows, DECIM_R[:, ::-1, :]) >> 10
    extremes.note("band error", np.stack([error_i, error_q]))

    # Correction of positions start - 4 .. start + 1019
    original = np.concatenate([history.samples, samples[:-LAG]])
    corrected = original - np.stack([error_i, error_q], axis=-1)
    output = saturate(corrected, 16)

    history.samples = samples[-LAG:].copy()
    history.errors = block_errors[-LAG:].copy()
    history.errors[LAG - 1, LANES - 1] = 0
    return output


def run_blocks(stream, settings, engine=None, extremes=None, peaks=None):
    """The engine's order: block 0 passes 1 to 3, block 1 passes 1 to 3, ...
    Returns the drained blocks as one stream from position -12. When engine
    is a list, each pass appends (pass, threshold, gain, input, output).
    When peaks is a list, each block appends the peaks of its three passes."""
    if extremes is None:
        extremes = Extremes()
    data = np.asarray(stream, np.int64)
    blocks = data.shape[0] // BLOCK
    if blocks * BLOCK != data.shape[0]:
        raise ValueError("stream length is not a whole number of blocks")
    histories = [PassHistory() for _ in range(PASSES)]
    drained = []
    for block in range(blocks):
        working = data[block * BLOCK:(block + 1) * BLOCK]
        gain = int(settings[block, 3])
        for number in range(PASSES):
            threshold = int(settings[block, number])
            result = block_pass(histories[number], working, threshold, gain, extremes)
            if engine is not None:
                engine.append((number, threshold, gain, working, result))
            working = result
        if peaks is not None:
            peaks.append([history.peaks for history in histories])
        drained.append(working)
    return np.concatenate(drained)


# Views used by the tests and the case generator

def clip_counts(records, blocks):
    """Peaks that each pass decides in each block, from run_stream's records.

    Block N decides the last sample of block N-1 and every sample of its own
    but the last, whose decision needs the next block's first sample. Returns
    an array of shape (blocks, passes)."""
    counts = np.zeros((blocks, PASSES), np.int64)
    for number, record in enumerate(records):
        peak = record["peak"].reshape(-1)
        decided = np.concatenate([[False], peak[:-1]])[:blocks * BLOCK * LANES]
        counts[:, number] = decided.reshape(blocks, -1).sum(axis=1)
    return counts


def clip_count_word(counts):
    """CLIP_COUNT of one block: PEAKS3 in bits 31..16, PEAKS1 in bits 15..0."""
    return (int(counts[2]) << 16) | int(counts[0])


def worst_case_bounds():
    """Largest values that any input and any settings can give."""
    full = 32768
    interp = np.abs(INTERP_A) + np.abs(INTERP_B)
    lane_y = interp.sum(axis=1) * full
    bounds = {
        "interpolator sum": int(lane_y.max()),
        "band lane y": int(lane_y.max()) // 4096,
        "composite before clamp": int(lane_y.sum(axis=0).max()) // 4096,
    }

    # Two neighbouring composite samples can never both be peaks, so the
    # worst error pattern is the heaviest set of non-adjacent samples. The
    # taps are reversed to put the samples in time order.
    decim = 0
    for table in (DECIM_P, DECIM_R):
        for band in range(BANDS):
            weights = np.abs(table[band][::-1]).reshape(-1)
            take, skip = 0, 0
            for weight in weights:
                take, skip = skip + int(weight), max(take, skip)
            decim = max(decim, max(take, skip) * ERROR_MAX)
    bounds["decimator sum"] = decim
    bounds["band error"] = -((-decim) // 1024)
    bounds["corrected before clamp"] = full + bounds["band error"]
    return bounds


def true_composite(stream, taps):
    """Floating-point real composite of a band stream at 4 GS/s."""
    data = np.asarray(stream, float)
    length = data.shape[0]
    samples = data[:, :, 0] + 1j * data[:, :, 1]
    upsampled = np.zeros((length * LANES, BANDS), complex)
    upsampled[::LANES] = samples
    filtered = np.stack([np.convolve(upsampled[:, band], taps)[:length * LANES]
                         for band in range(BANDS)], axis=1)
    index = np.arange(length * LANES)
    shift = np.exp(1j * np.pi * np.outer(index, 2 * np.arange(BANDS) + 1) / 8)
    return (filtered * shift).real.sum(axis=1)


def model_composite(stream):
    """The model's composite of a band stream (zero history), unclamped."""
    extremes = Extremes()
    y = _stream_interpolate(np.asarray(stream, np.int64), extremes)
    return y.sum(axis=1)


def peak_to_average_db(composite):
    values = np.asarray(composite, float).reshape(-1)
    return 10 * np.log10(np.max(values ** 2) / np.mean(values ** 2))
