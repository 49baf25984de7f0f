Clock tree, hold cells and top straps
=====================================

The layout of run 5 (commit b98afe0) signed off, but it left three things
short of the plan: the farthest port register sat 38.3 ps from the mean
clock arrival by sign-off (43.5 ps by the flow) against the plan's 30 ps,
8,759 of its 59,965 cells were hold buffers, and the worst static drop was
2.99% against a limit of 3%. Runs 6 to 14 in *Runs* took these on. Each
layout run takes about three minutes, and a whole sign-off about nine.

Port registers
--------------

The two late registers were ``u_cache.req_valid_q`` and
``u_cache.rsp_valid_q``, both on ``clkbuf_leaf_75_clk``. That leaf's input
arrived at 318 ps, against 269 to 296 ps for other leaves, because its net
also fed eight of the macros' own clock buffers. Those buffers stood at the
macros' clock pins, so the tree net carried up to 60 um of wire to each of
them. Every register behind that net was late.

We tried two repairs after the tree first. Moving a late port register to a
leaf near the mean worked on the old placement (run 6, 18.6 ps), but once
the delay cells below changed the placement, the only such leaves lay 100
to 200 um away (run 7, 40.4 ps). A buffer of its own, hung one level up the
tree, made the register later still (run 8, 51.6 ps), because the tree
there is a chain of heavily loaded leaves. We stopped that run at the clock
tree.

The fix is at the cause. Each macro buffer now stands beside the leaf that
it is fed beside and drives the long wire itself, so the tree net sees one
short stub. The port registers came to 19.7 ps in the flow without any move
(run 9), and 14.4 ps by sign-off on the final layout. The move to a leaf
within 30 um stays in ``flow/cts.tcl`` for a register still more than
20 ps out, and did nothing in runs 9 to 13.

Hold cells
----------

Most hold buffers were BUFx2 and BUFx4, which add little delay at FF.
The kit's HB1xp67 to HB4xp67 delay cells fall under the barred ``*xp*``
sizes. Allowing them everywhere (run 7) cut the hold buffers to about
6,500, but placement and setup repair also used some 1,100 of them on data
paths. Run 10's whole sign-off then failed on slew::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst hold12128/Y 0.3459 ns (at most 0.32),
                 hold12123/Y 0.3343 ns (at most 0.32)

``hold12128`` was an HB1xp67 driving write data to banks 1 and 3, 40 um
apart. The route stage now repairs design rules once more after hold repair
(run 11), which passed. Since then setup repair runs first with the delay
cells barred, and hold repair alone may add them (run 13). Barring them
again before the slew repair (run 12) swapped them back to buffers and left
2.1 ps of hold, so they stay allowed for it.

We also fed each macro's clock buffer from one tree level above its leaf,
so that the macros clock ahead of the registers and their inputs need less
hold delay (run 14, at 4 threads rather than the flow's 8). It saved 526
hold buffers, but the flow's setup fell from +40.5 to +30.5 ps and hold from
+9.6 to -0.01 ps, a miss on a scan input, so we kept the macros at the registers'
level.

Top straps
----------

M8 and M9 carry only the supply, so their straps went from 1.6 um to
2 um, the widest that the kit's rules take (3.2 um stopped the grid builder
with PDN-0107). The worst drop on VDD fell from 20.96 mV (2.99%) to
16.54 mV (2.36%) with the same bump sites, and the tag cluster is still the
peak.

Results
-------

=================================== ==================== ====================
Sign-off figure                     Run 5 (b98afe0)      Run 13 (16896b6)
=================================== ==================== ====================
Setup at SS, ``func``               +60.4 ps             +41.4 ps
Hold at FF                          +12.1 ps             +10.1 ps
Port registers from the mean        38.3 ps              14.4 ps
Clock skew                          62.8 ps              33.5 ps
Static drop, VDD                    2.99%                2.36%
Placed cells                        59,965               57,359
Hold buffers (flow's count)         8,759                5,864
Cell area                           9,056 um2            8,752 um2
DRC, router, LVS                    0, 0, clean          0, 0, clean
Verdict                             SIGNOFF PASS         SIGNOFF PASS
=================================== ==================== ====================

Setup lost 19 ps. The worst paths in both runs are input ports into clock
gate enables (``fil_rsp_valid`` into the response gate of the cache,
``dsc_valid`` into the walker's cursor gate), whose clock pins sit well
ahead of the mean arrival that the port budgets count from. Hold is now
worst on ``fil_rsp_data`` into the cache's response register (+10.1 ps).
Run 5's clock skew comes from a second whole sign-off of the same layout,
rebuilt from b98afe0, which gave SIGNOFF PASS and the same slack and drop.
