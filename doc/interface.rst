Interface of orford_txg
=======================

The slice has one core clock domain (``clk``) and one register ring domain
(``rng_clk``). Every transfer on a valid/ready port happens on a rising edge of
its clock where both valid and ready are high. A sender holds valid and data
until the transfer. Every output port is driven straight from a register, and
every input port is captured in a register beside its pin, so no path runs
from an input port to an output port.

Ports
-----

============================ ====== ===== ============================================
Port                         Dir    Bits  Meaning
============================ ====== ===== ============================================
``clk``                      in     1     core clock, 909 ps (800 ps in the 1.25 GHz grade)
``rst_n``                    in     1     core reset, asynchronous, active low
``scan_en``                  in     1     scan shift enable, also the clock gates' test enable
``scan_in``                  in     8     core scan chain inputs
``scan_out``                 out    8     core scan chain outputs
``dsc_valid``                in     1     descriptor valid
``dsc_ready``                out    1     descriptor ready
``dsc_data``                 in     128   descriptor, format below
``dma_valid``                out    1     DMA read request valid
``dma_ready``                in     1     DMA read request ready
``dma_data``                 out    96    DMA read request, format below
``pay_tvalid``               in     1     payload beat valid (AXI4-Stream)
``pay_tready``               out    1     payload beat ready
``pay_tdata``                in     128   payload bytes, byte n in bits [8n+7:8n]
``pay_tkeep``                in     16    byte enables, contiguous from lane 0
``pay_tlast``                in     1     last beat of one DMA read request
``pay_tuser``                in     1     read error on this beat
``out_tvalid``               out    1     record stream beat valid
``out_tready``               in     1     record stream beat ready
``out_tdata``                out    128   record bytes in wire order, byte n in bits [8n+7:8n]
``out_tkeep``                out    16    byte enables, contiguous from lane 0
``out_tlast``                out    1     last beat of one fragment's output
``out_tuser``                out    1     the fragment belongs to a failed record or flow
``fil_req_valid``            out    1     context store request valid
``fil_req_ready``            in     1     context store request ready
``fil_req_data``             out    128   request beat, format below
``fil_rsp_valid``            in     1     context store response valid
``fil_rsp_ready``            out    1     context store response ready
``fil_rsp_data``             in     128   response beat
``fil_rsp_err``              in     1     the store could not read the context
``rng_clk``                  in     1     ring clock, 10 ns, asynchronous to ``clk``
``rng_rst_n``                in     1     ring reset, asynchronous, active low
``rng_in_valid``             in     1     ring byte valid from the previous node
``rng_in_data``              in     8     ring byte from the previous node
``rng_out_valid``            out    1     ring byte valid to the next node
``rng_out_data``             out    8     ring byte to the next node
``rng_scan_in``              in     1     ring scan chain input
``rng_scan_out``             out    1     ring scan chain output
============================ ====== ===== ============================================

Descriptor
----------

One descriptor describes one fragment of one TLS 1.3 record. A fragment never
crosses a record boundary.

========== ======= ==========================================================
Bits       Field   Meaning
========== ======= ==========================================================
[31:0]     flow    flow ID, whose bits [5:0] are the set index
[95:32]    address host address of the fragment's first payload byte
[108:96]   length  fragment length in bytes, 0 to 4096
[109]      first   this fragment opens a record
[124:110]  reclen  record payload length in bytes, 1 to 16385, read when first is set
[127:125]  zero    must be zero
========== ======= ==========================================================

The payload bytes are the TLSInnerPlaintext, so the record's header carries a
length of reclen + 16. Software must keep, for each flow, the sum of the
fragment lengths of a record equal to its reclen. A flow whose previous
record is incomplete may not receive a descriptor with first set. A flow with
no open record receives only descriptors with first set.

DMA read requests and payload
-----------------------------

The slice splits each fragment into requests of at most 256 bytes, in
address order, and issues them in descriptor order. A zero-length fragment
issues no request. The slice cuts each fragment at 256-byte steps from its
first byte, so a request may cross a 256-byte or 4 KB address boundary.

========== ======= ================================================
Bits       Field   Meaning
========== ======= ================================================
[63:0]     address host address of the first byte
[72:64]    length  bytes to read, 1 to 256
[95:73]    zero    always zero
========== ======= ================================================

The DMA engine answers requests in order. Each answer is a run of payload beats
packed from lane 0. Every beat is full except the last of the request, which
carries ``pay_tlast`` and a ``pay_tkeep`` of 1 to 16 low lanes. A beat with
``pay_tuser`` set carries a read error, and its bytes still count. The slice
issues a request only when its staging buffer has room for the whole answer,
so the DMA engine never waits on ``pay_tready`` for longer than the staging
buffer's read slots (at most one cycle in two).

Record stream
-------------

Every accepted descriptor produces exactly one fragment output, in descriptor
order, ended by one beat with ``out_tlast``. A fragment's output is, in wire
order:

1. the 5-byte record header ``17 03 03 LL LL`` (LL LL = reclen + 16, big
   endian), if the fragment opens the record,
2. its payload bytes, encrypted with AES-GCM,
3. the 16-byte tag, if the fragment completes the record.

The bytes are packed from lane 0 of the first beat, every beat but the last is
full, and the last beat carries ``out_tlast``. A fragment that produces no
bytes (zero length, neither opening nor completing a record) still sends one
beat with ``out_tkeep`` zero and ``out_tlast`` set, so that the receiver can
match outputs to descriptors by order alone.

``out_tuser`` marks a fragment output whose flow has failed, by a read error
on its payload or on its context fill in this or an earlier fragment, or by
reaching the sequence number limit (below). A failed flow stays failed
through eviction and refill, because bank 9 bit 33 is written back, until
software writes a new context. A fragment that starts on a failed flow has it
on every beat. A fragment in which a payload read error first appears has it from the beat
that holds the first byte of the failing GCM block (the fragment's first beat
when that block began in an earlier fragment) to its last beat, and on no
earlier beat. The
last beat of a failed fragment therefore always carries ``out_tuser``, and a
receiver judges each fragment by its last beat. The fragment still has its
normal length. The tag of a failed record is the correct tag with every bit
inverted, so no receiver can accept it, except on an exhausted flow, whose tag
bytes are zero. From release 1.5 a failed fill leaves its flow exhausted too
(*Specification of orford_txg*, Failed fills).

AES-GCM use
-----------

Each record is one GCM message (NIST SP 800-38D, Section 7.1). The key is
AES-128 or AES-256 as the context's key length bit says. The 96-bit nonce is
the context's static IV XOR the 64-bit record sequence number, padded on the
left with four zero bytes (RFC 8446, Section 5.3). The AAD is the 5-byte
record header. Payload block j (bytes 16j to 16j + 15 of the record) uses
counter j + 2, and the tag mask is E(K, nonce || 1). The sequence number of a
flow advances by one when a record completes.

Sequence number limit
---------------------

A flow's sequence number never wraps into a nonce that the flow has used
(RFC 8446, Section 5.3). The slice cannot rekey, so a flow that reaches the
limit is stopped:

- A record that completes at sequence number 2^64 - 1 is sent normally, with
  its correct tag (inverted as usual if the flow has failed). It leaves its
  flow exhausted, and an exhausted flow is also failed.
- Every later fragment of an exhausted flow, zero-length ones included,
  produces its output in descriptor order at its normal length. Its record header, if it opens a record, is sent
  as usual. Every payload byte and every tag byte is zero (their lanes keep
  ``out_tkeep`` set), and ``out_tuser`` is set on every beat, the header's
  included. The fragment still issues its DMA reads, and a ``pay_tuser`` on
  them counts in READ_ERRORS.
- The state that the slice writes back for such a fragment has bank 9 bits 33
  and 34 set, and banks 10 to 13 zero, so no keystream or hash of the reused
  nonce leaves the slice on either port. Bank 8 wraps to zero at the limit and
  advances by one at each record end as before, and its value has no meaning
  while bit 34 is set. The write-back of the fragment that completes the
  record at 2^64 - 1 already carries bank 8 zero and bits 33 and 34 set.

Both bits are written back with bank 9, so an exhausted flow stays exhausted
through eviction and refill, and the state ends only when software writes a
new context into the store (bank 9 zero) and the slice fills it. As for any
context change, software first flushes with invalidate. The rule holds in
every case of fragment and record boundaries:

- The record with sequence number 2^64 - 1 is sent normally in every one of
  its fragments, however many there are and whether or not the flow is
  evicted between them. The first fragment of the next record is the first
  with zero bytes.
- A record that opens on an exhausted flow is zeroed in every fragment,
  whether the flow stays in the cache between them or is evicted and filled
  again.
- A flow that has failed by a read error (payload or fill) and is exhausted
  as well is treated as exhausted. Its bank 9 has both bits set. From release
  1.5 every failed fill is such a case.

Exhausted records still count in RECORDS, and READ_ERRORS counts only read
errors. Other flows are not affected, and the throughput is the same.

The guarantee rests on bank 9 as the store returns it. A core reset without a
flush loses dirty contexts (see Resets), so the store may still hold the last
sequence number with bit 34 clear, and the next record would then reuse its
nonce: software flushes before a core reset.

Up to release 1.4 the slice keeps an errored fill beat's data as it comes.
The store must therefore return bank 9 as committed even on a beat that it
marks with ``fil_rsp_err``, or an exhausted flow can come back with bit 34
clear and reuse a nonce. Software tells the releases apart by the ID
register (see Control and status registers). The requirement holds for every
slice whose ID reads 0x4f540001. From release 1.5 (ID 0x4f540002 and later)
a failed fill sets bit 34 itself, and the requirement is dropped.

Release 1.6 has release 1.5's function in its RTL, laid out on two outlines:
``orford_txg`` on the specification's outline and ``orford_txg_compact`` on a
smaller one. Parts of both read 0x4f540002, as release 1.5 parts do. Software
may rely on everything that 0x4f540002 gives, and on nothing that tells the
outlines or the releases 1.5 and 1.6 apart: the register map, the formats,
the fill-error behaviour and the throughput are the same on all of them, and
only the physical views (see the integration notes) differ. The store
need not return anything in particular on an errored beat, but a record that
is open across such a fill may then lose its framing, as *Specification of
orford_txg*, Failed fills, describes.

Context store port
------------------

The north port carries requests on ``fil_req`` and responses on ``fil_rsp``.
A request is one header beat, followed by data beats for a write-back. The
store answers requests in order.

Request header beat:

========== ======== ==================================================
Bits       Field    Meaning
========== ======== ==================================================
[31:0]     flow     flow ID
[33:32]    opcode   1 = fill, 2 = write-back
[127:34]   zero     always zero
========== ======== ==================================================

A fill is answered with seven beats. Beat b carries bank 2b in bits [63:0] and
bank 2b + 1 in bits [127:64]. ``fil_rsp_err`` on any of the seven beats marks
the fill failed, and from release 1.5 also leaves the flow exhausted. A
write-back header is followed by three data beats that carry banks 8 and 9,
10 and 11, and 12 and 13 in the same way. The store answers a write-back with
one beat after it has committed the data. The slice ignores that beat's data
and its ``fil_rsp_err``. A write-back of a flow always leaves before any
later fill of that flow.

Context entry
-------------

An entry is fourteen 64-bit banks. The macro that holds each bank is given
in *Context bank map of orford_txg*.

====== ========================================================================
Bank   Contents
====== ========================================================================
0 to 3 key K, bank 0 holds bits [255:192] and key byte 0 is bits [255:248]. AES-128 uses banks 0 and 1
4, 5   hash subkey H = E(K, 0^128), bank 4 holds bits [127:64] and byte 0 is bits [127:120]
6      static IV bytes 0 to 7, byte 0 in bits [63:56]
7      [63:32] static IV bytes 8 to 11 (byte 8 in bits [63:56]), [31:1] zero, [0] key length (1 = AES-256)
8      record sequence number
9      [15:0] record length, [31:16] record bytes done, [32] record open, [33] flow failed, [34] flow exhausted,
       [63:35] zero
10, 11 running GHASH of the open record, bank 10 holds bits [127:64]
12, 13 open block, bank 12 holds bits [127:64], byte 0 in bits [127:120]
====== ========================================================================

Banks 0 to 7 are written by software into the store and only filled into the
slice. Banks 8 to 13 change in the slice and are written back. A newly
written context has banks 8 to 13 zero but for the sequence number. After a
record ends, bank 9 keeps the record's length in [15:0] with [32:16] zero, and
banks 10 to 13 are zero.

The open block holds, in its lanes 0 to k - 1, the ciphertext bytes already
sent of the block in which the last fragment ended (k = record bytes done mod
16), and in lanes k to 15 the unused keystream of that block.

Control and status registers
----------------------------

The registers are 32 bits wide and are reached over the register ring. Their
addresses are word indexes.

======= ============ ====== ==================================================
Address Name         Access Meaning
======= ============ ====== ==================================================
0x00    ID           RO     0x4f540001 up to release 1.4, 0x4f540002 from
                            release 1.5 (both outlines)
0x01    CONTROL      RW     [0] enable descriptors, [1] flush (write 1 to start, reads 0,
                            ignored while a flush is busy), [2] invalidate during the
                            flush, [31:3] read 0, and [2] reads as written
0x02    STATUS       RO     [0] flush busy, [1] tag sweep busy
0x03    READ_ERRORS  RO     fragments with a payload read error, plus failed fills, wraps
0x04    REFUSED      RO     ring accesses refused during a core reset, wraps
0x05    DESCRIPTORS  RO     descriptors accepted, wraps
0x06    RECORDS      RO     records completed, wraps
======= ============ ====== ==================================================

A write to a read-only register is ignored and answered with status 0, and a
write to another address is ignored and answered with status 2. Reads of
other addresses return zero with status 2. REFUSED sits on the ring side and
keeps counting while the core is in reset. The other registers sit on the core
side. A core reset clears CONTROL, so descriptors are refused until software
sets enable again.

A flush walks all 256 entries. Each dirty entry is written back, and with
invalidate set every entry is also made invalid. STATUS[0] stays set until
every write-back has been answered by the store, so a flush that reads done has
every dirty context committed. Software starts a flush only when no
descriptor is in flight (all accepted descriptors have their output). Write
CONTROL[1] only while STATUS[0] reads 0. A request while a flush is busy is
ignored.

Register ring
-------------

The ring carries frames of seven bytes, one byte per ``rng_clk`` cycle with
``rng_in_valid`` high for seven cycles:

====== =========================================================================
Byte   Meaning
====== =========================================================================
0      hop count, 0 means this node
1      command: [0] write, [7] response, [6:5] status (0 ok, 1 refused, 2 bad address)
2      register address
3 to 6 data, most significant byte first
====== =========================================================================

A node forwards a frame with a nonzero hop count, decremented, and a response
unchanged. A frame with hop count 0 and no response flag is executed: the
node sets the response flag and status, puts the read data (a write returns
the written data) in bytes 3 to 6, and sends the frame on. A node sends a
frame only after it has received all of it, and leaves a gap of at least one
cycle between the frames that it sends. A frame whose ``rng_in_valid`` drops
before its seventh byte is discarded. The node keeps up with frames at the
ring's full rate, seven bytes and a one-cycle gap, while ``clk`` runs at its
rated period.

Resets
------

Both resets are asynchronous inputs. Each is synchronized into both domains,
and the ports of a domain follow its assertion within four edges of that
domain's clock. Each must stay low for at least 40 ns (four ring cycles,
at least 44 core cycles at 909 ps and 50 at 800 ps).

A core reset (``rst_n``) clears every core register, drops every descriptor,
payload beat and context request in flight, and invalidates the context cache
by a sweep of 64 core cycles after the reset ends. ``dsc_ready``,
``pay_tready`` and ``fil_rsp_ready`` stay low during the reset and the sweep,
and ``out_tvalid``, ``dma_valid`` and ``fil_req_valid`` stay low during the
reset. Dirty contexts are lost, so software flushes before a core reset. A
ring access to a core register during a core reset is refused with status 1
and counted in REFUSED. A refused read returns zero data, and a refused write
its written data.

A ring reset (``rng_rst_n``) clears the ring node and the ring side of the
register crossing, and also the core side of that crossing. Core traffic
continues. A frame in progress is lost. A frame whose first byte is sampled
one ring cycle or more after ``rng_rst_n`` rises is taken.

Either reset clears both ends of the register crossing, so no access is
half-done after either reset. ``rst_n`` is shared with this slice's queues in
the DMA engine, the context store and the record receiver (see *Integration
notes for orford_txg*).
