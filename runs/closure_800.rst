Closure at 800 ps
=================

The 1.25 GHz grade needs release 1.2's function laid out anew and closed at
800 ps on the same outline (*Speed grade of 1.25 GHz*). Release 1.2's layout
timed at 800 ps missed by 21.9 ps, with 64 failing endpoints in the AES
rounds, the sequencer, the key expansion and the tag packer (run 32 in
``runs/runs.rst``). The plan's first step was to synthesize the RTL at
800 ps and run the flow unchanged, and to judge it at placement and after
the clock tree before adding any other fix.

Run 33: synthesis and flow at 800 ps
------------------------------------

The RTL of release 1.3 (release 1.1's with release 1.2's exhausted state)
was synthesized with the 1.25 GHz SDC. Synthesis gave 43,487 cells and
18,153 um2, against 41,919 cells and 17,910 um2 for the same RTL at 909 ps,
and its own estimate of the layout missed 800 ps by 21 ps on a north output
port, which it counts from an ideal clock. The flow then ran as at 909 ps
with only the grade's SDC in place of the old one, in 3 minutes on 8
threads.

Setup slack at SS in ``func``, by unit, from ``make slack-profile`` (ps):

=============== ====================== ============= =====================
Unit            Release 1.2 at 800 ps  Placement     Final, extracted
                (run 32)               (ideal clock) (run 33)
=============== ====================== ============= =====================
AES rounds      -21.9                  +30.6         +22.9
sequencer       -20.3                  +59.4         +47.0
key expansion   -4.4                   +48.1         +39.6
tag packer      -2.4                   +114.3        +110.4
GHASH loop      +3.8                   +93.2         +57.3
lookup          +10.2                  +77.9         +59.9
walker          +10.5                  +123.5        +18.5
macro inputs    +24.9                  +103.4        +30.0
ports           +33.7                  +79.6         +71.8
failing         64                     0             0
under 20 ps     230                    0             2
=============== ====================== ============= =====================

After the clock tree the profile read +6.0 ps on the placement's wire
estimate, and the flow's own report read -32.3 ps, from scan enable paths
that the flow leaves free so that shift gets hold repair. Those paths have
10 ns in ``shift`` and are held at 0 in ``func``, so they bound nothing.
Timing repair on the global routes ended at +18.6 ps. Hold missed by 8.2 ps
at FF on the routed design before the ECO stage, which added 176 hold
buffers and left +6.0 ps.

The AES round's worst path went from 23 gates, 11 of them SLVT, taking
704 ps, to 22 gates, 11 SLVT, taking 642 ps, and the sequencer's from 21
gates taking 682 ps to 17 taking 605 ps. The new worst path, +18.5 ps, runs
from the west input ``dsc_valid`` to ``u_walker.next_address[44]``: the
input's budget of 361 ps, then 327 ps through ten gates of the walker's
address select. Repair left the
SLVT share at 14.5% of instances, against 11.4% in release 1.2 and a cap of
28%.

Sign-off's timing groups on this layout (1.25 GHz configuration, ``--only
slack,clocks,electrical,corners``) passed with +18.6 ps of setup and +6.0 ps
of hold, the same as the flow's final report.

Run 34: the walker's queued lookup
----------------------------------

The review of the plan found that the 1.25 GHz configuration ran its bench at
909 ps. Run at 800 ps, where the workload's 1 us of DMA latency is 1,250
cycles, the workload gave 7.023 cycles a block against the goal of 7.0. The
walker took its next descriptor only once the cache had accepted the last
lookup, so a lookup that the flow rule held back stalled the next fragment's
DMA reads, and after short fragments the staging buffer ran dry. In a scratch
copy of the bench with the DMA latency set by hand, the figure was 6.989 up
to 1,150 cycles and 7.048 at 1,300. A 16-entry in-flight list changed
nothing. A queued lookup register in the walker, so that one more lookup can
wait behind the held one, kept 6.989 up to 1,600 cycles (7.016 at 1,700,
where the staging buffer becomes the limit), and the bench at 800 ps gives
6.989.

Synthesis of the new RTL at 800 ps gave 43,602 cells (115 more), 9,643
registers (62 more) and 18,182 um2. The flow ran unchanged, in 3 min 37 s on
8 threads. The slack profile read +33.0 ps at placement on an ideal clock and
-1.0 ps after the clock tree on the placement's wire estimate (the flow's own
report, with scan enable free, +5.8 ps). Repair on the global routes and the
ECO stage's hold repair (276 buffers for 265 endpoints) ended at +34.1 ps of
setup and +6.0 ps of hold.

Setup slack at SS in ``func`` on the extracted final layout (ps):

=============== ======== ======== ==================================
Unit            Run 33   Run 34   Run 34, macros' late derate 1.45
=============== ======== ======== ==================================
AES rounds      +22.9    +34.2    +34.2
sequencer       +47.0    +51.7    +51.7
key expansion   +39.6    +61.5    +61.5
gate enables    —        +34.3    -1.1
GHASH loop      +57.3    +81.0    +81.0
lookup          +59.9    +80.2    +69.9
walker          +18.5    +55.8    +55.8
macro inputs    +30.0    +76.3    +0.6
ports           +71.8    +83.9    +83.9
SLVT share      14.5%    11.8%
hold at FF      +6.0     +6.0
=============== ======== ======== ==================================

Run 33's profile counted the gate enables with their units (its worst,
``u_cache.u_cg_response``, is in its lookup row). The last column times run
34 once more with the macros' late cell derate at 1.45 in place of the SDC's
1.10, the ratio of SS to TT delay that the kit's own cells show. The
lookup's entry gates then miss by 1.1 ps and the bank addresses keep 0.6 ps
at 800 ps. At 909 ps the same what-if leaves +83.3 ps on the gate enables
and +109.6 ps on the macro inputs. The sign-off of run 34 is in
``runs/signoff.csv`` for both configurations.

What it decided
---------------

Synthesis and repair at the grade's period closed 800 ps with 18.6 ps to
spare in run 33 and 34.1 ps in run 34, so the plan's later steps (a larger
SLVT budget, sizing and placement) were not needed and were not tried. The
flow and its settings are unchanged. The one RTL change, the walker's queued
lookup, was made for the workload figure and not for timing. It keeps the
lookup at 5 cycles from the cache's acceptance (``scripts/lookup_trace.sh``,
81 lookups), the GHASH digit step in one cycle and the workload at 6.989
cycles a block, and run 34 is the layout of release 1.3.

What was not checked
--------------------

The macro paths rest on the fakeram models' typical view with a 10% derate,
and the what-if above shows that the lookup would have no margin left at
800 ps if the compiled memory were as much slower at SS as the kit's cells.
The DMA latency sweep ran on a scratch copy of the bench with one line
added to set the latency, which is not part of the project. No run was made
below 800 ps, so the figures say nothing about how far the same flow would
go.
