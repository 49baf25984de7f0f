Testbench in each configuration of the cipher
=============================================

The slice has two parameters that change the cipher: ``UNITS`` (R, the AES
units, 2 or 3) and ``SBOX`` (the S-box form, "composite" or "table").
Sign-off's bench builds the slice at its defaults, R = 2 with composite
S-boxes, and may not override its parameters, so the table S-box was built
in no test: a wrong table entry (0x7e giving 0xf2, where 0xf3 is right)
passed every check of CI. ``make bench-configs`` runs every run of the
testbench in each of the four configurations, in the simulator (four-state),
each on a copy of the top whose parameter defaults are that
configuration's. A run passes with exit status 0 and ``BENCH PASS`` as its
last line.

Runs
----

``make bench-configs`` at commit ``8c3b004``: 44 runs, and the whole target
in 30 s on fifteen cores. CI's run of the same commit printed the same lines.
Every run passed with no failed check. Core cycles of each run:

================= ========= ========= ========= =========
Run               R = 2     R = 2     R = 3     R = 3
                  composite table     composite table
================= ========= ========= ========= =========
workload          238,202   238,202   167,587   167,587
fragments         15,620    15,620    12,685    12,685
lanes             10,257    10,257    7,861     7,861
victims           7,323     7,323     7,092     7,092
keys              10,202    10,202    9,543     9,543
errors            2,576     2,576     2,521     2,521
resets            50,554    50,554    50,718    50,718
flush             12,147    12,147    10,894    10,894
limit             8,004     8,004     7,850     7,850
refill            5,905     5,905     5,828     5,828
fill_errors       22,773    22,773    22,433    22,433
================= ========= ========= ========= =========

The workload's worst window gave 6.992 cycles a block at R = 2 and 4.666 at
R = 3, in either S-box form. The two S-box forms take the same cycles, as
they should: the form changes the logic of a round, not its timing.

Bad inputs
----------

The target then runs ``+test=keys`` at R = 3 with table S-boxes on a copy of
the RTL whose table gives 0xf2 for 0x7e. It ended in ``BENCH FAIL`` with 766
failed checks, and the target requires that. A configuration outside the
four (``BENCH_CONFIGS=3,tabel``) was refused by the target before any run,
by hand.

As a probe (a scratch script, not committed), each of the 256 entries of
the table S-box was given a wrong output, its bit 0 inverted, one at a time,
and ``+test=keys`` was run at R = 3 with table S-boxes on each copy. All 256
ended in ``BENCH FAIL``, with 703 to 1,047 failed checks.

What it leaves out
------------------

The simulator counts no line or branch coverage, so the coverage of the
table S-box and of the third unit's paths is not measured, and sign-off
draws no mutants in these configurations. The probe inverted one bit of
each entry, in one run. The gate-level runs and the layouts are of the
default configuration alone.
