Release 1.9
===========

Release 1.9 of ``orford_txg`` mends two design faults and four weaknesses of
the checks and flow, and lays out both outlines anew from the mended RTL
(runs 56 and 57 in the run table, *Runs*). The figures below are
those of the sign-off runs that recorded runs 56 and 57.

What changed
------------

- The walker keeps its lookups in a 128-entry queue in the 128x64 macro
  (``u_walker.u_lookup_queue``), so that descriptors and their DMA reads run
  ahead of the cipher as far as the staging credit allows. Before, a
  descriptor waited until its lookup could go to the cache, which takes one
  only when the cipher's transport register is empty, and short fragments
  could not cover the DMA latency: the workload gave up to 7.389 cycles a
  block on other seeds, and fragments repeating 2,048, 64, 64 and 64 bytes
  about 14. Each descriptor is registered at acceptance, so the descriptor
  inputs load only registers. The stitcher's fragment queue, which never
  held more than two tokens, gives the macro up for four register entries.
  The lookup latency from the cache's acceptance stays at 5 cycles.
- The ring node drops a frame when ``rng_rst_n`` was low at the sampling of
  any of its bytes 0 to 5, and the execute stage's reset covers byte 6.
  Before, a write caught by a ring reset 0.25 to 1 ring cycle after its
  first byte was executed and answered, and a frame for another node was
  forwarded. A frame whose first byte comes one ring cycle after the release
  is still taken.
- The cache's response register opens its clock gate whenever the channel
  is ready, so ``fil_rsp_valid`` no longer reaches a gate enable, a path
  that missed 800 ps by 53.6 ps in run 53.
- The workload run measures 21 windows, 20 of random fragments and one of
  the 2,048, 64, 64 and 64 byte pattern, fails a window over 7.0 and reports
  the worst. ``make dma-sweep`` judges each point the same way and no
  longer patches the testbench. The resets run drops a ring reset into
  frames at 16 placements and sends a frame one ring cycle after a release.
- Every sign-off gate of the make files needs exit status 0 and a verdict
  line, so ``SIGNOFF ERROR`` and an empty log fail CI.
- The monitor keep-out is centred a third of the die's width from its west
  edge, 1.08 um west of before, and the floorplan check takes the box from
  the die.
- The layout folder's ``orford_txg.sdc`` reads its common constraints from
  a copy beside it, where it read itself.
- The flow repairs setup with ``scan_en`` at 0, as sign-off times ``func``
  (record *Layouts of release 1.9*).
- ``make signoff`` no longer runs the metal-only trials, whose patch and
  edit belong to release 1.8's layouts. They run at ``519dec3``.

Sign-off
--------

Each configuration was run whole once on runs 56 and 57, in the build of
``349e031`` with ``--record``, one at a time:

============================== ================================================ =========
Configuration                  Verdict                                          Time
============================== ================================================ =========
``orford_txg``                 ``SIGNOFF PASS orford_txg: 29 passed``           12 min
``orford_txg_1250``            ``SIGNOFF FAIL``, 28 passed: rebuilt found no    11 min
                               ``build/design_1250.json``, which ``make
                               signoff`` writes and that run did not
``orford_txg_compact``         ``SIGNOFF PASS orford_txg_compact: 29 passed``   10 min
``orford_txg_compact_1250``    ``SIGNOFF PASS orford_txg_compact_1250: 29       10 min
                               passed``
============================== ================================================ =========

The record check is not applicable while it records. Every other check of
``orford_txg_1250`` passed, and the design file was then written and
matches the committed one. The own checks (memory shapes, four-state reset,
lookup trace, scan shift, spares, SLVT share, floorplan, protocol models)
and both chip-top checks passed on the same build. The figures are in the
README and in the record *Layouts of release 1.9*.
