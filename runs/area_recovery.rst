Area recovery: the compact outline and the spare fixes
=======================================================

Release 1.6 lays release 1.5's function out on the specification's outline
and on a compact one of 32,599 um2 (221.13 x 147.42 um, 62.3% starting
utilization), with the spare fixes of review rows 50 to 52 on both. All
runs below use release 1.6's netlist at seven threads. Their WNS is at
800 ps, the faster grade, where the layouts are closed.

First placement of the compact outline (run 39)
-----------------------------------------------

Run 39 took the flow of run 38 (the specification's outline on the new
netlist) unchanged onto the compact core. The global placer's average
density rose from 38.0% to 54.8%, and the placed cells filled the bands
evenly:

================================ ============= ===========
Region (rows, placement)         Run 38 (spec) Run 39
================================ ============= ===========
west band                        27.5%         55.2%
east band                        29.2%         57.2%
logic band between the rows      52.7%         58.4%
================================ ============= ===========

Global routing after the tree reported an overflow of 55 (usage 29.3%,
against 31 and 23.1% on the specification's outline), on 52 cells by one or
two tracks, all in the logic band south-east of the tag cluster, where the
two AES round units sit. The tightest cell was at 108% of what detailed routing can fill,
at (114.0, 63.8) um, and 0.5% of the die was above 100%. Detailed routing
finished with no violation, so no layer adjustment or density change was
needed. The map below marks the 52 cells that the router's congestion
report lists:

.. image:: compact_congestion_run39.png

Sign-off at 800 ps passed setup by 8.0 ps (``dsc_valid`` to
``u_walker.next_address[27]``) and hold by 6.1 ps, with 51.31 mW and an IR
drop of 0.71% on VDD and 0.96% on VSS. Its only failures were the record and
a design file that the run's build folder lacked. The flow's own worst path,
``scan_en`` to ``u_ring.receive_bytes[31]/SE`` at -44.8 ps, is not signed
off, since sign-off holds ``scan_en`` constant in both modes. It came from
the placer putting the ring node in the south-west band (mean x = 18 um)
while its pins stand at x = 192 to 218 um, which also lengthened
``rng_clk``'s tree to 263 to 285 ps. The spare check failed, with 42 islands
(1.01% of placed cells) and logic cells 44.8 um from the nearest spare in
the 2.2 um slot beside the fragment queue.

What the next runs changed
--------------------------

=== ========================= ===========================================================================
Run Outline                   Change and result
=== ========================= ===========================================================================
40  specification             macro rows 3.24 um from the core edges, islands at both ends of every channel
                              and below the fragment queue, spare flops spliced after their nearest ``clk``
                              register, far ones left as tree sinks; 73 islands, reach met; sign-off at
                              800 ps +21.9 ps and +4.3 ps hold; 10 leaf buffers clocked spare flops alone
41  compact                   the same; stopped at placement, since a blockage over the slot beside the
                              fragment queue covered fixed end caps
42  compact                   the slot's rows removed instead; logic beside the tag cluster 30.2 um from
                              the nearest spares
43  compact                   islands added where the first placement leaves logic beyond 26 um (four);
                              63 islands, 1.49%; sign-off at 800 ps +19.6 ps, hold +4.5 ps, 51.47 mW;
                              7 leaf buffers clocked spare flops alone; the ring sat beside its pins
44  specification             the same; 74 islands; 13 leaf buffers clocked spare flops alone, not taken
45  specification             far spare flops on their scan neighbour's leaf; no spare-only buffer
46  compact                   the same
=== ========================= ===========================================================================

Runs 45 and 46 are release 1.6's layouts, which later releases keep. Their
sign-off figures are in the README's table of targets and in *Release 1.6*,
from the release run.

.. figure:: orford_txg_compact.png

   Layout of ``orford_txg_compact`` on the compact outline (run 46), the
   compact layout since release 1.6. The macros keep the order and
   orientation of the specification's outline, and the short yellow bars
   are the spare cell islands.

The final layouts side by side
------------------------------

Sign-off's figures are from release 1.7's release run at 1.1 GHz, and the
others from ``scripts/layout_figures.py`` on the final layouts and from the
flow's logs:

==================================================== ============================== ==============================
Figure                                               Run 45 (spec)                  Run 46 (compact)
==================================================== ============================== ==============================
die; core                                            240.57 x 160.38 um;            221.13 x 147.42 um;
                                                     234.09 x 156.06 um             214.65 x 143.10 um
cell area (sign-off); placed cells                   7,924 um2; 50,210              7,934 um2; 50,396
cell density on the rows: west band, east band,      28.1%, 29.2%, 55.4%, 46.2%     58.5%, 58.1%, 60.8%, 56.8%
logic band, edge rows
wire length (sign-off)                               537,145 um                     552,326 um
global-route overflow after the tree; tightest cell  39; 99%                        71; 109% (0.4% of the die
                                                                                    over 100%)
port registers from the mean; clock skew (sign-off,  16.5 ps; 29.2 ps               19.4 ps; 37.9 ps
SS)
buffers of ``clk``, insertion at SS (tree builder)   736, 323 to 354 ps             688, 329 to 357 ps
mean clock arrival at SS (sign-off)                  298.8 ps                       304.2 ps
==================================================== ============================== ==============================

Spare figures of the final layouts
----------------------------------

==================================================== ================ ================
Figure (``make check-spares``, flow logs)            Run 45 (spec)    Run 46 (compact)
==================================================== ================ ================
islands, spare cells, share of placed cells          74, 888, 1.77%   63, 756, 1.50%
farthest logic cell from a spare of the worst kind   28.9 um (flop)   28.8 um (flop)
farthest macro data pin from a spare gate            29.9 um          29.9 um
macro data pins beyond 30 um                         0 of 2,400       0 of 2,400
spare flops on an ungated leaf, behind a clock gate  46, 28           55, 8
leaf buffers clocking spare flops alone              0                0
length that spare flops add to a chain, at most      78.3 um          10.3 um
==================================================== ================ ================

The longest scan link that touches a spare flop is 143.7 um on the
specification's outline and 197.3 um on the compact one. Both are the jump
from the spare's host register to the host's own successor on another
clock leaf, which the chain made before the splice too, so the splice adds
at most the lengths in the table.

What failed or went unchecked
-----------------------------

The farthest macro data pin is 29.9 um from an inverter on both outlines,
against 30 um, at ``u_stitcher.u_stage_hi.u_ram/wd_in[5]``, the middle of
the staging macros' channel. The margin is small, and a change of the
channel or of the mouth island's place could lose it. The clock tree's
latest arrival by the tree builder's estimate is 354 ps on the
specification's outline and 357 ps on the compact one, within the 380 ps
target. The ring node is not fenced, and its placement in run 39 shows that
the placer may put it far from its pins. The kit's deck was not run on the
windows around the channel-end islands beyond sign-off's sampled drc.
