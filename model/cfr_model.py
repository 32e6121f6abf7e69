# ----------------------------------------------------------------------------
# cfr_model.py : bit-exact reference model of Arucast-CFR
# ----------------------------------------------------------------------------
import math
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
GENERATORS      = 2
BLOCK           = 256
OVERLAP         = 32
WINDOW          = BLOCK + 2 * OVERLAP
BLOCK_WORDS     = BLOCK // 2
TAPS            = 64
CENTRE          = 32
EDGE            = 32
SPACING         = 64
LATENCY         = 952
DRAIN_DELAY     = 874
THRESHOLD_RESET = 0x4000

# Pass timing, as slack from a window's last word to the block's first drain
# strobe, both counted at the input. A block whose slack is at least 708
# cycles has finished both passes (specification, section 6.3). The passes
# cannot end within 690 cycles, because 640 reads are followed by the
# 33-sample delay line and the scale unit's 20 cycles. Below 20 cycles nothing
# can have been claimed or written back, so an abandoned block leaves as it
# was captured. Slack between 690 and 708 cycles decides nothing and is
# refused.
ABANDON_SLACK   = 20
LATE_SLACK      = 690
ON_TIME_SLACK   = 708

ZERO = (0, 0)


class Control(NamedTuple):
    enable: int
    threshold: int
    pulse: tuple


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def saturate(value):
    return max(-32768, min(32767, value))


def power(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def excess(sample, threshold):
    magnitude = power(sample)
    root = math.isqrt(magnitude)
    if root * root != magnitude:
        root += 1
    ratio = (threshold << 16) // root
    scale = 65536 - ratio
    return (away_from_zero(sample[0] * scale), away_from_zero(sample[1] * scale))


def away_from_zero(value):
    if value >= 0:
        return -((-value) >> 16)
    return value >> 16


def product(excess_value, tap):
    real = excess_value[0] * tap[0] - excess_value[1] * tap[1]
    imaginary = excess_value[0] * tap[1] + excess_value[1] * tap[0]
    return (real >> 12, imaginary >> 12)


def is_peak(previous, current, following, limit):
    return current > limit and current > previous and current >= following


# ----------------------------------------------------------------------------
# Words and registers
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    return [(signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16))]


def pack_word(first, second):
    value = 0
    for shift, part in ((0, first[0]), (16, first[1]), (32, second[0]), (48, second[1])):
        value |= (part & 0xFFFF) << shift
    return value


def words_to_samples(words):
    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    return samples


def samples_to_words(samples):
    return [pack_word(samples[i], samples[i + 1]) for i in range(0, len(samples), 2)]


def tap_from_register(value):
    return (signed(value, 14), signed(value >> 14, 14))


def tap_to_register(tap):
    return (tap[0] & 0x3FFF) | ((tap[1] & 0x3FFF) << 14)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class EngineClaim(NamedTuple):
    position: int
    pass_number: int
    generator: int
    excess: tuple


class EngineResult(NamedTuple):
    first_pass: list
    second_pass: list
    claims: list
    left_records: list
    right_records: list

    @property
    def count(self):
        return len(self.claims)


def subtract_pulses(samples, claims, pulse):
    sums = [[0, 0] for _ in samples]
    for centre, _generator, excess_value in claims:
        for k in range(TAPS):
            index = centre - CENTRE + k
            if 0 <= index < len(samples):
                real, imaginary = product(excess_value, pulse[k])
                sums[index][0] += real
                sums[index][1] += imaginary
    return [(saturate(x[0] - s[0]), saturate(x[1] - s[1])) for x, s in zip(samples, sums)]


def engine_pass(window, pulse, generators, threshold):
    powers = [power(x) for x in window]
    limit = threshold * threshold
    last = [None] * generators
    claims = []
    for w in range(OVERLAP, OVERLAP + BLOCK):
        if not is_peak(powers[w - 1], powers[w], powers[w + 1], limit):
            continue
        for g in range(generators):
            if last[g] is None or w >= last[g] + SPACING:
                last[g] = w
                claims.append((w, g, excess(window[w], threshold)))
                break
    return subtract_pulses(window, claims, pulse), claims


def run_engine(window, control, generators=GENERATORS, zero_left=False):
    if len(window) != WINDOW:
        raise ValueError("an engine window holds %d samples" % WINDOW)
    if zero_left:
        window = [ZERO] * OVERLAP + list(window[OVERLAP:])
    if not control.enable:
        return EngineResult(list(window), list(window), [], [], [])

    first, first_claims = engine_pass(window, control.pulse, generators, control.threshold)
    second, second_claims = engine_pass(first, control.pulse, generators, control.threshold)

    claims = []
    for pass_number, found in ((1, first_claims), (2, second_claims)):
        for w, g, c in found:
            claims.append(EngineClaim(w - OVERLAP, pass_number, g, c))
    left = [(c.position, c.excess) for c in claims if c.position < EDGE]
    right = [(c.position, c.excess) for c in claims if c.position >= BLOCK - EDGE]
    return EngineResult(first, second, claims, left, right)


# ----------------------------------------------------------------------------
# Stitcher
# ----------------------------------------------------------------------------
class CoreBlock(NamedTuple):
    samples: list
    control: Control
    left_records: list
    right_records: list


class StitchClaim(NamedTuple):
    sample: int
    block: int
    position: int
    excess: tuple


class StitchResult(NamedTuple):
    corrected: list
    output: list
    claims: list


def stitch(blocks):
    raw = [x for block in blocks for x in block.samples]
    total = len(raw)

    # Edge correction
    sums = [[0, 0] for _ in raw]
    for b, block in enumerate(blocks):
        base = b * BLOCK
        records = []
        if b > 0:
            records += [(p, c, base - BLOCK, base) for p, c in block.left_records]
        if b + 1 < len(blocks):
            records += [(p, c, base + BLOCK, base + 2 * BLOCK) for p, c in block.right_records]
        for p, c, low, high in records:
            for k in range(TAPS):
                index = base + p - CENTRE + k
                if low <= index < min(high, total):
                    real, imaginary = product(c, block.control.pulse[k])
                    sums[index][0] += real
                    sums[index][1] += imaginary
    corrected = [(saturate(x[0] - s[0]), saturate(x[1] - s[1])) for x, s in zip(raw, sums)]

    # Detection and claims
    powers = [power(x) for x in corrected]
    claims = []
    last = None
    for n in range(total - 1):
        b, position = divmod(n, BLOCK)
        control = blocks[b].control
        if not control.enable:
            continue
        if not ((position < EDGE and b > 0) or position >= BLOCK - EDGE):
            continue
        previous = powers[n - 1] if n > 0 else 0
        if not is_peak(previous, powers[n], powers[n + 1], control.threshold ** 2):
            continue
        if last is None or n >= last + SPACING:
            last = n
            claims.append(StitchClaim(n, b, position, excess(corrected[n], control.threshold)))

    # Cancellation
    output = list(corrected)
    for claim in claims:
        pulse = blocks[claim.block].control.pulse
        for k in range(TAPS):
            index = claim.sample - CENTRE + k
            if 0 <= index < total:
                real, imaginary = product(claim.excess, pulse[k])
                x = corrected[index]
                output[index] = (saturate(x[0] - real), saturate(x[1] - imaginary))
    for n in range(total):
        if not blocks[n // BLOCK].control.enable:
            output[n] = raw[n]
    return StitchResult(corrected, output, claims)


# ----------------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------------
class SequenceResult(NamedTuple):
    words: list
    tlast: list
    counts: list
    engines: list
    stitcher: StitchResult


def run_sequence(words, controls, generators=GENERATORS, abandoned=frozenset()):
    samples = words_to_samples(words)
    block_total = -(-len(samples) // BLOCK)
    if len(controls) < block_total:
        raise ValueError("one control set is needed for every block")

    engines = []
    cores = []
    for b in range(block_total):
        start = b * BLOCK
        core = samples[start:start + BLOCK]
        complete = len(samples) >= start + BLOCK + OVERLAP
        if controls[b].enable and complete and b not in abandoned:
            left = samples[max(0, start - OVERLAP):start]
            window = [ZERO] * (OVERLAP - len(left)) + left + samples[start:start + BLOCK + OVERLAP]
            result = run_engine(window, controls[b], generators)
            engines.append(result)
            cores.append(CoreBlock(result.second_pass[OVERLAP:OVERLAP + BLOCK], controls[b],
                                   result.left_records, result.right_records))
        else:
            engines.append(None)
            cores.append(CoreBlock(core, controls[b], [], []))

    stitched = stitch(cores)

    counts = []
    for b in range(block_total):
        if len(cores[b].samples) < BLOCK:
            break
        engine_count = engines[b].count if engines[b] else 0
        counts.append(engine_count + sum(1 for c in stitched.claims if c.block == b))

    out_words = samples_to_words(stitched.output)
    tlast = [int(i % BLOCK_WORDS == BLOCK_WORDS - 1) for i in range(len(out_words))]
    return SequenceResult(out_words, tlast, counts, engines, stitched)


# ----------------------------------------------------------------------------
# Pass timing
# ----------------------------------------------------------------------------
def block_timing(word_cycles):
    """Class of every block of a sequence from the cycles its words entered."""
    classes = []
    for b in range(-(-len(word_cycles) // BLOCK_WORDS)):
        first = b * BLOCK_WORDS
        last = first + BLOCK_WORDS + OVERLAP // 2 - 1
        if last >= len(word_cycles):
            classes.append(("abandoned", None))
            continue
        slack = word_cycles[first] + DRAIN_DELAY - word_cycles[last]
        if slack >= ON_TIME_SLACK:
            classes.append(("on time", slack))
        elif slack < ABANDON_SLACK:
            classes.append(("abandoned", slack))
        elif slack < LATE_SLACK:
            classes.append(("late", slack))
        else:
            classes.append(("undecided", slack))
    return classes
