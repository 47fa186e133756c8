"""Self-checks of the reference model: `python3 model/test_model.py` (or pytest)."""

import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpd_model as m  # noqa: E402
import generate  # noqa: E402

# The pattern table of the Sillimanite-TPD decoder specification, section Test
# patterns, as printed there.
SPEC_PATTERNS = {
    0: (), 1: (1,), 2: (2,), 3: (3,), 4: (1, 2), 5: (4,), 6: (1, 3), 7: (5,),
    8: (1, 4), 9: (2, 3), 10: (6,), 11: (1, 5), 12: (2, 4), 13: (1, 2, 3),
    14: (7,), 15: (1, 6), 16: (2, 5), 17: (3, 4), 18: (1, 2, 4), 19: (8,),
    20: (1, 7), 21: (2, 6), 22: (3, 5), 23: (1, 2, 5), 24: (1, 3, 4),
    25: (1, 8), 26: (2, 7), 27: (3, 6), 28: (4, 5), 29: (1, 2, 6),
    30: (1, 3, 5), 31: (2, 3, 4),
}


def _codeword(seed):
    return m.encode_block(m.random_payload(random.Random(seed)))


def test_h_matrix_zero_syndrome():
    for seed in range(3):
        cw = _codeword(seed)
        for k in range(64):
            assert m.syndrome(cw[k]) == 0
            assert m.syndrome([cw[R][k] for R in range(64)]) == 0
        # a single flipped bit gives syndrome col(p)
        cw[5][37] ^= 1
        assert m.syndrome(cw[5]) == m.col(37) == 64 | 37
    # systematic: payload bits are where encode_block says
    pl = m.random_payload(random.Random(9))
    cw = m.encode_block(pl)
    got = [cw[R][C] for R in m.PAYLOAD_POSITIONS for C in m.PAYLOAD_POSITIONS]
    assert got == pl
    assert m.PAYLOAD_BITS == 3249 and len(m.PAYLOAD_POSITIONS) == 57


def test_pattern_table():
    assert len(m.PATTERNS) == 32
    assert tuple(SPEC_PATTERNS[i] for i in range(32)) == m.PATTERNS
    sums = [sum(p) for p in m.PATTERNS]
    assert sums == sorted(sums) and max(sums) == 9
    assert sum(sums) == sum(sum(p) for p in SPEC_PATTERNS.values())
    keys = [(sum(p), len(p), p) for p in m.PATTERNS]
    assert keys == sorted(keys)
    assert all(len(p) <= 3 and len(set(p)) == len(p) for p in m.PATTERNS)


def test_rounding():
    assert m.apriori(3, -3, 4) == 2      # n = 12, the spec's example
    assert m.apriori(-3, 3, 4) == -2     # n = -12, tie away from zero
    assert m.apriori(0, 1, 4) == 1       # n = 4
    assert m.apriori(0, -1, 4) == -1     # n = -4
    assert m.apriori(0, 1, 3) == 0       # n = 3
    assert m.apriori(0, -1, 3) == 0      # n = -3
    assert m.apriori(0, -1, 5) == -1     # n = -5
    assert m.apriori(7, 7, 31) == 31     # n = 273, sat6
    assert m.apriori(-7, -7, 31) == -31
    assert m.read_llr(-8) == -7


def test_noiseless_block_decodes_to_itself():
    cw = _codeword(1)
    for mag in (7, 1):
        llr = [[mag * (1 - 2 * b) for b in row] for row in cw]
        for depth in (3, 4, 6):
            dec, corrected, empty = m.decode(llr, list_depth=depth)
            assert dec == cw
            assert (corrected, empty) == (0, 0)


def test_beats():
    rng = random.Random(4)
    blk = [[rng.randint(-8, 7) for _ in range(64)] for _ in range(64)]
    beats = m.block_to_beats(blk)
    assert len(beats) == 512 and m.beats_to_block(beats) == blk
    assert beats[0] & 0xF == blk[0][0] & 0xF
    assert (beats[9] >> 28) & 0xF == blk[1][15] & 0xF      # tile (0,1) row 1
    assert (beats[64 + 1] >> 4) & 0xF == blk[9][1] & 0xF   # tile (1,0) row 1
    dec = [[rng.getrandbits(1) for _ in range(64)] for _ in range(64)]
    db = m.decisions_to_beats(dec)
    assert m.beats_to_decisions(db) == dec
    assert (db[511] >> 7) & 1 == dec[63][63]


def test_vectors_are_current():
    with tempfile.TemporaryDirectory() as tmp:
        generate.generate(tmp, verbose=False)
        names = sorted(os.listdir(tmp))
        assert sorted(os.listdir(generate.CASES_DIR)) == names
        _, mismatch, errors = filecmp.cmpfiles(tmp, generate.CASES_DIR, names,
                                               shallow=False)
        assert not mismatch and not errors, mismatch + errors
    for name in names:
        with open(os.path.join(generate.CASES_DIR, name)) as f:
            lines = f.read().split("\n")
        assert lines[-1] == ""
        lines = lines[:-1]
        width = {"llr": 8, "dec": 2, "count": 8, "table": 2}[name.split(".")[-2]]
        assert all(len(x) == width and x == x.lower() for x in lines), name
        int("".join(lines), 16)


def _main():
    tests = [(k, v) for k, v in sorted(globals().items())
             if k.startswith("test_") and callable(v)]
    failed = 0
    for name, fn in tests:
        try:
            fn()
            print("PASS", name)
        except Exception as exc:  # noqa: BLE001
            failed += 1
            print("FAIL", name, repr(exc))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_main())
