# orford-txg

orford-txg is one transmit gather slice of a DPU's inline TLS 1.3 engine. It
takes guest fragment descriptors, reads their payload over DMA, places the
bytes in GCM blocks, encrypts them with AES-128 or AES-256 GCM under a
per-flow context held in a 256-entry cache, and streams the records out with
header and tag. It is one flat block, `orford_txg`, in ASAP7 at 1.1 GHz, with
21 SRAM macros of the new memory release (16 of 256x64, one 128x64, four
64x28), two AES round units and 48,564 placed cells.

![Layout of orford_txg](runs/orford_txg.png)

Macro rows north (static context banks) and south (staging buffer and
mutable banks), the tag cluster and the monitor keep-out in the logic band,
walker and stitcher to the west, cipher, GHASH and tag inserter to the east.

## Status

Release 1.2 is release 1.1 with one functional ECO: a flow whose record
completes at sequence number 2^64 - 1 is exhausted, and its later fragments
leave with zeros in place of every payload and tag byte, so that no nonce is
used twice (`doc/interface.rst`, *Sequence number limit*). The ECO was made
on release 1.1's routed database by a scripted stage, with the RTL and
testbench changes as patches in `eco/` (`doc/functional_eco.rst`, release
notes in `doc/release_1.2.rst`, run record `runs/functional_eco.rst`). Its
layout is run 31 in `runs/runs.rst`. The release commit is `7abb2cb`: `make
signoff` on a clean checkout of it rebuilt release 1.1's layout and the ECO
(final DEFs identical to runs 26 and 31), gave `SIGNOFF PASS orford_txg: 30
passed` and `SIGNOFF PASS orford_txg-eco: 31 passed` with every goal met, ran
every own check on both layouts, and ended with exit 0 in 41 min 16 s.
`signoff run --release` on the same checkout gave `SIGNOFF PASS orford_txg: 30
passed` (9 min 31 s) and `SIGNOFF PASS orford_txg-eco: 31 passed` (9 min 45 s).
Every figure in the table comes from the ECO's sign-off in that
run (`runs/signoff_release_7abb2cb.txt`) unless it names another source.

Release 1.1 is commit `284a964` (run 26, `doc/release_1.1.rst`), and `make`
still rebuilds its database, with a final DEF identical to run 26's, as the
start of the ECO.
Release 1.0, commit `412a498` (run 20, `doc/release_1.0.rst`), still builds
from its own commit.

RTL freeze is declared at commit `8883631`, which set two round units
(R = 2, `UNITS = 2`) after R = 3 had placed 15% over the planned size. The
outline is fixed from that commit's scan netlist at 52% starting utilization
(cells 6,967 um2, macros 11,948 um2): die 240.57 x 160.38 um (38,583 um2),
core 234.09 x 156.06 um (3:2), in `flow/settings.tcl`, and the
specification's limits hold it as a goal on the die area.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +87.2 ps | sign-off, func mode |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +3.4 ps | sign-off, func and shift |
| Ring clock and shift mode | 10 ns | +5.72 ns setup (shift, SS) | sign-off |
| Port budgets (west 410, east 360, north 500, south 4000 ps) | as stated | met | sign-off slack and sdc |
| Port registers from the mean clock arrival | 30 ps | 20.7 ps | sign-off port skew |
| Static IR drop, bumps every 43.2 x 40 um a rail | 3% a rail | 0.73% (VDD, 5.1 mV), 0.65% (VSS) | sign-off ir |
| SLVT share of instances | <= 28% | 11.4% | `scripts/check_vt.py` on the ECO's netlist |
| Signal layers | M1 to M7 | M2 to M7 used, power on M8 and M9 | sign-off routing, `check_floorplan.py` |
| Keep-out 12 x 12 um, no cells, no M1 to M3 | empty | empty | `scripts/check_floorplan.py` |
| Outline 3:2, 52% starting utilization | 3:2, 52% | 3:2, 51.8% (54.0% after the ECO) | floorplan record, sign-off |
| Die area, fixed at RTL freeze | 38,500 to 38,670 um2 | 38,583 um2 (240.57 x 160.38 um) | sign-off goals |
| Power, typical corner, workload activity | at most 99.7 mW (release 1.1's goal) | 49.29 mW (release 1.1: 48.99 mW) | sign-off goals and power |
| Context lookup | <= 5 cycles | 5 cycles on all 81 lookups | `scripts/lookup_trace.sh` |
| Sustained workload, 256-bit keys | <= 7.0 cycles a block | 6.989 | sign-off goals (bench workload run) |
| GHASH digit step | one cycle | one cycle, timed at 909 ps | RTL and sign-off slack |
| Netlist uses release shapes only | release | 21 macros, all in the release | `scripts/memory_release.py` |
| Size | about 50,000 placed cells (ceiling 100,000) | 48,564 placed, of which 701 added by the ECO | sign-off placement and size |
| DRC, LVS, router | no violation | 0, clean, 0 | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.5% lines, 98.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |
| ECO: no released cell moved or removed, fill aside | 0 and 0 | 0 and 0 | sign-off frozen and goals |
| ECO: cells added, at most twice the cone (596 cells, 5 registers) | at most 1,202 | 701 (100 of them buffers of the ECO's repair) | sign-off frozen and goals |
| ECO: ports, pins, pin order, outline, placement, clock tree frozen | unchanged but the 5 new registers | unchanged | sign-off frozen |
| ECO: equivalence | ECO netlist = patched synthesis = patched RTL | proved | sign-off equiv and rtl |

Sign-off figures marked with SRAM paths or power rest on the fakeram models'
typical-only Liberty (derated 10%) and on the specification's macro power
estimates, so they are estimates.

Every test and run that the review table (`doc/design_review.rst`) names as
a cover passes: the eight bench runs and, for rows 30 to 36, the ninth
(`+test=limit`) of the ECO's bench, the lookup trace, the two protocol
models, the floorplan check and picture, the synthesis and placement counts
of row 27, sign-off's power check for rows 28 and 29, and for rows 31 to 35
the ECO's hand-off bank map, its hold in `shift`, the scan shift on the ECO's
netlist and sign-off's frozen and goals checks. The own checks below were run
on the layouts of runs 26 and 31 in the clean-checkout run and pass.

### Open items and weaknesses

No sign-off item is open, and there is no `signoff/pending`. What remains
are weaknesses of the design and its checks:

- Hold at FF has 3.4 ps after the functional ECO (5.9 ps in release 1.1),
  from `u_cipher.transport_open_block[5]` to `u_cipher.ct_open_block[5]`, a
  released path outside the ECO's cone whose wires the router moved beside
  the new cells. Repair may touch only the cone, so it was left as it is.
- The exhausted state rests on bank 9 as the store returns it. A store that
  answers a fill with `fil_rsp_err` and a bank 9 without bit 34 brings an
  exhausted flow back with its old sequence number, so the interface
  requires the store to return bank 9 as committed (review row 30). A core
  reset without a flush loses the state, as it loses any dirty context.
- The netlist edit was derived by matching signals under random patterns.
  Only the equivalence checks prove it, and they pass (the ECO netlist
  against the patched synthesis and against the patched RTL).
- The router moved the wires of nets that the ECO did not touch to make way:
  sign-off counts 3,016 nets rerouted, while the ECO removed the wires of
  1,743 nets in its edit stage and 213 in its repair stage. No released cell
  moved, and the clock tree is unchanged but for the five new sinks.
- The power saving rests on the memory views, which charge each clock edge in
  full whether a macro is enabled or not. A compiled SRAM that gates its own
  clock would save much less. The specification's macro estimates, 32.4 mW,
  are now two thirds of the total (`runs/power_recovery.rst`).
- The workload runs at 6.989 cycles a block against the goal of 7.0. Two
  units give exactly one block in 7 cycles, so the margin is only what the
  measured window leaves (28 cycles in 17,850). One idle AES cycle at the
  first block of every fragment, planted in a scratch copy, moved it to 6.992
  (`runs/trial_synthesis.rst`).
- The IR drop is 0.73% against 3%, with the bump sites as we assumed them
  (one bump a rail every 43.2 x 40 um, written from the grid by
  `scripts/bump_sites.py`). The peak is at the tag macro `u_cache.u_tag0`
  (`runs/grid_and_bumps.rst` for the grid).
- Input ports take 463 of release 1.1's 1,526 hold buffers. The budgets give
  a minimum input delay of 0 from the mean clock arrival, and a port register
  captures some 30 ps after that mean at FF.
- Placed alone, one AES unit has 43 to 106 ps more slack with the table
  S-box than with the composite one that the slice uses. We kept the
  composite form, which meets 909 ps and costs 3,600 fewer cells a unit
  (`runs/unit_placement.rst`).
- Four mutants of release 1.1 survive in release 1.2's draw (27 of 30
  caught). They were traced in the RTL and change no port under any input (a
  redundant error flag, registers that are always reloaded before use, a
  reset term on data registers that only a valid bit reads, a flush-time
  guard that no lookup can reach). The fifth survivor of release 1.1, one
  SRAM's clock gate held open in `func` mode, is now caught by the check that
  the bench patch adds to the macro models.
- That check sits in the macro models, which cannot see `scan_en`, and it
  starts once a chip enable has been low for 20 ns, so it relies on reset
  holding every chip enable low.
- The hand-off views of release 1.2 come from the ECO's database and were
  checked for ports, their Liberty port timing against the budgets is in
  `doc/integration.rst`, and sign-off's constraint and timing groups pass on
  the ECO's layout under its hand-off SDC (`runs/handoff_views.rst`). The
  LEF and Liberty were not tried at a chip top.
- Release 1.1's Liberty views were written with clock to output and the
  clock trees at nominal delay, without the 5% derate that their setup and
  hold arcs carry. The views are now scaled to it and checked against the
  flow's derated timing, and every output keeps positive slack against its
  budget (`doc/integration.rst`, *Port timing of the Liberty views*).
- ASAP7 has no sign-off DRC deck beyond the flow's. Sign-off's drc check runs
  that deck and counts the 115,159 markers that stock blocks also show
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
| `patch`, `timeout`, `python3` (3.11 or newer) | `apt-get install patch coreutils python3` |

| Command | What it does |
|---|---|
| `make synth` | memory release views, then synthesis with scan-ready flops and clock gates |
| `make layout` | floorplan, grid, placement and scan stitching, clock tree, routing, ECO, GDS, views, picture |
| `make handoff` | GDS, LEF, Liberty (`func` and `shift` at SS and FF), netlist, SPEF, an SDC for each speed grade and mode (`orford_txg_1100_func.sdc` to `orford_txg_1250_shift.sdc`) and the context bank map in `build/handoff/`, with a port check of the views |
| `make handoff LAYOUT_DIR=build/eco/pnr` | the same from the functional ECO's final database, into `build/eco/handoff/`; `LAYOUT_DIR` also serves `views`, `handoff-timing` and `liberty-ports` |
| `make handoff-timing` | worst slack at each grade under the flow's constraints and under each hand-off SDC, one corner a session |
| `make liberty-ports` | worst setup, hold and clock to output of the Liberty views at each side's ports, against its budget at each grade (`liberty_ports_1100.txt`, `liberty_ports_1250.txt`) |
| `make hold-report` | hold buffers of the final layout by the class of endpoint that they serve |
| `make hold-compare` | every FF hold endpoint's slack in the flow against sign-off's timing of the same layout (`SIGNOFF_TIMING`), failing where the twenty worst differ by more than 1 ps |
| `make eco-layout` | release 1.2: the patched copies, their synthesis, the netlist edit, the ECO and repair stages on release 1.1's final database, extraction, GDS and picture in `build/eco/pnr/` |
| `make eco-handoff` | release 1.2's hand-off views from the ECO's database, in `build/eco/handoff/` |
| `make eco-checks` | the project's own checks on the ECO (release shapes, scan shift with the ECO's chains, four-state reset and lookup trace on the patched RTL, SLVT, floorplan) |
| `make eco-equiv` | the equivalence checker on the ECO's routed netlist against the patched RTL |
| `make signoff` | the tool check, release 1.1's layout and the ECO with its hand-off, the whole sign-off command on both configurations, then the project's own checks on both layouts |
| `make check-tools` | fails naming each program, Python module or kit folder that `make signoff` needs and lacks |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make model` | the reference model's checks and the two protocol models with their planted faults |
| `make unit-trial` | one AES unit synthesized and placed with each S-box form |

`make ci` runs sign-off's lock, design, bench, coverage and mutant checks on
release 1.1's RTL and bench and on the ECO's patched copies, the reference model against published vectors, the four-state reset check,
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
| `scripts/check_handoff.py` (in `make handoff`) | a LEF, Liberty file and netlist each without `out_tready` |
| `make hold-compare` | sign-off's timing of release 1.0 set against the layout of run 26 |
| `scripts/liberty_ports.py` (`make liberty-ports`) | a Liberty view whose `out_tready` has no arc; one grade's hand-off SDC against the other grade's limits |
| `make check-tools` | a path without `rumur` |
| the netlist edit against the committed `eco/netlist_edit.tcl` (in `make eco-edit`) | no committed copy, and one that differs |
| the macro models' check that an SRAM clocks only with its chip enable (bench patch) | a copy of the patched RTL with one SRAM's clock gate test enable tied high (`runs/functional_eco.rst`) |
| clock to output of the Liberty views against the flow's derated timing (in `make views`) | the views without the derate scaled in |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the top-level testbench and the macro and clock gate models |
| `model/` | the reference model and the protocol models |
| `doc/` | specification, interface, microarchitecture, integration notes, bank map, design review |
| `eco/` | release 1.2's functional ECO: the RTL and testbench patches, the ECO's design file and the generated netlist edit |
| `flow/` | constraints and the layout stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | the run table, run records, sign-off excerpts and the layout picture |
| `tools/` | everything that names a particular tool |
