#!/usr/bin/env python3
"""Check the reference model's FP32 functions against exact rational arithmetic."""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from fractions import Fraction

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl/tsu_pkg.sv", "model/tsu_model_pkg.sv", "tests/model_fp_tb.sv"]

QNAN = 0x7FC00000
ONE = 0x3F800000
MINUS_ZERO = 0x80000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


# REFERENCE ARITHMETIC

def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction == 0


def is_zero(bits):
    # denormals read as zeros
    return fields(bits)[1] == 0


def value(bits):
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def to_fp32(exact):
    """Round to nearest even with an unbounded exponent, then flush and saturate."""
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    if magnitude == 0:
        return sign << 31
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    rest = scaled - integer
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 1 << 24:
        integer = 1 << 23
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (integer & 0x7FFFFF)


def fma_ref(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a >> 31) ^ (b >> 31)
    addend_sign = c >> 31
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and addend_sign != product_sign:
            return QNAN
        return (product_sign << 31) | 0x7F800000
    if is_inf(c):
        return c
    product = value(a) * value(b)
    total = product + value(c)
    if total == 0:
        if product == 0 and value(c) == 0 and product_sign and addend_sign:
            return MINUS_ZERO
        return 0
    return to_fp32(total)


def seed_ref(d):
    index = (d >> 16) & 0x7F
    table = (262144 + 257 + 2 * index) // (514 + 4 * index) - 256
    exponent = (253 - ((d >> 23) & 0xFF)) & 0xFF
    return (d & 0x80000000) | (exponent << 23) | (table << 15)


def rcp_ref(d):
    s0 = seed_ref(d)
    minus_d = d ^ 0x80000000
    e1 = fma_ref(minus_d, s0, ONE)
    x1 = fma_ref(s0, e1, s0)
    e2 = fma_ref(minus_d, x1, ONE)
    return fma_ref(x1, e2, x1)


def int_ref(v):
    return to_fp32(Fraction(v))


def rescale_ref(v, k):
    exponent = (v >> 23) & 0xFF
    if exponent in (0, 255):
        return v
    if exponent + k > 254:
        return (v & 0x80000000) | 0x7F800000
    return (v & 0x807FFFFF) | ((exponent + k) << 23)


def ulp(bits):
    exponent = (bits >> 23) & 0xFF
    return Fraction(2) ** (max(exponent, 1) - 150)


# VECTORS

def fp(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def edge_fma_vectors():
    pos_inf = 0x7F800000
    neg_inf = 0xFF800000
    zeros = [0x00000000, 0x80000000]
    denormals = [0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000]
    nans = [0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF]
    ordinary = [ONE, 0xBF800000, 0x40490FDB, 0xC2F6E979, MAX_NORMAL, 0xFF7FFFFF, MIN_NORMAL, 0x80800000]
    vectors = []

    # zeros, infinities, NaNs and denormals against each other
    specials = zeros + denormals[:2] + [pos_inf, neg_inf] + nans[:2] + ordinary[:3]
    for a in specials:
        for b in specials:
            for c in zeros + [pos_inf, neg_inf, ONE, 0x80000001, nans[1]]:
                vectors.append((a, b, c))

    # exact cancellation gives +0
    for a, b in [(ONE, ONE), (0x40490FDB, 0x3EA2F983), (0xC0000000, 0x40400000)]:
        p = fma_ref(a, b, MINUS_ZERO)
        vectors.append((a, b, p ^ 0x80000000))
        vectors.append((a ^ 0x80000000, b, p))

    # around 2^-126
    half_min = fp(0, 0x3F, 0)      # 2^-64
    vectors += [
        (fp(0, 0x40, 0), fp(0, 0x40, 0), 0),                  # 2^-126 exactly
        (fp(0, 0x40, 0), fp(0, 0x3F, 0x7FFFFF), 0),           # just below, flushed
        (fp(1, 0x40, 0), fp(0, 0x3F, 0x7FFFFF), 0),           # negative, flushed to -0
        (fp(0, 0x40, 1), fp(0, 0x40, 0), 0),                  # just above
        (half_min, half_min, MIN_NORMAL),
        (fp(0, 0x01, 0), fp(1, 0x67, 0), MIN_NORMAL),         # 2^-126 - 2^-150
        (fp(0, 0x01, 0), fp(1, 0x66, 0), MIN_NORMAL),         # 2^-126 - 2^-151, tie rounds up
        (fp(0, 0x01, 0), fp(1, 0x66, 1), MIN_NORMAL),         # just past the tie
        (fp(0, 0x01, 0), fp(1, 0x65, 0x400000), MIN_NORMAL),  # below the tie, rounds up
        (fp(0, 0x01, 0), fp(0, 0x68, 0), 0x80800000),         # -2^-126 + 2^-149
        (fp(0, 0x01, 0), fp(1, 0x7F, 0), fp(0, 0x01, 1)),     # 2^-149 left, flushed
        (MIN_NORMAL, ONE, 0x80800001),                        # cancels to -2^-149
        (MIN_NORMAL, 0x40000000, 0x80800000),                 # leaves 2^-126
        (fp(0, 0x01, 0x7FFFFF), ONE, 0x80800000),             # leaves a denormal
    ]

    # halfway ties
    vectors += [
        (ONE, ONE, fp(0, 0x67, 0)),                  # 1 + 2^-24, even stays
        (ONE, fp(0, 0x7F, 1), fp(0, 0x67, 0)),       # odd rounds up
        (ONE, ONE, fp(1, 0x66, 0)),                  # 1 - 2^-25
        (ONE, ONE, fp(1, 0x65, 0)),                  # 1 - 2^-26
        (fp(0, 0x7F, 0x000800), fp(0, 0x7F, 0x000800), 0),  # (1 + 2^-12)^2
        (fp(0, 0x7F, 0x001000), fp(0, 0x7F, 0x000800), fp(1, 0x67, 0)),
        (MAX_NORMAL, ONE, fp(0, 230, 0)),            # max + half ulp overflows
        (MAX_NORMAL, ONE, fp(0, 229, 0x7FFFFF)),     # max + under half ulp stays
        (MAX_NORMAL, ONE, fp(1, 230, 0)),            # max - half ulp, tie to even
    ]

    # overflow and the extremes
    vectors += [
        (MAX_NORMAL, 0x40000000, 0),
        (MAX_NORMAL, ONE, MAX_NORMAL),
        (0xFF7FFFFF, ONE, 0xFF7FFFFF),
        (MAX_NORMAL, MAX_NORMAL, 0xFF7FFFFF),
        (MAX_NORMAL, 0xBF800000, MAX_NORMAL),
        (MIN_NORMAL, MIN_NORMAL, MIN_NORMAL),
        (MIN_NORMAL, MIN_NORMAL, MAX_NORMAL),
        (MAX_NORMAL, MAX_NORMAL, MIN_NORMAL),
        (MIN_NORMAL, MAX_NORMAL, 0),
        (MAX_NORMAL, MIN_NORMAL, 0xBF800000),
        (fp(0, 0x3F, 0), fp(0, 0x3F, 0), 0),        # 2^-128, flushed
        (fp(0, 0xFE, 0), fp(0, 0x80, 0), 0xFF7FFFFF),
    ]

    # denormal addends and factors next to normal terms
    for d in denormals:
        vectors += [(ONE, ONE, d), (d, ONE, ONE), (d, MAX_NORMAL, MIN_NORMAL), (MIN_NORMAL, ONE, d)]
    return vectors


def random_normal(rng, low, high):
    return fp(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_fma_vectors(rng, count):
    vectors = []
    for n in range(count):
        kind = n % 6
        if kind == 0:
            # anything, specials included
            vectors.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            # full exponent range
            vectors.append((random_normal(rng, 1, 254), random_normal(rng, 1, 254), random_normal(rng, 1, 254)))
        elif kind == 2:
            # addend near the product, so sums cancel
            a = random_normal(rng, 100, 154)
            b = random_normal(rng, 100, 154)
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-3, 3)
            c = random_normal(rng, max(1, min(254, exponent)), max(1, min(254, exponent)))
            vectors.append((a, b, c))
        elif kind == 3:
            # minus the rounded product, a few ulps off
            a = random_normal(rng, 60, 190)
            b = random_normal(rng, 60, 190)
            p = fma_ref(a, b, MINUS_ZERO)
            if (p >> 23) & 0xFF in (0, 255):
                vectors.append((a, b, p))
                continue
            c = ((p ^ 0x80000000) + rng.randint(-4, 4)) & 0xFFFFFFFF
            vectors.append((a, b, c))
        elif kind == 4:
            # near the bottom of the normal range
            a = random_normal(rng, 1, 80)
            b = random_normal(rng, 40, 130)
            c = random_normal(rng, 1, 6) if rng.random() < 0.8 else rng.getrandbits(32) & 0x807FFFFF
            vectors.append((a, b, c))
        else:
            # near the top of the normal range
            a = random_normal(rng, 200, 254)
            b = random_normal(rng, 100, 160)
            c = random_normal(rng, 240, 254)
            vectors.append((a, b, c))
    return vectors


def rcp_vectors(rng, count):
    vectors = [ONE, 0xBF800000, 0x40400000, 0x3F800001, 0x3FFFFFFF, MIN_NORMAL, 0x00800001, MAX_NORMAL,
               0x7E800000, 0x7E7FFFFF, 0, MINUS_ZERO, 0x00000001, 0x7F800000, 0xFF800000, QNAN,
               0x58000000, 0xD8000000, 0x57FFFFFF, 0x4B000000]
    for index in range(128):
        vectors.append(fp(0, 150, index << 16))
        vectors.append(fp(1, 150, (index << 16) | 0xFFFF))
    for n in range(count):
        if n % 4 == 0:
            vectors.append(rng.getrandbits(32))
        elif n % 4 == 1:
            vectors.append(random_normal(rng, 1, 254))
        else:
            # fp32 of an area2 value
            vectors.append(int_ref(rng.choice([1, -1]) * rng.randint(1, (1 << rng.randint(1, 50)))))
    return vectors


def int_vectors(rng, count):
    vectors = [0, 1, -1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, (1 << 24) + 3, (1 << 25) + 2, (1 << 25) + 6,
               (1 << 50) - 1, -(1 << 50), (1 << 63) - 1, -(1 << 63), 0x7FFFFF8000000000, 0x7FFFFF7FFFFFFFFF]
    for n in range(count):
        vectors.append(rng.randint(-(1 << rng.randint(1, 63)), 1 << rng.randint(1, 63) - 1))
    return vectors


def rescale_vectors(rng, count):
    vectors = []
    for v in [0, MINUS_ZERO, 0x7F800000, QNAN, 0x00000001, MAX_NORMAL, 0x7F000000, 0x7E800000, 0x7EFFFFFF, ONE]:
        for k in range(4):
            vectors.append((v, k))
    for n in range(count):
        vectors.append((rng.getrandbits(32), rng.randint(0, 3)))
    return vectors


# SIMULATION

def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_simulator(simulator, folder, counts, seed, flip):
    words = shlex.split(simulator)
    if not words or shutil.which(words[0]) is None:
        print(f"FAIL: simulator command not found: {simulator!r}")
        sys.exit(2)
    command = words + [os.path.join(REPO, s) for s in SOURCES]
    command += ["--top", "model_fp_tb", "--seed", str(seed), "--threads", "4", f"+vectors={folder}"]
    command += [f"+{name}_count={count}" for name, count in counts.items()]
    if flip is not None:
        command.append(f"+flip_fma={flip}")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("FAIL: simulator timed out")
        sys.exit(2)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(run.stdout)
        handle.write(run.stderr)
    if run.returncode != 0:
        print(f"FAIL: simulator exited with {run.returncode}, see {folder}/sim.log")
        sys.exit(2)
    return run.stdout.splitlines()


LINE = re.compile(r"^(FMA|RCP|I2F|RSC) (\d+)((?: [0-9a-fA-F]+)+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.join(REPO, "build", "model_fp"))
    parser.add_argument("--sim", required=True, help="the simulator's command, to which the sources and --top are added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24000, help="random FMA vectors")
    parser.add_argument("--flip-fma", type=int, default=None, help="plant an error in this FMA result")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    folder = os.path.abspath(args.folder)
    os.makedirs(folder, exist_ok=True)

    fma_list = edge_fma_vectors() + random_fma_vectors(rng, args.random)
    rcp_list = rcp_vectors(rng, 4000)
    int_list = int_vectors(rng, 2000)
    rescale_list = rescale_vectors(rng, 1000)
    write_hex(os.path.join(folder, "fma.hex"), [f"{a:08x}{b:08x}{c:08x}" for a, b, c in fma_list])
    write_hex(os.path.join(folder, "rcp.hex"), [f"{d:08x}" for d in rcp_list])
    write_hex(os.path.join(folder, "int.hex"), [f"{v & (1 << 64) - 1:016x}" for v in int_list])
    write_hex(os.path.join(folder, "rescale.hex"), [f"{(v << 2) | k:09x}" for v, k in rescale_list])
    counts = {"fma": len(fma_list), "rcp": len(rcp_list), "int": len(int_list), "rescale": len(rescale_list)}

    lines = run_simulator(args.sim, folder, counts, args.seed, args.flip_fma)

    # compare
    seen = {name: set() for name in counts}
    passed = {name: 0 for name in counts}
    failed = {name: 0 for name in counts}
    unparsed = 0
    done = False
    max_ulps = Fraction(0)
    reported = 0

    def fail(name, text):
        nonlocal reported
        failed[name] += 1
        if reported < 20:
            print(f"MISMATCH {text}")
            reported += 1

    for line in lines:
        line = line.strip()
        if line == "DONE":
            done = True
            continue
        if not re.match(r"^(FMA|RCP|I2F|RSC)\b", line):
            continue
        match = LINE.match(line)
        if not match:
            unparsed += 1
            print(f"UNPARSED {line}")
            continue
        kind, index, words = match.group(1), int(match.group(2)), [int(w, 16) for w in match.group(3).split()]
        name = {"FMA": "fma", "RCP": "rcp", "I2F": "int", "RSC": "rescale"}[kind]
        if index >= counts[name] or index in seen[name]:
            unparsed += 1
            print(f"UNEXPECTED {line}")
            continue
        seen[name].add(index)
        if name == "fma" and len(words) == 4:
            a, b, c = fma_list[index]
            expected = fma_ref(a, b, c)
            if words[:3] != [a, b, c] or words[3] != expected:
                fail(name, f"fma({a:08x}, {b:08x}, {c:08x}) model {words[3]:08x} exact {expected:08x}")
            else:
                passed[name] += 1
        elif name == "rcp" and len(words) == 3:
            d = rcp_list[index]
            seed, result = seed_ref(d), rcp_ref(d)
            if words != [d, seed, result]:
                fail(name, f"rcp({d:08x}) model seed {words[1]:08x} rcp {words[2]:08x}"
                           f" exact seed {seed:08x} rcp {result:08x}")
            else:
                passed[name] += 1
                exponent = (d >> 23) & 0xFF
                if 2 <= exponent <= 252 and 1 <= (result >> 23) & 0xFF <= 254:
                    error = abs(value(result) - 1 / value(d)) / ulp(result)
                    max_ulps = max(max_ulps, error)
        elif name == "int" and len(words) == 2:
            v = int_list[index]
            expected = int_ref(v)
            if words[0] != v & (1 << 64) - 1 or words[1] != expected:
                fail(name, f"int_to_fp32({v}) model {words[1]:08x} exact {expected:08x}")
            else:
                passed[name] += 1
        elif name == "rescale" and len(words) == 3:
            v, k = rescale_list[index]
            expected = rescale_ref(v, k)
            if words[:2] != [v, k] or words[2] != expected:
                fail(name, f"rescale32({v:08x}, {k}) model {words[2]:08x} expected {expected:08x}")
            else:
                passed[name] += 1
        else:
            unparsed += 1
            print(f"UNPARSED {line}")

    # missing results count as failures
    for name in counts:
        missing = counts[name] - len(seen[name])
        if missing:
            print(f"MISSING {missing} {name} results")
            failed[name] += missing
    if not done:
        print("MISSING end of simulation")

    # seed table against its stated meaning
    table_ok = True
    for index in range(128):
        table = (262144 + 257 + 2 * index) // (514 + 4 * index) - 256
        exact = Fraction(2) / (1 + Fraction(2 * index + 1, 256)) - 1
        nearest = int(exact * 256 + Fraction(1, 2))
        table_ok = table_ok and table == nearest and 0 <= table <= 255

    for name in counts:
        print(f"{name:8s} {passed[name]:6d} passed {failed[name]:4d} failed")
    print(f"rcp max error {float(max_ulps):.3f} ulp against 1/D (D exponent 2 to 252)")
    print(f"seed table {'matches' if table_ok else 'does not match'} the rounded reciprocal fraction")
    total_passed = sum(passed.values())
    total_failed = sum(failed.values()) + unparsed + (0 if done else 1) + (0 if table_ok else 1)
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
