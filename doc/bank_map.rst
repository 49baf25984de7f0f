Context bank map of orford_txg
==============================

A context entry is fourteen 64-bit banks, one 256x64 macro each, at address
{way, set} in every bank. The static banks 0 to 7 stand in the north macro
row and are written only by a fill. The mutable banks 8 to 13 stand in the
south row and are written by every state write, and a write-back carries
them alone. Fill beat b carries bank 2b in its bits [63:0] and bank 2b + 1 in
its bits [127:64].

==== ==================== ======================== =========
Bank Instance             Field                    Bank bits
==== ==================== ======================== =========
0    ``u_cache.u_bank00`` key [255:192]            [63:0]
1    ``u_cache.u_bank01`` key [191:128]            [63:0]
2    ``u_cache.u_bank02`` key [127:64]             [63:0]
3    ``u_cache.u_bank03`` key [63:0]               [63:0]
4    ``u_cache.u_bank04`` hash subkey H [127:64]   [63:0]
5    ``u_cache.u_bank05`` hash subkey H [63:0]     [63:0]
6    ``u_cache.u_bank06`` static IV [95:32]        [63:0]
7    ``u_cache.u_bank07`` static IV [31:0]         [63:32]
7    ``u_cache.u_bank07`` zero                     [31:1]
7    ``u_cache.u_bank07`` key length (1 = AES-256) [0]
8    ``u_cache.u_bank08`` record sequence number   [63:0]
9    ``u_cache.u_bank09`` zero                     [63:35]
9    ``u_cache.u_bank09`` flow exhausted (1.2)     [34]
9    ``u_cache.u_bank09`` flow failed              [33]
9    ``u_cache.u_bank09`` record open              [32]
9    ``u_cache.u_bank09`` record bytes done        [31:16]
9    ``u_cache.u_bank09`` record length            [15:0]
10   ``u_cache.u_bank10`` running GHASH [127:64]   [63:0]
11   ``u_cache.u_bank11`` running GHASH [63:0]     [63:0]
12   ``u_cache.u_bank12`` open block [127:64]      [63:0]
13   ``u_cache.u_bank13`` open block [63:0]        [63:0]
==== ==================== ======================== =========

Byte 0 of the key, of H, of the IV and of the open block is the most
significant byte of its field, as GCM numbers them. AES-128 keeps its key in
banks 0 and 1. The meaning of each field is given in *Interface of
orford_txg*, section "Context entry".

The cache's RTL names the first bank of each field in localparams
(``BANK_KEY``, ``BANK_HASH``, ``BANK_IV``, ``BANK_SEQ``, ``BANK_COUNTS``,
``BANK_GHASH``, ``BANK_OPEN``) and the bank count in ``BANKS``.
``scripts/bank_map.py`` reads them and writes the hand-off copy of this table
to ``build/handoff/bank_map.csv`` with the columns bank, instance, field,
bits, macro instance, master, placed x and y (um) and orientation, the last
four from the final DEF. It covers all 21 macros, the tag macros, staging
buffer and lookup queue too. It fails when a localparam or a bank instance
is missing, when the fields overlap or leave a bank unused, or when the DEF
does not hold exactly the 21 macros that it maps.

Bank 9 bit 34 holds a flow's exhausted state from release 1.2 on (see
*Interface of orford_txg*, Sequence number limit). In release 1.1 it is zero.
