"""Decoding with one RTL mutation applied, to choose vectors that expose it.

Each mutation is a pair of hooks on the reference model: one on the alpha of
half-iteration h, one on the metric distance Mc - Mb. A block is decoded as
the older of two in flight when the next block's decode start falls before its
half-iterations 4 to 7, which is every block of a back-to-back stream but the
last.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpd_model as m  # noqa: E402


def _same_alpha(h, alpha, older):
    return alpha


def _same_gap(gap):
    return gap


def _alpha_bit4(h, alpha, older):
    return alpha & ~16


def _older_alpha7(h, alpha, older):
    return alpha ^ 16 if older and h == 7 else alpha


def _gap_bit6(gap):
    return gap & ~64


# name: (alpha hook, distance hook)
MUTATIONS = {
    "none": (_same_alpha, _same_gap),
    "alpha_bit4": (_alpha_bit4, _same_gap),
    "older_alpha7": (_older_alpha7, _same_gap),
    "distance_bit6": (_same_alpha, _gap_bit6),
}


def decode_word(a, beta, list_depth, gap_hook):
    """tpd_model.decode_word with the distance hook; returns (d, e', flips, empty)."""
    y = [1 if v < 0 else 0 for v in a]
    s = m.syndrome(y)
    mag = [abs(v) for v in a]
    ranked = sorted(range(m.N), key=lambda p: (mag[p] << 6) | p)[:8]
    accepted = []
    for idx, ranks in enumerate(m.PATTERNS):
        syn = 0
        metric = 0
        for r in ranks:
            p = ranked[r - 1]
            syn ^= m.col(p)
            metric += mag[p]
        if syn == s:
            accepted.append((metric, idx, frozenset(ranked[r - 1] for r in ranks)))
    accepted.sort(key=lambda t: (t[0], t[1]))
    entries = accepted[:list_depth]
    if not entries:
        return y, [-beta if y[p] else beta for p in range(m.N)], 0, 1
    best_metric, _, best = entries[0]
    d = [y[p] ^ (1 if p in best else 0) for p in range(m.N)]
    e_out = [-beta if d[p] else beta for p in range(m.N)]
    for p in ranked:
        in_best = p in best
        for metric, _, positions in entries[1:]:
            if (p in positions) != in_best:
                sign = -1 if d[p] else 1
                e_out[p] = m.sat4(sign * gap_hook(metric - best_metric) - a[p])
                break
    return d, e_out, len(best), 0


def decode(block_llr, alpha, beta, mutation="none", list_depth=4, older=True):
    """Decode one block as the RTL would with the mutation.

    Returns (decisions, corrected_bits, empty_lists) as tpd_model.decode.
    """
    alpha_hook, gap_hook = MUTATIONS[mutation]
    c = [[m.read_llr(block_llr[R][C]) for C in range(m.N)] for R in range(m.N)]
    e = [[0] * m.N for _ in range(m.N)]
    dec = [[0] * m.N for _ in range(m.N)]
    corrected = 0
    empty = 0
    for h in range(m.HALF_ITERATIONS):
        column = h & 1
        alpha_h = alpha_hook(h, alpha[h], older)
        for w in range(m.N):
            if column:
                cw = [c[p][w] for p in range(m.N)]
                ew = [e[p][w] for p in range(m.N)]
            else:
                cw = c[w]
                ew = e[w]
            a = [m.apriori(cw[p], ew[p], alpha_h) for p in range(m.N)]
            d, e_out, flips, emp = decode_word(a, beta[h], list_depth, gap_hook)
            corrected += flips
            empty += emp
            for p in range(m.N):
                value = d[p] if h == m.HALF_ITERATIONS - 1 else e_out[p]
                target = dec if h == m.HALF_ITERATIONS - 1 else e
                if column:
                    target[p][w] = value
                else:
                    target[w][p] = value
    return dec, corrected, empty


def exposure(block_llr, alpha, beta, list_depth=4):
    """For each mutation, (output words that differ, counts differ) against the model.

    A word here is a column of the decisions, the words of half-iteration 7.
    """
    dec, corrected, empty = m.decode(block_llr, alpha, beta, list_depth)
    result = {}
    for name in MUTATIONS:
        if name == "none":
            continue
        mdec, mcorrected, mempty = decode(block_llr, alpha, beta, name, list_depth)
        words = sum(1 for C in range(m.N)
                    if any(dec[R][C] != mdec[R][C] for R in range(m.N)))
        result[name] = (words, (corrected, empty) != (mcorrected, mempty))
    return result


SEARCH_SEED = 0x16A1F


def candidate(seed, ebn0_db):
    """The block of a search seed: a random codeword over AWGN at ebn0_db."""
    rng = random.Random(seed)
    cw = m.encode_block(m.random_payload(rng))
    return cw, m.awgn_llr(cw, ebn0_db, rng)


def _search_one(job):
    seed, ebn0_db, alpha, beta = job
    _, llr = candidate(seed, ebn0_db)
    _, corrected, empty = m.decode(llr, alpha, beta)
    return seed, ebn0_db, corrected, empty, exposure(llr, alpha, beta)


def search(alpha, beta, ebn0s, per_point, threads=4):
    import multiprocessing
    jobs = [(SEARCH_SEED + 1009 * k + int(100 * db), db, alpha, beta)
            for db in ebn0s for k in range(per_point)]
    with multiprocessing.Pool(threads) as pool:
        return pool.map(_search_one, jobs)


def main():
    import argparse
    import generate
    ap = argparse.ArgumentParser(
        description="Searches AWGN blocks, under the tables of case strong, "
                    "for ones whose decisions or counters differ under each "
                    "mutation, and prints them.")
    ap.add_argument("--ebn0", default="2.5,3.0,3.5,4.0")
    ap.add_argument("--blocks", type=int, default=4, help="blocks per Eb/N0")
    ap.add_argument("--threads", type=int, default=4)
    args = ap.parse_args()
    ebn0s = tuple(float(v) for v in args.ebn0.split(","))
    names = [n for n in MUTATIONS if n != "none"]
    results = search(generate.STRONG_ALPHA, generate.STRONG_BETA, ebn0s,
                     args.blocks, args.threads)
    print("%8s %6s %9s %6s  " % ("seed", "Eb/N0", "corrected", "empty")
          + "  ".join("%20s" % (n + " words") for n in names))
    for seed, db, corrected, empty, found in results:
        print("%8d %6.2f %9d %6d  " % (seed, db, corrected, empty)
              + "  ".join("%11d %8s" % (found[n][0],
                                        "counters" if found[n][1] else "")
                          for n in names))
    print()
    for n in names:
        words = sum(r[4][n][0] for r in results)
        decided = sum(1 for r in results if r[4][n][0])
        counted = sum(1 for r in results if r[4][n][1])
        print("%-14s %3d of %d blocks with other decisions (%d words), "
              "%d with other counters" % (n, decided, len(results), words,
                                          counted))


if __name__ == "__main__":
    main()
