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

R is the statement of work's sizing parameter, between 2 and 3. Each unit
adds 4,875 cells. Scan flops and the layout's repair and hold buffers add
10 to 25% on top of the synthesized count, so R = 3 lands nearest the planned
50,000 placed cells, and it also gives the 7-cycle throughput goal margin
(the cipher's own bench measured 7.000 cycles a block at R = 2, so any stall
would have missed the goal, and 4.666 at R = 3). The top sets ``UNITS = 3``.

The routed design later held 59,778 cells, 8,603 of them hold buffers (run
record "First layout and sign-off").
