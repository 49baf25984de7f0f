Hold cells by endpoint class
============================

With R = 3 (run 13), 5,864 of the 57,359 placed cells were hold buffers. The
same flow on the netlist with R = 2 (run 15) placed 52,527 cells, 6,408 of
them hold buffers, so one cell in eight was there only for hold. Before we
changed the flow, we counted them by the class of endpoint that each serves
and read the paths behind the largest classes.

``make hold-report`` (``flow/hold_report.tcl``) does the count on the final
database at FF with the final parasitics, in a session with that corner
alone. Each hold buffer counts a share to every timing endpoint that it
reaches, and each endpoint's worst hold path gives the clock arrival at
launch (for an input port, its input delay, which is the mean arrival) and
at capture, the library hold time, the delay of the hold cells on the path,
and the slack. The figures below are medians over the endpoints of a class.
Every path also carries 8 ps of hold uncertainty.

Before
------

Run 15, R = 2, the flow of run 13 (hold repaired in the clock tree and
route stages to a margin of 15 ps):

============================== ===== ========= ====== ======= ======== ========== ======= =====
Class (mode)                   Cells Endpoints Launch Capture Lib hold Hold cells Slack   Worst
============================== ===== ========= ====== ======= ======== ========== ======= =====
register to register (func)    3,412 2,654     161.0  185.7   5.9      13.0       28.6    16.7
macro write data (func)        1,583 1,044     166.7  211.9   50.0     72.0       52.0    17.8
scan input (shift)             746   677       162.3  186.8   6.2      14.6       26.6    16.4
input port (func and shift)    520   317       162.8  192.3   5.5      45.5       25.5    6.6
macro address (func)           123   158       161.1  211.9   50.0     58.4       54.2    21.8
macro chip select (func)       16    15        166.7  213.3   50.0     51.4       46.1    32.8
macro write enable (func)      8     6         168.5  210.3   50.0     70.4       36.4    27.1
============================== ===== ========= ====== ======= ======== ========== ======= =====

Times are in ps. Run 13 (R = 3) gave the same picture: 2,597 cells for
register to register, 1,610 for macro write data, 809 for scan inputs and
714 for input ports.

Causes
------

No endpoint that a hold cell served came closer than 6.6 ps to failing, and
the medians sat 25 to 50 ps above zero. Three things put them there.

The router's hold repair pads, by default, ends that meet the margin
narrowly, and aims past the margin at those that miss it. With the flow's
15 ps margin, a link of scan chain inside one leaf, such as
``u_cipher.unit[0].u_aes.state[23]`` to ``state[20]/SI`` in run 13, which
meets hold by 11.3 ps on its own, got an HB1 and ended at 25.8 ps. Even with a
5 ps margin (the route stage of run 16, replayed), 1,591 flop data pins lay
between 0 and 15 ps at FF before repair, and all but 141 of them lay above
15 ps after it.

Hold was first repaired right after the clock tree, on the placement's wire
estimate. That estimate gave the wire from a macro's clock buffer to the
macro 45 ps (``clkbuf_macro_7`` to ``u_bank07``, FF), where the routed wire
gives 20 ps, so every macro input was padded for a capture clock that
arrived 25 ps later than it does.

The macros were clocked late. Each macro's clock buffer hung on the same
net as the nearest leaf buffer and drove a wire of 30 to 60 um to the macro,
so at SS the macros were clocked 5 to 62 ps after the mean register arrival
(321.7 ps), and at FF the median write data pin captured 45 ps after the
register that launched it. The fakeram view's hold time is 50 ps at every
corner. On the global routes ``u_bank07`` missed hold by 52.8 ps at
``wd_in[58]`` at FF and by 35.8 ps at SS, so each write data pin took two to
four delay cells.

The scan chains were cut along the clock tree's leaves in serpentine
order, so a link between two leaves launched as often as not from a leaf
clocked ahead of the one it fed. A median capture 24 ps after launch, with
the 8 ps uncertainty and 6 ps of hold time, is more than a scan flop's clock
to output covers, so 677 scan inputs took 746 delay cells.

The input ports are timed from the mean arrival with a minimum input delay
of 0, which is the specification's budget. A port register captures at FF
some 30 ps after that mean (its own spread and the 5% late derate on 190 ps
of tree), so each input path needs about 45 ps of its own. We left this
class as the budgets make it.

Fixes
-----

* Hold repair mends only the ends that miss the margin and aims at the
  margin itself (an option of the router's own, in ``tools/``).
* Hold is repaired from global routing on, to 5 ps, and once more in the ECO
  stage on the extracted detailed routes. The clock tree stage repairs setup
  only.
* Each macro's clock buffer takes its input one tree level above the leaf
  beside it, and stands beside the tree buffer whose input it shares
  (``macro_clock_lead`` in ``flow/settings.tcl``). The macros are now
  clocked at 281 to 316 ps at SS, before the mean of 321 ps, with at least
  133 ps of setup left into every macro input and 146 ps on the tag read
  paths.
* Within each scan chain, the leaves run from the latest clock arrival to
  the earliest, each leaf's flops in serpentine order. Global routing's wire
  length went from 619.4 to 622.5 mm with this change alone (run 16).

No constraint, budget, uncertainty or derate changed.

Runs
----

==== ============================================================ ===== ====== ====== ======
Run  Change                                                       Hold  Placed Setup  Hold
                                                                  cells cells  (flow) (flow)
==== ============================================================ ===== ====== ====== ======
15   R = 2, flow of run 13                                        6,408 52,527 +31.6  +5.8
16   hold from global routing on, 5 ps, ECO round at 2 ps;        4,749 50,807 +14.2  +8.8
     chains ordered by leaf arrival
17   repair of missed ends only, aimed at the margin              2,432 48,485 +28.1  +2.7
18   macros one level up, buffer beside the leaf                  1,648 47,867 +48.7  +2.3
19   macros one level up, buffer beside the shared tree buffer    1,092 47,166 +60.9  +2.2
20   ECO round at 6 ps                                            1,245 47,319 +60.9  +6.1
21   ECO round on the open extractor's parasitics, 6 ps           1,394 47,468 +64.8  +5.7
==== ============================================================ ===== ====== ====== ======

Setup and hold are the flow's worst on ``clk`` paths at SS and FF. The flow
leaves ``scan_en`` free so that shift paths get hold repair, and so it also
times ``scan_en``, with its 40% budget, into the ring's scan enable pins
under the one-period bound between the clocks. That path read -0.3 ps in run
15 and +22.4 ps in run 20. It exists in no mode of the sign-off, which holds
``scan_en`` at 0 in ``func`` and shifts at 10 ns.

Run 18 was not taken: its macro buffers stood beside the leaf near the macro
but took their input from the net a level above, so that net grew a wire to
each of them, and the registers behind it arrived later. Seven port
registers ended 27 to 30 ps after the mean at the clock tree stage, against
the plan's 30 ps. Run 19 moved the buffers to the tree buffer whose input
they share, which put the farthest port register at 23.2 ps.

Run 19's whole sign-off failed hold at FF by 1.4 ps at
``u_cache.u_bank10.u_ram/wd_in[2]`` (three endpoints, both modes), a path
with no hold cell that the flow read at +2.4 ps. Sign-off's extraction gave
its two nets 0.3 and 0.4 fF less, so the data arrived 2.3 ps sooner, and the
macro clock 1.4 ps later. Over the whole block, the router's extraction of
run 20's final DEF holds 92.6 pF of net capacitance, and OpenROAD's, which
sign-off runs, 85.0 pF from the same DEF and the same extraction rules (both
run by us on that DEF), so the flow reads short paths slower than sign-off
does. The ECO round now repairs to 6 ps (run 20), which
added 153 hold cells. Run 20 passed the whole sign-off (``SIGNOFF PASS
orford_txg: 29 passed``, ``runs/signoff_0507bc3.txt``) with +68.5 ps of setup
at SS and +1.5 ps of hold at FF, again at ``u_bank10``'s write data
(``u_tag.st_data[156]`` to ``wd_in[28]``), which the flow read at +6 ps. The
margin is thin, and it is listed among the weaknesses of *Release 1.0*.

After
-----

Run 20, the layout of the sign-off below:

============================== ===== ========= ====== ======= ======== ========== ======= =====
Class (mode)                   Cells Endpoints Launch Capture Lib hold Hold cells Slack   Worst
============================== ===== ========= ====== ======= ======== ========== ======= =====
register to register (func)    538   559       161.1  189.5   6.0      11.9       19.0    11.9
macro write data (func)        340   273       164.2  175.8   50.0     39.2       32.4    9.4
input port (func and shift)    300   285       161.0  191.8   5.3      36.0       11.3    3.8
macro address (func)           36    30        159.1  184.7   50.0     38.3       46.3    11.3
scan input (shift)             22    21        160.9  184.7   6.2      16.0       20.1    14.9
macro write enable (func)      6     3         167.8  179.6   50.0     15.7       25.3    15.2
macro chip select (func)       4     4         168.0  187.5   50.0     0.0        33.6    31.6
============================== ===== ========= ====== ======= ======== ========== ======= =====

Hold cells fell from 6,408 to 1,245 and placed cells from 52,527 to
47,319.

Extraction for the ECO
----------------------

Run 20's ECO round repaired hold on the router's own extraction, which holds
9% more net capacitance than sign-off's, so short paths arrived later in the
flow than at sign-off. On run 20's final layout, with its own parasitics, the
flow read the twenty worst hold endpoints at FF 1.2 to 5.3 ps better than
sign-off did (``u_bank10``'s ``wd_in[28]`` at +6.7 ps against +1.5 ps).

The routed stages (``5_route`` for the ECO, ``6_final`` for the closing
reports and the hand-off) are now extracted by the open tool that sign-off
runs, with sign-off's cut resistances and the kit's rules (``flow/extract.tcl``,
``EXTRACT_RUN`` in ``flow/layout.mk``). It reads the stage's DEF, because it
can't read the router's database (``incompatible database schema revision
0.139 > 0.129``). On run 20's final DEF its SPEF came out the same as
sign-off's, byte for byte apart from the date. The ECO session and the closing
reports read it with ``read_spef -corner`` for each corner, before the
constraints and again after them as sign-off does, so that the port budgets
count from the routed clock arrivals. The ECO's margin stays at 6 ps, but it
is now kept for the chip's flat timing of the slices, which can read hold
inside a block 4 to 6 ps worse than the block alone, and no longer for the
extraction.

Run 21 reran extraction, the ECO and the later stages (``make layout``, 2
minutes on 8 threads) on run 20's routed database, and sign-off's
``parasitics`` and ``slack`` groups on the result (2 minutes). ``make
hold-compare`` (``flow/hold_compare.tcl``) times the final layout at FF in the
router with the flow's SPEF, one mode a session, and sets every endpoint's hold
slack against sign-off's. The twenty worst in ``func``, in ps:

============================================== ====== ======== ==========
Endpoint                                       Flow   Sign-off Difference
============================================== ====== ======== ==========
``u_cache.u_bank08.u_ram/wd_in[29]``           5.68   5.72     -0.05
``u_cipher.transport_key[151]$_DFF_P_/D``      5.85   5.88     -0.03
``u_cipher.transport_key[146]$_DFF_P_/D``      6.09   6.12     -0.03
``u_tag.tail_token[547]$_DFF_P_/D``            6.17   6.13     +0.04
``u_cipher.transport_key[186]$_DFF_P_/D``      6.12   6.14     -0.02
``u_tag.key_block[125]$_DFF_P_/SI``            6.22   6.14     +0.08
``u_cipher.transport_hash_key[2]$_DFF_P_/D``   6.12   6.17     -0.05
``u_cipher.ct_hash_key[35]$_DFF_P_/D``         6.16   6.17     -0.01
``u_tag.item_data[53]$_DFF_P_/D``              6.18   6.17     +0.00
``u_cipher.transport_key[169]$_DFF_P_/D``      6.14   6.17     -0.03
``u_cache.u_tag0.u_ram/wd_in[22]``             6.05   6.18     -0.13
``u_stitcher.u_stage_hi.u_ram/wd_in[5]``       6.23   6.19     +0.04
``u_stitcher.u_stage_hi.u_ram/wd_in[9]``       6.24   6.20     +0.05
``u_cache.u_bank04.u_ram/wd_in[33]``           6.20   6.20     +0.00
``u_cipher.ct_length[2]$_DFF_P_/D``            6.18   6.22     -0.04
``u_stitcher.u_stage_hi.u_ram/wd_in[58]``      6.21   6.22     -0.01
``u_tag.item_data[21]$_DFF_P_/D``              6.24   6.24     +0.00
``u_cipher.transport_hash_key[34]$_DFF_P_/D``  6.19   6.24     -0.05
``u_stitcher.u_stage_lo.u_ram/wd_in[9]``       6.27   6.25     +0.02
``u_stitcher.u_stage_lo.u_ram/wd_in[5]``       6.27   6.25     +0.01
============================================== ====== ======== ==========

They agree within 0.13 ps, and ``shift`` gives the same twenty with the same
figures. Below 10 ps at sign-off, all 684 register and macro pins agree within
0.6 ps, and over all 20,543 of them the flow is never more than 0.34 ps
better than sign-off. It is up to 16 ps worse on 1,766 pins that keep 14 ps or
more at sign-off, where the router's timer gives some AND-OR cells (AO332 and
AO32 on ``u_cipher.unit[1].u_aes.state[7]``) a shorter early delay. The 371
output ports read about 17 ps worse in the flow (29.0 against 46.4 ps at
``out_tdata[22]``), because the two timers pick different reference registers
for the output delays and the router counts from the late arrival there.

==================================== ======== ========
                                     Run 20   Run 21
==================================== ======== ========
Hold buffers                         1,245    1,394
Of them added in the ECO round       183      332
Placed cells                         47,319   47,468
Largest difference, twenty worst     5.26 ps  0.13 ps
Flow's hold at FF                    +6.1 ps  +5.7 ps
Sign-off's hold at FF                +1.5 ps  +5.7 ps
Sign-off's setup at SS               +68.5 ps +68.5 ps
==================================== ======== ========

Sign-off's worst hold is now ``u_tag.st_data[29]`` to ``u_bank08``'s
``wd_in[29]`` (``hold/func/FF: 0.005725 ns``), and its extraction holds
85.06 pF. Only the ``parasitics`` and ``slack`` groups were run on run 21, not
the whole sign-off, and ``make handoff`` and ``make hold-report`` were not
rerun on it.

Release 1.1
-----------

Run 26, the layout of release 1.1, has the SRAM clock gates and the bad-flag
rows of the power recovery (*Power recovery*) on the flow of run 21. Its
whole sign-off gave +5.9 ps of hold at FF, at ``u_bank08``'s ``wd_in[19]``
(``hold/func/FF: 0.005895 ns``). ``make hold-compare``, set against that
run's timing, gave these largest differences in both modes::

   largest difference: 0.11 ps over these 20, 16.50 ps over all 20580 register and macro pins, 16.61 ps over 371 output ports
   endpoints timed by sign-off only: 0, by the flow only: 0

Set against release 1.0's sign-off timing instead, a layout that it does not
belong to, the check failed as it must::

   Error: hold_compare.tcl, 102 hold_compare: the flow and sign-off differ by 51.60 ps at the worst endpoints (tolerance 1.0 ps)

``make hold-report`` on run 26 counts 1,526 hold cells:

============================== ===== ========= ====== ======= ======== ========== ======= =====
Class (mode)                   Cells Endpoints Launch Capture Lib hold Hold cells Slack   Worst
============================== ===== ========= ====== ======= ======== ========== ======= =====
register to register (func)    534   546       155.7  190.7   5.9      12.7       14.8    8.0
macro data (func)              484   390       162.0  174.2   50.0     38.1       34.1    6.0
input port (func and shift)    463   312       159.6  187.7   5.4      37.9       15.5    6.3
scan input (shift)             27    26        159.6  184.9   6.0      15.2       21.4    13.0
macro address (func)           8     4         159.3  173.2   50.0     45.0       49.9    11.7
macro chip select (func)       7     3         161.0  180.7   50.0     24.5       38.6    29.8
macro write enable (func)      2     1         152.8  177.1   50.0     43.8       30.1    30.1
============================== ===== ========= ====== ======= ======== ========== ======= =====

The input ports take 163 more cells than in run 20 and the macro write data
144 more. The flow now reads these short paths as fast as sign-off does, where
run 20's ECO saw them 4 to 5 ps slower, so more of them fall under the
margin.

Not tried
---------

We did not clock the macros two levels up, which the setup into the data
banks (133 ps at SS) would allow, nor bound the tree's skew below 30 ps for
the register-to-register class, whose capture still arrives a median 28 ps
after launch at FF, most of it the 5% derates on the branches below the
clock gates. Lockup latches were not needed once the chains followed the
leaf arrivals.
