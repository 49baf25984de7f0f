Functional ECO of release 1.2
=============================

Release 1.1 advances a flow's 64-bit record sequence number at each record
end, and from 2^64 - 1 it wraps to zero, so the next record would reuse a
nonce under the same key. Release 1.2 stops the flow at that limit, as the
section *Sequence number limit* of *Interface of orford_txg* gives it. The
change is made as an ECO on release 1.1's routed database, which stays as
released: ``make`` still builds it from the unchanged RTL and scripts, and the
ECO starts from its final database.

This document describes release 1.2, which builds from commit ``7abb2cb``.
From release 1.3 the change is part of the RTL and the testbench, and the
ECO's patches, scripts and configuration named below are no longer in the
current tree (*Release notes of orford_txg 1.3*).

Logic change
------------

The change touches two units and adds five registers.

============================== ================== ==================================================
Register                       Unit               Holds
============================== ================== ==================================================
``transport_exhausted``        ``txg_cipher``     bank 9 bit 34 of the context from the cache
``exhausted``                  ``txg_cipher``     the fragment's flow is exhausted (step 1)
``ct_exhausted``               ``txg_cipher``     the same, in the completion token
``head_token[572]``            ``txg_tag_insert`` the token's exhausted flag, queue head
``tail_token[572]``            ``txg_tag_insert`` the token's exhausted flag, queue tail
============================== ================== ==================================================

The cipher takes the exhausted flag like the failed flag: from bank 9 when
the context comes from the cache, and from the previous token on the
same-flow bypass. The previous token's flow is exhausted after it if it was
already, or if it ended a record with a sequence number after of zero, which
only 2^64 - 1 plus one gives. The token's bank 9 carries bits 33 and 34 of
that state, and the tag inserter writes them back. Release 1.1 already keeps
the registers of those bank 9 bits (synthesis keeps constant registers), so
they only get new inputs.

The tag inserter reads the head token's exhausted flag for the whole
fragment. It then replaces every ciphertext and tag byte with zero, leaves
the header's bytes as they are, sets ``out_tuser`` on every chunk, and writes
banks 10 to 13 back as zero. The packer, the stitcher, the cache and the AES
units are not changed, so the timing of every fragment is as in release 1.1.

Method
------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to copies of
``rtl/`` and ``tb/`` under ``build/eco/src``. The patched RTL is synthesized
by the release's own synthesis script.

The netlist edit is derived by comparing the patched RTL's synthesis with
the netlist of release 1.1's routed database. Every net of both gets a
signature, its values under the same 1,024 random patterns on the leaves
(registers, clock gates, macros and input ports, which keep their names). A
share of the patterns sets few or most bits, so that wide compares such as
the sequence number's zero test are exercised. A net of the new netlist
whose signature, or its complement, a net of the routed netlist has is taken
from there, and every gate of the new netlist without such a match belongs
to the cone. Every register or macro pin whose input signature differs is an
endpoint to rewire. ``scripts/netlist_patch.py`` writes the edit as Tcl calls
(``eco/netlist_edit.tcl``) that find every existing object by name in the
database. The cone's size is the ECO's estimate, and the edit may add at most
twice as many cells. Random patterns can only suggest that two nets are
equal, so the equivalence checks below are what proves the edit.

Two simpler matches failed first (record *Functional ECO of release 1.2*).
Structural hashing against release 1.1's synthesis put 21,681 cells in the
cone, because synthesis of the patched RTL mapped unrelated logic and named
some registers differently. Signatures against release 1.1's synthesis,
mapped to the database by gate name, failed equivalence, because the layout's
repair had given a buffer's name to one inverter of a pair. The routed
netlist is the only sound reference.

The ECO stage then runs on release 1.1's final database:

1. Fill is removed, and every existing cell is locked in place.
2. The edit adds the cone's cells and the new registers as scan flops, each
   on the leaf clock net of a register that shares its clock gate, and
   rewires the endpoints.
3. New cells are placed beside the cells they connect to and legalized,
   with every existing cell locked.
4. Each new register goes into the scan chain just ahead of the register
   whose leaf clock net it shares, and the stage traces every chain's
   length for the scan shift check.
5. Wires are removed only on nets whose pins changed. Global routing and
   detailed routing then run incrementally.
6. The result is extracted by the open extractor that sign-off runs. A
   second stage then repairs slew, setup (with 40 ps of margin) and hold
   with every cell and net outside the cone held, and routes its own
   buffers incrementally.
7. Fill is placed again, the final database is extracted, and the ECO ends
   in its own GDS and hand-off views.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits and
release 1.1's power goal. Its ``[frozen]`` table starts from release 1.1's
final DEF and keeps the ports, pins, pin order, outline, placement and clock
tree, except the five new registers, which join the clock tree. Its goals
are that no start cell moved, none was removed but fill, and no more cells
were added than twice the cone. Equivalence proves the ECO netlist against
the patched RTL's synthesis and against the patched RTL.

Tests
-----

The testbench patch adds one run on the sequence number limit and a check
that each SRAM's clock pin pulses only in cycles in which its chip enable is
high in ``func`` mode. It removes nothing.
