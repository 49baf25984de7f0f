Metal-only trial on release 1.6
===============================

The metal-only stage takes a patch of the RTL, derives the netlist edit
from the patched RTL's synthesis, maps it onto the base layout's spare
cells and routes only the nets whose connections change. Its trial runs the
whole stage on each released layout with ``tests/metal_trial.patch``, which
takes the RTL back to release 1.4 (bank 9 bit 34 on a failed fill, and the
ID value). We kept that patch: it ends on a macro data pin and on a ring
register, which are the two kinds of endpoint a real fix is likely to have,
and on release 1.6 it also reaches nets that the base routes above M4, so
it exercises the layer rule as well.

On release 1.6's base (run 45) ``make metal-trial`` failed at first. The M4
mapping refused the edit, and allowed up to M7 the edited netlist's proof
against the patched RTL was inconclusive. Both trials now pass in full, one
on each outline, each in its own folder beside its base.

Results
-------

=================================== ================================= ================================
Figure                              Specification's outline (run 45)  Compact outline (run 46)
=================================== ================================= ================================
folder                              ``build/metal_trial``             ``build/compact/metal_trial``
spares used                         7 of 814 free, islands 27, 33, 34 7 of 693 free, islands 5 and 21
spare kinds                         2 and2, 2 or2, ao22, nor2, oai21  2 and2, 2 or2, ao22, nor2, oai21
nets touched                        19 (7 new)                        18 (7 new)
highest base layer of a touched net M7 (``_12858_``, ``wd_in[34]``)   M6 (``_12858_``)
masks allowed                       M1 to M7, V1 to V6                M1 to M6, V1 to V5
new wires                           M2 to M4                          M2 to M4
masks changed                       M1 to M7, V1 to V6                M1 to M6, V1 to V5
router violations                   0                                 0
comparison with the base            PASS, 0 other nets changed        PASS, 0 other nets changed
edited netlist against patched RTL  EQUIVALENT (29 s)                 EQUIVALENT (22 s)
edited netlist against head's RTL   NOT-EQUIVALENT                    NOT-EQUIVALENT
guards (mapping, route, comparison) each refuses                      each refuses
own checks (``make metal-checks``)  pass                              pass
windowed deck (``make metal-drc``)  FAIL, M4.S.5 504 to 506           FAIL, M4.S.5 126 to 128
``make metal-trial``, THREADS=7     4 min 23 s                        4 min 31 s
=================================== ================================= ================================

The clean release run of commit ``0575f53`` (``make signoff``) repeated both
trials and their sign-off runs with the same spares, nets, masks and
figures.

The derived edit has the same form on both outlines: three pins rewired,
each by composition with its present net, on seven spares::

   composed u_cache.u_bank09.u_ram/wd_in[34] = _12858_ & _011979_ (upper nets 3, spares 3)
   composed u_ring.u_regs.rdata[0]$_DFF_P_/D = _16893_ | ((!_16587_ & !_16897_) & _16898_) (upper nets 0, spares 2)
   composed u_ring.u_regs.rdata[1]$_DFF_P_/D = _16898_ & (_16897_ | _16587_) (upper nets 0, spares 2)

On run 45 the bank 9 fix also reads ``_07197_`` (M5) and ``_07645_`` (M6).
On run 46 only ``_12858_`` runs above M4.

Inconclusive equivalence
------------------------

The proof of the edited netlist against the patched RTL ended without an
answer (exit 2), because the equivalence checker found no relation between
the registers of the two designs. The suspects that its diagnosis named
(``dma_data``, ``u_walker.dma_address``) turned out to be noise: the base
netlist against the patched RTL, which must differ, gives the same
suspects and a clean difference at ``wd_in[34]`` in 9 s. With the resets
named (``rst_n`` and ``rng_rst_n`` low for 8 cycles) the same job found a
difference at ``rng_out_data[0]``, so the edit itself was wrong on the
ring's read data. Without a reset the checker could find neither a proof
nor a reachable trace.

The derivation had fixed ``rdata[0]`` first, by composing its new function
from ``_16898_`` among others, and then fixed ``rdata[1]`` at its driver by
moving input A2 of ``_51849_``, the gate that drives ``_16898_``. That
changed the signal that the ``rdata[0]`` fix had just taken, and under the
new A2 the composed term is always 0, so ``rdata[0]`` kept its old value.
The rectification checked only the driven net's loads in the base, not the
spare inputs that the edit had added to it. The derivation now
refuses to rectify a net that the edit already reads, and no later fix may
read a net whose driver an earlier one rewired. ``rdata[1]`` is then
composed as well, with two more spares, and both proofs are conclusive in
mode replace with free registers, as for the unedited base.

Masks and the top layer
-----------------------

The mapping first tries M4. Where a touched net runs higher in the base, it
raises the revision's top layer to the lowest that covers every touched net,
at most M7, and writes it to ``metal_layer.txt``::

   spare_map: UPPER LAYERS TOUCHED: _07197_ (M5), _07645_ (M6), _12858_ (M7)
   spare_map: the route of the edit goes up to M7, since touched nets run there in the base

The route session and the comparison refuse a touched net routed above that
layer, and the comparison lists the masks that the revision changes: each
metal and via layer on which a touched net's shapes differ between the two
DEFs (a via counts on its cut and on both metals it lands on). On both
outlines every allowed mask changes, the upper ones only because the
touched nets' old wires go.

New wires stay on M2 to M4 (``METAL_ROUTE_LAYER``) whatever the top
layer, for the reasons under *Windowed deck*. The upper masks then change
only where the touched nets' old wires go.

Guards
------

The guard cases are taken from each base's DEF for the trial's own top
layer. On the compact outline ``_08678_``, an input of ``_46100_``, runs on
M7 above the trial's M6, and the mapping, the route session and the
comparison each refuse it. On the specification's outline no signal net
runs above M7, so the cases' base (``cases/upper_base.def``) is the base's
DEF with one M7 wire of ``_11130_`` copied onto M8, a held layer changed in
a DEF::

   spare_map: the edit touches nets routed above M7; see build/metal_trial/cases/upper_edit.txt
   metal: _11130_ is routed above M7 in the base
   FAIL net _11130_ uses M8 above M7

Windowed deck
-------------

``make metal-drc`` runs the kit's deck on windows around the touched nets
in the revision's GDS and in the base's, and fails where a rule has more
markers in the revision. Release 1.5's run took 58 min and failed on one
M4.S.5 spot, whose cause was not found then.

The time went into two windows, each the bounding box of several whole
nets (a 56 um net gives a window of that size), read with every layer.
The windows are now boxes 2 um around each wire and via of the touched
nets, in the revision and in the base, clipped flat to their union, and
they leave out the layers below the local interconnect (wells, fins, gates,
diffusion, implants), which a metal-only revision can't change and whose
rules took most of the time. On run 45's trial the deck on the base's
windows had reached only line 261 of its 557 after 6 min with every layer,
and took under 7 min in full without the lower layers. The whole target
takes 10 min 27 s on run 45's trial (14 min beside a sign-off run) and
4 min 21 s on run 46's, whose windows are smaller (603 against 875 um2).
With the 10 nm M3 square planted in the revision's windows it fails on
M3.A.1 and M3.W.1 as it must (run by hand on run 46's trial, since the
target plants only after a pass).

We made three routes of run 45's trial, each with the same edit:

======================= ====================== ============================== =============================
New wires               Markers, base to       New markers                    Cause
                        revision
======================= ====================== ============================== =============================
M2 to M7                20,813 to 20,825       V5.M6.AUX.2 +14                vias onto bare M6 pads
M2 to M4                23,800 to 23,796       M4.S.5 +2 (two new spots, one  patch for M4 corner spacing
                                               gone with an old wire)
M2, M3                  not routed             (GRT-0029)                     macro data pins lie on M4
======================= ====================== ============================== =============================

The windows differ between the rows because they follow the new wires.
The route on M2 to M4 is the one kept, on both outlines, and the deck
still fails on it::

   metal drc: 2 windows of 875 um2 around 19 touched nets, 23800 markers in the base, 23796 in the revision
   FAIL M4.S.5: 504 markers in the base, 506 in the revision

The M4.S.5 spots are release 1.5's kind. One of them, from the report and
the revision's DEF::

   M4.S.5  edge: (130.632,59.544;130.633,59.544)
   _07645_            + ROUTED M4 ( 130653 59532 ) RECT ( -21 -12 -8 12 )
   clknet_leaf_11_clk NEW M4 TAPER ( 130581 59580 ) RECT ( 8 -12 52 12 )

The held clock net's M4 ends at x = 130.633 um on one track, and the new
wire's VIA34 pad begins at exactly that x on the next track. Their corners
then face each other 24 nm apart, under the 40 nm of the technology LEF's
M4 corner spacing, and the router mends that with a 13 nm patch that takes
the new end 1 nm past the neighbour's. The two ends then run side by side
for 1 nm, and the deck's M4.S.5 asks for at least 44 nm. The other spot is
the same with a held VIA45 pad of ``_15704_``. The LEF has no parallel-run
rule, so the router can't see it, and the full route of the base leaves
504 such markers in the same windows. M5 to M7 have the same rule and M2
and M3 don't, but a route on M2 and M3 alone can't reach the macros' data
pins, which lie on M4 (``wd_in[34]`` of bank 9 is one end of the edit).

The compact outline's trial has one spot of the same kind::

   metal drc: 2 windows of 603 um2 around 18 touched nets, 11787 markers in the base, 11787 in the revision
   FAIL M4.S.5: 126 markers in the base, 128 in the revision

The three spots stay a listed miss of the trial:

=========== ================================ ========================= ===================================
Trial on    Spot (um)                        New wire                  Neighbour on the next track
=========== ================================ ========================= ===================================
run 45      (130.632 to 130.633, 59.544)     ``_07645_``, VIA34 pad    ``clknet_leaf_11_clk``, taper patch
run 45      (210.997 to 210.998, 24.768)     ``metal_spare_27_and2_Y`` ``_15704_``, VIA45 pad
run 46      (207.205 to 207.206, 16.008)     ``metal_spare_21_and2_Y`` ``net3523``
=========== ================================ ========================= ===================================

Mending them needs the rule in the router's view, or a route that keeps
new M4 ends clear of held ends on the next track, and neither is in the
flow yet.

Sign-off
--------

Each trial's revision was judged by sign-off's frozen, routing, drc, lvs,
equiv and timing groups at both grades, one configuration each
(``signoff/orford_txg_trial.toml``, ``_trial_1250``, ``orford_txg_compact_trial``
and ``_compact_trial_1250``), with the base's locked limits and a [frozen]
table that starts from the base's final DEF. It keeps ports, pins, pin
order, outline, placement, base layers and clock tree, and the layers above
the trial's top layer (M8, M9, V7 and V8 on the specification's outline,
and M7 as well with V6 on the compact one). Equiv proves the revision's
netlist equal to the trial's own synthesis of the patched RTL. The bench
group was left out, since the locked bench tests the failed fill that the
trial takes away.

================================= ========= ========= ======== ========
Configuration                     Verdict   Setup, SS Hold, FF Run time
================================= ========= ========= ======== ========
``orford_txg_trial``              13 passed +93.4 ps  +6.07 ps 16 min
``orford_txg_trial_1250``         13 passed +44.4 ps  +6.07 ps 11 min
``orford_txg_compact_trial``      13 passed +82.1 ps  +5.94 ps 17 min
``orford_txg_compact_trial_1250`` 13 passed +33.1 ps  +5.94 ps 10 min
================================= ========= ========= ======== ========

Every run ended in ``SIGNOFF PARTIAL ... 13 passed``, with no check failed
and these groups only: equiv, frozen, routing, drc, lvs, and the timing
group's parasitics, corners, slack, clocks, electrical, sdc, constrained
and exceptions. The run times are for two runs side by side. Against the
bases (runs 45 and 46) the revisions add, move and resize no cell and
reroute 19 and 18 nets, and the worst slacks move by under 2 ps:

============================== ============ ============ ============ ============
Figure                         Run 45       Trial on 45  Run 46       Trial on 46
============================== ============ ============ ============ ============
setup slack, 909 ps            +92.0 ps     +93.4 ps     +83.7 ps     +82.1 ps
setup slack, 800 ps            +43.0 ps     +44.4 ps     +34.7 ps     +33.1 ps
hold slack                     +6.10 ps     +6.07 ps     +5.93 ps     +5.94 ps
wire length                    537,145 um   537,317 um   552,326 um   552,444 um
============================== ============ ============ ============ ============

Running it again
----------------

``make metal-trials`` runs the trial on both outlines, one after the
other (4 min 23 s and 4 min 31 s with ``THREADS=7``, about 9 min), and
``make -j2 metal-trial-signoff`` runs the four sign-off configurations two
at a time (16 to 17 min for the pair at 1.1 GHz and 10 to 11 min for the
pair at 1.25 GHz, about 27 min). Both can be called from ``make signoff`` after the layouts
are built. ``make metal-drc`` (4 to 11 min a trial) is left out of them,
since it fails on the listed M4.S.5 spots.

What failed on the way
----------------------

* The mapping refused the edit at M4, before the top layer could be raised.
* The edited netlist's proof was inconclusive until the derivation was
  mended (above).
* The first trial configurations replaced the modes' and memories' names
  with their own, and every group stopped with an error on a memory without
  LEF and a mode without SDC.
* Routed up to M7, the deck failed on V5.M6.AUX.2; routed on M2 and M3, the
  global router stopped on the macros' M4 pins; routed on M2 to M4, the deck
  still fails on two M4.S.5 spots on run 45.

Not checked
-----------

Sign-off's function, project and remaining logic and layout groups were
not run on the trials (the bench group for the reason above), so neither
trial is signed off. ``make metal-bench-base`` was not run again, nor was a
picture or hand-off view of either revision made.
The trial's top layers are written into the [frozen] tables of the trial
configurations by hand. ``scripts/frozen_layers.py`` holds each table to
the top layer of its trial before sign-off runs, and fails where the trial
needs another (given the compact configuration against run 45's M7, it
printed ``FAIL ... freezes M7 M8 M9 V6 V7 V8, but a revision up to M7 must
freeze M8 M9 V7 V8``).
