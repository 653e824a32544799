import itertools
import random
from collections import Counter

BANKS = 8
SIDE_BANKS = 4
CLOCK_MHZ = 1125
GRADE_CLOCK_MHZ = 1200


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


def mpps(rate, clock_mhz=CLOCK_MHZ):
    return rate * clock_mhz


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


# The pipeline as built. The input takes a header only while fewer than three
# are counted between its register and the last grant of their probes, so the
# two hash stages hold credits too, and it decides from registered state.

HASH_STAGES = 2
ROUTER_CREDITS = 3
RESOLVER_CREDITS = 8
RESULT_DELAY = 6


class BuiltLearnEngine:
    """The learn engine as built, back to back.

    Its state sequence reads bucket A four cycles after the accept and bucket
    B five. An operation that writes a bucket writes it about 13 cycles after
    the accept and takes the next request 19 cycles after its own, one that
    writes none takes the next after 15, as the testbench measures. With
    write_cycles=2 the bank reads the row again before it writes it, as the
    8k derivative does, and holds the bank for the next cycle too.
    """

    def __init__(self, rng, write_share=0.8, read_offsets=(4, 5), write_offset=13,
                 write_period=19, plain_period=15, write_cycles=1):
        self.rng = rng
        self.write_share = write_share
        self.read_offsets = read_offsets
        self.write_offset = write_offset
        self.write_cycles = write_cycles
        self.write_period = write_period
        self.plain_period = plain_period
        self.next_accept = 0
        self.accesses = {}
        self.total = 0

    def banks(self, cycle):
        if cycle == self.next_accept:
            bank_a = self.rng.randrange(SIDE_BANKS)
            bank_b = SIDE_BANKS + self.rng.randrange(SIDE_BANKS)
            for offset, bank in zip(self.read_offsets, (bank_a, bank_b)):
                self.accesses.setdefault(cycle + offset, set()).add(bank)
            if self.rng.random() < self.write_share:
                bank = self.rng.choice((bank_a, bank_b))
                for offset in range(self.write_cycles):
                    self.accesses.setdefault(cycle + self.write_offset + offset, set()).add(bank)
                self.next_accept = cycle + self.write_period
            else:
                self.next_accept = cycle + self.plain_period
        granted = self.accesses.pop(cycle, set())
        self.total += len(granted)
        return granted


class NoLearn:
    total = 0

    def banks(self, cycle):
        return ()


def run_built(header_banks, learn, cycles=40000, warmup=2000, credits=ROUTER_CREDITS):
    """Headers per cycle after the warm-up, and the latency of every header.

    header_banks() gives the banks of the next header's probes, or None while
    the source has no header. Latency counts from the edge that takes the
    header to the edge that passes its result, with the result port always
    ready. Each bank goes to learn, then to the oldest header, then to its
    lowest class.
    """
    ready = False
    router_count = 0
    resolver_count = 0
    accepted = {}
    router = []
    order = []
    done_last = 0
    push_last = -1
    push_seen = set()
    completed = 0
    latencies = []

    for cycle in range(cycles + warmup):
        header_valid = (cycle - 1) in accepted
        arriving = accepted.get(cycle - 1 - HASH_STAGES)
        if arriving is not None:
            router.append(arriving)
            order.append(arriving)

        # arbitration
        learn_banks = learn.banks(cycle)
        for bank in range(BANKS):
            wanted = [header for header in router if header["counts"][bank]]
            if wanted and bank not in learn_banks:
                wanted[0]["counts"][bank] -= 1
        finished = [header for header in router if not any(header["counts"])]
        for header in finished:
            router.remove(header)
            header["done"] = cycle
            if cycle >= warmup:
                completed += 1
        router_left = done_last
        done_last = len(finished)

        # results leave in accept order, one a cycle
        resolver_release = int((cycle - 1) in push_seen)
        while order and "done" in order[0]:
            header = order.pop(0)
            push_last = max(header["done"] + RESULT_DELAY, push_last + 1)
            push_seen.add(push_last)
            latencies.append(push_last + 1 - header["accepted"])

        # credits, from registered state
        router_next = router_count + int(header_valid) - router_left
        resolver_next = resolver_count + int(header_valid) - resolver_release
        banks = header_banks() if ready else None
        if banks is not None:
            counts = [0] * BANKS
            for bank in banks:
                counts[bank] += 1
            accepted[cycle] = {"counts": counts, "accepted": cycle}
        ready = router_next + int(ready) < credits and resolver_next + int(ready) < RESOLVER_CREDITS
        router_count = router_next
        resolver_count = resolver_next

    return completed / cycles, latencies


def built_random_flows(classes, learn_kind, seed=1, cycles=40000, **engine):
    rng = random.Random(seed)
    learn = BuiltLearnEngine(random.Random(seed + 1000), **engine) if learn_kind == "engine" else NoLearn()
    rate, _ = run_built(lambda: random_new_rule(classes, rng), learn, cycles)
    share = learn.total / ((cycles + 2000) * BANKS)
    return rate, share


def built_one_flow(classes, learn_kind, seed=1, cycles=8000, **engine):
    """Worst rate over the 16 offset pairs when every header is identical."""
    rates = []
    for index, (offset_a, offset_b) in enumerate(itertools.product(range(SIDE_BANKS), repeat=2)):
        banks = new_rule_banks(classes, offset_a, offset_b)
        learn = BuiltLearnEngine(random.Random(seed + index), **engine) if learn_kind == "engine" else NoLearn()
        rate, _ = run_built(lambda b=banks: b, learn, cycles)
        rates.append(rate)
    return min(rates)


def built_lone_latency(classes, shared):
    """Latency of one header in an idle block, at five classes with or without
    the probes of classes 0 and 4 in one bank."""
    banks = new_rule_banks(classes, 0, 0)
    if classes == 5 and not shared:
        banks = new_rule_banks(4, 0, 0)
    sent = []

    def one_header():
        if sent:
            return None
        sent.append(banks)
        return banks

    _, latencies = run_built(one_header, NoLearn(), cycles=40, warmup=0)
    return latencies[0]


if __name__ == "__main__":
    for classes in (3, 4, 5):
        for rule in ("new", "old"):
            for slots in (3, 2):
                rate = random_flows(classes, rule, slots)
                print(f"classes {classes} rule {rule} slots {slots}: {rate:.3f} ({mpps(rate):.0f} Mpps)")
