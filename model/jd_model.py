"""Camrose-JD reference model: bit-exact integer path and floating-point reference."""

import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

K = 1 << 14
CODES = 16
SPREAD = 16
TAPS = 31
SYMBOLS = 22
FIELD_CHIPS = 367
BUFFER_WORDS = 1024
M_MAX = 5
ACC_LIMIT = 1 << 39
PHASES = ("correlate", "match", "factor", "noise", "solve1", "rank", "refactor", "solve2")


def bitlen(value):
    return int(value).bit_length()


def pivot_table():
    table = {}
    for index in range(16, 64):
        # round half up of 2^17 / sqrt(index + 0.5), checked in integers
        value = int(2 ** 17 / (index + 0.5) ** 0.5 + 0.5)
        odd = 2 * index + 1
        assert (2 * value - 1) ** 2 * odd <= 1 << 37 < (2 * value + 1) ** 2 * odd
        table[index] = value
    return table


TABLE = pivot_table()


class Stats:
    def __init__(self):
        self.macs = {phase: 0 for phase in PHASES}
        self.products = {phase: 0 for phase in PHASES}
        self.saturations = {}
        self.overflows = 0
        self.phase = "correlate"

    def count(self, products, others=0):
        self.macs[self.phase] += products + others
        self.products[self.phase] += products

    def saturated(self, name):
        key = (self.phase, name)
        self.saturations[key] = self.saturations.get(key, 0) + 1

    def check(self, acc):
        if not -ACC_LIMIT <= acc[0] < ACC_LIMIT or not -ACC_LIMIT <= acc[1] < ACC_LIMIT:
            self.overflows += 1


def wb_real(value, shift, stats=None, name=""):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    elif shift < 0:
        value = value << -shift
    if value > 32767:
        value = 32767
        if stats is not None:
            stats.saturated(name)
    elif value < -32768:
        value = -32768
        if stats is not None:
            stats.saturated(name)
    return value


def wb(value, shift, stats=None, name=""):
    return (wb_real(value[0], shift, stats, name), wb_real(value[1], shift, stats, name))


def pivot(d, floor):
    if d <= floor:
        return 0, 0, True
    h = 32 - bitlen(d)
    if h % 2:
        h -= 1
    x = d << h if h >= 0 else d >> -h
    y = TABLE[x >> 26]
    for _ in range(2):
        u = x >> 16
        y2 = (y * y) >> 14
        p = (u * y2) >> 16
        y = (y * (49152 - p)) >> 15
    return min(y, 32767), h // 2 - 2, False


def scale(acc, m, e, stats, name):
    stats.check(acc)
    stats.count(0, 1)
    t = wb(acc, 14 - e, stats, name + "_t")
    return wb((t[0] * m, t[1] * m), 14, stats, name)


def conj(value):
    return (value[0], -value[1])


def subtract_products(acc, left, right):
    # acc - sum left[n] * conj(right[n])
    re, im = acc
    for (a, b), (c, d) in zip(left, right):
        re -= a * c + b * d
        im -= b * c - a * d
    return (re, im)


def subtract_plain(acc, left, right):
    # acc - sum left[n] * right[n]
    re, im = acc
    for (a, b), (c, d) in zip(left, right):
        re -= a * c - b * d
        im -= a * d + b * c
    return (re, im)


def load(value):
    return (K * value[0], K * value[1])


@dataclass
class FactorRow:
    index: int
    codes: list
    live: list = field(default_factory=list)
    columns: list = field(default_factory=list)
    d: dict = field(default_factory=dict)
    m: dict = field(default_factory=dict)
    e: dict = field(default_factory=dict)
    dead: dict = field(default_factory=dict)
    lower: dict = field(default_factory=dict)
    off: dict = field(default_factory=dict)
    settled: bool = False


@dataclass
class Factor:
    rows: list
    unsettled: bool

    @property
    def count(self):
        return len(self.rows)

    def row(self, symbol):
        return self.rows[min(symbol, len(self.rows) - 1)]

    @property
    def live(self):
        return self.rows[-1].live


def correlate(responses, stats):
    stats.phase = "correlate"
    energy = [sum(re * re + im * im for re, im in responses[k]) for k in range(CODES)]
    d_max = max(energy)
    s_t = bitlen(d_max) - 14
    t0 = [[(0, 0)] * CODES for _ in range(CODES)]
    t1 = [[(0, 0)] * CODES for _ in range(CODES)]
    for i in range(CODES):
        for j in range(i, CODES):
            acc = subtract_products((0, 0), responses[j], responses[i])
            acc = (-acc[0], -acc[1])
            stats.count(TAPS)
            t0[i][j] = wb(acc, s_t, stats, "T0")
            t0[j][i] = conj(t0[i][j])
    for i in range(CODES):
        for j in range(CODES):
            acc = subtract_products((0, 0), responses[j][:15], responses[i][16:])
            stats.count(15)
            t1[i][j] = wb((-acc[0], -acc[1]), s_t, stats, "T1")
    return energy, d_max, s_t, t0, t1


def match(responses, fields, d_max, chip_max, stats):
    stats.phase = "match"
    s_y = 3 + (bitlen(d_max) + 1) // 2 + bitlen(chip_max) - 15
    y = []
    for chips in fields:
        rows = []
        for s in range(SYMBOLS):
            window = chips[16 * s:16 * s + TAPS]
            row = []
            for k in range(CODES):
                acc = subtract_products((0, 0), window, responses[k])
                stats.count(TAPS)
                row.append(wb((-acc[0], -acc[1]), s_y, stats, "y"))
            rows.append(row)
        y.append(rows)
    return s_y, y


def factor(t0, t1, codes, floor, stats, backward=False):
    rows = []
    previous = None
    live = list(codes)
    unsettled = False
    for p in range(M_MAX):
        row = FactorRow(p, list(live))
        row.columns = list(previous.live) if previous else []
        for a in live:
            off = {}
            for b in row.columns:
                r = t1[a][b] if backward else conj(t1[b][a])
                earlier = [k for k in row.columns if k < b]
                acc = subtract_products(load(r), [off[k] for k in earlier],
                                        [previous.lower[b][k] for k in earlier])
                stats.count(len(earlier), 1)
                off[b] = scale(acc, previous.m[b], previous.e[b], stats, "B")
            row.off[a] = off
            lower = {}
            for b in row.live:
                earlier = [c for c in row.live if c < b]
                acc = subtract_products(load(t0[a][b]), [off[k] for k in row.columns],
                                        [row.off[b][k] for k in row.columns])
                acc = subtract_products(acc, [lower[c] for c in earlier],
                                        [row.lower[b][c] for c in earlier])
                stats.count(len(row.columns) + len(earlier), 1)
                lower[b] = scale(acc, row.m[b], row.e[b], stats, "L")
            row.lower[a] = lower
            acc = subtract_products(load(t0[a][a]), [off[k] for k in row.columns],
                                    [off[k] for k in row.columns])
            acc = subtract_products(acc, list(lower.values()), list(lower.values()))
            stats.count(len(row.columns) + len(lower), 1)
            stats.check(acc)
            row.d[a] = acc[0]
            row.m[a], row.e[a], row.dead[a] = pivot(acc[0], floor)
            if not row.dead[a]:
                row.live.append(a)
        rows.append(row)
        live = row.live
        if previous is not None:
            row.settled = all(abs(row.d[a] - previous.d[a]) <= row.d[a] >> 8 for a in row.live)
            if row.settled:
                break
        previous = row
    else:
        unsettled = True
    return Factor(rows, unsettled)


def noise_factor(t0, forward, backward, floor, stats):
    stats.phase = "noise"
    last = forward.rows[-1]
    last_back = backward.rows[-1]
    codes = forward.live
    c_lower, c_m, c_e, c_d, c_dead = {}, {}, {}, {}, {}
    alive = []
    for a in codes:
        if a not in last_back.live:
            c_dead[a] = True
            c_m[a], c_e[a], c_d[a] = 0, 0, None
            continue
        row_a = last.off[a]
        back_a = last_back.off[a]
        lower = {}
        for b in alive + [a]:
            acc = subtract_products(load(t0[a][b]), [row_a[k] for k in last.columns],
                                    [last.off[b][k] for k in last.columns])
            acc = subtract_products(acc, [back_a[k] for k in last_back.columns],
                                    [last_back.off[b][k] for k in last_back.columns])
            earlier = [c for c in alive if c < b]
            partner = lower if b == a else c_lower[b]
            acc = subtract_products(acc, [lower[c] for c in earlier], [partner[c] for c in earlier])
            stats.count(len(last.columns) + len(last_back.columns) + len(earlier), 1)
            if b == a:
                stats.check(acc)
                c_d[a] = acc[0]
                c_m[a], c_e[a], c_dead[a] = pivot(acc[0], floor)
            else:
                lower[b] = scale(acc, c_m[b], c_e[b], stats, "C")
        c_lower[a] = lower
        if not c_dead[a]:
            alive.append(a)

    # inverse of the noise factor, 10 fractional bits
    w = {}
    for a in alive:
        w[(a, a)] = (wb_real(K * c_m[a], 18 - c_e[a], stats, "W"), 0)
        stats.count(0, 1)
        for b in [b for b in alive if b < a]:
            between = [c for c in alive if b <= c < a]
            acc = subtract_plain((0, 0), [c_lower[a][c] for c in between], [w[(c, b)] for c in between])
            stats.count(len(between))
            w[(a, b)] = scale(acc, c_m[a], c_e[a], stats, "W")
    g = [0] * CODES
    for k in alive:
        column = [w[(a, k)] for a in alive if a >= k]
        g[k] = sum(re * re + im * im for re, im in column)
        stats.count(len(column))
    return dict(lower=c_lower, d=c_d, m=c_m, e=c_e, dead=c_dead, alive=alive, w=w, g=g)


def solve(fac, y, stats):
    fields = []
    count = fac.count
    for y_field in y:
        z = [[(0, 0)] * CODES for _ in range(SYMBOLS)]
        x = [[(0, 0)] * CODES for _ in range(SYMBOLS)]
        for s in range(SYMBOLS):
            row = fac.row(s)
            for a in row.live:
                acc = load(y_field[s][a])
                columns = row.columns if s > 0 else []
                acc = subtract_plain(acc, [row.off[a][b] for b in columns], [z[s - 1][b] for b in columns])
                earlier = [b for b in row.live if b < a]
                acc = subtract_plain(acc, [row.lower[a][b] for b in earlier], [z[s][b] for b in earlier])
                stats.count(len(columns) + len(earlier), 1)
                z[s][a] = scale(acc, row.m[a], row.e[a], stats, "z")
        for s in reversed(range(SYMBOLS)):
            row = fac.row(s)
            for a in reversed(row.live):
                acc = load(z[s][a])
                later = [b for b in row.live if b > a]
                acc = subtract_plain(acc, [conj(row.lower[b][a]) for b in later], [x[s][b] for b in later])
                terms = len(later)
                if s < SYMBOLS - 1:
                    below = fac.row(s + 1)
                    acc = subtract_plain(acc, [conj(below.off[b][a]) for b in below.live],
                                         [x[s + 1][b] for b in below.live])
                    terms += len(below.live)
                stats.count(terms, 1)
                x[s][a] = scale(acc, row.m[a], row.e[a], stats, "x")
        fields.append((z, x))
    return fields


def rank(solution, live, noise, s_t, s_y, threshold, stats, eco=False):
    stats.phase = "rank"
    power = [0] * CODES
    for k in range(CODES):
        for _, x in solution:
            for s in range(SYMBOLS):
                re, im = x[s][k]
                power[k] += re * re + im * im
        if k in live:
            stats.count(2 * SYMBOLS)
    alive = [k for k in live if not noise["dead"].get(k, True)]
    p_max = max([power[k] for k in alive] + [0])
    e_p = max(0, bitlen(p_max) - 16)
    p_mant = [value >> e_p for value in power]
    g = noise["g"]
    g_max = max([g[k] for k in alive] + [0])
    e_g = max(0, bitlen(g_max) - 16)
    g_mant = [value >> e_g for value in g]
    exponent = e_p - e_g + 2 * s_y - s_t + 10
    keep = [0] * CODES
    for k in live:
        if noise["dead"].get(k, True):
            continue
        right = 44 * threshold * g_mant[k]
        if exponent >= 0:
            keep[k] = int(p_mant[k] << exponent > right)
        else:
            keep[k] = int(p_mant[k] > right << -exponent)
        # functional ECO: also drop a code more than 12.04 dB below the strongest
        if eco and 16 * p_mant[k] < p_max >> e_p:
            keep[k] = 0
    return dict(power=power, p_max=p_max, e_p=e_p, p_mant=p_mant, g_max=g_max, e_g=e_g,
                g_mant=g_mant, exponent=exponent, keep=keep)


@dataclass
class SlotResult:
    responses: list
    fields: list
    threshold: int
    out_shift: int
    stats: Stats
    energy: list = None
    d_max: int = 0
    chip_max: int = 0
    s_t: int = 0
    s_y: int = 0
    t0: list = None
    t1: list = None
    floor: int = 0
    y: list = None
    forward: Factor = None
    backward: Factor = None
    noise: dict = None
    solution1: list = None
    ranking: dict = None
    refactor: Factor = None
    solution2: list = None
    output: list = None
    live: list = field(default_factory=list)
    surviving: list = field(default_factory=list)
    unsettled: bool = False
    symbols: list = field(default_factory=list)

    @property
    def status(self):
        keep_mask = sum(1 << k for k in self.surviving)
        return (keep_mask << 16) | (len(self.surviving) << 4) | (int(self.unsettled) << 3) | 0x2

    def mask(self, codes):
        return sum(1 << k for k in codes)


def run_slot(responses, fields, threshold, out_shift, eco=False):
    """responses: 16 lists of 31 (I, Q); fields: 2 lists of 367 (I, Q) chips; eco: the ECO revision's keep rule."""
    stats = Stats()
    result = SlotResult(responses, fields, threshold, out_shift, stats)
    result.chip_max = max(max(abs(re), abs(im)) for chips in fields for re, im in chips)
    result.energy, result.d_max, result.s_t, result.t0, result.t1 = correlate(responses, stats)
    result.s_y, result.y = match(responses, fields, result.d_max, result.chip_max, stats)
    if result.d_max == 0:
        return result
    result.floor = 16 * max(result.t0[k][k][0] for k in range(CODES))

    stats.phase = "factor"
    result.forward = factor(result.t0, result.t1, range(CODES), result.floor, stats)
    result.unsettled = result.forward.unsettled
    result.live = list(result.forward.live)
    if not result.live:
        return result

    # backward recursion runs over the codes that are live after the forward factor
    stats.phase = "noise"
    result.backward = factor(result.t0, result.t1, result.live, result.floor, stats, backward=True)
    result.unsettled |= result.backward.unsettled
    result.noise = noise_factor(result.t0, result.forward, result.backward, result.floor, stats)

    stats.phase = "solve1"
    result.solution1 = solve(result.forward, result.y, stats)
    result.ranking = rank(result.solution1, result.live, result.noise, result.s_t, result.s_y,
                          threshold, stats, eco)
    surviving = [k for k in result.live if result.ranking["keep"][k]]
    if not surviving:
        return result

    final = result.solution1
    final_factor = result.forward
    if surviving != result.live:
        stats.phase = "refactor"
        result.refactor = factor(result.t0, result.t1, surviving, result.floor, stats)
        result.unsettled |= result.refactor.unsettled
        surviving = list(result.refactor.live)
        stats.phase = "solve2"
        result.solution2 = solve(result.refactor, result.y, stats)
        final = result.solution2
        final_factor = result.refactor
    result.surviving = surviving
    result.final_factor = final_factor

    shift = 14 + result.s_t - result.s_y - out_shift
    stats.phase = "output"
    for k in surviving:
        for f in range(2):
            for s in range(SYMBOLS):
                result.symbols.append((k, wb(final[f][1][s][k], shift, stats, "sym")))
    return result


def symbol_words(result):
    words = []
    for n, (code, (re, im)) in enumerate(result.symbols):
        last = int(n == len(result.symbols) - 1)
        data = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        words.append((last << 36) | (code << 32) | data)
    return words


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def load_case(folder):
    folder = Path(folder)
    threshold, field_base, out_scale = read_hex(folder / "registers.hex")
    words = read_hex(folder / "responses.hex")
    responses = [[(signed(words[32 * k + n], 16), signed(words[32 * k + n] >> 16, 16))
                  for n in range(TAPS)] for k in range(CODES)]
    buffer = read_hex(folder / "chips.hex")
    fields = []
    for base in (field_base & 0x3FF, (field_base >> 16) & 0x3FF):
        chips = [buffer[(base + c) % BUFFER_WORDS] for c in range(FIELD_CHIPS)]
        fields.append([(signed(w, 12), signed(w >> 12, 12)) for w in chips])
    return responses, fields, threshold & 0xFFFFFF, out_scale & 0x1F


def check_case(folder, eco=False):
    responses, fields, threshold, out_shift = load_case(folder)
    result = run_slot(responses, fields, threshold, out_shift, eco)
    status = read_hex(Path(folder) / "status.hex")[0]
    symbols = read_hex(Path(folder) / "symbols.hex")
    ok = status == result.status and symbols == [len(result.symbols)] + symbol_words(result)
    return ok, result


# floating-point path

def column_matrix(responses, codes):
    b = np.array([[complex(re, im) for re, im in responses[k]] for k in codes])
    a = np.zeros((FIELD_CHIPS, SYMBOLS * len(codes)), dtype=complex)
    for s in range(SYMBOLS):
        for n, k in enumerate(codes):
            a[16 * s:16 * s + TAPS, s * len(codes) + n] = b[n]
    return a


def float_solve(responses, fields, codes):
    """Exact zero-forcing estimate over one field, both fields, and diag(R^-1)."""
    codes = list(codes)
    a = column_matrix(responses, codes)
    r = a.conj().T @ a
    r_inv = np.linalg.inv(r)
    estimates = []
    for chips in fields:
        e = np.array([complex(re, im) for re, im in chips])
        x = np.linalg.solve(r, a.conj().T @ e)
        estimates.append(x.reshape(SYMBOLS, len(codes)))
    diagonal = np.real(np.diag(r_inv)).reshape(SYMBOLS, len(codes))
    return estimates, diagonal


def float_middle_noise(responses, codes, blocks=200):
    """Noise factor of the middle symbol of a long block-Toeplitz system."""
    codes = list(codes)
    b = np.array([[complex(re, im) for re, im in responses[k]] for k in codes])
    t0 = b.conj() @ b.T
    t1 = b[:, 16:].conj() @ b[:, :15].T
    sub = t1.conj().T

    def schur(lower):
        s = t0.copy()
        for _ in range(blocks):
            s = t0 - lower @ np.linalg.solve(s, lower.conj().T)
        return s

    s_f = schur(sub)
    s_b = schur(sub.conj().T)
    return np.real(np.diag(np.linalg.inv(s_f + s_b - t0)))


def float_settled_solve(responses, fields, codes, rows):
    """Banded block factor exact for the given number of rows, the last row then reused."""
    codes = list(codes)
    b = np.array([[complex(re, im) for re, im in responses[k]] for k in codes])
    t0 = b.conj() @ b.T
    sub = (b[:, 16:].conj() @ b[:, :15].T).conj().T
    lower, off = [np.linalg.cholesky(t0)], [None]
    for _ in range(1, rows):
        block = np.linalg.solve(lower[-1], sub.conj().T).conj().T
        off.append(block)
        lower.append(np.linalg.cholesky(t0 - block @ block.conj().T))
    estimates = []
    for chips in fields:
        e = np.array([complex(re, im) for re, im in chips])
        y = np.array([b.conj() @ e[16 * s:16 * s + TAPS] for s in range(SYMBOLS)])
        z = np.zeros_like(y)
        x = np.zeros_like(y)
        for s in range(SYMBOLS):
            p = min(s, rows - 1)
            rhs = y[s] - (off[p] @ z[s - 1] if s > 0 else 0)
            z[s] = np.linalg.solve(lower[p], rhs)
        for s in reversed(range(SYMBOLS)):
            p = min(s, rows - 1)
            rhs = z[s] - (off[min(s + 1, rows - 1)].conj().T @ x[s + 1] if s < SYMBOLS - 1 else 0)
            x[s] = np.linalg.solve(lower[p].conj().T, rhs)
        estimates.append(x)
    return estimates


def fixed_estimate(result, field_index, code, final=None):
    """Soft estimate of the integer path on the float scale, from the final x unless given."""
    if final is None:
        final = result.solution2 if result.solution2 is not None else result.solution1
    shift = 14 + result.s_t - result.s_y
    return np.array([complex(*final[field_index][1][s][code]) for s in range(SYMBOLS)]) * 2.0 ** -shift


def fixed_noise_factor(result, code):
    """g_k of the integer path on the float scale of R^-1."""
    return result.noise["g"][code] * 2.0 ** (-20 - 14 - result.s_t)


# measurements

def db(value):
    return 10 * np.log10(value)


def random_delays(rng, paths):
    if paths == 1:
        return [0]
    return [0] + sorted(rng.choice(np.arange(1, 16), paths - 1, replace=False).tolist())


def measurement_slot(generator, seed, paths, snr_db, active=None, delays=None, powers_db=None, gains_db=None):
    rng = np.random.default_rng(seed)
    delays = delays if delays is not None else random_delays(rng, paths)
    if powers_db is None:
        powers_db = [0.0] + sorted((-10 * rng.random(len(delays) - 1)).tolist(), reverse=True)
    b = generator.quantize_responses(generator.standard_responses(rng, delays, powers_db, gains_db))
    active = list(range(CODES)) if active is None else active
    slot = generator.Slot("measure", "", b, active, snr_db, seed, threshold=0)
    generator.transmit(slot, rng)
    return slot


def symbol_errors(slot, estimates, codes):
    signal = error = 0.0
    for f in range(2):
        for n, k in enumerate(codes):
            truth = slot.alpha * slot.symbols[f, :, k]
            signal += np.sum(np.abs(truth) ** 2)
            error += np.sum(np.abs(estimates[f][:, n] - truth) ** 2)
    return signal, error


def measure_macs(generator, lines):
    lines.append("complex MACs per phase, workload slots")
    lines.append("slot       " + " ".join(f"{p:>9s}" for p in PHASES) + "     total")
    for slot in [c for c in generator.build_cases() if c.name.startswith("workload")]:
        result = generator.run(slot)
        macs = result.stats.macs
        lines.append(f"{slot.name:10s} " + " ".join(f"{macs[p]:9d}" for p in PHASES) + f" {sum(macs.values()):9d}")
        lines.append(f"{'products':10s} " + " ".join(f"{result.stats.products[p]:9d}" for p in PHASES)
                     + f" {sum(result.stats.products.values()):9d}")
        lines.append(f"{'':10s} rows forward {result.forward.count} backward {result.backward.count} "
                     f"refactor {result.refactor.count if result.refactor else 0} live {len(result.live)} "
                     f"surviving {len(result.surviving)}")


def measure_loss(generator, lines, slots):
    lines.append("")
    lines.append("detection SNR of x against the transmitted symbols, 16 codes active, 1 to 4 paths, no drops")
    lines.append("chip_snr_db  float_exact  float_settled  fixed  loss_settled  loss_total  format_error_db"
                 "  unsettled_slots")
    for snr in (0.0, 5.0, 10.0, 15.0, 20.0, 30.0):
        totals = np.zeros(6)
        format_error = 0.0
        unsettled = 0
        for n in range(slots):
            slot = measurement_slot(generator, 5000 + n, 1 + n % 4, snr)
            result = generator.run(slot)
            responses = generator.integer_responses(slot.responses)
            codes = result.live
            exact, _ = float_solve(responses, slot.chips, codes)
            settled = float_settled_solve(responses, slot.chips, codes, result.forward.count)
            fixed = [np.array([fixed_estimate(result, f, k) for k in codes]).T for f in range(2)]
            totals += np.concatenate([symbol_errors(slot, exact, codes), symbol_errors(slot, settled, codes),
                                      symbol_errors(slot, fixed, codes)])
            format_error += sum(np.sum(np.abs(fixed[f] - settled[f]) ** 2) for f in range(2))
            unsettled += result.forward.unsettled
        snrs = [db(totals[0] / totals[1]), db(totals[2] / totals[3]), db(totals[4] / totals[5])]
        lines.append(f"{snr:11.1f}  {snrs[0]:11.2f}  {snrs[1]:13.2f}  {snrs[2]:5.2f}  {snrs[0] - snrs[1]:12.3f}"
                     f"  {snrs[0] - snrs[2]:10.3f}  {db(format_error / totals[0]):15.1f}  {unsettled:3d} of {slots}")


def noise_figures(generator, slot):
    result = generator.run(slot)
    responses = generator.integer_responses(slot.responses)
    codes = [k for k in result.live if not result.noise["dead"][k]]
    _, diagonal = float_solve(responses, slot.chips, result.live)
    method = float_middle_noise(responses, result.live)
    rows = []
    for k in codes:
        n = result.live.index(k)
        middle = diagonal[10:12, n].mean()
        rows.append((db(fixed_noise_factor(result, k) / middle), db(fixed_noise_factor(result, k) / diagonal[:, n].mean()),
                     db(method[n] / middle), db(diagonal[SYMBOLS - 1, n] / diagonal[:, n].mean())))
    return np.array(rows), result


def measure_noise(generator, lines, slots):
    lines.append("")
    lines.append("g_k error in dB (mean, min, max over codes and slots), 16 codes, 15 dB")
    lines.append("profile                 fixed/middle           fixed/mean             method/middle          edge/mean")
    cases = [(f"{paths} path{'s' if paths > 1 else ''}", dict(paths=paths)) for paths in (1, 2, 3, 4)]
    cases.append(("2 equal paths 15 apart", dict(paths=2, delays=[0, 15], powers_db=[0.0, 0.0])))
    for label, options in cases:
        rows = []
        rows_settled = 0
        for n in range(slots):
            slot = measurement_slot(generator, 7000 + n, snr_db=15.0, **options)
            figures, result = noise_figures(generator, slot)
            rows.append(figures)
            rows_settled += result.forward.count
        rows = np.concatenate(rows)
        text = "  ".join(f"{rows[:, i].mean():6.2f} {rows[:, i].min():6.2f} {rows[:, i].max():6.2f}" for i in range(4))
        lines.append(f"{label:22s}  {text}  rows {rows_settled / slots:.1f}")


def measure_weak(generator, lines):
    lines.append("")
    lines.append("one code (5) weakened, 16 codes active, three paths, 15 dB; loss of that code against the float path")
    lines.append("below_db  factor_dead  noise_dead  float_snr  fixed_snr  g_error_db  saturations")
    for below in (0, 10, 20, 24, 26, 28, 29, 30, 31, 33):
        gains = [0.0] * CODES
        gains[5] = -float(below)
        slot = measurement_slot(generator, 9000, 3, 15.0, gains_db=gains)
        result = generator.run(slot)
        responses = generator.integer_responses(slot.responses)
        sat = " ".join(f"{p}/{n} {c}" for (p, n), c in sorted(result.stats.saturations.items()))
        factor_dead = 5 not in result.live
        noise_dead = not factor_dead and result.noise["dead"][5]
        snr_float = snr_fixed = g_error = float("nan")
        if not factor_dead:
            exact, diagonal = float_solve(responses, slot.chips, result.live)
            n = result.live.index(5)
            if not noise_dead:
                g_error = db(fixed_noise_factor(result, 5) / diagonal[:, n].mean())
            signal, error = symbol_errors(slot, [exact[f][:, [n]] for f in range(2)], [5])
            snr_float = db(signal / error)
            fixed = [fixed_estimate(result, f, 5, result.solution1)[:, None] for f in range(2)]
            signal, error = symbol_errors(slot, fixed, [5])
            snr_fixed = db(signal / error)
        lines.append(f"{below:8d}  {int(factor_dead):11d}  {int(noise_dead):10d}  "
                     f"{snr_float:9.2f}  {snr_fixed:9.2f}  {g_error:10.2f}  {sat}")


def measure(argv):
    import generate_cases as generator
    slots = int(argv[argv.index("--slots") + 1]) if "--slots" in argv else 24
    lines = []
    measure_macs(generator, lines)
    measure_loss(generator, lines, slots)
    measure_noise(generator, lines, slots)
    measure_weak(generator, lines)
    text = "\n".join(lines) + "\n"
    if "--out" in argv:
        target = Path(argv[argv.index("--out") + 1])
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    print(text, end="")
    return 0


def main(argv):
    if argv and argv[0] == "measure":
        return measure(argv[1:])
    eco = "--eco" in argv
    failed = 0
    for folder in [a for a in argv if a != "--eco"]:
        ok, result = check_case(folder, eco)
        print(f"{Path(folder).name:16s} {'ok' if ok else 'MISMATCH'} status {result.status:08x} "
              f"symbols {len(result.symbols)}")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
