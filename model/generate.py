"""Test-vector generator of the Sillimanite-TPD decoder."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpd_model as m  # noqa: E402
import mutants  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
STUDY_DIR = os.path.join(ROOT, "build", "model")

SEED = 0x5111A
AWGN_EBN0 = (3.0, 3.25, 3.5, 3.75, 4.0, 4.25, 4.5, 5.0)  # two blocks each
S1_ALPHA = (8,) * 8
S1_BETA = (7,) * 8
SAT_ALPHA, SAT_BETA = (31,) * 8, (7,) * 8
ROUND_ALPHA, ROUND_BETA = (4,) * 8, (3,) * 8
DEPTHS = (3, 5, 6)

# strong: alpha of 16 or more in every half-iteration, so that alpha bit 4
# always counts; alpha[1] 31 after beta[0] 7 for the gap block below.
STRONG_SEED = 0x5111B
STRONG_ALPHA = (16, 31, 31, 24, 28, 20, 31, 16)
STRONG_BETA = (7, 7, 5, 5, 6, 6, 7, 7)
# (search seed, Eb/N0) of model/mutants.py whose decisions change under the
# alpha mutations; 95071 also changes the counters under the distance one.
STRONG_AWGN = ((92953, 2.5), (93003, 3.0), (94062, 3.5), (95071, 3.5),
               (93103, 4.0))
STRONG_GAP_COLUMNS = (9, 40)


# inputs

def awgn_blocks(rng):
    blocks = []
    for db in AWGN_EBN0:
        for _ in range(2):
            cw = m.encode_block(m.random_payload(rng))
            blocks.append((db, cw, m.awgn_llr(cw, db, rng)))
    return blocks


def _flip(llr, positions):
    for R, C in positions:
        llr[R][C] = -llr[R][C] if llr[R][C] != -8 else 7


def _long_list_row(rng):
    """(ranked positions in rank order, magnitudes, error positions)."""
    while True:
        if rng.random() < 0.5:
            x = rng.randrange(1, 64)
            p1, p2, p3, p4 = (rng.randrange(64) for _ in range(4))
            pos = [p1, p2, p3, p4, p4 ^ x, p3 ^ x, p2 ^ x, p1 ^ x]
            pats = ((1, 8), (2, 7), (3, 6), (4, 5))
        else:
            s = rng.randrange(64)
            p1, p2, p3, other = (rng.randrange(64) for _ in range(4))
            pos = [p1, p2, p3, p2 ^ p3 ^ s, p1 ^ p3 ^ s, p1 ^ p2 ^ s]
            single = rng.choice((7, 8))
            pos += [s, other] if single == 7 else [other, s]
            pats = ((1, 2, 6), (1, 3, 5), (2, 3, 4), (single,))
        if len(set(pos)) != 8:
            continue
        mags = sorted(rng.randint(1, 5) for _ in range(8))
        if any(mags[k] == mags[k + 1] and pos[k] > pos[k + 1]
               for k in range(7)):
            continue
        err = rng.choice(pats)
        return pos, mags, [pos[r - 1] for r in err]


def long_list_block(rng):
    cw = m.encode_block(m.random_payload(rng))
    llr = []
    for R in range(64):
        mag = [rng.choice((6, 7)) for _ in range(64)]
        pos, mags, err = _long_list_row(rng)
        for p, v in zip(pos, mags):
            mag[p] = v
        row = [mag[C] * (1 - 2 * cw[R][C]) for C in range(64)]
        for p in err:
            row[p] = -row[p]
        llr.append(row)
    return llr



def directed_blocks(rng):
    """Blocks for the default tables, each with a short label."""
    out = []
    # 0: all-zero codeword, +7 everywhere.
    out.append(("zero codeword, +7", [[7] * 64 for _ in range(64)]))
    # 1: saturated mixed signs: random codeword, ones as -7 or -8, 48 errors.
    cw = m.encode_block(m.random_payload(rng))
    llr = [[7 if b == 0 else rng.choice((-7, -8)) for b in row] for row in cw]
    _flip(llr, [(rng.randrange(64), rng.randrange(64)) for _ in range(48)])
    out.append(("saturated mixed signs with -8", llr))
    # 2: reliability ties: every |c| = 3, 64 sign errors.
    cw = m.encode_block(m.random_payload(rng))
    llr = [[3 if b == 0 else -3 for b in row] for row in cw]
    _flip(llr, [(rng.randrange(64), rng.randrange(64)) for _ in range(64)])
    out.append(("reliability ties, all |c| = 3", llr))
    # 3: long lists and metric ties: every row is built so that row
    # half-iteration 0 accepts four patterns (the most any word can have):
    # ranks {1 8, 2 7, 3 6, 4 5} (even syndrome) or {1 2 6, 1 3 5, 2 3 4}
    # and rank 7 or 8 (odd syndrome), with small tied reliabilities.
    out.append(("four-entry lists and metric ties", long_list_block(rng)))
    # 4: empty lists: zero codeword, |c| 5..7, error grids at high positions
    # that no pattern of the eight least reliable positions can match.
    llr = [[rng.choice((5, 6, 7)) for _ in range(64)] for _ in range(64)]
    for rows, cols in (((40, 50), (40, 50)), ((20, 33, 47), (12, 61)),
                       ((9, 58), (17, 30, 44))):
        _flip(llr, [(R, C) for R in rows for C in cols])
    out.append(("empty lists, uncorrectable error grids", llr))
    # 5: all-zero LLRs (zero decides 0, all keys tie on |a| = 0).
    out.append(("all-zero LLRs", [[0] * 64 for _ in range(64)]))
    return out


def sat_blocks(rng):
    cw = m.encode_block(m.random_payload(rng))
    return [("a-priori saturation, alpha 31, 4.0 dB", m.awgn_llr(cw, 4.0, rng))]


def gap_block(rng):
    """A column word of half-iteration 1 whose competitor is 64 above the best.

    Row 3 has errors of magnitude 2 in STRONG_GAP_COLUMNS and correct values
    of magnitude 1 in columns 0 to 7, which no pattern can combine to the
    syndrome, so its list is empty and it passes the errors on with beta[0].
    Each of those columns then sees row 3 at 29 and every other row at 31,
    so the best entry flips row 3 and its competitor, ranks 2 3 4, is rows
    0, 1 and 2 with 93, exactly 64 more.
    """
    cw = m.encode_block(m.random_payload(rng))
    llr = [[7 - 14 * b for b in row] for row in cw]
    for C in range(8):
        llr[3][C] = 1 - 2 * cw[3][C]
    for C in STRONG_GAP_COLUMNS:
        llr[3][C] = 4 * cw[3][C] - 2
    return llr


def oscillating_block(rng):
    """A block whose every word flips three positions in every half-iteration.

    F holds the positions (R, R ^ k) for k 0 to 2, three in each row and
    column. X re-encodes the rows of F, so the columns of X ^ F are codewords
    too. The channel favours X ^ F ^ Z (Z a product codeword) with magnitude
    1 on F, 3 on (R, R ^ k) for k 4 to 8 and 7 elsewhere, so F always holds
    the three least reliable positions of a word, and the row and column
    decoders flip it back and forth. The magnitude 3 keeps R ^ 3, the one
    position whose single flip also matches, out of the eight ranked ones.
    """
    z = m.encode_block(m.random_payload(rng))
    llr = []
    for R in range(64):
        x = m.encode_word([1 if R ^ C <= 2 else 0 for C in range(64)])
        row = []
        for C in range(64):
            k = R ^ C
            bit = x[C] ^ (1 if k <= 2 else 0) ^ z[R][C]
            magnitude = 1 if k <= 2 else 3 if 4 <= k <= 8 else 7
            row.append(magnitude * (1 - 2 * bit))
        llr.append(row)
    return llr


def strong_blocks(rng):
    out = []
    for seed, db in STRONG_AWGN:
        _, llr = mutants.candidate(seed, db)
        out.append(("%.2f dB, search seed %d" % (db, seed), llr))
    out.append(("competitor 64 above the best", gap_block(rng)))
    out.append(("three flips in every word", oscillating_block(rng)))
    out.append(("three flips in every word", oscillating_block(rng)))
    return out


def round_blocks(rng):
    cw = m.encode_block(m.random_payload(rng))
    llr = m.awgn_llr(cw, 3.5, rng)
    return [("rounding ties, alpha 4, beta 3, 3.5 dB", llr)]


# files

def _write(path, lines):
    with open(path, "w", newline="\n") as f:
        f.write("".join(line + "\n" for line in lines))


def write_case(outdir, name, blocks, alpha, beta, depth, verbose=True):
    """Decode blocks (list of (label, llr)) and write the four files."""
    llr_lines, dec_lines, cnt_lines = [], [], []
    results = []
    for label, llr in blocks:
        stats = {}
        dec, corrected, empty = m.decode(llr, alpha, beta, depth, stats)
        llr_lines += ["%08x" % w for w in m.block_to_beats(llr)]
        dec_lines += ["%02x" % b for b in m.decisions_to_beats(dec)]
        cnt_lines += ["%08x" % (corrected & 0xFFFFFFFF),
                      "%08x" % (empty & 0xFFFFFFFF)]
        results.append((label, dec, corrected, empty, stats))
    _write(os.path.join(outdir, name + ".llr.hex"), llr_lines)
    _write(os.path.join(outdir, name + ".dec.hex"), dec_lines)
    _write(os.path.join(outdir, name + ".count.hex"), cnt_lines)
    _write(os.path.join(outdir, name + ".table.hex"),
           ["%02x" % v for v in list(alpha) + list(beta)])
    if verbose:
        print("%-16s %2d blocks  depth %d  alpha %s  beta %s"
              % (name, len(blocks), depth, ",".join(map(str, alpha)),
                 ",".join(map(str, beta))))
    return results


def _stat_line(stats):
    keys = ("empty_lists", "words_rank_ties", "words_metric_ties",
            "words_best_metric_tie", "round_ties_pos", "round_ties_neg",
            "apriori_saturated", "list_len_0", "list_len_1", "list_len_2",
            "list_len_3", "list_len_4")
    return " ".join("%s=%d" % (k, stats.get(k, 0)) for k in keys)


def generate(outdir, verbose=True):
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(SEED)
    awgn = awgn_blocks(rng)
    directed = directed_blocks(rng)
    sat = sat_blocks(rng)
    rnd = round_blocks(rng)

    ablocks = [("%.2f dB" % db, llr) for db, _, llr in awgn]
    res = write_case(outdir, "awgn", ablocks, m.DEFAULT_ALPHA, m.DEFAULT_BETA,
                     4, verbose)
    res_s1 = write_case(outdir, "awgn_s1", ablocks, S1_ALPHA, S1_BETA, 4,
                        verbose)
    res_d = {}
    for depth in DEPTHS:
        res_d[depth] = write_case(outdir, "awgn_d%d" % depth, ablocks,
                                  m.DEFAULT_ALPHA, m.DEFAULT_BETA, depth,
                                  verbose)
    dres = write_case(outdir, "directed", directed, m.DEFAULT_ALPHA,
                      m.DEFAULT_BETA, 4, verbose)
    for depth in DEPTHS:
        write_case(outdir, "directed_d%d" % depth, directed, m.DEFAULT_ALPHA,
                   m.DEFAULT_BETA, depth, verbose)
    sres = write_case(outdir, "directed_sat", sat, SAT_ALPHA, SAT_BETA, 4,
                      verbose)
    rres = write_case(outdir, "directed_round", rnd, ROUND_ALPHA, ROUND_BETA,
                      4, verbose)
    strong = strong_blocks(random.Random(STRONG_SEED))
    tres = write_case(outdir, "strong", strong, STRONG_ALPHA, STRONG_BETA, 4,
                      verbose)
    for depth in DEPTHS:
        write_case(outdir, "strong_d%d" % depth, strong, STRONG_ALPHA,
                   STRONG_BETA, depth, verbose)
    if not verbose:
        return
    print()
    print("awgn: bit errors per Eb/N0 (2 blocks each, 4096 coded bits a block)")
    print("%7s %9s %9s %9s %9s %9s %9s %9s"
          % ("Eb/N0", "channel", "default", "d3", "d5", "d6", "S1",
             "payload"))
    for k, db in enumerate(AWGN_EBN0):
        idx = (2 * k, 2 * k + 1)
        ch = sum(m.bit_errors(m.hard(awgn[i][2]), awgn[i][1]) for i in idx)

        def errs(r, payload_only=False):
            return sum(m.bit_errors(r[i][1], awgn[i][1], payload_only)
                       for i in idx)
        print("%7.2f %9d %9d %9d %9d %9d %9d %9d"
              % (db, ch, errs(res), errs(res_d[3]), errs(res_d[5]),
                 errs(res_d[6]), errs(res_s1), errs(res, True)))
    print("(payload = payload bit errors after decoding, default tables)")
    print()
    print("directed blocks (whole-decode statistics, words over 8 half-iterations):")
    for name, rr in (("directed", dres), ("directed_sat", sres),
                     ("directed_round", rres), ("strong", tres)):
        for k, (label, _, corrected, empty, stats) in enumerate(rr):
            print("%s[%d] %s: corrected=%d empty=%d" % (name, k, label,
                                                        corrected, empty))
            print("    " + _stat_line(stats))


# study

def _study_one(job):
    seed, db, tables, depth, scale = job
    rng = random.Random(seed)
    cw = m.encode_block(m.random_payload(rng))
    llr = m.awgn_llr(cw, db, rng, scale)
    out = [m.bit_errors(m.hard(llr), cw)]
    for alpha, beta in tables:
        dec, _, _ = m.decode(llr, alpha, beta, depth)
        out.append(m.bit_errors(dec, cw))
    return db, out


STUDY_TABLES = (
    ("default", m.DEFAULT_ALPHA, m.DEFAULT_BETA),
    ("S1 a8 b7", S1_ALPHA, S1_BETA),
    ("a8 b4", (8,) * 8, (4,) * 8),
    ("a4..8 b3..6", (4, 4, 6, 6, 8, 8, 8, 8), (3, 3, 4, 4, 5, 5, 6, 6)),
    ("a6..12 b2..5", (6, 6, 8, 8, 10, 10, 12, 12), (2, 2, 3, 3, 4, 4, 5, 5)),
    ("a4..8 b1..4", (4, 4, 6, 6, 8, 8, 8, 8), (1, 1, 2, 2, 3, 3, 4, 4)),
    ("a2..8 b1..4", (2, 2, 4, 4, 6, 6, 8, 8), (1, 1, 2, 2, 3, 3, 4, 4)),
)


def study(nblocks, depth, ebn0s, scale=m.LLR_SCALE):
    import multiprocessing
    jobs = [(1000003 * k + int(db * 100), db,
             tuple((a, b) for _, a, b in STUDY_TABLES), depth, scale)
            for db in ebn0s for k in range(nblocks)]
    with multiprocessing.Pool(min(14, os.cpu_count() or 1)) as pool:
        res = pool.map(_study_one, jobs)
    lines = ["table study: %d blocks per Eb/N0, LIST_DEPTH %d, LLR scale %g"
             % (nblocks, depth, scale),
             "bit error rate over all 4096 coded bits (channel = hard decision)",
             "%6s %10s " % ("Eb/N0", "channel")
             + " ".join("%13s" % n for n, _, _ in STUDY_TABLES)]
    for db in ebn0s:
        rows = [r for d, r in res if d == db]
        tot = [sum(col) for col in zip(*rows)]
        nbits = 4096.0 * len(rows)
        lines.append("%6.2f %10.2e " % (db, tot[0] / nbits)
                     + " ".join("%13.2e" % (t / nbits) for t in tot[1:]))
    for n, a, b in STUDY_TABLES:
        lines.append("%-13s alpha %s beta %s" % (n, a, b))
    text = "\n".join(lines)
    print(text)
    os.makedirs(STUDY_DIR, exist_ok=True)
    name = "study_d%d_q%g.txt" % (depth, scale)
    with open(os.path.join(STUDY_DIR, name), "w") as f:
        f.write(text + "\n")


def main(argv=None):
    ap = argparse.ArgumentParser(
        description="Generates the Sillimanite-TPD test vector files in "
                    "tests/cases (cases awgn, awgn_s1, awgn_d3, awgn_d5, "
                    "awgn_d6, directed, directed_d3, directed_d5, directed_d6, "
                    "directed_sat, directed_round, strong, strong_d3, "
                    "strong_d5, strong_d6; files NAME.llr.hex, "
                    "NAME.dec.hex, NAME.count.hex, NAME.table.hex) from a "
                    "fixed seed, so a rerun reproduces them byte for byte, "
                    "and prints the awgn bit errors before and after decoding.")
    ap.add_argument("--out", default=CASES_DIR,
                    help="output folder (default: tests/cases)")
    ap.add_argument("--quiet", action="store_true")
    ap.add_argument("--study", type=int, metavar="BLOCKS",
                    help="instead of generating, run a table study with BLOCKS "
                         "blocks per Eb/N0 (results in build/model)")
    ap.add_argument("--depth", type=int, default=4,
                    help="LIST_DEPTH of the study")
    ap.add_argument("--scale", type=float, default=m.LLR_SCALE,
                    help="LLR quantizer scale of the study")
    args = ap.parse_args(argv)
    if args.study:
        study(args.study, args.depth, (3.0, 3.5, 4.0, 4.5, 5.0), args.scale)
        return
    generate(args.out, not args.quiet)


if __name__ == "__main__":
    main()
