Metal-only revision on M1 to M4
===============================

Release 1.7's metal-only trials worked on both released layouts, but read
as a mask order they cost far more than their new wires. The route session
took every touched net's wiring off and routed the whole net again, so the
bank 9 write data net, ``_12858_``, which the bases route on M7 and M6,
dragged those masks and every via below them into the revision, although
every new wire lay on M2 to M4:

=========================== ========== ==========================
Trial                       New wires  Masks changed
=========================== ========== ==========================
specification's (run 45)    M2 to M4   M1 to M7, V1 to V6 (13)
compact (run 46)            M2 to M4   M1 to M6, V1 to V5 (11)
=========================== ========== ==========================

A revision is priced by its masks, so the stage now keeps each touched net's
wiring and changes it only on M4 and below. It cuts a net where a
connection goes away, taps it where a pin joins it, and routes only the new
wires. The base layouts, the trial patch and the derived edits are release
1.7's. The rules are in *Specification of orford_txg* (Spare cells).

How a revision is made now
--------------------------

The route session of release 1.7 became four steps (``make metal``):

1. ``flow/metal_connect.tcl`` applies the edit to the base's connections and
   writes the DEF with every wire kept.
2. ``scripts/metal_def.py plan`` reads each touched net's wiring as wires,
   patches and vias with their rectangles, and the pins they land on, and
   works out the cuts, the clearings and the taps at the top layer M4. It
   writes the DEF for the route session, in which each tap is a net of its
   own whose port is the kept wire it joins.
3. ``flow/metal_route.tcl`` holds every net but the new ones and the taps as
   special wiring and routes those on M2 to M4.
4. ``scripts/metal_def.py splice`` puts the kept wiring and each tap's wires
   back on their nets. The router's own rule check then runs on the whole
   revised layout and must find nothing, and the comparison with the base
   lists the masks that changed.

``scripts/metal_report.py`` writes the cuts, taps and dead stubs into
``metal.log`` below the comparison.

Results
-------

Both trials change M1 to M4 and V1 to V3 only, with no router violation.
``make metal-trials`` ran on the bases of runs 45 and 46 in a working
build, and the clean release run of ``519dec3`` repeated both with the same
figures.

=================================== ================================== ==================================
Figure                              Specification's outline (run 49)   Compact outline (run 50)
=================================== ================================== ==================================
base                                run 45                             run 46
spares used                         7, islands 27, 33, 34              7, islands 5 and 21
nets touched                        19 (7 new)                         18 (7 new)
cuts                                21: 17 spare inputs on tie nets,   21: the same, with ``spare_5_aoi21``
                                    ``rdata[0]``, ``rdata[1]``,
                                    ``_47825_/Y``, and the vias of
                                    ``spare_34_aoi21``, whose rail
                                    piece was cleared
taps                                12 (9 for gained pins, 3 joining   11 (9 for gained pins, 2 joining
                                    tie-net pieces)                    tie-net pieces)
wires cleared over new pins         20, all on tie nets                20, all on tie nets
dead stubs left                     none                               none
masks changed                       M1 to M4, V1 to V3 (7)             M1 to M4, V1 to V3 (7)
router check of the revised layout  0 violations                       0 violations
comparison with the base            PASS, 0 other nets changed         PASS, 0 other nets changed
edited netlist against patched RTL  EQUIVALENT                         EQUIVALENT
edited netlist against head's RTL   NOT-EQUIVALENT                     NOT-EQUIVALENT
``make metal-trial``, THREADS=4     5 min 25 s                         5 min 19 s
=================================== ================================== ==================================

The edit is the one of release 1.7 on each outline: seven spares, with the
bank 9 fix on three of them and the ring register fixes on four.

Cuts
~~~~

A cut goes out from the pin that leaves a net and removes every wire and
via on M1 to M4 whose removal still leaves the net's other pins joined. On
a tie net's rail that is mostly just the spare input's via (``M1 ( 208683
38151 ) VIA12`` for ``spare_27_and2/A``); where the input sits at the
rail's end, the rail's M2 beyond the last kept pin goes too
(``spare_27_ao22/A1``, 0.47 um, and ``spare_5_oai21/B``, 0.34 um). On the ring registers' nets it is the
branch to the register, on M2 and M3:

================================================== =================== ==============
Lost pin                                           Run 45's trial      Run 46's trial
================================================== =================== ==============
``u_ring.u_regs.rdata[0]$_DFF_P_/D`` (``_16893_``) M2 0.05, M3 3.60 um M3 0.49 um
``u_ring.u_regs.rdata[1]$_DFF_P_/D`` (``_16898_``) M2 0.05, M3 4.07 um M2 0.85 um
``_47825_/Y``, driver's side of ``_12858_``        M2 0.09, M3 0.04 um M2 0.36 um
17 spare inputs on the islands' tie nets           V1, one M2 0.47 um  V1, one M2 0.34 um
================================================== =================== ==============

Every cut stops on M4 or below. No cut needed V4 or a higher mask.

The bank 9 write data pin
~~~~~~~~~~~~~~~~~~~~~~~~~

``_12858_`` drives only ``wd_in[34]`` of bank 9, and the edit puts a spare
AND gate between them: the pin moves to the new net
``metal_spare_33_and2_Y`` (``metal_spare_5_and2_Y`` on run 46) and
``_12858_`` gains the gate's input. Its base route climbs from the driver to
M7 (M6 on run 46), runs about 30 um and comes down to M4 at the macro pin.
Three routes were tried on run 45's trial before one was accepted:

1. Cut at the macro pin, tap the gate's input from the old route. The cut
   removes the 0.15 um M4 wire into the pin and stops at the ``VIA45``
   beside it. The via's bare M4 pad (46 by 24 nm, 1,104 nm2) is under M4's
   2,000 nm2 minimum area, and the new net's wire into the pin ended 33 nm
   from the pad's end, where the end-of-line rule asks for 40. The router
   left both.
2. The same cut with a short M4 wire added on the far side of the pad. That
   mends the area, but the pad's end stays 93 nm from the macro's edge,
   and a wire on that track must reach 84 nm to meet M4's minimum area,
   while keeping 40 nm from the pad. The router's patch again ended 33 nm
   from it (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine`` on M4).
3. Hand the old route to the new net (kept). The old wiring goes on serving
   ``wd_in[34]``, now from the gate's output; the cut falls on the driver's
   side (M2 and M3 near ``_47825_``); the gate's output taps the old route's
   M4 wire beside the driver (9.1 um), and ``_12858_`` gets a new 9.5 um
   route to the gate's input. Nothing is left dead above M4.

The plan now hands a net's wiring over where the net keeps only its driver,
every load it loses moves onto one new net, and its wiring runs above M4.
On run 46's trial the same hand-over gives a 19.3 um tap from the gate's
output and a 26.5 um new route from the driver to the gate, since island 5
lies farther from the driver there.

Taps
~~~~

======================================= ================================= ================================
Net (pins joined)                       Run 45's port and distance        Run 46's port and distance
======================================= ================================= ================================
``_07197_`` (``oai21/A2``)              M2, 5.5 um                        M2, 21.0 um
``_07645_`` (``or2/B``)                 M3, 11.3 um                       M2, 22.3 um
``_11148_`` (``or2/A``)                 M3, 9.5 um                        not touched
``_11149_`` (``oai21/A1``)              M2, 46.8 um                       not touched
``_11153_`` (``oai21/A1``)              not touched                       M3, 12.2 um
``net3439`` (``or2/A``)                 not touched                       M4, 3.8 um
``_16587_`` (``nor2/A``, ``or2/B``)     M3, 7.7 um                        M3, 4.1 um
``_16893_`` (``ao22/B1``, ``B2``)       M3, 7.0 um (on the cut branch)    M2, 8.7 um (on the cut branch)
``_16897_`` (``nor2/B``, ``or2/A``)     M2, 7.9 um                        M2, 6.0 um
``_16898_`` (``and2/A``, ``ao22/A2``)   M3, 6.5 um (on the cut branch)    M3, 7.0 um (on the cut branch)
bank 9 AND gate's output                M4, 9.1 um                        M3, 19.3 um
tie nets, pieces after clearing         3 nets, M2                        2 nets, M2
======================================= ================================= ================================

The distance is from the gained pins to the nearest point of the port. A
port may lie on the branch of a load that the net loses, as on the ring
registers' nets: the branch then stays up to the port and serves the new
loads.

The long tap of ``_11149_`` on run 45 comes from the mapping, which put the
OAI gate in island 34 for its other inputs. That net's own wiring lies
beyond x = 183 um, so the tap crosses 47 um on M4, as the whole net's
reroute did in release 1.7.

Before and after
~~~~~~~~~~~~~~~~

Release 1.7's figures are from the record *Metal-only trial on release
1.6* and its trial runs 47 and 48, those of this stage from runs 49 and 50.

=================================== ================= ================= ================= =================
Figure                              Run 47 (1.7)      Run 49 (1.8)      Run 48 (1.7)      Run 50 (1.8)
=================================== ================= ================= ================= =================
masks changed                       13                7                 11                7
new wire, um                        316.1             205.2             216.3             179.1
kept wire of touched nets, um       0                 129.9             0                 90.1
setup at 1.1 GHz, ps                +93.4             +92.0             +82.1             +83.1
hold at 1.1 GHz, ps                 +6.07             +6.10             +5.94             +5.94
setup at 1.25 GHz, ps               +44.4             +43.0             +33.1             +34.1
hold at 1.25 GHz, ps                +6.07             +6.10             +5.94             +5.94
=================================== ================= ================= ================= =================

Release 1.7 routed every touched net anew, so all of its wire was new
(its lengths are the sums of its trials' comparison tables in ``metal.log``).
New wire here counts every wire of a touched net that is not in the base's
DEF as it was, so a port wire cut back at its dead end counts as new.

Sign-off
--------

The four trial configurations were run with sign-off's frozen, routing,
drc, lvs, equiv and timing groups in the clean release run of ``519dec3``
(``make -j2 metal-trial-signoff``). Each gave ``SIGNOFF PARTIAL`` with 13
checks passed and none failed, since the other groups were not run::

   SIGNOFF PARTIAL orford_txg_trial (not signed off): 13 passed; ...
   SIGNOFF PARTIAL orford_txg_trial_1250 (not signed off): 13 passed; ...
   SIGNOFF PARTIAL orford_txg_compact_trial (not signed off): 13 passed; ...
   SIGNOFF PARTIAL orford_txg_compact_trial_1250 (not signed off): 13 passed; ...

The frozen group now holds M5 to M9 and V4 to V8 as well as the cells,
pins, outline and clock tree, and found 0 changes in each of its 17 items
on all four, with 19 and 18 nets rerouted and no cell added, removed, moved
or resized. The slack is in the table above. Against release 1.7's trials
setup is 1.4 ps lower on the specification's outline and 1.0 ps higher on
the compact one, and hold is unchanged. The worst paths of the two releases
were not compared.

Windowed deck
-------------

``make metal-drc`` ran on both trials of the release run of ``519dec3``,
beside its ``--release`` runs, and fails on M4.S.5 on both, as in release
1.7. It stays a
listed miss::

   metal drc: 2 windows of 770 um2 around 19 touched nets, 19725 markers in the base, 19731 in the revision
   FAIL M4.S.5: 352 markers in the base, 358 in the revision
   metal drc: 2 windows of 546 um2 around 18 touched nets, 11901 markers in the base, 11905 in the revision
   FAIL M4.S.5: 134 markers in the base, 138 in the revision

======================== ======================== ========================
Trial                    Release 1.7              Release 1.8
======================== ======================== ========================
run 45's                 504 to 506, 875 um2      352 to 358, 770 um2
run 46's                 126 to 128, 603 um2      134 to 138, 546 um2
======================== ======================== ========================

The windows follow the touched nets' wires, so they are smaller now and
the base's counts differ between the releases. The new spots are of the
same kind as before. On run 45's trial all three are 1 nm parallel runs at
the router's M4 patches on the new wires of ``metal_spare_27_and2_Y`` and
``metal_spare_34_oai21_Y`` (``RECT ( 8 -12 53 12 )`` and the like), where
the patch that mends the technology LEF's corner spacing carries a new end
1 nm past the end of a held wire on the next track. On run 46's trial the
two spots are 34 and 40 nm parallel runs, where a tap's new M4 wire
(``_07197_``'s at (96.02, 49.64) um) ends beside the patched end of a held
net on the next track. The deck asks for 44 nm. The LEF has no such rule,
so the router can't see it. The deck took 16 min 45 s and 4 min 56 s,
beside the release runs.

What failed on the way
----------------------

* The first plan kept the tie nets' M2 rails, which run over the spare
  inputs. The router then found no access to ``spare_34_oai21/A2``
  (``DRT-0073``), whose pin lies under the rail. The plan now clears a kept
  wire that lies over a pin connected anew and joins the rail's pieces
  again with a tap.
* The route session's own report counted each tap's port against the wires
  of its own net (min-area and end-of-line at the port's ends, 249 lines).
  That report is no longer the gate; the router's check of the spliced
  layout is.
* The router draws over its ports and lands vias where the net already has
  them, so the first splice gave ``Overlap`` on 16 points and ``DeadEnd`` on
  the port wires' far ends. The splice now drops routed wires that lie on a
  port, keeps only the parts of a collinear wire beyond it, skips duplicate
  vias, and cuts a port wire back to the span where the net's other wires
  meet it.
* A cut that tested each element for removal by its number of neighbours
  kept the spare inputs' vias on the tie rails, since each via touches two
  rail wires. The cut now removes an element only where the net's remaining
  pins stay joined without it.

The guards of ``make metal-guards`` fail as they must on both trials::

   metal_cases: _07197_ NEW M5 ( 125580 60444 ) ( * 60588 ) -> NEW M5 ( 125628 60444 ) ( * 60588 )
   FAIL M5 differs from the base above M4: 2 shapes, first wire (125580, 60444) (125580, 60588)
   plan: FAIL the connection of _51849_/Y to metal_spare_27_and2_Y cannot be opened on M1 or below: M1 ( 210924 32445 ) VIA12

Not checked
-----------

The stage was tried on one edit, the trial patch's, on two bases. The
hand-over, the clearing of tie rails and the taps on a lost pin's branch are
each exercised there, but a load leaving a net with other loads kept on a
branch above M4 is not, and would leave a dead stub whose via pad may block
a macro pin (see the bank 9 pin above). The router's check of the spliced
layout failed on the first splices (36, then 4 violations), which is how
the splice's clean-up was found, but no broken case of that gate is kept.
``make metal-bench-base``, ``make revision`` (pictures and hand-off views)
and the bench group of sign-off were not run on the trials.
