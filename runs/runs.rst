Runs
====

Each row is one run of the layout flow on the full netlist, with sign-off's
figures where a sign-off run was made on it. WNS and hold are at SS and FF
respectively; the flow's figures come from its own extraction, sign-off's
from its own.

==== ============================= ========= ========== ========== ===== ======== ========= =============== ===================================
Run  Stage reached                 WNS, ps   TNS, ps    Hold, ps   Over- Router   Cells     Area, um2       Note
                                                                   flow  DRC               (cells / die)
==== ============================= ========= ========== ========== ===== ======== ========= =============== ===================================
1    routed, whole sign-off        +33.6     0          +5.6       0     0        59,778    9,024 / 40,157  first layout; bench not built yet
2    routed, power and IR          +12.5     0          +5.8       0     0        —         —               M5 at 2.7 um; IR 2.35% over M9 straps
3    routed, power and IR          +7.5      0          +12.2      0     0        —         —               M8, M9 at 10.8 um; bumps; IR 3.46%
4    routed, whole sign-off        +80.6     0          +12.1      0     0        —         9,055 / 40,157  M7 at 5.4 um, tags apart; IR 2.99%;
                                                                                                            port buffer missing
5    routed, ECO, whole sign-off   +60.4     0          +12.1      0     0        59,965    9,056 / 40,157  SIGNOFF PASS
==== ============================= ========= ========== ========== ===== ======== ========= =============== ===================================

A dash is a figure that was not recorded. Runs 2 and 3 were judged on the flow's own figures (WNS, hold) and sign-off's
power and IR checks alone. Run 1's WNS and hold are sign-off's; the flow read
+30.0 and +9.8 ps. Run 5 is the signed-off layout; its figures are in
``runs/signoff.csv`` and its verdict lines in ``runs/signoff_b98afe0.txt``.
