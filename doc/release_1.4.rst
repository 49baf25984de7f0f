Release 1.4
===========

Release 1.4 of ``orford_txg`` is the layout that a chip would tape out. It
has release 1.3's function, netlist, constraints, outline and floorplan, and
adds 61 islands of spare cells, so that a logic fix found after tape-out
costs only metal masks. It is signed off at both speed grades, 1.1 GHz and
1.25 GHz, on one layout. Its layout is run 36 in ``runs/runs.rst``, and the
release commit is ``f0a04ac``, which also holds release 1.5, the metal-only
revision of this layout (*Release 1.5*). Release 1.3 builds from
``ea38c80``.

What changed
------------

- The spare cell plan is in *Specification of orford_txg* (Floorplan and
  power, Spare cells) and, for the RTL designer, in *Microarchitecture of
  orford_txg* (Spare cells and metal-only fixes). Each island holds one
  INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1,
  XOR2x1, XNOR2x1 and SDFHx1, all LVT, and a TIELOx1 for their inputs.
- ``flow/spares.tcl`` places the islands after the first global placement
  and fixes them: 51 on a 24 um grid over the core and 10 around the cache's
  fill registers, the sequencer and the tag inserter. Spare gates and tie
  nets are dont_touch. The spare flops are on the root clock and in the scan
  chains, and become dont_touch once the tree is built.
- ``make check-spares`` holds the final layout to the plan: every island
  whole, fixed and unused, the share of placed cells between 1% and 2%, and
  every logic cell within 30 um of a spare of each kind. It fails on a
  layout with an island taken out and on one with a spare input left open.
  CI runs it on the placed design.
- The layout picture marks the islands.
- Review rows 47 to 55 of *Design review of orford_txg* come from a review
  of the spare plan and the revision, worked on the layouts of releases 1.3
  and 1.4.

Spares
------

============ ======= ==============================================
Kind         Count   Farthest logic cell (run 36, Manhattan)
============ ======= ==============================================
each of 12   61      25.6 to 28.7 um (the flop, at the island's end)
all spares   732     1.46% of 50,116 placed cells, about 95 um2
tie cells    61      one an island
============ ======= ==============================================

The limit is 30 um. Run 35, with 50 islands on the grid alone, left a cell
43.7 um from the nearest spare in the strip between the fragment queue and
bank 0, and was not taken (*Spare cells in the layout*).

Sign-off
--------

All runs were made on a clean checkout of ``f0a04ac`` with an empty
``build/``, beside the locked limits. The verdict lines, goals and own checks
are kept in ``runs/signoff_release_f0a04ac.txt``.

============================================== ================================================= ===========
Run                                            Verdict                                           Time
============================================== ================================================= ===========
``make signoff`` (both releases: layouts,      ``SIGNOFF PASS orford_txg: 30 passed`` and        47 min 21 s
hand-offs, sign-off of all four                ``SIGNOFF PASS orford_txg_1250: 30 passed``
configurations, own checks)                    (release 1.5's in *Release 1.5*), and every own
                                               check passes
``signoff run --release``, 1.1 GHz             ``SIGNOFF PASS orford_txg: 30 passed``            9 min 44 s
``signoff run --release``, 1.25 GHz            ``SIGNOFF PASS orford_txg_1250: 30 passed``       8 min 51 s
============================================== ================================================= ===========

The final DEF was identical by content to run 36's, and every sign-off
figure equal to that run's, which ``runs/signoff.csv`` records. Both
configurations passed their goals: 6.989 cycles a block against at most 7.0,
a die of 38,583 um2 within 38,500 to 38,670 um2, and 49.95 mW (1.1 GHz) and
51.64 mW (1.25 GHz) against at most 99.7 mW. CI (``.ci/run``) passed on a
clean clone of the same commit with an empty HOME in 9 min 0 s, while the
release run shared the machine.

Figures
-------

============================ ===================== ===================== ====================== ======================
Figure                       Release 1.3, 1.1 GHz  Release 1.4, 1.1 GHz  Release 1.3, 1.25 GHz  Release 1.4, 1.25 GHz
============================ ===================== ===================== ====================== ======================
setup slack at SS            +83.3 ps              +86.7 ps              +34.3 ps               +26.7 ps
hold slack at FF             +6.0 ps               +6.0 ps               +6.0 ps                +6.0 ps
power, workload activity     49.57 mW              49.95 mW              51.21 mW               51.64 mW
leakage                      2.86 mW               2.87 mW               2.86 mW                2.87 mW
SLVT share                   11.85%                13.81%                same layout            same layout
placed cells                 49,618                50,116                same layout            same layout
cell area                    7,848 um2             7,938 um2             same layout            same layout
port registers from the mean 18.0 ps               22.9 ps               same layout            same layout
IR drop                      0.71%                 0.71%                 0.74%                  0.73%
workload, cycles a block     6.989                 6.989                 6.989                  6.989
============================ ===================== ===================== ====================== ======================

The worst setup path at 800 ps now runs from the west input ``dsc_valid``
into the walker's ``next_address[44]`` (+26.7 ps), where release 1.3's ran
from ``fil_rsp_valid`` into the cache's response clock gate. The islands
cost 7.6 ps of the 800 ps margin, two points of SLVT and 0.4 mW at each
grade, most of it the clock power of the 61 spare flops and of nine leaf
buffers that serve only them. Hold, leakage and IR drop barely move.

Weaknesses
----------

The README at the release commit lists them, and those that remain are in
*Known limitations of orford_txg*. Those of this release: the reach rule
covers logic cells, and 162 of the 1,200 data pins of the 256x64 macros lie
more than 30 um from the nearest AO22 (review row 50); the spare flops make
the longest scan hops of the layout, up to 224 um, within the slew limit
(row 51); and release 1.3's weaknesses stand, the 800 ps lookup margin under
a slower memory first among them.
