# ==============================================================================
# test_kava_rbe_model.py
# Unit tests of the KAVA-RBE reference model
# ==============================================================================

import random

import kava_rbe_model as m


def test_gf_values():
    assert m.gf_mul(2, 0x80) == 0x1D
    assert m.gf_mul(0x80, 0x80) == 0x13
    assert m.gf_mul(3, 7) == 9
    assert m.gf_mul(0x1D, 1) == 0x1D
    assert m.gf_mul(0, 0xAB) == 0
    assert m.gf_pow2(8) == 0x1D
    assert m.gf_pow2(9) == 0x3A
    assert m.gf_pow2(255) == 1


def test_gf_field():
    powers = {m.gf_pow2(i) for i in range(255)}
    assert len(powers) == 255
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_inv(a)) == 1
    for _ in range(200):
        a, b, c = (random.randrange(256) for _ in range(3))
        assert m.gf_mul(a, b) == m.gf_mul(b, a)
        assert m.gf_mul(a, b ^ c) == m.gf_mul(a, b) ^ m.gf_mul(a, c)


def test_gf_mul64():
    assert m.gf_mul64(2, 0x8000000000000080) == 0x1D0000000000001D
    assert m.gf_mul64(1, 0x0123456789ABCDEF) == 0x0123456789ABCDEF


def test_layout():
    failed = [(1, 5), (1, 6)]
    assert m.lost_positions(21, 16, 32, failed) == [16, 17]
    assert m.lost_positions(22, 16, 32, failed) == [15, 16]
    assert m.lost_positions(20, 16, 32, failed) == [17]
    assert m.lost_positions(6, 16, 32, failed) == [0]
    assert m.lost_positions(10, 16, 32, failed) == []
    assert m.lost_positions(21, 16, 32, [(1, 5), (0, 6)]) == [16]
    assert m.drive_of(21, 16, 16, 32) == 5
    assert m.drive_of(21, 16, 3, 32) == 24
    assert m.drive_of(63, 4, 17, 16) == 4


def test_survivors():
    assert m.survivors(4, [1, 17]) == [0, 2, 3, 16]
    assert m.survivors(4, [2]) == [0, 1, 3, 16]
    assert m.survivors(4, [16]) == [0, 1, 2, 3]
    assert m.survivors(4, [17]) == [0, 1, 2, 3]
    for n in range(2, 17):
        for lost in ([0, 1], [n - 1, 16], [16, 17], [0], [16], [17]):
            assert len(m.survivors(n, lost)) == n


def test_patterns():
    assert m.pattern_of([0, 1]) == 0
    assert m.pattern_of([0, 2]) == 1
    assert m.pattern_of([1, 2]) == 2
    assert m.pattern_of([16, 17]) == 152
    assert m.pattern_of([0]) == 153
    assert m.pattern_of([17]) == 170
    numbers = {m.pattern_of([a, b]) for b in range(18) for a in range(b)}
    numbers |= {m.pattern_of([p]) for p in range(18)}
    assert numbers == set(range(m.PATTERNS))


def test_coefficients():
    table = m.coefficient_table()
    assert table[152] == 0x01000001
    assert table[170] == 0x00000100
    assert table[153] == 0x00000001
    assert table[m.pattern_of([0, 16])] == 0x01010100
    assert table[m.pattern_of([0, 17])] == 0x01010001
    assert all(word == 0 for word in table[m.PATTERNS:])


def test_rebuild():
    table = m.coefficient_table()
    rng = random.Random(7)
    for n in (2, 3, 15, 16):
        positions = m.stripe_positions(n)
        cases = [[a, b] for a in positions for b in positions if a < b] + [[p] for p in positions]
        for lost in cases:
            stripe = rng.randrange(1 << 14)
            beat = rng.randrange(m.BEATS)
            expected = [m.chunk_beat(n, stripe, p, beat) for p in lost]
            assert m.rebuild_beat(n, stripe, beat, lost, table) == expected, (n, lost)


def test_formats():
    assert m.request_word(0xFFFF, 0, 0, 0, 0, 0) == 0xFFFF << 32
    assert m.request_word(0, 0x3FFF, 0, 0, 0, 0) == 0x3FFF << 18
    assert m.request_word(0, 0, 63, 17, 63, 1) == (63 << 12) | (17 << 7) | (63 << 1) | 1
    assert m.tag_word(1, 17, 15, 63) == 0xC7FF
    assert m.east_user(0x3FFF, 17, 511) == 0xFFFFFFF & ((0x3FFF << 14) | (17 << 9) | 511)
    assert m.bitmap_update(5, True, True) == 0xC005
    assert m.layout_word(16, 5) == 0x510
    assert not m.layout_refused(16, 5)
    assert m.layout_refused(15, 4)
    assert not m.layout_refused(14, 4)
    assert m.layout_refused(1, 6)
    assert m.layout_refused(17, 6)
    assert m.layout_refused(8, 3)
    assert m.layout_refused(8, 7)


def test_queue_order():
    classes = {1: [0], 2: [3, 17]}
    n = 4
    single = m.expected_requests(n, 1, classes[1])
    double = m.expected_requests(n, 2, classes[2])
    assert m.check_request_order(n, single[:8] + double + single[8:], classes) == []
    broken = single[:2] + double[:4] + single[2:4]
    assert m.check_request_order(n, broken, classes)
    early = double[:4] + single[:4] + double[4:]
    assert m.check_request_order(n, early, classes)
    assert [m.request_stream(i) for i in range(4)] == [0, 1, 0, 1]


def test_east_order():
    beats = m.east_order(4, [(2, 0), (1, 5)], {1: [0], 2: [3, 17]})
    assert beats[:3] == [(2, 3, 0), (2, 17, 0), (2, 3, 1)]
    assert beats[16] == (1, 0, 40)
    assert len(beats) == 24


def test_signature():
    assert m.signature_step(0, 5) == 5
    assert m.signature_step(1 << 63, 0) == 1
    assert m.stripe_signature(4, 3, [0]) != m.stripe_signature(4, 3, [1])


def test_estimate():
    estimate = m.stripe_estimate(16, 2, 40, 4)
    assert 4150 <= estimate["first_stripe_cycles"] <= 4200
    assert estimate["stripe_spacing"] == 4096
    assert estimate["beats_per_cycle"] == 2.0
    assert m.stripe_estimate(3, 2, 40, 4)["beats_per_cycle"] == 1.5


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("model tests passed")
