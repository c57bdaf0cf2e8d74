# ==============================================================================
# kava_rbe_model.py
# Reference model of the KAVA-RBE rebuild engine
# ==============================================================================

MASK64 = (1 << 64) - 1
POLY = 0x11D
BEATS = 512
GROUPS = 64
POSITION_P = 16
POSITION_Q = 17
PATTERNS = 171

# ------------------------------------------------------------------------------
# GF(2^8) arithmetic
# ------------------------------------------------------------------------------


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLY
        b >>= 1
    return product


def gf_pow2(exponent):
    value = 1
    for _ in range(exponent % 255):
        value = gf_mul(value, 2)
    return value


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("no inverse of zero in GF(2^8)")
    return gf_pow(a, 254)


def gf_pow(a, exponent):
    value = 1
    for _ in range(exponent):
        value = gf_mul(value, a)
    return value


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


_PRODUCTS = {}


def gf_mul64(coefficient, word):
    products = _PRODUCTS.get(coefficient)
    if products is None:
        products = [gf_mul(coefficient, byte) for byte in range(256)]
        _PRODUCTS[coefficient] = products
    result = 0
    for lane in range(8):
        result |= products[(word >> (8 * lane)) & 0xFF] << (8 * lane)
    return result


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------


def position_of_index(n, k):
    if k < n:
        return k
    return POSITION_P if k == n else POSITION_Q


def index_of_position(n, position):
    if position < 16:
        return position
    return n if position == POSITION_P else n + 1


def stripe_positions(n):
    return list(range(n)) + [POSITION_P, POSITION_Q]


def drive_of(stripe, n, position, group_size):
    return (stripe + index_of_position(n, position)) % group_size


def lost_positions(stripe, n, group_size, failed):
    """failed is a list of (valid, drive) pairs; returns the sorted lost positions."""
    lost = set()
    for valid, drive in failed:
        if not valid:
            continue
        k = (drive - stripe) % group_size
        if k < n + 2:
            lost.add(position_of_index(n, k))
    return sorted(lost)


def survivors(n, lost):
    if len(lost) == 2:
        return [p for p in stripe_positions(n) if p not in lost]
    if len(lost) != 1:
        raise ValueError("a rebuild needs one or two lost positions")
    data = list(range(n))
    if lost[0] == POSITION_P or lost[0] == POSITION_Q:
        return data
    return [p for p in data if p != lost[0]] + [POSITION_P]


def pattern_of(lost):
    if len(lost) == 2:
        low, high = lost
        return high * (high - 1) // 2 + low
    return 153 + lost[0]


def q_coefficient(position):
    if position < 16:
        return gf_pow2(position)
    return 0 if position == POSITION_P else 1


# ------------------------------------------------------------------------------
# Coefficient words
# ------------------------------------------------------------------------------


def solve_pair(low, high):
    """Coefficients (k00, k01, k10, k11) that rebuild two lost positions."""
    if high == POSITION_Q and low == POSITION_P:
        return 1, 0, 0, 1
    if high == POSITION_Q:
        return 1, 0, gf_pow2(low), 1
    if high == POSITION_P:
        inverse = gf_inv(gf_pow2(low))
        return 0, inverse, 1, inverse
    a = gf_pow2(low)
    b = gf_pow2(high)
    denominator = gf_inv(a ^ b)
    return gf_mul(b, denominator), denominator, gf_mul(a, denominator), denominator


def solve_single(position):
    if position == POSITION_Q:
        return 0, 1, 0, 0
    return 1, 0, 0, 0


def coefficient_word(coefficients):
    k00, k01, k10, k11 = coefficients
    return k00 | (k01 << 8) | (k10 << 16) | (k11 << 24)


def coefficient_table():
    table = [0] * 256
    for high in range(18):
        for low in range(high):
            table[pattern_of([low, high])] = coefficient_word(solve_pair(low, high))
    for position in range(18):
        table[pattern_of([position])] = coefficient_word(solve_single(position))
    return table


# ------------------------------------------------------------------------------
# Bench data
# ------------------------------------------------------------------------------


def splitmix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def data_beat(stripe, position, beat):
    return splitmix64((stripe << 14) | (position << 9) | beat)


def chunk_beat(n, stripe, position, beat):
    if position < 16:
        return data_beat(stripe, position, beat)
    result = 0
    for k in range(n):
        value = data_beat(stripe, k, beat)
        result ^= value if position == POSITION_P else gf_mul64(gf_pow2(k), value)
    return result


def syndromes(n, stripe, beat, read):
    p_sum = 0
    q_sum = 0
    for position in read:
        value = chunk_beat(n, stripe, position, beat)
        if position != POSITION_Q:
            p_sum ^= value
        q_sum ^= gf_mul64(q_coefficient(position), value)
    return p_sum, q_sum


def rebuild_beat(n, stripe, beat, lost, table):
    """Lost beats of one segment, solved from the survivors as the block does."""
    p_sum, q_sum = syndromes(n, stripe, beat, survivors(n, lost))
    word = table[pattern_of(lost)]
    k00, k01, k10, k11 = [(word >> (8 * i)) & 0xFF for i in range(4)]
    lost0 = gf_mul64(k00, p_sum) ^ gf_mul64(k01, q_sum)
    lost1 = gf_mul64(k10, p_sum) ^ gf_mul64(k11, q_sum)
    return [lost0, lost1][: len(lost)]


def signature_step(signature, value):
    return (((signature << 1) | (signature >> 63)) & MASK64) ^ value


def stripe_signature(n, stripe, lost):
    """Fold of the East beats of one stripe in output order."""
    signature = 0
    for beat in range(BEATS):
        for position in lost:
            signature = signature_step(signature, chunk_beat(n, stripe, position, beat))
    return signature


# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------


def request_word(tag, stripe, drive, position, group, port):
    return (tag << 32) | (stripe << 18) | (drive << 12) | (position << 7) | (group << 1) | port


def tag_word(epoch, position, descriptor, slot):
    return (epoch << 15) | (position << 10) | (descriptor << 6) | slot


def east_user(stripe, position, beat):
    return (stripe << 14) | (position << 9) | beat


def bitmap_update(stripe, single, setting):
    return (int(setting) << 15) | (int(single) << 14) | stripe


def layout_word(n, group_log2):
    return n | (group_log2 << 8)


def layout_refused(n, group_log2):
    if n < 2 or n > 16 or group_log2 not in (4, 5, 6):
        return True
    return n + 2 > (1 << group_log2)


# ------------------------------------------------------------------------------
# Queue order
# ------------------------------------------------------------------------------


def expected_requests(n, stripe, lost):
    """Request order of one stripe: groups 0 to 63, survivors ascending in each."""
    order = []
    for group in range(GROUPS):
        for position in survivors(n, lost):
            order.append((stripe, group, position))
    return order


def check_request_order(n, trace, classes):
    """Check a trace of (stripe, group, position) against the issue rules.

    classes maps a stripe to its lost positions. Returns a list of faults.
    """
    faults = []
    next_group = {}
    remaining = 0
    current = None
    for stripe, group, position in trace:
        read = survivors(n, classes[stripe])
        if remaining:
            expected = read[len(read) - remaining]
            if (stripe, group) != current or position != expected:
                faults.append("group of stripe %d broken by %d" % (current[0], stripe))
            remaining -= 1
            continue
        if group != next_group.get(stripe, 0):
            faults.append("stripe %d group %d out of order" % (stripe, group))
        if len(classes[stripe]) == 1:
            for other, other_group in next_group.items():
                if len(classes[other]) == 2 and 0 < other_group < GROUPS:
                    faults.append("single stripe %d ahead of double stripe %d" % (stripe, other))
        if position != read[0]:
            faults.append("stripe %d group %d starts at %d" % (stripe, group, position))
        current = (stripe, group)
        next_group[stripe] = group + 1
        remaining = len(read) - 1
    return faults


def east_order(n, groups, classes):
    """East beats for groups in request order: segment by segment, lost0 then lost1."""
    beats = []
    for stripe, group in groups:
        for segment in range(8):
            beat = 8 * group + segment
            for position in classes[stripe]:
                beats.append((stripe, position, beat))
    return beats


def request_stream(count):
    return count & 1


# ------------------------------------------------------------------------------
# Throughput estimate
# ------------------------------------------------------------------------------

START_CYCLES = 7
PIPELINE_CYCLES = 10


def stripe_estimate(n, lost_count, latency, stripes):
    """Cycles of the sustained workload as the stripe figure counts them."""
    beats = n * BEATS
    read_cycles = beats / 2.0
    east_cycles = lost_count * BEATS
    steady = max(read_cycles, east_cycles)
    last_segment = lost_count
    first = START_CYCLES + latency + PIPELINE_CYCLES + steady + last_segment
    spacing = steady
    return {
        "first_stripe_cycles": first,
        "stripe_spacing": spacing,
        "stripe_cycles": max(first, spacing) if stripes > 1 else first,
        "beats_per_cycle": min(2.0, n / float(lost_count)),
    }
