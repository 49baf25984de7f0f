Power recovery
==============

Release 1.0 drew 110.75 mW in sign-off's power check (typical corner, the
workload's activity on the final netlist). The breakdown of that run
(*Power breakdown of release 1.0*, ``runs/power_breakdown.rst``) put 62.1 mW
(56%) at the clock pins of the 21 SRAMs, 32.4 mW (29%) in the specification's
macro estimates, and 13.5 mW (12%) in the standard cells. The memory views
charge 1.345 pJ on every clock edge whatever the chip enable does, and the
macros were clocked on every cycle, while their chip enables were high in
0.2 to 0.6% of the workload's cycles (23.8% for the two staging macros). The
breakdown put the saving of gating each macro's clock with its chip enable at
60.5 mW. The goal of this pass was at most 99.7 mW, 10% below release 1.0, at
the same function, clock, outline and limits.

Fixes
-----

SRAM clocks (review row 28)
  Each SRAM wrapper now passes the clock through ``txg_clock_gate``, opened by
  the macro's chip enable, with ``scan_en`` on the test enable like every
  other gate. A macro that is not accessed in a cycle sees no edge, and its
  read data hold instead of going unknown, which no reader depends on.

Stitcher bad flags (review row 29)
  The 256 flags that mark staged beats from a failed DMA read were the widest
  register group clocked on every cycle (0.42 mW at the clock pins), although
  the workload sets none. They are now clocked in rows of 16, each row behind a
  gate that opens only when one of its entries is written.

No other share called for a change. The AES state and round-key registers
load in 83.4% of the cycles and GHASH in 53.8%, because two round units at
7 cycles a block are busy nearly all the time. The standard cells' leakage is
0.14 mW, so SLVT cells (13.5% of instances) cost too little to trade against
slack. The clock buffers came down from 2.00 to 1.39 mW without a change of
their own, since the tree no longer drives the macros' clock wires on every
cycle.

Clock tree for the gated macros
-------------------------------

In release 1.0 each macro had a clock buffer of its own, fed one tree level
above the leaf beside it, so that the macros clocked some 30 ps at SS ahead of
their registers and their 50 ps hold time cost few hold cells. A clock gate is
slower than that buffer, and the gate's place in the tree took three layouts
(runs 22 to 24 in ``runs/runs.rst``). Each ran the whole flow, which takes
about two minutes here, because the macros' hold and the port registers'
spread only show once the tree is built and routed.

==== ========================================================= =========== ======================= ========
Run  Gate placement                                            Hold        Farthest port register  Taken
                                                               buffers     from the mean (SS)
==== ========================================================= =========== ======================= ========
22   in place of the buffer, fed one level up                  2,972       --                      no
23   fed two levels up, straight on the tree net               1,565       +47.2 ps                no
24   fed two levels up, through one buffer for each feed net   1,734       +17.3 ps                yes
==== ========================================================= =========== ======================= ========

In run 22 the macros clocked 10 to 35 ps later at SS than in release 1.0,
and the write data pins took the difference in hold cells. In run 23 ten gates and
their wires hung on one tree net driven by a ``BUFx4``, and the registers
behind that net arrived 47 ps after the mean, beyond the port registers'
30 ps. Run 24 gives the gates that share a feed one ``BUFx12`` of their own,
placed beside the tree buffer whose input it shares (``flow/cts.tcl``,
``macro_clock_lead`` and ``macro_clock_gate`` in ``flow/settings.tcl``). The
gates stand beside that buffer, each driving the wire to its macro as a
``ICGx4_ASAP7_75t_L``.

Runs 25 and 26 added the bad-flag rows and the ECO stage's extraction by the
open tool that sign-off runs (*Hold cells by endpoint class*, run 21). Run 26
passed the whole sign-off apart from its record of figures, which
``signoff run --record`` then renewed.

The first clean-checkout ``make signoff`` of these changes passed sign-off
but failed the project's own scan shift run, since the layout swaps each
macro's gate for an ``ICGx4_ASAP7_75t_L`` and the run had no model of that
cell. The run now models it from the bench's model of the RTL's gate
(``Makefile``, ``scan-shift``), and the release checkout passed every own
check.

Judging
-------

The saving was worked out from release 1.0's activity before any layout, and
sign-off's power check on run 24 measured 49.9 mW against the 50.2 mW that
the breakdown gave (110.75 less 60.5). We did not make a power estimate at
placement or global routing, since each layout ran to the end in about two
minutes and sign-off's own power check then judged it.

Before and after
----------------

Release 1.0 is run 20 and release 1.1 run 26. Power is sign-off's at the
typical corner with the workload's activity. Energy per block is sign-off's
mean power over the workload window's 16,243.5 ns and 2,554 blocks (see the
breakdowns).

================================= ============ ============
Figure                            Release 1.0  Release 1.1
================================= ============ ============
Power                             110.75 mW    48.99 mW
Clock buffers, inverters, gates   2.04 mW      1.46 mW
Sequential                        4.10 mW      3.68 mW
Combinational                     7.37 mW      7.15 mW
Macros, Liberty                   64.84 mW     4.30 mW
Macros, specification estimates   32.40 mW     32.40 mW
Energy per block                  704.4 pJ     311.6 pJ
Setup at SS                       +68.5 ps     +87.2 ps
Hold at FF                        +1.5 ps      +5.9 ps
Port registers from the mean      20.4 ps      19.2 ps
Placed cells                      47,319       47,863
Hold buffers                      1,245        1,526
SLVT share                        13.5%        11.4%
Static IR drop, VDD and VSS       2.39%, 2.03% 0.73%, 0.65%
================================= ============ ============

Weaknesses
----------

- The saving is a figure of the memory views, which charge each clock edge
  in full whether the macro is enabled or not. A compiled SRAM that gates its
  own clock internally would save much less, and the specification's
  estimates, which no design change moves, are now two thirds of the total.
- A mutant that holds one macro gate's test enable high in ``func`` mode (its
  clock then runs on every cycle again) survives sign-off's mutant check,
  because it changes power and nothing that the bench observes. Mutants stay
  at their bar, 26 of 30, where release 1.0 had 27. The testbench is locked
  as released, so no test was added. A bench check that each SRAM's clock
  pin pulses only in cycles with its chip enable high would catch it.
- Hold buffers rose from 1,245 to 1,526. The flow now sees short paths as
  fast as sign-off does, and the macro gates' clock paths differ from the
  buffers of release 1.0 (*Hold cells by endpoint class*).
