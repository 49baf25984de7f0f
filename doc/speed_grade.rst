Speed grade of 1.25 GHz
=======================

The 1.25 GHz grade runs ``clk`` at 800 ps with the core port budgets scaled
by the same factor (*Specification of orford_txg*, Speed grades). Release 1.2
signs off at 909 ps with 87.2 ps of setup slack, so at 800 ps its worst path
would miss by about 22 ps. This plan measures where the 800 ps budget binds
on release 1.2's layout, gives the cause of each group of failing paths and
the fix we plan for it, and what each fix costs. The result of the layout is
in the run record *Closure at 800 ps*.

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
removed, the launch clock still arrives 11 to 43 ps after the capture clock
(11 ps on the AES round, 43 ps on GHASH). That is the 5% OCV on the branches
below the common point, about 15 ps at a 300 ps insertion, plus the skew
between the two registers. The logic is most of every path.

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
  chain of 21 gates, of which 18 are already SLVT. The synthesis at 909 ps
  built the chain for that period.

Tag packer and GHASH
  Both are wide XOR and select trees that were built for 909 ps and met it
  with LVT cells. The GHASH digit step must stay in one cycle.

Lookup
  Stage 2 runs from the tag macro through the compare to the bank address
  pins. Its estimate in *Specification of orford_txg* (Context pipeline) is
  about 680 ps with OCV and skew, which leaves about 120 ps at 800 ps. The
  tag macro's clock to output is the typical view with a 10% derate, so
  these paths are estimates.

Plan
----

================ ================================== ======================================
Group            Fix                                Cost
================ ================================== ======================================
every unit       synthesize at 800 ps (the grade's  about 1.5% more cell area and 4% more
                 SDC), so that the logic is built   cells (43,487 against 41,919 at
                 for the period                     909 ps, same RTL)
AES rounds, key  timing repair at 800 ps: LVT to    leakage of the swapped cells, several
expansion,       SLVT on the failing paths, then    times that of LVT; SLVT may rise from
sequencer, tag   sizing, within the 28% cap         11.4% towards 20% of instances; faster
packer, GHASH                                       paths cost some hold buffers at FF
lookup           no change; its margin is checked   none
                 at sign-off on the macros'
                 derated typical view
clock tree       no change: the same targets (30 ps none
                 of skew, port registers within
                 30 ps of the mean)
placement and    no change: same outline, macro     none
floorplan        rows and keep-out
pipeline         none planned: the AES round and    would cost cycles a block; kept as
                 GHASH digit step are architected   the last resort for the sequencer's
                 as one cycle, and the sequencer's  offset chain only, with a timing
                 chain has two resolve steps        report as its reason
================ ================================== ======================================

Power rises with the clock. Release 1.2 took 49.29 mW at 909 ps, of which
36.70 mW are the macros and 2.85 mW leakage at TT. With the same activity a
cycle, the switching part scales by 909/800, which gives about 55.6 mW at
800 ps before any change of leakage, and the same 49.3 mW or so at 909 ps
on the new layout. Both stay far under the goal of 99.7 mW.

The order is to resynthesize at 800 ps and run the unchanged flow first,
judged at placement and after the clock tree on the slack histogram above.
Only if paths still fail there do we add the next fix for that group: a
larger SLVT budget in repair, then sizing or a better placement of the
unit, and a pipeline change only for a path that none of these can close.
