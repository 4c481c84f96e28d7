#!/usr/bin/env python3
# Bit-exact segment model of the attention tile

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

if __package__:
    from . import fpmath
else:
    import fpmath

HEADER_MAGIC = 0xA77E
HEADER_BEATS = 8
BLOCK = 16
DIM = 64
PARTITIONS = 4
MAX_LENGTH = 256
E_ONE = fpmath.E_ONE


# segments and the input stream

@dataclass
class Segment:
    length: int
    starts: int
    q_scales: list
    k_scales: list
    v_scales: list
    q: np.ndarray
    k: np.ndarray
    v: np.ndarray

    @property
    def blocks(self):
        return -(-self.length // BLOCK)


def token_beats(row):
    data = bytes(int(b) for b in row)
    return [int.from_bytes(data[:32], "little"), int.from_bytes(data[32:], "little")]


def scale_beats(scales):
    beats = []
    for half in range(2):
        word = 0
        for e in range(8):
            word |= (scales[8 * half + e] & 0xFFFFFFFF) << (32 * e)
        beats.append(word)
    return beats


def header_beats(seg):
    beats = [HEADER_MAGIC | (seg.length & 0x1FF) << 16, seg.starts & ((1 << 256) - 1)]
    for scales in (seg.q_scales, seg.k_scales, seg.v_scales):
        beats += scale_beats(scales)
    return beats


def kv_beats(seg):
    beats = []
    for b in range(seg.blocks):
        for tokens in (seg.k, seg.v):
            for t in range(BLOCK * b, BLOCK * b + BLOCK):
                beats += token_beats(tokens[t])
    return beats


def segment_beats(seg):
    beats = header_beats(seg)
    for t in range(BLOCK * seg.blocks):
        beats += token_beats(seg.q[t])
    return beats + kv_beats(seg)


def _tokens(beats):
    rows = []
    for t in range(len(beats) // 2):
        data = beats[2 * t].to_bytes(32, "little") + beats[2 * t + 1].to_bytes(32, "little")
        rows.append(np.frombuffer(data, dtype=np.uint8))
    return np.array(rows, dtype=np.uint8).reshape(-1, DIM)


def _scales(beat_low, beat_high):
    return [(beat >> (32 * e)) & 0xFFFFFFFF for beat in (beat_low, beat_high) for e in range(8)]


def parse_stream(beats):
    """Split an input stream into segments, as the tile takes it.

    Returns the segments, the count of rejected header beats and the K/V
    beats in forwarding order.
    """
    segments = []
    errors = 0
    forwarded = []
    position = 0
    while position < len(beats):
        first = beats[position]
        length = (first >> 16) & 0x1FF
        if first & 0xFFFF != HEADER_MAGIC or length == 0 or length > MAX_LENGTH:
            errors += 1
            position += 1
            continue

        n = -(-length // BLOCK)
        header = beats[position:position + HEADER_BEATS]
        position += HEADER_BEATS
        q = _tokens(beats[position:position + 2 * BLOCK * n])
        position += 2 * BLOCK * n
        kv = beats[position:position + 4 * BLOCK * n]
        position += 4 * BLOCK * n
        if len(kv) != 4 * BLOCK * n:
            raise ValueError("stream ends inside a segment")
        forwarded += kv

        k_parts = []
        v_parts = []
        for b in range(n):
            k_parts.append(_tokens(kv[64 * b:64 * b + 32]))
            v_parts.append(_tokens(kv[64 * b + 32:64 * b + 64]))
        segments.append(Segment(
            length=length,
            starts=header[1],
            q_scales=_scales(header[2], header[3]),
            k_scales=_scales(header[4], header[5]),
            v_scales=_scales(header[6], header[7]),
            q=q,
            k=np.concatenate(k_parts),
            v=np.concatenate(v_parts),
        ))
    return segments, errors, forwarded


# masking

def doc_starts(seg):
    bitmap = seg.starts | 1
    starts = np.zeros(BLOCK * seg.blocks, dtype=np.int64)
    current = 0
    for t in range(len(starts)):
        if bitmap >> t & 1:
            current = t
        starts[t] = current
    return starts


def kfirst(seg, qb, starts=None):
    starts = doc_starts(seg) if starts is None else starts
    return int(starts[BLOCK * qb]) >> 4


# deal and run-time plan

@dataclass
class Deal:
    n: int
    items: list
    loads: list
    split: bool


def deal(n, allow_split=True):
    """Static deal of the query blocks of an n-block segment.

    Items are ("pair", i), ("whole", c), ("low", c) and ("high", c).
    """
    items = [[] for _ in range(PARTITIONS)]
    loads = [0] * PARTITIONS
    for i in range(n // 2):
        partition = i % PARTITIONS
        items[partition].append(("pair", i))
        loads[partition] += n + 1

    split = False
    if n % 2:
        c = (n - 1) // 2
        cost = c + 1
        free = sorted((p for p in range(PARTITIONS) if len(items[p]) < 2), key=lambda p: (loads[p], p))
        whole = list(loads)
        whole[free[0]] += cost
        if allow_split and len(free) >= 2:
            halves = list(loads)
            halves[free[0]] += (cost + 1) // 2
            halves[free[1]] += cost // 2
            split = max(halves) < max(whole)
        if split:
            items[free[0]].append(("low", c))
            items[free[1]].append(("high", c))
            loads = halves
        else:
            items[free[0]].append(("whole", c))
            loads = whole
    return Deal(n, items, loads, split)


@dataclass
class Work:
    kind: str
    blocks: list = field(default_factory=list)

    @property
    def tiles(self):
        return sum(len(kbs) for _, kbs in self.blocks)


def plan(seg, deal_function=deal):
    """Per-partition work in run order: each item with (qb, [kb, ...]) lists."""
    n = seg.blocks
    starts = doc_starts(seg)

    def run_range(qb):
        return list(range(kfirst(seg, qb, starts), qb + 1))

    work = [[] for _ in range(PARTITIONS)]
    for partition, items in enumerate(deal_function(n).items):
        for kind, index in items:
            if kind == "pair":
                blocks = [(index, run_range(index)), (n - 1 - index, run_range(n - 1 - index))]
                work[partition].append(Work("pair", blocks))
                continue

            tiles = run_range(index)
            low_count = (len(tiles) + 1) // 2
            if kind == "whole" or (kind == "low" and len(tiles) == 1):
                work[partition].append(Work("whole", [(index, tiles)]))
            elif kind == "low":
                work[partition].append(Work("low", [(index, tiles[:low_count])]))
            elif len(tiles) > 1:
                work[partition].append(Work("high", [(index, tiles[low_count:])]))
    return work


def split_order(seg):
    """Which half of a split block finishes first, counted in tiles run."""
    finish = {}
    for items in plan(seg):
        done = 0
        for item in items:
            done += item.tiles
            if item.kind in ("low", "high"):
                finish[item.kind] = done
    if not finish:
        return None
    if finish["low"] == finish["high"]:
        return "same"
    return "low" if finish["low"] < finish["high"] else "high"


# arithmetic back ends

class FastOps:
    mul = staticmethod(fpmath.mul_v)
    add = staticmethod(fpmath.add_v)
    sub = staticmethod(fpmath.sub_v)
    recip = staticmethod(fpmath.recip_v)
    fx = staticmethod(fpmath.fx_v)
    exp2 = staticmethod(fpmath.exp2_v)
    log2 = staticmethod(fpmath.log2_v)


class ExactOps:
    """Element by element through the integer reference, for cross-checks."""

    @staticmethod
    def _fp(function, *operands):
        arrays = np.broadcast_arrays(*(np.asarray(x, dtype=np.float64) for x in operands))
        columns = [fpmath.float_to_bits(a).ravel().tolist() for a in arrays]
        results = [function(*values) for values in zip(*columns)]
        return fpmath.bits_to_float(np.array(results, dtype=np.uint32)).reshape(arrays[0].shape)

    @classmethod
    def mul(cls, a, b):
        return cls._fp(fpmath.mul, a, b)

    @classmethod
    def add(cls, a, b):
        return cls._fp(fpmath.add, a, b)

    @classmethod
    def sub(cls, a, b):
        return cls._fp(fpmath.sub, a, b)

    @classmethod
    def recip(cls, a):
        return cls._fp(fpmath.recip, a)

    @classmethod
    def log2(cls, a):
        return cls._fp(fpmath.log2, a)

    @staticmethod
    def fx(n, f):
        n = np.asarray(n, dtype=np.int64)
        results = [fpmath.fx(int(x), f) for x in n.ravel()]
        return fpmath.bits_to_float(np.array(results, dtype=np.uint32)).reshape(n.shape)

    @staticmethod
    def exp2(x):
        x = np.asarray(x, dtype=np.float64)
        results = [fpmath.exp2(b) for b in fpmath.float_to_bits(x).ravel().tolist()]
        return np.array(results, dtype=np.int64).reshape(x.shape)


# per-row arithmetic

class Prepared:
    def __init__(self, seg):
        self.seg = seg
        self.starts = doc_starts(seg)
        self.q = fpmath.E4M3_TABLE[seg.q]
        self.k = fpmath.E4M3_TABLE[seg.k]
        self.v = fpmath.E4M3_TABLE[seg.v]
        self.sq = fpmath.decode_array(seg.q_scales)
        self.sk = fpmath.decode_array(seg.k_scales)
        self.sv = fpmath.decode_array(seg.v_scales)


def run_tiles(prep, qb, kbs, ops):
    """Online softmax of the 16 rows of block qb over key blocks kbs, in order."""
    rows = np.arange(BLOCK * qb, BLOCK * qb + BLOCK)
    q_values = prep.q[rows]
    row_starts = prep.starts[rows]
    m = np.full(BLOCK, -np.inf)
    l = np.zeros(BLOCK)
    o = np.zeros((BLOCK, DIM))

    for kb in kbs:
        keys = np.arange(BLOCK * kb, BLOCK * kb + BLOCK)
        live = (row_starts[:, None] <= keys[None, :]) & (keys[None, :] <= rows[:, None])
        live &= keys[None, :] < prep.seg.length

        # scores
        dot = q_values @ prep.k[keys].T
        sqk = ops.mul(prep.sq[qb], prep.sk[kb])
        s = ops.mul(ops.fx(dot, 18), sqk)

        # running maximum and rescale
        m_new = np.maximum(m, np.where(live, s, -np.inf).max(axis=1))
        started = m > -np.inf
        old = np.where(started, m, 0.0)
        new = np.where(m_new > -np.inf, m_new, 0.0)
        c = np.where(started, ops.exp2(ops.sub(old, new)), E_ONE)

        # probabilities, selected to zero where masked
        p = np.where(live, ops.exp2(ops.sub(s, new[:, None])), 0).astype(np.int64)
        scale = ops.fx(c, 24)
        l = ops.add(ops.mul(l, scale), ops.fx(p.sum(axis=1), 24))

        # values
        acc = p @ prep.v[keys]
        o = ops.add(ops.mul(o, scale[:, None]), ops.mul(ops.fx(acc, 33), prep.sv[kb]))
        m = m_new
    return m, l, o


def finish(m, l, o, ops):
    inverse = ops.recip(l)
    return ops.mul(o, inverse[:, None]), ops.add(m, ops.log2(l))


def merge(low, high, ops):
    """Join split halves, low key range always the first operand."""
    m1, l1, o1 = low
    m2, l2, o2 = high
    top = np.maximum(m1, m2)

    def weight(m, l):
        started = l > 0
        x = ops.sub(np.where(started, m, 0.0), np.where(started, top, 0.0))
        return np.where(started, ops.fx(ops.exp2(x), 24), 0.0)

    a1 = weight(m1, l1)
    a2 = weight(m2, l2)
    l = ops.add(ops.mul(l1, a1), ops.mul(l2, a2))
    o = ops.add(ops.mul(o1, a1[:, None]), ops.mul(o2, a2[:, None]))
    return ops.mul(o, ops.recip(l)[:, None]), ops.add(top, ops.log2(l))


def _select(state, valid):
    return tuple(x[valid] for x in state)


def attention(seg, ops=FastOps, deal_function=deal, merge_function=merge):
    """Result rows of one segment: {row: (lse bits, 64 data bits)} for q < L."""
    prep = Prepared(seg)
    results = {}
    halves = {}

    def emit(qb, out, lse, valid):
        out_bits = fpmath.float_to_bits(out)
        lse_bits = fpmath.float_to_bits(lse)
        for index, row in enumerate(np.arange(BLOCK * qb, BLOCK * qb + BLOCK)[valid]):
            if row in results:
                raise AssertionError(f"row {row} produced twice")
            results[int(row)] = (int(lse_bits[index]), out_bits[index].tolist())

    for items in plan(seg, deal_function):
        for item in items:
            for qb, kbs in item.blocks:
                valid = np.arange(BLOCK * qb, BLOCK * qb + BLOCK) < seg.length
                state = _select(run_tiles(prep, qb, kbs, ops), valid)
                if item.kind in ("low", "high"):
                    halves[item.kind] = (qb, state, valid)
                else:
                    emit(qb, *finish(*state, ops), valid)

    if halves:
        qb, low, valid = halves["low"]
        emit(qb, *merge_function(low, halves["high"][1], ops), valid)

    if sorted(results) != list(range(seg.length)):
        raise AssertionError("rows missing from the segment result")
    return results


# result rows as written to out.hex

def row_hex(segment_index, row, lse, data):
    text = f"{segment_index & 0xFF:02x}{row & 0xFF:02x}{lse:08x}"
    return text + "".join(f"{word:08x}" for word in reversed(data))


def check_case(folder):
    """Recompute a case folder from its in.hex; returns the files that differ."""
    folder = pathlib.Path(folder)

    def read(name):
        return (folder / name).read_text().split()

    beats = [int(line, 16) for line in read("in.hex")]
    segments, errors, forwarded = parse_stream(beats)
    rows = []
    for index, seg in enumerate(segments):
        for row, (lse, data) in sorted(attention(seg).items()):
            rows.append(row_hex(index, row, lse, data))

    counts = [int(word, 16) for word in read("counts.hex")]
    expected = {
        "out.hex": sorted(rows) == sorted(read("out.hex")),
        "fwd.hex": [f"{beat:064x}" for beat in forwarded] == read("fwd.hex"),
        "seg.hex": [f"{s.length:04x}{s.length:04x}" for s in segments] == read("seg.hex"),
        "counts.hex": counts[:4] == [len(beats), len(rows), len(forwarded), len(segments)],
    }
    return [name for name, good in expected.items() if not good]


def main(argv=None):
    parser = argparse.ArgumentParser(description="attention tile reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("plan", help="print the per-partition tile order")
    show.add_argument("length", type=int)
    show.add_argument("starts", type=int, nargs="*", help="document-start tokens")
    check = commands.add_parser("check", help="recompute a case folder's out.hex from its in.hex")
    check.add_argument("folders", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "plan":
        starts = sum(1 << t for t in args.starts)
        empty = np.zeros((MAX_LENGTH, DIM), dtype=np.uint8)
        seg = Segment(args.length, starts, [0] * 16, [0] * 16, [0] * 16, empty, empty, empty)
        print(f"loads {deal(seg.blocks).loads}")
        for partition, items in enumerate(plan(seg)):
            text = "  ".join(
                f"{item.kind}:" + ",".join(f"q{qb}[k{kbs[0]}..k{kbs[-1]}]" for qb, kbs in item.blocks)
                for item in items)
            print(f"partition {partition} tiles {sum(i.tiles for i in items):3d}  {text}")
        return 0

    failed = 0
    for folder in args.folders:
        bad = check_case(folder)
        print(f"{folder}: {'MISMATCH in ' + ', '.join(bad) if bad else 'match'}")
        failed += bool(bad)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
