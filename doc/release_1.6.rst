Release 1.6
===========

Release 1.6 of ``orford_txg`` recovers area. It has release 1.5's function
in the RTL and is laid out anew on two outlines: ``orford_txg`` on the
specification's (38,583 um2) and ``orford_txg_compact`` on a derivative of
32,599 um2, 15.5% smaller. The DPU carries sixteen slices, so the compact
outline saves about 96,000 um2 of die a DPU. Both layouts carry spare cells
with the fixes of review rows 50 to 52, and each is signed off at 1.1 GHz
and at 1.25 GHz. Their layouts are runs 45 and 46 in ``runs/runs.rst``, and
the release commit is ``18c34e1``. Releases 1.4 and 1.5 build from
``f0a04ac``.

What changed
------------

- Release 1.5's RTL change is in ``rtl/``: a fill that returns an errored
  beat leaves its flow exhausted as well as failed, and the ID register
  reads 0x4f540002, as release 1.5 parts do. Parts of both outlines read the
  same ID (*Interface of orford_txg*, Control and status registers). The
  testbench is release 1.5's, and the design files run its two fill-error
  cases.
- The compact outline is sized from release 1.6's scan netlist at 62.5%
  starting utilization, and its plan is in *Specification of orford_txg*
  (Compact outline (release 1.6)). Both outlines use the same scripts, with
  their settings side by side in ``flow/settings.tcl``, chosen by
  ``OUTLINE``. The compact layout is built in ``build/compact/``.
- Spare cells, on both outlines: the macro rows stand 3.24 um back from the
  core's north and south edges, and islands stand at both ends of every pin
  channel and below the fragment queue's pin edge, so that every macro data
  pin has a spare gate of each kind within 30 um. Islands are added where
  the first placement leaves logic beyond 26 um. Each spare flop is spliced
  into scan after its nearest register on ``clk``, and clocked from an
  ungated register's leaf within 30 um or else from its scan neighbour's
  leaf, so that no clock buffer serves spare flops alone. ``make
  check-spares`` holds all of this, with four broken cases.
- The metal-only stage is kept for the next revision. ``make metal-trial``
  takes the RTL back to release 1.4 with ``tests/metal_trial.patch``,
  derives and maps the edit onto the base's spares, proves it, routes it on
  M4 and below, and runs the revision's checks. It passed on run 38 but
  fails on the release's base (run 45), where the derived edit touches nets
  on M5 to M7 and the M4 mapping refuses it. Its guards pass there. This is
  a listed miss, and ``make signoff`` does not run the trial.
- Review rows 56 to 63 of *Design review of orford_txg* come from a review of
  the plan against release 1.4's layout and the first layouts of both
  outlines.
- ``make signoff`` builds both layouts side by side at seven threads each and
  signs off all four configurations. CI adds the compact configurations'
  lock group and the floorplan and spare checks of the compact layout at
  placement.

Sign-off
--------

All runs were made on a clean checkout of ``18c34e1`` with an empty
``build/``, beside the locked limits. The verdict lines, goals and own
checks are kept in ``runs/signoff_release_18c34e1.txt``.

==================================================== ========================================================== ===========
Run                                                  Verdict                                                    Time
==================================================== ========================================================== ===========
``make signoff`` (both layouts and hand-offs,        ``SIGNOFF PASS`` with 30 checks passed for ``orford_txg``, 45 min 49 s
sign-off of all four configurations, own checks on   ``orford_txg_1250``, ``orford_txg_compact`` and
the RTL and both layouts)                            ``orford_txg_compact_1250``, and every own check passes
``signoff run --release``, ``orford_txg``            ``SIGNOFF PASS orford_txg: 30 passed``                     9 min 58 s
``signoff run --release``, ``orford_txg_1250``       ``SIGNOFF PASS orford_txg_1250: 30 passed``                9 min 27 s
``signoff run --release``, ``orford_txg_compact``    ``SIGNOFF PASS orford_txg_compact: 30 passed``             9 min 35 s
``signoff run --release``,                           ``SIGNOFF PASS orford_txg_compact_1250: 30 passed``        9 min 29 s
``orford_txg_compact_1250``
==================================================== ========================================================== ===========

The final DEFs were identical by content to runs 45 and 46, and every
sign-off figure equal to those that ``runs/signoff.csv`` records. Every
configuration passed its goals: 6.989 cycles a block against at most 7.0,
the die area (38,583 um2 within 38,500 to 38,670 um2, and 32,599 um2 against
at most 32,600 um2), and the power against at most 99.7 mW. CI
(``.ci/run``) passed on a clean clone of the same commit with an empty HOME
in 11 min 20 s, while the release run shared the machine.

Figures
-------

============================ ====================== ====================== ====================== ======================
Figure                       orford_txg, 1.1 GHz    orford_txg, 1.25 GHz   compact, 1.1 GHz       compact, 1.25 GHz
============================ ====================== ====================== ====================== ======================
setup slack at SS            +92.0 ps               +43.0 ps               +83.7 ps               +34.7 ps
hold slack at FF             +6.1 ps                +6.1 ps                +5.9 ps                +5.9 ps
power, workload activity     49.55 mW               51.19 mW               49.78 mW               51.45 mW
leakage                      2.87 mW                2.87 mW                2.87 mW                2.87 mW
clock power                  1.51 mW                1.70 mW                1.58 mW                1.78 mW
IR drop VDD, VSS             0.67%, 0.68%           0.73%, 0.69%           0.67%, 0.96%           0.73%, 1.04%
port registers from the mean 16.5 ps                16.5 ps                19.4 ps                19.4 ps
placed cells                 50,210                 50,210                 50,396                 50,396
cell area                    7,924 um2              7,924 um2              7,934 um2              7,934 um2
wire length                  537,145 um             537,145 um             552,326 um             552,326 um
die area                     38,583 um2             38,583 um2             32,599 um2             32,599 um2
SLVT share                   14.34%                 same layout            14.56%                 same layout
workload, cycles a block     6.989                  6.989                  6.989                  6.989
============================ ====================== ====================== ====================== ======================

Release 1.4's layout had +86.7 ps and +26.7 ps of setup, +6.0 ps of hold,
49.95 and 51.64 mW, 2.87 mW of leakage, 13.81% SLVT and 22.9 ps of port
skew. The compact outline costs 8.3 ps of setup at 1.1 GHz and at
1.25 GHz against the specification's, 0.2 to 0.3 mW of power, 15,000 um of
wire and 0.3 points of IR drop on VSS, and saves 5,984 um2 of die. With no
clock buffer serving spare flops alone, clock power is 0.14 mW below release
1.4's at 1.1 GHz (1.51 against 1.65 mW) and 0.15 mW at 1.25 GHz. On both
outlines the worst setup path runs from the north input ``fil_rsp_valid``
into the enable of the cache's response clock gate, as in release 1.3, and
the worst hold path at FF ends in a register of the cipher's transport
context (specification's) or of the cache's fill data (compact).

Also in this release
--------------------

The runs that led to both layouts, 38 to 46, are described in the record
*Area recovery: the compact outline and the spare fixes*, and the spare
plan in *Specification of orford_txg* (Spare cells). Release 1.5's failed
fill (review row 30), a metal patch in that release, is the third change in
``rtl/`` after RTL freeze at commit ``8883631``, which set two round units
(``UNITS = 2``). The other two are release 1.2's sequence number limit
(row 37) and the walker's queued lookup (row 42), both in ``rtl/`` from
release 1.3. The specification's outline was fixed from the freeze's scan
netlist at 52% starting utilization, with a die of 240.57 x 160.38 um and a
core of 234.09 x 156.06 um. The compact outline has a die of 221.13 x
147.42 um and a core of 214.65 x 143.10 um. Both outlines are in
``flow/settings.tcl``, and each configuration's limits hold its die area as
a goal.

Weaknesses
----------

The README at the release commit lists them, and those that remain are in
*Known limitations of orford_txg*. Those of this release: the farthest macro
data pin is 29.9 um from a spare inverter against 30 um on both outlines; 28
and 8 spare flops run on their scan neighbour's gated clock; the compact die
is within 1 um2 of its limit; the ring node is not fenced, and the first
compact placement put it far from its pins; the metal-only trial fails on
the release's base (the README at the release commit gives the details); and
review row 49 stays open, since its test would change the locked bench.
