Issue rate of the issue-rate input, and its bound
=================================================

The bench's ``test=rate`` runs the issue-rate input: every thread issues
compact SIMD8 FPU and EM instructions in turn, each reading three 32-bit
registers of r0 to r31 with an even and an odd one in its first beat, writing
r32 to r127 in rotation, with 2.5% one-register sends without response and
1.5% branches at random places. Fetch answers come one or two cycles after the
request is taken, credits three cycles after each beat, FPU results one to
three and EM results four to eight cycles after the operands. Issues are
counted over 8,000 cycles after 400 of warm-up, once under each policy.

``make issue-rate`` ran it on commit eba5e8b (RTL ce86946, the RTL of run r22)
with the default program and seeds 1 to 6 at each thread count.
``make issue-rate-bound`` ran the same seeds on a copy of that RTL in which the
GRF macros have a write port beside the read port and no write waits or holds
a grant, the first fetch of a branch target is raised in the transfer cycle,
and every fetch is answered after one cycle. Issues per pipe in 8,000 cycles,
lowest and highest of FPU and EM over the seven programs (six for the bound):

======= ============ ============ ============ ============
Threads Block, 0     Block, 1     Bound, 0     Bound, 1
======= ============ ============ ============ ============
5       3,987-3,995  3,988-3,994  3,996-4,001  3,996-4,000
6       4,000-4,006  3,998-4,000  4,001-4,004  3,999-4,000
7       4,003-4,007  3,999-4,000  4,003-4,007  3,999-4,000
======= ============ ============ ============ ============

Policy 0 is oldest first and policy 1 round robin. A pipe takes at most one
SIMD8 instruction every two cycles when it reads for two, so 4,000 is the rate
of the requirement, and a count above it comes from the few instructions of the
input that read in one cycle. The workload of
``test=workload`` read 1,199 of 1,200 in 6 of its 21 runs in the same
``make issue-rate``.

Cause
-----

A pipe loses issues in the cycles where it finds no ready thread with its kind
of instruction at the head. Each thread issues in order, one instruction a cycle, and its next grant
waits until the two read cycles of the last one end. When the FPU and EM issue
a cycle apart, a thread that alternates them can issue only every third cycle.
A thread is without a head for at least six cycles after the grant of its
branch, and a send takes a cycle of its thread. At five threads the four or
five threads left then sometimes all wait for the same pipe. The bound removes
the block's write stalls and the slowest part of the refetch, and the counts
at five threads still stay below 4,000 in most programs, so the shortfall lies
in the issue rules rather than in their implementation (design review DR-43).

Not run
-------

The bound is an RTL copy made by ``scripts/issue_rate_bound.sh`` for
simulation only. It was not synthesized, and its write port does not exist in
the macro.
