import itertools
import random
from collections import Counter

BANKS = 8
SIDE_BANKS = 4
CLOCK_MHZ = 1125


def new_rule_banks(classes, offset_a, offset_b):
    side_a = [(offset_a + c) % SIDE_BANKS for c in range(classes)]
    side_b = [SIDE_BANKS + (offset_b + c) % SIDE_BANKS for c in range(classes)]
    return side_a + side_b


def random_new_rule(classes, rng):
    return new_rule_banks(classes, rng.randrange(4), rng.randrange(4))


def random_old_rule(classes, rng):
    side_a = [rng.randrange(4) for _ in range(classes)]
    side_b = [SIDE_BANKS + rng.randrange(4) for _ in range(classes)]
    return side_a + side_b


class IndependentLearn:
    def __init__(self, share, rng):
        self.share = share
        self.rng = rng
        self.longest_wait = 0

    def banks(self, cycle):
        if not self.share:
            return ()
        return [bank for bank in range(BANKS) if self.rng.random() < self.share]


class LearnEngine:
    """One operation at a time: read both buckets together, then write one of them.

    Accesses wait only for another learn access to the same bank, since learn
    has priority at every arbiter, and the longest such wait is recorded.
    """

    def __init__(self, rng, write_delay=6, period=8, start=0, stop=None):
        self.rng = rng
        self.write_delay = write_delay
        self.period = period
        self.start = start
        self.stop = stop
        self.waiting = []
        self.longest_wait = 0
        self.accesses = 0

    def banks(self, cycle):
        active = cycle >= self.start and (self.stop is None or cycle < self.stop)
        if active and (cycle - self.start) % self.period == 0:
            bank_a = self.rng.randrange(4)
            bank_b = SIDE_BANKS + self.rng.randrange(4)
            self.waiting += [(cycle, bank_a), (cycle, bank_b)]
            self.waiting.append((cycle + self.write_delay, self.rng.choice((bank_a, bank_b))))

        granted = set()
        remaining = []
        for requested, bank in self.waiting:
            if requested <= cycle and bank not in granted:
                granted.add(bank)
                self.longest_wait = max(self.longest_wait, cycle - requested)
                self.accesses += 1
            else:
                remaining.append((requested, bank))
        self.waiting = remaining
        return granted


def run_router(classes, header_banks, learn, slots=3, cycles=40000, warmup=2000,
               report_window=None):
    """Return headers completed per cycle after the warm-up.

    header_banks() gives the bank of every probe of the next header. A slot
    that empties in cycle t takes a new header at the end of t+1, at most one
    header a cycle, and that header bids from t+2.
    """
    pending = [None] * slots
    age = [0] * slots
    bid_from = [0] * slots
    emptied = list(range(slots))
    emptied_at = [-2] * slots
    sequence = 0
    completed = 0
    timeline = []

    for cycle in range(cycles + warmup):
        learn_banks = learn.banks(cycle)

        # arbitration, oldest header first
        bidders = sorted((age[s], s) for s in range(slots)
                         if pending[s] is not None and bid_from[s] <= cycle)
        done_now = 0
        if bidders:
            for bank in range(BANKS):
                if bank in learn_banks:
                    continue
                for _, s in bidders:
                    counts = pending[s]
                    if counts[bank]:
                        counts[bank] -= 1
                        counts[BANKS] -= 1
                        break
            for _, s in bidders:
                if pending[s][BANKS] == 0:
                    pending[s] = None
                    emptied.append(s)
                    emptied_at[s] = cycle
                    done_now += 1
        if cycle >= warmup:
            completed += done_now
        if report_window:
            timeline.append(done_now)

        # refill, one header per cycle, from registered slot state
        ready = [s for s in emptied if emptied_at[s] < cycle]
        if ready:
            s = ready[0]
            emptied.remove(s)
            counts = [0] * (BANKS + 1)
            for bank in header_banks():
                counts[bank] += 1
            counts[BANKS] = 2 * classes
            pending[s] = counts
            age[s] = sequence
            sequence += 1
            bid_from[s] = cycle + 1

    rate = completed / cycles
    if report_window:
        return rate, timeline
    return rate


def mpps(rate):
    return rate * CLOCK_MHZ


def random_flows(classes, rule, slots=3, learn_share=0.05, seed=1, cycles=40000):
    rng = random.Random(seed)
    draw = random_new_rule if rule == "new" else random_old_rule
    learn = IndependentLearn(learn_share, random.Random(seed + 1000))
    return run_router(classes, lambda: draw(classes, rng), learn, slots, cycles)


def side_shape(banks):
    return tuple(sorted(Counter(banks).values(), reverse=True))


def one_flow_burst(classes, rule, learn_share=0.05, slots=3, cycles=8000, seed=1):
    """Worst rate and share of flows below 0.5 when every header is identical.

    The new rule has 16 offset pairs. The old rule has 4^classes bank patterns
    per side, and each pattern pair is simulated once per distinct pair of
    bank multiplicity shapes, since the banks of a side are interchangeable.
    """
    if rule == "new":
        patterns = [new_rule_banks(classes, a, b) for a in range(4) for b in range(4)]
        weights = [1] * len(patterns)
    else:
        side_count = Counter(side_shape(p) for p in itertools.product(range(4), repeat=classes))
        patterns, weights = [], []
        for (shape_a, count_a), (shape_b, count_b) in itertools.product(side_count.items(), repeat=2):
            side_a = [bank for bank, n in enumerate(shape_a) for _ in range(n)]
            side_b = [SIDE_BANKS + bank for bank, n in enumerate(shape_b) for _ in range(n)]
            patterns.append(side_a + side_b)
            weights.append(count_a * count_b)

    rates = []
    for index, banks in enumerate(patterns):
        learn = IndependentLearn(learn_share, random.Random(seed + index))
        rates.append(run_router(classes, lambda b=banks: b, learn, slots, cycles))
    total = sum(weights)
    below = sum(w for r, w in zip(rates, weights) if r < 0.5)
    return min(rates), below / total, total


def learn_wait_and_burst(classes, seed=3, cycles=40000):
    rng = random.Random(seed)
    engine = LearnEngine(random.Random(seed + 1))
    rate = run_router(classes, lambda: random_new_rule(classes, rng), engine, 3, cycles)
    share = engine.accesses / ((cycles + 2000) * BANKS)
    return rate, share, engine.longest_wait


def learn_sweep(classes, shares=(0.0, 0.05, 0.10, 0.20), seed=5, cycles=40000):
    return [(share, random_flows(classes, "new", 3, share, seed, cycles)) for share in shares]


if __name__ == "__main__":
    for classes in (3, 4, 5):
        for rule in ("new", "old"):
            for slots in (3, 2):
                rate = random_flows(classes, rule, slots)
                print(f"classes {classes} rule {rule} slots {slots}: {rate:.3f} ({mpps(rate):.0f} Mpps)")
