"""Bit-exact reference model of the Sillimanite-TPD decoder specification.

A block is a list of 64 rows of 64 ints, block[R][C]. Plain Python 3.
"""

import itertools
import math

N = 64
HALF_ITERATIONS = 8
PARITY_POSITIONS = (0, 1, 2, 4, 8, 16, 32)
PAYLOAD_POSITIONS = tuple(p for p in range(N) if p not in PARITY_POSITIONS)
PAYLOAD_BITS = len(PAYLOAD_POSITIONS) ** 2  # 3249
RATE = PAYLOAD_BITS / (N * N)
BEATS = 512

DEFAULT_ALPHA = (4, 4, 6, 6, 8, 8, 8, 8)
DEFAULT_BETA = (2, 2, 3, 3, 4, 4, 5, 5)

# LLR quantizer of the channel model: c = sat4(round(LLR * LLR_SCALE)),
# rounding half away from zero.
LLR_SCALE = 0.5


def col(p):
    """Parity-check column of position p: {1, p[5:0]}."""
    return 64 | p


def syndrome(bits):
    s = 0
    for p, b in enumerate(bits):
        if b:
            s ^= col(p)
    return s


def _make_patterns():
    pats = []
    for total in range(10):
        for k in range(4):
            for ranks in itertools.combinations(range(1, 9), k):
                if sum(ranks) == total:
                    pats.append(ranks)
    return tuple(pats)


# PATTERNS[i] is the tuple of ranks (1..8) of test pattern i.
PATTERNS = _make_patterns()


def sat(v, lim):
    return lim if v > lim else -lim if v < -lim else v


def sat4(v):
    return sat(v, 7)


def sat6(v):
    return sat(v, 31)


def read_llr(code):
    """Channel LLR code as read by the decoder: -8 is read as -7."""
    if not -8 <= code <= 7:
        raise ValueError("LLR code out of range: %r" % code)
    return -7 if code == -8 else code


def apriori(c, e, alpha):
    """a = sat6(round((8c + alpha*e) / 8)), ties away from zero."""
    n = 8 * c + alpha * e
    q = (n + 4) >> 3 if n >= 0 else -((4 - n) >> 3)
    return sat6(q)


def decode_word(a, beta, list_depth=4):
    """Decode one word of a-priori values a[0..63].

    Returns (d, e_out, flips, empty, info) with d the decisions, e_out the
    extrinsic values, flips the weight of the best entry (0 for an empty
    list), empty 1 for an empty list, info a dict for statistics.
    """
    y = [1 if v < 0 else 0 for v in a]
    s = syndrome(y)
    mag = [abs(v) for v in a]
    ranked = sorted(range(N), key=lambda p: (mag[p] << 6) | p)[:8]
    accepted = []
    for idx, ranks in enumerate(PATTERNS):
        syn = 0
        metric = 0
        for r in ranks:
            p = ranked[r - 1]
            syn ^= col(p)
            metric += mag[p]
        if syn == s:
            accepted.append((metric, idx, frozenset(ranked[r - 1] for r in ranks)))
    accepted.sort(key=lambda t: (t[0], t[1]))
    lst = accepted[:list_depth]
    info = {"ranked": ranked, "list": [(m, i) for m, i, _ in lst]}
    if not lst:
        e_out = [-beta if y[p] else beta for p in range(N)]
        return y, e_out, 0, 1, info
    mb, _, best = lst[0]
    d = [y[p] ^ (1 if p in best else 0) for p in range(N)]
    e_out = [-beta if d[p] else beta for p in range(N)]
    for p in ranked:
        in_best = p in best
        for mc, _, pos in lst[1:]:
            if (p in pos) != in_best:
                dsign = -1 if d[p] else 1
                e_out[p] = sat4(dsign * (mc - mb) - a[p])
                break
    return d, e_out, len(best), 0, info


def decode(block_llr, alpha=DEFAULT_ALPHA, beta=DEFAULT_BETA, list_depth=4,
           stats=None):
    """Decode one block of 4-bit LLR codes (-8 read as -7).

    Returns (decisions[64][64], corrected_bits, empty_lists). If stats is a
    dict, counts of corner cases are added to it.
    """
    if not 3 <= list_depth <= 6:
        raise ValueError("list_depth must be 3 to 6")
    if len(alpha) != 8 or len(beta) != 8:
        raise ValueError("alpha and beta need 8 entries")
    for v in alpha:
        if not 0 <= v <= 31:
            raise ValueError("alpha out of range")
    for v in beta:
        if not 0 <= v <= 7:
            raise ValueError("beta out of range")
    c = [[read_llr(block_llr[R][C]) for C in range(N)] for R in range(N)]
    e = [[0] * N for _ in range(N)]
    dec = [[0] * N for _ in range(N)]
    corrected = 0
    empty = 0
    for h in range(HALF_ITERATIONS):
        column = h & 1
        for w in range(N):
            if column:
                cw = [c[p][w] for p in range(N)]
                ew = [e[p][w] for p in range(N)]
            else:
                cw = c[w]
                ew = e[w]
            a = [apriori(cw[p], ew[p], alpha[h]) for p in range(N)]
            d, e_out, flips, emp, info = decode_word(a, beta[h], list_depth)
            corrected += flips
            empty += emp
            if stats is not None:
                _collect(stats, cw, ew, alpha[h], a, info, emp)
            if h == HALF_ITERATIONS - 1:
                for p in range(N):
                    if column:
                        dec[p][w] = d[p]
                    else:
                        dec[w][p] = d[p]
            else:
                for p in range(N):
                    if column:
                        e[p][w] = e_out[p]
                    else:
                        e[w][p] = e_out[p]
    return dec, corrected, empty


def _collect(stats, cw, ew, alpha, a, info, emp):
    def add(k, v=1):
        stats[k] = stats.get(k, 0) + v
    add("words")
    add("empty_lists", emp)
    for p in range(N):
        n = 8 * cw[p] + alpha * ew[p]
        if n % 8 == 4:
            add("round_ties_pos" if n > 0 else "round_ties_neg")
        if abs(n) > 8 * 31 + 3:
            add("apriori_saturated")
    mags = [abs(a[p]) for p in info["ranked"]]
    if len(set(mags)) < len(mags):
        add("words_rank_ties")
    metrics = [m for m, _ in info["list"]]
    if len(set(metrics)) < len(metrics):
        add("words_metric_ties")
    if len(metrics) >= 2 and metrics[0] == metrics[1]:
        add("words_best_metric_tie")
    add("list_len_%d" % len(metrics))


# beats

def beat_position(n):
    """(R, C0) of beat n: row 8r+i, columns 8c..8c+7 of tile (r, c)."""
    i = n % 8
    r = n // 64
    c = (n // 8) % 8
    return 8 * r + i, 8 * c


def block_to_beats(block_llr):
    """512 llr_data words; LLR j in bits 4j+3..4j, two's complement."""
    beats = []
    for n in range(BEATS):
        R, C0 = beat_position(n)
        word = 0
        for j in range(8):
            v = block_llr[R][C0 + j]
            if not -8 <= v <= 7:
                raise ValueError("LLR code out of range")
            word |= (v & 0xF) << (4 * j)
        beats.append(word)
    return beats


def beats_to_block(beats):
    block = [[0] * N for _ in range(N)]
    for n in range(BEATS):
        R, C0 = beat_position(n)
        for j in range(8):
            v = (beats[n] >> (4 * j)) & 0xF
            block[R][C0 + j] = v - 16 if v >= 8 else v
    return block


def decisions_to_beats(dec):
    """512 dec_data bytes; bit j is column 8c+j."""
    out = []
    for n in range(BEATS):
        R, C0 = beat_position(n)
        out.append(sum(dec[R][C0 + j] << j for j in range(8)))
    return out


def beats_to_decisions(beats):
    dec = [[0] * N for _ in range(N)]
    for n in range(BEATS):
        R, C0 = beat_position(n)
        for j in range(8):
            dec[R][C0 + j] = (beats[n] >> j) & 1
    return dec


# encoder

def encode_word(bits):
    """Set the parity positions of a 64-bit word (list) in place; return it."""
    x = 0
    for p in PAYLOAD_POSITIONS:
        if bits[p]:
            x ^= p
    for k in range(6):
        bits[1 << k] = (x >> k) & 1
    bits[0] = sum(bits[1:]) & 1
    return bits


def encode_block(payload):
    """Systematic product encoding of 3249 payload bits.

    Payload bit k goes to (PAYLOAD_POSITIONS[k // 57], PAYLOAD_POSITIONS[k % 57]),
    the payload rows are encoded, then all 64 columns.
    """
    if len(payload) != PAYLOAD_BITS:
        raise ValueError("payload must have %d bits" % PAYLOAD_BITS)
    blk = [[0] * N for _ in range(N)]
    k = 0
    for R in PAYLOAD_POSITIONS:
        for C in PAYLOAD_POSITIONS:
            blk[R][C] = payload[k] & 1
            k += 1
    for R in PAYLOAD_POSITIONS:
        encode_word(blk[R])
    for C in range(N):
        colw = encode_word([blk[R][C] for R in range(N)])
        for R in range(N):
            blk[R][C] = colw[R]
    return blk


def random_payload(rng):
    v = rng.getrandbits(PAYLOAD_BITS)
    return [(v >> k) & 1 for k in range(PAYLOAD_BITS)]


def gaussian(rng):
    """Standard normal sample by Box-Muller from rng.random() (reproducible)."""
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def quantize_llr(llr, scale=LLR_SCALE):
    return sat4(round_half_away(llr * scale))


def awgn_llr(codeword, ebn0_db, rng, scale=LLR_SCALE):
    """BPSK (bit 0 -> +1) over AWGN at Eb/N0 (rate 3249/4096), 4-bit LLRs.

    sigma^2 = 1 / (2 R Eb/N0), LLR = 2 y / sigma^2, c = sat4(round(LLR * scale)).
    Samples are drawn row by row, column by column.
    """
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    sigma2 = 1.0 / (2.0 * RATE * ebn0)
    sigma = math.sqrt(sigma2)
    out = []
    for R in range(N):
        row = []
        for C in range(N):
            y = (1.0 - 2.0 * codeword[R][C]) + sigma * gaussian(rng)
            row.append(quantize_llr(2.0 * y / sigma2, scale))
        out.append(row)
    return out


def hard(block_llr):
    return [[1 if read_llr(v) < 0 else 0 for v in row] for row in block_llr]


def bit_errors(a, b, payload_only=False):
    if payload_only:
        return sum(a[R][C] != b[R][C] for R in PAYLOAD_POSITIONS
                   for C in PAYLOAD_POSITIONS)
    return sum(a[R][C] != b[R][C] for R in range(N) for C in range(N))
