# orford-txg

orford-txg is one transmit gather slice of a DPU's inline TLS 1.3 engine. It
takes guest fragment descriptors, reads their payload over DMA, places the
bytes in GCM blocks, encrypts them with AES-128 or AES-256 GCM under a
per-flow context held in a 256-entry cache, and streams the records out with
header and tag. It is one flat block, `orford_txg`, in ASAP7, with 21 SRAM
macros of the new memory release (16 of 256x64, one 128x64, four 64x28), two
AES round units, islands of spare cells and about 50,000 placed cells. It is
laid out on two outlines, the specification's (`orford_txg`, 38,583 um2)
and a compact derivative (`orford_txg_compact`, 32,599 um2), and each is
signed off at two speed grades: the specification's 1.1 GHz (909 ps) and
1.25 GHz (800 ps).

![Layout of orford_txg, releases 1.6 and 1.7, on the specification's outline](runs/orford_txg.png)

![Layout of orford_txg_compact, releases 1.6 and 1.7, on the compact outline](runs/orford_txg_compact.png)

Macro rows north (static context banks) and south (staging buffer and
mutable banks), the tag cluster and the monitor keep-out in the logic band,
walker and stitcher to the west, cipher, GHASH and tag inserter to the east.
The short yellow bars are the spare cell islands, with one at each end of
every pin channel.

## Status

**Release 1.7** (*Release 1.7* in `doc/`) hands release 1.6's two layouts
to chip integration. The RTL and the layouts are release 1.6's (runs 45 and
46), rebuilt with final DEFs identical by content. The compact derivative's
hand-off views name the cell `orford_txg_compact`, checked equal to the
layout that sign-off judged but for the name; both outlines' views were
tried at a chip top of two slices (`make chip-top`, record *Both slices at a
chip top*); and the metal-only stage passes on both released layouts, with
its edit proved and its revised layouts judged by sign-off's layout groups
(`make metal-trials`, record *Metal-only trial on release 1.6*). Release
1.6 (*Release 1.6*) brought the compact outline and the spare fixes of
review rows 50 to 52, planned in *Specification of orford_txg* (*Compact
outline (release 1.6)*, *Spare cells*) and recorded in *Area recovery: the
compact outline and the spare fixes* (runs 38 to 46).

`make signoff` on a clean checkout of `0575f53`, with an empty `build/`,
built both layouts side by side with their hand-off views under their own
cell names, ran sign-off on the four configurations, the chip-top check
and the metal-only trial on both outlines, the own checks on the RTL and on
both layouts, and sign-off's frozen, routing, drc, lvs, equiv and timing
groups on the four trial configurations. It gave
`SIGNOFF PASS orford_txg: 30 passed`, `SIGNOFF PASS orford_txg_1250: 30
passed`, `SIGNOFF PASS orford_txg_compact: 30 passed` and `SIGNOFF PASS
orford_txg_compact_1250: 30 passed`, passed both chip-top checks and both
trials, and gave `13 passed` with no check failed in each trial
configuration's run (`SIGNOFF PARTIAL`, since only those groups ran),
with exit 0 in 75 min 24 s. The final DEFs were identical by content to runs 45
and 46. `signoff run --release` on the same checkout gave `SIGNOFF PASS` on all four, each with 30 checks
passed: `orford_txg` (10 min 6 s), `orford_txg_1250` (7 min 53 s),
`orford_txg_compact` (7 min 49 s) and `orford_txg_compact_1250` (8 min
38 s). Every
figure below comes from sign-off in that run
(`runs/signoff_release_0575f53.txt`) unless it names another source, and
equals release 1.6's. CI passed on a clean clone of the same commit in
8 min 12 s, while the release run shared the machine. `make metal-drc`,
which fails on both trials (below), is not part of `make signoff`. It was
run on both trials of the release run.

Earlier releases build from their own commits: `git checkout 18c34e1 && make
signoff` rebuilds release 1.6, `f0a04ac` releases 1.4 and 1.5, `ea38c80` release 1.3, `7abb2cb` release
1.2, `284a964` release 1.1 and `412a498` release 1.0.

RTL freeze is declared at commit `8883631`, which set two round units
(R = 2, `UNITS = 2`). Three changes came after it in `rtl/`, each with a
review row: release 1.2's sequence number limit (row 37), the walker's queued
lookup (row 42) and release 1.5's failed fill (row 30), which was a metal
patch there and is in `rtl/` from release 1.6. The specification's outline
is fixed from that commit's scan netlist at 52% starting utilization: die
240.57 x 160.38 um (38,583 um2), core 234.09 x 156.06 um. The compact
outline is sized from release 1.6's scan netlist at 62.5%: die 221.13 x
147.42 um (32,599 um2, 15.5% less), core 214.65 x 143.10 um. Both are in
`flow/settings.tcl`, and each configuration's limits hold its die area as a
goal.

| Target | Limit | orford_txg 1.1 GHz | orford_txg 1.25 GHz | compact 1.1 GHz | compact 1.25 GHz | From |
|---|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 | +92.0 ps | +43.0 ps | +83.7 ps | +34.7 ps | sign-off slack, func |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.1 ps | +6.1 ps | +5.9 ps | +5.9 ps | sign-off, func and shift |
| Ring clock and shift mode | 10 ns | +5.70 ns setup (shift, SS) | +5.70 ns | +5.67 ns | +5.67 ns | sign-off |
| Port budgets west, east, north (south 4 ns, scan 40%) | as stated | met | met | met | met | sign-off slack and sdc |
| Clock slew at every pin of the trees, TT | 60 ps | 34.3 ps | same layout | 39.4 ps | same layout | sign-off clocks |
| Port registers from the mean clock arrival | 30 ps (sign-off 40) | 16.5 ps | same layout | 19.4 ps | same layout | sign-off port skew |
| Static IR drop VDD, VSS, bumps every 43.2 x 40 um a rail | 3% a rail | 0.67%, 0.68% | 0.73%, 0.69% | 0.67%, 0.96% | 0.73%, 1.04% | sign-off ir |
| Power, typical corner, workload activity at the grade's period | at most 99.7 mW | 49.55 mW | 51.19 mW | 49.78 mW | 51.45 mW | sign-off power and goals |
| of which leakage | | 2.87 mW | 2.87 mW | 2.87 mW | 2.87 mW | sign-off power |
| SLVT share of instances | <= 28% | 14.34% | same layout | 14.56% | same layout | `scripts/check_vt.py` |
| Spare cells: share; reach of each kind to logic cells and macro data pins | plan: 1 to 2%, 30 um | 1.77%; 28.9 um, 29.9 um | same layout | 1.50%; 28.8 um, 29.9 um | same layout | `make check-spares` |
| Clock buffers that serve spare flops alone | none | 0 | same layout | 0 | same layout | `make check-spares` |
| Sustained workload, 256-bit keys, 1 us DMA latency | <= 7.0 cycles a block | 6.989 | 6.989 | 6.989 | 6.989 | sign-off goals (bench workload run at each period) |
| Throughput of one slice at 7 cycles a block | 20 Gb/s | 20.1 Gb/s | 22.9 Gb/s | 20.1 Gb/s | 22.9 Gb/s | specification |
| Context lookup | <= 5 cycles | 5 cycles on all 81 lookups | same RTL | same RTL | same RTL | `scripts/lookup_trace.sh` |
| Signal layers | M1 to M7 | M2 to M7 used, power on M8 and M9 | same layout | same | same layout | sign-off routing, `check_floorplan.py` |
| Keep-out 12 x 12 um, no cells, no M1 to M3 | empty | empty | same layout | empty | same layout | `scripts/check_floorplan.py` |
| Die area | 38,500 to 38,670 um2; compact at most 32,600 um2 | 38,583 um2 | same layout | 32,599 um2 | same layout | sign-off goals |
| Netlist uses release shapes only | release | 21 macros, all in the release | same layout | same | same layout | `scripts/memory_release.py` |
| Size | about 50,000 placed cells (ceiling 100,000) | 50,210 placed | same layout | 50,396 placed | same layout | sign-off placement and size |
| DRC, LVS, router | no violation | 0, clean, 0 | same layout | 0, clean, 0 | same layout | sign-off drc, lvs, routing |
| Equivalence | netlist = synthesis = RTL | proved | same layout | proved | same layout | sign-off equiv and rtl |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | same | same | same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | same | same | same | sign-off mutants |

The outlines side by side (sign-off figures at 1.1 GHz and 1.25 GHz where
two are given, the rest from `scripts/layout_figures.py` on the final
layouts and the flow's logs):

| Figure | orford_txg (run 45) | orford_txg_compact (run 46) |
|---|---|---|
| Die; core | 240.57 x 160.38 um, 38,583 um2; 234.09 x 156.06 um | 221.13 x 147.42 um, 32,599 um2; 214.65 x 143.10 um |
| Cell area (sign-off); placed cells | 7,924 um2; 50,210 | 7,934 um2; 50,396 |
| Cell density on the rows: west band, east band, logic band, edge rows | 28.1%, 29.2%, 55.4%, 46.2% | 58.5%, 58.1%, 60.8%, 56.8% |
| Wire length (sign-off) | 537,145 um | 552,326 um |
| Global-route overflow after the tree; tightest cell | 39; 99% | 71; 109% (0.4% of the die over 100%) |
| Setup at SS, 1.1 GHz and 1.25 GHz | +92.0 ps, +43.0 ps | +83.7 ps, +34.7 ps |
| Hold at FF | +6.1 ps | +5.9 ps |
| Power, 1.1 GHz and 1.25 GHz; leakage | 49.55 mW, 51.19 mW; 2.87 mW | 49.78 mW, 51.45 mW; 2.87 mW |
| SLVT share | 14.34% | 14.56% |
| IR drop VDD, VSS at 1.1 GHz; at 1.25 GHz | 0.67%, 0.68%; 0.73%, 0.69% | 0.67%, 0.96%; 0.73%, 1.04% |
| Port registers from the mean; clock skew (sign-off, SS) | 16.5 ps; 29.2 ps | 19.4 ps; 37.9 ps |
| Clock tree: buffers of `clk`, insertion at SS (tree builder) | 736, 323 to 354 ps | 688, 329 to 357 ps |
| Clock arrival, mean at SS (sign-off) | 298.8 ps | 304.2 ps |
| Spare reach: logic cells, macro data pins (30 um) | 28.9 um, 29.9 um | 28.8 um, 29.9 um |

Release 1.4's layout (run 36) had +86.7 ps and +26.7 ps of setup, +6.0 ps of
hold, 49.95 and 51.64 mW, 2.87 mW of leakage, 13.81% SLVT, an IR drop of
0.71% and 0.73%, 22.9 ps of port skew and 50,116 placed cells on 7,938 um2.

Sign-off figures marked with SRAM paths or power rest on the fakeram models'
typical-only Liberty (derated 10%) and on the requirements' macro power
estimates, so they are estimates.

Of the covers that the review table (*Design review of orford_txg*) names,
these were run on release 1.7 and pass: the bench at both grades (eleven
cases, with coverage and mutants), the lookup trace, the four-state reset
check, the two protocol models, the floorplan and spare checks with their
broken cases on both outlines, the scan shift through every chain of both
outlines, the memory shape check, the layout pictures, sign-off's power and
clock checks (rows 28, 29, 43, 52), the hand-off views and bank map of both
outlines with the renamed views' checks, and `make metal-trials` (row 47)
on both outlines with sign-off's layout groups on each trial at both grades.
`make grade-design` (row 41) and the slack profile of each final layout ran
in the release run, and `make liberty-ports` (row 46) on both outlines'
renamed views, at both grades, from the same layouts. The trial counts of rows 27
and 42, the macro-derate timing of row 44 and `make hold-compare` were not
repeated on release 1.6 or 1.7. Rows 49 and 55 have no committed test.
Rows 31 to 35 covered the functional ECO of release 1.2 and are kept with
its commit. Row 64 is the metal edit's derivation fault that release 1.7
found and mended.

### Open items and weaknesses

No sign-off item is open, and there is no `signoff/pending`. What remains
are weaknesses of the design and its checks:

- The farthest macro data pin is 29.9 um from a spare inverter on both
  outlines, against the plan's 30 um (`u_stitcher.u_stage_hi.u_ram/wd_in[5]`,
  in the middle of the staging macros' channel), so the macro pin rule has
  almost no margin.
- Spare flops without an ungated register within 30 um take their scan
  neighbour's gated clock: 28 of 74 on the specification's outline and 8 of
  63 on the compact one. A fix that needs a free-running new register must
  use one of the others, which `make check-spares` lists. The scan links
  from a spare flop's host to the host's own successor, which jump between
  clock leaves as before, reach 144 um and 197 um. The splice itself adds at
  most 78 um to a chain.
- On the compact outline the placer once put the ring node in the south-west
  band, far from its pins (run 39), and the flow's `scan_en` path to the
  ring then missed by 44.8 ps. Sign-off holds `scan_en` constant and did not
  see it, and the final run placed the ring beside its pins. The ring is not
  fenced.
- The compact die is 32,599 um2 against the limit of 32,600 um2, so the core
  cannot grow by a single row pair without a new outline plan.
- The lookup's stage 2 rests on the fakeram models' typical view with a 10%
  derate. Timed with the macros' late derate at 1.45 on release 1.3's
  layout, the in-flight list's entry gates missed by 1.1 ps at 800 ps
  (`runs/closure_800.rst`); this was not repeated on release 1.6's layouts.
  A memory as slow at SS as the cells would need the lookup's hit moved a
  cycle later for the 1.25 GHz grade.
- Hold at FF is +6.1 ps on the specification's outline and
  +5.9 ps on the compact one. The flow repairs to 5 ps on the
  global routes and 6 ps on the detailed routes.
- The workload runs at 6.989 cycles a block against the goal of 7.0 at both
  grades. Two units give exactly one block in 7 cycles, so the margin is only
  what the measured window leaves (28 cycles in 17,850). The figure holds up
  to 1,600 cycles of DMA latency, where the 4 KB staging buffer becomes the
  limit (`make dma-sweep`, `runs/metal_bench.rst`; 1,700 cycles give 7.016).
- The framing of a record that is open across a failed fill is not
  guaranteed when the errored beat does not carry bank 9: its bytes are zero
  with `out_tuser`, but its tag may be missing or early (review row 49). The
  zero case was simulated once on a scratch copy of the bench; no committed
  test runs it, since the test would change the locked bench.
- A core reset without a flush loses a flow's exhausted state, as it loses
  any dirty context (*Interface of orford_txg*).
- `make metal-drc` fails on both metal-only trials on the deck's M4.S.5
  (two new 1 nm spots on run 45's trial, one on run 46's), a listed miss.
  Where a new wire's M4 via pad lines up with the end of a held wire on the
  next track, the router mends the technology LEF's M4 corner spacing with a
  13 nm patch that takes the new end 1 nm past the other, and the deck asks
  for a parallel run of at least 44 nm. The LEF has no such rule, so the
  router cannot see it, and the bases' own routes break it 504 and 126
  times in the same windows. Three routes were tried, with new wires up to
  M7 (14 new V5.M6.AUX.2 markers), on M2 to M4 (kept) and on M2 and M3 (not
  routable, since the macros' data pins lie on M4). None changed the
  corner-spacing patch itself (record *Metal-only trial on release 1.6*).
- The trial patch's fix touches the bank 9 write data net, which both bases
  route above M4 (M7 and M6), so a revision of that change pays for the
  masks up to M7 or M6. New wires stay on M2 to M4, and the upper masks
  change only where the touched nets' old wires are removed.
- The trials are judged by sign-off's frozen, routing, drc, lvs, equiv and
  timing groups only. The bench group is left out, since the locked bench
  tests the failed fill that the trial takes away, and so are the other
  function, logic, layout and project groups. Their frozen layers are
  written into the trial configurations by hand, and
  `scripts/frozen_layers.py` stops the trial's sign-off when a base needs
  another top layer. `make metal-bench-base`, pictures and hand-off views of
  the trials were not run on release 1.7.
- The IR check at 1.25 GHz keeps the requirements' macro power estimates,
  which give no frequency. Were they stated at 1.1 GHz, they would be 13.6%
  higher at 800 ps, against drops of under 1% of the 3% allowed.
- The power saving of release 1.1 rests on the memory views, which charge
  each clock edge in full whether a macro is enabled or not. A compiled SRAM
  that gates its own clock would save much less.
- The IR drop is computed with the bump sites as we assumed them (one bump a
  rail every 43.2 x 40 um, written from each layout's grid by
  `scripts/bump_sites.py`). The compact die has 36 sites against 44.
- Placed alone, one AES unit has 43 to 106 ps more slack with the table
  S-box than with the composite one that the slice uses. The composite form
  meets 800 ps after synthesis at that period, so we kept it.
- Three mutants survive (28 of 30 and 19 of 20 caught, in every
  configuration). Each was traced in the RTL and changes no port under any
  input that the interface allows: the stitcher's tail-item error flag, the
  reset value of the stitcher's `s3_read`, and the cache's `FLUSH_READ` term
  in `macros_busy`. The testbench is locked, and no port-level test can tell
  these mutants apart, so none was added.
- The SRAM clock check sits in the macro models, which cannot see
  `scan_en`, and it starts once a chip enable has been low for 20 ns, so it
  relies on reset holding every chip enable low.
- At the chip top, the ports whose chip pins lie beyond the other slice
  (524 ports, `slice0`'s east and `slice1`'s west) are routed some 500 um
  round it and miss setup by up to 440.4 ps at 1.25 GHz without registers
  or repeaters. The check lists them and does not judge them, because a chip
  must register such ports beside the slice. The check times `func` only,
  leaves out the chip's clock tree (the ring hop's hold margin of +213 and
  +199 ps is what such a tree may spend) and has no power grid. Its wires
  check was shown to catch metal over an obstruction only on a hand-altered
  DEF, which is not kept as a case.
- The compact outline's hand-off views are renamed after they are written
  and checked equal to the layout folder's views but for the name. Sign-off
  judged the layout under `orford_txg` and was not run on the renamed
  views.
- ASAP7 has no sign-off DRC deck beyond the flow's. Sign-off's drc check runs
  that deck and counts the markers that stock blocks also show separately.
  Its LVS traces metal to pins and extracts no device.
- The Murphi models are at the smallest colliding size (two flows on one
  entry; three flows on a two-way set, five fragments). They leave out the
  data path, errors and resets of the pipeline, the walker's queued
  lookup and the failed fill's exhausted state.

## Building

`make` builds everything from a clean checkout with the installed tools. The
machine's `signoff` command is the project's sign-off and must be on the
path. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are listed in `tools/README.rst`; OpenROAD,
KLayout, Verilator, rumur and Python 3 (with the `cryptography` package for
the model check) do the rest.

`make signoff` starts with `make check-tools`, which fails at once and names
whatever is missing of the following.

| Needed | Install |
|---|---|
| `signoff`, and the four tools of `tools/README.rst` | installed on the machine; no package |
| `openroad`, and `$FLOW_HOME` with the asap7 platform | installed on the machine with OpenROAD-flow-scripts; Debian has no package |
| `klayout`, and its Python module `klayout.db` | `apt-get install klayout`, `python3 -m pip install klayout` |
| `verilator` | installed on the machine (5.046, ahead of Debian's 5.032 in `/usr/bin`) |
| `rumur` | `apt-get install rumur` |
| `cc`, `g++` | `apt-get install gcc g++` |
| `timeout`, `python3` (3.11 or newer) | `apt-get install coreutils python3` |
| `z3`, the solver that the metal edit's derivation calls | `apt-get install z3` |
| `patch`, which applies a revision's RTL patch and the DMA sweep's bench patch | `apt-get install patch` |

| Command | What it does |
|---|---|
| `make synth` | memory release views, then synthesis at 800 ps with scan-ready flops and clock gates |
| `make layout` | floorplan, grid, placement with the spare islands and scan stitching, clock tree, routing, ECO, GDS, views, picture, slack profile of one outline: the specification's in `build/pnr`, or with `OUTLINE=orford_txg_compact` the compact one in `build/compact/pnr` (every layout target takes `OUTLINE`) |
| `make layouts` | both outlines' layouts, hand-off views and the hand-off netlists' equivalence, side by side, seven threads each |
| `make layout-checks` | the own checks of one outline's final layout: scan shift, spares, memory shapes, SLVT share, floorplan |
| `make handoff` | GDS, LEF, Liberty (`func` and `shift` at SS and FF), netlist, SPEF, an SDC for each speed grade and mode and the context bank map, under the outline's cell name: `orford_txg` in `build/handoff/` (`orford_txg.gds`, `orford_txg_1100_func.sdc` to `orford_txg_1250_shift.sdc`), or with `OUTLINE=orford_txg_compact` `orford_txg_compact` in `build/compact/handoff/` (`orford_txg_compact.gds`, ...). Each view is checked equal to the layout folder's view but for the name (the GDS also by XOR), and the views' ports and names are checked; about 2 minutes with `THREADS=4` |
| `make handoff-equiv` | the hand-off netlist proved equal to the RTL under its cell name, and its copy with the `out_tvalid` output buffer turned into an inverter proved to differ (35 to 40 s with `THREADS=4`) |
| `make handoff-timing` | worst slack at each grade under the flow's constraints and under each hand-off SDC, one corner a session |
| `make liberty-ports` | worst setup, hold and clock to output of the Liberty views at each side's ports, against its budget at each grade (`liberty_ports_1100.txt`, `liberty_ports_1250.txt`) |
| `make hold-report` | hold buffers of the final layout by the class of endpoint that they serve |
| `make hold-compare` | every FF hold endpoint's slack in the flow against sign-off's timing of the same layout (`SIGNOFF_TIMING`), failing where the twenty worst differ by more than 1 ps |
| `make slack-profile` | setup slack at SS by unit, with each unit's worst path, on one stage (`PROFILE_STAGE`, 6_final by default) |
| `make equiv` | the equivalence checker on a netlist (`EQUIV_NETLIST`) against the RTL |
| `make grade-design` | writes the 1.25 GHz grade's design file and fails unless it equals `design_1250.json` |
| `make check-spares` | the spare islands of the final layout (`SPARES_DEF`) against the plan (share, reach from logic cells and macro data pins, spare flops' clocks), and the four broken copies that must fail |
| `make chip-top` | two slices of one outline's hand-off views (`OUTLINE`) at a chip top, under the outline's cell name: chip pins on the slices' sides, the ring chained from one slice to the next, routed pin to pin, the routes and the LEF's obstruction held to the slice's GDS, and the ports and the ring hop timed with the Liberty views at both grades, in `build/chip_top` or `build/compact/chip_top`, with three broken views that must fail (under 2 minutes with `THREADS=4`) |
| `make chip-tops` | `make chip-top` on both outlines |
| `make metal-src`, `make metal-synth` | a revision's patched RTL (`METAL_PATCH`, by default the trial patch `tests/metal_trial.patch`, which takes the RTL back to release 1.4) under `build/metal/src`, and its synthesis |
| `make metal-edit` | derives a revision's metal edit from both syntheses and the base layout (`METAL_BASE`, by default `build/pnr`) and maps it onto the base's spares; where it touches nets that the base routes above M4, the revision's top layer goes up to the lowest that covers them (at most M7, `metal_layer.txt`), and above M7 it fails |
| `make metal-map-test` | applies the edit to the base's netlist as text, proves it equal to the patched RTL and different from the head's, and refuses the edit with one spare input cut |
| `make metal` | routes the edit on the base's final layout (`build/metal/pnr`), new wires on M2 to M4 and every other net held, and compares the result with the base; `metal_masks.txt` lists the masks that the revision changes |
| `make metal-checks` | the project's own checks on the revised layout: memory shapes, scan shift, SLVT share, floorplan against the base's own result, and the spares with used ones listed |
| `make revision` | `make metal`, its picture and its hand-off views, whose LEF must equal the base's |
| `make revision-checks` | `make metal-checks`, and the four-state reset check on the patched RTL |
| `make metal-trial` | the whole stage with the trial patch on the outline's base, in `build/metal_trial` or `build/compact/metal_trial`: synthesis, `metal-edit`, `metal-map-test`, the guards at the edit's top layer, `metal` and `metal-checks` (4 minutes with `THREADS=7`) |
| `make metal-trials` | `make metal-trial` on both outlines |
| `make metal-trial-signoff` | sign-off's frozen, routing, drc, lvs, equiv and timing groups on both trials at both grades (`signoff/*_trial*.toml`), each into `build/so_NAME`; `make -j2` runs two side by side |
| `make metal-drc` | the kit's deck on windows around the revision's touched nets, against the same windows of the base (12 min 52 s and 3 min 28 s on the two trials in the release run); it fails on both trials on M4.S.5, a listed miss (record *Metal-only trial on release 1.6*) |
| `make dma-sweep` | the workload at DMA latencies up to 1,600 cycles at both grades, on a patched copy of the bench |
| `make signoff` | the tool check, both layouts and their hand-off views, the whole sign-off command on each outline at each speed grade (`signoff/orford_txg.toml` and `signoff/orford_txg_compact.toml` at 1.1 GHz, `signoff/orford_txg_1250.toml` and `signoff/orford_txg_compact_1250.toml` at 1.25 GHz) with `make chip-tops` and `make metal-trials` beside it, the project's own checks on both outlines, and `make -j2 metal-trial-signoff` |
| `make check-tools` | fails naming each program, Python module or kit folder that `make signoff` needs and lacks |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make model` | the reference model's checks and the two protocol models with their planted faults |
| `make unit-trial` | one AES unit synthesized and placed with each S-box form |

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks once
on the RTL and bench, the reference model against published vectors, the four-state reset check,
the lookup trace, synthesis and the release check, the flow through
placement with a gate on its log, the floorplan, spare and SLVT checks, an
equivalence check of the placed netlist against the RTL, sign-off's
early run on the placed design at each speed grade, and for the compact
outline sign-off's lock group at both grades and the floorplan and spare
checks on its placed design.

The project's own checks, each seen to fail once on a bad input:

| Check | Bad input it rejects |
|---|---|
| `scripts/memory_release.py check` | `tests/cases/withdrawn_shape.v` |
| `make scan-shift` (all nine chains on the routed netlist) | a copy with one scan input tied low |
| `make xcheck` (no unknown control output after reset, four-state) | the core reset left out |
| `scripts/lookup_trace.sh` | the same trace against a 4-cycle bound |
| `scripts/check_vt.py` | `tests/cases/slvt_heavy.v` |
| `scripts/check_floorplan.py` | a turned macro, a cell in the keep-out, a moved pin, a macro moved 1 um off its row |
| `scripts/check_place_log.py` | `tests/cases/place_unmatched.log` |
| `make model` | a flush that ends before the store answers; no flow rule |
| `scripts/check_handoff.py` (in `make handoff`) | a LEF, Liberty file and netlist each without `out_tready`; a LEF that names the other outline's cell |
| `scripts/check_renamed_views.py` (in `make handoff`) | a hand-off GDS with one M3 wire moved 0.1 um; a hand-off netlist with the `out_tvalid` output buffer turned into an inverter |
| `make handoff-equiv` | the same netlist, which the equivalence checker must find different |
| `make hold-compare` | sign-off's timing of release 1.0 set against the layout of run 26 |
| `scripts/liberty_ports.py` (`make liberty-ports`) | a Liberty view whose `out_tready` has no arc; one grade's hand-off SDC against the other grade's limits |
| `make check-tools` | a path without `rumur` |
| `make grade-design` (`design_1250.json` against its generator) | a copy with `clk` left at 909 ps |
| the macro models' check that an SRAM clocks only with its chip enable (in the bench) | a copy of the RTL with one SRAM's clock gate test enable tied high (`runs/functional_eco.rst`) |
| clock to output of the Liberty views against the flow's derated timing (in `make views`) | the views without the derate scaled in |
| `make check-spares` (`scripts/check_spares.py`) | a layout with the islands near a west-band point taken out; one with a spare input left open (also with `--used`); one without the islands along the core's north and south edges (macro data pins out of reach); one with a spare flop on a clock buffer of its own |
| `make metal-guards` (`scripts/spare_map.py`, on nets routed above the edit's top layer) | an edit that feeds one gate input through a spare buffer from a net that the base routes above the edit's top layer, found in the base's DEF by `tests/upper_net_edit.py` (where no signal net runs there, one wire of a top-layer net is copied one layer up) |
| `scripts/metal_apply.py` (in `make metal-map-test`, on the base's own spares) | the trial edit with one spare input cut and left open |
| `make metal-guards` (the route session's refusal of nets above the edit's top layer, and `scripts/metal_def.py compare`) | the same gate's inputs swapped, as an edit for the route session and as the base's DEF with the swap for the comparison |
| the revision's floorplan check against its base's (in `make metal-checks`) | the revision with one macro moved 1 um off its row |
| `make metal-bench-base` (the bench cases of failed fills) | release 1.4's RTL (`tests/metal_trial.patch`), on which `+test=refill` and `+test=fill_errors` must fail |
| `make dma-sweep` | `SWEEP_LATENCIES=1700`, which gives 7.016 cycles a block and fails |
| `make metal-drc` | a 10 nm M3 square planted in the revision's first window (run in the target) |
| `make chip-top` (`tests/chip_top.py` and the router) | a hand-off LEF without the shape of `dsc_valid`; one without its M6 obstruction; an SS Liberty view without the setup arc of `rng_in_valid` |
| `scripts/frozen_layers.py` (in `make metal-trial-signoff`) | a trial configuration whose frozen layers do not match its trial's top layer |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the top-level testbench and the macro and clock gate models |
| `model/` | the reference model and the protocol models |
| `doc/` | specification, interface, microarchitecture, integration notes, bank map, design review, the 1.25 GHz plan, release notes |
| `flow/` | constraints (common, and one file a speed grade), the layout stages and their settings for both outlines |
| `design.json`, `design_1250.json` | the design file of each grade; the second is written by `scripts/grade_design.py` |
| `signoff/` | sign-off configuration of each outline and grade, of each metal-only trial, the supply feed of each outline, and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs, the chip-top check, and the release excerpt's writer (`scripts/release_excerpt.sh`) |
| `runs/` | the run table, run records, sign-off excerpts, the layout pictures and the chip top's picture |
| `tools/` | everything that names a particular tool |
