Integration notes for orford_txg
================================

The slice sits between the DMA engine on its west side, the record receiver
on its east side and the context store on its north side, and is controlled
over the chip's register ring on its south side. Its ports and formats are
specified in *Interface of orford_txg*, and the weaknesses that a chip
should know of, each with its figure, in *Known limitations of orford_txg*.

Neighbours
----------

The DMA engine answers read requests in order, packing each answer from lane
0 and marking a failed read with ``pay_tuser``. The slice issues a request
only when its staging buffer can take the whole answer, so the engine waits
on ``pay_tready`` only for the buffer's read slots.

The context store holds every flow's 14 banks and answers requests in order.
A fill is answered with seven beats. A write-back must be answered only
after its data is committed, because a flush reports done when every
write-back has been answered, and software may reset the core right after.
The slice sends a flow's write-back before any later fill of that flow, so
the store never serves a fill from stale data.

The record receiver matches fragment outputs to descriptors by order alone.
Every descriptor gives exactly one output ended by ``out_tlast``, including
a fragment with no bytes, which sends one beat with ``out_tkeep`` zero. A
beat with ``out_tuser`` set belongs to a failed flow, and its record carries
an inverted tag.

Shared reset
~~~~~~~~~~~~

``rst_n`` is shared with this slice's queues in the DMA engine, the context
store and the record receiver. While it is low they must:

* drop every request in flight from the slice (DMA reads in the engine, fills
  and write-backs in the store), so that no late answer lands on a request
  made after the reset;
* clear the receiver's packet state and its list of outstanding descriptors,
  so that the first output after the reset is matched to the first
  descriptor after it.

They must clear nothing else. In particular the store keeps every committed
context, and the slice fills it again on the next miss.

``rng_rst_n`` resets only the ring node and both ends of the register
crossing, and core traffic goes on.

Release 1.5 at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes what a failed context fill does. Up to release 1.4 the
flow's later records left encrypted with an inverted tag and ``out_tuser``
set. From release 1.5 they leave as an exhausted flow's do, with their
lengths and headers kept, every payload and tag byte zero and ``out_tuser``
on every beat, until software writes a new context. The ID register reads
0x4f540002 from release 1.5 and 0x4f540001 before it. A context store that
serves a slice whose ID reads 0x4f540001 must return bank 9 as committed on
a beat that it marks with ``fil_rsp_err``, and from 0x4f540002 on it need
not (*Interface of orford_txg*, Sequence number limit).

Resets
------

The chip may assert either reset at any time, alone or together with the
other, and release them in either order. Both are asynchronous at the pins
and synchronized inside the slice, so no reset edge needs timing against a
clock. Each must stay low for at least 40 ns with both clocks running, since
the synchronizers of both domains have to see it.

============= ========================================= =========================================
Reset         What the slice does                       What the chip must do
============= ========================================= =========================================
``rst_n``     clears the core and the register          clear the three queues that share the
              crossing, then sweeps the cache's tags    reset, as above; expect ring accesses to
              for 64 core cycles after the release      core registers to be refused (status 1)
``rng_rst_n`` clears the ring node and both ends of     treat a frame in flight through the slice
              the register crossing; core traffic       as lost, and send it again after a
              goes on                                   timeout
both          both of the above                         both of the above
============= ========================================= =========================================

No port accepts a transfer while the logic behind it is in reset.
``dsc_ready``, ``pay_tready`` and ``fil_rsp_ready`` stay low during a core
reset and the sweep after it, and ``dma_valid``, ``fil_req_valid`` and
``out_tvalid`` stay low during the reset. A descriptor is accepted again
only after software has set CONTROL[0].

Software rules
--------------

The registers are listed in *Interface of orford_txg*, section "Control and
status registers".

1. After every core reset, set CONTROL[0] (enable). A core reset clears it,
   and descriptors are refused until it is set again.
2. Start a flush only when the slice is idle, that is when every accepted
   descriptor has its output, and write CONTROL[1] only while STATUS[0]
   reads 0. A request while a flush is busy is ignored. Then poll STATUS[0]
   until it reads 0.
3. Flush before a core reset. A core reset discards dirty contexts, and only
   a flush that has read done has committed them to the store.
4. To rekey a flow, flush with CONTROL[2] (invalidate) set, then write the
   new context into the store, and only then send the flow's next
   descriptor. The flush also clears the slice's record of the previous
   fragment's flow, so that fragment misses and takes the new context. The
   order matters because a write-back during the flush would overwrite a
   new context written before it, and a store change without the flush
   leaves the slice running on its cached copy.
5. A new context has banks 8 to 13 zero but for the sequence number.
6. A flow whose previous record is incomplete must not receive a descriptor
   that opens a record, a flow with no open record receives only descriptors
   with first set, and a record's fragment lengths must add up to its record
   length.

A rekey on the ring takes the frames below, where h is the slice's hop count
from the ring master. A frame is seven bytes: hop count, command, register
address and four data bytes, most significant first. The slice answers with
the response flag (0x80) set in the command byte and the hop count at 0.

==== ================================================= ==================================
Step Sent                                              Answer
==== ================================================= ==================================
1    ``h 01 01 00 00 00 07``, write CONTROL = 7        ``00 81 01 00 00 00 07``
     (enable, flush, invalidate)
2    ``h 00 02 00 00 00 00``, read STATUS, repeated    ``00 80 02 00 00 00 0s``, until
     until the flush is done                           s has bit 0 clear
3    the new context, written into the context store   none from the slice
4    the flow's next descriptor, from the DMA engine   a miss, which fills the new context
==== ================================================= ==================================

An answer with status 1 (command byte 0xA1 or 0xA0) means that the core was in
reset. The flush then has not run, so software sets CONTROL[0] again and
starts over at step 1.

Clocks
------

Both clocks come from the chip. ``clk`` is the core clock of the DMA engine,
the context store and the record receiver, and ``rng_clk`` is the register
ring's clock. Their pins sit on the south edge on M5, ``clk`` at x = 204.97 um
and ``rng_clk`` at x = 203.82 um on the specification's outline (run 45).
The compact outline has them elsewhere (see Outlines of release 1.6).

One layout serves two speed grades: 1.1 GHz, the specification's, and
1.25 GHz. They differ only in the period of ``clk`` in ``func`` and in the
budgets of the west, east, north and scan ports below. The layout is closed
at 1.25 GHz.

=========== ================================= ================================
Clock       Period                            Note
=========== ================================= ================================
``clk``     909 ps (1.1 GHz) or 800 ps        core, every unit but the ring
            (1.25 GHz) in ``func``, 10 ns in  node
            ``shift``
``rng_clk`` 10 ns in both modes and grades    ring node, asynchronous to
                                              ``clk``
=========== ================================= ================================

The constraints give each clock 27 ps of setup and 8 ps of hold uncertainty,
and the chip's jitter must fit within them. The slice's own trees take each
clock from its pin to the registers. Their mean arrivals are given below
under port timing, and the Liberty views carry the shortest and longest
paths of each tree.

Port timing
-----------

Each budget is the part of the period used outside the slice, as input or
output delay, counted from the mean clock arrival at the slice's port
registers. It holds in both modes. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loads 4 fF, and is registered beside its pin, so
no path runs from an input port to an output port.

=========================== ====== ============ ================== ==================
Interface                   Side   Ports        Budget at 1.1 GHz  Budget at 1.25 GHz
=========================== ====== ============ ================== ==================
descriptors in              west   ``dsc_*``    410 ps             361 ps
DMA requests out            west   ``dma_*``    410 ps             361 ps
payload in                  west   ``pay_*``    410 ps             361 ps
records out                 east   ``out_*``    360 ps             317 ps
context fill and write-back north  ``fil_*``    500 ps             440 ps
register ring               south  ``rng_*``    4 ns               4 ns
scan                        south  ``scan_*``   40% of the period  40% of the period
=========================== ====== ============ ================== ==================

The 1.25 GHz budgets are the 1.1 GHz ones scaled by 800/909 and rounded to
the ps, so the chip keeps the same share of the period. The scan budget is
4 ns in ``shift``, and in ``func`` 364 ps at 1.1 GHz and 320 ps at 1.25 GHz.
``rst_n`` and ``rng_rst_n`` go straight to synchronizers and have no budget.
The slice's clock tree brings every port register within 30 ps of the mean
arrival (22.9 ps at SS in run 36, the layout of release 1.4, from
sign-off's port skew, and 18.0 ps in run 34, release 1.3).

Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the slice's registers, not
from its clock pins. The means are timed from the clock's source ahead of the
``BUFx4_ASAP7_75t_L`` that the constraints put on each clock pin, so they
include that cell's delay (about 15 ps for ``clk`` at SS and 8 ps at FF). In
run 36 of the run table (*Runs*), the layout of release 1.4, the means were
(run 34, release 1.3, in brackets):

=========== ==================== ====================
Clock       SS                   FF
=========== ==================== ====================
``clk``     288.4 ps (296.2 ps)  169.0 ps (173.5 ps)
``rng_clk`` 146.3 ps (118.0 ps)  84.8 ps (68.3 ps)
=========== ==================== ====================

The chip should clock the registers that face these ports at the slice's
mean arrival. For example, if the chip's tree brings ``clk`` to a DMA engine
register at the same moment as the slice's mean arrival, that register's
output may take up to 410 ps at SS (361 ps at 1.25 GHz) from its clock edge
to the ``dsc_*`` pins, and must not change at the pins before that edge. Where the chip clocks its
register earlier or later, the difference comes out of the chip's share.

The hand-off SDC names the reference as the clock pin of one register whose
arrival lies within 0.1 ps of the mean at both corners
(``u_tag.head_token[306]$_DFF_P_`` for ``clk`` and
``u_ring.send_bytes[43]$_DFF_P_`` for ``rng_clk`` in run 36), and gives
the means in a comment. Both the register and the means change with every
layout, but not with the grade, since the period does not move the clock
tree's arrivals. The two grades' SDC files of one layout name the same
registers and give the same means.

Scan
----

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is held high.
In ``func`` it must be held low, because it also holds every clock gate open.

===== ================= ================== =========== ================================
Chain Input             Output             Clock       Flops in run 20
===== ================= ================== =========== ================================
0-7   ``scan_in[k]``    ``scan_out[k]``    ``clk``     1,170 in chains 3 and 7, 1,169 in
                                                       the others
ring  ``rng_scan_in``   ``rng_scan_out``   ``rng_clk`` 216
===== ================= ================== =========== ================================

The kit's scan flop has only an inverting output, so each flop passes on the
inverse of what it shifted in, and a chain of odd length delivers its input
inverted. The chains are stitched by location in the layout, so their
lengths and order change with every layout.

Supply
------

The slice's supply pins are its straps on M8 and M9. They are 2 um wide,
VDD and VSS alternate, and each rail's straps are 10.8 um apart. The chip
feeds each rail from bumps on the M9 straps. The IR drop below was computed
with one bump a rail every 43.2 um across and 40 um up, at these points of
the block:

====== ================================================= ==============================
Rail   x, um                                             y, um
====== ================================================= ==============================
VDD    11.34, 54.54, 97.74, 140.94, 184.14, 227.34       20.19, 60.19, 100.19, 140.19
VSS    38.34, 81.54, 124.74, 167.94, 211.14              20.19, 60.19, 100.19, 140.19
====== ================================================= ==============================

The layout writes these sites from its own M9 straps into
``signoff/supply.toml`` (``scripts/bump_sites.py``). With ideal supplies at
these 24 VDD and 20 VSS points, sign-off's static
analysis of run 20 gave a drop of 2.39% on VDD (16.8 mV, at ``u_cache.u_tag0``)
and 2.03% on VSS (14.2 mV, at ``u_cache.u_tag2``) at the 0.7 V typical
corner, with 110.8 mW for the block from sign-off's power check. The limit of 3% a rail (21 mV)
covers the slice and the chip together, because their drops add. The
chip's bumps and grid may therefore drop at most 0.61% (4.2 mV) on VDD and
0.97% (6.8 mV) on VSS up to these points. These figures rest on the fakeram
models' typical-only Liberty and on the specification's macro power
estimates, so they are estimates (*Known limitations of orford_txg*, Power
and IR drop). Bumps at other places need a new analysis of the slice.

Keep-out
--------

The chip's voltage and thermal monitor has a keep-out in the slice at
x = 74.142 to 86.238 um and y = 73.980 to 86.400 um, as the floorplan of
release 1.9 places it. It is the specified 12 x 12 um square, centred one
third of the die width in from the west edge and at mid-height, grown to
whole placement sites and rows. A monitor placed by that rule from the
block's outline therefore lies wholly inside it. The slice
has no cells there and no wires on M1 to M3. Its straps on M5 to M9 cross
the keep-out, and its signal wires may cross it on M4 to M7.

Only the monitor may be placed there, and it may use M1 to M3 inside the
keep-out. The LEF obstructs M1 to M7 over the whole block. On M1 to M3 that
obstruction is drawn as four rectangles around the keep-out, and the
keep-out itself as a fifth, so that the chip can remove that one rectangle
on each layer when it places the monitor. The slice reserves no wiring path
from its edge to the keep-out, so the monitor's connections must be agreed
before it is placed.

Hand-off views
--------------

``make handoff`` builds the views of one outline from its routed block into
its hand-off folder, under the outline's cell name (``HANDOFF_CELL`` in
``flow/handoff.mk``). The specification's outline gives ``orford_txg`` in
``build/handoff/``, and ``make handoff OUTLINE=orford_txg_compact`` gives
``orford_txg_compact`` in ``build/compact/handoff/``. In the table below
CELL stands for that name. Another layout folder with the same final files
gets its views beside it by the same steps and checks. Release 1.2's views,
for example, were written from the functional ECO's database by ``make
handoff LAYOUT_DIR=build/eco/pnr`` into ``build/eco/handoff/``.

================================= ===============================================================
View                              Contents
================================= ===============================================================
``CELL.gds``                      the routed block, merged with the kit's cell layouts
``CELL.lef``                      the abstract: signal pins on their sides (M4 on the west and
                                  east, M5 on the north and south), ``clk`` and ``rng_clk`` as
                                  clock pins, VDD and VSS on the M8 and M9 straps, obstructions
                                  on M1 to M7 with the keep-out apart on M1 to M3
``CELL_MODE_CORNER.lib``          one cell for ``func`` and ``shift`` at SS and FF: setup and
                                  hold on every input, clock to output on every output, and the
                                  clock trees
``CELL.v``                        the final routed netlist
``CELL.ss.spef``,                 parasitics at each corner (the kit has one set of extraction
``CELL.ff.spef``                  rules, so both are the same)
``CELL_GRADE_MODE.sdc``           the constraints of one grade (1100 or 1250) and one mode
                                  (``func`` or ``shift``) with every value written out, the
                                  reference registers resolved, and each exception's reason
``bank_map.csv``                  for each of the 21 macros the fields and bits that it holds,
                                  its instance and its placed position
================================= ===============================================================

The layout itself, its DEF, the views that the layout writes into its own
folder and the sign-off configurations keep the block's name ``orford_txg``
on both outlines. ``make handoff`` copies each view into the hand-off folder
and renames only the statements that name the block: the GDS top cell, the
LEF macro, the Liberty library and cell, the netlist's top module, the
SPEF's ``*DESIGN`` and the SDC's title line (the SDC has no
``current_design``). Instance names inside the views stay as they are, and
the bank map is the same file under either name. On the specification's
outline the copy is byte for byte the layout's own view.

Only the constraints differ between the grades. Each grade has its own pair
of SDC files, and the other views serve both:

============ ==================================== ====================================
View         1.1 GHz                              1.25 GHz
============ ==================================== ====================================
SDC          ``CELL_1100_func.sdc``,              ``CELL_1250_func.sdc``,
             ``CELL_1100_shift.sdc``              ``CELL_1250_shift.sdc``
Liberty      the four ``CELL_MODE_CORNER.lib``    the same files
             files
LEF, GDS,    the common files                     the same files
netlist,
SPEF
Port timing  ``liberty_ports_1100.txt``           ``liberty_ports_1250.txt``
============ ==================================== ====================================

The SDC files are written from the routed database, so they need no file of
the project or of the sign-off tools. Each grade's pair is resolved from
that grade's constraints, ``flow/grade_1100.sdc`` or ``flow/grade_1250.sdc``.
The Liberty files and the LEF are written once, from the 1.25 GHz SDC of the
same mode (the LEF from the 1.25 GHz ``func`` SDC), because the layout is
closed at that grade and none of their arcs or pins depends on the period or
the port budgets. On release 1.1's layout, the ``func`` views written from
the 1.1 GHz SDC came out identical to those from the 1.25 GHz SDC at both
corners. Each Liberty file is timed from the SDC of its mode without the
driving cell, which would otherwise be counted into every arc, in a session
with one corner only.

The views are checked in three ways, and each check must also refuse broken
copies of the views. ``make handoff`` runs the first two checks and makes
the broken copies, and ``make handoff-equiv`` runs the third:

* Each hand-off view must equal the layout's view of the same kind but for
  the name (``scripts/check_renamed_views.py``). A text view must give back
  the layout's file byte for byte when its cell name is mapped back, and
  must carry the new name wherever the old one stood. The GDS must have
  CELL as its only top cell, compare equal cell by cell with the layout's
  own stream once the top is named back, and leave an empty XOR on each of
  its 43 layers. The broken copies are a GDS with one M3 wire moved 0.1 um
  and a netlist whose ``out_tvalid`` output buffer is an inverter.
* Every view must carry CELL in its file name and in each statement that
  names the block, and the LEF, each Liberty file and the netlist must have
  exactly the ports of the final DEF, with the same directions
  (``scripts/check_handoff.py``). The broken copies are a LEF, a Liberty
  file and a netlist each without ``out_tready``, and a LEF renamed to the
  other outline's cell.
* ``make handoff-equiv`` proves the hand-off netlist equal to the RTL with
  the equivalence checker, under its own top module name, and proves the
  copy with the inverter different.

With ``THREADS=4``, ``make handoff`` takes about 2 minutes an outline, most
of it in the two GDS comparisons, and ``make handoff-equiv`` about 40 s.

The SRAM views come from the new memory release, which the build makes from
the installed kit. The SRAM Liberty is typical-only, so macro timing in
every view is an estimate with a 10% derate.

Port timing of the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are read against each grade's budgets by ``make
liberty-ports`` (``scripts/liberty_ports.py``). It runs once a grade, with
that grade's two hand-off SDC files for the mean arrivals and its sign-off
limits for the periods and budgets, and writes
``build/handoff/liberty_ports_1100.txt`` and
``build/handoff/liberty_ports_1250.txt``. The target fails if either run
fails. A run fails when an SDC's clock periods or port delays differ from
the limits that it is read against, on a port that fits no group or has no
arc, on a group without arcs and on a value that it cannot read. It names
the ports that have no arc by design: the constant outputs
``dma_data[95:73]``, the inputs that the slice does not read
(``dsc_data[127:125]``, ``pay_tkeep`` and ``pay_tlast``) and ``scan_en``,
which each mode holds constant.

The tables are read where the hand-off SDC puts them. The kit's
``BUFx4_ASAP7_75t_L`` drives each input and clock pin, and each output carries
4 fF besides its own wire. Input setup and hold are the largest requirements
at a side's pins, and the outputs give the latest and earliest clock to
output, all in ps from the clock edge at the slice's pin.

The slack, in brackets, is what remains when the chip uses exactly its
budget, counted from the mean arrival M that the hand-off SDC gives. M counts
from the SDC's clock source ahead of the driving cell, so the driving cell's
delay into the clock pin (d_clk, about 15 ps for ``clk`` and 11 ps for
``rng_clk`` at SS, and half that at FF) is added to every figure, and its
delay into an input pin (d_in) to the input's arrival. The clock uncertainty
counts as in the SDC:

* input setup slack = period - 27 ps - (M + budget + d_in) - (setup - d_clk)
* input hold slack = M + d_in - (d_clk + hold) - 8 ps
* latest output slack = period + M - budget - 27 ps - (d_clk + latest)
* earliest output slack = d_clk + earliest - M - 8 ps

The figures below come from ``make liberty-ports`` on run 36 of the run
table, the layout of release 1.4, each as the requirement or delay with its
slack in brackets. The table
gives the ``func`` rows. The ``shift`` rows differ only in the period and
the scan budget, leave nanoseconds of setup slack, and are in the two
files.

======== ===== ====== ====== ================ ================ ================ ================
Grade    Side  Corner Budget Input setup      Input hold       Latest output    Earliest output
======== ===== ====== ====== ================ ================ ================ ================
1.1 GHz  west  SS     410    87.2 (+110.3)    237.5 (+30.3)    525.8 (+219.0)   350.7 (+69.9)
1.1 GHz  west  FF     410    34.9 (+274.9)    137.7 (+16.6)    297.2 (+336.1)   205.2 (+35.8)
1.1 GHz  east  SS     360    -45.9 (+293.5)   191.8 (+74.5)    464.2 (+330.6)   346.2 (+65.4)
1.1 GHz  east  FF     360    -37.7 (+397.5)   121.5 (+32.7)    260.5 (+422.9)   200.5 (+31.1)
1.1 GHz  north SS     500    -34.2 (+132.3)   232.0 (+38.8)    521.3 (+133.5)   403.6 (+122.8)
1.1 GHz  north FF     500    -18.5 (+233.8)   138.0 (+18.5)    303.5 (+239.9)   235.2 (+65.8)
1.1 GHz  south SS     4000   -19.5 (+5854.7)  94.2 (+36.6)     282.4 (+5826.1)  208.3 (+64.7)
1.1 GHz  south FF     4000   -18.2 (+5910.5)  59.9 (+12.7)     156.5 (+5896.0)  120.5 (+33.0)
1.1 GHz  scan  SS     363.6  -36.3 (+280.4)   234.4 (+37.4)    586.6 (+204.6)   396.5 (+115.7)
1.1 GHz  scan  FF     363.6  -28.0 (+384.0)   138.4 (+17.1)    336.0 (+343.8)   223.2 (+53.9)
1.25 GHz west  SS     361    87.2 (+50.3)     237.5 (+30.3)    525.8 (+159.0)   350.7 (+69.9)
1.25 GHz west  FF     361    34.9 (+214.9)    137.7 (+16.6)    297.2 (+276.1)   205.2 (+35.8)
1.25 GHz east  SS     317    -45.9 (+227.5)   191.8 (+74.5)    464.2 (+264.6)   346.2 (+65.4)
1.25 GHz east  FF     317    -37.7 (+331.5)   121.5 (+32.7)    260.5 (+356.9)   200.5 (+31.1)
1.25 GHz north SS     440    -34.2 (+83.3)    232.0 (+38.8)    521.3 (+84.5)    403.6 (+122.8)
1.25 GHz north FF     440    -18.5 (+184.8)   138.0 (+18.5)    303.5 (+190.9)   235.2 (+65.8)
1.25 GHz south SS     4000   -19.5 (+5854.7)  94.2 (+36.6)     282.4 (+5826.1)  208.3 (+64.7)
1.25 GHz south FF     4000   -18.2 (+5910.5)  59.9 (+12.7)     156.5 (+5896.0)  120.5 (+33.0)
1.25 GHz scan  SS     320    -36.3 (+215.0)   234.4 (+37.4)    586.6 (+139.2)   396.5 (+115.7)
1.25 GHz scan  FF     320    -28.0 (+318.6)   138.4 (+17.1)    336.0 (+278.4)   223.2 (+53.9)
======== ===== ====== ====== ================ ================ ================ ================

The requirements and clock to output values are the same at both grades,
since the Liberty views are common, and so are the hold and earliest output
slacks, since the minimum budgets are zero at both. Only the setup and latest
output slacks change with the grade. The smallest setup margin is the west
input setup of ``dsc_valid``, +110.3 ps at 1.1 GHz and +50.3 ps at
1.25 GHz, and the smallest latest-output margin is on the north side
(``fil_req_valid``, +133.5 and +84.5 ps). The smallest hold margin of a
core port is +16.6 ps at FF on the west side (``dsc_data[20]``), and the
ring's is +12.7 ps at its 100 MHz clock.

On the release 1.0 layout we also ran sign-off's timing under the hand-off
SDC. It gave input slacks smaller than this table, by 6 to 27 ps at SS and 5
to 15 ps at FF. Sign-off takes the reference register's own arrival with the
5% derate, late for setup and early for hold (320.4 and 278.3 ps at SS against
a mean of 299.9 ps there), while the budget counts from the mean. Its output
slacks agreed with the table within 10 ps, and its timer put 2 to 4 ps more
delay into the clock pin than the driving cell's delay counted here, so the
table is good to a few ps beyond that derate.

The clock to output and clock tree arcs carry the same 5% derate as the
setup and hold arcs, early on the earliest values and late on the latest.
The model writer leaves the SDC's derates out of its delay arcs, so
``flow/views.tcl`` scales those arcs by 0.95 and 1.05, and fails unless each
output's arcs then lie within 2 ps of the flow's own derated timing of its
path. On the release 1.1 layout (run 26), the flow times ``rng_out_data[6]``
at SS, with no load beyond its pin, at 517.3 ps from the ``rng_clk`` pin at
the latest and 453.6 ps at the earliest. The view gives 517.7 and 453.6 ps,
where it gave 493.0 and 477.5 ps before the arcs were derated. Over every
output the views come within 1.0 ps of the flow at SS and 0.6 ps at FF,
against 17 to 26 ps at SS before. The chip should therefore not derate the
slice's arcs again.

Outlines of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 comes on two outlines with the same function, ports, pin sides,
budgets and register map: ``orford_txg`` on the specification's outline and
``orford_txg_compact`` on the area-recovery outline. Each outline's views
carry its own cell name, so one chip library can hold both, and a chip
instantiates the cell of the outline that it places. ``make handoff`` writes
``orford_txg`` into ``build/handoff/`` and ``make handoff
OUTLINE=orford_txg_compact`` writes ``orford_txg_compact`` into
``build/compact/handoff/``, each with its own GDS, LEF, Liberty, netlist,
SPEF, SDC files and bank map. Only the cell name differs from the views that
each layout writes for itself, so the instance names inside are the layout's
own. Both bank maps list the same banks, fields, bits, macro instances and
orientations.

The figures below were read from the two hand-off folders, which hold the
final layouts of run 45 (the specification's outline) and run 46 (the
compact outline) of release 1.6. The release's ``make signoff`` rebuilds
both layouts identically.

============================ ======================================= =======================================
Item                         ``orford_txg`` (run 45)                 ``orford_txg_compact`` (run 46)
============================ ======================================= =======================================
die                          240.57 x 160.38 um (38,583 um2)         221.13 x 147.42 um (32,599 um2)
core                         3.24 to 237.33 by 2.16 to 158.22 um     3.24 to 217.89 by 2.16 to 145.26 um
west pins, M4                376, y = 2.03 to 158.32 um              376, y = 2.03 to 145.36 um
east pins, M4                148, y = 52.62 to 77.39 um              148, y = 33.71 to 66.92 um
north pins, M5               261, x = 59.24 to 214.48 um             261, x = 49.45 to 215.72 um
south pins, M5               41, x = 202.09 to 238.48 um             41, x = 192.30 to 218.41 um
``clk``, ``rng_clk`` pins    x = 204.97 and 203.82 um                x = 195.18 and 194.12 um
keep-out, no cells and no    x = 74.142 to 86.238 um,                x = 67.662 to 79.758 um,
M1 to M3                     y = 73.980 to 86.400 um                 y = 67.500 to 79.920 um
obstructions in the LEF      M1 to M7 over the block, the keep-out   the same
                             apart on M1 to M3
supply straps in the LEF     VDD 14 on M8 and 21 on M9,              VDD 13 on M8 and 20 on M9,
                             VSS 15 on M8 and 22 on M9               VSS 14 on M8 and 20 on M9
VDD bump sites on M9         x = 11.34 to 227.34 um (6 columns),     x = 11.34 to 184.14 um (5 columns),
                             y = 20.19, 60.19, 100.19, 140.19 um     y = 13.71, 53.71, 93.71, 133.71 um
VSS bump sites on M9         x = 38.34 to 211.14 um (5 columns),     x = 38.34 to 167.94 um (4 columns),
                             the same rows                           the same rows
supply file                  ``signoff/supply.toml``                 ``signoff/supply_compact.toml``
static IR drop at 1.25 GHz   0.73% VDD, 0.69% VSS                    0.73% VDD, 1.04% VSS
data and stitcher macros     banks 0 to 7 at y = 112.968 um, banks   banks 0 to 7 at y = 100.008 um, banks
(``bank_map.csv``)           8 to 13 and both stage buffers at       8 to 13 and both stage buffers at
                             y = 5.424 um, from x = 39.096 um        y = 5.424 um, from x = 29.376 um
tag macros                   x = 102.168 and 123.798 um,             x = 92.448 and 114.078 um,
                             y = 70.224 and 84.336 um                y = 63.744 and 77.856 um
lookup queue                 x = 3.240 um, y = 136.584 um            x = 3.240 um, y = 123.624 um
============================ ======================================= =======================================

With ideal supplies at these sites, sign-off's static analysis gives the IR
drops above (0.67% and 0.68% on the specification's outline, and 0.67% and
0.96% on the compact one, at 1.1 GHz), so the chip's bumps and grid may
drop up to about 2% more before the 3% budget a rail is spent.

The pins keep their sides and layers, but the placer orders them along each
edge for its own layout, so the order differs between the outlines (the
LEF and the final DEF of each give the places). The bump columns stand 43.2 um apart and
the rows 40 um, as before, so the compact die has 36 sites against 44. The
keep-out follows the specification's rule on each die, so the monitor sits
at a different place in each. Its rows give the floorplan of release 1.9,
which measures the keep-out from the die and puts it 1.08 um further west
than runs 45 and 46 did. The macros keep their order and orientation,
and on the compact outline each data, stage and tag macro sits 9.72 um
further west.

The clock trees differ as well. The Liberty views give the shortest and
longest path of each tree from its pin, here for a rising clock edge with
zero transition at the pin, and the SDC files give the mean arrival at
the registers, which also counts the driving cell at the pin:

============================= ====== ============================ ============================
Figure                        Corner ``orford_txg`` (run 45)      ``orford_txg_compact`` (run 46)
============================= ====== ============================ ============================
``clk`` tree, Liberty         SS     220.8 to 309.2 ps            227.4 to 320.4 ps
``clk`` tree, Liberty         FF     132.5 to 194.2 ps            136.4 to 191.3 ps
``rng_clk`` tree, Liberty     SS     97.3 to 119.8 ps             95.6 to 116.6 ps
``rng_clk`` tree, Liberty     FF     57.6 to 71.6 ps              56.4 to 69.1 ps
``clk`` mean arrival, SDC     SS, FF 298.6 ps, 175.0 ps           304.0 ps, 178.8 ps
``rng_clk`` mean arrival, SDC SS, FF 119.0 ps, 69.4 ps            114.3 ps, 66.5 ps
============================= ====== ============================ ============================

The port arcs of the Liberty views differ too, because the port registers
and the trees are placed anew on each outline. ``make liberty-ports`` on
each outline's views gives the ``func`` figures below at 1.1 GHz, as the
requirement or delay with its slack in brackets, in the form of the table
under Port timing of the Liberty views. Every slack is positive on both
outlines at both grades. At 1.25 GHz the setup and latest output slacks
shrink with the period and budgets, and the smallest are on the north side:
input setup +69.7 ps on the specification's outline and +59.0 ps on the
compact one, and latest output +70.0 and +94.3 ps.

===== ====== ================================== ==================================
Side  Corner ``orford_txg`` (run 45):           ``orford_txg_compact`` (run 46):
             setup, hold, latest, earliest      setup, hold, latest, earliest
===== ====== ================================== ==================================
west  SS     56.2 (+131.3), 228.6 (+48.2),      54.5 (+127.1), 232.0 (+50.5),
             467.5 (+287.3), 347.5 (+56.8)      551.9 (+208.3), 358.3 (+62.1)
west  FF     14.2 (+289.5), 142.4 (+19.0),      17.3 (+282.4), 142.2 (+21.6),
             261.9 (+377.4), 203.1 (+27.8)      315.6 (+327.5), 209.1 (+30.0)
east  SS     -54.6 (+292.6), 206.2 (+69.9),     -38.9 (+271.4), 193.2 (+88.4),
             494.4 (+310.4), 351.4 (+60.6)      481.6 (+328.6), 358.8 (+62.6)
east  FF     -43.3 (+397.4), 130.0 (+30.0),     -35.5 (+385.7), 125.5 (+38.3),
             274.6 (+414.7), 204.4 (+29.1)      267.9 (+425.2), 208.2 (+29.1)
north SS     -23.7 (+118.7), 239.0 (+36.9),     -15.7 (+108.0), 252.7 (+28.8),
             545.7 (+119.0), 400.5 (+109.7)     527.0 (+143.3), 405.9 (+109.6)
north FF     -15.6 (+228.0), 141.7 (+18.2),     -15.3 (+225.5), 146.8 (+17.0),
             307.5 (+241.7), 233.6 (+58.3)      302.2 (+250.9), 235.3 (+56.2)
south SS     -10.1 (+5868.8), 68.1 (+38.4),     -3.3 (+5864.8), 67.8 (+36.0),
             245.6 (+5840.2), 178.6 (+57.7)     237.9 (+5845.3), 176.9 (+58.7)
south FF     -12.3 (+5918.2), 44.9 (+14.2),     -7.8 (+5915.7), 42.6 (+14.6),
             135.8 (+5903.4), 102.3 (+28.1)     131.6 (+5905.7), 100.7 (+28.4)
scan  SS     -59.1 (+290.8), 240.6 (+35.5),     -70.6 (+283.4), 240.9 (+41.0),
             583.5 (+217.7), 392.0 (+101.3)     609.7 (+196.9), 433.4 (+137.2)
scan  FF     -40.7 (+389.8), 142.4 (+17.6),     -60.4 (+399.5), 138.7 (+25.5),
             333.3 (+352.4), 225.4 (+50.1)      338.5 (+351.0), 242.1 (+63.0)
===== ====== ================================== ==================================

The largest difference is the west latest output (``dsc_ready`` on both),
84.4 ps later at SS on the compact outline. The smallest hold slack of a
core port is +17.0 ps at FF on the north side of the compact outline, and
+17.6 ps at the scan inputs of the specification's. Each
chip-level timing run must therefore use its own outline's views. These
timing figures rest on the typical-only SRAM models with their 10% derate,
so they are estimates where a path meets a macro.

Two slices at a chip top
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 tried both outlines' views at a chip top of two slices side by
side, each under its own cell name, with the ring chained from one slice's
``rng_out_*`` and ``rng_scan_out`` to the next slice's inputs and every
other port on a chip pin on its side (``make chip-top``, record *Both slices
at a chip top*). The router reached every slice pin without crossing a
slice's obstruction, and the LEF's obstruction and pins cover every metal
shape of the slice's GDS. The check does see a crossing where there is one.
With ``slice1`` placed 1 um north under the same routes, it reports routed
metal over the obstruction on M2 to M7. Three points from that check
concern the chip:

* A port whose chip-side partner lies beyond the other slice cannot be
  wired there within its budget. Routed some 500 um round the slice, such
  ports missed setup by up to 440 ps at 1.25 GHz. The neighbour must sit on
  the port's side or register the signal beside the slice.
* The ring hop between two slices is about 260 um long and needs repeaters
  (81 on the specification's outline) to meet the slice pins' slew limit.
  It then leaves +9.3 ns of setup and +199 to +213 ps of hold, which is the
  room for the skew of the chip's ``rng_clk`` tree between the slices.
* One unbuffered chip clock pin shared by both slices broke the slew limit
  of the slices' clock pins. Each slice's ``clk`` and ``rng_clk`` must come
  from a leaf of the chip's tree near the pin.

With the ports wired straight to their side, the chip costs 7 to 16 ps of
setup against the Liberty views' own margins and adds 1 to 6 ps of hold,
leaving +51.7 ps of setup (north, compact outline, 1.25 GHz) and +16.2 ps of
hold (south, FF) at the worst. What the check leaves out, and the renamed
views that sign-off did not judge, are listed in *Known limitations of
orford_txg* (Hand-off views and the chip top).

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

From release 1.8 a metal-only revision of either layout changes masks M1 to
M4 and V1 to V3 only. Every wire and via from V4 up, the power grid and
the pins stay those of the base, so a chip that takes a revision
keeps its own routing over the slice. The trials of both outlines changed
exactly those seven masks (record *Metal-only revision on M1 to M4*).

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5 builds from ``f0a04ac``. The text below describes its views as
built there.

Release 1.5 is a metal-only revision of release 1.4's layout. Its views are
written by the same steps from the revision's routed layout
(``build/metal/pnr``) into ``build/metal/handoff/``, so they carry the
revision's own netlist, parasitics and timing. No pin or obstruction moves,
and ``make revision`` compares the revision's LEF with release 1.4's byte
for byte and fails if they differ. The two files are identical.

The Liberty views of the two releases have the same pins, arcs and table
indices. They differ only in table values, and by at most 0.16 ps (setup
and hold of ``rng_scan_in`` at SS). Clock to output moves by at most
0.05 ps and the clock tree paths by 0.01 ps. Read against the budgets, the
release 1.5 views give the table above to within 0.1 ps, with the same
worst ports, so the table serves both releases. Three entries change in the
last digit: the west latest output (525.9 ps at SS, with +218.9 and
+158.9 ps, and 297.3 ps at FF) and the ring's input hold at SS (94.3 ps,
with +36.5 ps).

The SDC files give the same means and the same budgets as release 1.4's.
They differ only in the reference register of ``clk``, which is
``u_tag.u_ghash.acc_reg[20]$_DFF_P_`` in release 1.5 (288.4 ps at SS and
168.9 ps at FF). Both registers lie within 0.1 ps of the mean, and the
step takes the nearest one.
