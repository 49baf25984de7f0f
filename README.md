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

![Layout of orford_txg on the specification's outline (run 56)](runs/orford_txg.png)

The static context banks sit in the north macro row, and the staging buffer
and the mutable banks in the south one. The tag cluster and the monitor
keep-out lie in the logic band, the walker and stitcher to the west, with
the walker's lookup queue in the north-west corner, and the cipher, GHASH
and tag inserter to the east. The short yellow bars are the spare cell
islands, one at each end of every pin channel. The compact layout's picture
is `runs/orford_txg_compact.png`.

## Targets and results

Sign-off figures come from the release run of `63f963e`
(`runs/signoff_release_63f963e.txt`), named by the sign-off
check that gave them, and the others from the script named. The 1.25 GHz
columns judge the same layout as the 1.1 GHz ones. Figures of SRAM paths and
of power rest on typical-only SRAM views and the requirements' macro power
estimates, so they are estimates.

| Target | Limit | orford_txg 1.1 GHz | 1.25 GHz | compact 1.1 GHz | 1.25 GHz | From |
|---|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 | +122.8 ps | +28.5 ps | +128.8 ps | +33.5 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty, `func` and `shift` | slack >= 0 | +5.8 ps | +5.8 ps | +6.1 ps | +6.1 ps | sign-off slack |
| Ring clock and `shift` setup at SS | 10 ns period | +5.66 ns | +5.66 ns | +5.58 ns | +5.58 ns | sign-off slack |
| Port budgets (south 4 ns, scan 40%) | as specified | met | met | met | met | sign-off slack, sdc |
| Clock slew at every tree pin, TT | 60 ps | 36.1 ps | same | 42.9 ps | same | sign-off clocks |
| Port registers from the mean clock arrival, SS | 30 ps (sign-off 45, 40 ps) | 19.0 ps | same | 22.3 ps | same | sign-off clocks |
| Static IR drop VDD, VSS | 3% a rail | 0.73%, 0.67% | 0.78%, 0.68% | 0.92%, 1.29% | 1.01%, 1.41% | sign-off ir |
| Power, TT, workload activity | at most 99.7 mW | 51.07 mW | 53.02 mW | 51.08 mW | 53.02 mW | sign-off power, goals |
| Sustained workload, 256-bit keys, worst of 21 windows | at most 7.0 cycles a block | 6.992 | 6.992 | 6.992 | 6.992 | sign-off goals |
| Context lookup | at most 5 cycles | 5 cycles, all 81 lookups | same RTL | same RTL | same RTL | `scripts/lookup_trace.sh` |
| SLVT share of instances | at most 28% | 4.60% | same | 10.56% | same | `scripts/check_vt.py` |
| Spare cells; reach from logic cells, macro data pins | 1 to 2%; 30 um | 1.73%; 28.9, 29.9 um | same | 1.36%; 28.9, 29.9 um | same | `make check-spares` |
| Clock buffers serving spare flops alone | none | 0 | same | 0 | same | `make check-spares` |
| Signal layers; keep-out 12 x 12 um, no M1 to M3 | M1 to M7; empty | M2 to M7; empty | same | M2 to M7; empty | same | sign-off routing, `scripts/check_floorplan.py` |
| Die area | 38,500 to 38,670 um2; compact at most 32,600 um2 | 38,583 um2 | same | 32,599 um2 | same | sign-off goals |
| Memory shapes of the new release only | all 21 | 21 | same | 21 | same | `scripts/memory_release.py` |
| Placed cells | about 50,000 | 51,213 | same | 52,766 | same | sign-off placement, size |
| DRC, LVS, router violations | none | 0, clean, 0 | same | 0, clean, 0 | same | sign-off drc, lvs, routing |
| Netlist = synthesis = RTL | proved | proved | same | proved | same | sign-off equiv, rtl |
| Coverage, lines and branches | at least 90% | 99.5%, 99.1% | same | same | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | same | same | same | sign-off mutants |

At 7 cycles a block one slice carries 20.1 Gb/s at 1.1 GHz and 22.9 Gb/s
at 1.25 GHz.

## Release 1.9

Release 1.9, commit `63f963e`, lays out both outlines anew from mended RTL
(runs 56 and 57). The walker keeps its lookups in a 128-entry queue in the
128x64 macro, where the stitcher's fragment queue was, so that descriptors
and their DMA reads run ahead as far as the staging buffer allows, and the
workload meets 7.0 cycles a block on every window and on runs of short
fragments. The ring node drops a frame that a ring reset caught. The
testbench judges the workload over 21 windows and drops ring resets into
frames, CI fails a sign-off run without a verdict, the monitor keep-out is
centred a third of the die's width from its west edge, and the layout
folder's constraints read in a Tcl interpreter. What changed and why is in
*Release 1.9* and the record *Layouts of release 1.9*.

`make signoff` on a clean checkout of `63f963e` with an empty `build/`
took 54 min 12 s and exited 0. It gave `SIGNOFF PASS orford_txg: 30
passed`, `SIGNOFF PASS orford_txg_1250: 30 passed`, `SIGNOFF PASS
orford_txg_compact: 30 passed` and `SIGNOFF PASS orford_txg_compact_1250:
30 passed`, and passed both chip-top checks and every own check, with final
DEFs identical by content to runs 56 and 57. `signoff run --release` on the
same checkout gave `SIGNOFF PASS` with 30 checks passed on all four (11 min
34 s, 10 min 48 s, 10 min 55 s and 10 min 35 s). CI passed on a clean clone
of the same commit in 9 min 8 s.

The metal-only trials (`make metal-trials`, `make metal-trial-signoff`,
`make metal-guards`, `make metal-drc`) and their patch belong to release
1.8's layouts and run at `519dec3`. `make signoff` no longer runs them.

After the release, `8c3b004` added `make bench-configs`: every testbench
run in each configuration of the cipher (two or three AES units, composite
or table S-boxes), where sign-off's bench builds only the default (two
units, composite), and a planted fault in the table S-box that it must
catch. All 44 runs pass (record *Testbench in each configuration of the
cipher*). No RTL, constraint or flow file changed, so release 1.9's layouts
and sign-off figures stand. CI passed on a clean clone of `8c3b004` in
6 min 3 s.

No sign-off item is open, and there is no `signoff/pending`. What remains
are weaknesses of the design and its checks, each with its figure and
source, in *Known limitations of orford_txg*. Earlier releases, what each
brought and the commit that rebuilds it are in their release notes
(*Release 1.0* to *Release 1.8*).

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
| `make metal-trials` | the metal-only stage with the trial patch on both outlines (release 1.8's layouts, at `519dec3`) |
| `make metal-trial-signoff` | sign-off's layout groups on both trials at both grades |
| `make signoff` | the tool check, both layouts and views, `signoff` on all four configurations beside the chip-top checks, then the own checks |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make model` | the reference model's checks and the protocol models |
| `make bench-configs` | every testbench run in the four configurations of the cipher (two or three AES units, composite or table S-boxes) in the simulator, and its planted S-box fault |

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks,
the reference model, the four-state reset check, the lookup trace, the
testbench in the cipher's four configurations (`make bench-configs`), synthesis
and the release check, the flow through placement with the floorplan, spare
and SLVT checks and the equivalence of the placed netlist, and sign-off's
early run on the placed design at each grade, and for the compact outline
sign-off's lock and design groups and the floorplan and spare checks. Every
sign-off run must exit 0 with a `PASS` or `PARTIAL` verdict. Every target is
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
