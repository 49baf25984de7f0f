Layouts of release 1.9
======================

Release 1.9 changes the RTL in three places: the walker keeps its lookups in
a 128-entry queue in the 128x64 macro, which the stitcher's fragment queue
gives up for four register entries, the ring node drops a frame that a ring
reset caught, and the cache's response register no longer gates its clock on
``fil_rsp_valid``. The monitor keep-out moved 1.08 um west, to a third of
the die's width. Both outlines were laid out again from that RTL with the
flow of release 1.8 and the changes below. Each run was judged at the final
stage on the flow's own extraction, by ``make slack-profile`` (setup at SS
in ``func`` at 800 ps, by unit) and the final report (hold at FF), before
the next change. The runs took 4 to 5 minutes an outline at 7 threads, both
outlines side by side.

Runs 51 and 52: the queue on the descriptor inputs
--------------------------------------------------

The first layouts (RTL of ``40e392b``) put ``dsc_data`` on the queue
macro's data pins and on the bypass into the lookup register at once. The
macro's pins need about 50 ps of hold, so hold repair put buffers on the
inputs, and those also delayed the bypass. On the compact outline
``dsc_data[113]`` to ``u_walker.lkp_frag[17]`` missed by 11.8 ps, with
three hold buffers (HB1, HB4 and HB2, 232 ps together) on it. The same run
missed by 25.5 ps from ``fil_rsp_valid`` into the enable of
``u_cache.u_cg_response``, and by 9.9 ps in an AES round.

The walker now registers a descriptor's lookup in an entry register first
(``25eaa60``), and the macro's read and write decisions use only the
walker's own registers, so ``lkp_ready`` from the cache stops at the head
and lookup registers. Run 52 then gave +13.2 ps on the specification's
outline (walker) and +6.7 ps on the compact one (AES round).

Runs 53 to 55: three ends that moved with the placement
-------------------------------------------------------

Run 53 added the flow work of this release (keep-out, constraints copy and
the macro's new name). The specification's outline then missed by 53.6 ps
on ``fil_rsp_valid`` into ``u_cache.u_cg_response``'s enable. That input
has the north budget of 440 ps, and the gate's clock arrives about 170 ps
before the registers' mean, so the path had about 110 ps for a buffer, an
AND and the wire from the north edge. Release 1.8's placement met it, run
53's did not. Every use of the response register is qualified by
``rsp_valid_q``, so its gate now opens whenever the channel is ready
(``2b287d8``), and no north input reaches a gate enable.

Run 54 missed by 1.5 ps on the compact outline from ``dsc_valid`` to
``u_walker.next_address[58]``. The input's hold buffers (HB4 and BUFx2,
104 ps) sat after the cursor's select mux, so they delayed the select as
well. The whole descriptor is now registered at acceptance and the cursor
loads from that register a cycle later (``b86f193``).

Run 55 missed by 13.6 ps on the compact outline in an AES round
(``u_cipher.unit[0].u_aes.state[113]``, 20 gates, most of them LVT). The
repair log named the cause::

   [INFO LPN-0116] The worst path runs from scan_en to u_ring.u_cg_data.u_icg/SE, with slack -159.938.
   [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.
   [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices or in the clock tree.

The placer had put the ring node at the west edge of both outlines, away
from ``scan_en`` on the south edge. The flow leaves ``scan_en`` free so that
shift paths get hold repair, and its 40% budget at 800 ps then times it
into every scan enable, a path that neither sign-off mode has (``func``
holds it at 0 and ``shift`` runs at 10 ns). Those ends, about 200 ps short,
set the repair's worst end. Setup repair now runs with ``scan_en`` at 0,
and hold repair still with it free (``349e031``).

Runs 56 and 57: the layouts of the release
----------------------------------

================================ ============== ============== ============== ==============
Figure (flow, 800 ps)            Run 55 spec    Run 55 compact Run 56 spec    Run 57 compact
================================ ============== ============== ============== ==============
setup, ``func``, SS              +18.4 ps       -13.6 ps       +28.2 ps       +33.4 ps
worst unit                       AES round      AES round      AES round      AES round
hold, FF                         +6.11 ps       +6.08 ps       +5.50 ps       +6.07 ps
SLVT share of cells (flow)       —              —              4.6%           10.6%
================================ ============== ============== ============== ==============

The flow's own worst setup figure still reads -191.6 and -102.8 ps, from
``scan_en`` into the ring's scan enables. The ring node is not fenced, and
in both runs its cells lie at the west edge (mean x 25.9 and 6.9 um) with
its pins on the south edge at about x = 200 um. Its ports have 4 ns of
budget at 10 ns, and sign-off met them.

Sign-off (a whole run of each configuration in the working build, with
``--record``) against release 1.8's runs 45 and 46:

==================================== ============= ============= ============= =============
Figure (sign-off)                    Run 45        Run 56        Run 46        Run 57
==================================== ============= ============= ============= =============
setup at SS, 909 ps; 800 ps          +92.0; +43.0  +122.8; +28.5 +83.7; +34.7  +128.8; +33.5
hold at FF                           +6.1          +5.8          +5.9          +6.1
placed cells; cell area, um2         50,210; 7,924 51,213; 8,114 50,396; 7,934 52,766; 8,205
wire length, um                      537,145       558,823       552,326       586,461
power at TT, 909 ps; 800 ps, mW      49.55; 51.19  51.07; 53.02  49.78; 51.45  51.08; 53.02
IR drop VDD, VSS at 800 ps           0.73, 0.69%   0.78, 0.68%   0.73, 1.04%   1.01, 1.41%
clock slew, TT; port registers, SS   34.3; 16.5 ps 36.1; 19.0 ps 39.4; 19.4 ps 42.9; 22.3 ps
global-route overflow after the tree 39            84            71            1,201
==================================== ============= ============= ============= =============

Power rose by about 1.5 mW at both grades. The workload run is now 217 us
long against 20 us and covers 21 windows, each with its own start from an
idle slice, so its activity is not the same measure as release 1.8's, and
the response register now loads in every cycle in which the channel is
ready. The compact outline's global routes after the tree overflow more
than before (tightest cell 116% of what detailed routing can fill, 0.9% of
the die above 100%), and detailed routing still ended with no violation.

What failed or went unchecked
-----------------------------

- Runs 51 to 55 were judged on the flow's extraction only, with no sign-off
  run, and their databases were not kept.
- The SLVT share fell from 14.8% in run 55 to 4.6% and 10.6%, because
  repair no longer sized cells on the ``scan_en`` paths. The cap of 28% was
  never near.
- The flow does not time ``scan_en`` as a path of its own at all now for
  setup. A chip that switches scan enable at speed would need its own
  budget for it, which the specification does not give.
