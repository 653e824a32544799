import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capacity
import cidm_model
import router_model

REQUIRED_RATE = {3: 0.5, 4: 0.5, 5: 0.4}
RANDOM_SEEDS = 4
CAPACITY_SEEDS = 300
MIXED_LENGTHS = (4, 8, 14, 20)
FIVE_LENGTHS = (4, 8, 12, 16, 20)
SINGLE_LENGTH = (8,)
LATENCY_LIMIT = 11
GRADE_RATE = 562.5 / router_model.GRADE_CLOCK_MHZ
LEARN_LIMIT = 0.05
DERIVATIVE_WAYS = 4
DERIVATIVE_SEEDS = 1000


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{w}}" for cell, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{w}}" for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def rate_cell(rate, clock_mhz=router_model.CLOCK_MHZ):
    return f"{rate:.3f} ({router_model.mpps(rate, clock_mhz):.0f})"


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "build", "model", "results.rst"))
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    if subprocess.run(["git", "-C", root, "status", "--porcelain", "--", "model", ":!model/results.rst"],
                      capture_output=True, text=True).stdout.strip():
        commit += " with uncommitted changes in model/"

    if not cidm_model.self_check():
        failures.append("reference model self-check")

    # random flows
    random_rows = []
    new_rule_rates = {}
    for classes in (3, 4, 5):
        row = [classes]
        for rule in ("new", "old"):
            for slots in (3, 2):
                rates = [router_model.random_flows(classes, rule, slots, 0.05, seed)
                         for seed in range(1, RANDOM_SEEDS + 1)]
                mean = sum(rates) / len(rates)
                row.append(rate_cell(mean))
                if rule == "new" and slots == 3:
                    new_rule_rates[classes] = (mean, min(rates))
        random_rows.append(row)
        print("random flows", row, flush=True)

    # burst of one flow
    burst_rows = []
    for classes in (3, 4, 5):
        row = [classes]
        for rule in ("new", "old"):
            worst, below, patterns = router_model.one_flow_burst(classes, rule)
            row += [rate_cell(worst), f"{100 * below:.1f}% of {patterns}"]
        burst_rows.append(row)
        print("one-flow burst", row, flush=True)

    # learn share and learn engine
    learn_rows = []
    for classes in (3, 4, 5):
        sweep = router_model.learn_sweep(classes)
        engine_rate, engine_share, longest_wait = router_model.learn_wait_and_burst(classes)
        learn_rows.append([classes] + [f"{rate:.3f}" for _, rate in sweep]
                          + [f"{engine_rate:.3f}", f"{100 * engine_share:.1f}%", longest_wait])
        if longest_wait:
            failures.append(f"learn access waited {longest_wait} cycles at {classes} classes")
        print("learn", learn_rows[-1], flush=True)

    # pipeline as built
    built_rows = []
    for classes in (3, 4, 5):
        idle = [router_model.built_random_flows(classes, "none", seed)[0] for seed in range(1, RANDOM_SEEDS + 1)]
        loaded = [router_model.built_random_flows(classes, "engine", seed) for seed in range(1, RANDOM_SEEDS + 1)]
        loaded_mean = sum(rate for rate, _ in loaded) / len(loaded)
        share = max(share for _, share in loaded)
        flow_idle = router_model.built_one_flow(classes, "none")
        flow_loaded = router_model.built_one_flow(classes, "engine")
        lone = router_model.built_lone_latency(classes, False)
        lone_shared = router_model.built_lone_latency(classes, True)
        built_rows.append([classes, lone, lone_shared if classes == 5 else "", rate_cell(sum(idle) / len(idle)), rate_cell(loaded_mean),
                           f"{100 * share:.2f}%", rate_cell(flow_idle), rate_cell(flow_loaded),
                           f"{1125 * REQUIRED_RATE[classes]:.1f}"])
        if min(rate for rate, _ in loaded) < REQUIRED_RATE[classes] or flow_loaded < REQUIRED_RATE[classes]:
            failures.append(f"{classes} classes as built give {min(loaded)[0]:.3f} and {flow_loaded:.3f} headers per cycle")
        if max(lone, lone_shared) > LATENCY_LIMIT:
            failures.append(f"{classes} classes as built take {max(lone, lone_shared)} cycles for a lone header")
        print("as built", built_rows[-1], flush=True)

    # capacity
    capacity_rows = []
    for name, lengths in (("one class, 8 bytes", SINGLE_LENGTH),
                          ("four classes, 4, 8, 14 and 20 bytes", MIXED_LENGTHS),
                          ("five classes, 4, 8, 12, 16 and 20 bytes", FIVE_LENGTHS)):
        figures = capacity.capacity_study(lengths, CAPACITY_SEEDS)
        fast = capacity.fill_until_full(0, lengths)
        reference = capacity.reference_fill(0, lengths)
        if fast != reference:
            failures.append(f"capacity fill disagrees with the reference model ({fast} against {reference})")
        capacity_rows.append([name, f"{figures['median']:.0f}", f"{figures['p5']:.0f}", figures["minimum"]])
        print("capacity", capacity_rows[-1], flush=True)

    # 8k derivative: four bank cycles for an insert with a write, at five classes
    engine_rows = []
    derivative_rates = {}
    for name, engine, checked in (("two-entry buckets, as released", {}, False),
                                  ("four-entry buckets", {"write_cycles": 2}, True),
                                  ("four-entry buckets, every operation writes",
                                   {"write_cycles": 2, "write_share": 1.0}, False)):
        loaded = [router_model.built_random_flows(5, "engine", seed, **engine) for seed in range(1, RANDOM_SEEDS + 1)]
        mean = sum(rate for rate, _ in loaded) / len(loaded)
        worst = min(rate for rate, _ in loaded)
        share = max(share for _, share in loaded)
        flow = router_model.built_one_flow(5, "engine", **engine)
        if checked:
            derivative_rates = {"random": router_model.mpps(mean, router_model.GRADE_CLOCK_MHZ),
                                "flow": router_model.mpps(flow, router_model.GRADE_CLOCK_MHZ)}
        engine_rows.append([name, f"{100 * share:.2f}%", rate_cell(mean, router_model.GRADE_CLOCK_MHZ),
                            rate_cell(flow, router_model.GRADE_CLOCK_MHZ)])
        if checked and worst < GRADE_RATE:
            failures.append(f"8k derivative gives {worst:.4f} headers per cycle for random flows, "
                            f"{router_model.mpps(worst, router_model.GRADE_CLOCK_MHZ):.1f} Mpps at 1,200 MHz")
        if checked and share >= LEARN_LIMIT:
            failures.append(f"8k derivative learn takes {100 * share:.2f}% of bank cycles")
        print("8k learn", engine_rows[-1], flush=True)

    derivative_rows = []
    for name, lengths in (("one class, 8 bytes", SINGLE_LENGTH),
                          ("four classes, 4, 8, 14 and 20 bytes", MIXED_LENGTHS),
                          ("five classes, 4, 8, 12, 16 and 20 bytes", FIVE_LENGTHS)):
        two = capacity.capacity_study(lengths, DERIVATIVE_SEEDS)
        four = capacity.capacity_study(lengths, DERIVATIVE_SEEDS, DERIVATIVE_WAYS)
        fast = capacity.fill_until_full(0, lengths, DERIVATIVE_WAYS)
        reference = capacity.reference_fill(0, lengths, DERIVATIVE_WAYS)
        if fast != reference:
            failures.append(f"four-entry capacity fill disagrees with the reference model ({fast} against {reference})")
        derivative_rows.append([name, f"{two['median']:.0f}", f"{four['median']:.0f}", f"{four['p5']:.0f}",
                                four["minimum"], f"{100 * four['median'] / four['entries']:.1f}%"])
        print("8k capacity", derivative_rows[-1], flush=True)

    for classes, (mean, worst) in new_rule_rates.items():
        if worst < REQUIRED_RATE[classes]:
            failures.append(f"{classes} classes give {worst:.3f} headers per cycle")

    text = f"""Model results
=============

This page is generated by ``python3 model/run_model.py --output model/results.rst``,
and every figure on it comes from the router and capacity models in model/
at commit {commit}.
Rates are headers per cycle with the rate in Mpps (at 1,125 MHz) in parentheses.
The header source is saturating, and learn accesses take 5% of bank cycles,
each bank independently, with priority over probes.

Random flows
------------

Each header has its own random bank offsets (the specified rule) or a random
bank for every probe (the earlier rule). The figure is the mean of
{RANDOM_SEEDS} seeds of 40,000 cycles.

{table(["classes", "specified, 3 headers", "specified, 2 headers", "earlier, 3 headers", "earlier, 2 headers"], random_rows)}

One flow
--------

Every header is identical, as in a burst from one flow with a 20-byte ID.
Every offset pair is run for the specified rule, and every bank pattern of
each side for the earlier rule (patterns of equal bank multiplicities share
one run). The share is that of flows below 0.5 headers per cycle.

{table(["classes", "specified, worst", "specified, below 0.5", "earlier, worst", "earlier, below 0.5"], burst_rows)}

Learn traffic
-------------

Header rate with three headers in the router and the specified rule, against
the share of bank cycles taken by learn. The last columns run the learn engine
back to back instead, one operation at a time: both buckets are read in one
cycle, one is written six cycles later and the next operation starts two
cycles after that. The wait is the longest that a learn access waited for its
bank, in cycles.

{table(["classes", "0%", "5%", "10%", "20%", "engine", "engine share", "wait"], learn_rows)}

Pipeline as built
-----------------

The sections above hold three headers in the router. The RTL instead counts
three headers from the input register until the last grant of their probes,
so its two hash stages take credits too, and a credit returns two cycles
after that grant. Results leave in accept order, one a cycle, six cycles
after the last grant. The learn engine runs back to back. Its state sequence
reads bucket A four cycles after the accept and bucket B five, and 80% of
operations write a bucket about 13 cycles after the accept. These take the
next request after 19 cycles and the others after 15, as the testbench
measures. Latency counts from the
edge that takes a header to the edge that passes its result, for one header
in an idle block, and at five classes for one whose classes 0 and 4 share a
bank. Random flows are the mean of {RANDOM_SEEDS} seeds of 40,000 cycles, one flow
the worst of the 16 offset pairs.

{table(["classes", "latency", "latency, shared bank", "random, no learn", "random, learn", "learn share", "one flow, no learn", "one flow, learn", "required Mpps"], built_rows)}

Capacity
--------

Random distinct keys are inserted by the insert rule until the first FULL,
over {CAPACITY_SEEDS} seeds. The figures are entries stored at that point, out of 4,112.
With several classes every key takes one of the classes at random.

{table(["keys", "median", "5th percentile", "minimum"], capacity_rows)}

The 8k-entry derivative
-----------------------

The derivative stores four-entry buckets in 256-bit rows, 8,208 entries with
the overflow store, and otherwise keeps the five-class design of the 1.2 GHz
grade. Its insert rule is the one above, with the lowest free slot of the
chosen bucket.

Capacity is measured as above over {DERIVATIVE_SEEDS:,} seeds at both bucket sizes. The
last four columns are for four-entry buckets, and the fill is the median over
8,208 entries.

{table(["keys", "two entries, median", "median", "5th percentile", "minimum", "fill"], derivative_rows)}

An insert with a bank write takes four bank cycles, because the bank reads
the row again and writes it in the next cycle, and the router grants nothing
else to that bank in the second cycle. The learn engine runs back to back at
five classes with the timings of the pipeline as built, so 80% of operations
write a bucket and an operation with a write takes the next request after 19
cycles. The last row has a write in every operation. Rates are the mean of
{RANDOM_SEEDS} seeds of random flows and the worst of the 16 offset pairs of one flow,
with the rate in Mpps at 1,200 MHz in parentheses. The requirement is 562.5
Mpps ({GRADE_RATE:.5f} headers per cycle) on the sustained workload, which has the
mix of the second row, and the random flows of that row are held to it.

{table(["learn", "learn share", "random, learn", "one flow, learn"], engine_rows)}

With four-entry buckets random flows give {derivative_rates["random"]:.1f} Mpps and the
worst single flow {derivative_rates["flow"]:.1f} Mpps, against 562.5. The write's second
cycle costs more than its share suggests. A probe that loses its bank to the
write's read also loses the next cycle, and at five classes the bank that
classes 0 and 4 share holds two probes of every header while the credits
leave no slack at 0.5 headers per cycle.
"""
    if failures:
        text += "\nFailed checks\n-------------\n\n" + "\n".join(f"* {f}" for f in failures) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)
    print(f"model run took {time.time() - started:.0f} s")
    for failure in failures:
        print("FAIL", failure)
    print("model", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
