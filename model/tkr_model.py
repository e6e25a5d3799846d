# =============================================================================
# tkr_model.py  Bit-exact reference model of Tirano-TKR
# =============================================================================

import re
from fractions import Fraction
from pathlib import Path

PARTITIONS = 8
LANES = 8
CHANNELS_PER_BEAT = PARTITIONS * LANES
LIST_DEPTH = 16
BLOCK_BEATS = 4
BANKS = 16
ROW_LANES = 4

# -----------------------------------------------------------------------------
# Survivors per beat
# -----------------------------------------------------------------------------

PACKAGE_FILE = Path(__file__).resolve().parents[1] / "rtl" / "tkr_pkg.sv"
DEFAULT_SURVIVORS = 4
SURVIVORS_PATTERN = re.compile(r"localparam\s+int\s+SURVIVORS\s*=\s*(\d+)\s*;")


def read_survivors(package_file=PACKAGE_FILE):
    # A package that exists but does not parse is an error rather than a
    # silent fall back to the default, so a renamed constant is noticed.
    package_file = Path(package_file)
    if not package_file.exists():
        return DEFAULT_SURVIVORS
    match = SURVIVORS_PATTERN.search(package_file.read_text())
    if match is None:
        raise ValueError(f"{package_file}: no 'localparam int SURVIVORS = N;'")
    survivors = int(match.group(1))
    if not 2 <= survivors <= 4:
        raise ValueError(f"{package_file}: SURVIVORS = {survivors} outside 2..4")
    return survivors


SURVIVORS = read_survivors()

# -----------------------------------------------------------------------------
# BF16 fields and ranking
# -----------------------------------------------------------------------------

def sign_of(value):
    return (value >> 15) & 1


def exponent_of(value):
    return (value >> 7) & 0xFF


def mantissa_of(value):
    return value & 0x7F


def magnitude(value):
    return value & 0x7FFF


def channel_index(beat, partition, lane):
    return CHANNELS_PER_BEAT * beat + LANES * partition + lane


def local_index(beat, lane):
    return (beat << 3) | lane


def local_rank_key(value, local):
    # {mag, ~local_index}: larger magnitude first, then the lower index
    return (magnitude(value), -local)


def global_rank_key(value, channel):
    return (magnitude(value), -channel)


# -----------------------------------------------------------------------------
# Partition: survivors and candidate list
# -----------------------------------------------------------------------------

def beat_survivors(lanes, beat, survivors=None):
    survivors = SURVIVORS if survivors is None else survivors
    entries = [(lanes[lane], local_index(beat, lane)) for lane in range(LANES)]
    entries.sort(key=lambda entry: local_rank_key(*entry), reverse=True)
    return entries[:survivors]


def candidate_list(token, partition, survivors=None):
    entries = []
    for beat, data in enumerate(token):
        lanes = data[LANES * partition:LANES * partition + LANES]
        entries.extend(beat_survivors(lanes, beat, survivors))
    entries.sort(key=lambda entry: local_rank_key(*entry), reverse=True)
    if len(entries) < LIST_DEPTH:
        raise ValueError("token too short for a full candidate list")
    return entries[:LIST_DEPTH]


def to_channel(partition, local):
    beat = local >> 3
    lane = local & 7
    return channel_index(beat, partition, lane)


# -----------------------------------------------------------------------------
# Top: selection and counts
# -----------------------------------------------------------------------------

def select(lists, k):
    pool = []
    for partition, entries in enumerate(lists):
        for value, local in entries:
            pool.append((value, to_channel(partition, local), partition))
    pool.sort(key=lambda entry: global_rank_key(entry[0], entry[1]), reverse=True)
    selection = pool[:k]

    counts = [0] * PARTITIONS
    for _, _, partition in selection:
        counts[partition] += 1

    # the selected entries of a partition are always the head of its list
    for partition in range(PARTITIONS):
        taken = sorted((channel for _, channel, owner in selection if owner == partition))
        head = sorted(to_channel(partition, local) for _, local in lists[partition][:counts[partition]])
        assert taken == head

    return [(value, channel) for value, channel, _ in selection], counts


# -----------------------------------------------------------------------------
# FP4 (E2M1) packing with E8M0 block scales
# -----------------------------------------------------------------------------

E2M1_GRID = [
    (Fraction(0), 0b000),
    (Fraction(1, 2), 0b001),
    (Fraction(1), 0b010),
    (Fraction(3, 2), 0b011),
    (Fraction(2), 0b100),
    (Fraction(3), 0b101),
    (Fraction(4), 0b110),
    (Fraction(6), 0b111),
]

SPECIAL_SCALE = 0xFF
SELECTED_CODE = 0b0000


def is_special(value):
    return exponent_of(value) == 0xFF


def is_normal(value):
    return 1 <= exponent_of(value) <= 254


def element_ratio(value, scale):
    # a = (1 + m/128) * 2^(e - scale), exact
    shift = exponent_of(value) - scale
    ratio = Fraction(128 + mantissa_of(value), 128)
    if shift >= 0:
        return ratio * (1 << shift)
    return ratio / (1 << -shift)


def round_e2m1(ratio):
    if ratio >= 6:
        return 0b111
    best_code = None
    best_distance = None
    for point, code in E2M1_GRID:
        distance = abs(ratio - point)
        if best_distance is None or distance < best_distance:
            best_code, best_distance = code, distance
        elif distance == best_distance and (code & 1) == 0:
            best_code = code
    return best_code


def block_scale(values, selected):
    candidates = [value for value, chosen in zip(values, selected) if not chosen]
    if any(is_special(value) for value in candidates):
        return SPECIAL_SCALE
    exponents = [exponent_of(value) for value in candidates if is_normal(value)]
    largest = max(exponents, default=0)
    return max(largest - 2, 0)


def element_code(value, chosen, scale):
    if chosen:
        return SELECTED_CODE
    sign = sign_of(value) << 3
    if scale == SPECIAL_SCALE:
        return sign | 0b111
    if exponent_of(value) == 0:
        return sign
    return sign | round_e2m1(element_ratio(value, scale))


def selected_locals(lists, counts):
    return [
        {local for _, local in lists[partition][:counts[partition]]}
        for partition in range(PARTITIONS)
    ]


def pack_token(token, lists, counts):
    beats = len(token)
    if beats % BLOCK_BEATS:
        raise ValueError("token length is not a whole number of blocks")
    chosen = selected_locals(lists, counts)
    output = []

    for first in range(0, beats, BLOCK_BEATS):
        scales = []
        codes = [[0] * CHANNELS_PER_BEAT for _ in range(BLOCK_BEATS)]
        for partition in range(PARTITIONS):
            values = []
            flags = []
            for offset in range(BLOCK_BEATS):
                for lane in range(LANES):
                    values.append(token[first + offset][LANES * partition + lane])
                    flags.append(local_index(first + offset, lane) in chosen[partition])
            scale = block_scale(values, flags)
            scales.append(scale)
            for position, (value, flag) in enumerate(zip(values, flags)):
                offset, lane = divmod(position, LANES)
                codes[offset][LANES * partition + lane] = element_code(value, flag, scale)

        scale_word = 0
        for partition, scale in enumerate(scales):
            scale_word |= scale << (8 * partition)

        for offset in range(BLOCK_BEATS):
            data_word = 0
            for channel, code in enumerate(codes[offset]):
                data_word |= code << (4 * channel)
            last = int(first + offset == beats - 1)
            output.append((last, scale_word, data_word))

    return output


# -----------------------------------------------------------------------------
# Side tile
# -----------------------------------------------------------------------------

def side_tile(selection, k):
    values = 0
    indices = 0
    for slot, (value, channel) in enumerate(selection[:k]):
        values |= value << (16 * slot)
        indices |= channel << (12 * slot)
    return k, values, indices


# -----------------------------------------------------------------------------
# Weight rows and gather
# -----------------------------------------------------------------------------

GATHER_FIRST_ISSUE = 28
GATHER_TO_PORT = 7


def weight_location(channel):
    partition = (channel >> 3) & 7
    bank = channel & 1
    row = ((channel >> 6) << 2) | ((channel >> 1) & 3)
    return partition, bank, row


def bank_number(channel):
    partition, bank, _ = weight_location(channel)
    return 2 * partition + bank


def gather_issue(channels):
    # in selection order, up to four rows of distinct banks a cycle,
    # stopping at the first conflict
    issue = []
    edge = GATHER_FIRST_ISSUE
    slot = 0
    while slot < len(channels):
        banks = set()
        while slot < len(channels) and len(banks) < ROW_LANES:
            bank = bank_number(channels[slot])
            if bank in banks:
                break
            banks.add(bank)
            issue.append(edge)
            slot += 1
        edge += 1
    return issue


def row_groups(selection, weights):
    channels = [channel for _, channel in selection]
    issue = gather_issue(channels)
    groups = []
    for first in range(0, len(channels), ROW_LANES):
        slots = range(first, min(first + ROW_LANES, len(channels)))
        valid = 0
        data = 0
        for slot in slots:
            lane = slot % ROW_LANES
            valid |= 1 << lane
            data |= weights[channels[slot]] << (128 * lane)
        last = int(slots[-1] == len(channels) - 1)
        edge = max(issue[slot] for slot in slots) + GATHER_TO_PORT
        groups.append({"edge": edge, "valid": valid, "last": last, "data": data})
    return groups


# -----------------------------------------------------------------------------
# West cluster framing
# -----------------------------------------------------------------------------

SYNC = "sync"
FRAMED = "framed"
PAD = "pad"
ZERO_BEAT = (0,) * CHANNELS_PER_BEAT


def frame_stream(stream, beats):
    # One stream entry per accepted beat, offered in consecutive cycles.
    # Padding inserts one zero beat per cycle and drops the beat offered in
    # that cycle, so the result assumes no bubble while a token is padded.
    tokens = []
    state = SYNC
    count = 0
    current = []
    first_index = None
    pad_cause = None
    framing_error = False

    def close(end_index, padded):
        tokens.append({
            "beats": current.copy(),
            "first_index": first_index,
            "end_index": end_index,
            "padded": padded,
        })

    for index, (first, data) in enumerate(stream):
        if state == PAD:
            current.append(ZERO_BEAT)
            if len(current) == beats:
                close(pad_cause, True)
                current = []
                state = SYNC
            continue

        if state == SYNC:
            if first:
                current = [tuple(data)]
                first_index = index
                count = 1
                state = FRAMED
            continue

        if first and count != 0:
            framing_error = True
            pad_cause = index
            state = PAD
            continue
        if not first and count == 0:
            framing_error = True
            state = SYNC
            continue

        if count == 0:
            current = []
            first_index = index
        current.append(tuple(data))
        count += 1
        if count == beats:
            close(index, False)
            count = 0

    # padding runs on without input
    if state == PAD:
        while len(current) < beats:
            current.append(ZERO_BEAT)
        close(pad_cause, True)

    return tokens, framing_error


# -----------------------------------------------------------------------------
# One token and one stream
# -----------------------------------------------------------------------------

def process_token(token, k, weights=None, survivors=None):
    lists = [candidate_list(token, partition, survivors) for partition in range(PARTITIONS)]
    selection, counts = select(lists, k)
    result = {
        "lists": lists,
        "selection": selection,
        "counts": counts,
        "side": side_tile(selection, k),
        "fp4": pack_token(token, lists, counts),
    }
    if weights is not None:
        result["rows"] = row_groups(selection, weights)
    return result


def run_stream(stream, k, length, weights=None, survivors=None):
    if length % 256 or not 2048 <= length <= 4096:
        raise ValueError(f"length {length} outside 2048..4096 in steps of 256")
    if not 4 <= k <= 16:
        raise ValueError(f"k = {k} outside 4..16")
    beats = length // CHANNELS_PER_BEAT
    tokens, framing_error = frame_stream(stream, beats)
    for token in tokens:
        token.update(process_token(token["beats"], k, weights, survivors))
    return tokens, framing_error


# -----------------------------------------------------------------------------
# Bus packing
# -----------------------------------------------------------------------------

def beat_word(data):
    word = 0
    for channel, value in enumerate(data):
        word |= (value & 0xFFFF) << (16 * channel)
    return word


def beat_values(word):
    return [(word >> (16 * channel)) & 0xFFFF for channel in range(CHANNELS_PER_BEAT)]
