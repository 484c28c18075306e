"""Echinus-A2A reference model"""

import zlib

import numpy as np

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

TYPE_ALIGN = 0
TYPE_ACT = 1
TYPE_PSUM = 2
TYPE_CREDIT = 3

ALIGN_MARKER = 0x2A
SLOTS = 32
GROUPS = 32
LOCAL_OWNER = 8


# Flit framing

def crc32_flit(header, payload):
    words = list(payload) + [0] * (3 - len(payload))
    data = (header & MASK32).to_bytes(4, "little")
    for word in words[:3]:
        data += (word & MASK64).to_bytes(8, "little")
    return zlib.crc32(data) & MASK32


def make_header(ftype, count, addr, act_freed, psum_freed, slot_rel, group_rel):
    header = (ftype & 0x3) << 30
    header |= (count & 0x3) << 28
    header |= (addr & 0xFF) << 20
    header |= (act_freed % 32) << 15
    header |= (psum_freed % 8) << 12
    header |= (slot_rel % 64) << 6
    header |= group_rel % 64
    return header


def make_flit(ftype, count, addr, act_freed, psum_freed, slot_rel, group_rel, payload):
    if len(payload) > 3:
        raise ValueError("a flit carries at most three payload words")
    header = make_header(ftype, count, addr, act_freed, psum_freed, slot_rel, group_rel)
    words = [word & MASK64 for word in payload] + [0] * (3 - len(payload))
    crc = crc32_flit(header, words)
    return [header | (crc << 32)] + words


def parse_header(word0):
    header = word0 & MASK32
    return {
        "type": (header >> 30) & 0x3,
        "count": (header >> 28) & 0x3,
        "addr": (header >> 20) & 0xFF,
        "act_freed": (header >> 15) & 0x1F,
        "psum_freed": (header >> 12) & 0x7,
        "slot_rel": (header >> 6) & 0x3F,
        "group_rel": header & 0x3F,
        "crc": (word0 >> 32) & MASK32,
    }


def header_is_legal(fields):
    if fields["type"] in (TYPE_ACT, TYPE_PSUM):
        if fields["count"] == 0:
            return False
        if fields["type"] == TYPE_ACT and fields["addr"] >= 128:
            return False
        return True
    if fields["type"] == TYPE_CREDIT:
        return fields["count"] == 0
    return False


def check_flit(words):
    """Return the parsed header when the flit is accepted, else None."""
    fields = parse_header(words[0])
    if crc32_flit(words[0] & MASK32, words[1:4]) != fields["crc"]:
        return None
    if not header_is_legal(fields):
        return None
    return fields


def align_word(seq, rx_aligned, win_flushed, act_free, act_freed, psum_free,
               psum_freed, slot_rel, group_rel):
    lane0 = ALIGN_MARKER << 24
    lane0 |= (seq % 16) << 20
    lane0 |= (rx_aligned & 1) << 19
    lane0 |= (win_flushed & 1) << 18
    lane0 |= (act_free & 0x1F) << 13
    lane0 |= (act_freed % 32) << 8
    lane0 |= (psum_free & 0x7) << 5
    lane0 |= (psum_freed % 8) << 2
    lane1 = ALIGN_MARKER << 24
    lane1 |= (seq % 16) << 20
    lane1 |= (slot_rel % 64) << 14
    lane1 |= (group_rel % 64) << 8
    return lane0 | (lane1 << 32)


def is_align_lane(lane):
    return (lane >> 30) & 0x3 == 0 and (lane >> 24) & 0x3F == ALIGN_MARKER


def parse_align(word):
    lane0 = word & MASK32
    lane1 = (word >> 32) & MASK32
    return {
        "lane0_marker": is_align_lane(lane0),
        "lane1_marker": is_align_lane(lane1),
        "seq": (lane0 >> 20) & 0xF,
        "seq_lane1": (lane1 >> 20) & 0xF,
        "rx_aligned": (lane0 >> 19) & 1,
        "win_flushed": (lane0 >> 18) & 1,
        "act_free": (lane0 >> 13) & 0x1F,
        "act_freed": (lane0 >> 8) & 0x1F,
        "psum_free": (lane0 >> 5) & 0x7,
        "psum_freed": (lane0 >> 2) & 0x7,
        "slot_rel": (lane1 >> 14) & 0x3F,
        "group_rel": (lane1 >> 8) & 0x3F,
    }


def link_credit(pool, sent, last_seen, modulo):
    return pool - ((sent - last_seen) % modulo)


# FP8 E4M3

def fp8_to_float(b):
    b = int(b) & 0xFF
    sign = -1.0 if b & 0x80 else 1.0
    exponent = (b >> 3) & 0xF
    mantissa = b & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return float("nan")
    if exponent == 0:
        return sign * mantissa * 2.0 ** -9
    return sign * (8 + mantissa) * 2.0 ** (exponent - 10)


def fp8_is_nan(b):
    return (int(b) & 0x7F) == 0x7F


def fp8_fixed(b):
    """Signed value in units of 2^-9, or None for NaN."""
    b = int(b) & 0xFF
    if fp8_is_nan(b):
        return None
    exponent = (b >> 3) & 0xF
    mantissa = b & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if b & 0x80 else magnitude


def fp8_product_fixed(a, b):
    """Exact product in units of 2^-18, or None when either input is NaN."""
    x = fp8_fixed(a)
    y = fp8_fixed(b)
    if x is None or y is None:
        return None
    return x * y


FP8_FIXED_TABLE = np.array([fp8_fixed(b) or 0 for b in range(256)], dtype=np.int64)
FP8_NAN_TABLE = np.array([fp8_is_nan(b) for b in range(256)], dtype=bool)


# FP32

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    _, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp32_round(sign, magnitude, scale):
    """Round sign * magnitude * 2^scale to FP32 (RNE, FTZ to +0, overflow to infinity)."""
    if magnitude == 0:
        return sign << 31
    width = magnitude.bit_length()
    shift = max(width - 24, 0)
    mantissa = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                shift += 1
    biased = mantissa.bit_length() - 1 + shift + scale + 127
    if biased < 1:
        return 0
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    mantissa <<= 24 - mantissa.bit_length()
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fp32_scaled(bits):
    """Signed value in units of 2^-149 after subnormals are taken as zero."""
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0:
        magnitude = 0
    else:
        magnitude = (0x800000 | fraction) << (exponent - 1)
    return sign, magnitude


def fp32_add(a_bits, b_bits):
    a_bits = int(a_bits) & MASK32
    b_bits = int(b_bits) & MASK32
    if fp32_is_nan(a_bits) or fp32_is_nan(b_bits):
        return CANONICAL_NAN
    a_sign, a_exponent, _ = fp32_fields(a_bits)
    b_sign, b_exponent, _ = fp32_fields(b_bits)
    a_infinite = a_exponent == 0xFF
    b_infinite = b_exponent == 0xFF
    if a_infinite and b_infinite:
        if a_sign != b_sign:
            return CANONICAL_NAN
        return a_bits
    if a_infinite:
        return a_bits
    if b_infinite:
        return b_bits
    a_sign, a_magnitude = fp32_scaled(a_bits)
    b_sign, b_magnitude = fp32_scaled(b_bits)
    total = (-a_magnitude if a_sign else a_magnitude) + (-b_magnitude if b_sign else b_magnitude)
    if total == 0:
        if a_magnitude == 0 and b_magnitude == 0 and a_sign and b_sign:
            return 0x80000000
        return 0
    sign = 1 if total < 0 else 0
    return fp32_round(sign, abs(total), -149)


def fp32_to_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def float_to_fp32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


# Array

def chunk_sum_fp32(acts, wgts):
    total = 0
    for a, w in zip(acts, wgts):
        product = fp8_product_fixed(a, w)
        if product is None:
            return CANONICAL_NAN
        total += product
    if total == 0:
        return 0
    return fp32_round(1 if total < 0 else 0, abs(total), -18)


def tile_array(tile_weights):
    """A tile as a (256, 16) uint8 array, from an array or a function of (k, j)."""
    if callable(tile_weights):
        return np.array([[tile_weights(k, j) for j in range(16)] for k in range(256)],
                        dtype=np.uint8)
    array = np.asarray(tile_weights, dtype=np.uint8)
    if array.shape != (256, 16):
        raise ValueError("a tile is 256 elements by 16 columns")
    return array


def column_sums(slot_acts, tile_weights, array_width=16):
    if array_width not in (8, 16, 32):
        raise ValueError("array width is 8, 16 or 32")
    acts = np.asarray(slot_acts, dtype=np.uint8)
    if acts.shape != (256,):
        raise ValueError("a slot holds 256 activations")
    weights = tile_array(tile_weights)
    chunks = 256 // array_width

    # Form exact products and chunk sums
    products = FP8_FIXED_TABLE[acts][:, None] * FP8_FIXED_TABLE[weights]
    nan_products = FP8_NAN_TABLE[acts][:, None] | FP8_NAN_TABLE[weights]
    chunk_totals = products.reshape(chunks, array_width, 16).sum(axis=1)
    chunk_nan = nan_products.reshape(chunks, array_width, 16).any(axis=1)

    # Accumulate chunk by chunk
    sums = [0] * 16
    for c in range(chunks):
        for j in range(16):
            if chunk_nan[c, j]:
                chunk = CANONICAL_NAN
            else:
                total = int(chunk_totals[c, j])
                chunk = fp32_round(1 if total < 0 else 0, abs(total), -18) if total else 0
            sums[j] = fp32_add(sums[j], chunk)
    return sums


# Memory layouts

def element_position(k):
    """Reorder bank, word and byte of slot element k."""
    bank = 2 * (k // 64) + ((k // 8) % 2)
    return bank, (k // 16) % 4, k % 8


def slot_words(slot_acts):
    words = {bank: [0, 0, 0, 0] for bank in range(8)}
    for k in range(256):
        bank, word, byte = element_position(k)
        words[bank][word] |= (int(slot_acts[k]) & 0xFF) << (8 * byte)
    return words


def slot_acts_from_words(words):
    acts = [0] * 256
    for k in range(256):
        bank, word, byte = element_position(k)
        acts[k] = (words[bank][word] >> (8 * byte)) & 0xFF
    return acts


def weight_position(k, j, pair, t):
    """Bank, row and byte of weight (k, j) of tile t in a pair."""
    bank = 2 * pair + ((k // 16) % 2)
    row = 128 * t + 16 * (k // 32) + j
    return bank, row, k % 16


def weight_rows(tile, pair, t):
    weights = tile_array(tile)
    rows = {}
    for k in range(256):
        for j in range(16):
            bank, row, byte = weight_position(k, j, pair, t)
            rows[(bank, row)] = rows.get((bank, row), 0) | (int(weights[k, j]) << (8 * byte))
    return rows


# Reduction

def group_words(sums16):
    return [(sums16[2 * w] & MASK32) | ((sums16[2 * w + 1] & MASK32) << 32) for w in range(8)]


def word_halves(word):
    return word & MASK32, (word >> 32) & MASK32


def reduce_word(contributions):
    low = 0
    high = 0
    for word in contributions:
        low = fp32_add(low, word & MASK32)
        high = fp32_add(high, (word >> 32) & MASK32)
    return low | (high << 32)


def reduce_contributions(contributions):
    return [reduce_word([words[w] for words in contributions]) for w in range(8)]


def psum_flits(group, words8):
    base = 8 * (group % GROUPS)
    return [
        (base, 3, list(words8[0:3])),
        (base + 3, 3, list(words8[3:6])),
        (base + 6, 2, list(words8[6:8])),
    ]


def act_flits(slot, words4):
    base = 4 * (slot % SLOTS)
    return [
        (base, 3, list(words4[0:3])),
        (base + 3, 1, [words4[3]]),
    ]


# Local packets

def data_packet(port, words4):
    header = (3 << 124) | ((port & 0x7) << 112)
    beats = [words4[2 * b] | (words4[2 * b + 1] << 64) for b in range(2)]
    return [header] + beats


def weight_packet(bank, first_row, rows):
    header = (2 << 124) | ((bank & 0x3) << 112) | ((first_row & 0xFF) << 96)
    return [header] + [row & ((1 << 128) - 1) for row in rows]


def config_packet(address, write=False, data=0):
    return [(1 << 124) | (int(write) << 123) | ((address & 0xFFF) << 96) | (data & MASK32)]


def sum_packet(group, words8):
    header = (4 << 124) | ((group % GROUPS) << 96)
    beats = [words8[2 * b] | (words8[2 * b + 1] << 64) for b in range(4)]
    return [header] + beats


# Sweep

def owner_of(owner_map, pair, tile):
    return (owner_map >> (4 * (2 * pair + tile))) & 0xF


def run_sweep(weights, activations, owner_map, contrib=1, pair=0, tiles=1,
              first_slot=0, group_counters=None, peer_contributions=None,
              local_position=0, array_width=16):
    """Expected traffic of one device for one sweep.

    weights[t] is tile t of the pair as a (256, 16) array of FP8 bytes.
    activations[port][n] is the four words that source port sent for the
    sweep's n-th slot. group_counters maps an owner to its running group
    count (mod 64) and is updated in place. peer_contributions maps a local
    group to the peers' 8-word contributions in crossbar order, and the
    local result is inserted at local_position. The order at the owner is
    the crossbar's, so a SUM is exact only for that order.
    """
    if group_counters is None:
        group_counters = {}
    if peer_contributions is None:
        peer_contributions = {}
    slots = len(activations[0])
    if not 1 <= slots <= 16:
        raise ValueError("a sweep uses 1 to 16 slots")
    contrib = min(max(contrib, 1), 9)

    psum = {owner: [] for owner in range(8)}
    results = []
    local_groups = []
    for n in range(slots):
        slot = (first_slot + n) % SLOTS
        words = {port: activations[port][n] for port in range(8)}
        acts = slot_acts_from_words(words)
        for t in range(tiles):
            owner = owner_of(owner_map, pair, t)
            count = group_counters.get(owner, 0)
            group = count % GROUPS
            group_counters[owner] = (count + 1) % 64
            words8 = group_words(column_sums(acts, weights[t], array_width))
            results.append({"slot": slot, "tile": t, "owner": owner, "group": group,
                            "words": words8})
            if owner == LOCAL_OWNER:
                local_groups.append((group, words8))
            else:
                psum[owner].extend(psum_flits(group, words8))

    # Reduce the groups owned here
    sums = []
    for group, words8 in local_groups:
        order = list(peer_contributions.get(group, []))
        order.insert(min(local_position, len(order)), words8)
        if len(order) != contrib:
            continue
        reduced = reduce_contributions(order)
        sums.append({"group": group, "words": reduced, "packet": sum_packet(group, reduced)})
    return {"psum": psum, "results": results, "sums": sums}
