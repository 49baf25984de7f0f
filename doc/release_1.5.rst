Release 1.5
===========

Release 1.5 of ``orford_txg`` is a metal-only revision of release 1.4's
layout. It uses six spare cells of two islands and rewires 17 nets on M1 to
M4, and leaves every cell, the clock tree and every mask from V4 up as they
were. It closes review row 30 in logic: a context fill that returns an
errored beat now leaves the flow exhausted as well as failed, so no record of
that context leaves with ciphertext until software writes a new context. The
ID register reads 0x4f540002, so that software and the context store can
tell it from release 1.4. It is signed off at both speed grades, and its
release commit is release 1.4's, ``f0a04ac``.

What changed
------------

- The rule is in *Specification of orford_txg* (Failed fills, release 1.5),
  and *Interface of orford_txg* drops the store's duty to return bank 9
  intact on an errored beat for a part that reads 0x4f540002. Release 1.1's
  output for a failed fill (ciphertext with an inverted tag) changes, since
  an errored beat is not trusted for its sequence number.
- ``rtl/`` holds release 1.4's function, and ``tb/`` the locked bench. The
  revision's RTL and bench changes are ``metal/rtl.patch`` and
  ``metal/tb.patch``, which make applies to copies under
  ``build/metal/src``. The new bench cases are ``+test=refill`` (review row
  30's own case: an exhausted flow flushed with invalidate and refilled with
  ``fil_rsp_err`` and zero banks 8 and 9 stays exhausted and sends zero
  payload and a zero tag, then a clean refill, then a rekey) and
  ``+test=fill_errors`` (a live flow whose fill errs on each beat in turn
  sends no ciphertext, two errored beats count once in READ_ERRORS, an
  errored write-back answer fails nothing, and other flows' records are
  unchanged). Both fail on the released RTL.
- ``signoff/orford_txg_metal.toml`` and ``signoff/orford_txg_1250_metal.toml``
  judge the revision at each grade, with the locked limits' goals of zero
  cells added, removed, moved and resized, and a ``[frozen]`` table that
  starts from release 1.4's final layout and keeps ports, pins, pin order,
  outline, base layers and clock tree, and M5 to M9 with V4 to V8.
- The metal edit is derived by make: ``scripts/netlist_patch.py`` compares
  the patched RTL's synthesis with the base's routed netlist, proves every
  net it matches, and fixes each changed pin at its existing driver where it
  can, else by combining the old value with one new term, else by a copied
  cone. ``scripts/spare_map.py`` maps the new gates onto the nearest free
  spares and writes ``metal/metal_edit.tcl``, which make compares with the
  committed copy. A touched net that the base routes above M4 stops it.
- ``flow/metal_eco.mk`` routes the edit: every untouched net is held as
  fixed metal while the router takes the touched nets on M2 to M4, and their
  wiring is spliced into the base's DEF. ``make revision`` adds the picture
  and the hand-off views, whose LEF must equal release 1.4's byte for byte.
- ``make dma-sweep`` runs the workload at DMA latencies up to 1,600 cycles
  at both grades on a patched copy of the bench (review row 42).

The edit
--------

========================= ======================== ===========================================
Change                    Spares (island)          Connection
========================= ======================== ===========================================
bank 9 bit 34 at the fill AND2, AO22 (57)          ``_046901_`` (OAI22 into ``wd_in[34]``) A2
                                                   moves to NOT(counts_hold[34] OR fill_error
                                                   OR rsp_err_q), with the select on the AO22
ID bit 0                  OR2, AND2 (12)           ``rdata[0]`` D = old D AND
                                                   (``exec_address[1:0]`` not 0)
ID bit 1                  NOR2, AO22 (12)          ``rdata[1]`` D = old D OR (old D of bit 0
                                                   AND ``exec_address[1:0]`` = 0)
========================= ======================== ===========================================

No register is added and no spare flop is used. The driver of bank 9's pin
keeps its place, so the pin's own net, which the base brings down from M6,
is not touched. The first derivation moved the pin itself onto three new
spares and touched four nets routed on M5 to M7 (review row 47).

Sign-off
--------

On a clean checkout of ``f0a04ac`` with an empty ``build/``, ``make
signoff`` derived the edit (equal to ``metal/metal_edit.tcl``), routed it on
release 1.4's freshly built layout (final DEF identical by content to run
37's), wrote the hand-off views with the LEF equal to release 1.4's, ran the
revision's own checks and signed it off (``runs/signoff_release_f0a04ac.txt``):

============================================== ================================================= ===========
Run                                            Verdict                                           Time
============================================== ================================================= ===========
``make signoff``, revision's part              ``SIGNOFF PASS orford_txg_metal: 31 passed`` and  47 min 21 s
                                               ``SIGNOFF PASS orford_txg_1250_metal: 31          for both
                                               passed``, and every own check passes              releases
``signoff run --release``, 1.1 GHz             ``SIGNOFF PASS orford_txg_metal: 31 passed``      10 min 59 s
``signoff run --release``, 1.25 GHz            ``SIGNOFF PASS orford_txg_1250_metal: 31 passed`` 10 min 42 s
============================================== ================================================= ===========

The figures equal those of run 37, which ``runs/signoff.csv`` records. The
own checks are those of ``make revision-checks``. ``make metal-drc`` is not
among them, and fails (below).

======================================== ============== ==============
Figure                                   1.1 GHz        1.25 GHz
======================================== ============== ==============
cells added, removed, moved, resized     0, 0, 0, 0     0, 0, 0, 0
nets_rerouted                            17             17
M5 to M9, V4 to V8, base layers          unchanged      unchanged
setup slack at SS                        +86.7 ps       +26.7 ps
hold slack at FF                         +5.8 ps        +5.8 ps
power, workload activity                 49.95 mW       51.64 mW
leakage                                  2.87 mW        2.87 mW
IR drop                                  0.71%          0.73%
coverage, lines and branches             99.5%, 99.0%   99.5%, 99.0%
======================================== ============== ==============

The masks that change are M1 to M4 and V1 to V3 (M1 where the touched nets'
short base stubs go). The touched paths keep at least +123.7 ps of setup at
800 ps and gain hold (``runs/metal_revision.rst``). The hand-off views come
from the revision's layout. The LEF equals release 1.4's byte for byte, and
the Liberty views differ from it by at most 0.16 ps (*Hand-off views*).

Weaknesses
----------

The README at the release commit lists them, and those that remain are in
*Known limitations of orford_txg*. Those of this release: the framing of a
record open across a failed fill is not guaranteed when the errored beat
does not carry bank 9, and that case is simulated only on a scratch copy of
the bench (review row 49); loading the state-write select with the new AO22
costs the other data pins of bank 9 about 60 ps of their setup slack, which
they have to spare; the old OAI22 input's hold buffer now drives nothing;
and ``make metal-drc``, the project's deck check around the touched nets,
fails on one new place of M4.S.5 (a 1 nm parallel run on adjacent M4
tracks), a rule that sign-off counts among those that stock blocks break and
does not judge (*Metal-only revision*).
