#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Testbench case folders from fixed seeds
# =============================================================================

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tkr_model as model

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASE_NAMES = ["workload", "short", "banks", "special", "control", "framing", "fill"]
SIZE_LIMIT = 4 * 1024 * 1024

# -----------------------------------------------------------------------------
# Deterministic values
# -----------------------------------------------------------------------------

class Source:
    # Only getrandbits is used, so the cases do not depend on how a Python
    # release maps the generator onto floats or ranges.

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def bits(self, count):
        return self.generator.getrandbits(count)

    def below(self, limit):
        width = max(limit - 1, 1).bit_length()
        while True:
            value = self.generator.getrandbits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def pick(self, items):
        return items[self.below(len(items))]

    def sample(self, limit, count):
        chosen = []
        while len(chosen) < count:
            value = self.below(limit)
            if value not in chosen:
                chosen.append(value)
        return chosen

    def normal_integer(self):
        # Irwin-Hall sum of four 12-bit uniforms, sigma about 2365
        return sum(self.bits(12) for _ in range(4)) - 2 * 4096


def bf16_from_scaled(numerator, shift):
    # numerator * 2^-shift, rounded to nearest even
    sign = 0x8000 if numerator < 0 else 0
    size = abs(numerator)
    if size == 0:
        return sign
    length = size.bit_length()
    exponent = length - 1 - shift + 127
    if length > 8:
        drop = length - 8
        kept = size >> drop
        rest = size - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 256:
                kept >>= 1
                exponent += 1
    else:
        kept = size << (8 - length)
    if not 1 <= exponent <= 254:
        raise ValueError("value outside the BF16 normal range")
    return sign | (exponent << 7) | (kept & 0x7F)


def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def random_normal_value(source, low, high):
    return bf16(source.bits(1), source.between(low, high), source.bits(7))


# -----------------------------------------------------------------------------
# Token builders
# -----------------------------------------------------------------------------

def empty_token(beats):
    return [[0] * model.CHANNELS_PER_BEAT for _ in range(beats)]


def place(token, beat, partition, lane, value):
    token[beat][model.LANES * partition + lane] = value


def activation_gains(source):
    # most channels unit gain, a few louder or quieter
    return [source.pick([0, 0, 0, 0, 0, 0, 1, -1, 2]) for _ in range(model.CHANNELS_PER_BEAT)]


def activation_token(source, beats, gains):
    token = empty_token(beats)
    for beat in range(beats):
        for channel in range(model.CHANNELS_PER_BEAT):
            token[beat][channel] = bf16_from_scaled(source.normal_integer(), 12 - gains[channel])

    for _ in range(source.between(2, 6)):
        beat = source.below(beats)
        channel = source.below(model.CHANNELS_PER_BEAT)
        size = source.between(16, 255)
        token[beat][channel] = bf16_from_scaled(-size if source.bits(1) else size, 0)
    return token


def random_token(source, beats, low=112, high=140):
    token = empty_token(beats)
    for beat in range(beats):
        for channel in range(model.CHANNELS_PER_BEAT):
            token[beat][channel] = random_normal_value(source, low, high)
    return token


def mixed_token(source, beats):
    token = empty_token(beats)
    for beat in range(beats):
        for channel in range(model.CHANNELS_PER_BEAT):
            draw = source.below(100)
            if draw < 2:
                value = bf16(source.bits(1), 255, source.bits(7))
            elif draw < 6:
                value = bf16(source.bits(1), 0, source.bits(7))
            elif draw < 8:
                value = bf16(source.bits(1), 0, 0)
            else:
                value = random_normal_value(source, 1, 254)
            token[beat][channel] = value
    return token


def token_stream(tokens):
    stream = []
    for token in tokens:
        for beat, data in enumerate(token):
            stream.append((int(beat == 0), data))
    return stream


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    source = Source(0x5EED_0001)
    gains = activation_gains(source)
    tokens = [activation_token(source, 64, gains) for _ in range(34)]
    return 16, 4096, token_stream(tokens)


def case_short():
    source = Source(0x5EED_0002)
    gains = activation_gains(source)
    tokens = [activation_token(source, 32, gains) for _ in range(12)]
    return 4, 2048, token_stream(tokens)


def bank_token(source, channels):
    token = random_token(source, 64, 100, 120)
    for slot, (beat, partition, lane) in enumerate(channels):
        place(token, beat, partition, lane, bf16(source.bits(1), 140, 127 - 4 * slot))
    return token


def case_banks():
    source = Source(0x5EED_0003)

    # at most two large values per partition and beat, so they survive
    # whatever the survivor count
    bank_zero = [(beat, 0, lane) for beat in range(8) for lane in source.sample(4, 2)]
    bank_zero = [(beat, partition, 2 * lane) for beat, partition, lane in bank_zero]
    bank_last = [(beat, 7, 2 * lane + 1) for beat in range(8, 16) for lane in source.sample(4, 2)]
    spread = []
    for bank in range(model.BANKS):
        partition, parity = divmod(bank, 2)
        spread.append((source.below(64), partition, 2 * source.below(4) + parity))
    order = source.sample(16, 16)
    spread = [spread[index] for index in order]

    tokens = [
        bank_token(source, bank_zero),
        bank_token(source, bank_last),
        bank_token(source, spread),
        random_token(source, 64),
    ]
    return 16, 4096, token_stream(tokens)


def tie_token(source):
    token = random_token(source, 32, 100, 118)
    for beat, partition, lane, value in [
        (5, 2, 1, 0x4300),
        (17, 6, 7, 0xC2F0),
        (30, 4, 0, 0x4280),
    ]:
        place(token, beat, partition, lane, value)

    # six equal magnitudes in one beat of one partition, more than survive
    for lane in range(6):
        place(token, 0, 3, lane, 0xC120 if lane & 1 else 0x4120)
    for beat, partition, lane, value in [
        (0, 1, 6, 0xC120),
        (2, 0, 3, 0x4120),
        (1, 7, 2, 0xC120),
        (9, 5, 4, 0x4120),
        (31, 0, 7, 0xC120),
        (3, 3, 1, 0x4120),
    ]:
        place(token, beat, partition, lane, value)
    return token


def signed_zero_token(source):
    token = empty_token(32)
    for beat in range(32):
        for channel in range(model.CHANNELS_PER_BEAT):
            mantissa = source.bits(7) if source.bits(1) else 0
            token[beat][channel] = bf16(source.bits(1), 0, mantissa)

    # block 0 of partition 4 peaks at exponent 1, block 2 of partition 5 at 2
    for index, mantissa in enumerate([32, 96, 0, 127, 64, 31, 33, 97]):
        place(token, index % 4, 4, index // 4 * 2, bf16(index & 1, 1, mantissa))
    for index, (exponent, mantissa) in enumerate([(2, 32), (2, 64), (2, 127), (2, 0),
                                                  (1, 32), (1, 96), (2, 96), (1, 0)]):
        place(token, 8 + index % 4, 5, index // 4 * 3, bf16(index & 1, exponent, mantissa))

    # the selected values sit in the last block of every partition
    for partition in range(model.PARTITIONS):
        place(token, 28 + partition % 4, partition, 5, bf16(partition & 1, 10, 8 * partition))
    return token


def special_value_token(source):
    token = random_token(source, 32, 110, 125)
    for beat, partition, lane, value in [
        (13, 7, 4, 0xFFFF),
        (2, 1, 3, 0x7FC0),
        (2, 5, 3, 0xFFC0),
        (20, 0, 6, 0x7FA0),
        (8, 3, 2, 0x7F81),
        (29, 6, 0, 0xFF81),
        (30, 6, 7, 0x7F80),
    ]:
        place(token, beat, partition, lane, value)

    # six infinities in one beat: two fail to survive and stay in the block
    for lane in range(6):
        place(token, 4, 2, lane, 0xFF80 if lane & 1 else 0x7F80)
    place(token, 5, 2, 0, 0x0000)
    place(token, 5, 2, 1, 0x8000)
    place(token, 5, 2, 2, 0x8011)
    place(token, 6, 2, 3, 0x0055)
    return token


def rounding_block(source, token, partition, first_beat, top):
    # a = (1 + m/128) * 2^(e - top + 2); top sets the scale at top - 2
    pairs = [
        (top, 0),
        (top - 4, 0), (top - 3, 64), (top - 2, 32), (top - 2, 96),
        (top - 1, 32), (top - 1, 96), (top, 32),
        (top, 33), (top, 31), (top, 80), (top, 127),
        (top - 5, 127), (top - 4, 2), (top - 1, 31), (top - 20, 5),
    ]
    values = []
    for exponent, mantissa in pairs:
        values.append(bf16(0, max(exponent, 1), mantissa))
        values.append(bf16(1, max(exponent, 1), mantissa))
    order = source.sample(32, 32)
    for position, index in enumerate(order):
        beat, lane = divmod(position, model.LANES)
        place(token, first_beat + beat, partition, lane, values[index])


def rounding_token(source, tops, selected_value):
    token = random_token(source, 32, 1, 8)
    for partition, top in enumerate(tops):
        rounding_block(source, token, partition, 12, top)
        place(token, partition % 4, partition, 2, selected_value(partition))
    return token


def case_special():
    source = Source(0x5EED_0004)
    tokens = [
        tie_token(source),
        empty_token(32),
        signed_zero_token(source),
        special_value_token(source),
        rounding_token(source, [5, 20, 64, 100, 120, 127, 130, 139],
                       lambda partition: bf16(partition & 1, 150, partition)),
        rounding_token(source, [180, 200, 220, 240, 250, 252, 253, 254],
                       lambda partition: bf16(partition & 1, 255, 64 + partition)),
    ]
    tokens += [mixed_token(source, 32) for _ in range(4)]
    return 8, 2048, token_stream(tokens)


def case_control():
    source = Source(0x5EED_0005)
    tokens = [random_token(source, 36) for _ in range(16)]
    return 6, 2304, token_stream(tokens)


def case_framing():
    source = Source(0x5EED_0006)
    gains = activation_gains(source)
    tokens = [activation_token(source, 32, gains) for _ in range(8)]
    stray = [(0, activation_token(source, 1, gains)[0]) for _ in range(4)]

    stream = stray[:2]
    stream += token_stream(tokens[0:3])

    # act_first wrongly set on beat 20: padding then drops the eleven beats
    # left of the token and one stray beat, so beat 0 of the next token
    # arrives in the first cycle of synchronization
    broken = token_stream([tokens[3]])
    broken[20] = (1, broken[20][1])
    stream += broken
    stream += stray[2:3]

    stream += token_stream([tokens[4]])
    stream += stray[3:4]
    stream += token_stream(tokens[5:8])
    return 5, 2048, stream


def case_fill():
    source = Source(0x5EED_0007)
    tokens = [random_token(source, 64) for _ in range(6)]
    return 16, 4096, token_stream(tokens)


CASES = {
    "workload": (case_workload, 0x5EED_1001),
    "short": (case_short, 0x5EED_1002),
    "banks": (case_banks, 0x5EED_1003),
    "special": (case_special, 0x5EED_1004),
    "control": (case_control, 0x5EED_1005),
    "framing": (case_framing, 0x5EED_1006),
    "fill": (case_fill, 0x5EED_1007),
}


def weight_table(seed):
    source = Source(seed)
    rows = []
    seen = set()
    while len(rows) < 4096:
        row = source.bits(128)
        if row not in seen:
            seen.add(row)
            rows.append(row)
    return rows


# -----------------------------------------------------------------------------
# Case checks
# -----------------------------------------------------------------------------

TIE_RATIOS = [Fraction(numerator, 4) for numerator in (1, 3, 5, 7, 10, 14, 20)]


def block_records(token, lists, counts):
    chosen = model.selected_locals(lists, counts)
    for first in range(0, len(token), model.BLOCK_BEATS):
        for partition in range(model.PARTITIONS):
            values = []
            flags = []
            for beat in range(first, first + model.BLOCK_BEATS):
                for lane in range(model.LANES):
                    values.append(token[beat][model.LANES * partition + lane])
                    flags.append(model.local_index(beat, lane) in chosen[partition])
            yield values, flags, model.block_scale(values, flags)


def check_special(tokens):
    seen = set()
    for token in tokens:
        for values, flags, scale in block_records(token["beats"], token["lists"], token["counts"]):
            free = [value for value, flag in zip(values, flags) if not flag]
            normals = [model.exponent_of(value) for value in free if model.is_normal(value)]
            if scale == model.SPECIAL_SCALE:
                for value in free:
                    if model.exponent_of(value) == 0:
                        seen.add(("special block", "zero" if model.mantissa_of(value) == 0 else "subnormal"))
                    seen.add(("special block sign", model.sign_of(value)))
                continue
            if any(flag and model.is_special(value) for value, flag in zip(values, flags)):
                seen.add("selected special, finite block")
            if not normals:
                if any(model.exponent_of(value) == 0 and model.mantissa_of(value) for value in free):
                    seen.add("subnormal only block")
            elif max(normals) < 3:
                seen.add(("largest exponent", max(normals)))
            for value in free:
                if model.exponent_of(value) == 0 and model.sign_of(value) and not model.mantissa_of(value):
                    seen.add("negative zero")
                if not model.is_normal(value):
                    continue
                ratio = model.element_ratio(value, scale)
                if ratio in TIE_RATIOS:
                    seen.add(("tie", ratio, model.sign_of(value)))
                if ratio > 6:
                    seen.add("saturated")
                if 5 < ratio < 6:
                    seen.add("above five")

    required = {("tie", ratio, sign) for ratio in TIE_RATIOS for sign in (0, 1)}
    required |= {("special block", "zero"), ("special block", "subnormal"),
                 ("special block sign", 0), ("special block sign", 1),
                 "selected special, finite block", "subnormal only block",
                 ("largest exponent", 1), ("largest exponent", 2),
                 "negative zero", "saturated", "above five"}
    missing = required - seen
    if missing:
        raise AssertionError(f"special case misses {sorted(map(str, missing))}")

    zero = tokens[1]
    if any(scale or data for _, scale, data in zero["fp4"]):
        raise AssertionError("all-zero token packs to nonzero output")

    # survivor rule: equal magnitudes in lanes 4 and 5 of partition 3 beat 0
    # lose to higher channels of other beats
    ties = tokens[0]
    taken = [channel for _, channel in ties["selection"]]
    if 28 in taken or 29 in taken or 14 not in taken:
        raise AssertionError(f"tie token selection {taken}")
    if not any(model.sign_of(value) for value, _ in ties["selection"]):
        raise AssertionError("tie token selects no negative value")


def check_banks(tokens):
    expected = [{0}, {15}, set(range(16))]
    for token, banks in zip(tokens, expected):
        found = {model.bank_number(channel) for _, channel in token["selection"]}
        if found != banks:
            raise AssertionError(f"bank case selects banks {sorted(found)}")
    latency = [token["rows"][-1]["edge"] for token in tokens[:3]]
    if latency != [50, 50, 38]:
        raise AssertionError(f"bank case row latency {latency}")


def check_framing(tokens, framing_error):
    padded = [token["padded"] for token in tokens]
    if not framing_error or padded != [False] * 3 + [True] + [False] * 4:
        raise AssertionError(f"framing case tokens {padded}")


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def build_case(name):
    make_stream, weight_seed = CASES[name]
    k, length, stream = make_stream()
    weights = weight_table(weight_seed)
    tokens, framing_error = model.run_stream(stream, k, length, weights)
    beats = length // model.CHANNELS_PER_BEAT

    if name == "special":
        check_special(tokens)
    if name == "banks":
        check_banks(tokens)
    if name == "framing":
        check_framing(tokens, framing_error)
    elif framing_error or len(tokens) * beats != len(stream):
        raise AssertionError(f"{name}: stream does not frame cleanly")
    if max(token["rows"][-1]["edge"] for token in tokens) > 52:
        raise AssertionError(f"{name}: row latency above 52")

    files = {}
    files["params.hex"] = [f"{value:08x}" for value in
                           (k, length, len(stream), len(tokens), len(tokens) * beats)]
    files["stream.hex"] = [f"{first:01x}{model.beat_word(data):0256x}" for first, data in stream]
    files["tokens.hex"] = [f"{token['first_index']:04x}{token['end_index']:04x}" for token in tokens]
    files["side.hex"] = [f"{count:02x}{values:064x}{indices:048x}"
                         for count, values, indices in (token["side"] for token in tokens)]
    files["fp4.hex"] = [f"{last:01x}{scale:016x}{data:064x}"
                        for token in tokens for last, scale, data in token["fp4"]]
    files["weights.hex"] = [f"{row:032x}" for row in weights]
    return files


def write_cases(directory, names=CASE_NAMES):
    directory = Path(directory)
    for name in names:
        folder = directory / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in build_case(name).items():
            write_lines(folder / file_name, lines)

    folders = [directory / name for name in CASE_NAMES if (directory / name).is_dir()]
    total = sum(path.stat().st_size for folder in folders for path in folder.iterdir())
    if total > SIZE_LIMIT:
        raise AssertionError(f"case folders take {total} bytes, above {SIZE_LIMIT}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("--out", default=str(CASES_DIR), help="folder that receives the cases")
    parser.add_argument("cases", nargs="*", help=f"cases to write (default: all of {', '.join(CASE_NAMES)})")
    arguments = parser.parse_args()
    unknown = sorted(set(arguments.cases) - set(CASE_NAMES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    total = write_cases(arguments.out, arguments.cases or CASE_NAMES)
    print(f"SURVIVORS = {model.SURVIVORS}, {total} bytes written under {arguments.out}")


if __name__ == "__main__":
    main()
