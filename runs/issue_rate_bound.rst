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

Five threads with fixed fetch answers
-------------------------------------

``make issue-rate-five`` runs the input at five threads under both policies
with seeds 1 to 6, every fetch answered after one cycle and then after two,
and holds each pipe to 4,000 issues. On RTL ce86946 it fails in all 24 runs:

======================= ============ ============
Fetch answer            Policy 0     Policy 1
======================= ============ ============
after one cycle         3,992-3,998  3,993-3,997
after two cycles        3,987-3,991  3,989-3,995
======================= ============ ============

Cause
-----

Every thread alternates FPU and EM, and a cycle that grants both pipes swaps
the kinds at the two granted heads, so the number of threads waiting for each
pipe stays fixed between lost cycles: at five threads three wait for one pipe
and two for the other. The pipe with two holders loses a cycle whenever both
are out at once: one without a head after its branch, the other sending,
held for a GRF write, with an empty buffer, or in the first read cycle of an
instruction granted to the other pipe the cycle before.

Issue rules alone
-----------------

``make issue-rules-model`` (``scripts/issue_rules_model.py``) keeps only the
rules the specification fixes for issue: in order, one instruction per thread
and cycle, two read cycles for each FPU or EM instruction of three source
registers, one instruction per pipe every two cycles, oldest first or round
robin. Everything else takes its most favourable form: no write conflict, no
credit or queue wait, every fetch word in place, and a branch granted even in
its thread's read cycles. The one parameter is the number of cycles from a
branch's grant to its thread's next possible grant. Thirty programs of the
model's own per case, lowest FPU or EM count and programs below 4,000:

.. code-block:: text

    blackout threads policy lowest below_4000
           4       5      0   4001    0/30
           4       5      1   3999    1/30
           4       6      0   4001    0/30
           4       6      1   3999    2/30
           4       7      0   4001    0/30
           4       7      1   3999    1/30
           5       5      0   4000    0/30
           5       5      1   3998   20/30
           5       6      0   4001    0/30
           5       6      1   3998   17/30
           5       7      0   4001    0/30
           5       7      1   3999   21/30
           6       5      0   3999    1/30
           6       5      1   3998   21/30
           6       6      0   4002    0/30
           6       6      1   3998   12/30
           6       7      0   4003    0/30
           6       7      1   3999   20/30

The interface specification (Branches, Fetch) sets the shortest gap: the
branch leaves through its port register and transfers a cycle after the
grant at the earliest, the first request that returns the target is the
first one taken after the transfer, its answer comes one or two cycles later,
and the word passes the fetch port register and the buffer before its head
can be granted. That is five cycles with one-cycle answers and six with
two-cycle answers. Under round robin the model stays below 4,000 in most
programs at both, at five, six and seven threads, so no block that keeps these
rules meets the figure there (design review DR-43). Under oldest first the
threads that seldom win still hold their register initialization, sixteen
one-cycle instructions, which fill the pipes' lost cycles; the model meets
4,000 in 29 or 30 of 30 programs, so under oldest first the shortfall is the
block's own (write holds and refill), and it is not mended.

Not run
-------

The bound is an RTL copy made by ``scripts/issue_rate_bound.sh`` for
simulation only. It was not synthesized, and its write port does not exist in
the macro. The model has no GRF writes, so it does not say whether a block
with single-port macros can reach its oldest-first figures.
