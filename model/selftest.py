#!/usr/bin/env python3
# Checks of the reference model against numpy, float64 and its own exact path

import argparse
import random
import sys

import numpy as np

if __package__:
    from . import attention, fpmath, gen_cases
else:
    import attention
    import fpmath
    import gen_cases

MIN_NORMAL = 2.0 ** -126


# FP32 operations against numpy float32

def check_numpy(perturb, count=200000):
    rng = np.random.default_rng(1)
    fields = rng.integers(1, 255, (2, count))
    bits = (rng.integers(0, 2, (2, count)) << 31 | fields << 23 | rng.integers(0, 1 << 23, (2, count)))
    bits[1, : count // 2] = (bits[1, : count // 2] & 0x807FFFFF) | np.clip(
        fields[0, : count // 2] + rng.integers(-30, 31, count // 2), 1, 254) << 23
    a_bits, b_bits = bits.astype(np.uint32)
    a = a_bits.view(np.float32)
    b = b_bits.view(np.float32)

    failures = 0
    with np.errstate(over="ignore", under="ignore"):
        for name, exact, reference in (("mul", fpmath.mul, a * b), ("add", fpmath.add, a + b)):
            ours = np.array([exact(int(x), int(y)) for x, y in zip(a_bits, b_bits)], dtype=np.uint32)
            if perturb:
                ours[count // 3] ^= 1
            ours_value = ours.view(np.float32)
            magnitude = np.abs(reference.astype(np.float64))
            normal = np.isfinite(reference) & (magnitude > MIN_NORMAL)
            agree = np.where(normal, ours == (reference + np.float32(0)).view(np.uint32), True)
            agree &= np.where(np.isinf(reference), np.abs(ours_value) == np.float32(fpmath.FP32_MAX_VALUE), True)
            agree &= np.where(magnitude < MIN_NORMAL, ours == 0, True)
            agree &= np.where(magnitude == MIN_NORMAL, (ours == 0) | (ours_value == reference), True)
            bad = int((~agree).sum())
            print(f"numpy {name}: {count} operand pairs, {bad} disagree")
            failures += bad
    return failures == 0


# vector operations against the integer reference

def check_vector(perturb, count=100000):
    rng = random.Random(2)
    failures = 0

    def compare(name, exact, vector):
        nonlocal failures
        exact = np.asarray(exact, dtype=np.int64)
        vector = np.asarray(vector, dtype=np.int64)
        if perturb and name == "add":
            vector[7] ^= 1
        bad = int((exact != vector).sum())
        print(f"vector {name}: {len(exact)} cases, {bad} differ")
        failures += bad

    for name, source, exact_op, vector_op in (
            ("mul", fpmath._pairs_mul(rng), fpmath.mul, fpmath.mul_v),
            ("add", fpmath._pairs_add(rng), fpmath.add, fpmath.add_v),
            ("sub", fpmath._pairs_add(rng), fpmath.sub, fpmath.sub_v)):
        pairs = [pair for pair, _ in zip(source, range(count))]
        a = fpmath.decode_array([x for x, _ in pairs])
        b = fpmath.decode_array([y for _, y in pairs])
        compare(name, [exact_op(x, y) for x, y in pairs], fpmath.float_to_bits(vector_op(a, b)))

    for name, source, exact_op, vector_op, to_bits in (
            ("recip", fpmath._values_recip(rng), fpmath.recip, fpmath.recip_v, True),
            ("log2", fpmath._values_log2(rng), fpmath.log2, fpmath.log2_v, True),
            ("exp2", fpmath._values_exp2(rng), fpmath.exp2, fpmath.exp2_v, False)):
        values = [x for x, _ in zip(source, range(count))]
        result = vector_op(fpmath.decode_array(values))
        compare(name, [exact_op(x) for x in values], fpmath.float_to_bits(result) if to_bits else result)

    integers = [n for n, _ in zip(fpmath._values_fx(rng, 47), range(count))]
    for frac in (18, 24, 33):
        compare(f"fx {frac}", [fpmath.fx(n, frac) for n in integers],
                fpmath.float_to_bits(fpmath.fx_v(np.array(integers), frac)))
    return failures == 0


# whole segments

def random_segment(seed, length, starts=(), poison=False):
    rng = np.random.default_rng(seed)
    return gen_cases.make_segment(rng, gen_cases.SegmentSpec(length, list(starts)), poison)


def check_exact_path(perturb):
    failures = 0
    for seed, length, starts in ((10, 40, (21,)), (11, 140, (16,)), (12, 37, ())):
        seg = random_segment(seed, length, starts, poison=seed == 12)
        fast = attention.attention(seg)
        exact = attention.attention(seg, ops=attention.ExactOps)
        if perturb:
            lse, data = exact[length - 1]
            exact[length - 1] = (lse, [data[0] ^ 1] + data[1:])
        bad = sum(fast[row] != exact[row] for row in fast)
        print(f"exact path L={length}: {bad} rows differ")
        failures += bad
    return failures == 0


def scalar_half(seg, q, kbs):
    bitmap = seg.starts | 1
    start = max(t for t in range(q + 1) if bitmap >> t & 1)
    qb = q // 16
    m = None
    l = 0
    o = [0] * 64
    for kb in kbs:
        sqk = fpmath.mul(seg.q_scales[qb], seg.k_scales[kb])
        scores = {}
        for k in range(16 * kb, 16 * kb + 16):
            if start <= k <= q and k < seg.length:
                dot = sum(fpmath.e4m3(seg.q[q][d]) * fpmath.e4m3(seg.k[k][d]) for d in range(64))
                scores[k] = fpmath.mul(fpmath.fx(dot, 18), sqk)

        m_new = m
        for score in scores.values():
            if m_new is None or fpmath.to_fraction(score) > fpmath.to_fraction(m_new):
                m_new = score
        c = fpmath.E_ONE if m is None else fpmath.exp2(fpmath.sub(m, m_new))
        p = {k: fpmath.exp2(fpmath.sub(score, m_new)) for k, score in scores.items()}
        l = fpmath.add(fpmath.mul(l, fpmath.fx(c, 24)), fpmath.fx(sum(p.values()), 24))
        for d in range(64):
            acc = sum(weight * fpmath.e4m3(seg.v[k][d]) for k, weight in p.items())
            o[d] = fpmath.add(fpmath.mul(o[d], fpmath.fx(c, 24)), fpmath.mul(fpmath.fx(acc, 33), seg.v_scales[kb]))
        m = m_new
    return m, l, o


def scalar_row(seg, q):
    """One row straight from the arithmetic rules, with its own split decision."""
    n = -(-seg.length // 16)
    qb = q // 16
    bitmap = seg.starts | 1
    first = max(t for t in range(16 * qb + 1) if bitmap >> t & 1) // 16
    tiles = list(range(first, qb + 1))
    if n == 9 and qb == 4 and len(tiles) > 1:
        cut = (len(tiles) + 1) // 2
        halves = [scalar_half(seg, q, tiles[:cut]), scalar_half(seg, q, tiles[cut:])]
        top = max((h[0] for h in halves if h[0] is not None), key=fpmath.to_fraction)
        weights = [fpmath.fx(fpmath.exp2(fpmath.sub(h[0], top)), 24) if h[1] else 0 for h in halves]
        l = fpmath.add(fpmath.mul(halves[0][1], weights[0]), fpmath.mul(halves[1][1], weights[1]))
        inverse = fpmath.recip(l)
        out = [fpmath.mul(fpmath.add(fpmath.mul(halves[0][2][d], weights[0]),
                                     fpmath.mul(halves[1][2][d], weights[1])), inverse) for d in range(64)]
        return fpmath.add(top, fpmath.log2(l)), out
    m, l, o = scalar_half(seg, q, tiles)
    inverse = fpmath.recip(l)
    return fpmath.add(m, fpmath.log2(l)), [fpmath.mul(x, inverse) for x in o]


def check_scalar(perturb):
    failures = 0
    cases = ((40, 140, (16,), range(64, 80)), (41, 140, (), (64, 70, 79, 139, 0)),
             (42, 48, (24,), (23, 24, 25, 47)), (43, 17, (), (0, 16)), (44, 140, (72,), (71, 72, 79)))
    for seed, length, starts, rows in cases:
        seg = random_segment(seed, length, starts, poison=seed in (42, 43))
        result = attention.attention(seg)
        bad = 0
        for row in rows:
            lse, data = scalar_row(seg, row)
            if perturb and row == rows[0]:
                lse ^= 1
            bad += (lse, data) != result[row]
        print(f"scalar rows L={length}: {len(rows)} rows, {bad} differ")
        failures += bad
    return failures == 0


def float64_attention(seg):
    prep = attention.Prepared(seg)
    rows = np.arange(seg.length)
    keys = np.arange(seg.length)
    live = (prep.starts[rows][:, None] <= keys[None, :]) & (keys[None, :] <= rows[:, None])
    dot = (prep.q[rows] @ prep.k[keys].T).astype(np.float64) * 2.0 ** -18
    scale = np.outer(prep.sq[rows // 16], np.ones(len(keys))) * prep.sk[keys // 16][None, :]
    s = np.where(live, dot * scale, -np.inf)
    top = s.max(axis=1)
    p = np.exp2(s - top[:, None])
    values = prep.v[keys].astype(np.float64) * 2.0 ** -9 * prep.sv[keys // 16][:, None]
    total = p.sum(axis=1)
    return (p @ values) / total[:, None], top + np.log2(total)


def check_float64(perturb, tolerance=1e-3):
    worst = 0.0
    cases = ((20, 256, ()), (21, 140, ()), (22, 140, (16,)), (23, 256, (18, 24, 96, 120)), (24, 17, ()))
    for seed, length, starts in cases:
        seg = random_segment(seed, length, starts, poison=seed == 23)
        result = attention.attention(seg)
        reference_out, reference_lse = float64_attention(seg)
        if perturb:
            reference_out[length // 2, 5] += 0.01 * np.abs(reference_out[length // 2]).max()
        for row in range(length):
            lse_bits, data = result[row]
            out = fpmath.bits_to_float(np.array(data, dtype=np.uint32))
            lse = fpmath.bits_to_float(np.array([lse_bits], dtype=np.uint32))[0]
            span = max(np.abs(reference_out[row]).max(), 1e-30)
            worst = max(worst, np.abs(out - reference_out[row]).max() / span,
                        abs(lse - reference_lse[row]) / max(1.0, abs(reference_lse[row])))
    print(f"float64 reference: largest relative error {worst:.2e} (limit {tolerance:.0e})")
    return worst < tolerance


def check_merge_order(perturb):
    seg = random_segment(30, 140)
    prep = attention.Prepared(seg)
    ops = attention.FastOps
    low = attention.run_tiles(prep, 4, [0, 1, 2], ops)
    high = attention.run_tiles(prep, 4, [3, 4], ops)
    if perturb:
        m, l, o = high
        high_late = (m, l, o * (1 + 2.0 ** -20))
    else:
        high_late = high
    first = attention.merge(low, high, ops)
    second = attention.merge(high_late, low, ops)
    bad = sum(int((fpmath.float_to_bits(x) != fpmath.float_to_bits(y)).sum()) for x, y in zip(first, second))
    print(f"merge operand order: {bad} words differ")
    return bad == 0


CHECKS = {
    "numpy": check_numpy,
    "vector": check_vector,
    "exact": check_exact_path,
    "scalar": check_scalar,
    "float64": check_float64,
    "merge": check_merge_order,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="reference model self-checks")
    parser.add_argument("checks", nargs="*", help=f"checks to run, all by default: {' '.join(CHECKS)}")
    parser.add_argument("--perturb", action="store_true",
                        help="spoil one input of each check and expect every check to fail")
    args = parser.parse_args(argv)

    names = args.checks or list(CHECKS)
    unknown = set(names) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks: {', '.join(sorted(unknown))}")
    results = {name: CHECKS[name](args.perturb) for name in names}
    if args.perturb:
        passed = [name for name, good in results.items() if good]
        if passed:
            print(f"perturbed checks that still passed: {', '.join(passed)}", file=sys.stderr)
            return 1
        print("every perturbed check failed, as expected")
        return 0

    failed = [name for name, good in results.items() if not good]
    if failed:
        print(f"FAIL {', '.join(failed)}", file=sys.stderr)
        return 1
    print("all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
