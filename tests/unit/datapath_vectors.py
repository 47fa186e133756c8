"""Tile vectors for the datapath unit bench, expected values from the model.

Usage: datapath_vectors.py KIND PREFIX LIST_DEPTH SEED COUNT

KIND is a case name of tests/cases (COUNT blocks are decoded, bands in the
order of the specification), or random or reset (COUNT bands of random tiles
and parameters, reset adding a core reset after some bands).
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tpd_model as m  # noqa: E402

GAPS = (0, 0, 0, 1, 2, 5)


def read_case(name):
    base = os.path.join(ROOT, "tests", "cases", name)
    beats = [int(x, 16) for x in open(base + ".llr.hex").read().split()]
    table = [int(x, 16) for x in open(base + ".table.hex").read().split()]
    blocks = [m.beats_to_block(beats[k:k + 512]) for k in range(0, len(beats), 512)]
    return blocks, table[:8], table[8:]


def band_tiles(b, column):
    for k in range(8):
        index = ((k - b) % 4) + 4 * (k // 4)
        yield (index, b) if column else (b, index)


class Vectors:
    def __init__(self, rng, depth):
        self.rng = rng
        self.depth = depth
        self.stimulus = []
        self.expect = []
        self.words = []

    def idle(self):
        for _ in range(self.rng.choice(GAPS)):
            self.stimulus.append(self.rng.getrandbits(512) | (self.rng.getrandbits(15) << 512))

    def reset(self):
        self.stimulus.append((1 << 528) | (len(self.words) << 32) | len(self.expect))

    def band(self, b, column, zero, last, alpha, beta, c, e):
        self.idle()
        e_new = [[0] * 64 for _ in range(64)]
        d_new = [[0] * 64 for _ in range(64)]
        for w in range(8):
            word = 8 * b + w
            cells = [(p, word) if column else (word, p) for p in range(64)]
            a = [m.apriori(m.read_llr(c[R][C]), 0 if zero else e[R][C], alpha) for R, C in cells]
            d, e_out, flips, empty, _ = m.decode_word(a, beta, self.depth)
            self.words.append((flips << 1) | empty)
            for p, (R, C) in enumerate(cells):
                e_new[R][C] = e_out[p]
                d_new[R][C] = d[p]
        for k, (r, cc) in enumerate(band_tiles(b, column)):
            channel = extrinsic = expect_e = expect_d = 0
            for i in range(8):
                for j in range(8):
                    R, C = 8 * r + i, 8 * cc + j
                    q = 8 * i + j
                    channel |= (m.read_llr(c[R][C]) & 15) << (4 * q)
                    value = self.rng.randrange(-8, 8) if zero else e[R][C]
                    extrinsic |= (value & 15) << (4 * q)
                    expect_e |= (e_new[R][C] & 15) << (4 * q)
                    expect_d |= d_new[R][C] << q
            index = r if column else cc
            control = (1 << 15) | ((k == 0) << 14) | (index << 11) | (column << 10) \
                | (zero << 9) | (last << 8) | (alpha << 3) | beta
            self.stimulus.append((control << 512) | (channel << 256) | extrinsic)
            self.expect.append((last << 320) | (expect_d << 256) | expect_e)
        return e_new, d_new

    def save(self, prefix):
        self.idle()
        with open(prefix + ".stimulus.hex", "w") as f:
            f.writelines("%0133x\n" % v for v in self.stimulus)
        with open(prefix + ".expect.hex", "w") as f:
            f.writelines("%081x\n" % v for v in self.expect)
        with open(prefix + ".words.hex", "w") as f:
            f.writelines("%x\n" % v for v in self.words)
        with open(prefix + ".count", "w") as f:
            f.write("%d %d %d\n" % (len(self.stimulus), len(self.expect), len(self.words)))


def case_vectors(name, depth, seed, count):
    out = Vectors(random.Random(seed), depth)
    blocks, alpha, beta = read_case(name)
    for block in blocks[:count]:
        e = [[0] * 64 for _ in range(64)]
        decision = [[0] * 64 for _ in range(64)]
        for h in range(8):
            e_next = [[0] * 64 for _ in range(64)]
            for b in range(8):
                e_band, d_band = out.band(b, h & 1, int(h == 0), int(h == 7), alpha[h], beta[h], block, e)
                for R in range(64):
                    for C in range(64):
                        if (C if h & 1 else R) // 8 == b:
                            e_next[R][C] = e_band[R][C]
                            decision[R][C] = d_band[R][C]
            e = e_next
        reference, _, _ = m.decode(block, alpha, beta, depth)
        assert reference == decision, "band replay differs from the model"
    return out


def random_vectors(depth, seed, count, resets):
    rng = random.Random(seed)
    out = Vectors(rng, depth)
    for _ in range(count):
        c = [[rng.randrange(-8, 8) for _ in range(64)] for _ in range(64)]
        spread = rng.choice((1, 3, 7))
        e = [[rng.randrange(-spread, spread + 1) for _ in range(64)] for _ in range(64)]
        zero = int(rng.random() < 0.15)
        last = int(rng.random() < 0.2)
        out.band(rng.randrange(8), rng.getrandbits(1), zero, last, rng.randrange(32), rng.randrange(8), c, e)
        if resets and rng.random() < 0.05:
            out.reset()
    return out


if __name__ == "__main__":
    kind, prefix = sys.argv[1], sys.argv[2]
    depth, seed, count = (int(x) for x in sys.argv[3:6])
    if kind in ("random", "reset"):
        vectors = random_vectors(depth, seed, count, kind == "reset")
    else:
        vectors = case_vectors(kind, depth, seed, count)
    vectors.save(prefix)
