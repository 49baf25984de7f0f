Placement of one AES unit
=========================

The plan asked for one ``txg_aes_unit`` in each S-box form to be synthesized
and placed, and for the form to be chosen on slack at SS. Only the synthesis
half had been run. ``make unit-trial`` now does both halves for
``SBOX = "composite"`` and ``SBOX = "table"``, each under
``build/unit_trial/<form>/``. Synthesis uses LVT cells at SS with the slice's
dont-use list and register policy (``tools/unit_synth.tcl``). The constraints
(``flow/unit_trial.sdc``) are the slice's clock, uncertainty and 5% derates,
with 30% of the period at every port for the cipher's issue and keystream
select logic. The placement script (``flow/unit_trial.tcl``) loads the
slice's libraries and settings, sizes a square core to 52% of the
synthesized area, adds taps, places the pins for wire length, then runs
timing-driven global placement at the slice's density of 0.62,
``repair_design`` and detailed placement. Timing is read at SS on placement
parasitics with ideal clocks, so every placed figure below is an estimate.
Each form took about 4 s at 4 threads, synthesis included. The figures are
for the layout settings as committed at f137e46 and placement seed 1.
For a while (commit 0b6c4b7) the layout settings let every repair use the
delay cells HB1xp67 to HB4xp67, and ``make unit-trial`` then gave the last
row of the second table below (+22.6 and +128.6 ps). Since then only hold
repair may add them, and the trial, which repairs no hold, gives the
figures above again.

::

    unit composite cells  5509  area   782.1 um2  core 38.56 x 38.34 um  SLVT  7.3%  WNS  +36.0 ps  TNS     0.0 ps
    unit table     cells  9116  area  1015.6 um2  core 43.90 x 43.74 um  SLVT  0.0%  WNS  +96.2 ps  TNS     0.0 ps

=================================== ==================== ====================
Figure                              Composite S-box      Table S-box
=================================== ==================== ====================
Synthesized cells (registers)       5,475 (655)          9,005 (655)
Synthesized area, um2               774.2                1,002.3
Synthesis slack, ideal clocks       -4.6 ps              +42.9 ps
Placed cells, taps excluded         5,509                9,116
Placed cell area, um2               782.1                1,015.6
Core, um                            38.56 x 38.34        43.90 x 43.74
SLVT share after placement          7.3%                 0.0%
Placed WNS at SS (estimate)         +36.0 ps             +96.2 ps
Placed TNS at SS (estimate)         0                    0
Worst path                          ``state[62]`` to     ``state[105]`` to
                                    ``state[43]``        ``state[41]``
=================================== ==================== ====================

Both worst paths are round paths from the state register back into it. The
port paths keep at least 210 ps in both forms, and ``check_setup`` finds
nothing unconstrained. The netlists are flat with anonymous gate names, so
the stages below are read from the cell types.

* Composite. ``state[62]`` (an SLVT flop, 54 ps from clock to output)
  starts a chain of 22 cells. The first 17 are XOR, XNOR, AND, OR and AO/OA
  gates of the GF(16) arithmetic and output map, reaching 661 ps. Three XOR
  levels of MixColumns and the round key take it to 779 ps, and an inverter
  and the start select (an OA331) end at ``state[43]`` at 829 ps.
* Table. ``state[105]`` drives a placement buffer with eleven loads. The
  decode of that bit is a tree of inverters and AND2 gates at fanouts of up
  to 8, followed by an AO332, AO331 and OA331 select plane and an OR5,
  reaching 563 ps. MixColumns and the round key run through an AO32, a
  full-adder cell used as a three-input XOR and an XOR2, and an AO32 select
  ends at ``state[41]`` at 777 ps.

The table form is wider and shallower (18 cells against 22), and the
composite form keeps its long XOR chain after placement.

A small change of the allowed cells moved a placed WNS by up to 32 ps, so we
placed the same two netlists with five more placement seeds and with two
other cell sets. Barring SLVT cells was a run by hand that added
``*_ASAP7_75t_SL`` to the dont-use list. The other run took the hold delay
cells HB1xp67 to HB4xp67 off the dont-use list.

========================================= ==================== ====================
Placement of the same netlists            Composite WNS        Table WNS
========================================= ==================== ====================
Seed 1                                    +36.0 ps             +96.2 ps
Seed 2                                    +31.6 ps             +75.0 ps
Seed 3                                    +22.1 ps             +97.3 ps
Seed 4                                    +24.8 ps             +103.2 ps
Seed 5                                    +29.7 ps             +82.2 ps
Seed 6                                    +27.7 ps             +97.3 ps
Seed 1, SLVT cells barred                 +8.8 ps              +101.6 ps
Seed 1, delay cells HB1xp67 to HB4xp67    +22.6 ps             +128.6 ps
========================================= ==================== ====================

Placed slack favours the table form in every run, by 43 to 106 ps. TNS is 0
in every run. The composite unit meets 909 ps in every run as well, with
8.8 ps to spare on LVT cells alone. Part of its margin comes from SLVT cells
(4.7 to 8.7% of its cells over the six seeds), which the table unit barely
uses.

The slice uses the composite form, with ``UNITS = 3`` set at RTL freeze, and
no RTL was changed for this trial. On placed slack alone, as the plan framed
the choice, the table form would have won. The placement still supports the
composite choice, because the unit meets timing in that form, and the slice
with three composite units signed off at +41.4 ps (run 13 in the record
"Runs"). The table form's margin would cost about 3,600 cells and 230 um2 of
cells per unit. For three units that is about 10,800 cells and 700 um2
inside an outline that is already fixed, and the S-box rounds are already
one of the two expected sources of congestion in the slice. If the round
path ever limits the slice, the table form is the change to try first.

Not run or not checked: routing, a clock tree, hold, the FF corner and
equivalence of the unit netlists. The synthesized counts are 3% above
those in the run record "Trial synthesis" (5,319 and 8,733). That record
does not keep its constraints, so we cannot say which setting accounts for
the difference.
