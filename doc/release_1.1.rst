Release 1.1
===========

Release 1.1 of ``orford_txg`` is the layout built from commit ``284a964``
(run 26 in ``runs/runs.rst``). It does what release 1.0 does, at the same
clock, outline, ports and limits, on 48.99 mW in sign-off's power check
against 110.75 mW. Release 1.0 is commit ``412a498`` (``doc/release_1.0.rst``)
and still builds from its own commit.

What changed
------------

- Each SRAM's clock passes a clock gate opened by the macro's chip enable
  (review row 28). The memory views charge every clock edge, and the macros
  were accessed in under 1% of the workload's cycles, apart from the staging
  buffer's 24%.
- The stitcher's 256 bad flags are clocked in rows of 16, each row only when
  one of its entries is written (review row 29).
- The clock tree hangs the macros' gates two levels above the leaf beside each
  macro, through one buffer for each feed.
- The routed stages are extracted by the open tool that sign-off runs, with
  sign-off's cut resistances, so the ECO stage repairs hold on the same
  parasitics that sign-off times. The flow's and sign-off's hold agree within
  0.11 ps at the twenty worst endpoints (``make hold-compare``).
- Sign-off's configuration holds a goal of at most 99.7 mW on power, 10%
  below release 1.0.

The cause of each change and the layouts that decided it are in the records
*Power recovery* (``runs/power_recovery.rst``) and *Hold cells by endpoint
class* (``runs/hold_cells.rst``). The breakdowns of both releases by group,
unit, clock gate and macro are ``runs/power_breakdown.rst`` and
``runs/power_breakdown_1.1.rst``.

Sign-off
--------

Both runs were made on a clean checkout of ``284a964`` with an empty
``build/``, beside the locked limits. The verdict lines are kept in
``runs/signoff_release_284a964.txt``.

============================================== ============================================== ===========
Run                                            Verdict                                        Time
============================================== ============================================== ===========
``make signoff`` (synthesis, layout, views,    ``SIGNOFF PASS orford_txg: 30 passed``, and    12 min 46 s
whole sign-off, own checks)                    every own check passes
``signoff run ... --release``                  ``SIGNOFF PASS orford_txg: 30 passed``         8 min 33 s
============================================== ============================================== ===========

The goals check passed all three goals: 6.989 cycles a block against at most
7.0, a die of 38,583 um2 against 38,500 to 38,670 um2, and 48.99 mW against
at most 99.7 mW.

Before and after
----------------

Power is sign-off's at the typical corner with the workload's activity, and
energy per block is that power over the workload window's 16,243.5 ns and
2,554 blocks.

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
Coverage, lines and branches      99.3%, 98.4% 99.3%, 98.4%
Mutants, all and control          27/30, 19/20 26/30, 19/20
================================= ============ ============

Every other target of release 1.0 holds: the port budgets, the context lookup
at 5 cycles, the workload at 6.989 cycles a block, release shapes only, the
keep-out, DRC, LVS and the router clean.

Hand-off views
--------------

The views are the same set as in release 1.0, rebuilt from this layout by
``make handoff``: GDS, LEF, Liberty for ``func`` and ``shift`` at SS and FF,
the netlist, SPEF at SS and FF, one SDC for each mode, and the bank map. The
integration notes give the means of the clock arrivals and the port timing
of the Liberty views for this layout.

Open items and weaknesses
-------------------------

No sign-off item is open. These weaknesses are known at release:

- The power saving rests on the memory views, which charge each clock edge in
  full whether a macro is enabled or not. A compiled SRAM that gates its own
  clock would save much less, and the specification's estimates (32.4 mW)
  are now two thirds of the total.
- A mutant that holds one SRAM's clock gate open in ``func`` mode survives,
  since it changes only power, and mutants are at their bar (26 of 30). The
  testbench is locked as released, so the check that would catch it was not
  added.
- Hold buffers rose from 1,245 to 1,526, most at input ports and macro write
  data, now that the flow reads short paths as fast as sign-off does.
- The workload runs at 6.989 cycles a block against 7.0, with only the
  measured window's margin.
- The IR drop rests on assumed bump sites, and the SRAM timing and power on
  the memory views and the specification's estimates.
- The Liberty views write the clock-to-output arcs without the 5% derate
  that their setup and hold arcs carry. The LEF and Liberty views were not
  tried at a chip top.
- ASAP7 has no sign-off DRC deck beyond the flow's, and its LVS traces metal
  to pins without extracting devices. The protocol models are at the smallest
  colliding size.
