Release 1.0
===========

Release 1.0 of ``orford_txg`` is the layout built from commit ``412a498``.
Its RTL is the freeze of commit ``8883631`` (two AES round units), and its
layout flow that of commit ``0507bc3``. The commits after ``0507bc3`` add the
hand-off views, the outline goal and records, so a clean checkout of
``412a498`` rebuilds run 20's netlist and final DEF with the same content
(checked with ``md5sum``).

Sign-off
--------

Both runs were made on a clean checkout of ``412a498`` with an empty
``build/``, beside the locked limits. The verdict lines are kept in
``runs/signoff_release_412a498.txt``.

============================================== ============================================== ===========
Run                                            Verdict                                        Time
============================================== ============================================== ===========
``make signoff`` (synthesis, layout, views,    ``SIGNOFF PASS orford_txg: 30 passed``, and    11 min 37 s
whole sign-off, own checks)                    every own check passes
``signoff run ... --release``                  ``SIGNOFF PASS orford_txg: 30 passed``         8 min 50 s
============================================== ============================================== ===========

The goals check passed both goals: 6.989 cycles a block against at most 7.0,
and a die of 38,583 um2 against 38,500 to 38,670 um2. Sign-off's constraint
and timing groups were also run once on the hand-off SDC of each mode in
place of the flow's (``runs/handoff_views.rst``). That run does not gate the
release.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. The integration
notes (``doc/integration.rst``) describe each of them and how to use them.

================================= ================================ ================================
View                              Modes                            Corners
================================= ================================ ================================
``orford_txg.gds``                --                               --
``orford_txg.lef``                --                               --
``orford_txg_func_ss.lib``,       ``func``                         SS (0.63 V, 100 C), FF
``orford_txg_func_ff.lib``
``orford_txg_shift_ss.lib``,      ``shift``                        SS, FF
``orford_txg_shift_ff.lib``
``orford_txg.v``                  --                               --
``orford_txg.ss.spef``,           --                               SS, FF (one set of rules)
``orford_txg.ff.spef``
``orford_txg_func.sdc``,          ``func``, ``shift``              both
``orford_txg_shift.sdc``
``bank_map.csv``                  --                               --
================================= ================================ ================================

Targets
-------

Every figure is sign-off's on the release layout unless the last column
names another source.

=============================================== ================================= =========================== ================================
Target                                          Limit                             Measured                    From
=============================================== ================================= =========================== ================================
Setup at SS, ``clk`` at 909 ps                  slack >= 0                        +68.5 ps                    sign-off slack
Hold at FF, ``func`` and ``shift``              slack >= 0                        +1.5 ps                     sign-off slack
Port budgets                                    as specified                      met                         sign-off slack and sdc
Port registers from the mean clock arrival      30 ps                             20.4 ps                     sign-off clocks
Static IR drop                                  3% a rail                         2.39% VDD, 2.03% VSS        sign-off ir
Power, typical corner, workload activity        --                                110.75 mW                   sign-off power
SLVT share of instances                         at most 28%                       13.5%                       ``scripts/check_vt.py``
Die area                                        38,500 to 38,670 um2              38,583 um2                  sign-off goals
Context lookup                                  at most 5 cycles                  5 cycles, 81 lookups        ``scripts/lookup_trace.sh``
Sustained workload, 256-bit keys                at most 7.0 cycles a block        6.989                       sign-off goals
Size                                            about 50,000 placed cells         47,319 placed, 41,773       sign-off placement and size
                                                                                  synthesized
DRC, LVS, router                                no violation                      0, clean, 0                 sign-off drc, lvs, routing
Coverage                                        90% lines and branches            99.3% lines, 98.4% branches sign-off coverage
Mutants                                         26 of 30, 14 of 20 control        27 of 30, 19 of 20          sign-off mutants
=============================================== ================================= =========================== ================================

Open items and weaknesses
-------------------------

No sign-off item is open. These weaknesses are known at release:

- Hold at FF has 1.5 ps, at the write data of ``u_cache.u_bank10``. The
  router's extraction reads 9% more net capacitance than the one that
  sign-off runs, so the flow saw that path 4 to 5 ps slower than sign-off.
- The workload runs at 6.989 cycles a block against 7.0. Two round units give
  exactly one block in 7 cycles, so the margin is only what the measured
  window leaves.
- The IR drop rests on bump sites that we assumed (one bump a rail every
  43.2 x 40 um), and the SRAM power on the memory views and the
  specification's estimates.
- Input ports take 300 of the 1,245 hold buffers, because the budgets give
  a minimum input delay of 0 from the mean clock arrival.
- The Liberty views write the clock-to-output arcs without the 5% derate
  that their setup and hold arcs carry. Each output still has positive slack
  against its budget with that 5% taken off (integration notes, *Port timing
  of the Liberty views*).
- The LEF and the Liberty views were not tried at a chip top.
- Four mutants survive. Each was traced in the RTL and changes no port.
- ASAP7 has no sign-off DRC deck beyond the flow's, and its LVS traces metal
  to pins without extracting devices.
- The protocol models are at the smallest colliding size and leave out the
  data path, errors and resets.

Building it
-----------

``make signoff`` on a clean checkout of ``412a498`` rebuilds synthesis, the
layout and the views, runs the sign-off command and the project's own checks.
The tools and their versions are listed in ``tools/README.rst``.
