Trial synthesis: S-box form and round-unit count
================================================

We synthesized one ``txg_aes_unit`` with each S-box form, then the whole slice
at R = 2 and R = 3, all with LVT cells at the SS corner, at 909 ps, with
registers kept by name. Figures are synthesis estimates (wires by the
estimate of layout, ideal clocks), and the choice below rests on synthesis
slack. The single unit was placed in both forms later, and the run record
"Placement of one AES unit" gives the placed slack and what it means for
this choice.

========================== ============ ========= ====================== ============================
Run                        Cells        Area um2  Slack, layout estimate  Worst path, ideal clocks
========================== ============ ========= ====================== ============================
AES unit, composite S-box  5,319 (655)  679.2     +3 ps                  -25.9 ps, round path
AES unit, table S-box      8,733 (655)  828.6     +0 ps                  -23.4 ps, key path
Slice, R = 2, composite    42,307       18,006    +1 ps
Slice, R = 3, composite    47,182       18,774    -2 ps
========================== ============ ========= ====================== ============================

Register counts are in parentheses. Areas include the 11,948 um2 of macros
for the slice runs.

The two S-box forms came out within a few picoseconds of each other, and the
table form costs 3,400 more cells a unit, so we kept the composite form. The
plan had expected about 7,000 cells for a composite unit and 20,000 for a
table unit; the synthesized units are far smaller, which is why the slice at
R = 2 came to 42,000 cells and not the planned 50,000.

R is the statement of work's sizing parameter, between 2 and 3, and is set
to come nearest the planned 50,000 placed cells. We first chose R = 3,
expecting scan and the layout's buffers to add 10 to 25% to the synthesized
count. The layouts since then measured it, and R = 2 is the nearer one:

=== =========== ================= =================== ============ ===============
R   Synthesized Placed, placement Placed, routed      Hold buffers Workload, cycles
                stage                                              a block
=== =========== ================= =================== ============ ===============
3   46,817      51,042            57,359 (run 13)     5,864        5.011
2   41,773      45,747            52,527 (run 15)     6,408        6.989
=== =========== ================= =================== ============ ===============

Each round unit adds about 5,000 synthesized cells, and the routed design
holds 1.23 to 1.26 times the synthesized count. Run 15 is the layout flow
of run 13 on the netlist with ``UNITS = 2``, before the hold work that
followed (run record *Hold cells by endpoint class*). The workload figures
are the bench's ``+test=workload`` run (sign-off's bench check, figure
``bench_cycles_per_block``), whose goal is 7.0 with 256-bit keys.

At R = 2 the two units give exactly one block every 7 cycles, so the
workload has no margin beyond what the measured window leaves: 2,554 blocks
in 17,850 cycles, 28 cycles under the bound, because the window runs from
the first output beat to the last. We planted one idle AES cycle at the first
block of every fragment in a scratch copy of the sequencer (the first issue
after each fragment's issue context loads was held back one cycle) and ran
the bench there. The workload figure went from 6.989 to 6.992 (17,858
cycles), still under 7.0, since the window holds 21 fragments and the held
cycle cost only 8 cycles in all. A stall at every switch would have to cost
about two cycles to miss the goal. The copy was not committed.

The top sets ``UNITS = 2``.

Release 1.3
-----------

Release 1.3 carries release 1.2's exhausted state in the RTL and adds the
walker's queued lookup register (review row 42). Both syntheses below are at
800 ps with the 1.25 GHz SDC, as the layout of release 1.3 is built:

================================== =========== ========= ===========
RTL                                Synthesized Registers Area, um2
================================== =========== ========= ===========
release 1.2's function (run 33)    43,487      9,581     18,153
with the queued lookup (run 34)    43,602      9,643     18,182
================================== =========== ========= ===========

The queued lookup adds 61 data bits, its valid bit and 53 other cells. The
same RTL as run 33 synthesized at 909 ps gave 41,919 cells and 17,910 um2, so
synthesis at 800 ps costs 3.7% more cells and 1.4% more area.
