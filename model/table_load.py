"""Table load Monte Carlo."""

import math
import multiprocessing
import random
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slice_model import FWD0_POLY, FWD1_POLY, ZONE0_POLY, ZONE1_POLY, crc8  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
REPORT = REPOSITORY / "runs" / "table_load.txt"
COMMAND_LINE = "python3 model/table_load.py"
PROCESSES = 4
ROWS = 256
STASH = 4
KINDS = ("random", "structured")

# Rating limit: failed inserts per insert
FAILURE_LIMIT = 1e-4

# Tables: message width, slots per bucket, polynomials in use, loads to rate, screen load.
# Structured sets split into fields: ports per area for D_IDs, targets per host for pairs.
# Field offsets are where the upper field starts in the message (area, domain; S_ID, SA).
TABLES = {
    "forwarding": dict(width=31, slots=2, polys=(FWD0_POLY, FWD1_POLY),
                       loads=(0.30, 0.325, 0.35, 0.375, 0.40, 0.425, 0.45),
                       stress=0.45, splits=(8, 16, 32, 64, 256), offsets=(8, 16)),
    "zoning": dict(width=103, slots=1, polys=(ZONE0_POLY, ZONE1_POLY),
                   loads=(0.10, 0.125, 0.15, 0.175, 0.20, 0.225, 0.25),
                   stress=0.25, splits=(2, 4, 8, 16, 32), offsets=(24, 48)),
}

# Candidates: the pair in use, common CRC-8 polynomials (SMBus, WCDMA, SAE J1850,
# AUTOSAR, Maxim) and the polynomials of least structured deficiency
COMMON_POLYS = (0x07, 0x9B, 0x1D, 0x2F, 0x31)
EXTRA_CANDIDATES = 3

# Run lengths, in inserts after a burn-in of BURN_IN x entries
BURN_IN = 5
SCREEN_RUNS = 15
SCREEN_STEPS = 40_000
RATING_RUNS = 40
RATING_STEPS = 500_000


class PairHash:
    """Both bank rows of a message, from per-byte tables (the CRC is linear)."""

    def __init__(self, polys, width):
        self.tables = []
        for position in range(0, width, 8):
            self.tables.append([
                crc8(value << position, width, polys[0])
                | crc8(value << position, width, polys[1]) << 8
                for value in range(256)])

    def rows(self, message):
        pair = 0
        for table in self.tables:
            pair ^= table[message & 0xFF]
            message >>= 8
        return pair & 0xFF, pair >> 8


def random_id(chooser):
    return chooser.randrange(1, 240) << 16 | chooser.getrandbits(16)


def random_message(table, chooser):
    if table == "forwarding":
        return chooser.randrange(1, 128) << 24 | chooser.getrandbits(24)
    return chooser.randrange(1, 128) << 96 | chooser.getrandbits(48)


def structured_set(table, split, entries, chooser):
    """Return 2 x entries distinct hash messages of consecutive IDs."""
    size = 2 * entries
    fabric = chooser.randrange(1, 128)

    # Consecutive ports in consecutive areas of one domain, in one fabric
    if table == "forwarding":
        if split == 256:
            base = random_id(chooser)
            return [fabric << 24 | (base + index) for index in range(size)]
        areas = -(-size // split)
        domain = chooser.randrange(1, 240)
        first_area = chooser.randrange(256 - areas)
        return [fabric << 24 | domain << 16 | (first_area + index // split) << 8
                | index % split for index in range(size)]

    # Consecutive hosts against consecutive targets, in one fabric
    hosts = -(-size // split)
    host_base = random_id(chooser)
    target_base = random_id(chooser)
    pairs = [fabric << 96 | (host_base + host) << 24 | (target_base + target)
             for host in range(hosts) for target in range(split)]
    return pairs[:size]


def churn(task):
    """Fill a table to a load, then replace one random entry per insert."""
    table, kind, split, polys, entries, steps, seed = task
    chooser = random.Random(seed)
    setup = TABLES[table]
    capacity = setup["slots"]
    hasher = PairHash(polys, setup["width"])
    occupancy = ([0] * ROWS, [0] * ROWS)
    placed = {}
    stash = []
    live = []

    # Random keys are new at every insert. A structured set is a fixed block of
    # consecutive IDs, of which the absent half waits to be inserted again.
    if kind == "structured":
        absent = structured_set(table, split, entries, chooser)
        chooser.shuffle(absent)
        known = {message: hasher.rows(message) for message in absent}
        rows_of = known.__getitem__
    else:
        absent = None
        rows_of = hasher.rows

    def draw():
        """Return a key that is not in the table, and its place in the absent list."""
        if absent is None:
            while True:
                message = random_message(table, chooser)
                if message not in placed:
                    return message, None
        slot = chooser.randrange(len(absent))
        return absent[slot], slot

    def insert(message):
        """Place a key in its freer bucket (bank 0 on a tie); return 0 placed, 1 stashed, 2 failed."""
        rows = rows_of(message)
        free0 = capacity - occupancy[0][rows[0]]
        free1 = capacity - occupancy[1][rows[1]]
        if free0 and free0 >= free1:
            bank = 0
        elif free1:
            bank = 1
        elif len(stash) < STASH:
            stash.append((message, rows))
            placed[message] = (2, None)
            return 1
        else:
            return 2
        occupancy[bank][rows[bank]] += 1
        placed[message] = (bank, rows[bank])
        return 0

    def delete(message):
        """Remove a key and move the oldest stashed key that can use the freed slot."""
        bank, row = placed.pop(message)
        if bank == 2:
            stash.remove(next(entry for entry in stash if entry[0] == message))
            return
        occupancy[bank][row] -= 1
        for entry in stash:
            if entry[1][bank] == row:
                stash.remove(entry)
                occupancy[bank][row] += 1
                placed[entry[0]] = (bank, row)
                return

    def take(slot):
        if slot is not None:
            absent[slot] = absent[-1]
            absent.pop()

    # Fill from empty; a table that cannot reach the load fails every insert
    for _ in range(20 * entries):
        if len(live) == entries:
            break
        message, slot = draw()
        if insert(message) != 2:
            live.append(message)
            take(slot)
    if len(live) < entries:
        return task, 1, 1, 1, STASH

    # Churn: insert a new key, then delete a random older one
    inserts = blocked = failed = stash_sum = 0
    for step in range(BURN_IN * entries + steps):
        measured = step >= BURN_IN * entries
        message, slot = draw()
        if measured:
            inserts += 1
            stash_sum += len(stash)
        outcome = insert(message)
        if outcome:
            blocked += measured
            if outcome == 2:
                failed += measured
                continue
        take(slot)
        victim = chooser.randrange(entries)
        old = live[victim]
        live[victim] = message
        delete(old)
        if absent is not None:
            absent.append(old)
    return task, inserts, blocked, failed, stash_sum


def erlang_loss(servers, offered):
    terms = [offered ** count / math.factorial(count) for count in range(servers + 1)]
    return terms[-1] / sum(terms)


def estimate(table, load):
    """Return (bucket blocking, failure) for independent slots, as in the paper's argument."""
    setup = TABLES[table]
    choices = 2 * setup["slots"]
    blocking = load ** choices
    entries = load * 2 * ROWS * setup["slots"]

    # A stashed entry leaves when it, or the entry in one of its candidate slots, is deleted
    offered = blocking * entries / (choices + 1)
    return blocking, blocking * erlang_loss(STASH, offered)


def entries_at(table, load):
    return round(load * 2 * ROWS * TABLES[table]["slots"])


def make_tasks(table, polys, entries, runs, steps, seed):
    tasks = []
    splits = TABLES[table]["splits"]
    for kind in KINDS:
        for run in range(runs):
            split = splits[run % len(splits)] if kind == "structured" else None
            tasks.append((table, kind, split, polys, entries, steps, seed + len(tasks)))
    return tasks


def run_tasks(tasks, label):
    print(f"{label}: {len(tasks)} runs on {PROCESSES} processes")
    started = time.time()
    results = []
    with multiprocessing.Pool(PROCESSES) as pool:
        for done, result in enumerate(pool.imap_unordered(churn, tasks, chunksize=4), 1):
            results.append(result)
            if done % 100 == 0 or done == len(tasks):
                print(f"{label}: {done}/{len(tasks)} runs, {time.time() - started:.0f} s")
    return results


def summarize(results):
    """Pool counts per key set kind, and per structured split, keeping per-run failure rates."""
    sums = {}
    for task, inserts, blocked, failed, stash_sum in results:
        table, kind, split, polys, entries, _, _ = task
        for name in {kind, split or kind}:
            total = sums.setdefault((table, name, polys, entries),
                                    dict(inserts=0, blocked=0, failed=0, stash=0, rates=[]))
            total["inserts"] += inserts
            total["blocked"] += blocked
            total["failed"] += failed
            total["stash"] += stash_sum
            total["rates"].append(failed / inserts)
    return sums


def standard_error(total):
    return statistics.stdev(total["rates"]) / math.sqrt(len(total["rates"]))


def upper_bound(total):
    """Return the failure rate plus two standard errors, about 97.5 % one-sided."""
    spread = standard_error(total)

    # Floor the spread at the Poisson count, because runs with few failures understate it
    spread = max(spread, math.sqrt(max(total["failed"], 1)) / total["inserts"])
    return total["failed"] / total["inserts"] + 2 * spread


# GF(2) algebra for the structured deficiency
def polynomial_degree(value):
    return value.bit_length() - 1


def polynomial_gcd(first, second):
    while second:
        while first and polynomial_degree(first) >= polynomial_degree(second):
            first ^= second << (polynomial_degree(first) - polynomial_degree(second))
        first, second = second, first
    return first


def rank(vectors):
    rank_count = 0
    vectors = list(vectors)
    while vectors:
        pivot = vectors.pop()
        if not pivot:
            continue
        top = pivot.bit_length() - 1
        vectors = [vector ^ pivot if vector >> top & 1 else vector for vector in vectors]
        rank_count += 1
    return rank_count


def field_splits(table):
    """Yield the message bit positions of two varying fields: low bits of each."""
    for offset in TABLES[table]["offsets"]:
        for lower in range(1, min(offset, 11) + 1):
            for upper in range(1, 13 - lower):
                yield tuple(range(lower)) + tuple(range(offset, offset + upper))


def deficiency(table, polys):
    """Sum of rank shortfalls of each bank, and of both together, over the field splits."""
    width = TABLES[table]["width"]
    shortfall = [0, 0, 0]
    for positions in field_splits(table):
        rows = [[crc8(1 << position, width, poly) for position in positions] for poly in polys]
        size = len(positions)
        shortfall[0] += min(8, size) - rank(rows[0])
        shortfall[1] += min(8, size) - rank(rows[1])
        shortfall[2] += min(16, size) - rank([first | second << 8
                                               for first, second in zip(*rows)])
    return tuple(shortfall)


def candidates(table):
    """Return the pair in use, the common polynomials and the odd polynomials of least
    single-bank deficiency."""
    listed = list(TABLES[table]["polys"])
    listed += [poly for poly in COMMON_POLYS if poly not in listed]
    scores = sorted((deficiency(table, (poly, poly))[0], poly) for poly in range(1, 256, 2))
    extra = [poly for _, poly in scores if poly not in listed][:EXTRA_CANDIDATES]
    return listed + extra


def screen_polynomials():
    """Screen every candidate pair at each table's stress load; return the chosen pairs."""
    print("polynomial screen: structured deficiency of every odd polynomial")
    pairs = {}
    tasks = []
    for table, setup in TABLES.items():
        pool = candidates(table)
        pairs[table] = [(first, second) for index, first in enumerate(pool)
                        for second in pool[index + 1:]]
        entries = entries_at(table, setup["stress"])
        for polys in pairs[table]:
            tasks += make_tasks(table, polys, entries, SCREEN_RUNS, SCREEN_STEPS, 1000 + len(tasks))
    sums = summarize(run_tasks(tasks, "polynomial screen"))

    lines = []
    chosen = {}
    for table, setup in TABLES.items():
        entries = entries_at(table, setup["stress"])
        rows = []
        for polys in pairs[table]:
            rates = [sums[(table, kind, polys, entries)]["failed"]
                     / sums[(table, kind, polys, entries)]["inserts"] for kind in KINDS]

            # Take the worst of the random set and each structured split
            sets = {name: sums[(table, name, polys, entries)]
                    for name in ("random",) + setup["splits"]}
            worst = max(sets, key=lambda name: sets[name]["failed"] / sets[name]["inserts"])
            common = polynomial_degree(polynomial_gcd(polys[0] | 0x100, polys[1] | 0x100))
            rows.append(dict(polys=polys, rates=rates, worst_set=worst,
                             worst=sets[worst]["failed"] / sets[worst]["inserts"],
                             error=standard_error(sets[worst]), common=common,
                             shortfall=deficiency(table, polys)))
        rows.sort(key=lambda row: (row["worst"], row["polys"]))
        chosen[table] = select_pair(table, rows)

        lines.append(f"Polynomial screen, {table} table at load {setup['stress']:.3f} "
                     f"({entries} entries), {SCREEN_RUNS} runs of {SCREEN_STEPS} inserts "
                     f"per key set")
        lines.append(f"{'bank 0':>7} {'bank 1':>7} {'common':>7} {'deficiency':>12} "
                     f"{'fail rnd':>9} {'fail str':>9} {'worst set':>10} {'worst':>9} "
                     f"{'std err':>9}")
        for row in rows:
            mark = " in use" if row["polys"] == setup["polys"] else ""
            mark += " chosen" if row["polys"] == chosen[table] else ""
            shortfall = "/".join(str(value) for value in row["shortfall"])
            lines.append(f"{row['polys'][0]:>#7x} {row['polys'][1]:>#7x} {row['common']:>7} "
                         f"{shortfall:>12} {row['rates'][0]:>9.2e} {row['rates'][1]:>9.2e} "
                         f"{row['worst_set']:>10} {row['worst']:>9.2e} "
                         f"{row['error']:>9.1e}{mark}")
        lines.append("")
    return chosen, lines


def select_pair(table, rows):
    """Among pairs within three standard errors of the best, keep the pair in use,
    else take the least structured deficiency, then the lowest failure rate."""
    best = rows[0]

    # Judge closeness by the best pair's spread, as a bad pair's own spread is wide
    margin = 3 * math.sqrt(2) * best["error"]
    close = [row for row in rows if row["worst"] - best["worst"] <= margin]
    for row in close:
        if row["polys"] == TABLES[table]["polys"]:
            return row["polys"]
    close.sort(key=lambda row: (sum(row["shortfall"]), row["worst"]))
    return close[0]["polys"]


def rate_tables(chosen):
    """Measure every load with the chosen pairs; return the rated loads."""
    tasks = []
    for table, setup in TABLES.items():
        for load in setup["loads"]:
            tasks += make_tasks(table, chosen[table], entries_at(table, load), RATING_RUNS,
                                RATING_STEPS, 5000 + len(tasks))
    sums = summarize(run_tasks(tasks, "load rating"))

    lines = []
    rated = {}
    for table, setup in TABLES.items():
        polys = chosen[table]
        lines.append(f"Load rating, {table} table, polynomials {polys[0]:#04x} and "
                     f"{polys[1]:#04x}, {RATING_RUNS} runs of {RATING_STEPS} inserts "
                     f"per key set")
        lines.append(f"{'load':>6} {'entries':>7} {'L^d':>9} {'block rnd':>9} "
                     f"{'block str':>9} {'stash rnd':>9} {'stash str':>9} "
                     f"{'fail est':>9} {'fail rnd':>9} {'bound rnd':>9} "
                     f"{'fail str':>9} {'bound str':>9}")
        rated[table] = None
        below = True
        for load in setup["loads"]:
            entries = entries_at(table, load)
            blocking_estimate, failure_estimate = estimate(table, load)
            totals = {kind: sums[(table, kind, polys, entries)] for kind in KINDS}
            figures = {kind: (total["blocked"] / total["inserts"],
                              total["stash"] / total["inserts"],
                              total["failed"] / total["inserts"],
                              upper_bound(total))
                       for kind, total in totals.items()}
            below = below and max(figure[3] for figure in figures.values()) < FAILURE_LIMIT
            if below:
                rated[table] = (load, entries)
            lines.append(
                f"{load:>6.3f} {entries:>7} {blocking_estimate:>9.2e} "
                f"{figures['random'][0]:>9.2e} {figures['structured'][0]:>9.2e} "
                f"{figures['random'][1]:>9.3f} {figures['structured'][1]:>9.3f} "
                f"{failure_estimate:>9.2e} {figures['random'][2]:>9.2e} "
                f"{figures['random'][3]:>9.2e} {figures['structured'][2]:>9.2e} "
                f"{figures['structured'][3]:>9.2e}")
        if rated[table] is None:
            lines.append(f"No load fails fewer than {FAILURE_LIMIT:.0e} inserts, bound included")
        else:
            load, entries = rated[table]
            lines.append(f"Rated load {load:.3f} ({entries} entries): the highest load at "
                         f"which this and every lower load fail fewer than "
                         f"{FAILURE_LIMIT:.0e} inserts, bound included")
        lines.append("")
    return rated, lines


def main():
    started = time.time()
    chosen, screen_lines = screen_polynomials()
    for table, polys in chosen.items():
        changed = "" if polys == TABLES[table]["polys"] else ", CHANGED from the pair in use"
        print(f"{table}: polynomials {polys[0]:#04x} and {polys[1]:#04x}{changed}")
    rated, rating_lines = rate_tables(chosen)
    for table, rating in rated.items():
        if rating is None:
            print(f"{table}: no load meets the limit")
        else:
            print(f"{table}: rated load {rating[0]:.3f}, {rating[1]} entries")

    REPORT.parent.mkdir(parents=True, exist_ok=True)
    header = [
        f"# Generated by {COMMAND_LINE}; do not edit.",
        "# Churn at constant load: insert a new key, delete a random older one, and move a",
        "# stashed key back as soon as one of its candidate slots frees.",
        "# Random runs draw a new key at every insert. Structured runs draw from a block of",
        "# 2 x entries consecutive IDs, half of them live, and cycle through the splits",
        "# (ports per area, targets per host) of each table.",
        "# bound: failure rate plus two standard errors over the runs, about 97.5 % one-sided.",
        "",
    ]
    for table, setup in TABLES.items():
        splits = ", ".join(str(split) for split in setup["splits"])
        header.insert(-1, f"# {table} splits: {splits}")
    REPORT.write_text("\n".join(header + screen_lines + rating_lines))
    print(f"wrote {REPORT.relative_to(REPOSITORY)} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
