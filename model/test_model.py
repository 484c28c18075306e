"""Reference model self-tests"""

import os
import random
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import echinus_model as m  # noqa: E402


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


FP32_VECTORS = [
    # a, b, expected: ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800000, 0x40000000, 0x4B800001),
    # subnormal inputs as zero
    (0x3F800000, 0x00000001, 0x3F800000),
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x807FFFFF, 0x007FFFFF, 0x00000000),
    # subnormal results to +0
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),
    # signed zeros
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x3F800000, 0xBF800000, 0x00000000),
    # NaN and infinities
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0xFFC12345, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
]


def check_fp32_vectors(adder):
    for a, b, expected in FP32_VECTORS:
        for x, y in ((a, b), (b, a)):
            result = adder(x, y)
            assert result == expected, f"{x:08x} + {y:08x} gave {result:08x}, expected {expected:08x}"


def test_crc():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert crc32_bitwise(b"123456789") == 0xCBF43926
    rng = random.Random(1)
    for _ in range(50):
        header = rng.getrandbits(32)
        payload = [rng.getrandbits(64) for _ in range(rng.randint(0, 3))]
        padded = payload + [0] * (3 - len(payload))
        data = header.to_bytes(4, "little") + b"".join(w.to_bytes(8, "little") for w in padded)
        assert len(data) == 28
        assert m.crc32_flit(header, payload) == crc32_bitwise(data)


def test_flit_framing():
    flit = m.make_flit(m.TYPE_PSUM, 2, 0x36, 31, 7, 63, 5, [0x1122334455667788, 0x99])
    fields = m.check_flit(flit)
    assert fields is not None
    assert fields["type"] == m.TYPE_PSUM
    assert fields["count"] == 2
    assert fields["addr"] == 0x36
    assert (fields["act_freed"], fields["psum_freed"], fields["slot_rel"], fields["group_rel"]) == (31, 7, 63, 5)
    assert flit[3] == 0
    for bit in (0, 31, 40, 64 + 17, 3 * 64 + 63):
        corrupted = list(flit)
        corrupted[bit // 64] ^= 1 << (bit % 64)
        assert m.check_flit(corrupted) is None
    illegal = m.make_flit(m.TYPE_ACT, 1, 0x80, 0, 0, 0, 0, [1])
    assert m.check_flit(illegal) is None
    credit = m.make_flit(m.TYPE_CREDIT, 0, 0, 3, 2, 1, 0, [])
    assert m.check_flit(credit)["type"] == m.TYPE_CREDIT


def test_align_word():
    word = m.align_word(9, 1, 1, 16, 17, 4, 5, 40, 33)
    fields = m.parse_align(word)
    assert fields["lane0_marker"] and fields["lane1_marker"]
    assert fields["seq"] == fields["seq_lane1"] == 9
    assert (fields["rx_aligned"], fields["win_flushed"]) == (1, 1)
    assert (fields["act_free"], fields["act_freed"], fields["psum_free"], fields["psum_freed"]) == (16, 17, 4, 5)
    assert (fields["slot_rel"], fields["group_rel"]) == (40, 33)
    assert m.parse_header(word)["type"] == m.TYPE_ALIGN


def test_credit_counts():
    assert m.link_credit(16, 16, 0, 32) == 0
    assert m.link_credit(16, 3, 19, 32) == 0
    assert m.link_credit(4, 1, 5, 8) == 0
    assert m.link_credit(4, 5, 5, 8) == 4


def test_fp8():
    assert m.fp8_to_float(0x7E) == 448.0
    assert m.fp8_to_float(0xFE) == -448.0
    assert m.fp8_to_float(0x01) == 2.0 ** -9
    assert m.fp8_to_float(0x07) == 7 * 2.0 ** -9
    assert m.fp8_to_float(0x08) == 2.0 ** -6
    assert m.fp8_to_float(0x38) == 1.0
    assert m.fp8_to_float(0x80) == 0.0
    assert np.isnan(m.fp8_to_float(0x7F)) and np.isnan(m.fp8_to_float(0xFF))
    assert m.fp8_product_fixed(0x7E, 0x7E) == 448 * 448 * 2 ** 18
    assert m.fp8_product_fixed(0x01, 0x01) == 1
    assert m.fp8_product_fixed(0x01, 0x81) == -1
    assert m.fp8_product_fixed(0x7F, 0x38) is None
    for a in range(256):
        for b in (0x00, 0x01, 0x38, 0x7E, 0xC3):
            product = m.fp8_product_fixed(a, b)
            if product is None:
                assert m.fp8_is_nan(a)
            else:
                assert product * 2.0 ** -18 == m.fp8_to_float(a) * m.fp8_to_float(b)


def test_fp32_add_vectors():
    check_fp32_vectors(m.fp32_add)


def test_fp32_add_wrong_adder_is_caught():
    def truncating_adder(a, b):
        value = np.float64(m.fp32_to_float(a)) + np.float64(m.fp32_to_float(b))
        bits = int(np.array([value], dtype=np.float64).view(np.uint64)[0])
        return ((bits >> 32) & 0x80000000) | (((bits >> 52) & 0x7FF) - 896 << 23 & 0x7F800000) | ((bits >> 29) & 0x7FFFFF)
    try:
        check_fp32_vectors(truncating_adder)
    except AssertionError:
        return
    raise AssertionError("a truncating adder passed the FP32 vectors")


def test_fp32_add_against_numpy():
    rng = np.random.default_rng(7)
    a = rng.integers(0, 2 ** 32, 20000, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 2 ** 32, 20000, dtype=np.uint64).astype(np.uint32)
    b[:10000] = (a[:10000] ^ rng.integers(0, 2 ** 12, 10000).astype(np.uint32))
    with np.errstate(all="ignore"):
        sums = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    checked = 0
    for x, y, s in zip(a.tolist(), b.tolist(), sums.tolist()):
        if any(((v >> 23) & 0xFF) in (0, 0xFF) for v in (x, y, s)):
            continue
        assert m.fp32_add(x, y) == s, f"{x:08x} + {y:08x}"
        checked += 1
    assert checked > 10000


def test_chunk_sum():
    assert m.chunk_sum_fp32([0x38] * 16, [0x38] * 16) == m.float_to_fp32(16.0)
    assert m.chunk_sum_fp32([0x38, 0xB8], [0x38, 0x38]) == 0
    assert m.chunk_sum_fp32([0x80], [0x38]) == 0
    assert m.chunk_sum_fp32([0x38, 0x7F], [0x38, 0x00]) == m.CANONICAL_NAN
    # exact fixed point then one rounding: 448*448*2 + 2^-18 rounds away
    assert m.chunk_sum_fp32([0x7E, 0x7E, 0x01], [0x7E, 0x7E, 0x01]) == m.float_to_fp32(401408.0)
    # ties round to even: 64 + 2^-18 down, 64 + 3 * 2^-18 up
    assert m.chunk_sum_fp32([0x50, 0x01], [0x50, 0x01]) == m.float_to_fp32(64.0)
    assert m.chunk_sum_fp32([0x50, 0x01, 0x01], [0x50, 0x02, 0x01]) == m.float_to_fp32(64.0 + 2.0 ** -16)


def test_column_sums():
    acts = [0x38] * 256
    tile = np.full((256, 16), 0x38, dtype=np.uint8)
    for width in (8, 16, 32):
        assert m.column_sums(acts, tile, width) == [m.float_to_fp32(256.0)] * 16
    rng = np.random.default_rng(3)
    acts = rng.integers(0, 256, 256).astype(np.uint8)
    acts[(acts & 0x7F) == 0x7F] = 0x30
    tile = rng.integers(0, 256, (256, 16)).astype(np.uint8)
    tile[(tile & 0x7F) == 0x7F] = 0x28
    sums = m.column_sums(acts, tile)
    for j in range(16):
        accumulator = 0
        for c in range(16):
            chunk = m.chunk_sum_fp32(acts[16 * c:16 * c + 16], tile[16 * c:16 * c + 16, j])
            accumulator = m.fp32_add(accumulator, chunk)
        assert sums[j] == accumulator
        exact = sum(m.fp8_to_float(int(acts[k])) * m.fp8_to_float(int(tile[k, j])) for k in range(256))
        assert abs(m.fp32_to_float(sums[j]) - exact) <= 1e-5 * max(1.0, abs(exact))
    tile[5, 3] = 0x7F
    sums = m.column_sums(acts, tile)
    assert sums[3] == m.CANONICAL_NAN
    assert m.CANONICAL_NAN not in sums[:3] + sums[4:]


def test_layouts():
    acts = list(range(256))
    words = m.slot_words(acts)
    assert m.slot_acts_from_words(words) == acts
    # chunk c reads word c mod 4 of banks 2 floor(c/4) and 2 floor(c/4) + 1
    for c in range(16):
        low = words[2 * (c // 4)][c % 4]
        high = words[2 * (c // 4) + 1][c % 4]
        chunk = [(low >> (8 * b)) & 0xFF for b in range(8)] + [(high >> (8 * b)) & 0xFF for b in range(8)]
        assert chunk == acts[16 * c:16 * c + 16]
    tile = np.array([[(k * 16 + j) & 0xFF for j in range(16)] for k in range(256)], dtype=np.uint8)
    rows = m.weight_rows(tile, 1, 1)
    assert len(rows) == 256
    assert {bank for bank, _ in rows} == {2, 3}
    assert all(128 <= row < 256 for _, row in rows)
    # row 16c + j of a tile holds column j of chunk c
    for c in range(16):
        for j in range(16):
            bank = 2 + c % 2
            row = 128 + 16 * (c // 2) + j
            assert [(rows[(bank, row)] >> (8 * b)) & 0xFF for b in range(16)] == list(tile[16 * c:16 * c + 16, j])


def test_group_and_flits():
    sums = [m.float_to_fp32(float(j)) for j in range(16)]
    words = m.group_words(sums)
    assert words[1] == m.float_to_fp32(2.0) | (m.float_to_fp32(3.0) << 32)
    flits = m.psum_flits(31, words)
    assert [(a, c) for a, c, _ in flits] == [(248, 3), (251, 3), (254, 2)]
    assert sum((p for _, _, p in flits), []) == words
    flits = m.act_flits(31, [1, 2, 3, 4])
    assert [(a, c, p) for a, c, p in flits] == [(124, 3, [1, 2, 3]), (127, 1, [4])]


def test_reduce():
    one = m.float_to_fp32(1.0)
    big = m.float_to_fp32(2.0 ** 24)
    a = [big] * 16
    b = [one] * 16
    # order matters: (2^24 + 1) + 1 differs from 2^24 + (1 + 1)
    first = m.reduce_contributions([m.group_words(a), m.group_words(b), m.group_words(b)])
    second = m.reduce_contributions([m.group_words(b), m.group_words(b), m.group_words(a)])
    assert first[0] & 0xFFFFFFFF == big
    assert second[0] & 0xFFFFFFFF == m.float_to_fp32(2.0 ** 24 + 2)
    # a single -0 contribution becomes +0
    assert m.reduce_contributions([[0x80000000_80000000] * 8]) == [0] * 8


def test_run_sweep():
    rng = np.random.default_rng(11)
    weights = [rng.integers(0, 0x70, (256, 16)).astype(np.uint8) for _ in range(2)]
    activations = [[[int(x) for x in rng.integers(0, 2 ** 63, 4)] for _ in range(3)] for _ in range(8)]
    counters = {}
    owner_map = 0x0083
    out = m.run_sweep(weights, activations, owner_map, contrib=2, tiles=2, first_slot=30,
                      group_counters=counters)
    assert [r["slot"] for r in out["results"]] == [30, 30, 31, 31, 0, 0]
    assert [r["owner"] for r in out["results"]] == [3, 8] * 3
    assert [r["group"] for r in out["results"]] == [0, 0, 1, 1, 2, 2]
    assert counters == {3: 3, 8: 3}
    assert len(out["psum"][3]) == 9
    assert out["sums"] == []
    peer = {g: [[0] * 8] for g in range(3)}
    out = m.run_sweep(weights, activations, owner_map, contrib=2, tiles=2, peer_contributions=peer)
    assert len(out["sums"]) == 3
    for entry, result in zip(out["sums"], [r for r in out["results"] if r["owner"] == 8]):
        assert entry["words"] == result["words"]
        assert entry["packet"][0] >> 124 == 4


def main():
    tests = [(name, func) for name, func in sorted(globals().items()) if name.startswith("test_")]
    for name, func in tests:
        print(f"model: {name}", flush=True)
        func()
    print(f"model: {len(tests)} tests passed")


if __name__ == "__main__":
    main()
