Release 1.7
===========

Release 1.7 of ``orford_txg`` hands release 1.6's two layouts to chip
integration. The RTL and both layouts are release 1.6's (runs 45 and 46 in
the run table, *Runs*), rebuilt from a clean checkout with final DEFs
identical by content. What is new lies between the slice and the chip
that takes it: the compact derivative has its own cell name,
``orford_txg_compact``, both outlines' views have been tried at a chip top,
and the metal-only stage has been shown to work on both released layouts.
The release commit is ``0575f53``.

What changed
------------

- Every hand-off view of the compact outline names the cell
  ``orford_txg_compact``: the GDS top cell, the LEF macro, the Liberty cell
  of each view, the netlist's top module, the SPEF's design and the SDC
  files' title line, and the files carry that name. The specification's
  outline keeps ``orford_txg``. The layouts, their DEFs and sign-off keep
  the level's name, and the views are renamed when the hand-off folder is
  written. ``make handoff`` checks each renamed view against the layout
  folder's own view but for the name (the GDS also by an XOR, which is empty
  on all 43 layers), and ``make handoff-equiv`` proves the renamed netlist
  equal to the RTL. The port check now also fails a view that carries the
  other outline's name. *Integration notes for orford_txg* give both cell
  names and the figures in which the two outlines differ.
- ``make chip-top`` builds a chip from two slices of one outline side by
  side, from the hand-off views alone, with the register ring chained from
  one slice to the next. It routes every chip-level net to every slice pin,
  holds the routes and the LEF's obstruction to the slice's GDS, and times
  the ring hop and each side's ports at both grades with the Liberty views.
  A LEF pin without its shape, a LEF without its M6 obstruction and a
  Liberty view without one setup arc must each fail. The record is *Both
  slices at a chip top*.
- The metal-only stage passes on both outlines (``make metal-trials``). Its
  edit derivation had a fault: a fix could rewire the driver of a net that
  an earlier fix had just taken as an input, which left the ring's
  ``rdata[0]`` on its old function, and the equivalence checker could
  neither prove nor refute the edited netlist. The derivation now refuses
  that, and both trials' edits are proved equal to the patched RTL and
  different from the head's. The stage tries M4 first and raises the
  revision's top layer to the lowest that covers every touched net (at most
  M7), and the comparison lists the masks that each revision changes. The
  rule is in *Specification of orford_txg* (Spare cells), and the record is
  *Metal-only trial on release 1.6*.
- Four trial configurations (``orford_txg_trial``,
  ``orford_txg_trial_1250``, ``orford_txg_compact_trial`` and
  ``orford_txg_compact_trial_1250``) judge the trials' revised layouts with
  sign-off's frozen, routing, drc, lvs, equiv and timing groups, with the
  base's locked limits and a frozen table from the base's final DEF.
- ``make metal-drc`` reads windows 2 um around each touched wire and via
  and leaves out the layers below the local interconnect, which a
  metal-only revision cannot change. In the release run it took 12 min 52 s
  and 3 min 28 s on the two trials, where release 1.5's took 58 minutes.
- ``make signoff`` runs the chip-top check and the metal-only trial on both
  outlines beside the four whole sign-off runs, then the trials' sign-off
  groups.

Sign-off
--------

All runs were made on a clean checkout of ``0575f53`` with an empty
``build/``, beside the locked limits. The verdict lines and the own checks'
results are kept in ``runs/signoff_release_0575f53.txt``.

==================================================== ========================================================== ===========
Run                                                  Verdict                                                    Time
==================================================== ========================================================== ===========
``make signoff`` (both layouts, hand-offs, chip-top  ``SIGNOFF PASS`` with 30 checks passed for ``orford_txg``, 75 min 24 s
checks and trials, sign-off of all four              ``orford_txg_1250``, ``orford_txg_compact`` and
configurations and of the four trial configurations, ``orford_txg_compact_1250``; ``SIGNOFF PARTIAL`` with 13
own checks on the RTL and both layouts)              checks passed and none failed for each trial
                                                     configuration; every own check passes
``signoff run --release``, ``orford_txg``            ``SIGNOFF PASS orford_txg: 30 passed``                     10 min 6 s
``signoff run --release``, ``orford_txg_1250``       ``SIGNOFF PASS orford_txg_1250: 30 passed``                7 min 53 s
``signoff run --release``, ``orford_txg_compact``    ``SIGNOFF PASS orford_txg_compact: 30 passed``             7 min 49 s
``signoff run --release``,                           ``SIGNOFF PASS orford_txg_compact_1250: 30 passed``        8 min 38 s
``orford_txg_compact_1250``
``make metal-drc`` on both trials                    fails on M4.S.5 on both (listed miss)                      12 min 52 s,
                                                                                                                3 min 28 s
==================================================== ========================================================== ===========

The final DEFs were identical by content to runs 45 and 46, and every
sign-off figure equal to those that ``runs/signoff.csv`` records, so the
figures of *Release 1.6* stand for release 1.7. CI (``.ci/run``) passed on a
clean clone of the same commit with an empty HOME in 8 min 12 s, while the
release run shared the machine.

Chip top
--------

Worst slack at the chip level in ``func``, setup at SS and hold at FF, at
the ports whose chip pins face them, and on the ring hop between the two
slices (from ``make chip-top`` in the release run):

=================== ============== ============== ============== ==============
Figure              orford_txg     orford_txg     compact        compact
                    1.1 GHz        1.25 GHz       1.1 GHz        1.25 GHz
=================== ============== ============== ============== ==============
worst setup, ports  +103.3 ps      +54.3 ps       +100.7 ps      +51.7 ps
                    (north)        (north)        (north)        (north)
worst hold, ports   +16.2 ps       +16.2 ps       +16.4 ps       +16.4 ps
                    (south)        (south)        (south)        (south)
ring hop, setup     +9,347.2 ps    +9,347.2 ps    +9,410.0 ps    +9,410.0 ps
ring hop, hold      +213.1 ps      +213.1 ps      +198.8 ps      +198.8 ps
=================== ============== ============== ============== ==============

Both chips routed with no violation, every one of the 1,652 slice pins
reached by its own net and no metal over a slice's obstruction. The three
broken views failed on both outlines:

============ ==================================================================
Case         Failure
============ ==================================================================
pin shape    ``[ERROR GRT-0029] Pin slice1/dsc_valid does not have geometries
             below the max routing layer (M7).``
obstruction  ``FAIL M6: 7504.62 um2 of the layout's shapes lie outside the LEF's
             obstruction and pins`` (7290.49 um2 on the compact outline)
arc          ``FAIL 1100 ss: slice0/rng_in_valid has no setup check``, and the
             same for ``slice1`` and at 1.25 GHz
============ ==================================================================

Metal-only trials
-----------------

Both trials take the RTL back to release 1.4 (``tests/metal_trial.patch``).

=================================== ================================= ================================
Figure                              Specification's outline (run 45)  Compact outline (run 46)
=================================== ================================= ================================
spares used                         7, islands 27, 33 and 34          7, islands 5 and 21
nets touched                        19 (7 new)                        18 (7 new)
highest base layer of a touched net M7 (``_12858_``, bank 9           M6 (``_12858_``)
                                    ``wd_in[34]``)
masks changed                       M1 to M7, V1 to V6                M1 to M6, V1 to V5
new wires                           M2 to M4                          M2 to M4
edited netlist, patched RTL         EQUIVALENT                        EQUIVALENT
edited netlist, head's RTL          NOT-EQUIVALENT                    NOT-EQUIVALENT
sign-off, 1.1 GHz                   13 passed, +93.4 ps, +6.07 ps     13 passed, +82.1 ps, +5.94 ps
sign-off, 1.25 GHz                  13 passed, +44.4 ps, +6.07 ps     13 passed, +33.1 ps, +5.94 ps
windowed deck                       FAIL, M4.S.5 504 to 506           FAIL, M4.S.5 126 to 128
=================================== ================================= ================================

Each trial configuration ran the frozen, routing, drc, lvs, equiv and timing
groups, and each ended ``SIGNOFF PARTIAL orford_txg_trial (not signed off):
13 passed`` (with its own name) and no check failed. The table gives the
checks passed, then setup at SS and hold at FF. No cell was added, removed,
moved or resized, and 19 and 18 nets were routed again. The bench group was left out, because the locked bench tests the
failed fill that the trial takes away, and so were the other function,
logic, layout and project groups. The upper masks change only because the
touched nets' old wires are removed there. Mending the M4.S.5 spots was
tried three ways, by the layers of the new wires, and the record gives
their cause.

Also in this release
--------------------

Release 1.6 builds from its own commit (``git checkout 18c34e1 && make
signoff``), and each earlier release from the commit that its notes give.
``make metal-drc`` is not part of ``make signoff``, and it was run
separately on both trials of the release run. The fault of the edit
derivation above is review row 64 of *Design review of orford_txg*.

Of the covers that the review names, these were run on release 1.7 and
pass: the testbench at both grades (eleven cases, with coverage and
mutants), the lookup trace, the four-state reset check, the two protocol
models, the floorplan and spare checks with their broken cases on both
outlines, the scan shift through every chain of both outlines, the memory
shape check, the layout pictures, sign-off's power and clock checks (rows
28, 29, 43 and 52), the hand-off views and bank map of both outlines with
the renamed views' checks, and ``make metal-trials`` (row 47) on both
outlines with sign-off's layout groups on each trial at both grades. ``make
grade-design`` (row 41) and the slack profile of each final layout ran in
the release run, and ``make liberty-ports`` (row 46) ran on both outlines'
renamed views at both grades, from the same layouts. Rows 31 to 35 covered
the functional ECO of release 1.2 and are kept with its commit. The covers
that were not repeated are listed in *Known limitations of orford_txg*.

Weaknesses
----------

*Known limitations of orford_txg* lists them. Those of this release: the windowed deck fails on
three new M4.S.5 spots of the trials; the trial patch's fix pays for the
masks up to M7 on the specification's outline; the chip-top check does not
judge the 524 ports whose chip pins lie beyond the other slice, which miss
setup by up to 440 ps unregistered; it times ``func`` only and leaves out
the chip's clock tree and power grid; and the trials' frozen layers are
written into their configurations by hand.
