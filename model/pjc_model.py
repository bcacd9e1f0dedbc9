"""Oleron-PJC reference model"""

import math

K_TONE = 28
LANES = 8
POSITIONS = 8
FRAME = LANES * POSITIONS
L_EST = 29
L_DATA = 7
EST_SCALE = 1170

MIXER_I = (256, -237, 181, -98, 0, 98, -181, 237)
MIXER_Q = (0, -98, 181, -237, 256, -237, 181, -98)

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)

DERIVATIVE_TAPS = {
    5: (683, -85),
    7: (768, -154, 17),
    9: (819, -205, 39, -4),
    11: (853, -244, 61, -10, 1),
    13: (878, -274, 81, -18, 3, 0),
}


# Number formats

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def neighbors(taps):
    if taps not in DERIVATIVE_TAPS:
        raise ValueError(f"TAPS must be odd, 5 to 13, not {taps}")
    return (taps - 1) // 2


def group_delay(lp_shift):
    return 2 * ((1 << lp_shift) - 1)


def dm_delay(lp_shift, trim):
    return L_EST + group_delay(lp_shift) - L_DATA + trim


# Register fields

def decode_lp(register):
    return min(register & 7, 5)


def decode_loop(register):
    return register & 0x1F, (register >> 8) & 0x1F


def decode_trim(register):
    return wrap(register & 0x1F, 5)


def decode_ctrl(register):
    return bool(register & 1), bool(register & 2)


# Tone mixer and partial-sum rotation

def mixer(word):
    ps_i = sum(x * c for x, c in zip(word, MIXER_I))
    ps_q = sum(x * c for x, c in zip(word, MIXER_Q))
    return ps_i, ps_q


def tone_sum(frame):
    sum_i = 0
    sum_q = 0
    for lane, word in enumerate(frame):
        ps_i, ps_q = mixer(word)
        sign = -1 if lane % 2 else 1
        sum_i += sign * ps_i
        sum_q += sign * ps_q
    return sum_i, sum_q


# CORDIC phase

def cordic(x, y):
    x = wrap(x, 26)
    y = wrap(y, 26)
    z = 0

    # Fold the left half-plane over with a half turn
    if x < 0:
        x = wrap(-x, 26)
        y = wrap(-y, 26)
        z = 1 << 17

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 26)
        y = wrap(y, 26)

    return wrap(z, 18)


# Estimator loops

def loop_shift(value, gain):
    return 0 if gain == 0 else value >> gain


def scale_estimate(error):
    return sat((sat(error, 18) * EST_SCALE + 32768) >> 16, 12)


def estimator_trace(sums, lock, settle, lp_shift, kp, ki):
    """Run the estimator over per-frame tone sums.

    Returns a dict of per-frame lists: y2 (pairs), phi, u, e, f and est.
    Frames before the lock frame keep every state at zero.
    """
    trace = {"y2": [], "phi": [], "u": [], "e": [], "f": [], "est": []}
    y1_i = y1_q = y2_i = y2_q = 0
    phi_last = unwrapped = predicted = frequency = error = 0

    for n, (sum_i, sum_q) in enumerate(sums):
        if n < lock:
            for key in ("phi", "u", "e", "f", "est"):
                trace[key].append(0)
            trace["y2"].append((0, 0))
            continue

        # Lowpass sections
        y1_i = wrap(y1_i + ((sum_i - y1_i) >> lp_shift), 24)
        y1_q = wrap(y1_q + ((sum_q - y1_q) >> lp_shift), 24)
        y2_i = wrap(y2_i + ((y1_i - y2_i) >> lp_shift), 24)
        y2_q = wrap(y2_q + ((y1_q - y2_q) >> lp_shift), 24)

        phi = cordic(y2_i, y2_q)

        # Unwrap and track
        if n == lock:
            unwrapped = phi
            error = 0
            predicted = unwrapped
            frequency = 0
        else:
            unwrapped = wrap(unwrapped + wrap(phi - phi_last, 18), 32)
            error = wrap(unwrapped - predicted, 32)
            predicted = wrap(predicted + frequency + loop_shift(error, kp), 32)
            frequency = wrap(frequency + loop_shift(error, ki), 32)
        phi_last = phi

        est = scale_estimate(error) if n >= lock + settle else 0

        trace["y2"].append((y2_i, y2_q))
        trace["phi"].append(phi)
        trace["u"].append(unwrapped)
        trace["e"].append(error)
        trace["f"].append(frequency)
        trace["est"].append(est)

    return trace


def estimator_sequence(frames, lock, settle, lp_shift, kp, ki):
    sums = [tone_sum(frame) for frame in frames]
    return estimator_trace(sums, lock, settle, lp_shift, kp, ki)["est"]


# Correction filter

def derivative(window, taps):
    """Derivatives of the eight centre samples of a window of 8 + 2*NB samples."""
    half = neighbors(taps)
    coefficients = DERIVATIVE_TAPS[taps]
    result = []
    for p in range(POSITIONS):
        centre = p + half
        acc = 0
        for m, h in enumerate(coefficients, start=1):
            acc += h * (window[centre + m] - window[centre - m])
        result.append(sat((acc + 128) >> 8, 12))
    return result


def lane_word(own, west, east, est, correct, taps):
    """Correct one lane word.

    own holds positions 0..7, west positions -NB..-1 and east positions
    8..8+NB-1, all as signed samples. Returns the eight 10-bit outputs.
    """
    half = neighbors(taps)
    if len(own) != POSITIONS or len(west) != half or len(east) != half:
        raise ValueError("lane word needs 8 own and NB samples per side")
    window = list(west) + list(own) + list(east)
    slopes = derivative(window, taps)
    result = []
    for x, d in zip(own, slopes):
        product = d * est if correct else 0
        result.append(sat((x * 8192 - product + 1024) >> 11, 10))
    return result


def stream_sample(frames, index):
    frame, offset = divmod(index, FRAME)
    if frame < 0 or frame >= len(frames):
        return 0
    lane, position = divmod(offset, POSITIONS)
    return frames[frame][lane][position]


def correct_frame(frames, f, est, correct, taps):
    """Correct frame f with one estimate, taking neighbors from the stream."""
    half = neighbors(taps)
    corrected = []
    for lane in range(LANES):
        base = f * FRAME + lane * POSITIONS
        west = [stream_sample(frames, base - half + j) for j in range(half)]
        east = [stream_sample(frames, base + POSITIONS + j) for j in range(half)]
        corrected.append(lane_word(frames[f][lane], west, east, est, correct, taps))
    return corrected


# Whole canceller

def matched_estimates(est, lp_shift, trim, first, count):
    """Estimates that frames first .. first+count-1 meet at the multipliers."""
    shift = group_delay(lp_shift) + trim
    return [est[f + shift] if 0 <= f + shift < len(est) else 0
            for f in range(first, first + count)]


def run(frames, lock, settle, lp_shift, kp, ki, trim, correct, taps=9,
        first=0, count=None, sums=None):
    """Model the canceller from lock frame lock on.

    frames[f][lane][position] are signed 8-bit samples. Returns the
    estimate sequence and the corrected frames first .. first+count-1,
    each a list of eight lane words. Tone sums computed once can be
    passed in to save time over several lock frames.
    """
    if sums is None:
        sums = [tone_sum(frame) for frame in frames]
    est = estimator_trace(sums, lock, settle, lp_shift, kp, ki)["est"]
    if count is None:
        count = len(frames) - first
    matched = matched_estimates(est, lp_shift, trim, first, count)
    corrected = [correct_frame(frames, f, value, correct, taps)
                 for f, value in zip(range(first, first + count), matched)]
    return est, corrected


# Constant checks

def _table_checks():
    for p in range(POSITIONS):
        theta = 2 * math.pi * K_TONE * p / FRAME
        assert MIXER_I[p] == math.floor(256 * math.cos(theta) + 0.5)
        assert MIXER_Q[p] == math.floor(-256 * math.sin(theta) + 0.5)
    for i, angle in enumerate(CORDIC_ANGLES):
        assert angle == math.floor(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi) + 0.5)
    for taps, table in DERIVATIVE_TAPS.items():
        half = neighbors(taps)
        for m, h in enumerate(table, start=1):
            exact = (-1) ** (m + 1) * math.factorial(half) ** 2 / (
                m * math.factorial(half - m) * math.factorial(half + m))
            assert h == math.floor(exact * 1024 + 0.5)
    assert EST_SCALE == round(FRAME / (2 * math.pi * K_TONE) * 2 ** 16 * 2 * math.pi * 2 ** 11 / 2 ** 18)


_table_checks()
