Functional ECO of release 1.2
=============================

Release 1.2 stops a flow at the last record sequence number (*Interface of
orford_txg*, Sequence number limit). The change was made as an ECO on the
final database of release 1.1 (run 26), as *Functional ECO of release 1.2*
plans it. This record gives the cone, what the edit and the repair did, the
frozen figures, and the runs that failed on the way. Runs 27 to 31 in
``runs/runs.rst`` are these runs, all at eight threads on the same start
database (DEF identical by md5 to run 26's after ``make layout`` rebuilt it).

Cone
----

``scripts/netlist_patch.py`` compared the patched RTL's synthesis with the
routed netlist of run 26 and wrote ``eco/netlist_edit.tcl``:

======================================= ======
Item                                    Count
======================================= ======
New registers (scan flops SDFHx1)       5
Cone cells of the patched synthesis     596
of which inverters onto a released net  47
Pins rewired                            389
======================================= ======

The rewired pins are the D inputs of 256 state-write bits (``st_data``,
GHASH and open block, cleared for an exhausted flow), the 128 chunk bytes of
the packer (payload and tag zeroed), the chunk's failed flag, and bank 9
bits 33 and 34 of the head and tail tokens. The cone is mostly NOR2 and AND2
gates for the zeroing (257) and the OA331 and OA222 multiplexers of the
chunk data (110). The goal on cells added is twice the cone with its
registers, 1,202.

Runs
----

Before any layout, structural hashing against release 1.1's synthesis put
21,681 cells into the cone and 4,486 pins on the rewire list. Synthesis of
the patched RTL had mapped unrelated logic in another way (an AO21 for an
AO32 in the walker's address) and renamed registers whose enable it
recognised (``$_DFF_P_`` against ``$_DFFE_PP_``). Matching by signatures
under random patterns, with register names taken without that suffix,
brought the cone to 598 cells.

Run 27 placed that edit and repaired timing and slew in the cone right after
placement, on placement estimates for every net. The estimates read 200
setup misses on released paths that the extracted routes of run 26 did not
have, and the flow read -73.2 ps after routing. The repair was moved to a
stage of its own on the extracted routes. The run also counted chains of
890 to 0 flops, because scan paths pass inverter pairs that the chain trace
did not follow; it now passes buffers and inverters.

Run 28 was the first with the repair stage. Sign-off's checks of the frozen
design, equivalence and timing gave:

::

    FAIL  equiv   1 of 9602 registers' next states differ from the synthesised netlist: u_cipher.exhausted
    FAIL  parasitics  10 of 49702 loaded nets have no or partial parasitics: _01674_, _03168_, ...
    FAIL  frozen  placement 1 changes: _51057_ (was 181.548 68.58 R0, is 181.602 68.58 R0)
    FAIL  electrical  2 pins over; worst eco_cell_446/B1 0.3323 ns (at most 0.32)

The edit had taken released signals by their name in release 1.1's
synthesis, and the layout does not keep a gate's function with its name:
repair had replaced the buffer ``_69196_`` by an inverter pair and left the
name on the second inverter, so the edit read the complement of the same
flow compare. Signals are now matched against the routed netlist itself,
which gave 596 cells. The ten nets with partial parasitics were those of the
two new token registers: the database keeps the brackets of a flat register
name escaped, and the new ones were made unescaped, which the timer reads as
a bus bit. ``_51057_`` moved by one site because repair legalized a cell it
had resized; released cells now stay locked through repair.

Run 29 stopped in the repair stage (``DPL-0038 Utilization greater than
100%``), because the fill had been locked before it was removed. Run 30 then
passed equivalence with the patched synthesis and the patched RTL, frozen,
parasitics and the electrical check at FF and TT, but not setup:

::

    FAIL  slack  setup/func/SS -0.008729 ns, u_tag.failed$_DFFE_PP_/QN to u_tag.u_pack.chunk_bytes[59]$_DFF_P_/D
    FAIL  electrical  3 pins over; worst eco_cell_481/A3 0.334 ns (at most 0.32)

The edit had hung the new multiplexer of chunk byte 59 on the sum output of
a released full adder 15 um away, whose old loads it no longer drives. The
repair stage had read +36.1 ps there, but the router moved that net's wire
to make way for others (wire capacitance 5.0 fF before, 7.5 fF after), and
the weak sum output then took 263 ps with a 315 ps slew. The repair stage
now aims at 40 ps of setup margin in the cone. In run 31 it inserted 81
buffers and resized 38 cells of the cone, and every check passed.

Result
------

Sign-off of run 31 with ``signoff/orford_txg_eco.toml``, which ``--record``
then wrote into ``runs/signoff.csv``:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS orford_txg-eco: 30 passed; not applicable: antenna, levels, faults, record

=================================== ============ ============
Figure                              Run 26       Run 31
=================================== ============ ============
Setup at SS                         +87.2 ps     +87.2 ps
Hold at FF                          +5.9 ps      +3.4 ps
Power                               48.99 mW     49.29 mW
Placed cells                        47,863       48,564
Cells added, moved, removed         —            701, 0, 0
Nets rerouted (sign-off's count)    —            3,016
=================================== ============ ============

The worst hold path moved to ``u_cipher.transport_open_block[5]`` to
``u_cipher.ct_open_block[5]``, a released path beside the new cells whose
wires the router moved; repair may not touch it, and it keeps 3.4 ps. The
edit stage removed the wires of 1,743 nets and the repair stage those of
213; the rest of the 3,016 are nets whose wires the router moved to make way.
The flow's own final report shows one slew of 320.26 ps against 320 ps at
``eco_cell_497/B`` on its estimate, which sign-off's electrical check, on its
own extraction, passes.

``make eco-equiv`` also proved the ECO's routed netlist equal to the patched
RTL with the project's own equivalence checker (``EQUIVALENT (exit 0)``, scan
enable held at 0, the 21 macros compared at their pins), outside ``make
signoff``.

The scan shift check passes on the ECO's netlist with the traced chains
(1,171, 1,169, 1,171, 1,170, 1,169, 1,169, 1,170 and 1,170 flops, and 216 in
the ring chain; five more than release 1.1) and still catches a cut chain.
The four-state reset check, the lookup trace (81 lookups at 5 cycles), the
release shapes, SLVT (11.4%) and floorplan checks pass on the ECO as well.

The SRAM clock check of the bench patch was seen to fail on a bad input: in
a scratch copy of the patched RTL with the test enable of ``u_bank00``'s
clock gate tied high, every bench run failed with ``clock edge at 20.475 ns
with ce_in low``, and the same on the fragment queue and on tag macro 0.
With it, the mutant that holds one SRAM's clock gate open, which survived in
release 1.1, is caught (27 of 30 and 19 of 20 on the patched RTL).

The first clean-checkout ``make signoff`` of the release candidate
(``ea6b4a5``) built both layouts with final DEFs identical to runs 26 and 31
and passed every own check on both, and release 1.1's sign-off, but the
ECO's sign-off failed its design, bench, coverage, mutants, gatesim, power,
macros, IR and goals checks: ``there is no file
build/eco/src/tb/orford_txg_tb.sv``. Only the synthesis needs the patched RTL
copy, so make had never made the testbench copy. ``make signoff`` now makes
both copies first (``7abb2cb``).
