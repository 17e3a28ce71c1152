r1: first synthesis and the thread count
========================================

The whole RTL at six threads went through synthesis with OpenROAD-flow-scripts
at the slow corner, LVT first, with the stock adder map off and ABC's speed
script. It took 973 s, 850 s of them in ABC.

===================================== ==========
Count in the netlist                   r1
===================================== ==========
cells                                 102,842
flip-flops (DFFHQNx1)                 20,716
ABC buffers (BUFx2)                   9,408
clock gates (ICGx2)                   110
GRF macros                            12
===================================== ==========

The flip-flops match the plan's estimate (20,300), but the other cells are
about 72,000 against the plan's 34,000, and placement adds another 15 to 25%.
A generic Yosys count of two-input gates by unit (run on the same RTL, not
mapped) shows where the logic goes: the twelve banks' write-source selection,
merge and read-chain links about 41%, the issue side (decode at the fetch
port, the 192 span overlap tests of the six scoreboards, the per-thread issue
records and their selection per pipe) about 37%, and the data side's return
queues, staging and sequencers about 22%.

The plan sets ``NUM_THREADS`` within 5 to 7 to come nearest 50,000 placed
cells. Five threads would remove one bank pair, one scoreboard and one
instruction buffer, which by an estimate from the per-unit counts is 10,000
to 15,000 placed cells, and would still leave about 115,000. The return queues, staging and ports do not shrink with the
thread count. The requirements also fix twelve SRAM macros, which means six
threads. ``NUM_THREADS`` therefore stays 6, and the cell count is recorded as
a miss against the plan's estimate (see signoff/pending).
