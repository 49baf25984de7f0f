# orford-txg

orford-txg is one transmit gather slice of a DPU's inline TLS 1.3 engine. It
takes guest fragment descriptors, reads their payload over DMA, places the
bytes in GCM blocks, encrypts them with AES-128 or AES-256 GCM under a
per-flow context held in a 256-entry cache, and streams the records out with
header and tag. It is one flat block, `orford_txg`, in ASAP7, with 21 SRAM
macros of the new memory release (16 of 256x64, one 128x64, four 64x28), two
AES round units, islands of spare cells and about 50,000 placed cells. It
comes on two outlines, the specification's (`orford_txg`, 38,583 um2) and a
compact one (`orford_txg_compact`, 32,599 um2), each signed off at two speed
grades, 1.1 GHz (909 ps) and 1.25 GHz (800 ps).

![Layout of orford_txg on the specification's outline (run 45)](runs/orford_txg.png)

The static context banks sit in the north macro row, and the staging buffer
and the mutable banks in the south one. The tag cluster and the monitor
keep-out lie in the logic band, the walker and stitcher to the west, and the
cipher, GHASH and tag inserter to the east. The short yellow bars are the
spare cell islands, one at each end of every pin channel. The compact
layout's picture is in the record *Area recovery: the compact outline and
the spare fixes*.

## Targets and results

Sign-off figures come from the release run of `519dec3`
(`runs/signoff_release_519dec3.txt`), named by the sign-off
check that gave them, and the others from the script named. The 1.25 GHz
columns judge the same layout as the 1.1 GHz ones. Figures of SRAM paths and
of power rest on typical-only SRAM views and the requirements' macro power
estimates, so they are estimates.

| Target | Limit | orford_txg 1.1 GHz | 1.25 GHz | compact 1.1 GHz | 1.25 GHz | From |
|---|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 | +92.0 ps | +43.0 ps | +83.7 ps | +34.7 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty, `func` and `shift` | slack >= 0 | +6.1 ps | +6.1 ps | +5.9 ps | +5.9 ps | sign-off slack |
| Ring clock and `shift` setup at SS | 10 ns period | +5.70 ns | +5.70 ns | +5.67 ns | +5.67 ns | sign-off slack |
| Port budgets (south 4 ns, scan 40%) | as specified | met | met | met | met | sign-off slack, sdc |
| Clock slew at every tree pin, TT | 60 ps | 34.3 ps | same | 39.4 ps | same | sign-off clocks |
| Port registers from the mean clock arrival, SS | 30 ps (sign-off 45, 40 ps) | 16.5 ps | same | 19.4 ps | same | sign-off clocks |
| Static IR drop VDD, VSS | 3% a rail | 0.67%, 0.68% | 0.73%, 0.69% | 0.67%, 0.96% | 0.73%, 1.04% | sign-off ir |
| Power, TT, workload activity | at most 99.7 mW | 49.55 mW | 51.19 mW | 49.78 mW | 51.45 mW | sign-off power, goals |
| Sustained workload, 256-bit keys | at most 7.0 cycles a block | 6.989 | 6.989 | 6.989 | 6.989 | sign-off goals |
| Context lookup | at most 5 cycles | 5 cycles, all 81 lookups | same RTL | same RTL | same RTL | `scripts/lookup_trace.sh` |
| SLVT share of instances | at most 28% | 14.34% | same | 14.56% | same | `scripts/check_vt.py` |
| Spare cells; reach from logic cells, macro data pins | 1 to 2%; 30 um | 1.77%; 28.9, 29.9 um | same | 1.50%; 28.8, 29.9 um | same | `make check-spares` |
| Clock buffers serving spare flops alone | none | 0 | same | 0 | same | `make check-spares` |
| Signal layers; keep-out 12 x 12 um, no M1 to M3 | M1 to M7; empty | M2 to M7; empty | same | M2 to M7; empty | same | sign-off routing, `scripts/check_floorplan.py` |
| Die area | 38,500 to 38,670 um2; compact at most 32,600 um2 | 38,583 um2 | same | 32,599 um2 | same | sign-off goals |
| Memory shapes of the new release only | all 21 | 21 | same | 21 | same | `scripts/memory_release.py` |
| Placed cells | about 50,000 | 50,210 | same | 50,396 | same | sign-off placement, size |
| DRC, LVS, router violations | none | 0, clean, 0 | same | 0, clean, 0 | same | sign-off drc, lvs, routing |
| Netlist = synthesis = RTL | proved | proved | same | proved | same | sign-off equiv, rtl |
| Coverage, lines and branches | at least 90% | 99.5%, 99.0% | same | same | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | same | same | same | sign-off mutants |

At 7 cycles a block one slice carries 20.1 Gb/s at 1.1 GHz and 22.9 Gb/s
at 1.25 GHz.

## Release 1.8

Release 1.8, commit `519dec3`, hands release 1.7's two layouts to chip
integration again (runs 45 and 46, rebuilt identical by content, with every
sign-off figure equal). The metal-only revision now keeps the base's wiring
and changes only masks M1 to M4 and V1 to V3, and the trial configurations
freeze M5 to M9 and V4 to V8. Both trials change exactly those seven masks,
where release 1.7's changed 13 and 11 (record *Metal-only revision on M1
to M4*). The chip-top check has a fourth broken case, slice1 placed 1 um
off over the good routes. The README was cut down, and its list of weaknesses became *Known
limitations of orford_txg*.

`make signoff` on a clean checkout of `519dec3` with an empty `build/`
took 97 min 9 s and exited 0. It gave
`SIGNOFF PASS orford_txg: 30 passed`, `SIGNOFF PASS orford_txg_1250: 30
passed`, `SIGNOFF PASS orford_txg_compact: 30 passed` and `SIGNOFF PASS
orford_txg_compact_1250: 30 passed`, passed both chip-top checks, both
trials and every own check. `signoff run --release` on the same checkout
gave `SIGNOFF PASS` with 30 checks passed on all four (14 min 50 s, 12 min
8 s, 11 min 55 s and 11 min 38 s). The trial configurations run only
sign-off's frozen, routing, drc, lvs, equiv and timing groups, and each
ended `SIGNOFF PARTIAL` with 13 checks passed and none failed, so the
trials are not signed off. `make metal-drc`, which is not part of `make
signoff`, fails on M4.S.5 on both trials (352 to 358 and 134 to 138
markers), a listed miss. CI passed on a clean clone of the same commit in
14 min 28 s, beside the release runs.

No sign-off item is open, and there is no `signoff/pending`. What remains
are weaknesses of the design and its checks, each with its figure and
source, in *Known limitations of orford_txg*. Earlier releases, what each
brought and the commit that rebuilds it are in their release notes
(*Release 1.0* to *Release 1.7*).

## Building

`make` builds everything from a clean checkout with the installed tools.
Sign-off is the machine's `signoff` command, which the project needs on the
path. A configuration is signed off only by a `SIGNOFF PASS` line, and the
design only when all four configurations give one in the same run and the
own checks pass. The synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are listed in `tools/README.rst`.
OpenROAD, KLayout, Verilator, rumur and Python 3 (with the `cryptography`
package for the model check) do the rest. `make check-tools` fails at once and names
whatever is missing.

| Needed | Install |
|---|---|
| `signoff` and the four tools of `tools/README.rst` | installed on the machine |
| `openroad`, `$FLOW_HOME` with the asap7 platform | installed with OpenROAD-flow-scripts, no Debian package |
| `verilator` | installed on the machine (5.046, ahead of Debian's 5.032 in `/usr/bin`) |
| `klayout` and its module `klayout.db` | `apt-get install klayout`, `python3 -m pip install klayout` |
| `rumur`, `z3`, `patch`, `cc`, `g++`, `timeout`, `python3` (3.11 or newer) | `apt-get install rumur z3 patch gcc g++ coreutils python3` |

| Command | What it does |
|---|---|
| `make synth` | synthesis at 800 ps, after the memory release views |
| `make layout` | one outline from floorplan to GDS, views and picture, in `build/pnr`, or with `OUTLINE=orford_txg_compact` in `build/compact/pnr` |
| `make layouts` | both outlines side by side, with their hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, an SDC for each grade and mode and the bank map under the outline's cell name, in `build/handoff/` or `build/compact/handoff/` |
| `make chip-tops` | two slices of each outline's views at a chip top, routed and timed |
| `make metal-trials` | the metal-only stage with the trial patch on both outlines |
| `make metal-trial-signoff` | sign-off's layout groups on both trials at both grades |
| `make signoff` | the tool check, both layouts and views, `signoff` on all four configurations beside the chip-top checks and trials, the own checks, then the trials' sign-off |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make model` | the reference model's checks and the protocol models |

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks,
the reference model, the four-state reset check, the lookup trace, synthesis
and the release check, the flow through placement with the floorplan, spare
and SLVT checks and the equivalence of the placed netlist, and sign-off's
early run on the placed design at each grade, and for the compact outline
sign-off's lock group and the floorplan and spare checks. Every target is
listed in *Specification of orford_txg* (Make targets), and the own checks
with the bad input that each must reject in its Verification section.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | the RTL, one module a file; the testbench with the macro and clock gate models; the reference and protocol models |
| `doc/` | specification, interface, microarchitecture, integration notes, bank map, design review, the 1.25 GHz plan, known limitations, release notes |
| `flow/` | constraints by grade, the layout stages and their settings for both outlines |
| `design.json`, `design_1250.json` | the design file of each grade |
| `signoff/` | sign-off configurations of each outline, grade and trial, the supply feeds and the locked limits |
| `scripts/`, `tests/` | the project's own checks, the chip-top check and their test inputs |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |
| `tools/` | everything that names a particular tool, with `tools/README.rst` |
