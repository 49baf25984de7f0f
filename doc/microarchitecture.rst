Microarchitecture of orford_txg
===============================

Data enters on the west edge and leaves on the east edge. The walker takes a
descriptor, sends one context lookup for it to the cache and reads its payload
into the stitcher's staging buffer. The cache delivers the fragment's context
to the cipher's transport register. The cipher's sequencer resolves the
fragment's mutable state, issues counter blocks to the AES units and sends
two per-fragment tokens: one through the fragment queue to the stitcher, one
to the tag inserter. The tag inserter joins plaintext and keystream, runs
GHASH, packs the wire bytes, and writes the fragment's state back to the
cache.

Every unit sees every fragment, including zero-length ones, in descriptor
order. That is the rule the bypass rests on.

Common conventions
------------------

* Every unit has ``clk``, ``rst`` (synchronous, active high, from the core
  reset synchronizer) and ``scan_en``. Register banks with a load enable are
  clocked through ``txg_clock_gate`` with ``enable = load | rst`` and
  ``test_enable = scan_en``. Small control registers use plain flops.
* Internal streams are valid/ready with the usual rule. Widths below are fixed.
* No flop has an asynchronous reset. Data registers that are always written
  before use have no reset.
* Macros and kit cells appear only inside the wrappers ``txg_sram_256x64``,
  ``txg_sram_128x64``, ``txg_sram_64x28``, ``txg_clock_gate`` and ``txg_sync``.

Wrappers
--------

``txg_sram_256x64``, ``txg_sram_128x64``, ``txg_sram_64x28``
  Ports ``clk``, ``scan_en``, ``ce`` (chip enable), ``we`` (write), ``addr``,
  ``wdata``, ``rdata``. One access a cycle. A read with ``ce`` high and ``we``
  low at an edge gives ``rdata`` after that edge, valid until the next access.
  After a write, treat ``rdata`` as unknown. The macro instance inside each
  wrapper is named ``u_ram``. Its clock passes a ``txg_clock_gate``
  (``u_cg_ram``) that opens only with ``ce``, because the macro draws its
  clock energy on every edge whether it is enabled or not.

``txg_clock_gate``
  Ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``. Around the kit's
  ICG cell (``ICGx1_ASAP7_75t_L``, pins CLK, ENA, SE, GCLK).

``txg_sync``
  Two-flop synchronizer with ports ``clk``, ``d``, ``q`` and parameter ``WIDTH``.
  The first stage is named ``stage1``, the second ``stage2``.

Macro instance names
--------------------

========================================= =============== ==================================
Instance                                  Wrapper         Use
========================================= =============== ==================================
``u_cache.u_tag0`` to ``u_tag3``          txg_sram_64x28  tags, one macro per way
``u_cache.u_bank00`` to ``u_bank13``      txg_sram_256x64 context banks
``u_stitcher.u_stage_lo``, ``u_stage_hi`` txg_sram_256x64 staging buffer, bytes 0-7 and 8-15
``u_walker.u_lookup_queue``                txg_sram_128x64 lookup queue    
========================================= =============== ==================================

Top level instances: ``u_walker`` (txg_walker), ``u_cache``
(txg_ctx_cache), ``u_cipher`` (txg_cipher), ``u_stitcher`` (txg_stitcher),
``u_tag`` (txg_tag_insert, which holds ``u_ghash``), ``u_ring``
(txg_ring_node), ``u_core_reset`` (txg_sync).

Walker (txg_walker)
-------------------

Accepts one descriptor at a time into its input register. For each one it
writes a lookup into the lookup queue and sends the DMA read requests, and
accepts the next descriptor once its last read request is out. DMA requests go
out only when the staging buffer has free entries for the whole answer
(16-byte entries, credit counter of 256 entries, returned by ``stg_free``), so
the staging credit is what limits how far the reads run ahead of the cipher.

The lookup queue is the 128 x 64 macro ``u_lookup_queue``, whose entries hold
{``lkp_frag``, ``lkp_flow``} in bits [60:0]. An accepted descriptor is first
registered whole in the entry register, so that the descriptor inputs load
only registers and carry no hold buffers for the macro's pins, and the read
cursor loads its address and length from there a cycle later. In front of
the macro sit the head register and the lookup register, which drives
``lkp_*``. In the cycle after acceptance the lookup goes straight to the front
registers if the macro and the head register are empty, and into the macro
otherwise. The macro reads one entry whenever the head register is empty, and
a write takes the macro's cycle first. Lookups leave in order, and
``dsc_ready`` falls while the macro is full. The macro's pins see only the
walker's own registers, and ``lkp_ready`` from the cache reaches no further
than the front registers. The cache takes a lookup at most every fourth
cycle, so the read never holds it back.

We need the depth for runs of short fragments. With 1 us of DMA latency
(1,250 cycles at 800 ps) and a block every 7 cycles, about 180 blocks must
be in flight, which is 45 fragments of 64 bytes, each with its lookup still
waiting behind the cipher. A 256-entry staging buffer takes 64 such
fragments, and the queue holds 128, so for the workload's fragments the
staging credit binds first. Zero-length fragments take no credit and can fill
the queue.

======================= === ===== ==============================================
Signal                  Dir Bits  Meaning
======================= === ===== ==============================================
``dsc_*``, ``dma_*``    -   -     ports
``enable``              in  1     CONTROL[0], no descriptor is accepted while low
``cache_busy``          in  1     tag sweep or flush running, no descriptor accepted
``lkp_valid``           out 1     lookup request
``lkp_ready``           in  1
``lkp_flow``            out 32    flow ID
``lkp_frag``            out 29    {reclen[14:0], first, length[12:0]} (length in [12:0])
``stg_free``            in  1     one staging entry freed (pulse)
``dsc_count``           out 1     one descriptor accepted (pulse)
======================= === ===== ==============================================

Context cache (txg_ctx_cache)
-----------------------------

4 ways by 64 sets. Tag macro of way w at address set holds {valid[27],
dirty[26], flow[31:6] in [25:0]}. Bank b at address {way, set} holds bank b of
the entry.

Lookups are blocking and in order, one at a time. A request is accepted
(cycle 1) only when the pipeline is empty, ``ctx_ready`` is high, no state
write is to land in its read slots, the in-flight list has room and the flow
rule below allows it. At acceptance the request register loads and the four
tag macros read address set. Cycle 2: compare, and on a hit the data banks
read address {way, set}. Cycle 3: bank outputs into the output register.
Cycle 4: ``ctx_valid`` high for one cycle. The cipher's transport register
loads it at the end of cycle 4, so the context is at the cipher in cycle 5.

In-flight list (8 entries, in order): a lookup that hits pushes {flow, way,
set}. A state write that lands pops the oldest. A lookup of flow F is held
back while F is in the list and F is not the flow of the youngest entry. A
victim is never a way held by an entry of the list. A miss with all four ways
of its set held waits.

Miss: choose a victim (an invalid way first, else a round-robin pointer per
cache, skipping held ways). If it is valid and dirty, read its banks 8 to 13
and send a write-back. Then send a fill request, write the seven response
beats into banks 0 to 13 at {victim, set}, and write the tag {1, 0, flow}.
Bank 9 is held back in ``counts_hold`` when beat 4 arrives and written with
the last beat, from ``counts_fill``. If ``fil_rsp_err`` was seen on any beat
(``fill_error`` collects beats 0 to 5, ``rsp_err_q`` is beat 6), bank 9 is
written with bit 33 (failed) set and ``err_count`` pulses. The lookup then
replays from cycle 1.

From release 1.5 bit 34 (exhausted) takes the same term as bit 33. In the
metal edit on release 1.4's layout, the OAI22 that drives ``wd_in[34]`` of
bank 9 keeps its place and its output net. Only its A2 input moves, to a new
signal NOT(``counts_hold[34]`` OR ``fill_error`` OR ``rsp_err_q``) built on
two spares of one island (an AND2 and an AO22). No register is added. The
same release changes the ID register's constant (``ID_VALUE`` in
``txg_ring_regs``) from 0x4f540001 to 0x4f540002, which touches two constant
bits of the ring registers' read data and no register either. The metal edit
keeps the drivers of ``rdata[0]`` and ``rdata[1]`` and puts four spares in
front of the two registers: bit 0 is ANDed with ``exec_address[0]`` OR
``exec_address[1]``, and bit 1 is ORed with a read of address 0, made of the
same two address bits and bit 0's old input (address 4 is unused and reads 0).
Every write-back's answer beat is counted, and a flush ends only when none is
outstanding.

State write: written to banks 8 to 13 at {way, set} and to tag macro way at
set with {1, 1, flow[31:6]} in one cycle that no lookup uses.

After reset the cache writes 0 to all four tag macros at each set, one set a
cycle (64 cycles), with ``sweep_busy`` high, and ``fil_rsp_ready`` low.

Flush: with the in-flight list empty and no lookup running, walk set 0 to 63
and way 0 to 3, writing back each valid dirty entry (clearing its dirty bit,
or the whole tag if invalidate is set).

============================= ====== ==== ==============================
Signal                        Dir    Bits Meaning
============================= ====== ==== ==============================
``fil_*``                     -      -    ports
``lkp_valid/ready/flow/frag`` in/out      as walker
``ctx_valid``                 out    1    context delivered (one cycle)
``ctx_ready``                 in     1    the transport register is free
``ctx_flow``                  out    32
``ctx_frag``                  out    29   as lkp_frag
``ctx_way``                   out    2
``ctx_data``                  out    896  bank b in [64b+63:64b]
``st_valid``                  in     1    state write request
``st_ready``                  out    1
``st_way``                    in     2
``st_set``                    in     6
``st_flow``                   in     32
``st_data``                   in     384  bank 8+k in [64k+63:64k]
``flush_start``               in     1    pulse
``flush_invalidate``          in     1    level, read at flush_start
``flush_busy``                out    1
``sweep_busy``                out    1
``err_count``                 out    1    pulse on a failed fill
============================= ====== ==== ==============================

Cipher (txg_cipher)
-------------------

The transport register holds one context (flow, frag, way, 896 bits). The
sequencer takes it when the issue context has issued its last block (or at
once when idle), in the same cycle, so the transport register adds no idle
cycle at a fragment boundary. The per-fragment limit of *Specification of
orford_txg* (Cipher, GHASH and throughput) comes from the tag inserter's side.

Sequencer, per fragment, with ``same = (flow == flow of the previous fragment)``
(false after reset):

* seq, bytes done, record length, failed: from its own registers if same,
  else from banks 8 and 9. If first is set: bytes done = 0, record length =
  reclen.
* s = bytes done, e = s + length, record end = (e == record length).
* New counter blocks: j = ceil(s/16) to ceil(e/16) - 1, counter j + 2.
  Then, if record end, the tag mask block (counter 1).
* After: bytes done = e, or on record end bytes done = 0 and seq + 1.
* Release 1.2: exhausted, from bank 9 bit 34 or, if same, from the previous
  token (exhausted on entry, or record end with seq after = 0, which only
  2^64 - 1 gives). The token's bank 9 after carries bits 33 and 34 set when
  the flow is exhausted after the fragment.

It pushes a stitcher token and a completion token for the fragment, and loads
the issue context (key, key length, nonce, next counter, blocks left, tag
mask pending). Blocks go to the R units in strict round-robin order. Unit i's
results go into its own output queue of two slots and are read in the same
round-robin order, which keeps issue order. A unit starts its next block in
the cycle after its last round. Each unit copies the key when its block
starts.

AES unit (txg_aes_unit): one round a cycle, with the initial AddRoundKey in
round 1's cycle and on-the-fly key expansion (4 key S-boxes beside the 16 of
the round). AES-256 takes 14 cycles, AES-128 10. Parameter ``SBOX`` selects
the S-box form ("composite" or "table").

======================= === ===== ==============================================
Signal                  Dir Bits  Meaning
======================= === ===== ==============================================
``ctx_*``               in  -     from the cache, ``ctx_ready`` out
``fq_valid``            out 1     stitcher token
``fq_ready``            in  1
``fq_data``             out 64    [12:0] length, [16:13] lane (s mod 16), [17] first, [32:18] reclen, [33] failed
``ct_valid``            out 1     completion token
``ct_ready``            in  1
``ct_data``             out 768   fields below
``ks_valid``            out 1     keystream block in issue order
``ks_ready``            in  1
``ks_data``             out 128   block, byte 0 in [127:120]
``ks_mask``             out 1     this block is the tag mask
``flush_start``         in  1     pulse from CONTROL[1]; clears the record of the previous flow
======================= === ===== ==============================================

Completion token ``ct_data``:

=========== ====================================================================
Bits        Field
=========== ====================================================================
[31:0]      flow
[33:32]     way
[39:34]     set
[52:40]     length
[68:53]     s, record bytes done at the fragment's start
[84:69]     record length
[85]        first
[86]        record end
[87]        same (flow equals the previous fragment's)
[88]        failed on entry
[89]        exhausted on entry (release 1.2)
[95:90]     zero
[159:96]    sequence number after the fragment (bank 8 to write back)
[223:160]   bank 9 after the fragment, failed bit as on entry; from release 1.2
            bits 33 and 34 also set if the flow is exhausted after it
[351:224]   H
[479:352]   running GHASH from the banks (used when same is clear)
[607:480]   open block from the banks (used when same is clear)
[767:608]   zero
=========== ====================================================================

Stitcher (txg_stitcher)
-----------------------

Payload beats are written into the staging buffer (256 entries of 16 bytes in
``u_stage_lo``/``u_stage_hi``, with a 256-bit error flag array in flops), one
entry per beat. Since only the last beat of a fragment can be partial, a
fragment's bytes start at a fresh entry and fill ceil(length/16) entries.
Staging reads take priority, and read slots are fixed two cycles ahead so that
``pay_tready`` comes from a register.

The stitcher pops tokens from the fragment queue (four register entries of
33 bits, written by ``fq_*``). The cipher runs at most two fragments ahead of
the tag inserter, which is behind the stitcher, so the queue never fills. For
each token the stitcher produces, per fragment: an AAD block if first
(header ``17 03 03 LL LL`` in lanes 0 to 4, zeros elsewhere), then the payload
placed at lane (record offset mod 16), one item per GCM block. A zero-length
fragment gives one item with mask zero. The last item of each fragment has
``pt_last``.

======================= === ===== ==============================================
Signal                  Dir Bits  Meaning
======================= === ===== ==============================================
``pay_*``               -   -     ports
``fq_valid/ready/data`` in  -     tokens from the cipher
``stg_free``            out 1     one entry freed (pulse)
``pt_valid``            out 1
``pt_ready``            in  1
``pt_data``             out 128   byte lane n in [127-8n:120-8n] (lane 0 is the MSB, GCM order)
``pt_mask``             out 16    bit n set for a valid lane n ([15] is lane 0)
``pt_aad``              out 1     this item is the header block
``pt_last``             out 1     last item of the fragment
``pt_err``              out 1     a read error was seen in this item's bytes
======================= === ===== ==============================================

Byte order inside the core follows GCM: lane 0 is bits [127:120]. The
ports use AXI order, byte n in bits [8n+7:8n], and the stitcher and the tag
inserter swap at the edge.

Tag inserter (txg_tag_insert) and GHASH (txg_ghash)
---------------------------------------------------

Per fragment, in order: take the completion token, then items and keystream.
If same is set, the running GHASH and the open block are the inserter's own
from the fragment before. Otherwise they are the token's (zero when first).

* AAD item: GHASH it and send the 5 header bytes to the packer.
* Payload item whose lanes start after lane 0 (it continues the open block):
  keystream for its lanes is the open block's, and ciphertext = plaintext XOR
  keystream on the item's lanes, merged with the open block's earlier
  ciphertext lanes.
* Other payload items pop one keystream block.
* A block that reaches lane 15, or holds the record's last byte, goes to
  GHASH with lanes past the record's end zero. Otherwise it becomes the open
  block (ciphertext lanes, then the rest of the keystream).
* Each item's ciphertext lanes go to the packer.
* Record end: GHASH the length block (64-bit 40, 64-bit 8 x record length),
  pop the tag mask, send tag = GHASH XOR mask (inverted if failed) to the
  packer.
* Fragment end: state write of {seq after, bank 9 after (failed set if any
  ``pt_err`` or failed on entry), GHASH, open block}.
* Release 1.2, exhausted on entry: every ciphertext and tag chunk goes to the
  packer as zeros (header chunks unchanged), every chunk is marked failed,
  and the state write carries GHASH and open block as zero.

The packer rotates each fragment's bytes to wire lanes from lane 0 and emits
full beats, then the last one with ``out_tlast``. A fragment with no bytes
emits one beat with keep zero. ``out_tuser`` is set on all the fragment's
beats if the flow failed on entry or any item had ``pt_err``.

``txg_ghash``: ``load`` (acc := ``acc_in``), ``start`` with ``block``
(acc := (acc XOR block) * H in four cycles, 32 bits of the sum a cycle, most
significant first), ``busy``, ``acc``, ``h``.

==================================== === ==== ==========================================
Signal                               Dir Bits Meaning
==================================== === ==== ==========================================
``out_*``                            -   -    ports
``ct_*``, ``pt_*``, ``ks_*``         in  -    streams above
``st_valid/ready/way/set/flow/data`` out -    state write to the cache
``record_count``                     out 1    one record completed (pulse)
``err_count``                        out 1    pulse on a fragment whose items had pt_err
==================================== === ==== ==========================================

Ring node (txg_ring_node)
-------------------------

Store-and-forward node for the 7-byte frames. Core registers are reached
through a toggle handshake: the ring side holds address, write flag and data
and toggles ``req``. The core side sees the toggle through ``txg_sync``,
performs the access in one cycle and toggles ``ack`` with the read data held,
and the ring side sees ``ack`` through ``txg_sync``. Each domain's reset is also
synchronized into the other domain, and either reset clears both toggles.
While the synchronized core reset is high on the ring side, accesses are
refused at once.

=============================== === ==== ===================================================
Signal                          Dir Bits Meaning
=============================== === ==== ===================================================
``rng_*``                       -   -    ports (not the scan ones)
``clk``, ``rst``                in  1    core side
``rng_rst``                     in  1    ring side synchronous reset, from its synchronizer
``core_rst_n_raw``              in  1    ``rst_n`` pin, for the ring side's own synchronizer
``enable``                      out 1    CONTROL[0], core domain
``flush_start``                 out 1    pulse, core domain
``flush_invalidate``            out 1
``flush_busy``, ``sweep_busy``  in  1    core domain
``err_count``                   in  1    pulse, read error (either source)
``dsc_count``, ``record_count`` in  1    pulses
=============================== === ==== ===================================================

Spare cells and metal-only fixes
--------------------------------

From release 1.4 the layout carries islands of spare cells, one of each kind
listed in *Specification of orford_txg* (Spare cells). A logic fix after
tape-out is made first in the RTL, as a patch, and then in metal on those
spares. Writing the fix so that it stays small in gates helps:

* Prefer a change to a term that feeds an existing register or macro pin
  over a new register. The derivation first tries to keep the gate that
  drives a changed pin and to move one of its inputs, then to combine the old
  value with one new term (old AND s, old OR s). A constant change, such as
  the ID value, becomes such a term.
* A new register goes onto a spare flop. On an ungated spare flop a
  register of a gated bank needs its load enable as a multiplexer in front
  of D (an AO22 and an inverter), and its reset as a gate too, since no
  scan flop has an asynchronous reset.
* Every spare input starts on its island's tie-low net. A fix that needs a
  constant 1 takes it from an inverter spare.
* The islands sit in the logic band, around the cache's fill registers, the
  cipher's sequencer and the tag inserter, and from release 1.6 at the far
  end of every pin channel, so that every bank data pin has a spare gate of
  each kind within 30 um. A fix may end on a bank's input directly. Release
  1.5's fix was made at the gate that drives the pin, because its base had
  no spares deep in the channels.
* A spare flop sits in its chain directly after its nearest register on
  ``clk``. Its clock is the ungated root clock where an ungated register
  lies within 30 um, and otherwise its scan neighbour's gated clock. A new
  register of a gated unit can take a spare flop behind that unit's gate,
  while one that must run free takes a spare flop on an ungated leaf.
  Using either changes neither the clock tree nor the chain order.

The edit is routed on M1 to M4 where it can be. A touched net loses its old
wire wherever it ran, so where the edit touches a net that the base routes
on M5 to M7, the route goes up to the lowest layer that covers every
touched net, and the revision lists each mask it changes. The specification
gives the masks a revision may change. Release 1.5 is the worked example on
M1 to M4: the bank 9 fill value and the ID value on six spares of two
islands. On release 1.6 the same change touches the bank's write data net,
which the base routes on M7 on the specification's outline and on M6 on the
compact one, so its trial goes up to those layers.
