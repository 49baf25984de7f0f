Both slices at a chip top
=========================

``make chip-top`` reads one outline's hand-off views the way chip
integration reads them and builds a small chip from two copies of the slice.
The LEF is the slice's abstract among the kit's technology and cell LEFs,
the netlist gives only the module's ports (the chip netlist instantiates the
cell, and the slice's timing comes from its Liberty alone), the ``func``
Liberty views give the timing at SS and FF, and each grade's ``func`` SDC
gives the clocks, the budgets and the mean clock arrivals. We ran it on
release 1.6, run 45 on the specification's outline and run 46 on the compact
one, each under its own cell name: ``orford_txg`` from ``build/handoff/`` and
``orford_txg_compact`` from ``build/compact/handoff/``. The figures below
come from ``make chip-top`` on both outlines in the clean release run of
commit ``0575f53``. The check reads the views by the outline's cell name and
instantiates that cell, so the chip's netlist, the LEF macro, the Liberty
cell and the GDS top cell must all carry it.

The chip
--------

The two slices stand side by side, ``slice0`` west of ``slice1``, 25.92 um
from the die's edges and about 17 um apart, with every origin on a grid of
8.64 um so that the kit's tracks on M2 to M7 fall on the slices' own. The
die is 552.96 x 216.00 um on the specification's outline and 518.40 x
207.36 um on the compact one.

The register ring is chained as on the chip: ``slice0``'s ``rng_out_valid``
and ``rng_out_data[7:0]`` drive ``slice1``'s ``rng_in_valid`` and
``rng_in_data[7:0]``. We chained the ring's scan chain the same way
(``rng_scan_out`` to ``rng_scan_in``), since it runs on ``rng_clk`` beside the
ring and a chip strings it through the slices in ring order. The core scan
chains stay on chip pins, one set a slice, because the chip's test
controller decides their order. Every other port goes to a chip pin named
after its slice (``slice1_dsc_valid``) on the chip's side that the
integration notes give: west for ``dsc_``, ``dma_`` and ``pay_``, east for
``out_``, north for ``fil_``, south for the ring, scan, clocks and resets.
That makes 1,632 chip pins on M4 (west and east) and M5 (north and south).

Each slice takes ``clk`` and ``rng_clk`` from chip pins of its own, both on
one clock each, which stand for the leaves of the chip's tree. We first gave
both slices one shared pin a clock. Unbuffered, some 130 um of wire to each
slice put 316 ps of slew on ``slice1/rng_clk``, over the 303 ps limit of the
pin.
With the router's clock-net repeaters the slew was still 155 to 160 ps on the
specification's outline and 356 to 379 ps on the compact one, over its
limit of 307 ps. Building the chip's tree is the chip's work, and it would
have changed the slices' arcs with its slew, so we left it out. The skew
between the slices' clocks is then only the difference of two short wires.
The ring hop's hold margin below is what a chip tree may spend there.

The ring hop runs some 260 um along the south edge, from ``slice0``'s ring
pins to ``slice1``'s. Unbuffered, it put 861 ps of slew on
``slice1/rng_in_data[6]`` (limit 320 ps) and loaded ``slice0``'s ring outputs
past their limits, so the placement step repairs those ten nets: 81 repeaters
on the specification's outline and 71 on the compact one, in rows kept
0.54 um clear of each slice. Without that clearance the repeaters' M1 rails
touched the slice's M1 obstruction, which the router reported as four
shorts that it did not count as violations.

.. image:: chip_top_orford_txg.png

The routed chip of the specification's outline (``make chip-top-picture``),
with the slices' M8 and M9 supply pins left out. The wires of the ports
whose chip pins lie beyond the other slice fill the channel between the
slices and run along the die's north and south edges.

Routing
-------

The router takes M2 to M7, the slice's signal layers, with the layout's
layer adjustments. Both outlines routed with no violation left:

=========== ========= ======= ================== =======================
Outline     Wire, um  Vias    Slice pins reached Metal over obstructions
=========== ========= ======= ================== =======================
orford_txg  230,566   11,786  1,652 of 1,652     none
compact     222,180   12,102  1,652 of 1,652     none
=========== ========= ======= ================== =======================

The wires check reads the routed DEF in KLayout with the same LEFs. Each
slice pin must carry metal of its own net on its shape, and no routed wire or
via may overlap a slice's obstruction on its layer except on the pin that it
joins. Routing the nets with the SDC and Liberty loaded took three minutes,
most of it on one net of ``slice0``'s east side that the router kept trying
to shorten for its limits, so placement and routing are now two sessions
and the router sees neither. Routing then takes about 10 s.

Since the router honours whatever the LEF says, the check also holds the
LEF to the slice's GDS. On each metal layer every shape of the layout,
flattened, must lie under the LEF's obstruction or its pins. On both
outlines all nine layers are covered, M8 and M9 by the supply pins.

Timing
------

Each grade's SDC is translated for the chip, one file a corner. Port delays
count from the slice's own clock pin (``-reference_pin slice0/clk``), and the
mean arrival there is the SDC's mean less the delay of its driving cell into
the slice's clock pin, which the kit's ``BUFx4_ASAP7_75t_L`` table gives:

=========== ========= ================= ================= =====================
Outline     Clock     Mean, SS / FF     Driver, SS / FF   From the pin, SS / FF
=========== ========= ================= ================= =====================
orford_txg  clk       298.6 / 175.0     15.8 / 7.7        282.8 / 167.3
orford_txg  rng_clk   119.0 / 69.4      6.2 / 3.1         112.8 / 66.3
compact     clk       304.0 / 178.8     15.8 / 7.7        288.2 / 171.1
compact     rng_clk   114.3 / 66.5      4.1 / 2.2         110.2 / 64.3
=========== ========= ================= ================= =====================

An input's external delay is then that offset plus its budget, and an
output's is its budget less the offset. The slice's arcs already carry the
5% derate, so the chip derates only its own wires and repeaters, and no
clock path, because a derate would set the budget's reference apart from
itself. At first the clock nets were derated too, and ``slice0/rng_in_data[7]``
missed hold by 0.7 ps for that alone.

Parasitics come from the routed DEF by the extraction that the flow runs
(the kit's rules, the flow's cut resistances), 1,723 nets on the
specification's outline. Setup is timed at SS and hold at FF, one corner a
session, in ``func`` at both grades. Every slice input and every chip output
must have its check, but the ports without an arc by design (``scan_en``,
``pay_tlast``, ``pay_tkeep``, ``dsc_data[127:125]``, ``dma_data[95:73]``),
and the resets have no hold check, as in the slice's own SDC.

Worst slack in ps at the ports that route directly to their chip pins, with
the slice views' own margins from ``make liberty-ports`` in brackets (the
smaller of input setup and latest output at SS, and of input hold and
earliest output at FF):

======== ========= =================== ================= =================== =================
Grade    Side      orford_txg setup    orford_txg hold   compact setup       compact hold
======== ========= =================== ================= =================== =================
1.1 GHz  west      +121.9 (+131.3)     +21.7 (+19.0)     +117.3 (+127.1)     +23.0 (+21.6)
1.1 GHz  east      +283.9 (+292.6)     +33.6 (+29.1)     +263.5 (+271.4)     +35.4 (+29.1)
1.1 GHz  north     +103.3 (+118.7)     +21.7 (+18.2)     +100.7 (+108.0)     +21.9 (+17.0)
1.1 GHz  south     +5827.6 (+5840.2)   +16.2 (+14.2)     +5830.2 (+5845.3)   +16.4 (+14.6)
1.1 GHz  scan      +202.6 (+217.7)     +19.7 (+17.6)     +181.6 (+196.9)     +27.9 (+25.5)
1.25 GHz west      +61.9 (+71.3)       +21.7 (+19.0)     +57.3 (+67.1)       +23.0 (+21.6)
1.25 GHz east      +217.9 (+226.6)     +33.6 (+29.1)     +197.5 (+205.4)     +35.4 (+29.1)
1.25 GHz north     +54.3 (+69.7)       +21.7 (+18.2)     +51.7 (+59.0)       +21.9 (+17.0)
1.25 GHz south     +5827.6 (+5840.2)   +16.2 (+14.2)     +5830.2 (+5845.3)   +16.4 (+14.6)
1.25 GHz scan      +137.2 (+152.3)     +19.7 (+17.6)     +116.2 (+131.5)     +27.9 (+25.5)
======== ========= =================== ================= =================== =================

The worst paths are the same at both grades. At 1.25 GHz on the
specification's outline the west one is ``slice0_dsc_valid`` into
``slice0/dsc_valid``: 643.8 ps of external delay from the slice's clock pin,
10.8 ps of chip wire, and 56.1 ps of setup in the view, +61.9 ps. The north
one is ``slice0/fil_req_data[35]`` out to its chip pin, 557.2 ps from the
clock pin at a load of 9.3 fF and a clock slew of 55 ps, +54.3 ps. Hold at FF
is smallest at the south inputs from the chip pins, ``slice0/rng_in_valid``
at +16.2 and +16.4 ps. The chip costs 7 to 16 ps of setup, in its wire,
the load of its pin and the clock's slew at the slice's pin (55 ps at SS,
where the views assume the driving cell alone). It gives hold 1 to 6 ps,
since the wire delays the data.

The ring hop, ``slice0`` to ``slice1`` on ``rng_clk``:

=========== ======================== ========= ======== ==========================
Outline     Setup path at SS         Setup, ps Hold, ps Hold path at FF
=========== ======================== ========= ======== ==========================
orford_txg  ``rng_scan_out`` to      +9347.2   +213.1   ``rng_out_data[1]`` to
            ``rng_scan_in``                             ``rng_in_data[1]``
compact     ``rng_scan_out`` to      +9410.0   +198.8   ``rng_out_data[7]`` to
            ``rng_scan_in``                             ``rng_in_data[7]``
=========== ======================== ========= ======== ==========================

On the specification's outline the setup path leaves ``slice0`` 223.0 ps
after its clock pin and takes 411 ps through nine repeaters, arriving at
647.4 ps against a requirement of 9,994.6 ps. Both grades give the same
figures, since ``rng_clk`` is 10 ns in each.

Ports routed round the other slice
----------------------------------

``slice1``'s west ports and ``slice0``'s east ports, 524 ports of which 481
are timed, have their chip pins beyond the other slice, and their wires run
about 500 um round it. They miss setup by up to 380.4 ps at 1.1 GHz and 440.4 ps at
1.25 GHz on the specification's outline (``slice1/pay_tdata[93]``), and by
332.1 and 392.1 ps on the compact one (``slice1/dsc_data[101]``), with slews
of up to 1.6 ns at the slice's pins. Hold is met by over 100 ps. The check
lists these ports apart and does not judge them. The slice's west budget
leaves 71 ps at 1.25 GHz, less than a repeated 500 um wire takes, so a chip
must register such ports beside the slice, as the integration notes ask of
the neighbours. Repeaters from the placement's estimate did not help either.
With ``repair_design`` on every net, 2,349 repeaters stood along straight
lines over the other slice, while the router took the wires round it, and
slews of up to 987 ps remained.

Broken cases
------------

Each case must fail, and the target fails if one passes:

============ ============================== ====================================================
Case         View                           Failure
============ ============================== ====================================================
pin_shape    LEF, ``dsc_valid`` without its ``[ERROR GRT-0029] Pin slice1/dsc_valid does not
             shape                          have geometries below the max routing layer (M7).``
obstruction  LEF without the M6 obstruction ``FAIL M6: 7504.62 um2 of the layout's shapes lie
                                            outside the LEF's obstruction and pins``
                                            (7290.49 um2 on the compact outline)
arc          SS Liberty without             ``FAIL 1100 ss: slice0/rng_in_valid has no setup
             ``rng_in_valid``'s setup arc   check``, and the same for ``slice1``, at both grades
slice_moved  Routed DEF with ``slice1``     ``FAIL slice1 M2: 50.7807 um2 of routed metal over
             placed 1 um north              the obstruction``, and the same on M3 to M7
                                            (56.0435 um2 on M2 on the compact outline)
============ ============================== ====================================================

The arc case is timed on the good routes. In the obstruction case the GDS
comparison stops it before routing. The router would have been free to
cross the slices on M6, and the wires check would then have had nothing to
hold it to.

Before ``slice_moved``, the wires check's test for metal over an obstruction
had been seen to work only on a hand-altered DEF that was not kept, since
the good routes give it nothing to find. The case copies the good routed
DEF with ``slice1``'s placement moved 1 um north and every wire left where
it was, and runs the wires check on it with the good LEF and the good
route's violation report. We ran the case's commands, as ``make -n
chip-top`` lists them, on the routed DEFs of the release run above rather
than rerun the whole target. These are the lines that make prints:

::

   slice_moved:
   FAIL slice1 M2: 50.7807 um2 of routed metal over the obstruction, within x = 285.12 to 525.69 um, y = 186.34 to 187.27 um
   FAIL slice1 M3: 0.2315 um2 of routed metal over the obstruction, within x = 285.12 to 515.86 um, y = 186.33 to 187.30 um
   FAIL slice1 M4: 53.3353 um2 of routed metal over the obstruction, within x = 285.12 to 525.69 um, y = 27.94 to 187.30 um

and on the compact outline:

::

   slice_moved:
   FAIL slice1 M2: 56.0435 um2 of routed metal over the obstruction, within x = 267.84 to 488.97 um, y = 173.38 to 174.34 um
   FAIL slice1 M3: 0.5049 um2 of routed metal over the obstruction, within x = 270.00 to 488.90 um, y = 173.37 to 174.34 um
   FAIL slice1 M4: 57.6778 um2 of routed metal over the obstruction, within x = 267.84 to 488.97 um, y = 27.94 to 174.34 um

The log in ``cases/slice_moved.log`` carries every layer:

======= ================== ===============
Layer   orford_txg, um2    compact, um2
======= ================== ===============
M2      50.78              56.04
M3      0.23               0.50
M4      53.34              57.68
M5      6.70               6.99
M6      93.18              92.56
M7      0.15               0.39
======= ================== ===============

Nearly all of it lies in the 1 um strip that the move adds along
``slice1``'s north edge, where wires ran just clear of the slice or landed
on its north pins. The landings on the west, east and south pins add under
0.4 um2 on each of M4 and M5. The log then lists 565 of ``slice1``'s pins
as not reached, on both outlines. The check prints the overlaps ahead of
the unreached pins, and make shows the first three lines. Note that the
unreached pins alone would fail the case too. It is the lines, not the
verdict, that show the obstruction test at work. The case takes 2.2 to
2.6 s on either outline.

Not checked
-----------

Only ``func`` is timed. ``shift`` differs in the clock period and the scan
budget, which leave nanoseconds. The chip has no power grid, and the slices'
M8 and M9 supply pins are not joined. The chip's own clock tree and the skew
that it adds to the ring hop are left out, as said above. The wires check
looks at the pin landings and the obstructions, and leaves opens within a net
to the router. There is no DRC beyond the router's own, and no antenna
check, since the kit has no antenna rules.

::

   make chip-top OUTLINE=orford_txg THREADS=4
   make chip-top OUTLINE=orford_txg_compact THREADS=4

The first took 1 min 41 s and the second 1 min 44 s, with the first three
broken cases. The whole target has not run since ``slice_moved`` was added.
About 35 s of each is the GDS comparison, which runs twice.
``make chip-tops`` runs both, and ``make signoff`` runs it beside the
whole sign-off runs.
