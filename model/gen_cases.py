#!/usr/bin/env python3
# Writes the testbench case folders under tests/cases

import argparse
import math
import pathlib
import shutil
import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

if __package__:
    from . import attention, fpmath
else:
    import attention
    import fpmath

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SIZE_LIMIT = 8 << 20
NAN_CODES = np.array([0x7F, 0xFF], dtype=np.uint8)
PADDING_CODES = np.array([0x7F, 0xFF, 0x7E, 0xFE], dtype=np.uint8)

# wrong magic, L = 0, L = 300
BAD_HEADERS = [
    0x0014A77F,
    0x0000A77E,
    0x012CA77E,
]
SPLIT_ORDER = {None: 0, "low": 1, "high": 2, "same": 3}


@dataclass
class SegmentSpec:
    length: int
    starts: list = field(default_factory=list)
    scales: dict = field(default_factory=dict)
    near_tie: bool = False


# Block 1 rows score exactly -sk[kb] against the shared key of blocks 0 and 1,
# so their maximum rises by one unit in the last place at tile 1, from a
# pattern ending in 0x80 to one ending in 0x7F.
NEAR_TIE_SCALES = {("q", 1): 0x3F800000, ("k", 0): 0x40000080, ("k", 1): 0x4000007F}
E4M3_ONE = 0x38
E4M3_MINUS_ONE = 0xB8

# V scale 2^-123, so the single row's outputs sit a few binades above the
# smallest normal and reach the adder with small exponent fields
TINY_V_SCALE = {("v", 0): 0x02000000}

# infinity, NaN, a denormal and minus infinity as block scales
ODD_SCALES = {("q", 0): 0x7F800000, ("k", 1): 0x7FC00000, ("v", 0): 0x00000001, ("v", 2): 0xFF800000}


@dataclass
class Run:
    name: str
    segments: list
    poison: bool = False
    bad_headers: int = 0
    option: str = "none"


RUNS = [
    Run("workload", [SegmentSpec(256)] * 3),
    Run("ragged", [SegmentSpec(1, scales=TINY_V_SCALE)] + [SegmentSpec(length) for length in (10, 16, 17)]
        + [SegmentSpec(40, scales=ODD_SCALES)]),
    Run("ragged_long", [SegmentSpec(200, near_tie=True), SegmentSpec(240), SegmentSpec(255)]),
    Run("packed", [
        SegmentSpec(256, [18, 24, 96, 120]),
        SegmentSpec(256, [240]),
        SegmentSpec(48, [24]),
        SegmentSpec(17),
    ], poison=True),
    Run("split", [
        SegmentSpec(140),
        SegmentSpec(140, [128]),
        SegmentSpec(140, [64]),
        SegmentSpec(140, [16]),
        SegmentSpec(140, [70]),
    ], option="split"),
    Run("back_to_back", [SegmentSpec(length) for length in (256, 17, 17, 17)]),
    Run("backpressure", [SegmentSpec(64)] * 2),
    Run("errors_apb", [SegmentSpec(20)] * 2, bad_headers=len(BAD_HEADERS), option="bad_headers"),
    Run("reset_core", [SegmentSpec(32)] * 4),
    Run("reset_apb", [SegmentSpec(32)] * 2),
    Run("reset_both", [SegmentSpec(32)] * 2),
    Run("west_stall", [SegmentSpec(256, [240])], option="stall"),
]


# random data

E4M3_MAGNITUDES = fpmath.E4M3_TABLE[:0x7F]


def to_e4m3(x):
    """Nearest E4M3 byte of each value, saturated at 448."""
    magnitude = np.abs(x) * 512.0
    upper = np.clip(np.searchsorted(E4M3_MAGNITUDES, magnitude), 1, 0x7E)
    lower = upper - 1
    nearer = np.where(magnitude - E4M3_MAGNITUDES[lower] < E4M3_MAGNITUDES[upper] - magnitude, lower, upper)
    return (np.where(x < 0, 0x80, 0) | nearer).astype(np.uint8)


def random_e4m3(rng, shape):
    """Normal values (sigma 0.75) with rare outliers up to 2^4.5, and some zeros and denormals."""
    x = 0.75 * rng.standard_normal(shape)
    kind = rng.random(shape)
    outlier = rng.choice([-1.0, 1.0], shape) * 2.0 ** rng.uniform(3.0, 4.5, shape)
    codes = to_e4m3(np.where(kind < 0.002, outlier, x))
    codes = np.where((kind >= 0.002) & (kind < 0.022), codes & 0x80, codes)
    denormal = codes & 0x80 | rng.integers(1, 8, shape)
    return np.where((kind >= 0.022) & (kind < 0.042), denormal, codes).astype(np.uint8)


def fp32_bits(values):
    return [int(b) for b in np.asarray(values, dtype=np.float32).view(np.uint32)]


def make_segment(rng, spec, poison):
    tokens = attention.BLOCK * (-(-spec.length // attention.BLOCK))
    shape = (tokens, attention.DIM)
    q = random_e4m3(rng, shape)
    k = random_e4m3(rng, shape)
    v = random_e4m3(rng, shape)

    # NaN codes read as zero; beyond L they sit next to the largest finite
    # magnitude, which would win the row maximum if a padding key leaked in
    if poison:
        for tokens_array in (k, v):
            spots = rng.random(shape) < 0.03
            tokens_array[spots] = rng.choice(NAN_CODES, int(spots.sum()))
        for tokens_array in (q, k, v):
            padding = tokens_array[spec.length:]
            padding[...] = rng.choice(PADDING_CODES, padding.shape)

    if spec.near_tie:
        block = attention.BLOCK
        k[:2 * block] = 0
        k[:2 * block, 0] = E4M3_ONE
        q[block:2 * block, 0] = E4M3_MINUS_ONE

    starts = sum(1 << t for t in spec.starts)
    if rng.random() < 0.5 and not poison:
        starts |= 1
    q_scales = math.log2(math.e) / 8 * rng.uniform(0.5, 2.0, 16)
    scales = {
        "q": fp32_bits(q_scales),
        "k": fp32_bits(rng.uniform(0.25, 4.0, 16)),
        "v": fp32_bits(rng.uniform(0.25, 4.0, 16)),
    }
    for (kind, block), bits in (NEAR_TIE_SCALES if spec.near_tie else {}).items():
        scales[kind][block] = bits
    for (kind, block), bits in spec.scales.items():
        scales[kind][block] = bits
    return attention.Segment(
        length=spec.length,
        starts=starts,
        q_scales=scales["q"],
        k_scales=scales["k"],
        v_scales=scales["v"],
        q=q,
        k=k,
        v=v,
    )


# case folders

def option_word(run, segments):
    if run.option == "split":
        word = 0
        for index, seg in enumerate(segments):
            word |= SPLIT_ORDER[attention.split_order(seg)] << (2 * index)
        return word
    if run.option == "bad_headers":
        return run.bad_headers
    if run.option == "stall":
        q_beats = 2 * attention.BLOCK * segments[0].blocks
        kv_beats = 4 * attention.BLOCK * segments[0].blocks
        return attention.HEADER_BEATS + q_beats + kv_beats // 2
    return 0


def write_hex(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_run(run, folder):
    rng = np.random.default_rng(zlib.crc32(run.name.encode()))
    segments = [make_segment(rng, spec, run.poison) for spec in run.segments]
    beats = BAD_HEADERS[:run.bad_headers]
    for seg in segments:
        beats = beats + attention.segment_beats(seg)

    # expected results come from the stream as the tile parses it
    parsed, errors, forwarded = attention.parse_stream(beats)
    assert errors == run.bad_headers and len(parsed) == len(segments)
    rows = []
    for index, seg in enumerate(parsed):
        for row, (lse, data) in sorted(attention.attention(seg).items()):
            rows.append(attention.row_hex(index, row, lse, data))

    counts = [len(beats), len(rows), len(forwarded), len(parsed), option_word(run, parsed), 0, 0, 0]
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "counts.hex", [f"{value:08x}" for value in counts])
    write_hex(folder / "in.hex", [f"{beat:064x}" for beat in beats])
    write_hex(folder / "fwd.hex", [f"{beat:064x}" for beat in forwarded])
    write_hex(folder / "out.hex", rows)
    write_hex(folder / "seg.hex", [f"{seg.length:04x}{seg.length:04x}" for seg in parsed])
    return counts


def folder_size(path):
    return sum(f.stat().st_size for f in path.rglob("*") if f.is_file())


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench case folders")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    args = parser.parse_args(argv)

    selected = [run for run in RUNS if not args.runs or run.name in args.runs]
    unknown = set(args.runs) - {run.name for run in RUNS}
    if unknown:
        parser.error(f"unknown runs: {', '.join(sorted(unknown))}")

    for run in selected:
        folder = args.output / run.name
        if folder.exists():
            shutil.rmtree(folder)
        counts = write_run(run, folder)
        print(f"{run.name:14s} beats {counts[0]:5d} rows {counts[1]:4d} kv {counts[2]:5d} "
              f"segments {counts[3]} option {counts[4]:#x}")

    # other generators also write under tests/cases, so only the run folders count
    total = sum(folder_size(args.output / run.name) for run in RUNS if (args.output / run.name).exists())
    print(f"run folders {total} bytes, tests/cases {folder_size(args.output)} bytes")
    if total > SIZE_LIMIT:
        print(f"run folders exceed {SIZE_LIMIT} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
