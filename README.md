# orford-txg

orford-txg is one transmit gather slice of a DPU's inline TLS 1.3 engine. It
takes guest fragment descriptors, reads their payload over DMA, places the
bytes in GCM blocks, encrypts them with AES-128 or AES-256 GCM under a
per-flow context held in a 256-entry cache, and streams the records out with
header and tag. It is one flat block, `orford_txg`, in ASAP7 at 1.1 GHz, with
21 SRAM macros of the new memory release (16 of 256x64, one 128x64, four
64x28) and 57,359 placed cells.

![Layout of orford_txg](runs/orford_txg.png)

Macro rows north (static context banks) and south (staging buffer and
mutable banks), the tag cluster and the monitor keep-out in the logic band,
walker and stitcher to the west, cipher, GHASH and tag inserter to the east.

## Status

The layout built from commit `16896b6` passed the whole sign-off command:
`SIGNOFF PASS orford_txg: 28 passed` (verdict lines in
`runs/signoff_16896b6.txt`, figures in `runs/signoff.csv`), and the project's
own checks below pass on it. Every figure in the table comes from that run
(run 13 in `runs/runs.rst`) unless it names another. With the release bars
(`signoff run --release`, which fails on any open item) the same layout
gives `SIGNOFF PASS orford_txg: 29 passed`, run at commit `19f81dc`
(`runs/signoff_release_19f81dc.txt`). Later commits add the unit placement
trial and change documents, run records and the way the synthesis scripts
read the libraries. The slice's netlist and final DEF were compared by
content after them and are unchanged.

RTL freeze is declared at commit `568266f`, the last change under `rtl/`. The
outline is fixed from that commit's scan netlist at 52% starting utilization
(cells 7,792 um2, macros 11,948 um2): die 245.43 x 163.62 um, core 238.95 x
159.30 um (3:2), in `flow/settings.tcl`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +41.4 ps | sign-off, func mode |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +10.1 ps | sign-off, func and shift |
| Ring clock and shift mode | 10 ns | +5.66 ns setup (shift, SS) | sign-off |
| Port budgets (west 410, east 360, north 500, south 4000 ps) | as stated | met | sign-off slack and sdc |
| Port registers from the mean clock arrival | 30 ps | 14.4 ps | sign-off port skew |
| Static IR drop, bumps every 43.2 x 40 um a rail | 3% a rail | 2.36% (VDD, 16.54 mV) | sign-off ir |
| SLVT share of instances | <= 28% | 12.4% | `scripts/check_vt.py` |
| Signal layers | M1 to M7 | M2 to M7 used, power on M8 and M9 | sign-off routing, `check_floorplan.py` |
| Keep-out 12 x 12 um, no cells, no M1 to M3 | empty | empty | `scripts/check_floorplan.py` |
| Outline 3:2, 52% starting utilization | 3:2, 52% | 3:2, 51.9% (54.6% routed) | floorplan record, sign-off |
| Context lookup | <= 5 cycles | 5 cycles on all 81 lookups | `scripts/lookup_trace.sh` |
| Sustained workload, 256-bit keys | <= 7.0 cycles a block | 5.011 | bench workload run (goal) |
| GHASH digit step | one cycle | one cycle, timed at 909 ps | RTL and sign-off slack |
| Netlist uses release shapes only | release | 21 macros, all in the release | `scripts/memory_release.py` |
| Size | about 50,000 placed cells (ceiling 100,000) | 57,359 placed, 46,817 synthesized | sign-off size, placement |
| DRC, LVS, router | no violation | 0, clean, 0 | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.3% lines, 98.4% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |

Sign-off figures marked with SRAM paths or power rest on the fakeram models'
typical-only Liberty (derated 10%) and on the specification's macro power
estimates, so they are estimates.

Every test and run that the review table (`doc/design_review.rst`) names as
a cover passes: the eight bench runs, the lookup trace, the two protocol
models, the floorplan check and picture. The own checks below were run on
the layout of `16896b6` and pass.

### Open items and weaknesses

No sign-off item is open, and `signoff/pending` is gone with its last row.
What remains are weaknesses of the design and its checks:

- The IR drop is 2.36% against 3%, with the bump sites as we assumed them
  (one bump a rail every 43.2 x 40 um). The tag cluster is the peak, because
  the fakeram Liberty gives each 64x28 macro the power of a 256x64 one
  (`runs/grid_and_bumps.rst`).
- 5,864 of the placed cells are hold buffers, and the block is 15% over the
  planned 50,000 placed cells.
- Hold at FF has 10.1 ps and setup at SS 41.4 ps. Both worst paths are
  port paths (`fil_rsp_data` into the cache's response register,
  `fil_rsp_valid` into its response clock gate).
- Placed alone, one AES unit has 43 to 106 ps more slack with the table
  S-box than with the composite one that the slice uses. We kept the
  composite form, which meets 909 ps and costs 3,600 fewer cells a unit
  (`runs/unit_placement.rst`).
- Four mutants survive. Each was traced in the RTL and changes no port under
  any input (a redundant error flag, registers that are always reloaded
  before use, a reset term on data registers that only a valid bit reads, a
  flush-time guard that no lookup can reach).
- ASAP7 has no sign-off DRC deck beyond the flow's. Sign-off's drc check runs
  that deck and counts the 118,342 markers that stock blocks also show
  separately. Its LVS traces metal to pins and extracts no device.
- The Murphi models are at the smallest colliding size (two flows on one
  entry; three flows on a two-way set, five fragments). They leave out the
  data path, errors and resets of the pipeline.

## Building

`make` builds everything from a clean checkout with the installed tools. The
machine's `signoff` command is the project's sign-off and must be on the
path. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are listed in `tools/README.rst`; OpenROAD,
KLayout, Verilator, rumur and Python 3 (with the `cryptography` package for
the model check) do the rest.

| Command | What it does |
|---|---|
| `make synth` | memory release views, then synthesis with scan-ready flops and clock gates |
| `make layout` | floorplan, grid, placement and scan stitching, clock tree, routing, ECO, GDS, views, picture |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC and the context bank map in `build/handoff/` |
| `make signoff` | the whole sign-off command, then the project's own checks |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make model` | the reference model's checks and the two protocol models with their planted faults |
| `make unit-trial` | one AES unit synthesized and placed with each S-box form |

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks,
the reference model against published vectors, the four-state reset check,
the lookup trace, synthesis and the release check, the flow through
placement with a gate on its log, the floorplan and SLVT checks, an
equivalence check of the placed netlist against the RTL, and sign-off's
early run on the placed design.

The project's own checks, each seen to fail once on a bad input:

| Check | Bad input it rejects |
|---|---|
| `scripts/memory_release.py check` | `tests/cases/withdrawn_shape.v` |
| `make scan-shift` (all nine chains on the routed netlist) | a copy with one scan input tied low |
| `make xcheck` (no unknown control output after reset, four-state) | the core reset left out |
| `scripts/lookup_trace.sh` | the same trace against a 4-cycle bound |
| `scripts/check_vt.py` | `tests/cases/slvt_heavy.v` |
| `scripts/check_floorplan.py` | a turned macro, a cell in the keep-out, a moved pin |
| `scripts/check_place_log.py` | `tests/cases/place_unmatched.log` |
| `make model` | a flush that ends before the store answers; no flow rule |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the top-level testbench and the macro and clock gate models |
| `model/` | the reference model and the protocol models |
| `doc/` | specification, interface, microarchitecture, integration notes, bank map, design review |
| `flow/` | constraints and the layout stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | the run table, run records, sign-off excerpts and the layout picture |
| `tools/` | everything that names a particular tool |
