First layout and sign-off
=========================

The first netlist of the full RTL went through the layout flow in about 45 s
at 8 threads (floorplan 0.6 s, grid 0.6 s, placement 9 s, clock tree 12 s,
routing 16 s, finishing 4 s), and the whole sign-off command ran on it in
10 minutes.

Flow figures (the flow's own extraction):

=============================== =====================================
Item                            Result
=============================== =====================================
Outline                         die 245.43 x 163.62 um, core 238.95 x 159.30 um
Utilization                     51.9% at the floorplan, 55.4% routed
Cells                           59,778 placed, 8,603 of them hold buffers
SLVT share                      13.5%
Setup at SS, hold at FF         +30.0 ps, +9.8 ps
Global route overflow           none over the real capacity
Router violations               0
Port registers from mean        +30.9 ps (target 30)
=============================== =====================================

Sign-off's first whole run (setup +33.6 ps at SS, hold +5.6 ps at FF, no
router or DRC violation, LVS clean) failed only where inputs were missing:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 23 constant outputs not listed under [[allow]] ...
            fail unread_input: 20 unread inputs not listed under [[allow]] ...
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 145 crossings with no [[crossing]] entry ...
    ERROR bench        the bench does not build (it was being written)
    ERROR record       runs/signoff.csv has no row for orford_txg

The constant outputs are the DMA request's 23 zero bits and the unread
inputs are the descriptor's three zero bits, ``pay_tkeep`` and ``pay_tlast``
(each fragment's length fixes which lanes carry payload); they are listed
under ``[[allow]]`` with those reasons. The 145 crossings are the ring
handshake's toggles and held data, now listed as a synchronizer and two
qualified entries.

Two decisions came out of the flow run itself. Scan chains stitched by
location after global placement needed 15,142 hold buffers; stitching them
again by clock leaf after the tree cut that to 8,603. And the macro clock
pins were taken off the tree and each given its own buffer from the nearest
register leaf, because a 25 fF pin straight on a leaf made that leaf about
90 ps late.
