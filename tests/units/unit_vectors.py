"""Vectors for the unit testbenches of jd_pivot, jd_ranker, jd_loader and jd_output.

The expected values come from a reference written here from the specification's
Arithmetic section, and every one of them is also checked against the functions
of model/jd_model.py, so a mismatch between the two stops the run.

usage: unit_vectors.py OUTPUT_FOLDER
"""

import random
from math import isqrt
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import jd_model  # noqa: E402

MASK40 = (1 << 40) - 1


def bitlen(value):
    return value.bit_length()


def wb(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    elif shift < 0:
        value = value * (1 << -shift)
    return max(-32768, min(32767, value))


def table_entry(index):
    # round half up of 2^14 / sqrt((index + 0.5) / 64), in integers
    odd = 2 * index + 1
    value = 1
    while (2 * (value + 1) - 1) ** 2 * odd <= 1 << 37:
        value += 1
    return value


TABLE = {index: table_entry(index) for index in range(16, 64)}


def pivot(d, floor):
    if d <= floor:
        return 0, 0, 1
    n = bitlen(d)
    h = 32 - n
    if h % 2:
        h -= 1
    x = d * (1 << h) if h >= 0 else d // (1 << -h)
    assert 1 << 30 <= x < 1 << 32
    y = TABLE[x // (1 << 26)]
    for _ in range(2):
        u = x // (1 << 16)
        y2 = y * y // (1 << 14)
        p = u * y2 // (1 << 16)
        y = y * (49152 - p) // (1 << 15)
    return min(y, 32767), h // 2 - 2, 0


def keep_rule(p_mant, g_mant, exponent, threshold):
    right = 44 * threshold * g_mant
    if exponent >= 0:
        return int(p_mant * (1 << exponent) > right)
    return int(p_mant > right * (1 << -exponent))


def rank(powers, gains, live, noise_dead, threshold, s_t, s_y):
    alive = [k for k in range(16) if live >> k & 1 and not noise_dead >> k & 1]
    p_max = max([powers[k] for k in alive] + [0])
    e_p = max(0, bitlen(p_max) - 16)
    g_max = max([gains[k] for k in alive] + [0])
    e_g = max(0, bitlen(g_max) - 16)
    exponent = e_p - e_g + 2 * s_y - s_t + 10
    keep = 0
    for k in alive:
        if keep_rule(powers[k] >> e_p, gains[k] >> e_g, exponent, threshold):
            keep |= 1 << k
    return keep


def write_words(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


# pivot

def pivot_vectors(rng):
    cases = []
    floors = [16 * rng.randint(8192, 16384) for _ in range(6)] + [16 * 8192, 16 * 16384]
    for floor in floors:
        for d in (floor - 1, floor, floor + 1, floor + 2, 0, 1, -1, -(1 << 39), (1 << 39) - 1):
            cases.append((d, floor))
        for n in range(bitlen(floor), 40):
            for _ in range(8):
                cases.append((rng.randint(max(floor + 1, 1 << (n - 1)), (1 << n) - 1), floor))
            cases.append(((1 << n) - 1, floor))
        for _ in range(20):
            cases.append((rng.randint(-(1 << 39), floor), floor))
    # floor 0 reaches every normalization shift, including left shifts by up to 30
    for n in range(1, 40):
        cases.append((1 << (n - 1), 0))
        cases.append(((1 << n) - 1, 0))
        for _ in range(10):
            cases.append((rng.randint(1 << (n - 1), (1 << n) - 1), 0))
    # every table index: 16 to 31 come from odd bit lengths, 32 to 63 from even ones
    for index in range(16, 64):
        width = 5 if index < 32 else 6
        for n in ((19, 37) if index < 32 else (20, 38)):
            for _ in range(3):
                cases.append(((index << (n - width)) + rng.randint(0, (1 << (n - width)) - 1), 1 << 17))
    # every u, which with the table index decides m
    for u in range(1 << 14, 1 << 16):
        cases.append(((u << 16) + rng.randint(0, 0xFFFF), 1 << 17))
    # floors other than 16 * T0_max, and random values
    for _ in range(200):
        cases.append((rng.randint(1, (1 << 39) - 1), rng.randint(0, (1 << 40) - 1)))
    for _ in range(20000):
        floor = 16 * rng.randint(8192, 16384)
        n = rng.randint(18, 39)
        cases.append((rng.randint(1 << (n - 1), (1 << n) - 1), floor))
    words = []
    for d, floor in cases:
        m, e, dead = pivot(d, floor)
        model = jd_model.pivot(d, floor)
        assert (m, e, bool(dead)) == model, (d, floor, (m, e, dead), model)
        word = (dead << 104) | ((e & 0x3F) << 96) | (m << 80) | (floor << 40) | (d & MASK40)
        words.append(word)
    return words


# ranker

def squares(total, parts):
    # greedy split of a power into int16 components, so that the model can be fed a solution
    values = []
    while total:
        root = min(isqrt(total), 32768)
        values.append(-root if root == 32768 else root)
        total -= root * root
    assert len(values) <= parts, total
    return values + [0] * (parts - len(values))


def solution_for(powers):
    columns = [squares(power, 88) for power in powers]
    solution = []
    for f in range(2):
        x = [[(columns[k][f * 44 + 2 * s], columns[k][f * 44 + 2 * s + 1]) for k in range(16)]
             for s in range(22)]
        solution.append(([], x))
    return solution


equal_cases = []


def ranker_slot(rng, kind):
    live = rng.getrandbits(16)
    if kind == "all_live":
        live = 0xFFFF
    elif kind == "one_live":
        live = 1 << rng.randrange(16)
    elif kind == "none_live":
        live = 0
    noise_dead = rng.getrandbits(16) & rng.getrandbits(16) & live
    level = rng.choice([1 << 10, 1 << 16, 1 << 17, 1 << 24, 1 << 30, 1 << 36, 80 << 30])
    powers = [rng.randint(0, level >> rng.randrange(0, 12)) if live >> k & 1 else 0 for k in range(16)]
    gain_level = rng.choice([1 << 8, 1 << 16, 1 << 17, 1 << 24, 1 << 35])
    gains = [0] * 16
    for k in range(16):
        if live >> k & 1 and not noise_dead >> k & 1:
            gains[k] = rng.randint(1, gain_level - 1)
    s_t = rng.randint(-13, 22)
    s_y = rng.randint(-11, 18)
    threshold = rng.randint(0, (1 << 24) - 1)
    if kind == "saturated":
        powers = [(80 << 30) if live >> k & 1 else 0 for k in range(16)]
        gains = [((1 << 35) - 1) if live >> k & 1 and not noise_dead >> k & 1 else 0 for k in range(16)]
    candidates = [k for k in range(16) if live >> k & 1 and not noise_dead >> k & 1]
    if kind in ("boundary", "equal") and len(candidates) > 1:
        p_max = max(powers[k] for k in candidates)
        strongest = powers.index(p_max)
        code = rng.choice([k for k in candidates if k != strongest] or candidates)
        e_p = max(0, bitlen(p_max) - 16)
        g_max = max(gains[k] for k in candidates)
        e_g = max(0, bitlen(g_max) - 16)
        exponent = e_p - e_g + 2 * s_y - s_t + 10
        g_mant = gains[code] >> e_g
        if kind == "equal":
            # make the two sides equal exactly, then move the power by one either way
            small_gain = rng.randint(1, 3)
            scale = rng.randint(1, 3)
            if exponent >= 0:
                level = scale << exponent
                p_mant = 44 * scale * small_gain
            else:
                level = scale
                p_mant = 44 * scale * small_gain << -exponent
            p_mant += rng.choice([-1, 0, 0, 1])
            if level < 1 << 24 and p_mant <= p_max >> e_p and code != strongest:
                threshold = level
                gains[code] = small_gain << e_g
                powers[code] = (p_mant << e_p) + rng.randint(0, (1 << e_p) - 1)
                equal_cases.append(p_mant - (44 * scale * small_gain << max(-exponent, 0)))
        elif g_mant:
            p_mant = powers[code] >> e_p
            numerator = p_mant << max(exponent, 0)
            denominator = 44 * g_mant << max(-exponent, 0)
            threshold = min((1 << 24) - 1, max(0, numerator // denominator + rng.choice([-1, 0, 0, 1])))
    noise = dict(g=gains, dead={k: bool(noise_dead >> k & 1) for k in range(16) if live >> k & 1})
    live_list = [k for k in range(16) if live >> k & 1]
    model = jd_model.rank(solution_for(powers), live_list, noise, s_t, s_y, threshold, jd_model.Stats())
    assert model["power"] == powers
    keep = rank(powers, gains, live, noise_dead, threshold, s_t, s_y)
    assert keep == sum(bit << k for k, bit in enumerate(model["keep"])), kind
    return live, noise_dead, threshold, s_t, s_y, powers, gains, keep


def ranker_vectors(rng):
    kinds = ["random"] * 150 + ["boundary"] * 200 + ["equal"] * 200 + ["all_live"] * 40 + ["one_live"] * 20 + \
        ["none_live"] * 3 + ["saturated"] * 5
    words = []
    for kind in kinds:
        live, noise_dead, threshold, s_t, s_y, powers, gains, keep = ranker_slot(rng, kind)
        # header word, then one word a code: power in bits 39:0, gain in bits 79:40
        header = (keep << 72) | (live << 56) | (noise_dead << 40) | (threshold << 16) | \
            ((s_t & 0xFF) << 8) | (s_y & 0xFF)
        words.append(header)
        for k in range(16):
            words.append((gains[k] << 40) | powers[k])
    return words


# loader

def loader_vectors(rng):
    slots = []
    for base1, base2 in [(0, 0x1F0), (1000, 500), (657, 1023), (rng.randrange(1024), rng.randrange(1024)),
                         (rng.randrange(1024), rng.randrange(1024))]:
        memory = [rng.getrandbits(24) for _ in range(1024)]
        if len(slots) == 1:
            memory[(base2 + 200) % 1024] = 0x800000
        if len(slots) == 2:
            memory = [rng.randint(0, 255) | rng.randint(0, 255) << 12 for _ in range(1024)]
            memory[(base1 + 9) % 1024] = 0x800
        if len(slots) == 3:
            memory = [0] * 1024
        slots.append((base1, base2, memory))
    words = []
    for base1, base2, memory in slots:
        fields = []
        for base in (base1, base2):
            chips = []
            for c in range(367):
                word = memory[(base + c) % 1024]
                re = jd_model.signed(word & 0xFFF, 12)
                im = jd_model.signed(word >> 12, 12)
                chips.append((re, im))
            fields.append(chips)
        chip_max = max(max(abs(re), abs(im)) for chips in fields for re, im in chips)
        words.append((chip_max << 20) | (base2 << 10) | base1)
        words += memory
        for chips in fields:
            padded = chips + [(0, 0)]
            for w in range(184):
                low = padded[2 * w]
                high = padded[2 * w + 1]
                packed = 0
                for part, (re, im) in enumerate((low, high)):
                    packed |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * part)
                words.append(packed)
    return words


# output

def output_vectors(rng):
    words = []
    shifts = [0, 1, -1, 15, 16, 17, -15, -16, -17, 40, -60, 127, -128] + [rng.randint(-20, 20) for _ in range(12)]
    for shift in shifts:
        count = rng.randint(1, 300)
        symbols = []
        for n in range(count):
            if rng.random() < 0.2:
                re, im = rng.choice([-32768, 32767, -1, 0, 1]), rng.choice([-32768, 32767, -1, 0, 1])
            else:
                re, im = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            code = rng.randrange(16)
            last = int(n == count - 1)
            data = (im & 0xFFFF) << 16 | (re & 0xFFFF)
            out_re = wb(re, shift)
            out_im = wb(im, shift)
            assert (out_re, out_im) == jd_model.wb((re, im), shift)
            out = (out_im & 0xFFFF) << 16 | (out_re & 0xFFFF)
            symbols.append((out << 40) | (last << 36) | (code << 32) | data)
        words.append(((shift & 0xFF) << 32) | count)
        words += symbols
    return words


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, values in TABLE.items():
        assert values == jd_model.TABLE[name]
    rng = random.Random(2026)
    write_words(folder / "pivot.hex", pivot_vectors(rng), 27)
    write_words(folder / "ranker.hex", ranker_vectors(rng), 24)
    print(f"ranker: {len(equal_cases)} slots with a code at its threshold exactly or one mantissa step off")
    loader = loader_vectors(rng)
    write_words(folder / "loader.hex", loader, 16)
    write_words(folder / "output.hex", output_vectors(rng), 18)


if __name__ == "__main__":
    main()
