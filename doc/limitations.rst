Known limitations of orford_txg
===============================

orford_txg passed sign-off on both outlines at both speed grades in release
1.7, and no sign-off item is open. The weaknesses below remain in the
design, in its layouts and in the checks that judge them. Each gives its
figure and the run, record or script that measured it. Sign-off figures are
those of release 1.7's release run of commit ``0575f53`` (*Release 1.7*),
whose layouts later releases keep.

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
of its scan neighbour. That applies to 28 of the 74 spare flops on the
specification's outline and to 8 of the 63 on the compact one. A fix that
needs a free-running new register must use one of the others, which ``make
check-spares`` lists. The scan link from a spare flop's host to the host's
own successor still jumps between clock leaves, as it did before the splice,
and reaches 144 um on the specification's outline and 197 um on the compact
one. The splice itself adds at most 78 um to a chain (``make check-spares``,
record *Area recovery: the compact outline and the spare fixes*, Spare
figures of the final layouts).

Floorplan and placement
-----------------------

The ring node is not fenced. In the first compact placement (run 39) the
placer put it in the south-west band, at a mean x of 18 um, while its pins
stand at x = 192 to 218 um. The flow's ``scan_en`` path to the ring then
missed by 44.8 ps. Sign-off holds ``scan_en`` constant, so it did not see
that path. The final run placed the ring beside its pins (record *Area
recovery: the compact outline and the spare fixes*, First placement of the
compact outline).

The compact die is 32,599 um2 against its limit of 32,600 um2, so its core
cannot grow by a single row pair without a new outline plan (sign-off goals,
``die_area_um2``).

Timing
------

The lookup's stage 2 is timed on the fakeram models' typical view with a
10% derate. With the macros' late derate at 1.45 on release 1.3's layout
(run 34), the in-flight list's entry gates missed by 1.1 ps at 800 ps
(record *Closure at 800 ps*). This what-if was not repeated on release 1.6's
layouts. A memory as slow at SS as the kit's cells would need the lookup's
hit moved a cycle later for the 1.25 GHz grade.

Hold at FF is +6.1 ps on the specification's outline and +5.9 ps on the
compact one (sign-off slack). The flow repairs hold to a margin of 5 ps on
the global routes and 6 ps on the detailed routes (``hold_margin`` and
``eco_hold_margin`` in ``flow/settings.tcl``).

Placed alone, one AES unit has 43 to 106 ps more slack with the table S-box
than with the composite one that the slice uses (record *Placement of one
AES unit*). The composite form meets 800 ps after synthesis at that period,
so we kept it.

Throughput
----------

The workload runs at 6.989 cycles a block against the goal of 7.0 at both
grades (sign-off goals, ``bench_cycles_per_block``). With two round units
the cipher issues exactly one block every 7 cycles, and the margin is only
what the measured window leaves, 28 cycles in 17,850 (record *Trial
synthesis: S-box form and round-unit count*). The figure holds up to 1,600
cycles of DMA latency, where the 4 KB staging buffer becomes the limit, and
1,700 cycles give 7.016 (``make dma-sweep``, record *Testbench of release
1.5*, DMA latency sweep).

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
higher at 800 ps. The drops are at most 1.04% (VSS on the compact outline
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

Three mutants survive in every configuration, where 28 of 30 and 19 of 20
control mutants are caught (sign-off mutants). Each was traced in the RTL
and changes no port under any input that the interface allows. They are the
stitcher's tail-item error flag, the reset value of the stitcher's
``s3_read``, and the cache's ``FLUSH_READ`` term in ``macros_busy``. The
testbench is locked, and no port-level test can tell these mutants apart, so
none was added.

The SRAM clock check sits in the macro models of the testbench, which cannot
see ``scan_en``. It starts once a chip enable has been low for 20 ns, so it
relies on reset holding every chip enable low.

The Murphi models are at the smallest colliding size, two flows on one entry
for the north port and three flows on a two-way set with five fragments for
the pipeline. They leave out the data path, errors and resets of the
pipeline, the walker's queued lookup and the failed fill's exhausted state
(record *Protocol models*).

Some covers of *Design review of orford_txg* were not repeated on releases
1.6 and 1.7: the trial counts of rows 27 and 42, the macro-derate timing of
row 38 and ``make hold-compare``. Rows 49 and 55 have no committed test.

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
to 440.4 ps at 1.25 GHz. The check lists them and does not judge them,
because a chip must register such ports beside the slice (``make
chip-tops``, record *Both slices at a chip top*, Ports routed round the
other slice).

The chip-top check times ``func`` only and has no power grid. It leaves out
the chip's clock tree, and the ring hop's hold margin of +213 ps on the
specification's outline and +199 ps on the compact one is what such a tree
may spend. Its wires check was shown to catch
metal over an obstruction only on a hand-altered DEF, which is not kept as a
case (record *Both slices at a chip top*, Not checked).

Metal-only trials on release 1.7's layouts
------------------------------------------

``make metal-drc`` fails on both trials on the deck's M4.S.5, with two new
1 nm spots on run 45's trial and one on run 46's. It is a listed miss and
not part of ``make signoff``. Where a new wire's M4 via pad lines up with
the end of a held wire on the next track, the router mends the technology
LEF's M4 corner spacing by a 13 nm patch, which carries the new end 1 nm
beyond the other, and the deck asks for a parallel run of at least 44 nm.
The LEF has no such rule, so the router cannot see it, and the bases' own
routes break it 504 and 126 times in the same windows. Three routes were
tried, with new wires up to M7 (14 new V5.M6.AUX.2 markers), on M2 to M4
(kept) and on M2 and M3 (not routable, since the macros' data pins lie on
M4). None changed the corner-spacing patch itself (record *Metal-only trial
on release 1.6*, Windowed deck).

The trial patch's fix touches the bank 9 write data net, which both bases
route above M4 (M7 and M6), so a revision of that change pays for the masks
up to M7 or M6. New wires stay on M2 to M4, and the upper masks change only
where the touched nets' old wires are removed (record *Metal-only trial on
release 1.6*, Masks and the top layer).

The trials are judged by sign-off's frozen, routing, drc, lvs, equiv and
timing groups only, and end ``SIGNOFF PARTIAL`` with 13 checks passed. The
bench group is left out, since the locked testbench tests the failed fill
that the trial takes away, and so are the other function, logic, layout and
project groups. Their frozen layers are written into the trial
configurations by hand, and ``scripts/frozen_layers.py`` stops the trial's
sign-off when a base needs another top layer. ``make metal-bench-base``,
pictures and hand-off views of the trials were not run on release 1.7
(record *Metal-only trial on release 1.6*, Not checked).

Metal-only revision (release 1.8)
---------------------------------

.. release 1.8 items to be added
