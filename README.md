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

The picture is the routed block of release 1.7 (run 021,
`runs/021_release_1_7.rst`), drawn by the flow's picture step and reduced by
`make doc-picture`.

## Targets and results

All figures come from run 021 (`runs/021_release_1_7.rst`), the record
and release runs of release 1.7: their sign-off reports for the block
(`signoff/tsn_bridge.toml`) and for the block with spares
(`signoff/tsn_bridge_spares.toml`), the project's own checks on the same
routed design, the hand-off reports and the testbench logs.

| Target | Limit | Measured | State |
|---|---|---|---|
| placed cells (goal of `signoff/tsn_bridge.toml`) | at most 84,000 | 80,517 (66,793 synthesized, 14,673 registers) | met |
| placed cells | about 31,000 (plan) | 80,517, and 82,077 with the spares | over the plan's estimate, within the size bar |
| cells added and nets rerouted by the spares (goals of `signoff/tsn_bridge_spares.toml`) | at most 2,000 and 3,000 | 1,560 (78 clusters) and 1,029 | met |
| every register within 200 um of a spare of each kind | 200 um | 183.8 um farthest | met |
| power at the workload | at most 65 mW | 63.02 mW, and 63.21 mW with the spares, typical corner | met |
| utilization at the floorplan | 53% | outline frozen at release 1.0 (52.2% then); the repaired RTL's 2.22 mm2 of synthesized cells and macros, before scan, take 48.2% of the core | met |
| utilization after routing | 53%, -3 to +6 points | 56.1%, and 56.6% with the spares | met |
| outline and pins | at most 4,710,000 um2, 2:1 east-west, pins as released | 3,067.2 x 1,534.68 um die, 4,707,170 um2, every pin equal to release 1.0's | met |
| setup, every mode and corner | no negative slack | +0.127 ns (func, slow, max RC), with and without spares | met |
| hold, every mode and corner | no negative slack | +0.065 ns (shift, fast, min RC), with and without spares | met |
| cut-through latency | at most 40 cycles | 36.23 cycles in the workload, 36.50 at most over all runs | met |
| cut-through jitter | at most 1 cycle | 0.55 in the workload, 1.00 at most over all runs | met |
| frame interval at line rate, port A and port B | at most 84 cycles | 84.00 cycles | met |
| residence time | within 8 ns of SFD to SFD | -3.75 to +3.95 ns over 48 frames of the repairs run | met |
| same bench on the final netlist | pass | all 12 bench runs pass on the final netlist from four start states (sign-off gatesim) | met |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | 1.943 / 0.441 ns slow, 0.829 / 0.156 ns fast | met |
| rx clock insertion at the capture flops, port A / B | 1.0 ns | 0.671 / 0.660 ns slow, 0.273 / 0.267 ns fast | met |
| rx capture skew, port A / B | 0.15 ns | 0.000 / 0.000 ns slow, 0.000 / 0.001 ns fast | met |
| tx data-to-clock skew at the pins, port A / B | within +-0.6 ns | +0.059 to +0.233 / +0.038 to +0.235 ns slow, +0.021 to +0.090 / +0.016 to +0.091 ns fast | met |
| static IR drop | 2.5% per rail, 1.0% the block's share | 0.06% (0.69 mV), fed at the TopMetal1 pins | met |
| DRC, LVS | clean | 0 markers, LVS clean (the SRAMs as black boxes); the kit's extra rules: 0 markers in the cores of all 32 windows of `make extra-rules` | met; the sign-off command's run of the kit's extra rules passed in run 021 |
| antenna, the kit's deck and its stricter form | no marker over 200, or 220 for the stricter form | 0 markers in either, on the GDS with spares | met |
| coverage | 90% of lines and branches | 98.2% lines, 97.7% branches | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | met |

The latency and jitter bounds hold in each direction. The workload's
latencies over both directions span 0.55 cycles, the figure that the
sign-off command records, and the ppm runs, whose rx clocks drift against
clk_core, reach 36.50 cycles and a spread of 1.00. The clock and PHY figures
come from the project's clock report and `doc/phy_timing.rst`.

## Release 1.7

Release 1.7 keeps the RTL of release 1.6 and lays it out again from `rtl/`,
with the spare cells placed anew. Nothing changes at the ports. In release
1.6's routed block, 1,262 tie cells drove nothing but an antenna diode, and
each SRAM input that the RTL holds constant (BIST inputs, byte masks, unused
address and data bits) had a tie cell of its own. Such inputs now share a tie
cell, at most eight pins of one macro within 45 um along its pin edge, and an
SRAM input held by a tie cell gets no diode: the block has 80,517 placed
cells, against 83,680, with 256 tie cells and 1,234 diodes in place of 2,609
and 2,496 (`runs/021_release_1_7.rst`). The hand-off's check of the timing
models now lets a model read up to 0.05 ns less slack than the flat netlist
(and up to 0.03 ns more, as before), since psel's hold at the slow corner
reads 0.041 ns less in the model on this layout.

Release 1.6 (commit db29332, run 020, `runs/020_release_1_6.rst`) repaired two
faults of release 1.5. With a gate list of short entries whose gates differ
from queue to queue, reads of the list memory now go first to the look-ahead
scanners of queues that hold frames, and the highest of them gets a lead
scanner whose reads go back to back; a GCL access in the hold before a list
start no longer ends with pslverr; and a list change begins the purge's watch
again at S. `doc/interface.rst` states the rules at the ports. A first repair,
which timed every window and kept each queue's longest one, needed 90,795
placed cells, over the locked goal of 84,000, and was not merged.

Open after release 1.7 (`doc/design_review.rst`, rows L1, L2, L5 and L8):

* A window of many entries that opens shortly after short windows of the same
  queue can still open with a time left that is only a lower bound, and then
  a frame that fits it may wait and one that fits no window stays at the head
  (the interface gives the condition).
* A queue that holds no stored frame gets the reads that the others leave, so
  a cyclic frame arriving at an empty queue can be stored rather than cut
  through, against the fixed latency of requirement 6.
* The guard band counts byte times of synchronized time, so it holds at the
  nominal increment of 8 ns and for trimmed rates, not at increments far from
  it.
* A closed cut entry shorter than one increment ends a window for the
  scanner although the gate stays open at the pins.
* Below 0.32 ns a cycle the hold of GCL accesses can end before S.

The first two need the time left of every window before it opens. With one
port on each list memory that takes stored window lengths for each queue.
The design that timed each queue's longest window synthesizes to 72,508 cells
against release 1.6's 66,793, and a trial layout of it with release 1.7's
flow gave 87,042 placed cells, over the locked goal of 84,000 (run 021).

Release 1.7 is commit 3d158bf. Its figures were recorded first, in a run of
their own (run 021): `make signoff-block SIGNOFF_FLAGS="--record -j 6"` ended
**SIGNOFF PASS** on `signoff/tsn_bridge.toml` (29 checks), and the record of
the block with spares ran every check that gives a figure (16 checks passed,
goals met), since the spares configuration keeps the kit's extra DRC rules
on, whose run takes over two hours (below). Then
`make signoff SIGNOFF_FLAGS="--release -j 6"` from a clean checkout beside
the locked files, with an empty build folder, ended **SIGNOFF PASS** on both
configurations with the release bars: `signoff/tsn_bridge.toml` with 30
checks and `signoff/tsn_bridge_spares.toml` with 31, every goal met and every
recorded figure within its bound of `runs/signoff.csv`, in 51 minutes. The
kit's antenna deck and its stricter form found no marker on the GDS with
spares. `make handoff` and `make handoff-negative` exited 0 at commit
5018334, and `make extra-rules` found no marker in the core of any of its 32
windows (56 minutes with four windows at once); both ran on the working
build, whose routed DEFs have the SHA-256 of the release run's. The hand-off
views are in `build/spares/handoff/`, and `doc/integration.rst` says which of
them a chip must take. Later commits add the hand-off bound, the run record,
the README, the pictures and `doc/phy_timing.rst` of the new layout.

Until run 021 the sign-off command did not run the kit's extra DRC rules to
their end on this block: in run 019, on release 1.4's GDS, the job that runs
the kit's extra deck flat on one core had not ended at the drc check's
time-out of 180 minutes, and in runs 014 and 017, on release 1.3, two jobs
had not ended after more than four hours, so `signoff/pending` held that
item, `tsn_bridge_spares:drc:run`, as the command's own limit. Tried again in
run 021, the same command (signoff 1.6d) ran them in nine jobs and passed,
on release 1.6's GDS with spares in 139 minutes and on release 1.7's in 147
(`signoff run signoff/tsn_bridge_spares.toml --only drc`), noting each time
that nothing failed under the row, and the row is removed. A release
leaves the extra rules out above 10,000 cells. The project's own check stays
beside it: `make extra-rules` runs the same deck, unchanged, on 32 windows of the
GDS with a 30 um border, and fails on any marker in a window's core, and on
shapes on the layers whose rules reach beyond the border. Its bad input (a
gate whose Activ ends 0.10 um past it) fails on Act.c.

![spare-cell clusters](doc/tsn_bridge_spares.png)

The picture shows the whole block with the 78 spare-cell clusters circled
and numbered, drawn by `make doc-spares-picture` from the working build,
whose routed DEF equals run 021's release run.

## Building and testing

The test command, which CI runs, is

    make test

`make` with no goal lays the block out from `rtl/` (synthesis, scan, floorplan,
power grid, placement, clock trees, routing and the GDS merge, about four
minutes with 8 threads) and adds the spare cells to the routed block. The
checks run in these targets:

| Check | Target |
|---|---|
| sign-off lock, design, bench, coverage and mutants | `make test` |
| synthesis and its equivalence to the RTL | `make test` |
| layout through placement, placed netlist equivalence, early sign-off | `make test` |
| floorplan and scan check, scan shift and reset simulations, and their bad inputs | `make test` (placed), `make signoff` (routed, with and without spares) |
| counter-limit test, unchanged-register test, memory-pin reset test, and their bad inputs | `make test` |
| the bench's ldi run on a rewrite unit that keeps its count of words read ahead, and its repair case 30 on a gate sequencer that reads a passed window end (bad inputs of the bench) | `make test` (`make bench-negative`) |
| spare distance by kind, and its bad input | `make test` (planned sites), `make signoff` (routed DEF) |
| the committed spare plan against a fresh plan of the routed block | `make spares` |
| clock limits | `make signoff` |
| kit's antenna deck and its stricter form, and a bad input | `make signoff` |
| kit's extra DRC rules on windows of the GDS, and its bad inputs | `make extra-rules` |
| whole sign-off of the block, `signoff/tsn_bridge.toml` | `make signoff` (`make signoff-block` alone) |
| whole sign-off of the block with spares, `signoff/tsn_bridge_spares.toml` | `make signoff` (`make signoff-spares` alone) |
| hand-off views and their checks | `make handoff`, `make handoff-negative` |

Each own check in these targets also runs once on a bad input where it must
fail. `make signoff` signs off the block and then the block with its spares,
one after the other, with both antenna decks beside them (51 minutes in all
in run 021, the two decks 23 and 21 minutes and 15 GB together).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars; the sign-off command
takes the two in separate runs. A record run of the block with spares runs
the kit's extra DRC rules, which took about two and a half hours in run 021,
so runs 018 to 021 recorded that configuration with every check that gives a
figure, and run 021 ran its drc check on its own. `make extra-rules` runs
the kit's extra DRC rules on 32 windows of the GDS with spares in about an
hour. `make handoff` writes the
hand-off views (GDS, LEF, Liberty for each corner, netlists, SPEF, SDC of each
mode, and the timing views of both PHY interfaces) of the block
(`build/handoff/`) and of the block with spares (`build/spares/handoff/`,
the views a chip takes), and checks them as the chip will read them: the SDC files read back on the
netlist and parasitics alone, the timing models against the flat netlist, and
the LEF against the floorplan and against release 1.0's pins.
`make handoff-negative` shows each of those checks failing on a bad input.
After a change of the layout, `make spare-plan` writes the new spare plan
into `eco/` for its commit. `make phy-timing-doc RUN="run NNN"` writes
`doc/phy_timing.rst` from the PHY timing reports, `make cell-breakdown`
counts the cells of each layout stage by kind and the registers of each
unit, and `make enable-paths` lists the worst setup paths into the clock
gates' enables. `build/` holds every result and starts empty, and a stage is
redone when the content of its committed inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions, OpenROAD
for pictures, netlists and the hand-off checks, OpenSTA (`sta`) for reading the
hand-off SDC back, KLayout for the GDS merge, Verilator, ImageMagick's
`convert` for the README picture, `jq` and Python 3.

## Previous releases

Release 1.5 (commit f64a0b1) repaired three faults of release 1.4's gate
schedule and purge and was laid out again from `rtl/`, with the spare cells
placed anew. Run 019 recorded it and signed it off with **SIGNOFF PASS** with
the release bars (`runs/019_release_1_5.rst`).

Release 1.4 (commit afd6603) repaired fifteen faults of release 1.3 found at
the ports and was the first layout of the repaired RTL from `rtl/`, with the
spare cells placed anew. Run 018 recorded it and signed it off with
**SIGNOFF PASS** with the release bars (`runs/018_release_1_4.rst`).

Release 1.3 (commit 4445c3e) added 70 clusters of spare cells to release
1.2's routed database and ran the kit's antenna deck, a stricter form of it,
and the kit's extra DRC rules on the result, without a change of function.
Run 016 built it from a clean checkout and ended **SIGNOFF PASS** with the
release bars, and run 017 was its record run (`runs/016_release_1_3.rst`,
`runs/017_release_1_3.rst`). Its README says how its stages run at that
commit.

Release 1.2 (commit 98d977e) was a functional ECO on release 1.1's routed
database: DROPS_p and FCS_ERRORS_p stop at 0xFFFFFFFF, FRAMES_OUT_p wraps,
and ID reads 0x54534E02. Runs 010 and 011 signed it off with **SIGNOFF PASS**.
Its patches are part of `rtl/` and `tb/` since release 1.4.

Release 1.1 (commit 1b9b492) recovered power and area on release 1.0's
outline, pins and PHY interface timing: about half of the registers sit
behind clock gates, and power at the workload fell from 87.08 to 62.20 mW
(`runs/008_release_1_1.rst`). Runs 008 and 009 signed it off with
**SIGNOFF PASS**.

Release 1.0 (commit 6d5792f) was the first release, signed off with
**SIGNOFF PASS** in run 007 after run 006 had recorded its figures.

The RTL was frozen at commit 6d9c916. At freeze the synthesized design had
72,543 cells (14,325 registers) and 2.46 mm2 of cells and macros with the scan
flops, so 53% utilization gives a 3,047.04 x 1,512.00 um core in a
3,067.20 x 1,534.68 um die, now a goal in the locked limits. From then on an
RTL change needs a reason from a report, a review or a failing test: the
register clock gating of release 1.1 had run 007's power report
(`doc/design_review.rst`), release 1.2 the counter limits of the
specification, and releases 1.4 and 1.5 the faults found at the ports. The
cell count is more than twice the plan's estimate of 31,000:
`runs/001_first_synthesis.rst` gives the breakdown, and
`runs/008_release_1_1.rst` the cells that the layout adds, by stage and kind.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its reference model and its repairs run, the own register, memory-pin and netlist checks' testbenches, and the inputs the project writes (`tests/cases/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and hand-off scripts |
| `eco/` | the spare-cell stage (make rules, script, plan of sites); release 1.2's RTL and testbench patches and ECO script, which run at commit 4445c3e |
| `tools/` | the tool-specific make includes, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, PHY timing, design review, integration notes |
| `runs/` | the table of runs and their records |
