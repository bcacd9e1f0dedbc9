"""Reference model checks"""

import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import pjc_model as model  # noqa: E402
import gen_cases  # noqa: E402

TURN = 2 ** 18


def phase_difference(a, b):
    return (a - b + TURN / 2) % TURN - TURN / 2


def exact_derivative_taps(half):
    return [(-1) ** (m + 1) * math.factorial(half) ** 2
            / (m * math.factorial(half - m) * math.factorial(half + m))
            for m in range(1, half + 1)]


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def field(word, low, bits):
    return model.wrap(word >> low, bits)


# Mixer and rotation

def test_mixer_rotation_recovers_tone():
    rng = np.random.RandomState(11)
    n = np.arange(model.FRAME)
    amplitude = 100
    worst_dft = 0.0
    worst_tone = 0.0
    worst_plain = 0.0
    for _ in range(200):
        delay = rng.uniform(0, 1)
        start = rng.uniform(-math.pi, math.pi)
        tone_phase = 2 * math.pi * model.K_TONE / model.FRAME * (n + delay) + start
        samples = np.floor(amplitude * np.cos(tone_phase) + 0.5).astype(int)
        frame = samples.reshape(model.LANES, model.POSITIONS).tolist()

        # Add the partial sums with and without the lane rotation
        partials = [model.mixer(word) for word in frame]
        plain = math.hypot(sum(p[0] for p in partials), sum(p[1] for p in partials))
        sum_i, sum_q = model.tone_sum(frame)
        rotated = math.hypot(sum_i, sum_q)
        worst_plain = max(worst_plain, plain / rotated)
        assert abs(rotated / (8192 * amplitude) - 1) < 0.01

        # Compare the phase with a floating-point DFT of the same samples
        bin_value = np.sum(samples * np.exp(-2j * math.pi * model.K_TONE / model.FRAME * n))
        reference = math.atan2(bin_value.imag, bin_value.real) / (2 * math.pi) * TURN
        phi = model.cordic(sum_i, sum_q)
        worst_dft = max(worst_dft, abs(phase_difference(phi, reference)))

        # Compare with the tone itself, which also carries the sample rounding
        truth = (start + 2 * math.pi * model.K_TONE / model.FRAME * delay) / (2 * math.pi) * TURN
        worst_tone = max(worst_tone, abs(phase_difference(phi, truth)))

    print(f"\n  plain/rotated magnitude {worst_plain:.2e}, phase error against DFT "
          f"{worst_dft:.1f} LSB, against tone {worst_tone:.1f} LSB")
    assert worst_plain < 1e-3
    assert worst_dft <= 6
    assert worst_tone <= 256


# Derivative filter

@pytest.mark.parametrize("taps", sorted(model.DERIVATIVE_TAPS))
def test_derivative_matches_sinusoid(taps):
    half = model.neighbors(taps)
    exact = exact_derivative_taps(half)
    rounded = [h / 1024 for h in model.DERIVATIVE_TAPS[taps]]
    rng = np.random.RandomState(taps)
    amplitude = 100
    n = np.arange(-half, model.FRAME + half)
    centre = np.arange(model.FRAME)

    # Bound the error by input rounding, coefficient rounding and output rounding
    input_error = 0.5 * 2 * sum(abs(h) for h in rounded)
    coefficient_error = 128 * 2 * sum(abs(a - b) for a, b in zip(exact, rounded))
    worst = 0.0
    for cycles in (0.02, 0.05, 0.08, 0.11, 0.14):
        omega = 2 * math.pi * cycles
        start = rng.uniform(0, 2 * math.pi)
        samples = np.floor(amplitude * np.cos(omega * n + start) + 0.5).astype(int).tolist()
        slopes = []
        for lane in range(model.LANES):
            window = samples[8 * lane:8 * lane + 8 + 2 * half]
            slopes += model.derivative(window, taps)
        measured = np.array(slopes) / 4

        response = 2 * sum(h * math.sin(m * omega) for m, h in enumerate(exact, start=1))
        truncation = amplitude * abs(response - omega)
        analytic = -amplitude * omega * np.sin(omega * centre + start)
        error = np.abs(measured - analytic).max()
        worst = max(worst, error)
        assert error <= input_error + coefficient_error + truncation + 0.125, cycles
    print(f"\n  TAPS {taps}: worst derivative error {worst:.2f} codes per sample")


# CORDIC

def test_cordic_against_atan2():
    rng = np.random.RandomState(3)
    vectors = [(1 << 20, 0), (-(1 << 20), 0), (0, 1 << 20), (0, -(1 << 20)),
               (-(1 << 20), 1), (-(1 << 20), -1), ((1 << 23) - 1, -(1 << 23))]
    for _ in range(5000):
        angle = rng.uniform(-math.pi, math.pi)
        magnitude = rng.uniform(2 ** 14, 2 ** 23)
        vectors.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    worst = 0.0
    for x, y in vectors:
        reference = math.atan2(y, x) / (2 * math.pi) * TURN
        worst = max(worst, abs(phase_difference(model.cordic(x, y), reference)))
    print(f"\n  worst CORDIC error {worst:.2f} LSB over {len(vectors)} vectors")
    assert worst <= 6


# Tracking loop

@pytest.mark.parametrize("rate", [-3000, -50, 50, 500, 3000, 20000])
def test_tracking_loop_pulls_in_offset(rate):
    frames = 1500
    radius = 800000
    angles = [(2 * math.pi * (1234 + rate * n)) / TURN for n in range(frames)]
    sums = [(round(radius * math.cos(a)), round(radius * math.sin(a))) for a in angles]
    kp, ki = model.decode_loop(0x0A04)
    trace = model.estimator_trace(sums, 0, 0, 0, kp, ki)

    # Find where the residual settles to within 8 LSB of its final value
    errors = trace["e"]
    final = sum(errors[-200:]) / 200
    settled = next(n for n in range(frames) if all(abs(e - final) <= 8 for e in errors[n:]))
    frequency = trace["f"][-1]
    print(f"\n  offset {rate} LSB/frame: settled after {settled} frames, residual {final:.0f} LSB, "
          f"frequency {frequency}, peak error {max(abs(e) for e in errors)}")
    assert settled < 600

    # Allow the dead zone of the floor shifts: the integrator stops while
    # 0 <= e < 2**KI, and the proportional term leaves rate - f = e >> KP.
    assert abs(final) < 2 ** ki
    assert abs(frequency - rate) <= 2 ** (ki - kp)


def test_estimate_held_until_settled():
    settings = gen_cases.TOP_CASES["workload"]
    stimulus = gen_cases.make_stimulus(settings, frames=700)
    est = model.estimator_sequence(stimulus.frames, 256, 64, 2, 4, 10)
    assert all(value == 0 for value in est[:256 + 64])
    assert any(value != 0 for value in est[256 + 64:])


# Correction on the workload

def test_correction_reduces_error():
    settings = gen_cases.TOP_CASES["workload"]
    stimulus = gen_cases.make_stimulus(settings)
    lock = gen_cases.LOCK_FRAMES[0]
    first = lock + settings["settle"]
    count = settings["expected"]
    kp, ki = model.decode_loop(settings["loop"])
    est, corrected = model.run(stimulus.frames, lock, settings["settle"], settings["lp"],
                               kp, ki, settings["trim"], True, first=first, count=count)

    ideal = stimulus.ideal.reshape(-1, model.FRAME)[first:first + count].ravel()
    raw = np.array(stimulus.frames[first:first + count]).ravel()
    output = np.array(corrected).ravel() / 4
    before = math.sqrt(np.mean((raw - ideal) ** 2))
    after = math.sqrt(np.mean((output - ideal) ** 2))

    jitter = gen_cases.frame_jitter(stimulus)[first:first + count]
    matched = np.array(model.matched_estimates(est, settings["lp"], settings["trim"], first, count)) / 2048
    residual = np.std(jitter - matched)
    print(f"\n  workload RMS error against the unjittered signal: {before:.3f} codes raw, "
          f"{after:.3f} corrected ({100 * (1 - after / before):.1f}% lower)")
    print(f"  jitter {np.std(jitter):.4f} samples rms, after correction {residual:.4f}")
    assert after < 0.9 * before


# Jitter removed at 20 MHz

@pytest.mark.parametrize("lp_shift, expected", [(2, 45.0), (3, 25.0)])
@pytest.mark.parametrize("amplitude", [0.06, 0.1])
def test_jitter_removed_at_20_mhz(lp_shift, expected, amplitude):
    settings = dict(gen_cases.WORKLOAD, lp=lp_shift, offset=0.0, jitter=((amplitude, 20e6),))
    lock = 256
    span = 2000
    stimulus = gen_cases.make_stimulus(settings, frames=lock + span + 200)
    kp, ki = model.decode_loop(settings["loop"])
    est = model.estimator_sequence(stimulus.frames, lock, settings["settle"], lp_shift, kp, ki)
    jitter = gen_cases.frame_jitter(stimulus)

    # Skip the loop's pull-in after the settle time
    first = lock + settings["settle"] + 200
    count = span - settings["settle"] - 200
    reference = jitter[first:first + count]
    matched = np.array(model.matched_estimates(est, lp_shift, 0, first, count)) / 2048
    removed = 100 * (1 - math.sqrt(np.mean((reference - matched) ** 2)) / math.sqrt(np.mean(reference ** 2)))
    print(f"\n  LP_SHIFT {lp_shift}, 20 MHz jitter of {amplitude} samples: {removed:.1f}% of the RMS removed")
    assert abs(removed - expected) <= 3.0


# Delay matching

@pytest.mark.parametrize("lp_shift", range(6))
def test_delay_matching_has_zero_lag(lp_shift):
    # Turn the tracking loop off and keep the jitter well inside the lowpass
    # band, because both shift the phase of the estimate at higher frequencies
    # and this check is about the group delay alone.
    settings = dict(gen_cases.WORKLOAD, lp=lp_shift, loop=0, offset=0.0,
                    jitter=((0.04, 0.25e6), (0.03, 0.5e6), (0.02, 0.75e6)))
    lock = 256
    span = 4000
    stimulus = gen_cases.make_stimulus(settings, frames=lock + span + 200)
    est = model.estimator_sequence(stimulus.frames, lock, 0, lp_shift, 0, 0)
    jitter = gen_cases.frame_jitter(stimulus)

    first = lock + 100
    count = span - 100
    reference = jitter[first:first + count] - jitter[first:first + count].mean()
    lags = np.arange(-30, 31)
    score = []
    for lag in lags:
        matched = np.array(model.matched_estimates(est, lp_shift, lag, first, count), float)
        matched = matched - matched.mean()
        score.append(np.dot(reference, matched) / math.sqrt(np.dot(reference, reference) * np.dot(matched, matched)))
    peak = int(np.argmax(score))
    left, centre, right = score[peak - 1], score[peak], score[peak + 1]
    fraction = 0.5 * (left - right) / (left - 2 * centre + right)
    print(f"\n  LP_SHIFT {lp_shift}: peak at lag {lags[peak]} ({lags[peak] + fraction:+.2f}), "
          f"correlation {centre:.4f}")
    assert lags[peak] == 0
    assert centre > 0.95


# Case files

@pytest.mark.parametrize("name", list(gen_cases.TOP_CASES))
def test_top_case_layout(name):
    settings = gen_cases.TOP_CASES[name]
    folder = ROOT / "tests" / "cases" / name
    print(f"\n  reading {name}")
    params = read_hex(folder / "params.hex")
    frames = read_hex(folder / "stim.hex")
    expect = read_hex(folder / "expect.hex")
    nf, ne, nc, settle, lp, loop, trim, ctrl = params[:8]
    locks = params[8:]
    assert (ne, settle, lp, loop, ctrl) == (settings["expected"], settings["settle"],
                                           settings["lp"], settings["loop"], settings["ctrl"])
    assert model.wrap(trim, 5) == settings["trim"]
    assert locks == [256, 512, 768, 1024] and nc == len(locks)
    assert len(frames) == nf >= locks[-1] + settle + ne + 64
    assert len(expect) == nc * ne

    # Check line widths and markers
    lines = (folder / "stim.hex").read_text().splitlines()[1:]
    assert {len(line) for line in lines} == {130}
    lines = (folder / "expect.hex").read_text().splitlines()[1:]
    assert {len(line) for line in lines} == {160}
    for f, stim in enumerate(frames):
        marks = [(stim >> (65 * lane + 64)) & 1 for lane in range(model.LANES)]
        assert marks == [int(f % 256 == 0)] * model.LANES

    # Without correction every output is 4*x of its frame
    if ctrl & 2:
        return
    for block, lock in enumerate(locks):
        for i in range(ne):
            stim = frames[lock + settle + i]
            line = expect[block * ne + i]
            for lane in range(model.LANES):
                for p in range(model.POSITIONS):
                    x = field(stim, 65 * lane + 8 * p, 8)
                    assert field(line, 80 * lane + 10 * p, 10) == 4 * x


@pytest.mark.parametrize("name", list(gen_cases.LANE_CASES))
def test_lane_case_decodes(name):
    taps = gen_cases.LANE_CASES[name]["taps"]
    half = model.neighbors(taps)
    folder = ROOT / "tests" / "cases" / name
    stim = read_hex(folder / "stim.hex")
    expect = read_hex(folder / "expect.hex")
    assert len(stim) == len(expect) == gen_cases.LANE_LINES
    assert {len(line) for line in (folder / "stim.hex").read_text().splitlines()[1:]} == {45}
    assert {len(line) for line in (folder / "expect.hex").read_text().splitlines()[1:]} == {20}
    saturated = 0
    extremes = set()
    for line, word in zip(stim, expect):
        own = [field(line, 8 * p, 8) for p in range(8)]
        east = [field(line, 64 + 8 * j, 8) for j in range(half)]
        west = [field(line, 112 + 8 * j, 8) for j in range(half)]
        correct = (line >> 160) & 0xF
        est = field(line, 164, 16)
        assert line >> (64 + 8 * half) & ((1 << (48 - 8 * half)) - 1) == 0
        assert line >> (112 + 8 * half) & ((1 << (48 - 8 * half)) - 1) == 0
        assert correct in (0, 1) and -2048 <= est <= 2047
        result = [field(word, 10 * p, 10) for p in range(8)]
        assert result == model.lane_word(own, west, east, est, correct, taps)
        saturated += sum(1 for value in result if value in (-512, 511))
        if est in (-2048, 2047):
            extremes.add(est)
    assert saturated > 0 and extremes == {-2048, 2047}


def test_cases_regenerate_exactly(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    names = list(gen_cases.TOP_CASES) + list(gen_cases.LANE_CASES)
    for name in names:
        committed = ROOT / "tests" / "cases" / name
        fresh = tmp_path / name
        committed_files = sorted(p.name for p in committed.iterdir())
        assert committed_files == sorted(p.name for p in fresh.iterdir()), name
        for file_name in committed_files:
            assert (committed / file_name).read_bytes() == (fresh / file_name).read_bytes(), \
                f"{name}/{file_name} differs from the generator"
