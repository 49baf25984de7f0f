Specification of orford_txg
===========================

orford_txg is one transmit gather slice of the DPU's inline TLS 1.3 engine.
It walks guest fragment descriptors, reads their payload over DMA, aligns the
bytes into GCM blocks, encrypts them with AES-GCM under a per-flow context,
and streams the records out with their headers and tags. The DPU carries 16
slices for 320 Gb/s of encrypted transmit, so one slice must sustain
20 Gb/s. That is 156.25 million 16-byte blocks a second, or one block every
7.04 cycles at 1.1 GHz, and we design for one block every 7 cycles.

The block is built in ASAP7 as one flat level, ``orford_txg``, of about
50,000 placed cells and 21 SRAM macros. At that size a flat run takes
minutes, so there is no hardened partition and no hierarchical timing. The
ports, formats and registers are specified in *Interface of orford_txg*, and
the signals between units in *Microarchitecture of orford_txg*.

Targets
-------

=============================== ==============================================
Target                          Value
=============================== ==============================================
Core clock ``clk``              1.1 GHz (909 ps) at SS, 0.63 V, 100 C, and
                                a 1.25 GHz grade (800 ps) on the same layout
Hold                            at SS and at FF
Ring clock ``rng_clk``          100 MHz, asynchronous to ``clk``
Clock uncertainty               27 ps setup, 8 ps hold
Modes                           ``func``, and ``shift`` at 100 MHz on both clocks
Context lookup                  at most 5 cycles
GHASH digit step                one cycle
Sustained workload              at most 7.0 cycles a block, 256-bit keys
Outline                         rectangle, 3:2 wide, 52% starting utilization
Signal layers                   M1 to M7 (M8 and M9 carry power only)
SLVT share                      at most 28% of instances
Static IR drop                  at most 3% of the supply on each rail
=============================== ==============================================

The port budgets are given in *Integration notes for orford_txg*.

Units and data flow
-------------------

Data enters on the west edge and leaves on the east edge. The context store
port sits on the north edge, and the clock, reset, scan and ring pins on the
south edge.

=================== ================== ==================================================
Unit                Module             Job
=================== ================== ==================================================
descriptor walker   ``txg_walker``     accepts descriptors, issues DMA reads, sends one
                                       context lookup per fragment through a lookup
                                       queue in one 128x64
flow context cache  ``txg_ctx_cache``  4 ways by 64 sets, tags in four 64x28 macros,
                                       entries in fourteen 256x64 banks, fill and
                                       write-back over the north port
stitcher            ``txg_stitcher``   places payload bytes in GCM lanes, staging buffer
                                       in two 256x64 macros
cipher              ``txg_cipher``,    sequencer, R iterated AES round units with
                    ``txg_aes_unit``   on-the-fly key expansion, keystream in issue order
tag inserter        ``txg_tag_insert`` XOR of keystream and plaintext, GHASH, wire-order
                                       packing of header, ciphertext and tag
GHASH               ``txg_ghash``      multiply by H in four 32-bit digit steps
register ring node  ``txg_ring_node``  8-bit ring on ``rng_clk``, control and status
                                       registers, crossings into the core
=================== ================== ==================================================

Only the wrappers ``txg_sram_256x64``, ``txg_sram_128x64``,
``txg_sram_64x28``, ``txg_clock_gate`` and ``txg_sync`` instantiate kit cells
or macros.

A flow ID is 32 bits. Its low 6 bits index the set, and a tag word holds the
upper 26 bits with a valid and a dirty bit, which fills the 28-bit tag macro
exactly. The walker sends a lookup and the DMA reads of a descriptor side by
side, splitting the reads into requests of at most 256 bytes as the staging
buffer has room. Lookups wait in order in the walker's 128-entry lookup
queue until the cache takes them, so the reads run ahead of the cipher as far
as the staging buffer allows, however short the fragments. With 256 entries
of 16 bytes, the 4 KB buffer holds 1.63 us of output at line rate at 909 ps
and 1.43 us at 800 ps, which covers the 1 us of DMA latency that the
workload assumes. Staging reads take priority over payload writes on the
single-ported macros, and ``pay_tready`` leaves them their slots.

The stitcher works in GCM alignment rather than wire alignment. A payload
byte goes to lane (record offset mod 16) and the header forms its own AAD
block, so the cipher and GHASH see exactly the blocks that GCM defines. Take
a 27-byte record: the stitcher sends the header as an AAD block, then payload
bytes 0 to 15 and 16 to 26 as two blocks. Packing the header and the first
11 payload bytes into one block would encrypt the header and give a wrong
tag. The tag inserter rotates the bytes into wire order after the XOR.

Records follow TLS 1.3 (RFC 8446, Section 5.2). The guest builds the
TLSInnerPlaintext, so the header's length is the record's payload length plus
16. The first fragment of a record carries the record length. Lanes past the
last byte of a record's final block are zeroed before GHASH, and the fragment
that completes a record also computes the tag mask, even when it adds no
payload counter. Fragments leave in descriptor order, one output with one
``out_tlast`` per descriptor, and that order is how the receiver matches
outputs to descriptors.

Every unit sees every fragment, zero-length ones included, in descriptor
order. The same-flow bypass below rests on that.

Context entry and bank map
--------------------------

The architecture stored the 896-bit entry in seven 256x128 macros. The new
memory release withdraws that shape, so the entry is rebanked onto fourteen
256x64 macros. Every bank is addressed by {way, set}. Static fields sit in
banks 0 to 7 and are written only by a fill. Mutable fields sit in banks 8 to
13, so a state update writes those six banks alone and a write-back carries
only them. Fill beat b of 7 carries banks 2b and 2b + 1.

The fields and their bits are given in *Interface of orford_txg*, section
"Context entry", and the banks with their macro instances in *Context bank
map of orford_txg*. The hand-off copy is generated from the cache's RTL.

The open block lets a fragment end in the middle of a block without a second
encryption of that counter. In its first k lanes it holds the ciphertext
already sent for the block where the last fragment ended, and in the other
16 - k lanes the unused keystream of that block. For example, a flow whose
last fragment ended at record byte 40 has k = 8. Its next fragment takes
lanes 8 to 15 of keystream from the open block, not from the cipher.

Context pipeline
----------------

Besides the banks, the pipeline holds two copies of a context. The issue
context (key, key length, nonce, next counter, flow and way) feeds the AES
units and is loaded when a fragment's first block issues. The completion
context (H, running GHASH, open block, counts, sequence number, flow, way and
set) travels with the fragment through the XOR, GHASH and tag, and is written
back to banks 8 to 13 when the fragment completes. Each AES unit copies its
key when a block starts, and keystream is read out in issue order, so an
AES-128 block that finishes before an earlier AES-256 one still delivers
second.

Mutable fields are taken where they are used, not at lookup. The cipher,
stitcher and tag inserter each load a fragment's context when their own stage
reaches it. When a fragment continues the flow of the fragment just before
it, each unit takes the counter, lane, running GHASH, open block and counts
from its own registers and ignores the banks. The sequencer's ``same`` bit
compares a fragment's flow with that of the immediately previous fragment. It
is clear after reset and after a flush.

Lookup stages
~~~~~~~~~~~~~

Lookups are blocking and in order, one at a time, and run ahead of the
cipher. The latency is counted from the cycle in which the cache accepts a
flow ID to the first cycle in which the context sits in the cipher's
transport register.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
1     request accepted, request register loads, the four tag macros read the set
2     tag compare in all four ways, the hit way drives the data banks' addresses
3     data read out of all fourteen banks into the output register
4     ``ctx_valid``, the transport register loads at the end of the cycle
5     context at the cipher, GHASH and stitcher
===== ==========================================================================

A hit therefore takes exactly 5 cycles. A miss fills the entry and then
replays from cycle 1, and the count starts again at the replay. The lookup
trace script (``scripts/lookup_trace.sh``) runs the sustained workload with
flow switches and prints one line per lookup. It takes cycle 1 as the cycle
in which ``u_cache`` sees ``lkp_valid`` and ``lkp_ready`` high, and cycle 5
as the cycle after ``u_cipher`` sees ``ctx_valid`` and ``ctx_ready`` high,
and fails on any lookup above 5 cycles. Its result is kept in runs/.

Stage 2 is the block's hardest path, from the tag macro's output through the
compare to 28 way-address pins spread across both bank rows.

==================================================== =========
Part of stage 2 at SS                                ps
==================================================== =========
tag macro clock to output (218 typical, +10% derate) 240
26-bit compare                                       120
way select                                           40
fanout to the bank address pins                      150
bank address setup                                   55
uncertainty                                          27
total                                                632
with 5% OCV and skew                                 about 680
==================================================== =========

That leaves about 230 ps of the 909 ps period and about 120 ps of 800 ps.
The same tag macro output also reaches the in-flight list, whose entry clock
gates take the hit as their enable (*Speed grade of 1.25 GHz* gives their
margin). The bank enables of a lookup
read never depend on the compare, and the set bits come from a register, so
only the two way bits ride on it.

The banks are single-ported. The cache accepts a lookup only when no state
write is to land in its read slots, and state writes take the cycles that
no lookup uses.

Flow and victim rules
~~~~~~~~~~~~~~~~~~~~~

The cache keeps an in-flight list of 8 entries in order. A lookup that hits
pushes {flow, way, set}, and a state write that lands pops the oldest. A way
is thus held from its lookup's acceptance until its state write lands. The
rules are:

* A lookup of flow F waits while F is in the list and is not the flow of the
  youngest entry. The wait happens before acceptance, so it stays outside the
  5-cycle count. With fragments A, B, A, the second A waits until the first
  A's state write lands, since only then do the banks hold A's current state.
* A lookup of the youngest entry's flow goes ahead. Its fragment takes its
  mutable fields from the units' own registers (``same`` is set), so the
  stale bank copy is never used.
* A miss picks an invalid way first, else the next way of a round-robin
  pointer, skipping every way that the list holds. A dirty victim is written
  back before the fill.
* A miss whose set has all four ways held waits. Up to four ways of one set
  can be live between acceptance and state write, so there may be no victim
  for a while. The held ways belong to fragments that are already past the
  cache and will complete, so the wait always ends.
* The north port carries a write-back before any later fill on its one
  request channel, and the store answers requests in order.
* A flush starts only with the list empty and no lookup running. It also
  clears the sequencer's record of the previous flow, so the next fragment of
  every flow takes its context from the banks or the store.

These rules are model-checked in two Murphi models, run by ``make model``
outside CI. One models the north port's messages between the cache
and the store, where a message that a state does not expect is an error. The
other models the lookup pipeline cycle by cycle, with the in-flight list, the
state writes, the bypass and the victim choice. They check that no flow runs
with another flow's state, that no state is lost or applied twice, that
fragments complete in order and that nothing deadlocks. The pipeline model
holds a way from the lookup's acceptance and lets a miss with every way held
wait, as row 21 of *Design review of orford_txg* asks. Their sizes, what
they leave out and their results are in the run record *Protocol models*.

Cipher, GHASH and throughput
----------------------------

R round units work side by side, each on its own counter block, one round a
cycle. A unit takes 14 cycles for a block with a 256-bit key, which holds
only because the counter load and the first AddRoundKey fall inside round 1's
cycle and round 14's result goes straight into the keystream slot. R units
then give one block every 14/R cycles, or 7 with R = 2. AES-128 gives 10/R.
Each unit expands its key on the fly with 4 S-boxes beside the 16 of the
round.

The output counts ciphertext blocks plus one tag block a record, and the AES
units encrypt the payload blocks plus one tag-mask block a record, so the two
counts are equal. Take a 16 KB record: 1,024 payload blocks and one tag mask
make 1,025 AES blocks in 7,175 cycles, and the wire carries 1,024 ciphertext
blocks and one tag block, which is exactly 7.0 cycles a block. The goal
leaves no slack, so the AES units must not idle at a fragment or flow switch
of the workload. The sequencer takes the next context from the transport
register in the cycle its last block issues.

Short fragments have a limit of their own. A fragment takes at least 4
cycles a GHASH block plus 3, because its set-up and its state write both wait
for GHASH to go idle, and the cipher runs at most two fragments ahead of the
tag inserter, whose completion-token queue holds two. One-block fragments
therefore run at 8 cycles a block, and at R = 3 fragments of fewer than five
blocks run slower than 14/3. With one flow, 16 KB records, 256-bit keys, no
DMA latency and ``out_tready`` high, the RTL gives:

================ ========== ==========
Fragment length  R = 2      R = 3
================ ========== ==========
16 bytes         8.0        8.0
32 bytes         7.0        5.5
48 bytes         7.0        5.0
64 bytes         7.0        4.75
256 bytes, more  7.0        4.67
================ ========== ==========

The figures are cycles a block. The sustained workload, whose fragments are
64 bytes or more, is not affected at R = 2.

GHASH multiplies by H in four 32-bit digit steps of one cycle each, so it
needs 4 cycles a block against the 7 that AES gives. The same 16 KB record
needs 1,026 multiplies (AAD, payload and length blocks) in 4,104 cycles. The
accumulate is a 128-bit loop fed by an AND-XOR tree in which each digit bit
fans out to 128 gates, and the loop stays inside one cycle. With R = 3 and
AES-128, AES would give 3.3 cycles a block and GHASH's 4 cycles would become
the limit. That case lies outside the 256-bit target.

The workload run of the testbench prints ``FIGURE cycles_per_block N``. A
window's figure is the number of core cycles between its first and last
output beat, divided by the 16-byte blocks the window carries (ciphertext
blocks plus one tag block a record). The run uses 256-bit keys,
back-to-back 16 KB records over four interleaved flows whose contexts are
resident, 1 us of DMA latency and an always-ready output. It measures 21
windows, each from an idle slice and each holding at least 8 KB, a fragment
on every flow and the end of a record. In 20 of them the fragments are drawn
uniformly from 64 bytes to 4 KB on random flows, each window from the run's
seed and its own number. In the last the fragment lengths repeat 2,048, 64,
64 and 64 bytes. A window over 7.0 fails the run, and N is the worst window.
N must be at most 7.0.

Choice of R and the S-box
~~~~~~~~~~~~~~~~~~~~~~~~~

The S-box form sets both the size and the depth of a round. The plan put a
table-S-box unit near 20,000 cells and a composite-field unit near 7,000.
Trial synthesis gave 8,733 and 5,319 cells, with the two forms within a few
picoseconds of each other at 909 ps, so we use the composite form. R is the
sizing parameter, between 2 and 3, and is set to come nearest the planned
50,000 placed cells. The routed design holds about 1.25 times the
synthesized cells, so R = 2 places about 52,500 cells and R = 3 placed
57,359, and R = 2. Two units meet the 7-cycle goal exactly (6.989 cycles a
block in the workload run, against 5.011 at R = 3). The run record *Trial
synthesis* has the figures. One unit was later placed in each form
(``make unit-trial``, run record *Placement of one AES unit*). Placed slack
at SS favours the table form by 43 to 106 ps, and the composite unit still
meets 909 ps with 22 to 36 ps to spare, so we kept the composite form and
its 3,600 fewer cells a unit.

Clocks, resets, modes and test
------------------------------

=========== ================== =================================== ========================
Clock       Source             Period                              Domain
=========== ================== =================================== ========================
``clk``     port, south edge   909 ps in ``func`` (800 ps in the   every unit but the ring
                               1.25 GHz grade), 10 ns in ``shift`` node
``rng_clk`` port, south edge   10 ns in both modes                 ring node
=========== ================== =================================== ========================

Speed grades
~~~~~~~~~~~~

One layout is signed off at two speed grades. The 1.1 GHz grade is the one
that the DPU's 20 Gb/s slices need. The 1.25 GHz grade serves a later DPU
whose slices run at 800 ps, so that at 7 cycles a block one slice carries
16 bytes every 5.6 ns, 22.9 Gb/s, and 16 slices carry 366 Gb/s. Only the
core clock in ``func`` and the core ports' budgets differ between them.

=============================== ================ ================
Quantity                        1.1 GHz          1.25 GHz
=============================== ================ ================
``clk`` in ``func``             909 ps           800 ps
west budget (``dsc_*``,         410 ps           361 ps
``dma_*``, ``pay_*``)
east budget (``out_*``)         360 ps           317 ps
north budget (``fil_*``)        500 ps           440 ps
scan budget in ``func``         364 ps           320 ps
cycles a block (workload)       at most 7.0      at most 7.0
one slice                       20.1 Gb/s        22.9 Gb/s
16 slices                       322 Gb/s         366 Gb/s
=============================== ================ ================

The core ports keep the same share of the period at both grades, so each
1.25 GHz budget is the 1.1 GHz one scaled by 800/909 and rounded to the ps.
The chip's side of each interface then gets the same share of its own cycle
too. The ring keeps its 100 MHz clock and 4 ns budgets, ``shift`` keeps
10 ns on both clocks, and scan keeps 40% of the period. Uncertainty, OCV,
corners, layers, IR drop, the SLVT share and the outline are the same at
both grades. The SDC of each grade (``flow/grade_1100.sdc`` and
``flow/grade_1250.sdc``) sets the period and the three budgets and reads the
common constraints, and the sign-off configuration of each grade reads its
own. The layout is synthesized and closed at 800 ps, since every path of the
faster grade has less time than the same path at 909 ps. Hold does not
depend on the period, so it is the same at both.

The budget of 800 ps, where it binds and what the layout does about it, is
set out in *Speed grade of 1.25 GHz*.

The two clocks are asynchronous. Every control signal between them passes a
``txg_sync`` two-flop synchronizer. The register crossing is a toggle
handshake, and its address and data stay stable while a request is open, so
they are captured without a synchronizer.

``rst_n`` and ``rng_rst_n`` are asynchronous, active-low inputs. Each is
synchronized into its own domain and used there as a synchronous reset,
because the kit's scan flops have no asynchronous reset. Each is also
synchronized into the other domain, so either reset clears both ends of the
register crossing. The effect of each reset at the ports is given in
*Interface of orford_txg*, section "Resets".

Both resets must stay low for at least 40 ns, four ring cycles. The slow end
is the ring side of ``rst_n``. The ring clock samples a 40 ns pulse cleanly at
least three times, so the synchronized reset stays high for at least three
ring cycles. It needs two edges, one to open the clock gates and one to reset
the registers behind them. In the core domain the same pulse spans 44
cycles at 909 ps and 50 at 800 ps. After a core reset the cache sweeps the 64 sets of the tag macros,
one a cycle, before ``dsc_ready``, ``pay_tready`` and ``fil_rsp_ready``
rise.

A read error arrives on ``pay_tuser`` or ``fil_rsp_err``. The record in
progress then closes with an inverted tag and ``out_tuser``, the flow is
marked failed in bank 9, and READ_ERRORS counts the event. From release 1.5
a failed fill also leaves the flow exhausted (Failed fills, below).

A flow whose record completes at sequence number 2^64 - 1 is exhausted
(bank 9 bits 33 and 34). Its later fragments keep their length and headers,
but every payload and tag byte is zero and every beat carries ``out_tuser``,
so no nonce is used twice. *Interface of orford_txg*, Sequence number limit,
gives the rule. Release 1.2 added it to release 1.1's layout as a functional
ECO (*Functional ECO of release 1.2*). From release 1.3 it is part of the
RTL, and the layout is built from it.

Failed fills (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 a context fill that fails leaves its flow exhausted as well
as failed. Release 1.5 is a metal-only revision of release 1.4's layout,
which carries the spare cells, and the RTL and testbench of the repository
keep the earlier rule, with the change held as a patch of each. The same
patch changes the ID register's constant from 0x4f540001 to 0x4f540002, so
that software and the context store can tell release 1.5 from 1.4. The rule
is:

- A fill fails when ``fil_rsp_err`` is asserted on any of its seven response
  beats. The answer beat of a write-back is not a fill beat and never fails a
  fill.
- The data of every beat is written, errored beats included. Bank 9 is
  written with the last beat, with bits 33 (failed) and 34 (exhausted) set
  whatever the beat of banks 8 and 9 carried. Bank 8 keeps what the store
  returned.
- READ_ERRORS counts the failed fill once, however many of its beats erred.
- Every later fragment of the flow is output as an exhausted flow's is. It
  keeps its length and its place in descriptor order, and its record header,
  if it opens a record, is sent as usual. Every payload and tag byte is zero
  and keeps its lane's ``out_tkeep`` set, so the beats and ``out_tkeep`` are
  those of a normal fragment. ``out_tuser`` is set on every beat, the
  header's included. A record that was open across the fill is zeroed from
  its next fragment on, and keeps its framing if the errored beats leave
  bank 9 [32:0] as committed (see the limit below).
- The state write of each such fragment has bank 9 bits 33 and 34 set and
  banks 10 to 13 zero, and bank 8 advances at each record end as before. A
  write-back of the entry therefore carries the exhausted state to the store,
  and the flow stays exhausted through eviction and refill until software
  writes a new context (bank 9 zero) and the slice fills it.
- A payload read error on ``pay_tuser`` keeps its rule above. It leaves the
  flow failed but not exhausted, so the flow's later records are still
  encrypted, with inverted tags.

This changes what release 1.1 defined for a failed fill, which until release
1.5 set bit 33 alone. The flow then went on encrypting under whatever the
errored beats held, with inverted tags. An errored beat is not trusted for
its data, and a store that answered an exhausted flow's fill with
``fil_rsp_err`` and zero banks 8 and 9 brought the flow back failed but not
exhausted at sequence number 0, so its next record left encrypted under a
nonce that the flow had already used (*Design review of orford_txg*, row
30). With the flow exhausted, no ciphertext or tag of it leaves the slice
until software rekeys it, whatever the errored beats carried. A store that
serves a part whose ID reads 0x4f540001 must still return bank 9 intact on an
errored beat (*Interface of orford_txg*, Sequence number limit).

The framing of a record that is open across a failed fill is not guaranteed
when the errored beat 4 does not carry bank 9 [32:0] as committed. The flow
is still exhausted, so every byte is zero and every beat carries
``out_tuser``, but a continuing fragment takes its record length and bytes
done from bank 9. With zero banks 8 and 9 the record looks empty, so its
closing fragment leaves at its own length with no tag and the record is not
counted in RECORDS. With other data the record ends wherever a fragment's
end meets the length in bank 9, so a zero tag can follow a fragment in the
middle of the record or never come. The next record that opens is framed
normally. We ran the zero case once in the simulator on a scratch copy of
the testbench (a record of 100 bytes open after 30 bytes, closed by a
fragment of 70 bytes that left as 70 zero bytes with no tag), and the
testbench does not run either case.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. Every flop is a scan flop except the
first stage (``stage1``) of each synchronizer, which stays a plain flop so
that no scan multiplexer eats into its resolution time. Chains never mix
clocks. Eight core chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and
one ring chain from ``rng_scan_in`` to ``rng_scan_out``, all shifted at
100 MHz under ``scan_en``. The RTL ties the scan outputs low. The layout swaps the flops
for scan flops after the floorplan and stitches the chains by location after
the first global placement.

Register banks of 16 bits or more that share a load enable are clocked
through ``txg_clock_gate``, around the kit's ``ICGx1_ASAP7_75t_L``, with
``enable = load | rst`` and ``test_enable = scan_en``. The gate opens while
its domain is in reset, so that a synchronous reset reaches registers whose
load enable is idle then (keystream pointers and queue valid bits, for
example). Small control registers use plain flops. Each SRAM's clock also
passes a gate of its own, opened by the macro's chip enable, so that a macro
is clocked only in the cycles that access it. The stitcher's 256 bad flags
are clocked in rows of 16, each row only when one of its entries is written.

Floorplan and power
-------------------

Sizes
~~~~~

============================= ======================= ===========================================
Quantity                      Value                   Derivation
============================= ======================= ===========================================
256x64 macro (16 of them)     16.72 x 42.0 um         kit LEF
128x64 macro (1)              16.72 x 21.6 um         kit LEF
64x28 macro (4)               14.63 x 6.0 um          kit LEF
macro area                    11,950 um2              11,236 + 361 + 351
cell area after scan          6,300 to 10,000 um2     estimate, by S-box form
core area                     35,100 to 42,200 um2    (cells + macros) / 0.52
core, 3:2                     229 x 153 to 251 x 167  width = sqrt(1.5 x area)
macro row width               about 162 um            8 x 16.72 + 4 channels of about 7 um
logic band height             about 70 um             core height less two rows of 42 um
============================= ======================= ===========================================

The utilization counts cell and macro area over the core. The outline is
fixed from the scan netlist at RTL freeze and written into the layout
settings, and later runs keep it. At the freeze that set R = 2 the scan
netlist held 6,967 um2 of cells, which gave a core of 234.09 x 156.06 um and
a die of 240.57 x 160.38 um (38,583 um2), with a pin margin of 3.24 um east
and west and 2.16 um north and south. The core height is a whole number of
0.270 um standard-cell rows on the kit's 0.054 um site.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in two rows of eight, centred in x. Each row is four
mirrored pairs, whose pin edges face each other across one channel of about
7 um while their back edges nearly abut the next pair. A row of seven could
not be all pairs, so one fill pair would split across the band.

The north row holds the static banks 0 to 7 along the north core edge, in
orientations MX and R180. In R0 a 256x64 has its pins near the top of its
left edge, so these orientations turn them to face the logic band. The south
row holds the two staging macros at its west end, beside the stitcher, then
the mutable banks 8 to 13, in orientations R0 and MY. The four tag macros
sit as a cluster in the middle of the band at the centre of the bank span,
with the cache's output registers at the mouths of the pin channels and the
cipher and GHASH in the band's east half. The west band holds the walker and
stitcher, with the lookup queue macro against the north edge, and the east
band holds the tag inserter and packer.

Compact outline (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DPU carries sixteen slices, so every square micron of the slice counts
sixteen times. Release 1.4's core held 11,948 um2 of macros and 7,938 um2 of
placed cells in 36,532 um2, and much of it around the macros was empty.
Release 1.6 therefore also builds a derivative, ``orford_txg_compact``, on a
smaller outline. It has the same netlist, ports, pin sides, keep-out rule,
layers, Vt cap, IR limit, bump pitch, scan and spares as the
specification's outline, and its own layout and sign-off at both grades.
The die area must not exceed 32,600 um2.

The outline comes from release 1.6's scan netlist by the formula above,
with a higher utilization:

============================= ======================= ===========================================
Quantity                      Value                   Derivation
============================= ======================= ===========================================
cells after scan              7,182.6 um2             scan netlist of release 1.6
macros                        11,948.1 um2            21 macros of the release
core area at 62.5%            30,609 um2              (cells + macros) / 0.625
core height                   143.10 um               530 rows, the even count at or above sqrt(area / 1.5)
core width                    214.65 um               1.5 x height, 3,975 sites
core, as built                30,716 um2, 62.3%       utilization from the core as built
die                           221.13 x 147.42 um      core plus 3.24 um east and west, 2.16 um north and south
die area                      32,599 um2              15.5% below the specification's 38,583 um2
============================= ======================= ===========================================

A target of 62% gives 532 rows and a die of 32,838 um2, over the limit, so
62.5% is the lowest round target that fits. Both outlines are in the layout
settings, and the flow picks one by name.

The macros keep the specification's arrangement, because the data flow
that set it is the same. The rows are as wide as before (162.41 um: four
pairs of 2 x 16.72 um with a 7.0 um channel, 0.216 um between pairs), and
with their 3.6 um halos they need 169.6 um of the 214.65 um core. Centred,
they leave a west band of 26.1 um for the walker and stitcher (35.8 um on
the specification's outline) and an east band of 26.1 um for the tag
inserter and packer. The lookup queue (16.72 x 21.6 um) stays in the
north-west corner against the north edge, with its pins facing east, which
leaves a slot of 2.2 um between its halo and the north row's. The tag
cluster (two pairs of 14.63 x 6.0 um, 20.1 um tall with its 8.1 um gap)
stays at the centre of the band and of the bank span.

============================= ======================= =======================
Vertical budget               Specification's         Compact
============================= ======================= =======================
core height                   156.06 um               143.10 um
spare rows and halo, twice    2 x 3.24 um             2 x 3.24 um
macro rows, twice             2 x 42.0 um             2 x 42.0 um
logic band                    65.58 um                52.62 um
band less the macro halos     61.26 um                48.30 um
============================= ======================= =======================

The keep-out follows the rule on the new die: centred at x = 73.71 um and
y = 73.71 um, it lies in the west part of the band, 9.1 um from the tag
cluster's halo.

Density and congestion. The placed cells take about 38% of the free core
area on the specification's outline and about 55% on the compact one, so
the placer's target density rises from 0.62 only if the first placement
shows overflow. The congestion comes from the same places as before: the
two AES round units with their composite S-boxes in the band's east half,
and the stitcher's byte shifters, which now have 26 um of west band instead
of 36 um. Both are judged at global route, from the overflow and the
congestion map of the first placement. If the west band overflows, the
stitcher's shifters may spread into the band west of the keep-out, and the
layer adjustments of M2 and M3 may be lowered. No SLVT is spent on a path
until routing is seen to fit.

Power. The grid keeps its pitches (M5 at 2.7 um, M6 and M7 at 5.4 um, M8
and M9 at 10.8 um), so every macro still has M5 straps of both nets across
it. The bump sites keep their pitch of 43.2 x 40 um a rail, which gives five
VDD and four VSS columns of four bumps on the compact die (six and five on
the specification's). The macros draw the same 32.4 mW on 15.5% less die,
from 36 bumps instead of 44, so the drop will rise from release 1.4's
0.71%, but the 3% budget (21 mV) leaves a wide margin.

Clock. The tree is built as on the specification's outline (BUFx12 root,
BUFx4 to BUFx12 in the tree, wires estimated on M5), with the same targets:
latest arrival 380 ps at SS, skew within 30 ps at the registers, and every
port register within 30 ps of the mean arrival that the port budgets count
from. The clock pins stay on the south edge east of the south row. The
farthest register is about 10% nearer, but the denser placement and the
spare flops on the leaves offset that: by the tree builder's estimate the
``clk`` tree of run 46 reaches 329 to 357 ps, against 323 to 354 ps on the
specification's outline in run 45 and 312 to 342 ps in release 1.4. The
first compact layout (run 39) put the ring node in the south-west band, far
from its pins, and ``rng_clk`` then reached 263 to 285 ps. Later runs placed
it beside its pins at 120 to 123 ps, so the ring is not fenced.

Spares. The same kinds at the same share (1% to 2% of placed cells) and the
same reach, with the fixes below for both outlines. On the compact core a
24 um grid leaves fewer free points, since the macros take 39% of it.

Keep-out
~~~~~~~~

The chip's voltage and thermal monitor needs a 12 x 12 um keep-out centred
one third of the width in from the block's west edge and at mid-height. The
chip plan sees only the block's outline, so both are measured on the die,
not on the core. On the 240.57 x 160.38 um die the centre is at x = 80.19 um
and y = 80.19 um, in the west part of the logic band. Measured on the core,
it would stand 1.08 um further east, and the slice's cells and wiring would
overlap a monitor placed by the chip.

The keep-out is grown to whole placement sites and rows. It is a hard
placement blockage with routing obstructions on M1 to M3, and the
follow-pin rails stop at its edges.

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a logic fix found after tape-out
costs only metal masks. They stand in islands, each with one cell of every
kind below and a tie cell, in one row of about 6 um. The kinds follow the
fixes that this block is likely to need: control terms in the cache's and
the cipher's state machines (NAND, NOR, AND, OR, AOI and OAI), a changed
data bit or a new select in a datapath (XOR, XNOR and AO22 with an inverter
as a multiplexer), polarity and drive (inverter and buffer), and a new
state bit (a scan flop).

========= ================= ============ ============================================
Kind      Cell (LVT)        Count        Use
========= ================= ============ ============================================
inv       INVx2             74 and 63    polarity, a multiplexer's select
buf       BUFx2             74 and 63    drive, a delay for hold
nand2     NAND2x1           74 and 63    control terms
nor2      NOR2x1            74 and 63    control terms
and2      AND2x2            74 and 63    enables, gating a bit
or2       OR2x2             74 and 63    setting a bit, merging conditions
aoi21     AOI21x1           74 and 63    set and clear terms
oai21     OAI21x1           74 and 63    set and clear terms
ao22      AO22x1            74 and 63    two-input multiplexer (with inv)
xor2      XOR2x1            74 and 63    a data bit, parity
xnor2     XNOR2x1           74 and 63    a compare bit
flop      SDFHx1            74 and 63    a new state bit
tie       TIELOx1           74 and 63    holds the island's inputs low
========= ================= ============ ============================================

The counts are release 1.6's, on the specification's outline and on the
compact one: 888 spare cells (1.77% of placed cells) and 756 (1.50%).
Release 1.4 had 61 islands and 732 spare cells (1.46%, about 95 um2). The
islands lie on a regular grid of 24 um over the core. A
grid point that falls on a macro, a pin channel or the keep-out moves to the
nearest free site within 12 um, unless an island already stands within
12 um, and is otherwise dropped. Ten more islands stand around the cache's
fill and write-back registers (four), the cipher's sequencer (three) and the
tag inserter's state (three), 6 um from the centre of each unit's
registers as the first placement puts them. Every logic cell must lie within
30 um, measured as Manhattan distance between cell centres, of a spare of
each kind. On a 24 um grid a cell is at most 24 um from the nearest island,
and the island's own length adds up to 6 um. Where the macros and the
keep-out take grid points, as on the compact core, an island is added at
the logic cell of the first placement that lies farthest from every island,
until none lies beyond 26 um, which leaves 4 um for the main placement to
move cells (one such island on the specification's outline and four on the
compact one in release 1.6).

From release 1.6 the rule also covers every data pin of a macro (``wd_in``
and ``rd_out``, 2,400 in all), which must lie within 30 um of a spare of
each gate kind (all but the flop). A fix that ends on a bank's data pin
should be able to go there directly. In a 256x64 the read data pins stand
24 to 42 um deep in the pin channel and the write data pins 5 to 23 um, so
many are out of reach from the logic band alone: on release 1.4's layout
1,186 of the 2,400 were more than 30 um from a spare of some gate kind. The macro rows therefore stand 3.24 um back from the core's
north and south edges, which leaves four rows of cells beyond the 2.16 um
halo (at 2.70 um the row cutting around the halo left none), and one more
island sits in those rows at the far end of every pin channel. Islands also
stand at every channel's mouth in the logic band, because a write data pin
in the middle of a channel is about 30 um from either end, and one below the
lookup queue's pin edge.

Spares use the base threshold voltage (LVT), so they add no SLVT, and the
drive of the x1 and x2 cells serves a net of a few loads within the reach.
The cells with ``xp`` in their names are avoided, as the flow avoids them
everywhere. Every input of a spare gate is tied to the island's tie cell,
its output is left open, and the gate and the tie net are dont_touch, so
that no repair sizes, buffers or removes them. The spare flop's D is on the
tie net, its clock is on the root clock ``clk``, and its scan enable, scan
input and inverted output are in a scan chain. It is therefore a sink of
the clock tree, balanced with the registers, and a fix that needs a new state
bit wires only D and the output, with scan already in place. The flop is
left free until the tree is built, because the tree builder stops on a
dont_touch sink, and is made dont_touch after.

A metal-only revision changes wiring and nothing else, and the masks it may
touch are fixed here:

==================== ========================== ==========================================
Masks                Holds                      In a metal-only revision
==================== ========================== ==========================================
below M1             cells, their local wiring  frozen
M1 to M4, V1 to V3   local signal wiring        may change
M5 to M7, V4 to V6   long signal wiring         frozen, unless a named connection needs them
M8, M9, V7, V8       power grid                 frozen
==================== ========================== ==========================================

Everything below M1 is frozen because the spares are already placed, and a
changed cell would make a new base rather than a revision. M8 and M9 carry
only the power grid, and the bump sites and the IR figures rest on them. A
revision is priced by its masks, so it is composed on M1 to M4, where the
spares' pins, the cells' pin access and the short wires of a local fix lie.
A higher mask may change only where a named connection can't be made or
opened on M4 or below; the revision then lists that connection with its
reason, and the trial configurations, which freeze M5 to M9 and V4 to V8,
would fail sign-off's frozen check until it is accepted.

Each net whose connections change (a touched net) keeps every wire and via
of the base that still joins its pins. The revision changes it in three
ways, all on M4 and below:

* A cut opens a connection that the edit takes away. Going out from the
  pin that leaves the net, every wire and via on M1 to M4 whose removal
  still leaves the net's other pins joined is removed, up to the first via
  on V4 or above. So a load that hung on a short branch takes its whole
  branch with it, while a load on the net's trunk takes only its own via.
* A tap joins a pin that the net gains. A net of its own (the tap net) is
  routed from the new pins to a kept wire of the net on M2 to M4, the one
  nearest those pins, which stands in as the tap net's port while the
  router runs. The wire may lie on the branch of a load that the net
  loses, which then stays up to the tap.
* A clearing takes a kept wire off the track over a pin that the revision
  connects anew, on M2, where the pin's only access can lie (the spare
  islands' tie nets run there). The net falls into pieces, which one tap
  joins again, with a port on each piece.

Where a net keeps only its driver and every load it loses moves onto one
new net (a spare's output taking over the input of a macro, say), the new
net takes the old wiring with those loads, and the cut falls on the
driver's side. Wires above M4 then go on serving the same pin, and the
driver gets a short new route to the spare. Otherwise a dead branch above
M4 would be left as a stub, and a stub ends on a via pad whose M4 enclosure
is below the layer's minimum area, and, beside a macro pin, closer to the
pin than the end-of-line rule allows, so the pin could not be reached at
all. Where a cut does leave such a via, the pad gets a short M4 wire on the
side away from the cut. Dead stubs above M4 are allowed, connected to their
net, and the revision's extracted timing includes them; the run record
lists each one with its length.

The new wires run on M2 to M4. The router's rule check is run on the whole
revised layout, and the comparison with the base lists the masks that
changed: each metal and via layer on which the touched nets' shapes, taken
together, differ between the base's final DEF and the revision's. It fails
if a wire or via above M4 differs on any net, touched or not, and if any
cell, pin or untouched net differs. Sign-off's frozen check holds the
cells, the clock tree and every layer from V4 up to the base.

The islands are created and fixed after the first global placement, ahead of
scan stitching and of the main placement, which places the logic around
them. Scan orders the chains without the spare flops, then splices each
spare flop in directly after its nearest register on ``clk``, gated or not,
since every clock gate is open in shift. Release 1.4 stitched them by
location with the rest and made hops of up to 224 um. Only about 230 of the
9,700 registers are on the ungated root clock, so the nearest of those can
be 100 um away, too far to serve as the scan neighbour.

The tree is built without the spare flops, and each then goes onto a
register's leaf net, so that no tree buffer serves spare flops alone. A
spare flop with an ungated register within 30 um takes that register's
leaf, and keeps the free-running root clock. A farther one takes the leaf
of its scan neighbour, behind that register's clock gate, which is open in
shift. Hanging every spare flop on an ungated leaf made the longest of those
wires about 100 um, which put the latest register 24 ps past the 380 ps
target and a port register 31 ps from the mean arrival, beyond the 30 ps
that the port budgets allow. Left as sinks of the tree, the far ones got
13 leaf buffers of their own. A fix that needs a free-running state bit
uses a spare flop on an ungated leaf, and the spare check lists which those
are. A spare gate drives nothing, and a spare flop's state
reaches only the next scan input, so neither is seen at a port in ``func``.
Sign-off's equivalence and structure checks take them without an entry.
Power counts their leakage and the flops' clock pins.
The tie nets never switch. A check (``make check-spares``) reads the final layout and holds
it to this plan: every island whole, fixed and unused, the share between 1%
and 2%, the reach of every kind from logic cells and of every gate kind
from macro data pins, no tree buffer that drives spare flops alone, and no
spare flop behind a clock gate with an ungated register within 30 um. It is
run on layouts broken in each of these ways and must fail every one.

Pins
~~~~

Pins sit on their interface's side: ``dsc_``, ``dma_`` and ``pay_`` on the
west, ``out_`` on the east and ``fil_`` on the north, in the north row's
channels and on the edge beside it. ``clk``, ``rst_n``, the scan pins and the
ring pins sit on the south edge, east of the south row.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

========== ================================================================
Layer      Use
========== ================================================================
M1, M2     follow-pin rails over the standard-cell rows
M1 to M7   signals
M5         straps over the whole core at a pitch under 14 um
M6         straps over the standard cells
M7         straps that join the M6 straps to the mesh above
M8, M9     mesh, fed at the chip's bump sites
========== ================================================================

The macros bring their supply out as horizontal M4 stripes. M6 runs parallel
to them and cannot reach them, so the M5 straps connect the macros. The
stripes of the narrowest macro (the 64x28) span 14.44 um, so a pitch under
14 um puts at least one strap of each net across every macro.

The static IR drop must stay within 3% of the supply on each rail, which is
21 mV at the 0.7 V typical corner of the power analysis. The block is flat,
so the whole budget is its own. The analysis adds the macros at their
full-activity estimates (1.8 mW for each 256x64, 1.2 mW for the 128x64 and
0.6 mW for each 64x28, 32.4 mW in all) to the cell power from the workload
run's activity. The power of release 1.1 is held to at most 99.7 mW, 10%
below release 1.0's 110.75 mW, as a goal of the sign-off configuration.

LVT is the base threshold voltage. SLVT is kept to at most 28% of instances,
and the congestion from the S-boxes and the stitcher's byte shifters is
judged at global route before any SLVT is spent.

Implementation flow
-------------------

The Makefile drives the flow, stage by stage, from a clean checkout and the
installed tools. Which tool runs each stage is listed in tools/.

1. The memory release is built from the installed kit under build/, without
   the withdrawn 256x128 shape.
2. Synthesis maps the RTL flat onto LVT and SLVT cells at SS, under the
   1.25 GHz grade's constraints, since every path is tighter there, keeps the
   instantiated clock gates and keeps registers that hold equal or constant
   values, so that equivalence and the RTL checks can follow them. A script
   (``scripts/memory_release.py``) checks that the netlist instantiates only
   shapes of the release.
3. The floorplan sets the outline, places the macros and pins by rule, and
   adds the keep-out and the taps.
4. The power grid is built as above.
5. Flops are swapped for scan flops, the design is placed globally, the
   spare cell islands are placed and fixed, and the chains are stitched by
   location.
6. Placement is legalized and repaired for timing, with SLVT swaps capped.
7. The clock trees for ``clk`` and ``rng_clk`` are built, with the macros
   clocked from the register tree and the port registers within 30 ps of the
   mean arrival. Each macro's clock gate is fed two tree levels above the leaf
   beside it, through one buffer for each feed, so that the macros clock
   ahead of the registers that drive them. Timing is repaired for setup at SS
   and hold at FF.
8. The router works on M1 to M7. The routed design is extracted as sign-off
   extracts it, and an ECO stage repairs hold on those parasitics. Filler
   cells follow.
9. The hand-off views listed in *Integration notes for orford_txg* are
   written, with the GDS merged with the kit's cell layouts, and a picture of
   the layout is drawn.

Every stage saves its database, and the next one starts from it. The layout
stages time against the 1.25 GHz grade too. CI runs the
testbench and the flow through global placement, proves that netlist
equivalent to the RTL, runs the sign-off command's early checks at both
grades and a script
that holds the placed design to this floorplan (utilization, keep-out, pin
sides, macro orientation, chains and routing layers). ``make signoff``
rebuilds every stage and runs the full sign-off at both grades.

Make targets
~~~~~~~~~~~~

The Makefile has a target for each stage and check:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make synth``
     - memory release views, then synthesis at 800 ps with scan-ready
       flops and clock gates
   * - ``make layout``
     - floorplan, grid, placement with the spare islands and scan
       stitching, clock tree, routing, ECO, GDS, views, picture and slack
       profile of one outline: the specification's in ``build/pnr``, or
       with ``OUTLINE=orford_txg_compact`` the compact one in
       ``build/compact/pnr`` (every layout target takes ``OUTLINE``)
   * - ``make layouts``
     - both outlines' layouts, hand-off views and the hand-off netlists'
       equivalence, side by side, seven threads each
   * - ``make layout-checks``
     - the own checks of one outline's final layout: scan shift, spares,
       memory shapes, SLVT share, floorplan
   * - ``make handoff``
     - GDS, LEF, Liberty (``func`` and ``shift`` at SS and FF), netlist,
       SPEF, an SDC for each speed grade and mode and the context bank
       map, under the outline's cell name, in ``build/handoff/`` or
       ``build/compact/handoff/``, each view checked equal to the layout
       folder's view but for the name (the GDS also by XOR), with the
       views' ports and names checked (about 2 minutes with
       ``THREADS=4``)
   * - ``make handoff-equiv``
     - the hand-off netlist proved equal to the RTL under its cell name,
       and its copy with the ``out_tvalid`` output buffer turned into an
       inverter proved to differ (35 to 40 s with ``THREADS=4``)
   * - ``make handoff-timing``
     - worst slack at each grade under the flow's constraints and under
       each hand-off SDC, one corner a session
   * - ``make liberty-ports``
     - worst setup, hold and clock to output of the Liberty views at each
       side's ports, against its budget at each grade
       (``liberty_ports_1100.txt``, ``liberty_ports_1250.txt``)
   * - ``make hold-report``
     - hold buffers of the final layout by the class of endpoint that
       they serve
   * - ``make hold-compare``
     - every FF hold endpoint's slack in the flow against sign-off's
       timing of the same layout (``SIGNOFF_TIMING``), failing where the
       twenty worst differ by more than 1 ps
   * - ``make slack-profile``
     - setup slack at SS by unit, with each unit's worst path, on one
       stage (``PROFILE_STAGE``, ``6_final`` by default)
   * - ``make equiv``
     - the equivalence checker on a netlist (``EQUIV_NETLIST``) against
       the RTL
   * - ``make grade-design``
     - writes the 1.25 GHz grade's design file and fails unless it equals
       ``design_1250.json``
   * - ``make check-spares``
     - the spare islands of the final layout (``SPARES_DEF``) against the
       plan (share, reach from logic cells and macro data pins, spare
       flops' clocks), and the four broken copies that must fail
   * - ``make chip-top``
     - two slices of one outline's hand-off views at a chip top, under
       the outline's cell name, with chip pins on the slices' sides and
       the ring chained from one slice to the next, routed pin to pin,
       the routes and the LEF's obstruction held to the slice's GDS, and
       the ports and the ring hop timed with the Liberty views at both
       grades, in ``build/chip_top`` or ``build/compact/chip_top``, with
       broken views that must fail (under 2 minutes with ``THREADS=4``)
   * - ``make chip-tops``
     - ``make chip-top`` on both outlines
   * - ``make metal-src``, ``make metal-synth``
     - a revision's patched RTL (``METAL_PATCH``, by default the trial
       patch ``tests/metal_trial.patch``, which takes the RTL back to
       release 1.4) under ``build/metal/src``, and its synthesis
   * - ``make metal-edit``
     - derives a revision's metal edit from both syntheses and the base
       layout (``METAL_BASE``, by default ``build/pnr``) and maps it onto
       the base's spares
   * - ``make metal-map-test``
     - applies the edit to the base's netlist as text, proves it equal to
       the patched RTL and different from the head's, and refuses the
       edit with one spare input cut
   * - ``make metal``
     - applies the edit to the base's final layout (``build/metal/pnr``),
       cuts, clears and taps the touched nets on M4 and below, routes the
       new wires with every other net held, runs the router's rule check
       on the result, and compares it with the base, listing the masks
       that the revision changes in ``metal_masks.txt``
   * - ``make metal-checks``
     - the project's own checks on the revised layout: memory shapes,
       scan shift, SLVT share, floorplan against the base's own result,
       and the spares with used ones listed
   * - ``make revision``
     - ``make metal``, its picture and its hand-off views, whose LEF must
       equal the base's
   * - ``make revision-checks``
     - ``make metal-checks``, and the four-state reset check on the
       patched RTL
   * - ``make metal-trial``
     - the whole stage with the trial patch on the outline's base, in
       ``build/metal_trial`` or ``build/compact/metal_trial``: synthesis,
       ``metal-edit``, ``metal-map-test``, the guards, ``metal`` and
       ``metal-checks`` (about 4 minutes with ``THREADS=7``)
   * - ``make metal-trials``
     - ``make metal-trial`` on both outlines
   * - ``make metal-trial-signoff``
     - sign-off's frozen, routing, drc, lvs, equiv and timing groups on
       both trials at both grades (``signoff/*_trial*.toml``), each into
       ``build/so_NAME``, two side by side with ``make -j2``
   * - ``make metal-drc``
     - the kit's deck on windows around the revision's touched nets,
       against the same windows of the base
   * - ``make dma-sweep``
     - the workload run at DMA latencies up to 1,600 cycles at both grades
       (``+dma_latency``), each point judged by its worst window
   * - ``make bench-configs``
     - every testbench run in each configuration of the cipher (R = 2 and
       R = 3, each with composite and with table S-boxes) in the
       simulator, then the key run on a table S-box with one wrong entry,
       which must fail (about half a minute)
   * - ``make signoff``
     - the tool check, both layouts and their hand-off views, the whole
       sign-off command on each outline at each speed grade
       (``signoff/orford_txg.toml`` and
       ``signoff/orford_txg_compact.toml`` at 1.1 GHz,
       ``signoff/orford_txg_1250.toml`` and
       ``signoff/orford_txg_compact_1250.toml`` at 1.25 GHz) with ``make
       chip-tops`` beside it, and the project's own checks on both outlines
   * - ``make check-tools``
     - fails naming each program, Python module or kit folder that ``make
       signoff`` needs and lacks
   * - ``make ci``
     - the test command that CI runs (``.ci/run``)
   * - ``make model``
     - the reference model's checks and the two protocol models with
       their planted faults
   * - ``make unit-trial``
     - one AES unit synthesized and placed with each S-box form

Verification
------------

The self-checking testbench is written from this specification and the
interface document. It models the DMA engine, the context store, the record
receiver and a ring master, and checks every output beat against a reference
AES-GCM and TLS 1.3 framing. Each run passes when its last line is
``BENCH PASS``.

===================== =========================================================
Run                   Cases
===================== =========================================================
``+test=workload``    sustained workload over 21 windows, 20 of random fragments
                      and one of 2,048, 64, 64 and 64 bytes repeated, fails a
                      window over 7.0 and prints the worst as the figure
``+test=fragments``   one flow in 4 x 4 KB fragments, A B A at 64 B, three
                      flows at 16 to 64 B, 64 B fragments alternating flows
``+test=lanes``       records split at every lane, a record completed by a
                      3-byte fragment, records of 1, 15, 16, 17, 27 bytes and
                      16 KB
``+test=victims``     five flows on one set, misses with dirty victims
``+test=keys``        AES-128 and AES-256 interleaved, from idle and after a
                      long output stall
``+test=errors``      errors on ``pay_tuser`` and ``fil_rsp_err``, a
                      zero-length fragment, a record split as 50, 0 and 50
                      bytes, a 4-byte and an empty fragment inside the flow's
                      open block after another flow's blocks
``+test=resets``      each reset alone and both together at 40 ns, in each
                      cycle of a ring-to-core transfer, an access in the first
                      cycle after each reset, a ring reset falling 0.25 to 1.6
                      ring cycles after byte 0 of a write to this node and of
                      a frame to forward (neither executed nor forwarded), and
                      a frame one ring cycle after the release (answered)
``+test=flush``       a flush, a core reset, then the same flows continue
``+test=limit``       records through the sequence number limit: a record over
                      the limit in four fragments with an eviction and a flush,
                      the next records zeroed, eviction and refill between two
                      fragments, read-error and fill-error flows exhausted too,
                      and a new context that starts again at sequence 0
``+test=refill``      release 1.5: an exhausted flow, flushed with invalidate
                      and filled with an error and zero banks 8 and 9, stays
                      exhausted, and a clean fill and a rekey after it
``+test=fill_errors`` release 1.5: a fill error on each of the seven beats of
                      a live flow's fill, between records with zero data and
                      across an open record, errors on beats 0 and 6 of one
                      fill (counted once in READ_ERRORS), an errored
                      write-back answer while a fill waits (fails nothing),
                      beside flows that are unchanged, and a payload read
                      error that leaves its flow encrypting
===================== =========================================================

Sign-off's bench runs the slice at its default parameters (R = 2,
composite S-boxes), in which the table S-box is not built, and the
testbench sets no parameter of the slice. ``make bench-configs`` runs every
run of the table in each of the four configurations (``UNITS`` 2 and 3,
each with ``SBOX`` "composite" and "table"), each on a copy of the top
whose parameter defaults are that configuration's, and each run must end
in ``BENCH PASS``. The workload's worst window gave 6.992 cycles a block at
R = 2 and 4.666 at R = 3 in either S-box form (run record *Testbench in each
configuration of the cipher*).

The macro models also check that each SRAM's clock pin pulses only in
cycles in which its chip enable is high while ``scan_en`` is low.

Besides the testbench, the lookup trace script and the Murphi models run
outside CI. A four-state simulation checks that no control output is unknown
after reset, and a scan shift simulation runs through every chain. The
findings of the design review and the cover for each are listed in *Design
review of orford_txg*. Results are kept in runs/. Which checks pass is
stated by the README's table of targets and by the release notes of each
release, and what they leave out by *Known limitations of orford_txg*.

Each of the project's own checks was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Bad input that it must reject
   * - ``scripts/memory_release.py check``
     - ``tests/cases/withdrawn_shape.v``
   * - ``make scan-shift`` (all nine chains on the routed netlist)
     - a copy with one scan input tied low
   * - ``make xcheck`` (no unknown control output after reset,
       four-state)
     - the core reset left out
   * - ``scripts/lookup_trace.sh``
     - the same trace against a 4-cycle bound
   * - ``scripts/check_vt.py``
     - ``tests/cases/slvt_heavy.v``
   * - ``scripts/check_floorplan.py``
     - a turned macro, a cell in the keep-out, a moved pin, a macro moved
       1 um off its row
   * - ``scripts/check_place_log.py``
     - ``tests/cases/place_unmatched.log``
   * - ``make model``
     - a flush that ends before the store answers, and no flow rule
   * - ``scripts/check_handoff.py`` (in ``make handoff``)
     - a LEF, Liberty file and netlist each without ``out_tready``, and a
       LEF that names the other outline's cell
   * - ``scripts/check_renamed_views.py`` (in ``make handoff``)
     - a hand-off GDS with one M3 wire moved 0.1 um, and a hand-off
       netlist with the ``out_tvalid`` output buffer turned into an
       inverter
   * - ``make handoff-equiv``
     - the same netlist, which the equivalence checker must find
       different
   * - ``make hold-compare``
     - sign-off's timing of release 1.0 set against the layout of run 26
   * - ``scripts/liberty_ports.py`` (``make liberty-ports``)
     - a Liberty view whose ``out_tready`` has no arc, and one grade's
       hand-off SDC against the other grade's limits
   * - ``make check-tools``
     - a path without ``rumur``
   * - ``make grade-design`` (``design_1250.json`` against its generator)
     - a copy with ``clk`` left at 909 ps
   * - the macro models' check that an SRAM clocks only with its chip
       enable (in the testbench)
     - a copy of the RTL with one SRAM's clock gate test enable tied high
       (record *Functional ECO of release 1.2*)
   * - clock to output of the Liberty views against the flow's derated
       timing (in ``make views``)
     - the views without the derate scaled in
   * - ``make check-spares`` (``scripts/check_spares.py``)
     - a layout with the islands near a west-band point taken out, one
       with a spare input left open (also with ``--used``), one without
       the islands along the core's north and south edges (macro data
       pins out of reach), and one with a spare flop on a clock buffer of
       its own
   * - ``scripts/metal_apply.py`` (in ``make metal-map-test``, on the
       base's own spares)
     - the trial edit with one spare input cut and left open
   * - ``make metal-guards`` (``scripts/metal_def.py compare``)
     - the revision's final DEF with the first M5 wire of a touched net
       moved over by one track (``tests/metal_cases.py``)
   * - ``make metal-guards`` (``scripts/metal_def.py plan``)
     - the trial's edit planned for a revision held to M1, where no
       connection can be opened
   * - the revision's floorplan check against its base's (in ``make
       metal-checks``)
     - the revision with one macro moved 1 um off its row
   * - ``make metal-bench-base`` (the testbench cases of failed fills)
     - release 1.4's RTL (``tests/metal_trial.patch``), on which
       ``+test=refill`` and ``+test=fill_errors`` must fail
   * - ``make dma-sweep``
     - ``SWEEP_LATENCIES=1700``, which gives 7.024 cycles a block and
       fails
   * - ``make bench-configs``
     - a copy of the RTL whose table S-box gives 0xf2 for 0x7e (0xf3 is
       right), on which ``+test=keys`` at R = 3 with table S-boxes must
       end in ``BENCH FAIL`` (run in the target)
   * - ``make metal-drc``
     - a 10 nm M3 square planted in the revision's first window (run in
       the target)
   * - ``make chip-top`` (``tests/chip_top.py`` and the router)
     - a hand-off LEF without the shape of ``dsc_valid``, one without its
       M6 obstruction, and an SS Liberty view without the setup arc of
       ``rng_in_valid``
   * - ``scripts/frozen_layers.py`` (in ``make metal-trial-signoff``)
     - a trial configuration whose frozen layers do not match its trial's
       top layer
