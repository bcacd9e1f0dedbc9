#!/usr/bin/env python3
"""Oleron-PJC test case generator"""

import argparse
import collections
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pjc_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


# Take the derivative length from the RTL's package, the one place it is set
def package_taps():
    text = (ROOT / "rtl" / "pjc_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit("rtl/pjc_pkg.sv sets no TAPS")
    return int(found.group(1))


TAPS = package_taps()

FRAME_RATE = 1.125e9
MARK_PERIOD = 256
LOCK_FRAMES = (256, 512, 768, 1024)
MARGIN = 64
LANE_LINES = 2000

Stimulus = collections.namedtuple("Stimulus", "frames marks jitter ideal")

# Stimulus settings of the top-level cases. Frequencies of the jitter are in
# Hz at the frame rate, signal frequencies in fractions of the sample rate,
# and the tone offset in cycles per sample.
WORKLOAD = {
    "seed": 1001,
    "tone": 48.0,
    "delay": 0.0,
    "offset": 2.0e-6,
    "jitter": ((0.06, 20e6), (0.03, 2e6)),
    "signal": ((22.0, 0.047), (18.0, 0.131), (14.0, 0.212), (10.0, 0.281)),
    "noise": 0.4,
    "lp": 2,
    "loop": 0x0A04,
    "trim": 0,
    "ctrl": 0x3,
    "settle": 64,
    "expected": 512,
}

TOP_CASES = {
    "workload": WORKLOAD,
    "tone": dict(WORKLOAD, seed=1002, tone=100.0, delay=0.37, offset=1.5e-5,
                 jitter=(), signal=(), noise=0.0, lp=3, expected=128),
    "lp0": dict(WORKLOAD, seed=1003, lp=0, expected=128),
    "lp5": dict(WORKLOAD, seed=1004, lp=5, expected=128),
    "trim": dict(WORKLOAD, seed=1005, trim=-5, expected=128),
    "nocorrect": dict(WORKLOAD, seed=1006, ctrl=0x1, expected=128),
    # Keep the tone at 4 codes for LP 1 and 4, so the lowpass state stays small
    # and its low bits still reach the estimate.
    "lp1": dict(WORKLOAD, seed=1007, tone=4.0, lp=1, expected=128),
    "lp4": dict(WORKLOAD, seed=1008, tone=4.0, lp=4, expected=128),
}

LANE_CASES = {
    "lane_t5": {"seed": 2005, "taps": 5},
    "lane_t9": {"seed": 2009, "taps": 9},
    "lane_t13": {"seed": 2013, "taps": 13},
}


# Stimulus

def frame_count(settings):
    return max(LOCK_FRAMES) + settings["settle"] + settings["expected"] + MARGIN


def make_stimulus(settings, frames=None):
    """ADC frames with the true jitter and the unjittered signal per sample."""
    rng = np.random.RandomState(settings["seed"])
    nf = frame_count(settings) if frames is None else frames
    n = np.arange(nf * model.FRAME, dtype=np.float64)

    # Add sinusoidal jitter, in sample periods
    jitter = np.zeros_like(n)
    for amplitude, frequency in settings["jitter"]:
        cycles = frequency / FRAME_RATE / model.FRAME
        jitter += amplitude * np.sin(2 * np.pi * cycles * n + rng.uniform(0, 2 * np.pi))
    sample_time = n + settings["delay"] + jitter

    # Build tone and band-limited signal at the sampling instants
    phase0 = rng.uniform(0, 2 * np.pi)
    tone_cycles = model.K_TONE / model.FRAME
    offset = 2 * np.pi * settings["offset"] * n
    taken = settings["tone"] * np.cos(2 * np.pi * tone_cycles * sample_time + offset + phase0)
    ideal = settings["tone"] * np.cos(2 * np.pi * tone_cycles * n + offset + phase0)
    for amplitude, cycles in settings["signal"]:
        start = rng.uniform(0, 2 * np.pi)
        taken += amplitude * np.cos(2 * np.pi * cycles * sample_time + start)
        ideal += amplitude * np.cos(2 * np.pi * cycles * n + start)
    taken += settings["noise"] * rng.standard_normal(n.size)

    # Round half up and clip to 8 bits
    codes = np.clip(np.floor(taken + 0.5), -128, 127).astype(np.int64)
    frames_out = codes.reshape(nf, model.LANES, model.POSITIONS).tolist()
    marks = [1 if f % MARK_PERIOD == 0 else 0 for f in range(nf)]
    return Stimulus(frames_out, marks, jitter, ideal)


def frame_jitter(stimulus):
    """True jitter of each frame, averaged over its 64 samples."""
    return stimulus.jitter.reshape(-1, model.FRAME).mean(axis=1)


# Top-level cases

def register_values(settings):
    lp = settings["lp"]
    trim = model.to_unsigned(settings["trim"], 5)
    return lp, settings["loop"], trim, settings["ctrl"]


def expected_blocks(settings, stimulus):
    lp_register, loop_register, trim_register, ctrl_register = register_values(settings)
    lp_shift = model.decode_lp(lp_register)
    kp, ki = model.decode_loop(loop_register)
    trim = model.decode_trim(trim_register)
    _, correct = model.decode_ctrl(ctrl_register)
    sums = [model.tone_sum(frame) for frame in stimulus.frames]
    blocks = []
    for lock in LOCK_FRAMES:
        _, corrected = model.run(stimulus.frames, lock, settings["settle"], lp_shift,
                                 kp, ki, trim, correct, taps=TAPS, first=lock + settings["settle"],
                                 count=settings["expected"], sums=sums)
        blocks.append(corrected)
    return blocks


def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= model.to_unsigned(value, bits) << (bits * i)
    return word


def stim_line(frame, mark):
    word = 0
    for lane, samples in enumerate(frame):
        word |= ((mark << 64) | pack(samples, 8)) << (65 * lane)
    return f"{word:0130x}"


def expect_line(corrected):
    return f"{pack([pack(lane, 10) for lane in corrected], 80):0160x}"


def write_hex(path, header, lines):
    path.write_text("\n".join([f"// {header}"] + lines) + "\n")


def write_readme(folder, name, rows):
    title = f"Test case {name}"
    table = [".. list-table::", "   :header-rows: 1", "", "   * - Setting", "     - Value"]
    for key, value in rows:
        table += [f"   * - {key}", f"     - {value}"]
    text = [title, "=" * len(title), "",
            "This case is generated by ``model/gen_cases.py`` from the reference model.",
            "Edit the generator, not these files, and regenerate with",
            "``python3 model/gen_cases.py``.", ""] + table
    (folder / "README.rst").write_text("\n".join(text) + "\n")


def write_top_case(name, settings, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"generated by model/gen_cases.py, case {name}, seed {settings['seed']}"
    stimulus = make_stimulus(settings)
    nf = len(stimulus.frames)

    lines = [stim_line(frame, mark) for frame, mark in zip(stimulus.frames, stimulus.marks)]
    write_hex(folder / "stim.hex", header, lines)

    params = [nf, settings["expected"], len(LOCK_FRAMES), settings["settle"],
              *register_values(settings), *LOCK_FRAMES]
    write_hex(folder / "params.hex", header, [f"{value:08x}" for value in params])

    lines = []
    for block in expected_blocks(settings, stimulus):
        lines += [expect_line(corrected) for corrected in block]
    write_hex(folder / "expect.hex", header, lines)

    jitter = ", ".join(f"{a} at {f / 1e6:g} MHz" for a, f in settings["jitter"]) or "none"
    signal = ", ".join(f"{a:g} at {c:g}" for a, c in settings["signal"]) or "none"
    rows = [
        ("frames (NF)", nf),
        ("lock frame candidates", ", ".join(str(m) for m in LOCK_FRAMES)),
        ("expected frames per candidate (NE)", settings["expected"]),
        ("SETTLE", settings["settle"]),
        ("LP", f"0x{settings['lp']:x}"),
        ("LOOP", f"0x{settings['loop']:04x}"),
        ("TRIM", f"0x{model.to_unsigned(settings['trim'], 5):02x} ({settings['trim']})"),
        ("CTRL", f"0x{settings['ctrl']:x}"),
        ("TAPS", TAPS),
        ("seed", settings["seed"]),
        ("tone amplitude (codes)", f"{settings['tone']:g}"),
        ("fixed delay (samples)", f"{settings['delay']:g}"),
        ("tone offset (cycles per sample)", f"{settings['offset']:g}"),
        ("jitter (samples, sinusoidal)", jitter),
        ("signal (codes at fraction of fs)", signal),
        ("noise (codes rms)", f"{settings['noise']:g}"),
    ]
    write_readme(folder, name, rows)
    print(f"  {name}: {nf} frames, {len(LOCK_FRAMES)} x {settings['expected']} expected")


# Lane cases

def lane_samples(rng, count, mode):
    if mode == "uniform":
        return rng.randint(-128, 128, count).tolist()
    if mode == "extreme":
        return rng.choice([-128, 127], count).tolist()
    if mode == "alternating":
        start = rng.randint(2)
        return [127 if (i + start) % 2 else -128 for i in range(count)]
    amplitude = rng.uniform(10, 127)
    cycles = rng.uniform(0.0, 0.5)
    start = rng.uniform(0, 2 * np.pi)
    return [int(np.floor(amplitude * np.cos(2 * np.pi * cycles * i + start) + 0.5))
            for i in range(count)]


def lane_vectors(seed, taps, lines):
    """Random lane words, neighbors, estimates and correct bits."""
    rng = np.random.RandomState(seed)
    half = model.neighbors(taps)
    modes = ["uniform", "smooth", "extreme", "alternating"]
    vectors = []
    for _ in range(lines):
        mode = modes[rng.choice(4, p=[0.5, 0.3, 0.1, 0.1])]
        window = lane_samples(rng, 8 + 2 * half, mode)
        west = window[:half]
        own = window[half:half + 8]
        east = window[half + 8:]
        pick = rng.uniform()
        if pick < 0.1:
            est = -2048
        elif pick < 0.2:
            est = 2047
        elif pick < 0.6:
            est = int(rng.randint(-2048, 2048))
        else:
            est = int(np.clip(np.round(rng.normal(0, 100)), -2048, 2047))
        correct = 1 if rng.uniform() < 0.9 else 0
        vectors.append((own, west, east, est, correct))
    return vectors


def lane_stim_line(own, west, east, est, correct):
    word = pack(own, 8)
    word |= pack(east, 8) << 64
    word |= pack(west, 8) << 112
    word |= correct << 160
    word |= model.to_unsigned(est, 16) << 164
    return f"{word:045x}"


def write_lane_case(name, settings, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    taps = settings["taps"]
    header = f"generated by model/gen_cases.py, case {name}, TAPS {taps}, seed {settings['seed']}"
    vectors = lane_vectors(settings["seed"], taps, LANE_LINES)

    stim = []
    expect = []
    saturated = 0
    for own, west, east, est, correct in vectors:
        result = model.lane_word(own, west, east, est, correct, taps)
        saturated += sum(1 for value in result if value in (-512, 511))
        stim.append(lane_stim_line(own, west, east, est, correct))
        expect.append(f"{pack(result, 10):020x}")
    write_hex(folder / "stim.hex", header, stim)
    write_hex(folder / "expect.hex", header, expect)

    rows = [
        ("TAPS", taps),
        ("lines", LANE_LINES),
        ("seed", settings["seed"]),
        ("samples", "uniform 50%, sinusoid 30%, extremes 10%, alternating -128/127 10%"),
        ("est", "-2048 10%, 2047 10%, uniform 40%, normal with sigma 100 40%"),
        ("correct", "1 in 90% of lines"),
        ("saturated outputs", saturated),
    ]
    write_readme(folder, name, rows)
    print(f"  {name}: {LANE_LINES} lines, {saturated} saturated outputs")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR,
                        help="output folder (default tests/cases)")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    args = parser.parse_args(argv)

    names = args.cases or list(TOP_CASES) + list(LANE_CASES)
    print(f"writing {len(names)} cases to {args.out}")
    for name in names:
        if name in TOP_CASES:
            write_top_case(name, TOP_CASES[name], args.out)
        elif name in LANE_CASES:
            write_lane_case(name, LANE_CASES[name], args.out)
        else:
            parser.error(f"unknown case {name}")
    print("done")


if __name__ == "__main__":
    main()
