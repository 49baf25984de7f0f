Integration notes for orford_txg
================================

The slice sits between the DMA engine on its west side, the record receiver
on its east side and the context store on its north side, and is controlled
over the chip's register ring on its south side. Its ports and formats are
specified in *Interface of orford_txg*.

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
crossing, and core traffic goes on. Both resets must stay low for at least
40 ns.

Software rules
--------------

The registers are listed in *Interface of orford_txg*, section "Control and
status registers".

1. After every core reset, set CONTROL[0] (enable). A core reset clears it,
   and descriptors are refused until it is set again.
2. Start a flush only when the slice is idle, that is when every accepted
   descriptor has its output. Then poll STATUS[0] until it reads 0.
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
   that opens a record, and a record's fragment lengths must add up to its
   record length.

Clocks
------

=========== ================================= ================================
Clock       Period                            Note
=========== ================================= ================================
``clk``     909 ps in ``func``, 10 ns in      core, every unit but the ring
            ``shift``                         node
``rng_clk`` 10 ns in both modes               ring node, asynchronous to
                                              ``clk``
=========== ================================= ================================

In ``shift`` mode ``scan_en`` is held high and both clocks run at 100 MHz.
There are eight core chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
clocked by ``clk``, and one ring chain on ``rng_scan_in`` and
``rng_scan_out``, clocked by ``rng_clk``.

Port timing
-----------

Each budget is the part of the period used outside the slice, as input or
output delay, counted from the mean clock arrival at the slice's port
registers. It holds in both modes. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loads 4 fF, and is registered beside its pin, so
no path runs from an input port to an output port.

=================================== ====== ============================== ===============
Interface                           Side   Ports                          Budget
=================================== ====== ============================== ===============
descriptors in                      west   ``dsc_*``                      410 ps
DMA requests out                    west   ``dma_*``                      410 ps
payload in                          west   ``pay_*``                      410 ps
records out                         east   ``out_*``                      360 ps
context fill and write-back         north  ``fil_*``                      500 ps
register ring                       south  ``rng_*``                      4 ns
scan                                south  ``scan_*``                     40% of the period
=================================== ====== ============================== ===============

The scan budget is 4 ns in ``shift`` and 364 ps in ``func``. ``rst_n`` and
``rng_rst_n`` go straight to synchronizers and have no budget. The slice's
clock tree brings every port register within 30 ps of the mean arrival.

Hand-off views
--------------

The Makefile builds the views into ``build/handoff/``.

====================== ==========================================================
View                   Contents
====================== ==========================================================
GDS                    the routed block, merged with the kit's cell layouts
LEF                    the block's abstract, pins on their sides
Liberty                timing at SS and FF
netlist                the final routed Verilog netlist
SPEF                   parasitics at each corner
SDC                    constraints for ``func`` and ``shift``
``bank_map.csv``       the context bank map, generated from the RTL
====================== ==========================================================

The SRAM views come from the new memory release, which the build makes from
the installed kit. The SRAM Liberty is typical-only, so macro timing in
every view is an estimate with a 10% derate.
