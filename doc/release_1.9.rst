Release 1.9
===========

Release 1.9 of ``orford_txg`` mends two design faults and four weaknesses of
the checks and flow, and lays out both outlines anew from the mended RTL
(runs 56 and 57 in the run table, *Runs*). The release commit is
``63f963e``.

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

All runs were made on a clean checkout of ``63f963e`` with an empty
``build/``, beside the locked limits, one whole sign-off at a time. The
verdict lines and the own checks' results are kept in
``runs/signoff_release_63f963e.txt``.

==================================================== ===================================================== ===========
Run                                                  Verdict                                               Time
==================================================== ===================================================== ===========
``make signoff`` (both layouts and hand-offs, chip-  ``SIGNOFF PASS`` with 30 checks passed for            54 min 12 s
top checks, sign-off of all four configurations,     ``orford_txg``, ``orford_txg_1250``,
own checks on the RTL and both layouts)              ``orford_txg_compact`` and
                                                     ``orford_txg_compact_1250``; every own check passes
``signoff run --release``, ``orford_txg``            ``SIGNOFF PASS orford_txg: 30 passed``                11 min 34 s
``signoff run --release``, ``orford_txg_1250``       ``SIGNOFF PASS orford_txg_1250: 30 passed``           10 min 48 s
``signoff run --release``, ``orford_txg_compact``    ``SIGNOFF PASS orford_txg_compact: 30 passed``        10 min 55 s
``signoff run --release``,                           ``SIGNOFF PASS orford_txg_compact_1250: 30 passed``   10 min 35 s
``orford_txg_compact_1250``
==================================================== ===================================================== ===========

The final DEFs were identical by content to runs 56 and 57 (``aad6ac69...``
and ``d86be5b8...``), and every sign-off figure equals that of the runs
that recorded them but the simulation times. CI (``.ci/run``) passed on a
clean clone of the same commit, outside the project's folder and with an
empty HOME, in 9 min 8 s, beside the release run.

Before the release run, each configuration was run whole once on runs 56
and 57 in the build of ``349e031`` with ``--record``: ``orford_txg`` and both
compact configurations gave ``SIGNOFF PASS`` with 29 passed (the record
check is not applicable while it records), and ``orford_txg_1250`` 28
passed, failing rebuilt only, because that build had not yet written
``build/design_1250.json``, which ``make signoff`` writes.

Both chip-top checks passed, with every slice port checked and the direct
ports and the ring hop meeting them. The ports routed round the other slice
miss setup by up to 336.4 ps at 1.25 GHz on the specification's outline and
282.9 ps on the compact one, which the check lists and does not judge
(*Known limitations of orford_txg*). The figures of both layouts are in the
README and in the record *Layouts of release 1.9*.
