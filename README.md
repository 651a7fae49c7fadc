# tsn_bridge

`tsn_bridge` is the two-port CC-Link IE TSN slave and cut-through bridge of an
industrial network controller, on IHP SG13G2. It sits between two on-die
gigabit PHYs: frames received on port A leave on port B and the other way
round. Cyclic frames cut through at a fixed latency while their gate is open,
transient frames are stored and forwarded, and the station's slot of the
link-device image is exchanged in flight. Each port runs a gate control list
against a 64-bit synchronized time. The host reaches the registers and the
images over APB3.

![routed layout](doc/tsn_bridge_routed.png)

The picture is the routed design of run 008 (`runs/008_release_1_1.rst`),
drawn by the flow's picture step and reduced by `make doc-picture`.

## Release 1.3

Release 1.3 adds spare cells to release 1.2's routed database, so that a later
fix can be made in the metal layers alone, and runs the kit's extra DRC rules
and its antenna deck, in the kit's form and in a stricter form, on the
result. It changes no function. `eco/spares.tcl` places 70 clusters of 15
spare cells (two scan flops with asynchronous reset, a clock gate, a
multiplexer, an exclusive-OR, AND-OR-invert and OR-AND-invert, NAND and NOR
of two and three inputs, and inverters and buffers of two drives) and 5 tie
cells each, 1,400 cells in all, at the free sites that
`scripts/spare_plan.py` chose on release 1.2's DEF (`eco/spare_sites.tsv`).
Every data, enable, scan and reset input is tied low through a tie cell of
its own cluster, the clock gate hangs on a nearby clock-tree leaf and clocks
the two spare flops, whose outputs, like every other, are open, and the
cells are named `spare_cNN_<kind>` and set dont_touch. Every
register lies within 200 um of a spare of each kind. No placed cell moves,
and the clock trees, pins and outline stay. `rtl/`, `tb/`, `flow/`,
`constraints/`, `tools/synth.tcl` and `design.json` stay at release 1.1's
content, and release 1.2's `eco/` files at release 1.2's, so `make` rebuilds
the routed DEFs of both releases with their released SHA-256
(`eco/released_defs.sha256`). Release 1.3 has its own sign-off
configuration, `signoff/tsn_bridge_spares.toml`, with the same locked limits,
a `[frozen]` table that starts from release 1.2's routed DEF, and its own
goals (at most 2,000 cells added, 3,000 nets rerouted and 65 mW).
`runs/012_release_1_3.rst` gives the plan, its review and the measurement.
`doc/integration.rst` says how a metal-only change takes a spare cell.

![spare-cell clusters](doc/tsn_bridge_spares.png)

The picture shows the whole block with the 70 clusters circled and numbered,
drawn by `make doc-spares-picture` from the working build, whose routed DEF
equals that of runs 012 and 013.

Release 1.3 is commit 4445c3e. It differs from commit 4fb4065 (run 015)
in three ways: the sign-off configuration takes the sign-off command's own
time-out again (no `patience`), `signoff/pending` holds one row whose reason
starts with 'tool:' (below), and `make extra-rules` runs the kit's extra DRC
rules on windows of the GDS. Run 016 built it from a clean checkout with an
empty build folder: `make signoff SIGNOFF_FLAGS="--release -j 6"` found the
rebuilt DEFs of releases 1.1 and 1.2 with their released SHA-256, ended
**SIGNOFF PASS** on `signoff/tsn_bridge_spares.toml` with the release bars
(30 checks, every goal met), and the kit's antenna deck and its stricter
form found no marker on its GDS; `make handoff`, `make handoff-negative`
and `make extra-rules` then exited 0 (`runs/016_release_1_3.rst`). Run 016's
checkout lay where the sign-off command finds no locked files beside it, so
its `lock` check had nothing to compare (N/A); `signoff lock` on a checkout
of the same commit beside them gave LOCK PASS (0 of 56 locked files missing
or changed).

The sign-off command cannot run the kit's extra DRC rules to their end on
this block. It runs them as six flat jobs on one core each; four of them
and the kit's main rules found nothing on the final GDS, but the front-end
extra rules and the latch-up rules LU.c and LU.c1 do not end within the
drc check's time-out of 180 minutes, nor had they after more than four
hours (run 014): each cell row's Activ merges into one polygon the width of
the core, with up to 19,016 vertices, and the check of Act.c alone (gates
enclosed by Activ) had not ended after 2 h 38 min on one core (run 016's
probes). `signoff/pending` holds that item, `tsn_bridge_spares:drc:run`, as the command's own limit. A
release leaves the extra rules out above 10,000 cells, so the row covers
the record run alone, which ends **SIGNOFF OPEN** on it with every other
check passed (run 017, `make signoff SIGNOFF_FLAGS="--record -j 8"`). The
smallest own check stands in: `make extra-rules` runs the same deck,
unchanged, on 32 windows of the GDS with a 30 um border (4 to 34 minutes
a window on one core, by the load beside it), and fails on any marker in a
window's core; on run 016's GDS, which holds the kit's SRAM layouts too, it
found none in 94 minutes with eight windows at once, and its bad input (a
gate whose Activ ends 0.10 um past it) fails on Act.c. Run 017 renewed `runs/signoff.csv`. The
hand-off views of release 1.3 are in `build/spares/handoff/`, and
`doc/integration.rst` says which of them a chip must take. Later commits
add only the run records, these lines, a line of `tools/README.rst` and
the window run's check of the layers that its border cannot judge. Releases 1.2, 1.1 and 1.0 are the
previous releases.

## Release 1.2 (previous release)

Release 1.2 is a functional ECO on release 1.1's routed database. DROPS_A,
DROPS_B, FCS_ERRORS_A and FCS_ERRORS_B stop at 0xFFFFFFFF until a core reset,
FRAMES_OUT_A and FRAMES_OUT_B keep wrapping, and ID reads 0x54534E02, whose
bits [7:0] number the design revision (`doc/interface.rst`). The RTL and
testbench changes are patches in `eco/` that make applies to a copy under
`build/eco/src`, and `eco/eco.tcl` makes the change on
`build/route/tsn_bridge.final.odb`: 56 cells in free sites beside the
counters and the register bank's answer register, with the clock tree, pins,
outline and every placed cell as in release 1.1. `rtl/`, `tb/`, `flow/`,
`constraints/`, `tools/synth.tcl` and `design.json` stay at release 1.1's
content, so `make` still rebuilds release 1.1's routed database, and
`signoff/tsn_bridge.toml` still signs it off. The ECO has its own sign-off
configuration, `signoff/tsn_bridge_eco.toml`, with the same locked limits, a
`[frozen]` table that starts from release 1.1's routed DEF, and its own goals
(at most 150 cells added, 1,000 nets rerouted and 65 mW).
`runs/010_release_1_2_eco.rst` gives the planned and the measured cells.

Release 1.2 is commit 98d977e. Run 010 built it from a clean checkout with
an empty build folder, and `make signoff SIGNOFF_FLAGS=--record` rebuilt
release 1.1's routed database (the same SHA-256 as runs 008 and 009) and the
ECO on it, and ended **SIGNOFF PASS** on both configurations
(`runs/010_release_1_2_eco.rst`). Run 011 built the same commit from another
clean checkout, `make signoff SIGNOFF_FLAGS=--release` ended **SIGNOFF PASS**
on both configurations with the release bars (30 and 31 checks), and
`make handoff` and `make handoff-negative` exited 0
(`runs/011_release_1_2.rst`). The hand-off views of release 1.2 are in
`build/eco/handoff/` (now `make eco-handoff`), and `doc/integration.rst` says which of them a chip
must take. `signoff/pending` is empty. Later commits add only the run
records and these lines. Releases 1.1 and 1.0 are the previous releases.

## Release 1.1 (previous release)

Release 1.1 recovers power and area on release 1.0's outline, pins, supplies
and PHY interface timing. About half of the registers now sit behind clock
gates (3,960 more flops behind 126 more gates, each enabled by its group's own
write term), the resets and scan_en get planned buffer trees, and placement
no longer buffers for a timing picture that it later throws away. Power at
the workload fell from 87.08 to 62.20 mW and the placed cells from 91,942 to
83,907, against the release's own goals of 65 mW and 84,000 cells in
`signoff/tsn_bridge.toml`. `runs/008_release_1_1.rst` gives the causes and
the before-and-after figures.

Release 1.1 is commit 1b9b492, whose database release 1.2 keeps. Run 008 built commit 733f3f5 from a clean
checkout with an empty build folder, and `make signoff SIGNOFF_FLAGS=--record`
ended **SIGNOFF PASS**, which renewed `runs/signoff.csv`. Commit 1b9b492 adds
only those figures, the documents and a report script. Run 009 built it from
a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` ended **SIGNOFF PASS** with 30 checks, and
`make handoff` and `make handoff-negative` exited 0
(`runs/009_release_1_1.rst`). Release 1.0 (commit 6d5792f) came before it.

## Release 1.0 (previous release)

Release 1.0 is commit 6d5792f. Run 007 built it from a clean checkout with an
empty build folder (`make signoff SIGNOFF_FLAGS=--release`, then `make handoff`
and `make handoff-negative`), and the sign-off command ended **SIGNOFF PASS**
with the release bars, after run 006 had recorded the figures
(`runs/signoff.csv`) on the same design. `signoff/pending` is empty, so
nothing is open against a limit. The hand-off views in `build/handoff/` were
read back without error. `doc/integration.rst` lists the checks that are left
to the chip, and `doc/phy_timing.rst` gives the timing of both PHY
interfaces.

## Targets and results

All figures come from release 1.3's sign-off (`runs/012_release_1_3.rst`):
its sign-off report, the project's own checks on the same routed design, the
hand-off reports and the testbench logs. The rows of earlier releases' goals
give those releases' figures beside them, and the run record compares every
row with run 010 (release 1.2).

| Target | Limit | Measured | State |
|---|---|---|---|
| cells added by the spare-cell ECO (goal of release 1.3) | at most 2,000 | 1,400 (70 clusters of 15 spares and 5 tie cells) | met |
| nets rerouted by the spare-cell ECO (goal of release 1.3) | at most 3,000 | 911 | met |
| every register within 200 um of a spare of each kind | 200 um | 182.4 um farthest (nor2), 79 to 81 um on average by kind | met |
| cells added and nets rerouted by the ECO of release 1.2 | at most 150 and 1,000 | 56 and 243 | met in release 1.2 |
| power at the workload (goal of releases 1.1 to 1.3) | at most 65 mW | 62.33 mW, typical corner (62.21 in release 1.2, 62.20 in release 1.1, 87.08 in release 1.0) | met |
| placed cells (goal of release 1.1) | at most 84,000 | 83,907 in release 1.1; releases 1.2 and 1.3 add 56 and 1,400, so 85,363 | met in release 1.1, not a goal since |
| placed cells | about 31,000 (plan) | 65,493 synthesized from the patched RTL, 85,363 placed | over the plan's estimate, within the size bar |
| utilization at the floorplan | 53% | 52.2% of the frozen core, synthesized cells and macros | met, outline of release 1.0 |
| utilization after routing | 53%, -3 to +6 points | 56.6%, with the clock trees, repair and hold cells, ties, diodes and spares | met |
| outline and pins | at most 4,710,000 um2, 2:1 east-west, pins as released | 3,067.2 x 1,534.68 um die, 4,707,170 um2, every pin equal to release 1.0's | met |
| setup, every mode and corner | no negative slack | +0.125 ns (func, slow, max RC) | met |
| hold, every mode and corner | no negative slack | +0.076 ns (shift, fast, min RC) | met |
| cut-through latency, A to B | at most 40 cycles | 36.23 cycles in the workload, 36.50 in the ppm runs | met |
| cut-through latency, B to A | at most 40 cycles | 35.69 cycles in the workload, 36.50 in the ppm runs | met |
| cut-through jitter, each direction | at most 1 cycle | 0.00 in the workload, 1.00 in the ppm runs (A to B and B to A) | met |
| frame interval at line rate, port A and port B | at most 84 cycles | 84.00 and 84.00 cycles | met |
| same bench on the final netlist | pass | all 11 bench runs pass on the final netlist from four start states (sign-off gatesim) | met |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | 1.893 / 0.318 ns slow, 0.816 / 0.139 ns fast (mean 1.672 and 0.723) | met |
| rx clock insertion, port A / B | 1.0 ns | 0.890 / 0.799 ns slow over every register, 0.642 to 0.711 / 0.622 to 0.690 ns at the capture flops | met |
| rx capture skew, port A / B | 0.15 ns | 0.001 / 0.003 ns slow, 0.001 / 0.001 ns fast | met |
| rx capture setup, port A / B | positive at both corners | 1.434 / 1.410 ns slow, 1.324 / 1.320 ns fast | met |
| rx capture hold, port A / B | positive at both corners | 1.074 / 1.100 ns slow, 1.309 / 1.314 ns fast | met |
| tx data-to-clock skew at the pins, port A | within +-0.6 ns | +0.059 to +0.240 ns slow, +0.022 to +0.092 ns fast | met |
| tx data-to-clock skew at the pins, port B | within +-0.6 ns | +0.054 to +0.233 ns slow, +0.021 to +0.090 ns fast | met |
| static IR drop | 2.5% per rail, 1.0% the block's share | 0.08% (0.91 mV), fed at the TopMetal1 pins | met |
| DRC, LVS | clean | 0 markers, LVS clean (the SRAMs as black boxes); extra rules: 0 markers in the main rules and four of six jobs, two jobs not ended within the sign-off's time-out (runs 014 and 017); 0 markers in the window run of all 272 rules (run 016) | met for the main rules and in the window run; the sign-off's extra-rule run open ('tool:' row) |
| antenna, the kit's deck and its stricter form | no marker over 200, or 220 for the stricter form | 0 markers in either (runs 013 to 017) | met |
| coverage | 90% of lines and branches | 97.3% lines, 96.8% branches | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | met |

The cut-through latency and jitter of each direction are those that the
testbench prints for the workload run (`+test=workload`) and the two ppm runs
of run 008. The jitter bound holds in each direction. Taken over both
directions together the workload's latencies span 0.55 cycles, which is the
figure that the sign-off command records.

The RTL was frozen at commit 6d9c916. At freeze the synthesized design has
72,543 cells (14,325 registers) and 2.46 mm2 of cells and macros with the scan
flops, so 53% utilization gives a 3,047.04 x 1,512.00 um core in a
3,067.20 x 1,534.68 um die, now a goal in the locked limits. From then on an
RTL change needs a reason from a report, a review or a failing test. The one
change since, the register clock gating of release 1.1, has run 007's power
report as its reason, and its plan was reviewed first (`doc/design_review.rst`).
It kept the registers and the outline, and took the synthesized design to
65,801 cells. The cell count is more than twice the plan's estimate of
31,000: `runs/001_first_synthesis.rst` gives the breakdown, and
`runs/008_release_1_1.rst` the cells that the layout adds, by stage and kind.

## Building and testing

The test command, which CI runs, is

    make test

`make` with no goal builds release 1.1's layout, the ECO of release 1.2 on it
and the spare cells of release 1.3 on that. The checks of each release run in
these targets:

| Check | Release 1.1 (frozen design) | Release 1.2 (ECO) | Release 1.3 (spare cells) |
|---|---|---|---|
| sign-off lock, design and bench | `make test` | `make test`, patched bench on the patched RTL | `make test`, release 1.2's bench and RTL |
| sign-off coverage and mutants | `make test` | `make signoff-all` | `make signoff` |
| synthesis and its equivalence to the RTL | `make test` | `make test`, the patched copy with the frozen synthesis script | release 1.2's netlist |
| counter-limit test and its two bad inputs | | `make test` (RTL only) | |
| test of the registers that no bench run moves, and its bad input | | `make test` (RTL only) | |
| layout through placement, placed netlist equivalence, early sign-off | `make test` | | |
| floorplan and scan check, scan shift and reset simulations | `make test` (placed), `make signoff-all` (routed) | `make signoff-all` | `make signoff`, spare flops passed over by name |
| spare distance by kind, and its bad input | | | `make test` (planned sites), `make signoff` (routed DEF) |
| clock limits | `make signoff-all` | `make signoff-all` | `make signoff` |
| kit's antenna deck and its stricter form, and a bad input | | | `make signoff` |
| kit's extra DRC rules on windows of the GDS, and its bad inputs | | | `make extra-rules` |
| register comparison (`make compare`) | release 1.0 against 1.1 | release 1.1 against the patched RTL | |
| whole sign-off | `make signoff-all`, `signoff/tsn_bridge.toml` | `make signoff-all`, `signoff/tsn_bridge_eco.toml` | `make signoff`, `signoff/tsn_bridge_spares.toml` |
| hand-off views and their checks | `make handoff`, `build/handoff/` | `make eco-handoff`, `build/eco/handoff/` | `make handoff`, `build/spares/handoff/` |

Each own check in these targets also runs once on a bad input where it must
fail. `make signoff` builds the layouts of all three releases, checks that
the routed DEFs of releases 1.1 and 1.2 carry their released SHA-256 (their
sign-offs stand from runs 009 and 011 on those files), and then runs release
1.3's own checks and its whole sign-off, with both antenna decks beside it
(about 70 minutes and 15 GB for the two). `make signoff-all` signs off all
three configurations. `make extra-rules` runs the kit's extra DRC rules on
32 windows of release 1.3's GDS, where the sign-off command's flat run of
them does not end (94 minutes with eight windows at once in run 016, beside
another run's sign-off). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make handoff` writes the
hand-off views (GDS, LEF, Liberty for each corner, netlists, SPEF, SDC of each
mode, and the timing views of both PHY interfaces) of releases 1.1 and 1.3
and checks them as the chip will read them: the SDC files read back on the
netlist and parasitics alone, the timing models against the flat netlist, and
the LEF against the floorplan and against release 1.0's pins.
`make handoff-negative` shows each of those checks failing on a bad input.
`make phy-timing-doc RUN="run NNN"` writes `doc/phy_timing.rst` from the PHY
timing reports, `make cell-breakdown` counts the cells of each layout stage
by kind and the registers of each unit, and `make enable-paths` lists the
worst setup paths into the clock gates' enables.
`build/` holds every result and starts empty, and a stage is redone when the
content of its committed inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions, OpenROAD
for pictures, netlists and the hand-off checks, OpenSTA (`sta`) for reading the
hand-off SDC back, KLayout for the GDS merge, Verilator, ImageMagick's
`convert` for the README picture, `jq` and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench and its reference model, the netlist checks' testbenches, and the inputs the project writes (`tests/cases/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and hand-off scripts |
| `eco/` | release 1.2's RTL and testbench patches, the ECO script and its make rules; release 1.3's spare-cell sites, ECO script and make rules |
| `tools/` | the tool-specific make includes, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, PHY timing, design review, integration notes |
| `runs/` | the table of runs and their records |
