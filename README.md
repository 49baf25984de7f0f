# orford-txg

orford-txg is one transmit gather slice of a DPU's inline TLS 1.3 engine. It
takes guest fragment descriptors, reads their payload over DMA, places the
bytes in GCM blocks, encrypts them with AES-128 or AES-256 GCM under a
per-flow context held in a 256-entry cache, and streams the records out with
header and tag. It is one flat block, `orford_txg`, in ASAP7, with 21 SRAM
macros of the new memory release (16 of 256x64, one 128x64, four 64x28), two
AES round units, 61 islands of spare cells and 50,116 placed cells. One
layout is signed off at two speed grades: the specification's 1.1 GHz
(909 ps) and 1.25 GHz (800 ps).

![Layout of orford_txg, release 1.4](runs/orford_txg.png)

Macro rows north (static context banks) and south (staging buffer and
mutable banks), the tag cluster and the monitor keep-out in the logic band,
walker and stitcher to the west, cipher, GHASH and tag inserter to the east.
The short yellow bars are the spare cell islands.

![Release 1.5, the metal-only revision: the nets that it routed](runs/orford_txg_metal.png)

## Status

The head is on its way to release 1.6, area recovery: release 1.5's
function in the RTL, laid out on the specification's outline
(`orford_txg`) and on a compact derivative of at most 32,600 um2
(`orford_txg_compact`), each signed off at both grades. So far the head
holds release 1.5's RTL change folded into `rtl/` (bank 9 bit 34 set with
bit 33 on a failed fill; the ID reads 0x4f540002, as release 1.5 parts do,
see the interface's register table) and release 1.5's testbench, and the
release 1.5 configurations and patches are gone from it. Neither outline
has yet been laid out from this RTL, so **the head has no signed-off
layout**: `make signoff` builds and signs off the specification's outline
from the folded RTL, and nothing of it has been run to the end. Open:

- the plan of the compact outline and of the spare fixes of review rows 50
  to 52, its review, both layouts, their sign-off and release 1.6;
- the metal-only stage's tests on the new base: the stage's scripts are
  kept, and its patch is now `tests/metal_trial.patch` (the RTL back to
  release 1.4), but `make metal-edit`, `make metal` and `make
  metal-map-test` have not run on a base built from this RTL.

Every figure below is release 1.4's and 1.5's, from the release commit
`f0a04ac`, which builds both: `git checkout f0a04ac && make signoff`.

Release 1.4 and release 1.5 share the release commit `f0a04ac`:

- **Release 1.4** (`doc/release_1.4.rst`) is release 1.3's function,
  netlist, constraints, outline and floorplan laid out again with spare cell
  islands, the layout that a chip would tape out. It is run 36 in
  `runs/runs.rst`, recorded in `runs/spare_cells.rst`. The plan is in
  `doc/specification.rst` (*Spare cells*) and `doc/microarchitecture.rst`
  (*Spare cells and metal-only fixes*), and `make check-spares` holds the
  layout to it.
- **Release 1.5** (`doc/release_1.5.rst`) is a metal-only revision of
  release 1.4's layout on six spares. A fill that returns an errored beat now
  leaves the flow exhausted as well as failed (review row 30 closed in
  logic), and the ID register reads 0x4f540002. No cell is added, removed,
  moved or resized, and every mask from V4 up is unchanged. The RTL and bench
  changes were patches in `metal/` at `f0a04ac`, and the edit is derived and routed by make
  (`runs/metal_revision.rst`, `runs/metal_map.rst`, `runs/metal_bench.rst`).

`make signoff` on a clean checkout of `f0a04ac`, with an empty `build/`,
built release 1.4's layout (final DEF identical by content to run 36's) and
its hand-off, derived and routed release 1.5 (final DEF identical to run
37's, LEF equal to release 1.4's), ran the own checks of both (all but
`make metal-drc`, which is a target of its own and fails, see below), and gave
`SIGNOFF PASS orford_txg: 30 passed`, `SIGNOFF PASS orford_txg_1250: 30
passed`, `SIGNOFF PASS orford_txg_metal: 31 passed` and `SIGNOFF PASS
orford_txg_1250_metal: 31 passed`, with exit 0 in 47 min 21 s. `signoff run
--release` on the same checkout gave `SIGNOFF PASS` on all four: `orford_txg` 30 passed (9 min 44 s),
`orford_txg_1250` 30 passed (8 min 51 s), `orford_txg_metal` 31 passed
(10 min 59 s) and `orford_txg_1250_metal` 31 passed (10 min 42 s). The first
try of the two base runs stopped at once on a full disk and was made again. Every figure in the
table comes from sign-off in that run (`runs/signoff_release_f0a04ac.txt`)
unless it names another source. CI passed on a clean clone of the same
commit in 9 min 0 s.

Earlier releases build from their own commits: `git checkout ea38c80 && make
signoff` rebuilds release 1.3 (`doc/release_1.3.rst`), `7abb2cb` release
1.2, `284a964` release 1.1 and `412a498` release 1.0.

RTL freeze is declared at commit `8883631`, which set two round units
(R = 2, `UNITS = 2`). Two changes came after it in `rtl/`, each with a review
row: release 1.2's sequence number limit (row 37) and the walker's queued
lookup (row 42). Release 1.5's change was a patch there, and is in `rtl/`
at the head. The outline is fixed
from that commit's scan netlist at 52% starting utilization: die 240.57 x
160.38 um (38,583 um2), core 234.09 x 156.06 um (3:2), in
`flow/settings.tcl`, and every configuration's limits hold it as a goal on
the die area.

| Target | Limit | 1.4 at 1.1 GHz | 1.4 at 1.25 GHz | 1.5 at 1.1 GHz | 1.5 at 1.25 GHz | From |
|---|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 | 909 ps: +86.7 ps | 800 ps: +26.7 ps | +86.7 ps | +26.7 ps | sign-off slack, func |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.0 ps | +6.0 ps | +5.8 ps | +5.8 ps | sign-off, func and shift |
| Ring clock and shift mode | 10 ns | +5.68 ns setup (shift, SS) | +5.68 ns | +5.68 ns | +5.68 ns | sign-off |
| Port budgets west, east, north (south 4 ns, scan 40%) | as stated | 410, 360, 500 ps: met | 361, 317, 440 ps: met | met | met | sign-off slack and sdc; Liberty port table in `doc/integration.rst` |
| Port registers from the mean clock arrival | 30 ps | 22.9 ps | same layout | 22.9 ps | same layout | sign-off port skew |
| Static IR drop, bumps every 43.2 x 40 um a rail | 3% a rail | 0.71% | 0.73% | 0.71% | 0.73% | sign-off ir |
| Power, typical corner, workload activity at the grade's period | at most 99.7 mW | 49.95 mW | 51.64 mW | 49.95 mW | 51.64 mW | sign-off power and goals |
| of which leakage | | 2.87 mW | 2.87 mW | 2.87 mW | 2.87 mW | sign-off power |
| SLVT share of instances | <= 28% | 13.81% | same layout | 13.81% | same layout | `scripts/check_vt.py` |
| Spare cells: share, reach of each kind | plan: 1 to 2%, 30 um | 1.46%, 28.7 um | same layout | 6 in use | same layout | `make check-spares` |
| Metal-only revision: cells added, removed, moved, resized; masks from V4 up | 0; unchanged | | | 0, 0, 0, 0; unchanged (17 nets rerouted) | same | sign-off goals and frozen |
| Sustained workload, 256-bit keys, 1 us DMA latency | <= 7.0 cycles a block | 6.989 | 6.989 | 6.989 | 6.989 | sign-off goals (bench workload run at each period) |
| Throughput of one slice at 7 cycles a block | 20 Gb/s | 20.1 Gb/s | 22.9 Gb/s | 20.1 Gb/s | 22.9 Gb/s | specification |
| Context lookup | <= 5 cycles | 5 cycles on all 81 lookups | same RTL | 5 cycles on all 81 | same RTL | `scripts/lookup_trace.sh` |
| GHASH digit step | one cycle | one cycle | one cycle | one cycle | one cycle | RTL and sign-off slack |
| Signal layers | M1 to M7 | M2 to M7 used, power on M8 and M9 | same layout | edit on M2 to M4 | same layout | sign-off routing, `check_floorplan.py` |
| Keep-out 12 x 12 um, no cells, no M1 to M3 | empty | empty | same layout | empty | same layout | `scripts/check_floorplan.py` |
| Die area, fixed at RTL freeze | 38,500 to 38,670 um2 | 38,583 um2 | same layout | 38,583 um2 | same layout | sign-off goals |
| Netlist uses release shapes only | release | 21 macros, all in the release | same layout | same | same layout | `scripts/memory_release.py` |
| Size | about 50,000 placed cells (ceiling 100,000) | 50,116 placed | same layout | 50,116 | same layout | sign-off placement and size |
| DRC, LVS, router | no violation | 0, clean, 0 | same layout | 0, clean, 0 | same layout | sign-off drc, lvs, routing |
| Equivalence | netlist = synthesis = RTL | proved | same layout | proved against the patched RTL | same | sign-off equiv and rtl |
| Coverage | 90% lines and branches | 99.5% lines, 98.7% branches | 99.5%, 98.7% | 99.5%, 99.0% | 99.5%, 99.0% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |

Sign-off figures marked with SRAM paths or power rest on the fakeram models'
typical-only Liberty (derated 10%) and on the requirements' macro power
estimates, so they are estimates.

Every test and run that the review table (`doc/design_review.rst`) names as
a cover passes, except where its row says that no test was committed (rows
49, 50 and 55): the bench runs at both grades (eleven on release 1.5's
bench), the lookup trace, the two protocol models, the floorplan and spare
checks and pictures, the synthesis and placement counts of rows 27 and 42,
sign-off's power check for rows 28, 29, 43 and 52, the hand-off bank map,
the scan shift through every chain, the slack profiles of rows 38 to 40 and
44, `make grade-design` for row 41, `make liberty-ports` at both grades for
row 46, and sign-off's frozen check and `make metal-edit` for row 47 (on
`f0a04ac`). Rows
31 to 35 covered the functional ECO of release 1.2 and are kept with its
commit.

### Open items and weaknesses

No sign-off item is open, and there is no `signoff/pending`. What remains
are weaknesses of the design and its checks:

- The lookup's stage 2 rests on the fakeram models' typical view with a 10%
  derate. Timed once more with the macros' late derate at 1.45, the kit's
  own SS to TT ratio for its cells, the in-flight list's entry gates miss by
  1.1 ps and the bank addresses keep 0.6 ps at 800 ps, while 909 ps keeps
  83 ps (`runs/closure_800.rst`, on release 1.3's layout; not repeated on
  release 1.4's). A memory as slow at SS as the cells would need the
  lookup's hit moved a cycle later for the 1.25 GHz grade.
- Hold at FF has +6.0 ps on release 1.4's layout and +5.8 ps on release
  1.5's. The flow repairs to 5 ps on the
  global routes and 6 ps on the detailed routes, and sign-off reads it at
  both grades alike, since hold does not depend on the period.
- The workload runs at 6.989 cycles a block against the goal of 7.0 at both
  grades. Two units give exactly one block in 7 cycles, so the margin is only
  what the measured window leaves (28 cycles in 17,850). With the walker's
  queued lookup the figure holds up to 1,600 cycles of DMA latency (2 us at
  800 ps), where the 4 KB staging buffer becomes the limit (`make
  dma-sweep`, `runs/metal_bench.rst`; 1,700 cycles give 7.016).
- Up to release 1.4 the exhausted state rests on bank 9 as the store returns
  it, so the interface requires the store to return bank 9 as committed on
  an errored beat (review row 30). Release 1.5 drops that duty for parts
  whose ID reads 0x4f540002. A core reset without a flush loses the state,
  as it loses any dirty context.
- In release 1.5 the framing of a record that is open across a failed fill
  is not guaranteed when the errored beat does not carry bank 9: its bytes
  are zero with `out_tuser`, but its tag may be missing or early (review row
  49). The zero case was simulated once on a scratch copy of the bench; no
  committed test runs it.
- The spare reach covers logic cells only. 162 of the 1,200 data pins of
  the 256x64 macros lie more than 30 um from the nearest AO22, up to
  39.5 um (review row 50). A fix that ends on such a pin is made at its
  driver, as release 1.5's is.
- The spare flops make the longest scan hops of the layout, up to 224 um on
  M6 and M7, and nine leaf buffers of the tree serve only spare flops. The
  slew (197 ps against 320) and hold pass at sign-off (review rows 51, 52).
- `make metal-drc` fails on release 1.5, a listed miss. In the two windows
  around the 17 touched nets the base shows 16,057 markers of the kit's deck
  and the revision 16,059. The two new ones are one place of M4.S.5 (parallel
  run under 44 nm on adjacent M4 tracks): edges of 1 nm at (126.50, 51.62)
  and (126.50, 51.65) um, where a rerouted M4 wire ends beside a neighbour.
  Sign-off's drc counts M4.S.5 among the rules that stock blocks break too
  (728 of its markers lie in the base's same windows) and does not judge it,
  and the router's rules allow the spot. It was not mended, since that
  means routing the edit again after the release's sign-off. The target's
  planted case did not run in that invocation, because the first comparison
  failed; it failed as planted on release 1.3's layout
  (`runs/metal_revision.rst`).
- Release 1.5's AO22 loads the state-write select of bank 9, which costs the
  bank's other data pins about 60 ps of setup slack at SS (0.22 to 0.16 ns at
  909 ps; they keep over 0.15 ns). The hold buffer that fed the old OAI22
  input now drives nothing. The equivalence checker proved the whole edit
  equal to the patched RTL, but could not show the ID part alone different
  from the released RTL (an inconclusive answer); the bench reads the ID in
  every run.
- The IR check at 1.25 GHz keeps the requirements' macro power estimates,
  which give no frequency. Were they stated at 1.1 GHz, they would be 13.6%
  higher at 800 ps, against a drop of under 1% of the 3% allowed.
- The power saving of release 1.1 rests on the memory views, which charge
  each clock edge in full whether a macro is enabled or not. A compiled SRAM
  that gates its own clock would save much less.
- The IR drop is computed with the bump sites as we assumed them (one bump a
  rail every 43.2 x 40 um, written from the grid by `scripts/bump_sites.py`).
- Placed alone, one AES unit has 43 to 106 ps more slack with the table
  S-box than with the composite one that the slice uses. The composite form
  meets 800 ps after synthesis at that period, so we kept it.
- Three mutants survive (28 of 30 and 19 of 20 caught, in both configurations).
  Each was traced in the RTL and changes no port under any input that the
  interface allows: the stitcher's tail-item error flag (the beat it carries
  from flags the same error one item earlier), the reset value of the
  stitcher's `s3_read` (it loads a slot register that only the slot count
  reads), and the cache's `FLUSH_READ` term in `macros_busy` (it keeps a state
  write out of a flush, and software starts a flush only with no descriptor
  in flight). The testbench is locked, and no port-level test can tell these
  mutants apart, so none was added.
- The SRAM clock check sits in the macro models, which cannot see
  `scan_en`, and it starts once a chip enable has been low for 20 ns, so it
  relies on reset holding every chip enable low. Until release 1.3 the
  specification's configuration gave the 256x64 macro the kit's model, so
  the check ran only on the small macros there; both configurations now name
  the bench's model.
- The LEF and Liberty views were checked for ports and their port timing,
  and sign-off's timing groups pass on run 34 under each grade's hand-off SDC
  (`runs/handoff_views.rst`), but the views were not tried at a chip top.
- ASAP7 has no sign-off DRC deck beyond the flow's. Sign-off's drc check runs
  that deck and counts the markers that stock blocks also show separately.
  Its LVS traces metal to pins and extracts no device.
- The Murphi models are at the smallest colliding size (two flows on one
  entry; three flows on a two-way set, five fragments). They leave out the
  data path, errors and resets of the pipeline, the walker's queued
  lookup and release 1.5's failed fill.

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
| `make layouts` | both outlines' layouts and hand-off views side by side, seven threads each |
| `make layout-checks` | the own checks of one outline's final layout: scan shift, spares, memory shapes, SLVT share, floorplan |
| `make handoff` | GDS, LEF, Liberty (`func` and `shift` at SS and FF), netlist, SPEF, an SDC for each speed grade and mode (`orford_txg_1100_func.sdc` to `orford_txg_1250_shift.sdc`) and the context bank map in `build/handoff/`, with a port check of the views |
| `make handoff-timing` | worst slack at each grade under the flow's constraints and under each hand-off SDC, one corner a session |
| `make liberty-ports` | worst setup, hold and clock to output of the Liberty views at each side's ports, against its budget at each grade (`liberty_ports_1100.txt`, `liberty_ports_1250.txt`) |
| `make hold-report` | hold buffers of the final layout by the class of endpoint that they serve |
| `make hold-compare` | every FF hold endpoint's slack in the flow against sign-off's timing of the same layout (`SIGNOFF_TIMING`), failing where the twenty worst differ by more than 1 ps |
| `make slack-profile` | setup slack at SS by unit, with each unit's worst path, on one stage (`PROFILE_STAGE`, 6_final by default) |
| `make equiv` | the equivalence checker on a netlist (`EQUIV_NETLIST`) against the RTL |
| `make grade-design` | writes the 1.25 GHz grade's design file and fails unless it equals `design_1250.json` |
| `make check-spares` | the spare islands of the final layout (`SPARES_DEF`) against the plan (share, reach from logic cells and macro data pins, spare flops' clocks), and the four broken copies that must fail |
| `make metal-src`, `make metal-synth` | a revision's patched RTL (`METAL_PATCH`, by default the trial patch `tests/metal_trial.patch`, which takes the RTL back to release 1.4) under `build/metal/src`, and its synthesis |
| `make metal-edit` | derives a revision's metal edit from both syntheses and the base layout (`METAL_BASE`, by default `build/pnr`) and maps it onto the base's spares; an edit that touches a net routed above M4 fails |
| `make metal-map-test` | applies the edit to the base's netlist as text, proves it equal to the patched RTL and different from the head's, and refuses the edit with one spare input cut |
| `make metal` | routes the edit on the base's final layout (`build/metal/pnr`), every other net held, and compares the result with the base |
| `make metal-checks` | the project's own checks on the revised layout: memory shapes, scan shift, SLVT share, floorplan against the base's own result, and the spares with used ones listed |
| `make revision` | `make metal`, its picture and its hand-off views, whose LEF must equal the base's |
| `make revision-checks` | `make metal-checks`, and the four-state reset check on the patched RTL |
| `make metal-trial` | the whole stage with the trial patch on the base, in `build/metal_trial`: synthesis, `metal-edit`, `metal-map-test`, the guards on a net above M4, `metal` and `metal-checks` (about 4 minutes with `THREADS=4`) |
| `make metal-drc` | the kit's deck on windows around the revision's touched nets, against the same windows of the base; not in `make signoff`, for its run time (58 min on release 1.5, where it failed, see below) |
| `make dma-sweep` | the workload at DMA latencies up to 1,600 cycles at both grades, on a patched copy of the bench |
| `make signoff` | the tool check, both layouts and their hand-off views, the whole sign-off command on each outline at each speed grade (`signoff/orford_txg.toml` and `signoff/orford_txg_compact.toml` at 1.1 GHz, `signoff/orford_txg_1250.toml` and `signoff/orford_txg_compact_1250.toml` at 1.25 GHz), the project's own checks on both outlines, and `make metal-trial` |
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
| `scripts/check_handoff.py` (in `make handoff`) | a LEF, Liberty file and netlist each without `out_tready` |
| `make hold-compare` | sign-off's timing of release 1.0 set against the layout of run 26 |
| `scripts/liberty_ports.py` (`make liberty-ports`) | a Liberty view whose `out_tready` has no arc; one grade's hand-off SDC against the other grade's limits |
| `make check-tools` | a path without `rumur` |
| `make grade-design` (`design_1250.json` against its generator) | a copy with `clk` left at 909 ps |
| the macro models' check that an SRAM clocks only with its chip enable (in the bench) | a copy of the RTL with one SRAM's clock gate test enable tied high (`runs/functional_eco.rst`) |
| clock to output of the Liberty views against the flow's derated timing (in `make views`) | the views without the derate scaled in |
| `make check-spares` (`scripts/check_spares.py`) | a layout with the islands near a west-band point taken out; one with a spare input left open (also with `--used`); one without the islands along the core's north and south edges (macro data pins out of reach); one with a spare flop on a clock buffer of its own |
| `make metal-edit` (`scripts/spare_map.py`, guard on nets routed above M4) | an edit that feeds one gate input through a spare buffer from a net that the base routes above M4, found in the base's DEF by `tests/upper_net_edit.py` |
| `scripts/metal_apply.py` (in `make metal-map-test`, on the base's own spares) | the trial edit with one spare input cut and left open |
| `make metal-guards` (the route session's refusal of nets above M4, and `scripts/metal_def.py compare`) | the same gate's inputs swapped, as an edit for the route session and as the base's DEF with the swap for the comparison |
| the revision's floorplan check against its base's (in `make metal-checks`) | the revision with one macro moved 1 um off its row |
| `make metal-bench-base` (the bench cases of failed fills) | release 1.4's RTL (`tests/metal_trial.patch`), on which `+test=refill` and `+test=fill_errors` must fail |
| `make dma-sweep` | `SWEEP_LATENCIES=1700`, which gives 7.016 cycles a block and fails |
| `make metal-drc` | a 10 nm M3 square planted in the revision's first window (run in the target) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the top-level testbench and the macro and clock gate models |
| `model/` | the reference model and the protocol models |
| `doc/` | specification, interface, microarchitecture, integration notes, bank map, design review, the 1.25 GHz plan, release notes |
| `flow/` | constraints (common, and one file a speed grade), the layout stages and their settings for both outlines |
| `design.json`, `design_1250.json` | the design file of each grade; the second is written by `scripts/grade_design.py` |
| `signoff/` | sign-off configuration of each outline and grade, the supply feed of each outline, and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | the run table, run records, sign-off excerpts and the layout pictures |
| `tools/` | everything that names a particular tool |
