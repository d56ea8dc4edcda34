"""Writes the test cases in tests/cases and their value dumps in build/model."""

import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import jd_model as jd  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESPONSE_PEAK = 31000
CHIP_PEAK = 1900


def walsh_codes():
    h = np.array([[1]])
    while h.shape[0] < jd.SPREAD:
        h = np.block([[h, h], [h, -h]])
    return h


def spreading_codes(rng):
    # walsh rows times a cell scrambling code and the j^n chip rotation
    scrambling = rng.choice([-1, 1], jd.SPREAD)
    rotation = 1j ** np.arange(jd.SPREAD)
    return walsh_codes() * scrambling * rotation


def channel(rng, delays, powers_db=None):
    powers_db = powers_db if powers_db is not None else [0.0] * len(delays)
    h = np.zeros(jd.SPREAD, dtype=complex)
    for delay, power in zip(delays, powers_db):
        h[delay] += 10 ** (power / 20) * np.exp(2j * np.pi * rng.random())
    return h


def qpsk(rng, shape):
    return (rng.choice([-1, 1], shape) + 1j * rng.choice([-1, 1], shape)) / np.sqrt(2)


@dataclass
class Slot:
    name: str
    note: str
    responses: np.ndarray
    active: list
    snr_db: float
    seed: int
    threshold_factor: float = 2.5
    threshold: int = None
    out_shift: int = None
    field_base: tuple = (0, 496)
    symbols: np.ndarray = None
    chips: list = None
    alpha: float = 0.0
    noise_power: float = 0.0
    buffer: list = None
    expect: dict = field(default_factory=dict)
    symbol_db: dict = None
    eco: bool = False


def quantize_responses(b):
    b = b * (RESPONSE_PEAK / max(np.abs(b.real).max(), np.abs(b.imag).max()))
    return np.round(b.real) + 1j * np.round(b.imag)


def standard_responses(rng, delays, powers_db=None, gains_db=None):
    codes = spreading_codes(rng)
    h = channel(rng, delays, powers_db)
    b = np.array([np.convolve(codes[k], h) for k in range(jd.CODES)])
    if gains_db is not None:
        b = b * (10 ** (np.asarray(gains_db) / 20))[:, None]
    return b


def fill_buffer(slot, rng):
    # unused buffer words hold other traffic
    filler = rng.standard_normal((jd.BUFFER_WORDS, 2)) * CHIP_PEAK / 4
    buffer = [(int(np.clip(round(re), -2048, 2047)), int(np.clip(round(im), -2048, 2047))) for re, im in filler]
    for f, base in enumerate(slot.field_base):
        for c in range(jd.FIELD_CHIPS):
            buffer[(base + c) % jd.BUFFER_WORDS] = slot.chips[f][c]
    slot.buffer = buffer


def transmit(slot, rng):
    """Chips of both fields with tails, scaled into 12 bits, and the burst buffer."""
    b = slot.responses
    slot.symbols = np.zeros((2, jd.SYMBOLS, jd.CODES), dtype=complex)
    for k in slot.active:
        slot.symbols[:, :, k] = qpsk(rng, (2, jd.SYMBOLS))
        if slot.symbol_db:
            slot.symbols[:, :, k] *= 10 ** (slot.symbol_db.get(k, 0.0) / 20)
    clean = np.zeros((2, jd.FIELD_CHIPS), dtype=complex)
    for f in range(2):
        for s in range(jd.SYMBOLS):
            for k in slot.active:
                clean[f, 16 * s:16 * s + jd.TAPS] += slot.symbols[f, s, k] * b[k]
    signal_power = np.mean(np.abs(clean[:, :352]) ** 2)
    sigma2 = signal_power * 10 ** (-slot.snr_db / 10)
    noise = np.sqrt(sigma2 / 2) * (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape))
    received = clean + noise
    slot.alpha = CHIP_PEAK / max(np.abs(received.real).max(), np.abs(received.imag).max())
    scaled = received * slot.alpha
    slot.noise_power = sigma2 * slot.alpha ** 2
    slot.chips = [[(int(np.clip(np.round(c.real), -2048, 2047)), int(np.clip(np.round(c.imag), -2048, 2047)))
                   for c in scaled[f]] for f in range(2)]
    fill_buffer(slot, rng)

    if slot.threshold is None:
        slot.threshold = min(int(round(16 * slot.threshold_factor * slot.noise_power)), 0xFFFFFF)
    if slot.out_shift is None:
        slot.out_shift = int(np.clip(round(np.log2(4096 / slot.alpha)), 0, 31))


def integer_responses(b):
    return [[(int(v.real), int(v.imag)) for v in b[k]] for k in range(jd.CODES)]


def run(slot, eco=None):
    return jd.run_slot(integer_responses(slot.responses), slot.chips, slot.threshold, slot.out_shift,
                       slot.eco if eco is None else eco)


# case definitions

def workload(name, seed, active, delays, powers_db, snr_db, note, field_base=(0, 496), live=None):
    rng = np.random.default_rng(seed)
    b = standard_responses(rng, delays, powers_db)
    if live is not None:
        b[[k for k in range(jd.CODES) if k not in live]] = 0
    b = quantize_responses(b)
    slot = Slot(name, note, b, active, snr_db, seed, field_base=field_base)
    transmit(slot, rng)
    return slot


def weak_slot(name, seed, delays, powers_db, weak, gain_db, active, snr_db, note):
    rng = np.random.default_rng(seed)
    gains = [0.0] * jd.CODES
    gains[weak] = gain_db
    b = quantize_responses(standard_responses(rng, delays, powers_db, gains))
    slot = Slot(name, note, b, active, snr_db, seed)
    transmit(slot, rng)
    return slot


def moved_column_slot(name, seed, delays, powers_db, live, weak, gain_db, one_path, noise_code, snr_db, note):
    """Eight responses, the weak code dead at row M - 2 of the first factor, and one noise-only code that
    place_between_gains puts at its keep boundary."""
    rng = np.random.default_rng(seed)
    gains = [0.0] * jd.CODES
    if not one_path:
        gains[weak] = gain_db
    b = standard_responses(rng, delays, powers_db, gains)
    if one_path:
        # on one path the weak code's death changes the other codes' next pivots too little to stop that row settling
        b[weak] = 0
        b[weak, :jd.SPREAD] = spreading_codes(rng)[weak] * np.abs(b).max() * 10 ** (gain_db / 20)
    b[[k for k in range(jd.CODES) if k not in live]] = 0
    slot = Slot(name, note, quantize_responses(b), [k for k in live if k != noise_code], snr_db, seed)
    transmit(slot, rng)
    slot.paths = delays
    slot.weak_code = weak
    slot.weak_gain_db = gain_db
    slot.boundary_code = noise_code
    return slot


SCALE_CODES = [2, 6, 9, 13]
SCALE_CODE = 6
SCALE_STRONG = 13
SCALE_UNIT = 256


def scale_slot(name, note, strong_gain):
    """Noise-free slot on one path whose chips are exact sums of the responses over SCALE_UNIT."""
    rng = np.random.default_rng(125)
    b = standard_responses(rng, [0])
    b = b * (120 / max(np.abs(b.real).max(), np.abs(b.imag).max()))
    unit = np.round(b.real) + 1j * np.round(b.imag)
    unit[[k for k in range(jd.CODES) if k not in SCALE_CODES]] = 0
    # OUT_SHIFT 19 puts the equal codes at 2048 and the strong code, 8 times larger, at 16384
    slot = Slot(name, note, SCALE_UNIT * unit, SCALE_CODES, float("inf"), 125, threshold=0x400, out_shift=19)
    slot.symbols = np.zeros((2, jd.SYMBOLS, jd.CODES), dtype=complex)
    shape = (2, jd.SYMBOLS, len(SCALE_CODES))
    slot.symbols[:, :, SCALE_CODES] = rng.choice([-1, 1], shape) + 1j * rng.choice([-1, 1], shape)
    slot.symbols[:, :, SCALE_STRONG] *= strong_gain
    chips = np.zeros((2, jd.FIELD_CHIPS), dtype=complex)
    for f in range(2):
        for s in range(jd.SYMBOLS):
            for k in SCALE_CODES:
                chips[f, 16 * s:16 * s + jd.TAPS] += slot.symbols[f, s, k] * unit[k]
    assert max(np.abs(chips.real).max(), np.abs(chips.imag).max()) < 2048
    slot.chips = [[(int(c.real), int(c.imag)) for c in chips[f]] for f in range(2)]
    slot.alpha = 1 / SCALE_UNIT
    fill_buffer(slot, rng)
    return slot


def amplitude_slot(name, note, amplitudes, seed):
    """Noise-free slot on one path; code k's symbol components have amplitude a, the first n of them a + 1."""
    rng = np.random.default_rng(seed)
    codes = spreading_codes(rng)
    unit = np.zeros((jd.CODES, jd.TAPS), dtype=complex)
    for k in amplitudes:
        unit[k, :jd.SPREAD] = np.round(codes[k].real) + 1j * np.round(codes[k].imag)
    slot = Slot(name, note, SCALE_UNIT * unit, sorted(amplitudes), float("inf"), seed, threshold=0x400, out_shift=10)
    slot.symbols = np.zeros((2, jd.SYMBOLS, jd.CODES), dtype=complex)
    for k, (a, n) in amplitudes.items():
        size = np.full(4 * jd.SYMBOLS, a)
        size[:n] += 1
        signed = rng.choice([-1, 1], 4 * jd.SYMBOLS) * size
        slot.symbols[:, :, k] = (signed[0::2] + 1j * signed[1::2]).reshape(2, jd.SYMBOLS)
    chips = np.zeros((2, jd.FIELD_CHIPS), dtype=complex)
    for f in range(2):
        for s in range(jd.SYMBOLS):
            for k in amplitudes:
                chips[f, 16 * s:16 * s + jd.TAPS] += slot.symbols[f, s, k] * unit[k]
    assert max(np.abs(chips.real).max(), np.abs(chips.imag).max()) < 2048
    slot.chips = [[(int(c.real), int(c.imag)) for c in chips[f]] for f in range(2)]
    slot.alpha = 1 / SCALE_UNIT
    fill_buffer(slot, rng)
    return slot


# code: (amplitude, components one above it), chosen so that the power mantissas Pm of codes 5, 8, 10, 12 and 14
# lie 11.90, 12.02, exactly 12.04 (16 Pm = Pm_max), one mantissa step beyond 12.04 and 12.10 dB below code 3
ECO_BOUNDARY = {3: (600, 33), 5: (152, 56), 8: (150, 34), 10: (149, 86), 12: (149, 84), 14: (149, 7)}


def eco_cases():
    slot = amplitude_slot("eco_boundary", "noise-free, one path, codes 5, 8, 10, 12 and 14 at 11.90, 12.02, "
                          "exactly 12.04 (16 Pm = Pm_max), one mantissa step beyond 12.04 and 12.10 dB below code 3",
                          ECO_BOUNDARY, 130)
    slot.eco = True
    cases = [slot]

    slot = scale_slot("eco_scale_strong", "scale_strong on the ECO revision, codes 2, 6 and 9 18.06 dB below code 13", 8)
    slot.eco = True
    cases.append(slot)

    slot = workload("eco_single_code", 131, [7], [0, 3, 9], [0, -2, -5], 12.0, "code 7 the only response", live=[7])
    slot.eco = True
    cases.append(slot)

    rng = np.random.default_rng(132)
    b = standard_responses(rng, [0, 3, 8, 12], [0, -2, -4, -7])
    b[[k for k in range(jd.CODES) if k not in (1, 2, 4, 6, 9, 11, 12, 14)]] = 0
    slot = Slot("eco_multipath", "eight responses on four paths, codes 1, 4, 6, 9, 11 and 14 sent at 0, -4, -10, "
                "-12.5, -14 and -18 dB, codes 2 and 12 noise only", quantize_responses(b), [1, 4, 6, 9, 11, 14], 20.0, 132,
                symbol_db={4: -4.0, 6: -10.0, 9: -12.5, 11: -14.0, 14: -18.0}, eco=True)
    transmit(slot, rng)
    cases.append(slot)
    return cases


def build_cases():
    cases = []
    all_codes = list(range(jd.CODES))

    def without(*codes):
        return [k for k in all_codes if k not in codes]

    cases.append(workload("workload0", 100, without(3, 9, 12, 14), [0, 3, 7], [0, -3, -6], 12.0,
                          "12 of 16 codes active, three paths"))
    cases.append(workload("workload1", 101, without(5, 10), [0, 2], [0, -2], 12.0,
                          "14 of 16 codes active, two paths"))
    cases.append(workload("workload2", 102, without(11), [0, 4, 9, 15], [0, -1, -3, -5], 15.0,
                          "15 of 16 codes active, four paths over 16 chips (cycle worst case)"))
    cases.append(workload("workload3", 104, [0, 2, 4, 6, 9, 11, 13, 15], [0, 1, 5], [0, -4, -8], 14.0,
                          "8 of 16 codes active, three paths"))
    # the directed cases give responses to a few codes only, which keeps their slots short; the workload has the full load
    cases.append(workload("drop_first", 110, [3, 9, 14], [0, 2, 6], [0, -2, -5], 18.0,
                          "four codes with responses, code 0 carries noise only", live=[0, 3, 9, 14]))
    # a short slot, because the run of both resets plays it up to four times
    cases.append(workload("drop_middle", 111, [2, 12, 15], [0, 3, 5], [0, -3, -4], 12.0,
                          "four codes with responses, code 7 carries noise only", live=[2, 7, 12, 15]))
    cases.append(workload("drop_last", 112, [3, 8, 12], [0, 1, 8], [0, -2, -6], 12.0,
                          "four codes with responses, code 15 carries noise only", live=[3, 8, 12, 15]))
    cases.append(workload("no_drop", 113, all_codes, [0, 2, 5], [0, -3, -6], 15.0, "all 16 codes active and kept"))

    rng = np.random.default_rng(115)
    gains = [0.0] * jd.CODES
    gains[6] = -45.0
    b = standard_responses(rng, [0, 4], [0, -3], gains)
    b[[k for k in all_codes if k not in (1, 6, 9, 13)]] = 0
    b = quantize_responses(b)
    slot = Slot("weak_45db", "code 6 response 45 dB below codes 1, 9 and 13", b, [1, 9, 13], 12.0, 115)
    transmit(slot, rng)
    cases.append(slot)

    rng = np.random.default_rng(116)
    b = standard_responses(rng, [0, 4], [0, -3])
    b[[k for k in all_codes if k not in (2, 7, 11)]] = 0
    b = quantize_responses(b)
    slot = Slot("zero_response", "code 10 response exactly zero, codes 2, 7 and 11 active", b, [2, 7, 11], 12.0, 116)
    transmit(slot, rng)
    cases.append(slot)

    # code 4 equals code 12 one symbol later, so the forward factor finds code 12 dependent at row 1
    rng = np.random.default_rng(117)
    b = standard_responses(rng, [0, 3], [0, -3])
    b[12] = 0
    b[12, :15] = spreading_codes(rng)[12, :15] * np.abs(b).max() / 2
    b[4] = 0
    b[4, 16:] = b[12, :15]
    b[[k for k in all_codes if k not in (0, 4, 8, 12, 14)]] = 0
    b = quantize_responses(b)
    slot = Slot("mid_death", "code 4 response is code 12 delayed 16 chips, codes 0, 8 and 14 active beside code 4", b,
                [0, 4, 8, 14], 20.0, 117)
    transmit(slot, rng)
    cases.append(slot)

    cases.append(workload("m_max", 118, all_codes, [0, 15], [0, 0], 20.0,
                          "two equal paths 15 chips apart, 16 codes active"))

    for name, offset_db in (("noise_below", 0.2), ("noise_above", -0.2)):
        # at 3 dB the noise-only code lies within 12 dB of the strongest, so the ECO revision keeps it too
        slot = workload(name, 119, [1, 8, 14], [0, 2, 6], [0, -3, -6], 3.0,
                        f"codes 1, 8 and 14 active at 3 dB, code 5 noise only, mean power {abs(offset_db)} dB "
                        f"{'below' if offset_db > 0 else 'above'} the threshold", live=[1, 5, 8, 14])
        slot.threshold_offset_db = offset_db
        cases.append(slot)

    # with code 13 alone in the refactor, only its own pivots decide when that factor settles
    cases.append(workload("single_code", 120, [13], [0, 5, 11], [0, -2, -4], 10.0,
                          "code 13 active and code 6 noise only, refactor over one code", live=[6, 13]))
    slot = workload("low_snr", 121, [0, 1, 3, 4, 6, 8, 9, 11, 12, 14], [0, 1, 3], [0, -3, -6], 5.0,
                    "10 codes active at a chip SNR of 5 dB, lower threshold")
    slot.threshold = int(round(16 * 1.6 * slot.noise_power))
    cases.append(slot)

    # four codes keep the slot short for the back-pressure run that plays it twice
    cases.append(workload("base_wrap", 122, [2, 9, 13], [0, 6], [0, -2], 12.0,
                          "four codes with responses, code 8 noise only, field 1 wraps past the buffer end, field 2 below it",
                          field_base=(800, 300), live=[2, 8, 9, 13]))

    # seven responses at a chip SNR of 8 dB still leave code 5's noise-enhanced power 18 dB above the strongest live code
    rng = np.random.default_rng(291)
    gains = [0.0] * jd.CODES
    gains[5] = -29.365
    b = standard_responses(rng, [0, 3, 7], [0, -3, -6], gains)
    live = [4, 5, 6, 7, 8, 12, 14]
    b[[k for k in all_codes if k not in live]] = 0
    slot = Slot("noise_dead", "seven codes with responses, code 5's 29.4 dB below the others, dead at the noise pivot only",
                quantize_responses(b), live, 8.0, 291)
    transmit(slot, rng)
    cases.append(slot)

    # code 2 clears the floor in every forward row but not at backward row 1, so B' of the last backward row has no code 2.
    # Seven responses give misreads of B and B' only small changes of G, so the symbol powers put codes 1, 6 and 10 just
    # above their keep boundaries and codes 5 and 8 just below theirs, where such a change still flips a keep bit.
    rng = np.random.default_rng(604)
    gains = [0.0] * jd.CODES
    gains[2] = -29.0123
    b = standard_responses(rng, [0, 3, 7], [0, -1, -4], gains)
    live = [1, 2, 5, 6, 8, 9, 10]
    b[[k for k in all_codes if k not in live]] = 0
    slot = Slot("death_backward", "seven codes with responses at a chip SNR of 0 dB, code 2's 29 dB below the others, "
                "dead from backward row 1, code 9 noise only", quantize_responses(b), [k for k in live if k != 9], 0.0,
                604, threshold=13386168, symbol_db={1: -0.997, 5: 2.013, 6: 0.641, 8: 0.716, 10: -0.481})
    transmit(slot, rng)
    cases.append(slot)

    # code 1 crosses the floor at row 4, the last stored row, so B of that row keeps code 1's row and column
    slot = weak_slot("death_last_row", 118, [0, 15], [0, 0], 1, -27.86, without(10, 15), 15.0,
                     "code 1 response 27.86 dB below the others on two equal paths, dead at the last forward row, "
                     "codes 10 and 15 noise only")
    slot.threshold_offset_db = 0.15
    cases.append(slot)

    # B_(M-1) is not zero on these channels, so the live column that the moves of the reused row leave at the dead
    # code's position changes the gains, and each noise-only code sits between its keep boundaries with and without it
    even = [0, 2, 4, 6, 8, 10, 12, 14]
    cases.append(moved_column_slot("moved_column_m3", 300, [0, 6], [0, -2], even, 2, -31.25, True, 6, 5.0,
                                   "eight responses on paths 0 and 6 chips, code 2 on one path 31.25 dB below the "
                                   "others and dead at row 1 of 3, code 6 noise only at its keep boundary"))
    cases.append(moved_column_slot("moved_column_m4", 301, [0, 10], [0, -1], even, 2, -32.0, True, 6, 5.0,
                                   "eight responses on paths 0 and 10 chips, code 2 on one path 32 dB below the "
                                   "others and dead at row 2 of 4, code 6 noise only at its keep boundary"))
    cases.append(moved_column_slot("moved_column_m5", 301, [0, 12], [0, -1], [1, 2, 4, 7, 9, 11, 12, 14], 2, -29.2,
                                   False, 11, 5.0, "eight responses on paths 0 and 12 chips, code 2 29.2 dB below "
                                   "the others and dead at row 3 of 5, code 11 noise only at its keep boundary"))

    # the noise-only code is the last one, so this slot also gives the codes run its drop at the last code
    slot = workload("out_saturate", 123, [0, 6, 11], [0, 2], [0, -3], 12.0,
                    "output scale that saturates symbols, code 15 noise only", live=[0, 6, 11, 15])
    slot.out_shift += 4
    cases.append(slot)

    # on one path the codes are orthogonal, so the strong code leaves no rounding in the others' symbols
    cases.append(scale_slot("scale_base", "codes 2, 6, 9 and 13 at equal amplitude, one path, no noise", 1))
    cases.append(scale_slot("scale_strong", "scale_base with code 13 raised by 18 dB", 8))

    # the responses and chips of scale_base, so that the testbench writes no response word for it
    slot = scale_slot("all_drop", "scale_base with the threshold at its largest value", 1)
    slot.threshold = 0xFFFFFF
    cases.append(slot)
    return cases + eco_cases()


def place_threshold(slot):
    """Sets THRESHOLD so that the noise-only code sits the given offset from the keep boundary."""
    result = run(slot)
    rank = result.ranking
    code = [k for k in result.live if k not in slot.active][0]
    exponent = rank["exponent"]
    left = rank["p_mant"][code] * 2.0 ** exponent
    boundary = left / (44 * rank["g_mant"][code])
    slot.threshold = int(round(boundary * 10 ** (slot.threshold_offset_db / 10)))


def keep_boundaries(slot, result):
    """THRESHOLD at which the boundary code's keep bit changes, with the model's gains and with the faulty ones."""
    code = slot.boundary_code
    bounds = []
    for noise in (result.noise, faulty_moved_column_noise(result)):
        rank = jd.rank(result.solution1, result.live, noise, result.s_t, result.s_y, 0, jd.Stats(), slot.eco)
        bounds.append(rank["p_mant"][code] * 2.0 ** rank["exponent"] / (44 * rank["g_mant"][code]))
    return bounds


def place_between_gains(slot):
    """Sets THRESHOLD midway in dB between the boundary code's two keep boundaries, so that the model keeps the code
    and gains with the moved column's products subtracted twice drop it."""
    slot.threshold = int(round(np.sqrt(np.prod(keep_boundaries(slot, run(slot))))))


def read_block(row, mask, rows=True, columns=True):
    """The off-diagonal block of a stored row as a reader sees it that addresses the block with another mask."""
    stored = list(row.columns)

    def source(code, moved):
        if not moved:
            return code
        n = mask.index(code)
        return stored[n] if n < len(stored) else None

    seen = jd.FactorRow(row.index, list(mask), live=list(row.live))
    seen.columns = list(mask) if columns else stored
    for a in mask:
        entries = row.off.get(source(a, rows), {})
        seen.off[a] = {k: entries.get(source(k, columns), (0, 0)) for k in seen.columns}
    return seen


def misread_checks(slot, result):
    """Keep decisions when the noise phase addresses B or B' with a mask other than the block's own."""
    if result.noise is None:
        return []
    forward, backward = result.forward, result.backward
    masks = {"the live mask": result.live, "the mask of row M - 1": forward.rows[-1].columns,
             "the backward live mask": backward.live}
    reads = {(True, True): "rows and columns", (True, False): "rows", (False, True): "columns"}
    keep = result.ranking["keep"]
    checks = []
    seen_masks = []
    for label, mask in masks.items():
        if mask in seen_masks:
            continue
        seen_masks.append(mask)
        for block, fac in (("B", forward), ("B'", backward)):
            if fac.rows[-1].columns == mask:
                continue
            for (rows, columns), what in reads.items():
                wrong = jd.Factor(fac.rows[:-1] + [read_block(fac.rows[-1], mask, rows, columns)], fac.unsettled)
                noise = jd.noise_factor(result.t0, wrong if block == "B" else forward,
                                        wrong if block == "B'" else backward, result.floor, jd.Stats())
                ranking = jd.rank(result.solution1, result.live, noise, result.s_t, result.s_y, slot.threshold,
                                  jd.Stats(), slot.eco)
                flips = [k for k in result.live if ranking["keep"][k] != keep[k]]
                checks.append((f"{block} {what} over {label}", noise["g"] != result.noise["g"], flips))
    return checks


def moved_column_deaths(fac):
    """Codes dead in row M - 2, each with the live code whose column the two moves of the reused row leave at the
    dead code's position."""
    if fac.count < 2:
        return {}
    before, last = fac.rows[-2], fac.rows[-1]
    left = {}
    for n, code in enumerate(before.codes):
        if before.dead[code] and n < len(last.codes):
            left[code] = last.codes[n]
    return left


def faulty_moved_column_noise(result):
    """Noise factor with B_(M-1) read over the mask of row M - 2 after the moves, so that every dead code's position
    holds a copy of a live code's column and N subtracts that column's products twice. Used only to choose case data
    on which the faulty gains would decide differently, never as the reference."""
    forward = result.forward
    left = moved_column_deaths(forward)
    last = forward.rows[-1]
    seen = jd.FactorRow(last.index, list(last.codes), live=list(last.live))
    seen.columns = list(forward.rows[-2].codes)
    for a in last.codes:
        seen.off[a] = {k: last.off[a][left[k]] if k in left else last.off[a].get(k, (0, 0)) for k in seen.columns}
    faulty = jd.Factor(forward.rows[:-1] + [seen], forward.unsettled)
    return jd.noise_factor(result.t0, faulty, result.backward, result.floor, jd.Stats())


# files

def hex_lines(words, digits):
    return "".join(f"{w:0{digits}x}\n" for w in words)


def write_case(slot, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    base = slot.field_base[0] | (slot.field_base[1] << 16)
    (folder / "registers.hex").write_text(hex_lines([slot.threshold, base, slot.out_shift], 8))
    words = []
    for k in range(jd.CODES):
        for n in range(32):
            if n < jd.TAPS:
                re, im = int(slot.responses[k, n].real), int(slot.responses[k, n].imag)
                words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
            else:
                words.append(0)
    (folder / "responses.hex").write_text(hex_lines(words, 8))
    (folder / "chips.hex").write_text(hex_lines([((im & 0xFFF) << 12) | (re & 0xFFF) for re, im in slot.buffer], 6))
    (folder / "status.hex").write_text(hex_lines([result.status], 8))
    symbols = jd.symbol_words(result)
    (folder / "symbols.hex").write_text(hex_lines([len(symbols)], 10) + hex_lines(symbols, 10))


def value(v):
    return f"{v[0]:7d} {v[1]:7d}  {((v[1] & 0xFFFF) << 16) | (v[0] & 0xFFFF):08x}"


def mask(codes):
    return f"{sum(1 << k for k in codes):04x}"


def dump_factor(lines, fac, title):
    lines.append(f"{title} rows {fac.count} unsettled {int(fac.unsettled)}")
    for row in fac.rows:
        lines.append(f"row {row.index} codes {mask(row.codes)} live {mask(row.live)} columns {mask(row.columns)} "
                     f"settled {int(row.settled)}")
        for a in row.codes:
            lines.append(f"  pivot {a:2d} d {row.d[a]:11d} m {row.m[a]:5d} e {row.e[a]:3d} dead {int(row.dead[a])}")
        for a in row.codes:
            for b in row.columns:
                lines.append(f"  B {a:2d} {b:2d} {value(row.off[a][b])}")
        for a in row.codes:
            for b, v in row.lower[a].items():
                lines.append(f"  L {a:2d} {b:2d} {value(v)}")


def dump_solution(lines, solution, live):
    for f, (z, x) in enumerate(solution):
        for name, vector in (("z", z), ("x", x)):
            for s in range(jd.SYMBOLS):
                for k in live:
                    lines.append(f"{name} {f + 1} {s:2d} {k:2d} {value(vector[s][k])}")


def dump(slot, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stats = result.stats
    lines = [f"case {slot.name}: {slot.note}",
             f"seed {slot.seed} snr_db {slot.snr_db} active {mask(slot.active)} alpha {slot.alpha:.6g} "
             f"noise_power {slot.noise_power:.6g}",
             f"threshold {slot.threshold} field_base {slot.field_base[0]} {slot.field_base[1]} out_shift {slot.out_shift}",
             f"D_max {result.d_max} sT {result.s_t} M_e {result.chip_max} sY {result.s_y} floor {result.floor}",
             "D " + " ".join(str(v) for v in result.energy)]
    if result.forward is not None:
        lines.append(f"forward rows {result.forward.count} live {mask(result.live)}")
    if result.backward is not None:
        lines.append(f"backward rows {result.backward.count} live {mask(result.backward.live)}")
    if result.refactor is not None:
        lines.append(f"refactor rows {result.refactor.count} live {mask(result.refactor.live)}")
    lines.append(f"surviving {mask(result.surviving)} status {result.status:08x} symbols {len(result.symbols)}")
    lines.append("macs " + " ".join(f"{p} {stats.macs[p]}" for p in jd.PHASES) + f" total {sum(stats.macs.values())}")
    lines.append("saturations " + " ".join(f"{p}/{n} {c}" for (p, n), c in sorted(stats.saturations.items())))
    lines.append(f"accumulator_overflows {stats.overflows}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")

    lines = []
    for i in range(jd.CODES):
        for j in range(jd.CODES):
            lines.append(f"T0 {i:2d} {j:2d} {value(result.t0[i][j])}")
    for i in range(jd.CODES):
        for j in range(jd.CODES):
            lines.append(f"T1 {i:2d} {j:2d} {value(result.t1[i][j])}")
    (folder / "correlation.txt").write_text("\n".join(lines) + "\n")

    lines = [f"y {f + 1} {s:2d} {k:2d} {value(result.y[f][s][k])}"
             for f in range(2) for s in range(jd.SYMBOLS) for k in range(jd.CODES)]
    (folder / "match.txt").write_text("\n".join(lines) + "\n")

    for name, fac in (("forward", result.forward), ("backward", result.backward), ("refactor", result.refactor)):
        if fac is not None:
            lines = []
            dump_factor(lines, fac, name)
            (folder / f"factor_{name}.txt").write_text("\n".join(lines) + "\n")

    if result.noise is not None:
        noise = result.noise
        lines = []
        for a in result.live:
            d = noise["d"][a]
            lines.append(f"pivot {a:2d} d {d if d is not None else 'none':>11} m {noise['m'][a]:5d} "
                         f"e {noise['e'][a]:3d} dead {int(noise['dead'][a])}")
        for a in noise["alive"]:
            for b, v in noise["lower"][a].items():
                lines.append(f"C {a:2d} {b:2d} {value(v)}")
        for (a, b), v in sorted(noise["w"].items()):
            lines.append(f"W {a:2d} {b:2d} {value(v)}")
        for k in range(jd.CODES):
            lines.append(f"G {k:2d} {noise['g'][k]}")
        (folder / "noise.txt").write_text("\n".join(lines) + "\n")

    if result.ranking is not None:
        rank = result.ranking
        lines = [f"P_max {rank['p_max']} eP {rank['e_p']} G_max {rank['g_max']} eG {rank['e_g']} E {rank['exponent']}"]
        for k in range(jd.CODES):
            lines.append(f"code {k:2d} P {rank['power'][k]:12d} Pm {rank['p_mant'][k]:6d} "
                         f"Gm {rank['g_mant'][k]:6d} keep {rank['keep'][k]}")
        (folder / "rank.txt").write_text("\n".join(lines) + "\n")

    for name, solution, fac in (("solve1", result.solution1, result.forward),
                                ("solve2", result.solution2, result.refactor)):
        if solution is not None:
            lines = []
            dump_solution(lines, solution, fac.live)
            (folder / f"{name}.txt").write_text("\n".join(lines) + "\n")

    lines = []
    words = jd.symbol_words(result)
    for n, ((code, v), word) in enumerate(zip(result.symbols, words)):
        lines.append(f"{n:3d} code {code:2d} field {n % 44 // 22 + 1} symbol {n % 22:2d} {value(v)}  {word:010x}")
    (folder / "symbols.txt").write_text("\n".join(lines) + "\n")


def claims(slot, result):
    keep = result.surviving
    dropped = [k for k in range(jd.CODES) if k not in keep]
    inactive = [k for k in range(jd.CODES) if k not in slot.active]
    name = slot.name
    checks = []
    if name.startswith("workload"):
        checks.append(len(dropped) >= 1 and result.refactor is not None)
    if name in ("drop_first", "drop_middle", "drop_last", "weak_45db", "zero_response", "base_wrap",
                "out_saturate", "noise_below") or name.startswith("workload") or name == "low_snr":
        checks.append(dropped == inactive)
    if name == "no_drop":
        checks.append(len(keep) == 16 and result.refactor is None)
    if name == "noise_above":
        checks.append(5 in keep and keep == result.live and result.refactor is None)
    if name == "all_drop":
        checks.append(not keep and not result.symbols)
    if name in ("weak_45db", "zero_response"):
        weak = 6 if name == "weak_45db" else 10
        checks.append(result.live == slot.active and result.forward.rows[0].dead[weak])
    if name == "weak_45db":
        # the codes without a response stand in for zero_response in the pivots run
        zero = [k for k in range(jd.CODES) if not np.any(slot.responses[k])]
        checks.append(len(zero) == 12 and all(result.forward.rows[0].dead[k] for k in zero))
    if name == "mid_death":
        first = result.forward.rows[0]
        checks.append(not first.dead[12] and result.forward.rows[1].dead[12] and dropped == inactive)
    if name == "m_max":
        checks.append(result.forward.count == 5 and result.forward.unsettled and result.unsettled)
    if name == "death_backward":
        died = [row.index for row in result.backward.rows if row.dead.get(2)]
        checks.append(2 in result.live and died == [1] and result.backward.count > 2
                      and result.noise["dead"][2] and [k for k in result.live if k not in keep] == [2, 5, 8, 9])
    if name == "death_last_row":
        died = [row.index for row in result.forward.rows if row.dead.get(1)]
        checks.append(died == [result.forward.count - 1] and dropped == [1, 10, 15])
    if name.startswith("death_"):
        # every misread that moves a noise value must show in the keep decisions
        misreads = misread_checks(slot, result)
        checks.append(misreads and all(flips or not changed for _, changed, flips in misreads))
    if name.startswith("moved_column_"):
        rows = int(name[-1])
        forward = result.forward
        died = [row.index for row in forward.rows if row.dead.get(slot.weak_code)]
        left = moved_column_deaths(forward)
        last = forward.rows[-1]
        moved = [last.off[a][left[slot.weak_code]] for a in last.codes] if slot.weak_code in left else []
        faulty = jd.rank(result.solution1, result.live, faulty_moved_column_noise(result), result.s_t, result.s_y,
                         slot.threshold, jd.Stats(), slot.eco)["keep"]
        checks.append(forward.count == rows and died == [rows - 2] and any(v != (0, 0) for v in moved)
                      and keep == result.live and result.refactor is None
                      and [k for k in result.live if not faulty[k]] == [slot.boundary_code]
                      and run(slot, eco=True).status == result.status)
    if name == "noise_dead":
        # a P_max that took code 5 in would drop every live code on the ECO revision
        power = result.ranking["power"]
        checks.append(5 in result.live and result.noise["dead"][5] and [k for k in result.live if k not in keep] == [5]
                      and all(16 * power[k] < power[5] for k in result.live if k != 5))
    if name == "single_code":
        checks.append(keep == [13] and result.refactor is not None and result.refactor.count >= 3)
    if name == "out_saturate":
        checks.append(any(n == "sym" for _, n in result.stats.saturations))
    if name.startswith("scale_"):
        checks.append(keep == slot.active and result.refactor is None and not result.stats.saturations)
    if name.startswith("eco_"):
        checks.append(slot.eco and run(slot, eco=False).surviving == slot.active)
    if name == "eco_boundary":
        mantissa = result.ranking["p_mant"]
        strongest = result.ranking["p_max"] >> result.ranking["e_p"]
        below = {k: 10 * np.log10(strongest / mantissa[k]) for k in (5, 8, 14)}
        checks.append(mantissa[3] == strongest and 16 * mantissa[10] == strongest
                      and 16 * mantissa[12] == strongest - 16 and keep == [3, 5, 8, 10]
                      and all(abs(below[k] - db) < 0.005 for k, db in ((5, 11.9), (8, 12.02), (14, 12.1))))
    if name == "eco_scale_strong":
        checks.append(keep == [SCALE_STRONG] and result.refactor is not None)
    if name == "eco_single_code":
        checks.append(result.live == [7] and keep == [7])
    if name == "eco_multipath":
        checks.append(keep == [1, 4, 6] and result.refactor is not None)
    return all(checks)


def block_exponent(result):
    # x times 2^(sY - sT - 14) is the zero-forcing estimate
    return result.s_y - result.s_t - 14


def check_scale_pair(results):
    """Prints both slots' block exponents, which the stronger code must raise."""
    base, strong = results["scale_base"], results["scale_strong"]
    for name, result in (("scale_base", base), ("scale_strong", strong)):
        print(f"{name:14s} block exponent {block_exponent(result)} (sT {result.s_t}, sY {result.s_y}, "
              f"M_e {result.chip_max}), output shift {14 + result.s_t - result.s_y - result.out_shift}")
    pairs = zip([v for k, v in base.symbols if k == SCALE_CODE], [v for k, v in strong.symbols if k == SCALE_CODE])
    difference = max(abs(abs(a[i]) - abs(b[i])) for a, b in pairs for i in range(2))
    ok = block_exponent(strong) > block_exponent(base)
    print(f"code {SCALE_CODE} magnitudes differ by at most {difference} between the two slots, "
          f"block exponent raised by {block_exponent(strong) - block_exponent(base)}  {'yes' if ok else 'NO'}")
    return ok


def moved_column_readme():
    lines = ["", "In moved_column_m3, moved_column_m4 and moved_column_m5 code 2 dies at its pivot in row M - 2 of the "
             "first factor while the other codes have two paths, so the column moves of the reused row leave a copy of "
             "code 4's nonzero column at code 2's position in B_(M-1) (Camrose-JD specification, Factor memories). "
             "One noise-only code in each has its THRESHOLD halfway in dB between its keep boundary with the gains of "
             "the Arithmetic section and its boundary with gains whose N subtracts the copied column's products a "
             "second time. The reference model keeps every live code and runs no refactor, and a noise phase that "
             "reads the copy drops that code.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - case", "     - paths (chips)", "     - code 2 below the others", "     - M",
             "     - noise-only code", "     - its G_k, without and with the copy", "     - THRESHOLD",
             "     - its keep boundaries, without and with the copy"]
    for slot in [c for c in build_cases() if hasattr(c, "boundary_code")]:
        result = run(slot)
        place_between_gains(slot)
        code = slot.boundary_code
        bounds = keep_boundaries(slot, result)
        gains = (result.noise["g"][code], faulty_moved_column_noise(result)["g"][code])
        lines += [f"   * - {slot.name}", f"     - {', '.join(str(d) for d in slot.paths)}",
                  f"     - {-slot.weak_gain_db:g} dB", f"     - {result.forward.count}", f"     - {code}",
                  f"     - {gains[0]:,}, {gains[1]:,} (+{100 * (gains[1] / gains[0] - 1):.2f}%)",
                  f"     - {slot.threshold:,}", f"     - {bounds[0]:,.0f}, {bounds[1]:,.0f}"]
    return "\n".join(lines) + "\n"

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases")
    parser.add_argument("--dump")
    parser.add_argument("--eco", action="store_true", help="every case with the ECO revision's keep rule")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    # the base cases' expected outputs on the ECO revision never go to tests/cases
    top = ROOT / "build" / "eco" if args.eco else ROOT
    args.cases = args.cases or str(top / "tests" / "cases")
    args.dump = args.dump or str(ROOT / "build" / ("eco_model" if args.eco else "model"))

    cases = build_cases()
    if args.names:
        cases = [c for c in cases if c.name in args.names]
    differ = []
    failed = 0
    results = {}
    print(f"{'case':16s} {'status':8s} surv keep  live  unset fwd bwd ref symbols macs    ok")
    for slot in cases:
        if hasattr(slot, "threshold_offset_db"):
            place_threshold(slot)
        if hasattr(slot, "boundary_code"):
            place_between_gains(slot)
        if args.eco and not slot.eco:
            slot.eco = True
            if run(slot, eco=False).status != run(slot).status:
                differ.append(slot.name)
        result = run(slot)
        results[slot.name] = result
        write_case(slot, result, Path(args.cases) / slot.name)
        dump(slot, result, Path(args.dump) / slot.name)
        # the base cases' claims hold for the base revision only
        ok = claims(slot, result) if not args.eco or slot.name.startswith("eco_") else True
        failed += not ok
        rows = [f.count if f is not None else 0 for f in (result.forward, result.backward, result.refactor)]
        print(f"{slot.name:16s} {result.status:08x} {len(result.surviving):4d} {mask(result.surviving)} "
              f"{mask(result.live)}  {int(result.unsettled)}    {rows[0]}   {rows[1]}   {rows[2]}   "
              f"{len(result.symbols):5d}  {sum(result.stats.macs.values()):6d}  {'yes' if ok else 'NO'}")
    for slot in cases:
        for what, changed, flips in misread_checks(slot, results[slot.name]):
            print(f"{slot.name:16s} misread of {what:46s} G {'changed' if changed else 'same   '} "
                  f"keep flips {' '.join(str(k) for k in flips) or 'none'}")
    if args.eco:
        print(f"cases whose STATUS differs from the base revision: {' '.join(differ) or 'none'}")
    elif "scale_base" in results and "scale_strong" in results:
        failed += not check_scale_pair(results)
    (Path(args.cases) / "README.rst").write_text(
        "Generated by model/generate_cases.py; do not edit. The folder golden/ is the exception: "
        "it is generated by scripts/record_golden_trace.sh, as its own README says.\n" + moved_column_readme())
    if not args.eco:
        # the ECO revision's bench runs: the base runs, with the codes run also playing the eco_* cases
        runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
        lines = [line + " +eco" if line == "+test=codes" else line for line in runs]
        (Path(args.cases) / "eco_runs.txt").write_text("".join(line + "\n" for line in lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
