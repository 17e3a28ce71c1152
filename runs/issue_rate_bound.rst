Issue rate of the issue-rate input, and its bound
=================================================

The bench's ``test=rate`` runs the issue-rate input: every thread issues
compact SIMD8 FPU and EM instructions in turn, each reading three 32-bit
registers of r0 to r31 with an even and an odd one in its first beat, writing
r32 to r127 in rotation, with 2.5% one-register sends without response and
1.5% branches at random places. Fetch answers come one or two cycles after the
request is taken, credits three cycles after each beat, FPU results one to
three and EM results four to eight cycles after the operands. Each slot first
runs a short program that writes r0 to r31 and ends, and the measured program
then reads them, since the GRF keeps its contents across the end of a thread.
Issues are counted over 8,000 cycles that start 400 cycles after the last
measured program is dispatched, once under each policy. The window therefore
holds only instructions that read for two cycles, and the bench fails an FPU
or EM instruction of one read cycle in it, or a count above 4,000.

Until commit fad9a69 every measured program began with that initialization,
sixteen instructions of one read cycle each. Under oldest first the threads
that seldom win ran them inside the window, each freeing its pipe after one
cycle, so the counts at six and seven threads read 4,000 to 4,007. The youngest
of seven threads finished them 15,790 to 44,671 cycles after the start (31
programs). ``make test-rate-window`` runs the old input at seven threads under
oldest first and requires both checks to fail on it: an EM instruction of one
read cycle in cycle 630, and 4,006 FPU instructions with the first check
removed.

Block and bound
---------------

``make issue-rate`` ran the input at commit fad9a69 on RTL ce86946 (the RTL of
run r22) with the default program and seeds 1 to 6 at each thread count.
``make issue-rate-bound`` ran seeds 1 to 6 on a copy of that RTL in which the
GRF macros have a write port beside the read port and no write waits or holds
a grant, the first fetch of a branch target is raised in the transfer cycle,
and every fetch is answered after one cycle. Issues per pipe in 8,000 cycles,
lowest and highest of FPU and EM:

======= ============ ============ ============ ============
Threads Block, 0     Block, 1     Bound, 0     Bound, 1
======= ============ ============ ============ ============
5       3,985-3,992  3,990-3,996  3,993-3,998  3,995-3,999
6       3,996-3,998  3,998-4,000  3,999-4,000  3,999-4,000
7       3,997-4,000  3,999-4,000  3,999-4,000  3,999-4,000
======= ============ ============ ============ ============

Policy 0 is oldest first and policy 1 round robin. A pipe takes at most one
SIMD8 instruction every two cycles, so 4,000 is the rate of the requirement.
The bench's figure is the worse of the two policies per program, and it reads
498 or 499 in all 21 programs. Every run ended with BENCH PASS.

Five threads with fixed fetch answers
-------------------------------------

``make issue-rate-five`` runs the input at five threads under both policies
with seeds 1 to 6, every fetch answered after one cycle and then after two,
and holds each pipe to 4,000 issues. On RTL ce86946 it fails in all 24 runs:

======================= ============ ============
Fetch answer            Policy 0     Policy 1
======================= ============ ============
after one cycle         3,991-3,997  3,993-3,997
after two cycles        3,987-3,991  3,990-3,993
======================= ============ ============

Mends in the block
------------------

Commit e343de4 changes three of the block's own rules. A branch reads no
register, so it is granted while its thread's previous instruction still reads
and while a write holds the thread. The word that a grant empties counts as
fetch room in the grant's cycle, so a thread that issues every second cycle
gets its next word in time with two-cycle answers. The first request of a
branch target is chosen in the transfer cycle, so it is taken in the first
cycle after it. The same commands on RTL e343de4, issues per pipe in 8,000
cycles:

======================================= ============ ============
Run                                     Policy 0     Policy 1
======================================= ============ ============
``issue-rate``, five threads            3,994-3,997  3,996-3,998
``issue-rate``, six threads             3,995-3,999  3,998-4,000
``issue-rate``, seven threads           3,997-4,000  3,999-4,000
``issue-rate-five``, one-cycle answers  3,996-3,998  3,996-3,998
``issue-rate-five``, two-cycle answers  3,994-3,996  3,995-3,999
bound, five threads                     3,997-3,999  3,996-3,998
bound, six and seven threads            3,999-4,000  3,999-4,000
======================================= ============ ============

At five threads this gains 2 to 9 issues per pipe. Every run ended with BENCH
PASS, and ``make issue-rate-five`` still fails in all 24 runs. The bound copy
of e343de4 keeps only the write port and the one-cycle answers, since the
block now requests the target in the cycle after the transfer itself.

With the mends the shortest gap from a branch's grant to its thread's next
grant is four cycles plus the fetch answer's delay: the branch port register,
the request taken in the cycle after the transfer, the answer, and the fetch
port register and the buffer. The issue rules alone miss 4,000 at that gap
with either answer delay (next section).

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
its thread's read cycles. Its programs have no initialization, like the bench's
measured ones. The one parameter is the number of cycles from a branch's grant
to its thread's next possible grant. Thirty programs of the model's own per
case, lowest FPU or EM count and programs below 4,000:

.. code-block:: text

    blackout threads policy lowest below_4000
           4       5      0   3999    1/30
           4       5      1   3999    1/30
           4       6      0   3999    1/30
           4       6      1   3999    1/30
           4       7      0   3999    1/30
           4       7      1   3999    1/30
           5       5      0   3998   18/30
           5       5      1   3998   20/30
           5       6      0   3998   16/30
           5       6      1   3998   19/30
           5       7      0   3998   16/30
           5       7      1   3999   20/30
           6       5      0   3997   22/30
           6       5      1   3998   23/30
           6       6      0   3998   15/30
           6       6      1   3998   11/30
           6       7      0   3998   15/30
           6       7      1   3999   20/30

The interface specification (Branches, Fetch) sets the shortest gap: the
branch leaves through its port register and transfers a cycle after the
grant at the earliest, the first request that returns the target is the
first one taken after the transfer, its answer comes one or two cycles later,
and the word passes the fetch port register and the buffer before its head
can be granted. That is five cycles with one-cycle answers and six with
two-cycle answers. At both, the model stays below 4,000 in 11 to 23 of 30
programs under either policy at five, six and seven threads. With a gap of
four cycles it misses in one program of 30, and without branches
(``--branches 0``) it meets 4,000 in every program.

Not run
-------

The bound is an RTL copy made by ``scripts/issue_rate_bound.sh`` for
simulation only. It was not synthesized, and its write port does not exist in
the macro. The model has no GRF writes and no fetch waits, so its counts are
an upper limit for a block that keeps its rules.
