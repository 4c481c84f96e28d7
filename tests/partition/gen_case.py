#!/usr/bin/env python3
# Stimulus and expected rows for the partition harness, from the reference model

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import attention, fpmath  # noqa: E402

BLOCK = attention.BLOCK
FINAL, LOW, HIGH = 0, 1, 2

# name: length, document starts, partition, items, res_ready percent, seed
CASES = {
    "full_pairs": (256, [], 0, [("pair", 0), ("pair", 4)], 100, 1),
    "packed_rotated": (200, [5, 37, 90, 91, 150], 1, [("pair", 1)], 100, 2),
    "split_low": (140, [16, 70], 2, [("pair", 2), ("low", 4)], 60, 3),
    "split_high": (140, [16, 70], 3, [("pair", 3), ("high", 4)], 100, 4),
    "short_pair": (17, [], 0, [("pair", 0)], 100, 5),
    "single_token": (1, [], 0, [("whole", 0)], 100, 6),
    "ragged_backpressure": (61, [20], 2, [("pair", 1), ("pair", 0)], 25, 7),
    "poison_whole": (45, [16], 3, [("whole", 1)], 100, 8),
}


def pack(fields):
    value = 0
    for width, field in fields:
        value = value << width | (int(field) & ((1 << width) - 1))
    return value


def tile_command(slot, qsel, qb, kb, first, seg, starts):
    bitmap = seg.starts | 1
    return pack([
        (1, 0), (1, slot), (1, qsel), (4, qb), (4, kb), (1, first), (2, 0), (1, 0),
        (9, seg.length), (8, starts[BLOCK * qb]), (16, bitmap >> (BLOCK * qb)),
        (32, fpmath.mul(seg.q_scales[qb], seg.k_scales[kb])), (32, seg.v_scales[kb]),
    ])


def drain_command(qsel, qb, kind, parity, length):
    return pack([
        (1, 1), (1, 0), (1, qsel), (4, qb), (4, 0), (1, 0), (2, kind), (1, parity),
        (9, length), (8, 0), (16, 0), (32, 0), (32, 0),
    ])


def bits(values):
    return fpmath.float_to_bits(np.asarray(values, dtype=np.float64)).astype(np.int64)


def make_segment(length, starts, rng, poison):
    tokens = BLOCK * (-(-length // BLOCK))
    codes = rng.integers(0, 256, (3, tokens, attention.DIM)).astype(np.uint8)
    # mostly moderate values, so that rows are not dominated by one key
    codes = np.where(rng.random(codes.shape) < 0.7, codes & 0xB7, codes).astype(np.uint8)
    if poison:
        # NaN codes and padding beyond L must not reach a result
        spots = rng.random(codes.shape) < 0.05
        codes[spots] = rng.choice([0x7F, 0xFF], int(spots.sum()))
        codes[:, length:] = 0x7E
    q_scales = [int(b) for b in np.float32(np.log2(np.e) / 8 * rng.uniform(0.5, 2.0, 16)).view(np.uint32)]
    k_scales = [int(b) for b in np.float32(rng.uniform(0.25, 4.0, 16)).view(np.uint32)]
    v_scales = [int(b) for b in np.float32(rng.uniform(0.25, 4.0, 16)).view(np.uint32)]
    return attention.Segment(length, sum(1 << t for t in starts), q_scales, k_scales, v_scales,
                             codes[0], codes[1], codes[2])


def write_case(folder, length, starts_list, partition, items, ready, seed):
    rng = np.random.default_rng(seed)
    seg = make_segment(length, starts_list, rng, poison="poison" in folder.name)
    prep = attention.Prepared(seg)
    starts = attention.doc_starts(seg)
    n = seg.blocks

    def tiles(qb):
        return list(range(attention.kfirst(seg, qb, starts), qb + 1))

    query_writes = []
    commands = []
    expected = []
    for number, (kind, index) in enumerate(items):
        slot = number % 2
        if kind == "pair":
            blocks = [(index, tiles(index), FINAL), (n - 1 - index, tiles(n - 1 - index), FINAL)]
        else:
            run = tiles(index)
            low_count = (len(run) + 1) // 2
            if kind == "whole":
                blocks = [(index, run, FINAL)]
            elif kind == "low":
                blocks = [(index, run[:low_count], LOW)]
            else:
                blocks = [(index, run[low_count:], HIGH)]

        # query words of the item, then its tiles and drains
        for qsel, (qb, _, _) in enumerate(blocks):
            for r in range(BLOCK):
                data = bytes(int(b) for b in seg.q[BLOCK * qb + r])
                for half in range(2):
                    word = int.from_bytes(data[32 * half:32 * half + 32], "little")
                    query_writes.append(slot << 264 | (2 * (BLOCK * qsel + r) + half) << 256 | word)
        wait = len(query_writes)

        for qsel, (qb, kbs, _) in enumerate(blocks):
            for kb in kbs:
                commands.append(wait << 112 | tile_command(slot, qsel, qb, kb, kb == kbs[0], seg, starts))

        for qsel, (qb, kbs, res_kind) in enumerate(blocks):
            commands.append(wait << 112 | drain_command(qsel, qb, res_kind, number & 1, length))
            m, l, o = attention.run_tiles(prep, qb, kbs, attention.FastOps)
            if res_kind == FINAL:
                out, lse = attention.finish(m, l, o, attention.FastOps)
                stats = bits(lse)
                data = bits(out)
            else:
                stats = bits(l) << 32 | bits(m)
                data = bits(o)
            for r in range(BLOCK):
                q = BLOCK * qb + r
                if q >= length:
                    break
                words = "".join(f"{int(w):08x}" for w in reversed(data[r]))
                expected.append(f"{q:02x}{res_kind:02x}{number & 1:02x}{int(stats[r]):016x}{words}")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text("\n".join(f"{w:08x}" for w in [
        partition, len(commands), len(expected), len(query_writes), ready, seed]) + "\n")
    for name, tokens in (("k_banks.hex", seg.k), ("v_banks.hex", seg.v)):
        lines = []
        for bank in range(4):
            for t in range(256):
                row = tokens[t] if t < len(tokens) else np.zeros(attention.DIM, dtype=np.uint8)
                lines.append(bytes(int(b) for b in row[16 * bank:16 * bank + 16])[::-1].hex())
        (folder / name).write_text("\n".join(lines) + "\n")
    (folder / "query.hex").write_text("\n".join(f"{w:068x}" for w in query_writes) + "\n")
    (folder / "commands.hex").write_text("\n".join(f"{c:036x}" for c in commands) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected) + "\n")
    return len(expected)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the partition harness cases")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args(argv)
    for name in args.names or CASES:
        rows = write_case(args.out / name, *CASES[name])
        print(f"{name}: {rows} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
