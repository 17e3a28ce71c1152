#!/usr/bin/env python3
"""Cycle model of the issue rules alone, for the issue-rate input, outside CI.

The model keeps only what the specification fixes for issue: each thread issues in order, one
instruction a cycle; the oldest ready thread (policy 0) or the least recently granted one
(policy 1) wins a pipe; FPU and EM each take one SIMD8 instruction every two cycles, since its
operands fill two beats of the bus; and a thread reads two cycles for each FPU or EM instruction
of three source registers, because its even and odd registers sit in one single-port macro each.
Everything else is given its most favourable form, better than any block can do: GRF writes never
take a read cycle, credits and queue room never run out, every fetch word is there when the
thread needs it, a send costs its thread one read cycle, and a branch is granted even in its
thread's read cycles. The one parameter is the blackout, the number of cycles from the grant of a
branch to the first cycle in which its thread can issue again.

The input follows the bench's test=rate: every thread runs FPU and EM instructions in turn, and
before each one a one-register send with probability 2.5% or a branch with probability 1.5%.
Issues are counted over 8,000 cycles after 400 of warm-up. The random programs are the model's
own (Python's generator, one seed per program), not the bench's.

Prints, for each blackout, thread count and policy, the lowest FPU or EM count of the programs
and how many of them stay below 4,000 (one instruction every two cycles). Exits 1 on bad options.
"""
import argparse
import random
import sys

WARMUP = 400
WINDOW = 8000
SEND_PER_MILLE = 25
BRANCH_PER_MILLE = 15


def program(rng, length, branches):
    """One thread's instructions as (pipe, read cycles): FPU and EM in turn, sends and branches
    between them."""
    kinds = []
    for k in range(length):
        pick = rng.randrange(1000)
        if pick < SEND_PER_MILLE:
            kinds.append(("S", 1))
        elif pick < SEND_PER_MILLE + branches:
            kinds.append(("B", 0))
        kinds.append(("F" if k % 2 == 0 else "E", 2))
    return kinds


def run(threads, policy, seed, blackout, branches=BRANCH_PER_MILLE):
    """Counts of FPU and EM grants in the window for one program per thread."""
    rng = random.Random(seed)
    length = WARMUP + WINDOW
    programs = [program(rng, length, branches) for _ in range(threads)]
    head = [0] * threads
    reads_until = [0] * threads
    back_at = [0] * threads
    pipe_free_at = {"F": 0, "E": 0, "S": 0, "B": 0}
    order = list(range(threads))
    counts = {"F": 0, "E": 0}
    for cycle in range(WARMUP + WINDOW):
        granted = []
        for pipe in "FESB":
            if pipe_free_at[pipe] > cycle:
                continue
            for thread in order:
                if thread in granted or back_at[thread] > cycle:
                    continue
                kind, read_cycles = programs[thread][head[thread]]
                if kind != pipe:
                    continue
                if reads_until[thread] > cycle and pipe != "B":
                    continue
                granted.append(thread)
                head[thread] += 1
                if pipe in "FE":
                    reads_until[thread] = cycle + read_cycles
                    pipe_free_at[pipe] = cycle + read_cycles
                    if cycle >= WARMUP:
                        counts[pipe] += 1
                elif pipe == "S":
                    reads_until[thread] = max(reads_until[thread], cycle + 1)
                    pipe_free_at[pipe] = cycle + 1
                else:
                    back_at[thread] = cycle + blackout
                    pipe_free_at[pipe] = cycle + 1
                break
        if policy == 1:
            order = [t for t in order if t not in granted] + [t for t in order if t in granted]
    return counts["F"], counts["E"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--programs", type=int, default=30, help="programs per case (seeds 1 to N)")
    parser.add_argument("--blackouts", default="4,5,6", help="blackout cycles after a branch grant")
    parser.add_argument("--threads", default="5,6,7", help="thread counts")
    parser.add_argument("--branches", type=int, default=BRANCH_PER_MILLE, help="branches per 1,000 instructions")
    args = parser.parse_args()
    try:
        blackouts = [int(b) for b in args.blackouts.split(",")]
        thread_counts = [int(t) for t in args.threads.split(",")]
    except ValueError:
        sys.exit("issue_rules_model: --blackouts and --threads take comma-separated integers")
    if args.programs < 1 or min(blackouts) < 1 or min(thread_counts) < 2 or not 0 <= args.branches <= 975:
        sys.exit("issue_rules_model: needs at least one program, a blackout of 1 or more, 2 threads and 0 to 975 branches")
    print("blackout threads policy lowest below_4000")
    for blackout in blackouts:
        for threads in thread_counts:
            for policy in (0, 1):
                lowest = [min(run(threads, policy, seed, blackout, args.branches)) for seed in range(1, args.programs + 1)]
                below = sum(1 for count in lowest if count < WINDOW // 2)
                print("%8d %7d %6d %6d %4d/%d" % (blackout, threads, policy, min(lowest), below, args.programs))


if __name__ == "__main__":
    main()
