Design review of orford_txg
===========================

The plan was reviewed before design work against the requirements, with
concrete cases worked through it and its budgets recomputed. Each fault that
could be shown is listed below with its failing case, its severity, the fix
now in the specification (or the reason for none) and the test or run meant
to cover it. Rows 21 to 26 come from a second review of the same kind, row 27 from
the layouts that followed, rows 28 and 29 from the power breakdown of
release 1.0, rows 30 to 36 from a review of release 1.2's sequence number
limit (the interface change and the ECO plan, before the RTL patch landed),
row 37 from carrying that change into the RTL, and rows 38 to 46 from a
review of the 1.25 GHz grade (the specification's grade section and the plan
in *Speed grade of 1.25 GHz*, worked on release 1.2's layout at 800 ps), and
rows 47 to 55 from a review of the spare cell plan and the metal-only
revision (the specification's spare cells and failed fills, the bench patch
and the first derived edit, worked on the layouts of releases 1.3 and 1.4), and
rows 56 to 63 from a review of release 1.6's plan (the compact outline and
the spare fixes of rows 50 to 52, worked on release 1.4's layout and on the
first layouts of both outlines from release 1.6's netlist), and rows 66
to 71 from faults found in release 1.8's RTL, testbench and flow. This
table names the intended cover. Which of these checks pass on a release is
kept in its release notes, the covers not repeated in *Known limitations of
orford_txg*, and the runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - With one active context, flow B's first block must wait until flow A's
       last block has finished GHASH and tag, about 15 cycles a switch. 64 B
       fragments alternating between two flows then run near 10.5 cycles a
       block, and even 2 KB fragments miss 7.0. Copying the mutable fields at
       lookup also loses GHASH terms when A follows A.
     - serious
     - Separate issue and completion contexts, each with its flow and way,
       and a bypass for a fragment that continues the previous one's flow.
     - ``+test=fragments`` (64 B alternating), ``+test=workload``, pipeline
       model
   * - 2
     - Flow E misses on set s and evicts way 0 while flow A from that way is
       still in the pipeline. E runs on A's state, or A refills a stale copy
       later and repeats a nonce.
     - serious
     - A way held by either context copy or a pending state write is never a
       victim.
     - pipeline model, ``+test=victims`` (five flows on one set)
   * - 3
     - Packing the header and payload of a 27-byte record into the same
       blocks encrypts the header and gives a wrong tag.
     - serious
     - Payload goes to lane (record offset mod 16), the header is its own
       AAD block, and the tag inserter packs into wire order after the XOR.
     - ``+test=lanes`` (1, 15, 16, 17 and 27 B records)
   * - 4
     - Fragments A, B, A make the third lookup wait 15 to 20 cycles for A's
       write-back inside the lookup, breaking the 5-cycle bound. A bank write
       can also fall in a lookup's read cycle.
     - serious
     - Same-flow hits bypass the banks, a lookup is accepted only with its
       read slot free, and latency counts from acceptance.
     - lookup trace script (``scripts/lookup_trace.sh``)
   * - 5
     - Rows of seven banks cannot all be mirrored pairs, so one fill pair
       splits across the logic band.
     - minor
     - Two rows of eight, four pairs each, static banks north, staging and
       mutable banks south.
     - floorplan script and picture
   * - 6
     - After a core reset in mid-traffic, a fill or DMA answer that was in
       flight lands on the next request.
     - serious
     - ``rst_n`` is shared with the DMA engine's and the context store's
       queues for the slice, which drop requests in flight.
     - ``+test=resets`` (core reset during a fill, a write-back and a payload
       burst)
   * - 7
     - A synchronous reset never reaches a gated register whose load enable
       is idle during reset, so keystream pointers and queue valid bits stay
       unknown.
     - serious
     - A clock gate opens while its domain is in reset.
     - four-state reset simulation, ``+test=resets``
   * - 8
     - A ring reset alone after one register write leaves the request and
       acknowledge toggles unequal and writes reset data into a live
       register. The ring can also write core registers while the core is in
       reset.
     - serious
     - Each reset is synchronized into both domains and clears both ends of
       the crossing, both last at least 40 ns, and ring accesses during a
       core reset are refused and counted.
     - ``+test=resets`` (each reset alone and together, in each handshake
       cycle, first access after)
   * - 9
     - An AES-128 block started a cycle after an AES-256 block finishes 3
       cycles before it. A keystream FIFO written at completion swaps them,
       and both tags still verify.
     - serious
     - Keystream is delivered in issue order, and each unit copies its key
       when its block starts.
     - ``+test=keys`` (from idle and after a long output stall)
   * - 10
     - A failed DMA read either hangs the walker or is encrypted and tagged
       as good data. A zero-length fragment can hang the stitcher.
     - serious
     - ``pay_tuser`` and ``fil_rsp_err`` carry errors, the record closes
       with an inverted tag and ``out_tuser``, the flow is marked failed and
       counted. A zero-length fragment issues no read.
     - ``+test=errors``
   * - 11
     - One AES unit with table S-boxes comes to about 22,000 cells, so R = 2
       gives about 72,000 cells, far above the plan.
     - serious
     - One unit is synthesized with each S-box form and placed, and the form
       is chosen on slack at SS. R follows from the full count, and the
       planned size is corrected if R = 2 is well above 50,000.
     - trial synthesis record in runs/
   * - 12
     - The north port seemed to leave too little time for clock insertion
       delay.
     - minor
     - None needed, because budgets count from the mean clock arrival. Port
       registers sit beside their pins within 30 ps of that mean.
     - sign-off clock check on port registers
   * - 13
     - Choosing R = 3 by cell count could read as logic added for size.
     - minor
     - None. R is a sizing parameter of the statement of work with an
       accepted range of 2 to 3, and R = 3 also gave the 7.0 goal slack.
       Row 27 later set R = 2 from the placed counts.
     - R choice in the trial synthesis record in runs/
   * - 14
     - The macros' supply is on horizontal M4 stripes that M6 straps cannot
       reach, and a north row in R0 turns its address pins away from the
       band.
     - minor
     - M5 straps at a pitch under 14 um cross every macro, and the north row
       is placed MX and R180.
     - floorplan script, sign-off grid and macro checks
   * - 15
     - Taking mutable fields at lookup misses state still in flight. A 4 KB
       fragment followed by another of the same flow copies the counter long
       before the first ends, and A, B, A at 64 B reads the banks before A's
       state lands. Both reuse keystream.
     - serious
     - Each unit carries the mutable fields forward when a fragment
       continues its flow, and a lookup whose flow has a state write pending
       waits before acceptance.
     - ``+test=fragments`` (4 x 4 KB, A B A at 64 B), pipeline model, lookup
       trace script
   * - 16
     - One context register for every unit mixes flows. Flow B's last blocks
       are still in GHASH when flow C's context lands, so B's tag uses C's H.
     - serious
     - The cipher, stitcher and tag inserter each load a fragment's context
       when their own stage reaches it.
     - ``+test=fragments`` (three flows at 16 to 64 B)
   * - 17
     - Reserving a whole 4 KB fragment of staging before its read waits out
       the full DMA latency (9.15 cycles a block at 0.5 us), and payload
       writes can block staging reads for a burst.
     - serious
     - Reads go out in requests of at most 256 B as room allows, and staging
       reads take priority over writes.
     - ``+test=workload`` (1 us DMA latency)
   * - 18
     - The output framing was undefined: where ``out_tlast`` falls, how a
       fragment that starts mid-block is packed, which flow a beat belongs
       to.
     - minor
     - One ``out_tlast`` ends each fragment's output, bytes are packed in
       wire order, and fragments leave in descriptor order.
     - every run, since the testbench checks every output beat
   * - 19
     - TLS 1.3 rules were missing. A header length of L instead of L + 16,
       an unknown record length at the first fragment, stale keystream in a
       final partial block, and no tag mask for a record completed by a
       fragment with no new counter each break records.
     - serious
     - The specification states each rule.
     - ``+test=lanes`` (split at every lane, 3-byte completion)
   * - 20
     - 14 cycles a block needs the counter load and first AddRoundKey in
       round 1's cycle. With R = 3 and AES-128, GHASH becomes the limit.
     - minor
     - The first condition is specified. The second lies outside the 256-bit
       target and is noted in the specification.
     - ``+test=workload``
   * - 21
     - A miss can evict a way whose lookup was accepted but whose fragment
       has not issued yet. All four ways of a set can be live.
     - serious
     - The in-flight list holds a way from its lookup's acceptance until its
       state write lands, and a miss with all four ways held waits.
     - pipeline model, ``+test=victims``
   * - 22
     - After a fragment that issues no block, the same-flow bypass could take
       the state of a different flow.
     - serious
     - Every unit sees every fragment, zero-length ones included, and
       ``same`` compares with the immediately previous fragment.
     - ``+test=errors`` (50, 0, 50 B then another flow; 4 B and then 0 B
       inside an open block after another flow's blocks), pipeline model
   * - 23
     - A fragment without output bytes would shift the receiver's matching
       of outputs to descriptors.
     - serious
     - One ``out_tlast`` per descriptor. An empty fragment sends one beat
       with ``out_tkeep`` zero.
     - ``+test=errors`` (zero-length fragment)
   * - 24
     - A core reset right after a flush could drop write-backs still in
       flight at the store.
     - serious
     - The store answers a write-back only after committing it, and the
       flush reads done only when every write-back is answered.
     - ``+test=flush``, message model
   * - 25
     - A core reset leaves the record receiver out of step with the slice.
     - serious
     - The shared reset rule also clears the receiver's packet state and
       outstanding-descriptor list. The testbench's models clear only what
       the rule clears.
     - ``+test=resets``, ``+test=flush``
   * - 26
     - A flow cannot be rekeyed while the slice runs.
     - serious
     - Rekey after a flush with invalidate. The flush also clears the
       sequencer's record of the previous flow, so the next fragment takes
       the new context from the store.
     - ``+test=flush``, with a flow rekeyed after the flush
   * - 27
     - With R = 3 the routed design held 57,359 cells, 15% over the planned
       50,000, because the layout adds about a quarter to the synthesized
       count.
     - moderate
     - R = 2 (``UNITS = 2``), an RTL change after freeze. Two units give one
       block every 7 cycles, the goal itself.
     - Synthesis and placement counts at R = 2 and R = 3 (run record *Trial
       synthesis*), ``+test=workload`` (6.989 cycles a block)
   * - 28
     - The SRAMs' clock pins took 62.1 mW of the 110.75 mW that sign-off's
       power check gave release 1.0, because the memory views charge a fixed
       energy on every clock edge. The context banks, tags and fragment queue
       have their chip enable high in under 1% of the workload's cycles, and
       the staging buffer in 24%.
     - moderate
     - Each SRAM wrapper gates the macro's clock with its chip enable
       through ``txg_clock_gate``, with ``scan_en`` on the test enable like
       every other gate. The clock tree hangs the gates two levels above the
       leaf beside each macro.
     - Sign-off's power check with the power goal, the eight bench runs,
       sign-off's timing of the macro pins, run record *Power breakdown*
   * - 29
     - The stitcher's 256 bad flags were clocked on every cycle (0.42 mW of
       clock pins), although one entry is written only when a beat is staged
       and the workload never sets a flag.
     - minor
     - The flags are clocked in rows of 16, each row behind a gate of its
       own that opens only when one of its entries is written.
     - ``+test=errors`` (a DMA read error flags a staged beat), sign-off's
       power check
   * - 30
     - An exhausted flow is flushed with invalidate and refilled, and the store
       answers with ``fil_rsp_err`` and zero data on the beat of banks 8 and
       9. The cache writes bank 9 from that beat with bit 33 added, so the flow
       comes back failed but not exhausted, with sequence number 0, and its
       next record leaves encrypted under a nonce that the flow has used.
     - serious
     - No logic change: marking every failed fill as exhausted would change
       release 1.1's output for failed fills, which must stay. The interface
       now requires the store to return bank 9 as committed even on an
       errored beat, and states the limit of the guarantee. Release 1.5
       closes it in logic: a fill with an errored beat also sets bit 34.
     - *Interface of orford_txg*, Sequence number limit. ``+test=limit`` checks
       a fill error on an exhausted flow with bank 9 intact. Listed as a
       weakness in the release notes.
   * - 31
     - The specification, the microarchitecture and the bank map still describe
       release 1.1: bank 9 [63:34] zero, ``ct_data`` [95:89] zero, no zeroing
       in the tag inserter, no ``+test=limit`` in the run table. The hand-off
       bank map would tell integration that bit 34 is zero.
     - moderate
     - The rule, the token bit, the tag inserter's zeroing and bank 9 bit 34
       are added to the specification, the microarchitecture and the bank map
       of release 1.2.
     - The hand-off bank map of the ECO's database lists bank 9 bit 34
   * - 32
     - *Record stream* says that a failed record's tag is the correct tag
       inverted, and defines failure by read errors since the flow was last
       filled, so a refill would seem to end it. An exhausted flow is failed
       but sends a zero tag, and stays failed through refill.
     - moderate
     - The section lists exhaustion as a cause of failure, says that a failed
       flow stays failed through eviction and refill until software writes a
       new context, and excepts exhausted flows from the inverted tag.
     - ``+test=limit`` (zero tag and ``out_tuser`` after an eviction and refill)
   * - 33
     - Scan is stitched in the layout and repair is limited to the cone, so a
       new flop spliced between registers on other clock leaves makes a scan
       link that no repair may pad. Release 1.1 needed 746 hold cells on 677
       scan inputs.
     - moderate
     - Each new flop takes the leaf clock net of a register on the same clock
       gate and goes into the chain just ahead of it. The nets of the new
       flop's scan input and of that register's are in the cone, so hold
       repair may pad them.
     - Sign-off's hold check in ``shift`` at FF on the ECO's layout
   * - 34
     - The scan shift simulation reads release 1.1's netlist and its chain
       lengths from the clock tree stage's log. Run unchanged it never sees the
       new flops, and on the ECO netlist it expects one flop less in a
       chain.
     - moderate
     - The ECO stage traces each chain on its database and prints the lengths,
       and make runs the scan shift check on the ECO netlist with them.
     - Scan shift on the ECO netlist, and its cut-chain case
   * - 35
     - The ECO's sign-off configuration as first committed has no ``[frozen]``
       table and no cell goals, so sign-off would report the frozen check as
       not applicable, and ``+test=limit`` had no bench patch yet.
     - moderate
     - ``[frozen]`` from release 1.1's final DEF with ports, pins, pin order,
       outline, placement and clock tree, the five new registers excepted, and
       goals on cells moved, removed and added. The bench patch lands with
       the run.
     - Sign-off's frozen and goals checks on the ECO configuration
   * - 36
     - Points a testbench writer must decide: the write-back of the fragment
       that completes the record at 2^64 - 1; whether zero-length fragments
       after it are zeroed; DMA reads and READ_ERRORS on exhausted fragments;
       a core reset without a flush; ``out_tkeep`` on zeroed lanes.
     - minor
     - Each is stated in the section *Sequence number limit*.
     - ``+test=limit``
   * - 37
     - After RTL freeze the sequence number limit lives only in release 1.2's
       ECO patches. A new layout synthesized from the RTL as frozen would lose
       it, so a flow would wrap to sequence 0 after 2^64 - 1 and reuse a
       nonce, and ``+test=limit`` would not run on the RTL itself.
     - serious
     - For release 1.3 the ECO's RTL change is carried into the RTL and its
       bench change into the testbench, unchanged, as a change after RTL
       freeze whose reason is the new layout. The ECO's own files leave the
       tree and release 1.2 builds from its release commit.
     - ``+test=limit`` on the RTL, sign-off's equivalence and RTL checks on
       the new layout
   * - 38
     - The plan left the lookup's stage 2 unchanged on an estimate of 120 ps
       to spare. Measured on release 1.2 at 800 ps, the tag macro to bank 9's
       address has 70.6 ps, and the worst lookup endpoint is not a bank but
       the in-flight list's entry clock gates, whose enable is the hit, at
       10.4 to 24 ps. Both rest on the tag macro's typical view with a 10%
       derate, while the kit's own cells are 1.34 to 1.53 times slower at SS
       than at TT.
     - serious
     - No logic change. The specification's stage 2 section names the
       in-flight gates, the plan gives their margin, and the slack profile
       times the layout once more with the macros' late derate at 1.45 in
       place of 1.10, to show what a slower memory would cost. That margin
       is listed as a weakness.
     - Slack profile of the release layout, plain and with the macro derate
       at 1.45
   * - 39
     - The sequencer's ``end_offset[11]`` path is already 18 of 21 gates SLVT,
       so a Vt swap cannot close it (in a what-if with every LVT cell on the
       near-critical paths swapped it still missed by 8.8 ps), and the plan's
       last resort, a pipeline stage, would cost cycles a block against a
       goal with 0.011 to spare.
     - serious
     - The pipeline option leaves the plan. Synthesis at 800 ps restructured
       the chain (17 gates, 605 ps on the worst sequencer path of run 33), so
       no further change was needed. Had it been, the same-flow compare would
       move to the transport register's load.
     - Slack profile, sequencer row, runs 33 and 34
   * - 40
     - Clock gate enables are a path group that the plan leaves out. Their
       gated clocks arrive 100 to 200 ps ahead of the registers they feed, so
       18 enables had under 60 ps at 800 ps, the cipher's token gate 5.1 ps.
       The plan's launch-to-capture figure (11 to 43 ps) was also wrong: it is
       7 ps on the key expansion and 101 ps on the lookup's gate.
     - moderate
     - The slack profile counts gate enables as a group of their own, and the
       plan's figures are corrected.
     - Slack profile, gate enable row, runs 33 and 34
   * - 41
     - The 1.25 GHz configuration named the specification's design file, so
       its bench and the workload behind its power figure ran at 909 ps, with
       1 us of DMA latency as 1,101 cycles instead of 1,250.
     - serious
     - The 1.25 GHz configuration names ``design_1250.json``, the design file
       with ``clk`` at 800 ps, which ``scripts/grade_design.py`` writes and
       sign-off compares. Run at 800 ps, the workload gave 7.023 cycles a
       block, over the goal (row 42).
     - Sign-off's bench, goals and power checks in the 1.25 GHz
       configuration; ``make grade-design``
   * - 42
     - At 800 ps the workload misses 7.0 cycles a block (7.023). In a scratch
       copy of the bench with the DMA latency set by hand, the figure holds
       at 6.989 up to 1,150 cycles and rises beyond (7.003 at 1,200, 7.048 at
       1,300). The walker took its next descriptor only once the cache had
       accepted the last lookup, so while the flow rule held a lookup back
       the next fragment's DMA reads could not start, and after a short
       fragment the staging buffer ran dry.
     - serious
     - The walker gets a queued lookup register. A second lookup waits
       behind the held one, and the walker goes on to its reads. The
       lookup latency from the cache's acceptance is unchanged. In the
       scratch bench the workload then stayed at 6.989 up to 1,600 cycles of
       DMA latency, where the staging buffer itself becomes the limit. A
       16-entry in-flight list instead changed nothing.
     - Every bench run at both grades, coverage, mutants, lookup trace,
       trial synthesis count (run 34)
   * - 43
     - The plan's power estimate scaled the macros' fixed estimates with the
       clock and counted macro leakage twice (36.70 mW of macro power already
       holds 2.71 mW of the 2.85 mW leakage). The IR check at 1.25 GHz also
       keeps the requirements' full-activity macro estimates, which would be
       13.6% higher if they were stated at 1.1 GHz.
     - moderate
     - The plan's arithmetic is corrected, and power is taken from sign-off
       at each grade on its own workload period. The macro estimates stay as
       the requirements and both limits files give them, and the IR drop's
       margin (under 1% against 3%) is far larger than that 13.6%.
     - Sign-off's power and IR checks in both configurations
   * - 44
     - The tag packer's worst path at 800 ps was not an XOR tree but release
       1.2's ECO cells behind ``u_tag.failed`` with five buffers, which a new
       synthesis will not keep.
     - moderate
     - The plan says so, and the new layout is judged on its own synthesis.
     - Slack profile, tag packer row, runs 33 and 34
   * - 45
     - The plan gave no figure for the SLVT share and hold that the fixes
       would cost, and did not list a new sign-off at 1.1 GHz, although the
       new layout must pass it too, hold included.
     - minor
     - The record gives the SLVT share and hold of each run, and ``make
       signoff`` runs both configurations on the same layout.
     - ``scripts/check_vt.py``, sign-off in both configurations
   * - 46
     - The documents gave 909 ps only: the interface's clock, the integration
       notes' budgets and Liberty port table, the reset's 44 core cycles (50
       at 800 ps). The profile counted unloaded adder outputs as endpoints.
     - minor
     - Each now gives both grades, and the profile skips unloaded outputs.
     - ``make liberty-ports`` at both grades
   * - 47
     - The first derived edit moved bank 9's ``wd_in[34]`` to a new OAI21 on
       spares. The pin is an M4 shape in the pin channel of banks 8 and 9,
       and the net that reaches it (``_011979_``) drops onto it from M5 and
       M6. A route on M1 to M4 must go round the macro, a reroute of the old
       net changes V4 to V6, and two tapped nets also ran on M5 and M6.
     - serious
     - The derivation first tries to fix a changed pin at an input of its
       existing driver, and prefers nets that the base routes on M1 to M4.
       The edit keeps the OAI22 that drives the pin and moves its A2 input to
       an AND2 and an AO22 spare. A touched net routed above M4 stops ``make
       metal-edit`` unless it is allowed by name. A fix at the driver whose
       input net runs above M4 gives way to a composition on M1 to M4.
     - Sign-off's frozen check on the revision (M5 to M9, V4 to V8, base
       layers), routing and LVS; ``make metal-edit`` refuses an edit on a
       net that the base routes above M4, taken from the base's own DEF
       (``tests/upper_net_edit.py``, release 1.5). Release 1.8 allows such
       an edit and keeps the net's wiring above M4, and that case is gone;
       row 65's tests stand in.
   * - 48
     - Release 1.5 drops the store's duty to return bank 9 intact on an
       errored beat, but the ID register read 0x4f540001 in every release.
       A store built to release 1.5's interface that serves a release 1.4
       part brings back row 30's nonce reuse.
     - serious
     - Release 1.5 reads 0x4f540002, made on four spares by composition with
       the old read data. The interface keeps the store's duty for a part
       that reads 0x4f540001.
     - The revision's bench reads the ID in every run; ``make
       metal-bench-base`` sees the new value fail on the released RTL
   * - 49
     - A record open across a fill whose errored beat 4 carries zero data
       takes record length 0 and start 0 from bank 9, so its closing fragment
       never meets the record's end and no tag is sent. The output is 16
       bytes shorter than the header announced.
     - moderate
     - No logic change. The specification states that the open record's
       framing is not guaranteed after such a fill, and that its bytes are
       zero and carry ``out_tuser``.
     - One simulation on a scratch copy of the bench (70 zero bytes with
       ``out_tuser`` and no tag, the next record framed normally); no
       committed test
   * - 50
     - The spare check measures the reach from logic cells, but fixes in this
       block are likely to end on macro data pins in the channels. 162 of the
       1,200 ``wd_in`` pins of the 256x64 macros are more than 30 um from the
       nearest AO22 (39.5 um at bank 3's ``wd_in[0]``).
     - moderate
     - Not changed in release 1.4, whose layout is fixed for the revision.
       From release 1.6 every macro data pin must lie within 30 um of a spare
       of each gate kind, with islands at both ends of every channel (rows 56
       and 57).
     - ``make check-spares`` on both outlines of release 1.6 (the
       ``edge_removed`` case fails)
   * - 51
     - Spare flops make the longest scan hops of the layout: 224, 221, 201
       and 168 um, against 126 um in release 1.3, mostly on M6 and M7.
     - minor
     - Kept in release 1.4, since the extracted slew at the worst
       (``spare_3_flop/SI``, 197 ps) is within the 320 ps limit. From release
       1.6 each spare flop is spliced after its nearest register on ``clk``
       (row 61), which adds at most 78 um to a chain.
     - Sign-off's slew and hold checks in ``shift`` on run 36, and on runs
       45 and 46 with ``make scan-shift``
   * - 52
     - Nine leaf buffers of the tree serve only spare flops, 22 of the 61,
       and switch every cycle. The power note named only the flops' clock
       pins.
     - minor
     - The specification counts them. Sign-off's clock power of run 36 is
       0.23 mW above release 1.3's at 1.1 GHz and 0.25 mW at 1.25 GHz. From
       release 1.6 no tree buffer clocks spare flops alone (row 61).
     - Sign-off's power check at both grades, and ``make check-spares`` on
       both outlines of release 1.6 (the ``clock_alone`` case fails)
   * - 53
     - ``check_spares --used`` passed a spare input left on no net.
     - minor
     - An open spare input fails in every mode.
     - ``make check-spares`` (the ``input_cut`` case fails)
   * - 54
     - No fill had errors on two beats, and the reference counted each
       errored beat in READ_ERRORS. No write-back answer carried an error.
     - minor
     - The reference counts a failed fill once. ``+test=fill_errors`` errs on
       beats 0 and 6 of one fill, and on a write-back's answer beat.
     - ``+test=fill_errors`` at both grades; the write-back case fails on a
       copy of the RTL that loads ``fill_error`` on every beat
   * - 55
     - The documents named release 1.3 as the revision's base, gave bit 34 as
       one OR gate, and the integration notes missed the change at the ports.
     - minor
     - Corrected in the specification, the microarchitecture and the
       integration notes.
     - None beyond reading
   * - 56
     - The rows that the macro rows' setback was to leave along the core's
       north and south edges did not exist. At 2.70 um the row cutting
       around the 2.16 um halo removed every row over the macro span below
       y = 49.14 um and above the north row, so no island could stand at a
       channel's far end.
     - serious
     - The setback is 3.24 um, which leaves four full rows beyond the halo
       on both outlines. The floorplan check holds the macro rows at the
       setback.
     - ``make check-floorplan`` (a macro moved 1 um off its row fails), and
       the channel-end islands in the placed layouts of runs 40 and 41
   * - 57
     - Islands at the channels' far ends alone leave the write data pins in
       the middle of a channel out of reach: 410 of 2,400 data pins beyond
       30 um on the compact core and 72 on the specification's, and the
       fragment queue's pins face a slot where no island fits.
     - serious
     - An island at both ends of every channel and one below the fragment
       queue's pin edge.
     - ``make check-spares`` with the macro pin rule on both outlines (the
       ``edge_removed`` case fails)
   * - 58
     - The specification gave release 1.4's reach misses as 162 read data
       pins. Row 50 counted write data pins to an AO22 only. Measured to
       every gate kind, 1,186 of 2,400 data pins were beyond 30 um.
     - minor
     - Corrected in the specification.
     - None beyond reading
   * - 59
     - On the compact core the first layout failed the spare check: 42
       islands (1.01% of placed cells, at the floor), and 86 logic cells
       beyond 30 um of an inverter, 168 of them placed in the 2.2 um slot
       between the fragment queue's halo and bank 0's.
     - serious
     - The slot's rows are removed where no island fits. Islands are added
       where the first placement leaves logic beyond the reach less 4 um.
     - ``make check-spares`` on the compact layout at placement (CI) and on
       the final layout (``make signoff``)
   * - 60
     - On the compact core the ring node was placed in the south-west band,
       far from its pins in the south-east, so the flow's path from
       ``scan_en`` to the ring registers' scan enables missed by 44.8 ps
       and ``rng_clk``'s tree reached 263 to 285 ps. The clock paragraph's
       claim of an insertion at or below release 1.4's was not supported.
     - serious
     - Sign-off holds ``scan_en`` constant in both modes, so that path is
       timed in the flow only, and run 39 met both setup and hold at
       800 ps. The clock paragraph now gives measured latencies. The ring is
       not fenced. In run 42 the placer put it beside its pins (mean
       x = 204 um), ``rng_clk`` reached 120 to 123 ps and the flow's
       ``scan_en`` paths met, so a fence is kept in reserve.
     - Sign-off's slack and clock checks on the compact layout at both
       grades
   * - 61
     - The spare flops' scan and clock rules disagreed between the
       documents, the flow re-stitches the chains after the tree, and only
       about 230 of 9,700 registers are ungated, so the nearest ungated
       register can lie 100 um from a spare flop.
     - serious
     - One rule in both documents. Scan splices each spare flop after its
       nearest register on ``clk``, gated or not, in both stitches. The
       clock goes to an ungated register's leaf within 30 um, else the spare
       flop stays a sink of the tree.
     - ``make scan-shift`` on both outlines, sign-off's hold in ``shift``,
       and ``make check-spares`` (the ``clock_alone`` case fails)
   * - 62
     - Neither the flow nor the spare check held the new rules, though the
       specification said so.
     - minor
     - The flow places the new islands and the check measures macro pins
       and the clock rule, with a broken case for each.
     - ``make check-spares`` and its four broken cases
   * - 63
     - The compact die has 36 bumps against 44 and no bump column near its
       east edge (49.95 um to the nearest VSS column), and the plan gave no
       figure for its drop.
     - minor
     - Measured by sign-off on the compact layout.
     - Sign-off's ir check on the compact layout (run 39: 0.71% on VDD,
       0.96% on VSS)
   * - 64
     - The metal edit's derivation could rectify a pin at the driver of a
       net that an earlier fix of the same edit had just taken as an input.
       On release 1.6's base the trial's ``rdata[1]`` fix moved an input of
       the gate behind ``_16898_``, which the ``rdata[0]`` fix reads, so
       ``rdata[0]`` kept its old function. The equivalence checker found
       no answer without the resets and a difference at
       ``rng_out_data[0]`` with them.
     - serious
     - The derivation refuses to rectify a net that the edit already reads,
       and no later fix reads a net whose driver an earlier one rewired.
       ``rdata[1]`` is composed on two more spares.
     - ``make metal-trials``: each trial's edited netlist proved equal to
       the patched RTL and different from the head's
   * - 65
     - The metal-only stage routed every touched net anew, so a fix that
       touched a net routed above M4 paid for every mask up to that net's
       top layer. Release 1.7's trials changed 13 and 11 masks for new wires
       on M2 to M4 alone.
     - serious
     - A revision keeps each touched net's wiring and cuts, clears and taps
       it on M4 and below, and a net that keeps only its driver hands its
       wiring to the new net that takes its loads. The comparison fails on
       any change above M4, and the trial configurations freeze M5 to M9
       and V4 to V8.
     - ``make metal-trials`` (M1 to M4 and V1 to V3 on both outlines),
       ``make metal-guards`` (an M5 wire moved by a track), sign-off's
       frozen group on the four trial configurations
   * - 66
     - The workload misses 7.0 cycles a block on sequences other than the
       bench's default seed (7.389, 7.052 and 7.235 with seeds 2, 3 and 6),
       and fragments repeating 2,048, 64, 64 and 64 bytes run at about 14
       cycles a block. The walker took a descriptor only while its one queued
       lookup register would be empty, and the cache takes a lookup only with
       the cipher's transport register empty, so DMA reads ran at most about
       four descriptors ahead of the cipher and short fragments could not
       cover the DMA latency.
     - serious
     - Lookups wait in a 128-entry queue in the 128x64 macro, which the
       stitcher's fragment queue gives up for four register entries. The
       walker takes a descriptor whenever its reads are out and the queue
       has room, so the staging credit alone bounds the reads. The lookup
       latency from the cache's acceptance stays at 5 cycles.
     - ``+test=workload`` over many sequences and the repeating pattern,
       ``make dma-sweep``, ``scripts/lookup_trace.sh``
   * - 67
     - A ring frame caught by a ring reset is still executed. With the reset
       pin falling 0.25 to 1.6 ring cycles after byte 0 of a write to CONTROL
       and rising 40 ns later, the node wrote CONTROL and answered for 7 of 12
       placements, and a frame for another node was forwarded. The input
       register runs through a ring reset, and only the execute stage is
       reset, two to three cycles after the pin.
     - serious
     - The node drops a frame when the pin was low at the sampling of any of
       its bytes 0 to 5, and the execute stage's reset covers byte 6. The pin
       before byte 0 is not looked at, so a frame that starts one ring cycle
       after the release is still taken.
     - ``+test=resets`` (a reset at several placements in a write and in a
       frame to forward, and a frame one cycle after the release)
   * - 68
     - The workload goal judged one random sequence. The bench ran
       ``+test=workload`` once with seed 1 and only printed its figure, so the
       misses of row 66 passed.
     - serious
     - The workload run covers many sequences and the repeating pattern,
       fails above 7.0 itself and reports the worst sequence as the figure.
       ``make dma-sweep`` judges each point the same way.
     - ``+test=workload``, ``make dma-sweep``
   * - 69
     - CI passed when sign-off gave no verdict. The gate rejected only lines
       that begin with ``FAIL`` or ``ERROR`` and dropped the command's exit
       status, so ``SIGNOFF ERROR`` (exit 2) and an empty log passed.
     - serious
     - Every gate needs exit status 0 and a ``SIGNOFF PASS`` or ``PARTIAL``
       line (``PASS`` or ``OPEN`` for the whole runs of ``make signoff``), in
       the compact outline's lock loop as well.
     - ``make ci``, ``make signoff``
   * - 70
     - The monitor keep-out was centred a third of the core width in from the
       core's west edge (81.27 um on the specification's outline against
       80.19 um from the die), so a monitor placed by the requirement's rule
       overlapped the slice's cells and M1 to M3 wiring by about 1 um. The
       floorplan check used the flow's own formula and could not see it.
     - minor
     - The keep-out is centred a third of the die width in from the die's
       west edge at mid-height, and the floorplan check takes its box from
       the DEF's die.
     - ``make check-floorplan`` on both outlines, failing on a layout with the
       keep-out at the old place
   * - 71
     - The layout folder's ``orford_txg.sdc`` was the grade's file, whose
       ``source`` of the common constraints then read itself until Tcl
       stopped.
     - minor
     - The common constraints are copied beside it as
       ``orford_txg_common.sdc``.
     - ``read_sdc`` of the layout folder's file after the final stage
