#!/usr/bin/env python3
# ==============================================================================
# release_latency.py  --  release latency of the paced runs
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE release_latency (-?\d+)", re.M)
EVENT = re.compile(r"^latency: (pop|write|beat) (\d+) (.*)$")
TARGET = "bench_max_release_latency"
CONTENTION = ("read", "older", "window", "staged")


def target_limit(path):
    with open(path, "rb") as handle:
        targets = tomllib.load(handle)
    for goal in targets.get("goal", []):
        if goal.get("figure") == TARGET:
            return int(goal["max"])
    raise KeyError(f"{path} has no goal {TARGET}")


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def fields(text):
    words = text.split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def read_run(log_path, exit_path, timeout):
    """Rounds of one run, or the reason why it has no result."""
    if not os.path.exists(log_path):
        return None, "no log"
    with open(log_path) as handle:
        text = handle.read()
    status = None
    if os.path.exists(exit_path):
        with open(exit_path) as handle:
            status = int(handle.read().strip() or -1)

    pops = {}
    writes = {}
    beats = []
    for line in text.splitlines():
        match = EVENT.match(line)
        if not match:
            continue
        kind, cycle, rest = match.group(1), int(match.group(2)), fields(match.group(3))
        number = rest["round"]
        if kind == "pop":
            pops.setdefault(number, []).append((cycle, rest["port"], rest["slice"]))
        elif kind == "write" and cycle >= writes.get(number, (-1,))[0]:
            writes[number] = (cycle, [name for name in CONTENTION if rest[name]])
        elif kind == "beat":
            beats.append((cycle, number))

    figure = FIGURE.search(text)
    run = {
        "figure": int(figure.group(1)) if figure else None,
        "verdict": "BENCH PASS" if "BENCH PASS" in text and "BENCH FAIL" not in text else "BENCH FAIL",
        "rounds": [],
    }
    if status == 124:
        return None, f"no result within {timeout} s"
    if not beats:
        return None, f"no first beat in the log (exit {status})"
    for cycle, number in beats:
        earlier = [pop for pop in pops.get(number, []) if pop[0] < cycle]
        if not earlier or number not in writes:
            return None, f"round {number} has no deskew pop or no bank write"
        pop_cycle, port, slice_number = max(earlier)
        run["rounds"].append({
            "round": number,
            "latency": cycle - pop_cycle,
            "port": port,
            "slice": slice_number,
            "contention": writes[number][1],
        })
    return run, None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--seeds", type=int, required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--limit", type=int)
    parser.add_argument("--seconds", type=int, required=True)
    args = parser.parse_args()

    if args.limit is not None:
        limit, source = args.limit, "given by LATENCY_LIMIT"
    else:
        try:
            limit, source = target_limit(args.targets), "the specification's"
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"latency: no limit: {error}")
            print("latency: LATENCY FAIL")
            return 1

    failures = []
    worst = None
    figures = []
    count = 0
    for seed in range(1, args.seeds + 1):
        for name in args.runs:
            count += 1
            base = os.path.join(args.build, f"{name}.{seed}")
            run, reason = read_run(base + ".log", base + ".exit", args.timeout)
            label = f"{name} seed {seed}"
            if run is None:
                print(f"latency: {label:<22} {reason}")
                failures.append(f"{label}: {reason}")
                continue

            rounds = run["rounds"]
            top = max(rounds, key=lambda entry: entry["latency"])
            contended = [entry for entry in rounds if entry["contention"]]
            figure = "-" if run["figure"] is None else str(run["figure"])
            if run["figure"] is not None:
                figures.append(run["figure"])
            print(f"latency: {label:<22} rounds {len(rounds):2d}  worst {top['latency']:2d} "
                  f"(round {top['round']}, port {top['port']} slice {top['slice']})  "
                  f"contended {len(contended)}  bench figure {figure:>2} ({run['verdict']})")

            if len(rounds) != args.rounds:
                failures.append(f"{label}: {len(rounds)} rounds, expected {args.rounds}")
            for entry in rounds:
                if entry["latency"] > limit:
                    note = f", contended ({'+'.join(entry['contention'])})" if entry["contention"] else ""
                    failures.append(f"{label} round {entry['round']}: {entry['latency']} core cycles from the pop "
                                    f"of port {entry['port']} slice {entry['slice']}{note}")
                if worst is None or entry["latency"] > worst[0]:
                    worst = (entry["latency"], f"{label} round {entry['round']}")

    for failure in failures:
        print(f"latency: FAIL {failure}")

    overall = f"worst {worst[0]} core cycles ({worst[1]})" if worst else "no round measured"
    bench = f"bench figure {min(figures)} to {max(figures)}" if figures else "no bench figure"
    verdict = "LATENCY FAIL" if failures or worst is None else "LATENCY PASS"
    print(f"latency: {count} runs, {overall}, limit {limit} ({source}), {bench}, "
          f"{args.seconds} s: {verdict}")
    return 0 if verdict == "LATENCY PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
