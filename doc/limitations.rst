Known limitations of orford_txg
===============================

orford_txg passed sign-off on both outlines at both speed grades in release
1.9, and no sign-off item is open. The weaknesses below remain in the
design, in its layouts and in the checks that judge them. Each gives its
figure and the run, record or script that measured it. Sign-off figures are
those of release 1.9's release run of commit ``63f963e`` (*Release 1.9*),
which equal those of the runs that recorded its layouts (runs 56 and 57).
The chip-top figures are from the same release run.

Spare cells
-----------

The farthest macro data pin lies 29.9 um from a spare inverter on both
outlines, against the plan's 30 um. It is
``u_stitcher.u_stage_hi.u_ram/wd_in[5]``, in the middle of the staging
macros' channel, so the macro pin rule has almost no margin. Moving the
channel or the island at its mouth could lose it (``make check-spares``,
record *Area recovery: the compact outline and the spare fixes*, What failed
or went unchecked).

A spare flop without an ungated register within 30 um takes the gated clock
of its scan neighbour. That applies to 31 of the 74 spare flops on the
specification's outline and to 24 of the 60 on the compact one. A fix that
needs a free-running new register must use one of the others, which ``make
check-spares`` lists. The scan link from a spare flop's host to the host's
own successor still jumps between clock leaves, as it did before the splice,
and reaches 262.4 um on the specification's outline and 103.2 um on the
compact one. The splice itself adds at most 95.1 um to a chain (``make check-spares``,
record *Area recovery: the compact outline and the spare fixes*, Spare
figures of the final layouts).

Floorplan and placement
-----------------------

The ring node is not fenced, and in both layouts of release 1.9 the placer
put it at the west edge: its cells lie at a mean x of 25.9 um on the
specification's outline and 6.9 um on the compact one, while its pins stand
on the south edge at x = 203 to 204 um and 193 to 194 um. The ring's ports
have 4 ns of budget at 10 ns, and sign-off met them, but their wires run
about 180 um. The flow's ``scan_en`` path into the ring's scan enables,
which the flow times with ``scan_en`` free and sign-off does not, misses by
191.6 ps and 102.8 ps. The flow now repairs setup with ``scan_en`` at 0, so
that path no longer holds the repair back, and nothing times it as a path
of its own (record *Layouts of release 1.9*).

The compact die is 32,599 um2 against its limit of 32,600 um2, so its core
cannot grow by a single row pair without a new outline plan (sign-off goals,
``die_area_um2``).

Timing
------

The lookup's stage 2 is timed on the fakeram models' typical view with a
10% derate. With the macros' late derate at 1.45 on release 1.3's layout
(run 34), the in-flight list's entry gates missed by 1.1 ps at 800 ps
(record *Closure at 800 ps*). This what-if was not repeated on the layouts
of release 1.6 or 1.9. A memory as slow at SS as the kit's cells would need the lookup's
hit moved a cycle later for the 1.25 GHz grade.

Hold at FF is +5.8 ps on the specification's outline and +6.1 ps on the
compact one (sign-off slack). The flow repairs hold to a margin of 5 ps on
the global routes and 6 ps on the detailed routes (``hold_margin`` and
``eco_hold_margin`` in ``flow/settings.tcl``).

Placed alone, one AES unit has 43 to 106 ps more slack with the table S-box
than with the composite one that the slice uses (record *Placement of one
AES unit*). The composite form meets 800 ps after synthesis at that period,
so we kept it.

Throughput
----------

The workload's worst window runs at 6.992 cycles a block against the goal
of 7.0 at both grades (sign-off goals, ``bench_cycles_per_block``), over 20
windows of random fragments and one of 2,048, 64, 64 and 64 bytes
repeated. With two round units the cipher issues exactly one block every 7
cycles, so a window's figure stays below 7.0 only by what its first and last
beats leave out, about 28 cycles. A stall shorter than that inside a window
is not seen, and the largest window is usually the worst. The figure holds
at 6.992 up to 1,600 cycles of DMA latency at both grades, and 1,700 cycles
give 7.024, where the 4 KB staging buffer becomes the limit (``make
dma-sweep``). Each window starts from an idle slice, so the run does not
measure a stream that runs without a break from one window into the next.

Fragments shorter than the workload's run slower: one-block fragments at 8
cycles a block, and at R = 3 fragments of fewer than five blocks slower than
14/3 (*Specification of orford_txg*, Cipher, GHASH and throughput).

Function
--------

When a fill fails and its errored beat does not carry bank 9, a record that
was open across the fill has no guaranteed framing. Its bytes are zero and
carry ``out_tuser``, but its tag may be missing or early (*Design review of
orford_txg*, row 49, and *Specification of orford_txg*, Failed fills
(release 1.5)). We simulated the zero case once on a scratch copy of the
testbench. No committed test runs it, because the test would change the
locked testbench.

A core reset without a flush loses a flow's exhausted state, as it loses any
dirty context (*Interface of orford_txg*, Sequence number limit).

Power and IR drop
-----------------

Sign-off figures of SRAM paths and of power rest on the fakeram models'
typical-only Liberty, derated 10%, and on the requirements' macro power
estimates, so they are estimates (sign-off power check, *Integration notes
for orford_txg*, Hand-off views).

The IR check at 1.25 GHz keeps the requirements' macro power estimates,
which give no frequency. Were they stated at 1.1 GHz, they would be 13.6%
higher at 800 ps. The drops are at most 1.41% (VSS on the compact outline
at 1.25 GHz) against the 3% allowed (sign-off ir, *Design review of
orford_txg*, row 43).

The power saving of release 1.1 is a figure of the memory views. They
charge every clock edge in full, with the macro enabled or not, and a
compiled SRAM that gates its own clock would save much less (record *Power
recovery*, Weaknesses).

The IR drop is computed at the bump sites as we assumed them, one bump a
rail every 43.2 x 40 um, written from each layout's grid by
``scripts/bump_sites.py``. The compact die has 36 sites against 44
(*Integration notes for orford_txg*, Supply and Outlines of release 1.6).

Verification
------------

Four mutants survive, where 28 of 30 and 18 of 20 control mutants are
caught (sign-off mutants, every configuration). Each was traced in the RTL
and changes no port under any input that the interface allows. Two are
those of earlier releases: the stitcher's tail-item error flag
(``head_is_tail`` stuck at 0 in ``uses_carry``) and the reset value of the
stitcher's ``s3_read``. The two control mutants are new to the draw, which
release 1.9's RTL moved. One clears the cache's ``fill_error`` in every
cycle of ``FILL_SEND`` rather than at its request, and ``fill_error`` is
read only in ``FILL_WAIT``, after that request. The other holds the
``!item_aad`` term of the tag inserter's ``item_opens`` at 1, and the term
is redundant, since ``item_hashed`` already contains ``item_aad``. No
port-level test can tell these mutants apart, so none was added. Sign-off's
prover did not try the survivors, since it cannot model the design (a loop
or a cell such as ``$mem_v2``), so the four traces are our own reading of
the RTL.

The SRAM clock check sits in the macro models of the testbench, which cannot
see ``scan_en``. It starts once a chip enable has been low for 20 ns, so it
relies on reset holding every chip enable low.

The Murphi models are at the smallest colliding size, two flows on one entry
for the north port and three flows on a two-way set with five fragments for
the pipeline. They leave out the data path, errors and resets of the
pipeline, the walker's lookup queue and the failed fill's exhausted state
(record *Protocol models*).

Some covers of *Design review of orford_txg* were not repeated on releases
1.6 to 1.9: the trial counts of rows 27 and 42, the macro-derate timing of
row 38 and ``make hold-compare``. Rows 49 and 55 have no committed test.

Sign-off's bench, coverage and mutants see only the default configuration
of the cipher (R = 2, composite S-boxes), in which the table S-box is not
built. The other three (R = 3, and table S-boxes at R = 2 and R = 3) are run
by ``make bench-configs`` in the simulator, which counts no line or branch
coverage, so the coverage of the table S-box and of the third unit's paths
is not measured, and no mutants are drawn in them. That target's own fault
is one wrong entry of the table S-box. The layouts and the gate-level runs
are of the default configuration alone.

The ring reset test places the reset's fall at 0.25 to 1.6 ring cycles after
byte 0 and once in each of bytes 2 to 5. A fall after byte 6 has been
sampled may go either way (the frame can be executed before the execute
stage is reset) and is not tested.

DRC and LVS
-----------

ASAP7 has no sign-off DRC deck beyond the flow's. Sign-off's drc check runs
that deck on 85 of the die's 425 windows and counts separately the markers
that stock blocks also show (sign-off drc, record *Metal-only revision*).
The deck was not run on the windows around the channel-end islands beyond
that sample (record *Area recovery: the compact outline and the spare
fixes*). Sign-off's LVS traces metal to pins and extracts no device
(sign-off lvs).

Hand-off views and the chip top
-------------------------------

The compact outline's hand-off views are renamed after they are written and
checked equal to the layout folder's views but for the name
(``scripts/check_renamed_views.py`` in ``make handoff``). Sign-off judged
the layout under ``orford_txg`` and was not run on the renamed views.

At the chip top of two slices, the ports whose chip pins lie beyond the
other slice (524 ports, ``slice0``'s east and ``slice1``'s west) are routed
some 500 um round it. Without registers or repeaters they miss setup by up
to 336.4 ps at 1.25 GHz on the specification's outline and 282.9 ps on the
compact one. The check lists them and does not judge them, because a chip
must register such ports beside the slice (``make
chip-tops``, record *Both slices at a chip top*, Ports routed round the
other slice).

The chip-top check times ``func`` only and has no power grid. It leaves out
the chip's clock tree, and the ring hop's hold margin of +312.0 ps on the
specification's outline and +329.4 ps on the compact one is what such a tree
may spend (record *Both slices at a chip top*, Not checked).

The wires check's broken case, slice1 placed 1 um north over the good
routes, fails on metal over the obstruction on M2 to M7 on both outlines,
but it would fail on its 565 unreached pins alone, and no case checks why
it fails. The same holds for the other three broken cases. The check
accepts metal on any pin shape of the slice on an obstructed layer, where
its own description says only on the pin that the wire joins; in the moved
DEF no wire of another net lies on a pin shape of slice1 on M4 or M5, and
the router's empty violation report covers such shorts in the normal flow
(``make chip-tops``, record *Both slices at a chip top*, Broken cases).

Metal-only revision
-------------------

The metal-only trials were not run on release 1.9's layouts. Their patch
(``tests/metal_trial.patch``) and the edit derived from it belong to release
1.8's layouts, and they run at that release's commit ``519dec3``, where the
figures below come from. ``make signoff`` no longer runs them.

``make metal-drc`` fails on both trials on the deck's M4.S.5, with three
new spots on run 45's trial (352 to 358 markers) and two on run 46's (134
to 138), against two and one in release 1.7. It is a listed miss and not
part of ``make signoff``. On run 45's trial each is a 1 nm parallel run
where the router's patch for the technology LEF's M4 corner spacing carries
a new wire's end 1 nm past a held wire's end on the next track; on run 46's
trial a tap's new M4 wire ends 34 and 40 nm beside such an end. The deck
asks for 44 nm, a rule the LEF lacks, so the router can't see it, and the
bases' own routes break it 352 and 134 times in the same windows. Release
1.7 tried new wires up to M7 (14 new V5.M6.AUX.2 markers) and on M2 and M3
(not routable, since the macros' data pins lie on M4), and neither changed
the patch itself (records *Metal-only revision on M1 to M4*, Windowed deck,
and *Metal-only trial on release 1.6*, Windowed deck).

The hand-over that kept the bank 9 write data net's M7 and M6 wiring in
service applies only where a net keeps its driver alone and every load it
loses moves onto one new net. A load that leaves a net with other loads
kept, on a branch that runs above M4, leaves that branch as a dead stub
above M4. Where the branch ends at a macro data pin, the stub's ``VIA45``
pad sits on the pin's only track, and on run 45 the pin could not then be
reached on M4 within the minimum-area and end-of-line rules, so such an
edit would need V4 and M5 (record *Metal-only revision on M1 to M4*, The
bank 9 write data pin).

A tap joins the nearest kept wire on M2 to M4, which may be far when the
mapping places a spare away from a net's wiring. ``_11149_``'s tap on run
45's trial is 46.8 um long. The mapping does not weigh where a net's
wiring lies (record *Metal-only revision on M1 to M4*, Taps).

The route session's own violation report counts each tap's port against
its own net and is not a gate. The router's check of the spliced layout is,
and it was seen to fail (36 violations, then 4) on the first splices during
the rework, but no broken case of it is kept.

The trials are judged by sign-off's frozen, routing, drc, lvs, equiv and
timing groups only, and end ``SIGNOFF PARTIAL`` with 13 checks passed. The
bench group is left out, since the locked testbench tests the failed fill
that the trial takes away, and so are the other function, logic, layout and
project groups. Their frozen layers, M5 to M9 and V4 to V8, are written
into the trial configurations by hand and held by
``scripts/frozen_layers.py``. ``make metal-bench-base``, pictures and
hand-off views of the trials were not run on release 1.8 (record
*Metal-only revision on M1 to M4*, Not checked).
