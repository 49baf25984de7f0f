Release 1.8
===========

Release 1.8 of ``orford_txg`` hands release 1.7's two layouts to chip
integration again, with a metal-only stage whose revisions are priced by
the masks a fix really needs. The RTL and both layouts are release 1.6's
(runs 45 and 46 in the run table, *Runs*), rebuilt from a clean checkout
with final DEFs identical by content. The release commit is
``519dec3``.

What changed
------------

- A metal-only revision keeps every touched net's wiring and changes it only
  on M4 and below. A cut opens a connection that the edit takes away, a tap
  joins a pin that a net gains through a kept wire of that net, and a
  clearing takes a kept wire off a pin that is connected anew. Where a net
  keeps only its driver and its loads move onto one new net, the new net
  takes the old wiring. New wires run on M2 to M4, the router's rule check
  runs on the whole revised layout, and the comparison with the base fails
  if any wire or via above M4 differs, on any net. The rule is in
  *Specification of orford_txg* (Spare cells), and the record is
  *Metal-only revision on M1 to M4*.
- Both trials now change M1 to M4 and V1 to V3 only, against M1 to M7 with
  V1 to V6 and M1 to M6 with V1 to V5 in release 1.7.
- The trial configurations freeze M5 to M9 and V4 to V8, so sign-off's own
  frozen check holds the upper masks to the base.
- ``make metal-guards`` moves one M5 wire of a touched net by a track,
  which the comparison must refuse, and plans the trial's edit for a
  revision held to M1, which must fail. The cases of release 1.7 on nets
  routed above the top layer are gone with the rule they tested.
- ``make chip-top`` has a fourth broken case: the good routed chip with
  slice1 placed 1 um north, which the wires check must fail.
- The README is short and written for chip integration. Its list of
  weaknesses is *Known limitations of orford_txg*, and the history of
  earlier releases is in their release notes.

Sign-off
--------

All runs were made on a clean checkout of ``519dec3`` with an empty
``build/``, beside the locked limits. The verdict lines and the own checks'
results are kept in ``runs/signoff_release_519dec3.txt``.

==================================================== ========================================================== ===========
Run                                                  Verdict                                                    Time
==================================================== ========================================================== ===========
``make signoff`` (both layouts, hand-offs, chip-top  ``SIGNOFF PASS`` with 30 checks passed for ``orford_txg``, 97 min 9 s
checks and trials, sign-off of all four              ``orford_txg_1250``, ``orford_txg_compact`` and
configurations and of the four trial configurations, ``orford_txg_compact_1250``; ``SIGNOFF PARTIAL`` with 13
own checks on the RTL and both layouts)              checks passed and none failed for each trial
                                                     configuration; every own check passes
``signoff run --release``, ``orford_txg``            ``SIGNOFF PASS orford_txg: 30 passed``                     14 min 50 s
``signoff run --release``, ``orford_txg_1250``       ``SIGNOFF PASS orford_txg_1250: 30 passed``                12 min 8 s
``signoff run --release``, ``orford_txg_compact``    ``SIGNOFF PASS orford_txg_compact: 30 passed``             11 min 55 s
``signoff run --release``,                           ``SIGNOFF PASS orford_txg_compact_1250: 30 passed``        11 min 38 s
``orford_txg_compact_1250``
``make metal-drc`` on both trials                    fails on M4.S.5 on both (listed miss)                      16 min 45 s,
                                                                                                                4 min 56 s
==================================================== ========================================================== ===========

``make signoff`` took 97 min 9 s, against release 1.7's 75 min 24 s. A
sign-off run of one trial configuration, from another build folder, shared
the machine for about 22 minutes near its start, and the ``--release`` runs
shared it with ``make metal-drc`` and with CI. The final DEFs were identical by content to
runs 45 and 46 (``c5be2193...`` and ``9c2c0f28...``), and every sign-off
figure of the four configurations equals release 1.7's but the simulation
times, so the figures of *Release 1.6* stand. CI (``.ci/run``) passed on a
clean clone of the same commit with an empty HOME in 14 min 28 s.

Both chip-top checks gave the figures of release 1.7 (*Release 1.7*, Chip
top), and the fourth broken case failed on both outlines::

   slice_moved:
   FAIL slice1 M2: 50.7807 um2 of routed metal over the obstruction, within x = 285.12 to 525.69 um, y = 186.34 to 187.27 um
   FAIL slice1 M3: 0.2315 um2 of routed metal over the obstruction, within x = 285.12 to 515.86 um, y = 186.33 to 187.30 um
   FAIL slice1 M4: 53.3353 um2 of routed metal over the obstruction, within x = 285.12 to 525.69 um, y = 27.94 to 187.30 um

(56.0435, 0.5049 and 57.6778 um2 on the compact outline).

Metal-only trials
-----------------

================================ ================================== ==================================
Figure                           Specification's outline (run 49)   Compact outline (run 50)
================================ ================================== ==================================
masks changed                    M1 to M4, V1 to V3                 M1 to M4, V1 to V3
spares                           7, islands 27, 33, 34              7, islands 5 and 21
nets touched                     19 (7 new)                         18 (7 new)
cuts                             21, on M4 and below                21, on M4 and below
taps                             12                                 11
dead stubs left                  none                               none
edited netlist, patched RTL      EQUIVALENT                         EQUIVALENT
edited netlist, head's RTL       NOT-EQUIVALENT                     NOT-EQUIVALENT
frozen group (M5 to M9, V4 to    17 of 17 items, 0 changes          17 of 17 items, 0 changes
V8, cells, pins, clock tree)
setup, hold at 1.1 GHz           +92.0 ps, +6.10 ps                 +83.1 ps, +5.94 ps
setup, hold at 1.25 GHz          +43.0 ps, +6.10 ps                 +34.1 ps, +5.94 ps
``make metal-drc``               FAIL, M4.S.5 352 to 358            FAIL, M4.S.5 134 to 138
================================ ================================== ==================================

The bank 9 write data net, which the bases route on M7 and M6, hands its
wiring to the spare gate's output that now drives the macro pin, so its
upper wires go on serving the same pin and the cut falls on the driver's
side. The record *Metal-only revision on M1 to M4* gives each cut, tap and
the three routes tried for that pin.

Open
----

No sign-off item is open, and there is no ``signoff/pending``. The
weaknesses, each with its figure and source, are in *Known limitations of
orford_txg*. ``make metal-drc`` fails on the deck's M4.S.5 on both trials, at the
router's patches for M4 corner spacing and at a tap's wire end beside a
held wire's end, a rule that the technology LEF lacks. It is a listed miss.
