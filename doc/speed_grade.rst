Speed grade of 1.25 GHz
=======================

The 1.25 GHz grade runs ``clk`` at 800 ps with the core port budgets scaled
by the same factor (*Specification of orford_txg*, Speed grades). Release 1.2
signs off at 909 ps with 87.2 ps of setup slack, so at 800 ps its worst path
would miss by about 22 ps. This plan measures where the 800 ps budget binds
on release 1.2's layout, gives the cause of each group of failing paths and
the fix we plan for it, and what each fix costs. The result of the layout is
in the run record *Closure at 800 ps*. The plan was amended after its review
(rows 38 to 46 of *Design review of orford_txg*), and the amendments are
marked as such below.

Measurement on release 1.2's layout
-----------------------------------

We timed release 1.2's routed layout (run 31) at SS under the 1.25 GHz SDC,
on its extracted parasitics, in ``func`` (``flow/slack_profile.tcl``, which
sorts the endpoints by unit). The histogram counts endpoints by setup slack
in ps.

============== ====== ====== ====== ====== ====== ====== ====== =========
Unit           -40    -20    0      20     40     60     100    worst ps
               to -20 to 0   to 20  to 40  to 60  to 100 and up
============== ====== ====== ====== ====== ====== ====== ====== =========
AES rounds     2      46     121    64     46     277    980    -21.9
sequencer      1      11     28     33     36     53     4009   -20.3
key expansion  0      3      57     79     71     45     769    -4.4
tag packer     0      1      4      3      7      48     1061   -2.4
GHASH loop     0      0      8      33     48     80     351    3.8
lookup         0      0      6      8      16     43     3341   10.2
walker         0      0      5      12     10     30     396    10.5
tag inserter   0      0      1      1      6      49     3854   16.2
ring           0      0      0      3      5      10     696    20.7
macro inputs   0      0      0      3      12     85     1270   24.9
ports          0      0      0      1      17     59     294    33.7
stitcher       0      0      0      0      3      13     2287   45.7
AES control    0      0      0      0      1      3      50     50.6
============== ====== ====== ====== ====== ====== ====== ====== =========

64 endpoints fail, with a total of -455 ps, and 230 more have less than
20 ps. Hold does not change with the period. The worst path of each failing group, and of the two
groups nearest to failing, takes its time as follows (ps; the clock
arrivals are at the launch and capture registers, the capture with the
early derate, and the pessimism removal gives back the common part).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 12 14 8 8

   * - Endpoint
     - Launch clock
     - Clock to Q
     - Logic
     - Stages (SLVT)
     - Capture clock with CRPR
     - Setup
     - Slack
   * - AES round ``state[13]``
     - 323
     - 59
     - 704
     - 23 (11)
     - 312
     - 21
     - -21.9
   * - sequencer ``end_offset[11]``
     - 318
     - 71
     - 682
     - 21 (18)
     - 292
     - 13
     - -20.3
   * - key expansion ``key_round[5]``
     - 319
     - 71
     - 677
     - 22 (11)
     - 312
     - 22
     - -4.4
   * - tag packer ``chunk_bytes[83]``
     - 314
     - 98
     - 617
     - 11 (1)
     - 284
     - 31
     - -2.4
   * - GHASH ``digits[123]``
     - 330
     - 84
     - 618
     - 15 (2)
     - 287
     - 24
     - 3.8
   * - lookup, tag macro to an entry's clock gate
     - 313
     - 240
     - 363
     - 12 (9)
     - 212
     - 59
     - 10.2

Every path also loses the 27 ps of setup uncertainty. Once the pessimism is
removed, the launch clock arrives 7 to 43 ps after the capture clock at a
register (7 ps on the key expansion, 11 ps on the AES round, 43 ps on
GHASH). That is the 5% OCV on the branches below the common point, about
15 ps at a 300 ps insertion, plus the skew between the two registers. The
logic is most of every path.

Amended after review: clock gate enables form a group of their own. A gated
clock leaves its gate 100 to 200 ps ahead of the registers behind it, so an
enable has that much less time, and the lookup's entry gates see the launch
101 ps after their clock. 18 enables had less than 60 ps at 800 ps, the
cipher's token gate 5.1 ps. The slack profile now counts them apart.

Causes
------

AES rounds and key expansion
  A round is 23 gates deep: the composite-field S-box, MixColumns and
  AddRoundKey with the key's select, all in one cycle. The architecture
  needs one round a cycle, since two units at 14 cycles a block give exactly
  7.0 cycles a block, so the round cannot be split across two cycles without
  missing the workload goal. Repair at 909 ps stopped once the round met, and
  left half of its gates in LVT. The key expansion has the same depth through
  its four S-boxes.

Sequencer
  The byte offsets and the counter range are 16-bit adds and compares in a
  chain of 21 gates, of which 18 are already SLVT, so a Vt swap cannot close
  it. The synthesis at 909 ps built the chain for that period, and only a
  new synthesis can build it shorter.

GHASH
  A wide XOR tree that was built for 909 ps and met it with LVT cells. The
  GHASH digit step must stay in one cycle.

Tag packer
  Amended after review: its worst path runs from ``u_tag.failed`` through
  five buffers into release 1.2's ECO cells, which a new synthesis replaces.

Lookup
  Stage 2 runs from the tag macro through the compare to the bank address
  pins and to the in-flight list's entry gates. Its estimate in
  *Specification of orford_txg* (Context pipeline) is about 680 ps with OCV
  and skew, which leaves about 120 ps at 800 ps. Measured, the bank address
  had 70.6 ps and the entry gates 10.4 ps. The tag macro's clock to output is
  the typical view with a 10% derate, while the kit's cells are 1.34 to 1.53
  times slower at SS than at TT, so these paths are estimates.

Plan
----

================ ================================== ======================================
Group            Fix                                Cost
================ ================================== ======================================
every unit       synthesize at 800 ps (the grade's  about 1.5% more cell area and 4% more
                 SDC), so that the logic is built   cells (43,487 against 41,919 at
                 for the period                     909 ps, same RTL)
AES rounds, key  timing repair at 800 ps: LVT to    leakage of the swapped cells, several
expansion, tag   SLVT on the failing paths, then    times that of LVT; the failing paths'
packer, GHASH,   sizing, within the 28% cap         cones hold about 1,100 LVT cells, which
gate enables                                        would take SLVT from 11.4% to about
                                                    14%; faster paths cost some hold
                                                    buffers at FF
sequencer        the new synthesis alone            as for every unit
lookup           no change; its margin is checked   none
                 at sign-off on the macros'
                 derated typical view, and timed
                 once more with their late derate
                 at 1.45
clock tree       no change: the same targets (30 ps none
                 of skew, port registers within
                 30 ps of the mean)
placement and    no change: same outline, macro     none
floorplan        rows and keep-out
pipeline         none: the AES round and GHASH      a stage would cost cycles a block,
                 digit step are architected as one  and the workload has 0.011 cycles a
                 cycle, and a sequencer stage would block to spare
                 cost a bubble at each fragment
================ ================================== ======================================

Power rises with the clock. Release 1.2 took 49.29 mW at 909 ps. Of that,
32.4 mW are the requirements' fixed macro estimates, 2.85 mW is leakage
(2.71 mW of it in the macros' views), and the remaining 14.0 mW switch with
the clock (amended after review: the first estimate scaled the fixed macro
figures too and counted macro leakage twice). At 800 ps that gives about
32.4 + 14.0 x 909/800 + 2.85, or 51.2 mW, before any change of leakage from
SLVT cells. Both grades stay far under the goal of 99.7 mW. Sign-off gives
the power of each grade from the workload run at that grade's period. Both
grades must be signed off on the new layout, the 1.1 GHz one included, since
hold and the ports change with any new layout.

Amended after review: run at 800 ps, the workload gave 7.023 cycles a block
against the goal of 7.0. The 1 us of DMA latency is 1,250 cycles there, and
the walker could not start the next descriptor's reads while the cache held a
lookup back under the flow rule. A queued lookup register in the walker
restored 6.989 (review row 42). It was the one RTL change of this grade, and
its reason was the workload figure rather than a timing report. Release 1.9
replaced it with the walker's 128-entry lookup queue (review row 66).

The order is to resynthesize at 800 ps and run the unchanged flow first,
judged at placement and after the clock tree on the slack histogram above.
Only if paths still fail there do we add the next fix for that group: a
larger SLVT budget in repair, then sizing or a better placement of the
unit, and a pipeline change only for a path that none of these can close.
