Runs
====

Each row is one run of the layout flow on the full netlist, with sign-off's
figures where a sign-off run was made on it. WNS and hold are at SS and FF.
Sign-off's figures come from its own extraction, and the flow's (rows marked
flow only, and run 8 at the clock tree) from the flow's own. A commit is
given where the run's scripts were committed as they ran. "Off" is the
farthest port register from the mean clock arrival, against the plan's
30 ps.

=== ======= =========================== ======= ======= ======== ======== ========== ====== ============== =====================================================================
Run Commit  Stage reached               WNS, ps TNS, ps Hold, ps Overflow Router DRC Cells  Cell area, um2 Note
=== ======= =========================== ======= ======= ======== ======== ========== ====== ============== =====================================================================
1           routed, whole sign-off      +33.6   0       +5.6     0        0          59,778 9,024          first layout; bench not built yet
2           routed, power and IR        +12.5   0       +5.8     0        0          —      —              M5 at 2.7 um; IR 2.35% over M9 straps
3           routed, power and IR        +7.5    0       +12.2    0        0          —      —              M8, M9 at 10.8 um; bumps; IR 3.46%
4           routed, whole sign-off      +80.6   0       +12.1    0        0          —      9,055          M7 at 5.4 um, tags apart; IR 2.99%; port buffer missing
5   b98afe0 routed, ECO, whole sign-off +60.4   0       +12.1    0        0          59,965 9,056          SIGNOFF PASS; port registers 38.3 ps off the mean
6           routed, ECO (flow only)     +10.9   0       +7.7     0        0          60,047 —              late port registers moved to leaves; 18.6 ps off
7           routed, ECO (flow only)     +30.3   0       +9.2     0        0          57,751 —              delay cells allowed; only leaves 100 um away qualify; 40.4 ps off
8           clock tree (flow only)      −70.7   —       +14.7    —        —          —      —              own buffer for a late register; 51.6 ps off; stopped
9           routed, ECO (flow only)     +20.0   0       +0.4     0        0          56,728 —              macro clock buffers beside their leaves; 19.7 ps off
10          routed, ECO, whole sign-off +39.2   0       +10.5    0        0          57,017 8,700          M8, M9 at 2 um; IR 2.37%; slew over at 3 delay cells
11  0b6c4b7 routed, ECO, whole sign-off +39.7   0       +8.1     0        0          57,019 8,700          slew repair after hold repair; SIGNOFF PASS
12          routed, ECO (flow only)     +42.4   0       +2.1     0        0          57,358 —              delay cells for hold repair alone, barred again for slew repair
13  16896b6 routed, ECO, whole sign-off +41.4   0       +10.1    0        0          57,359 8,752          delay cells kept for slew repair; SIGNOFF PASS; 14.4 ps off; IR 2.36%
14          routed, ECO (flow only)     +30.5   0       −0.01    0        0          56,664 —              macro clocks one tree level earlier, 4 threads; not taken
15          routed, ECO (flow only)     +31.6   0       +5.8     0        0          52,527 —              R = 2 (8883631), flow of run 13; 6,408 hold buffers
16          routed, ECO (flow only)     +14.2   0       +8.8     0        0          50,807 —              hold repair from global routes, ECO round; chains by leaf arrival
17          routed, ECO (flow only)     +28.1   0       +2.7     0        0          48,485 —              hold repair of missed ends only, aimed at the margin
18          routed, ECO (flow only)     +48.7   0       +2.3     0        0          47,867 —              macros one level up, buffer beside the leaf; 30.0 ps off; not taken
19          routed, ECO, whole sign-off +68.6   0       −1.4     0        0          47,166 7,563          buffer beside the shared tree buffer; hold missed at u_bank10 data
20  0507bc3 routed, ECO, whole sign-off +68.5   0       +1.5     0        0          47,319 7,574          ECO hold round at 6 ps; SIGNOFF PASS; 20.4 ps off; IR 2.39%
21          routed, ECO, slack only     +68.5   0       +5.7     0        0          47,468 —              run 20 from extraction on, ECO on the open extractor's parasitics
22          routed, ECO (flow only)     +37.8   0       +6.1     0        0          —      —              SRAM clocks gated, gate at the leaf's parent; 2,972 hold buffers; not taken
23          routed, ECO (flow only)     +27.7   0       +6.1     0        0          —      —              gates two levels up, straight on the tree; 47.2 ps off; not taken
24          routed, ECO, power only     +30.3   0       +6.1     0        0          —      —              gates two levels up behind one buffer a feed; 17.3 ps off; 49.9 mW
25          routed, ECO (flow only)     +38.6   0       +6.1     0        0          —      —              bad flags clocked in rows of 16
26  284a964 routed, ECO, whole sign-off +87.2   0       +5.9     0        0          47,863 7,606          runs 21 and 25 together; power 48.99 mW; 19.2 ps off; IR 0.73%
27          functional ECO (flow only)  -73.2   —       +2.7     —        0          —      —              release 1.2 edit, repair at placement on estimates; not taken
28          functional ECO, checks only +2.7    0       +3.8     0        0          —      —              equivalence fails at u_cipher.exhausted; 10 nets partial; 1 cell moved
29          functional ECO (flow only)  —       —       —        —        —          —      —              repair stage stopped, DPL-0038 (fill locked before removal)
30          functional ECO, checks only -8.7    -8.7    —        0        0          —      —              equivalence, frozen pass; chunk_bytes[59] misses setup; slew 0.334 ns
31          functional ECO, whole       +87.2   0       +3.4     0        0          48,564 7,673          release 1.2; 701 cells added, none moved; power 49.29 mW
32          timing of run 31 at 800 ps  −21.9   −455.5  +3.4     —        —          48,564 7,673          plan's measurement: 64 endpoints fail (AES rounds, sequencer, key, packer)
33  3740856 routed, timing groups       +18.6   0       +6.0     0        0          —      7,846          800 ps: synthesis at the grade, flow unchanged; SLVT 14.5%; not taken
34          routed, whole sign-off      +34.3   0       +6.0     0        0          49,618 7,848          release 1.3: walker's queued lookup; both grades pass; 51.21 mW at 800 ps
35          routed (flow only)          +30.6   0       +6.1     0        0          —      —              50 spare islands; reach 43.7 um in the north-west corner; not taken
36          routed, whole sign-off      +26.7   0       +6.0     0        0          50,116 7,938          release 1.4: 61 spare islands; both grades pass; 51.64 mW at 800 ps
37          metal-only, whole sign-off  +26.7   0       +5.8     0        0          50,116 7,938          release 1.5 on run 36: 6 spares, 17 nets on M2 to M4; frozen passes; both grades
38          routed (flow only)          +43.8   0       +6.1     31       0          —      —              release 1.6 netlist on the specification's outline, rows at 2.70 um
39          routed, whole sign-off      +8.0    0       +6.1     55       0          —      7,874          compact outline, first placement; ring far from its pins; 42 islands
40          routed, whole sign-off      +21.9   0       +4.3     —        0          —      7,982          spec: channel-end and mouth islands, splice; 10 spare-only leaves
41          placement (stopped)         —       —       —        —        —          —      —              compact: blockage over end caps in the fragment queue's slot
42          routed (flow only)          +33.7   0       +6.2     —        0          —      —              compact: slot rows removed; logic 30.2 um from spares
43          routed, whole sign-off      +19.6   0       +4.5     —        0          —      7,958          compact: fill islands, 63 in all; 7 spare-only leaves
44          routed (flow only)          +13.1   0       +6.1     —        0          —      —              spec: fill islands, 74 in all; 13 spare-only leaves; not taken
45  18c34e1 routed, whole sign-off      +43.0   0       +6.1     39       0          50,210 7,924          release 1.6, specification's outline: far spare flops on neighbours' leaves
46  18c34e1 routed, whole sign-off      +34.7   0       +5.9     71       0          50,396 7,934          release 1.6, compact outline: the same; 32,599 um2
47  0575f53 metal-only trial, groups    +44.4   0       +6.1     —        0          50,210 7,924          trial on run 45: 7 spares, 19 nets, masks M1 to M7; deck: M4.S.5 +2
48  0575f53 metal-only trial, groups    +33.1   0       +5.9     —        0          50,396 7,934          trial on run 46: 7 spares, 18 nets, masks M1 to M6; deck: M4.S.5 +2
49  519dec3 metal-only trial, groups    +43.0   0       +6.1     —        0          50,210 7,924          trial on run 45, wiring kept: 21 cuts, 12 taps, masks M1 to M4; deck: M4.S.5 +6
50  519dec3 metal-only trial, groups    +34.1   0       +5.9     —        0          50,396 7,934          trial on run 46, wiring kept: 21 cuts, 11 taps, masks M1 to M4; deck: M4.S.5 +4
51          routed (flow only)          −25.5   —       +6.1     —        —          —      —              compact, release 1.9 RTL (40e392b): hold buffers on dsc_data delay the lookup bypass
52          routed (flow only)          +6.7    —       +5.9     —        —          —      —              compact, lookup registered first (25eaa60); spec +13.2 ps
53          routed (flow only)          −53.6   —       +6.1     —        —          —      —              spec, flow of release 1.9: fil_rsp_valid into a clock gate enable; compact +21.5 ps
54          routed (flow only)          −1.5    —       +6.1     —        —          —      —              compact, response gate on ready (2b287d8): hold buffers after the cursor's mux
55          routed (flow only)          −13.6   —       +6.1     —        —          —      —              compact, descriptor registered (b86f193): repair held back by scan_en ends
56  349e031 routed, whole sign-off      +28.5   0       +5.8     84       0          51,213 8,114          release 1.9, specification's outline: setup repair with scan_en at 0
57  349e031 routed, whole sign-off      +33.5   0       +6.1     1,201    0          52,766 8,205          release 1.9, compact outline: the same; tightest cell 116%
=== ======= =========================== ======= ======= ======== ======== ========== ====== ============== =====================================================================

A dash is a figure that was not recorded. Runs 2 and 3 were judged on the
flow's own figures (WNS, hold) and sign-off's power and IR checks alone. Run
1's WNS and hold are sign-off's; the flow read +30.0 and +9.8 ps. Run 10 ran
the whole sign-off on a copy of the configuration that pointed at its own
layout folder. Runs 1 to 5 are described in the records *First layout and
sign-off*, *Power grid against the bump sites* and *ECO: port buffer*, and runs 6 to 14
in *Clock tree, hold cells and top straps*. Runs 15 to 20 are at R = 2 on the
outline fixed at 8883631, and the record *Hold cells by endpoint class*
describes them. Their WNS and hold are the flow's on ``clk`` paths where no
sign-off ran.

Runs 21 to 26 belong to the power recovery after release 1.0, described in
the records *Power recovery* and *Hold cells by endpoint class*. The WNS and
hold of runs 22 to 25 are the flow's worst over both corners from its closing
report, on the router's own extraction, and run 24's power is sign-off's
power check alone.

Runs 27 to 31 are the functional ECO of release 1.2 on run 26's final
database, described in the record *Functional ECO of release 1.2*. Run 31 is
the layout of release 1.2, and its figures are kept with its release commit
``7abb2cb``.

Runs 32 to 34 belong to the 1.25 GHz grade and are described in the record
*Closure at 800 ps*. Their WNS is at 800 ps. Run 34 is the layout of release
1.3, signed off at both grades, and its figures are in ``runs/signoff.csv``
of its release commit ``ea38c80`` under ``orford_txg`` (1.1 GHz, +83.3 ps
of setup, 49.57 mW) and ``orford_txg_1250``. Run 33's cell area is sign-off's, from a run that
stopped at the power check.

Runs 38 to 46 are release 1.6, described in the record *Area recovery: the
compact outline and the spare fixes*. Their WNS is at 800 ps. Sign-off's
figures of runs 45 and 46, the layouts of release 1.6, are in
``runs/signoff.csv`` under ``orford_txg``, ``orford_txg_1250``,
``orford_txg_compact`` and ``orford_txg_compact_1250``, and their verdict
lines in the release's excerpt.

Runs 47 and 48 are the metal-only trials of release 1.7 on runs 45 and 46,
described in the record *Metal-only trial on release 1.6*. Their WNS is
sign-off's at 800 ps, from the trial configurations' timing group, and their
cells are the bases', since a metal-only revision adds none. Neither is a
release layout.

Runs 49 and 50 are the same trials of release 1.8, whose revisions keep the
touched nets' wiring and change M1 to M4 and V1 to V3 only, described in
the record *Metal-only revision on M1 to M4*. Their figures are taken the
same way.

Runs 35 and 36 add the spare cell islands to the layout of release 1.3 and
are described in the record *Spare cells in the layout*. Their WNS is at
800 ps. Run 36 is the layout of release 1.4 and the base of release 1.5. Run 37 is
release 1.5, the metal-only revision of run 36, described in the record
*Metal-only revision*.

Run 26 is the layout of release 1.1. Its figures are in ``runs/signoff.csv``
of ``284a964`` and its verdict lines in ``runs/signoff_release_284a964.txt``. Run 20, the
layout of release 1.0, keeps its verdict lines in
``runs/signoff_release_412a498.txt`` and ``runs/signoff_0507bc3.txt``, run 13,
the signed-off layout at R = 3, in ``runs/signoff_16896b6.txt``, and run 5 in
``runs/signoff_b98afe0.txt``.
