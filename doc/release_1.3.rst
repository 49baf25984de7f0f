Release 1.3
===========

Release 1.3 of ``orford_txg`` adds a 1.25 GHz speed grade. It is release
1.2's function laid out anew on the same outline and memory release, closed
at 800 ps, and signed off both at the specification's 1.1 GHz and at
1.25 GHz on the same layout. Its layout is run 34 in ``runs/runs.rst``, and
the release commit is ``ea38c80``. Release 1.2 builds from ``7abb2cb``,
release 1.1 from ``284a964`` and release 1.0 from ``412a498``.

What changed
------------

- The speed grade is specified in *Specification of orford_txg* (Speed
  grades): ``clk`` at 800 ps in ``func``, the core ports' budgets scaled by
  800/909 (west 361, east 317, north 440 ps), the ring, scan and ``shift``
  as before. ``flow/grade_1100.sdc`` and ``flow/grade_1250.sdc`` set each
  grade's period and budgets and read the common constraints.
  ``signoff/orford_txg_1250.toml`` judges the layout at 1.25 GHz with the
  grade's locked limits, and names ``design_1250.json`` (``design.json``
  with ``clk`` at 800 ps, written by ``scripts/grade_design.py``), so its
  bench runs at that period.
- Release 1.2's exhausted state at the sequence number limit is part of the
  RTL and the testbench (review row 37). The ECO's patches, netlist edit,
  scripts, configuration and make targets left the tree.
- The walker has a queued lookup register (review row 42). At 800 ps the
  workload's 1 us of DMA latency is 1,250 cycles, and without it the
  workload ran at 7.023 cycles a block.
- Synthesis and the layout close at 800 ps. The flow is otherwise unchanged.
  The plan and its review are in *Speed grade of 1.25 GHz* and rows 38 to 46
  of *Design review of orford_txg*, the runs in *Closure at 800 ps*.
- ``make slack-profile`` writes setup slack by unit, with each unit's worst
  path, for a stage.
- The hand-off holds an SDC of each mode for each grade, and ``make
  liberty-ports`` gives the Liberty port table against each grade's budgets
  (*Integration notes for orford_txg*).
- Both configurations give the 256x64 macro the bench's model, so the SRAM
  clock check runs on every macro in sign-off's bench.

Sign-off
--------

All runs were made on a clean checkout of ``ea38c80`` with an empty
``build/``, beside the locked limits. The verdict lines, goals and own checks
are kept in ``runs/signoff_release_ea38c80.txt``.

============================================== ================================================= ===========
Run                                            Verdict                                           Time
============================================== ================================================= ===========
``make signoff`` (layout, hand-off, sign-off   ``SIGNOFF PASS orford_txg: 30 passed`` and        22 min 1 s
at both grades, own checks)                    ``SIGNOFF PASS orford_txg_1250: 30 passed``, and
                                               every own check passes
``signoff run --release``, 1.1 GHz             ``SIGNOFF PASS orford_txg: 30 passed``            8 min 56 s
``signoff run --release``, 1.25 GHz            ``SIGNOFF PASS orford_txg_1250: 30 passed``       8 min 20 s
============================================== ================================================= ===========

The final DEF was identical by content to run 34's. Both configurations
passed their four goals: 6.989 cycles a block against at most 7.0, a die of
38,583 um2 within 38,500 to 38,670 um2, and 49.57 mW (1.1 GHz) and 51.21 mW
(1.25 GHz) against at most 99.7 mW. CI (``.ci/run``) passed on a clean clone
of the same commit with an empty HOME in 7 min 14 s, while the release run
shared the machine.

Figures
-------

============================ ==================== ==================== =====================
Figure                       Release 1.2 (909 ps) Release 1.3, 1.1 GHz Release 1.3, 1.25 GHz
============================ ==================== ==================== =====================
setup slack at SS            +87.2 ps             +83.3 ps             +34.3 ps
hold slack at FF             +3.4 ps              +6.0 ps              +6.0 ps
power, workload activity     49.29 mW             49.57 mW             51.21 mW
leakage                      2.85 mW              2.86 mW              2.86 mW
SLVT share                   11.4%                11.8%                11.8%
workload, cycles a block     6.989                6.989                6.989
placed cells                 48,564               49,618               49,618
cell area                    7,673 um2            7,848 um2            7,848 um2
port registers from the mean 20.7 ps              18.0 ps              18.0 ps
IR drop                      0.73%                0.71% (5.0 mV)       0.74% (5.2 mV)
============================ ==================== ==================== =====================

The worst setup path at 800 ps is from the north input ``fil_rsp_valid`` to
the enable of the cache's response clock gate ``u_cache.u_cg_response``,
+34.3 ps: the input's 440 ps budget, five cells of 107 ps, and the gate's
setup of 44 ps against a clock that reaches the gate 136 ps before the
registers' reference. The worst register-to-register path, an AES round
(``u_cipher.unit[1].u_aes.state[101]``), has +40.0 ps.

Synthesis at 800 ps and repair at that period cost 3.7% more synthesized
cells and 1.4% more area than the same RTL at 909 ps, and the layout holds
2.2% more placed cells and 2.3% more cell area than release 1.2's. The SLVT
share rose from 11.4% to 11.8% and leakage from 2.85 to 2.86 mW. Hold is
+6.0 ps, up from 3.4 ps, and the same at both grades. The power at 800 ps,
51.21 mW, is 1.64 mW above that of the same layout at 909 ps, because only
the part that switches with the clock grows. The walker's queued lookup adds
115 cells and 62 registers.

Weaknesses
----------

The README at the release commit lists them, and those that remain are in
*Known limitations of orford_txg*. The main ones of this release: the
lookup's stage 2 would lose its margin at 800 ps if the memory were as much
slower at SS as the kit's cells (a what-if with the macros' late derate at
1.45 leaves -1.1 ps on the in-flight list's entry gates); the workload keeps
0.011 cycles a block to the goal at both grades; the IR check at 1.25 GHz
keeps the requirements' macro power estimates unscaled; and three mutants
survive, each traced as unobservable at the ports.
