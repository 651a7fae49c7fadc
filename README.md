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

The picture is the routed block of release 1.8 (run 022,
`runs/022_release_1_8.rst`), drawn by the flow's picture step and reduced by
`make doc-picture`.

## Targets and results

All figures come from run 022 (`runs/022_release_1_8.rst`), the record
and release runs of release 1.8: their sign-off reports for the block
(`signoff/tsn_bridge.toml`) and for the block with spares
(`signoff/tsn_bridge_spares.toml`), the project's own checks on the same
routed design, the hand-off reports and the testbench logs.

| Target | Limit | Measured | State |
|---|---|---|---|
| placed cells (goal of `signoff/tsn_bridge.toml`) | at most 90,000 | 86,207 (72,216 synthesized, 15,419 registers) | met |
| placed cells | about 31,000 (plan) | 86,207, and 87,767 with the spares | over the plan's estimate, within the size bar |
| cells added and nets rerouted by the spares (goals of `signoff/tsn_bridge_spares.toml`) | at most 2,000 and 3,000 | 1,560 (78 clusters) and 1,066 | met |
| every register within 200 um of a spare of each kind | 200 um | 183.5 um farthest | met |
| power at the workload | at most 65 mW | 63.55 mW, and 63.67 mW with the spares, typical corner | met |
| utilization at the floorplan | 53% | outline frozen at release 1.0 (52.2% then); release 1.8's 2.30 mm2 of synthesized cells and macros, before scan, take 50.0% of the core | met |
| utilization after routing | 53%, -3 to +6 points | 58.1%, and 58.6% with the spares | met |
| outline and pins | at most 4,710,000 um2, 2:1 east-west, pins as released | 3,067.2 x 1,534.68 um die, 4,707,170 um2, every pin equal to release 1.0's | met |
| setup, every mode and corner | no negative slack | +0.122 ns (func, slow, max RC), +0.122 ns with spares | met |
| hold, every mode and corner | no negative slack | +0.002 ns (shift, fast, min RC), +0.002 ns with spares | met, with a thin margin |
| cut-through latency | at most 40 cycles | 36.23 cycles in the workload, 36.50 at most over all runs | met |
| cut-through jitter | at most 1 cycle | 0.55 in the workload, 1.00 at most over all runs | met |
| frame interval at line rate, port A and port B | at most 84 cycles | 84.00 cycles | met |
| residence time | within 8 ns of SFD to SFD | -3.75 to +3.95 ns over 48 frames of the repairs run (run 021, not measured again) | met |
| same bench on the final netlist | pass | all 12 bench runs pass on the final netlist from four start states (sign-off gatesim) | met |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | 2.082 / 0.345 ns slow, 0.893 / 0.158 ns fast | met |
| rx clock insertion at the capture flops, port A / B | 1.0 ns | 0.677 / 0.671 ns slow, 0.276 / 0.273 ns fast | met |
| rx capture skew, port A / B | 0.15 ns | 0.000 / 0.000 ns slow, 0.000 / 0.000 ns fast | met |
| tx data-to-clock skew at the pins, port A / B | within +-0.6 ns | +0.043 to +0.239 / +0.036 to +0.234 ns slow, +0.017 to +0.092 / +0.015 to +0.090 ns fast | met |
| static IR drop | 2.5% per rail, 1.0% the block's share | 0.07% (0.85 mV), fed at the TopMetal1 pins | met |
| DRC, LVS | clean | 0 markers, LVS clean (the SRAMs as black boxes); the kit's extra rules not run on this GDS (run 021 ran them on release 1.7's) | met for the main rules; extra rules not run |
| antenna, the kit's deck and its stricter form | no marker over 200, or 220 for the stricter form | 0 markers in either, on the GDS with spares | met |
| coverage | 90% of lines and branches | 98.3% lines, 97.9% branches | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | met |

The latency and jitter bounds hold in each direction. The workload's
latencies over both directions span 0.55 cycles, the figure that the
sign-off command records, and the ppm runs, whose rx clocks drift against
clk_core, reach 36.50 cycles and a spread of 1.00. The clock and PHY figures
come from the project's clock report and `doc/phy_timing.rst`.

## Release 1.8

Release 1.8 repairs three faults of the gate sequencer's time left before a
gate closes, found at the ports of release 1.7, and lays the block out again
from `rtl/`, with the spare cells placed anew (`runs/022_release_1_8.rst`).

* A window end found more than 65,535 ns ahead was clamped, and once the
  clamped end ran out the look-ahead took the next window's end for it, so a
  frame could start that did not fit before its gate closed (entries of tens
  of microseconds). An end is now fixed only while it lies less than
  32,768 ns ahead, and is exact.
* The look-ahead of a queue held one window end and parked on the next, so a
  long window that opens shortly after short windows of its queue opened
  with a lower bound: a frame that fit it waited, and one that fit no window
  was never dropped. Each queue's look-ahead now holds the ends of four of
  its windows, three stored and one in its parked front.
* Reads went first to queues with frames, so the look-ahead of an empty
  queue starved and its cyclic frames were stored instead of cut through.
  Reads now go first to every queue whose time left transmission selection
  uses (queues with frames, and every queue while CUT_THROUGH_p is set). A
  sweep of back-to-back reads starts at the one nearest in time, and every
  queue whose look-ahead stands at a swept position takes the read.

`doc/interface.rst` (Transmission selection) states the rule at the ports,
and repair cases 26 to 30 of the bench test it. The stored ends cost 5,400
synthesized cells: the block has 86,207 placed cells against 80,517, within
the goal of 90,000 that the locked configuration now sets for them. Two
layout scripts changed with it. The new registers are plain vectors, so that
the sign-off rtl check pairs every flop by name, and a transmit flop's
scan-chain buffer now follows the flop to the die edge (on this netlist it
had been left 833 um away, and tx_b's outputs missed by 0.55 ns).

Release 1.8 is commit 815e5ca. Its figures were recorded first (run
022): `make signoff-block SIGNOFF_FLAGS="--record -j 6"` ended **SIGNOFF
PASS** on `signoff/tsn_bridge.toml` (29 checks), and the record of the
block with spares ran every check that gives a figure (16 checks passed, goals 7 of 7), since
the spares configuration keeps the kit's extra DRC rules on, whose run takes
over two hours. Then `make signoff SIGNOFF_FLAGS="--release -j 6"` from a
clean checkout beside the locked files, with an empty build folder, laid the
block out again with the record run's routed DEFs (SHA-256 `e4029840...`,
and `2ca7138b...` with spares). It ended **SIGNOFF PASS** with the release
bars on `signoff/tsn_bridge.toml` (30 checks, goals 6 of 6, every recorded
figure within its bound of `runs/signoff.csv`), and the kit's antenna deck
and its stricter form found no marker on the GDS with spares. It then ended
**SIGNOFF PASS** on `signoff/tsn_bridge_spares.toml` (31 checks, goals 7 of
7), exit 0, in 87 minutes in all.
`make handoff` and `make handoff-negative` exited 0 on the working build
(19 minutes in all). The hand-off views are in `build/spares/handoff/`, and
`doc/integration.rst` says which of them a chip must take.

## Open: the exact time left for every list

The block's latency requirement asks that transmission selection settle on
the true time left before each gate closes within one cycle of every gate
change, for every legal list. Release 1.8 does not do that when four or more short windows of
a queue come right before a long one: the long window opens with a lower
bound on its time left, so frames that fit it wait, and a head that no window
holds is never dropped, which can hang the queue while other queues lose
frames for a full buffer. Repair cases 31 and 32 of the bench reproduce both
effects and fail on the RTL of release 1.8. They stay in the bench as listed
misses: the repairs run leaves them out, so that cases 1 to 30, coverage and
the mutant draw keep guarding the rest, and `make bench-open` runs them on
their own. It fails today and stands in `signoff/pending`.

The cause is not mended. A trial (run 023, `runs/023_exact_time_left_trial.rst`)
replaced the look-ahead by a buffer of the next 32 entries and learned lengths
of runs longer than the buffer. It passes cases 1 to 32 but synthesizes to
94,704 cells and 19,945 registers, against 72,224 and 15,419 for release 1.8,
which would place about 113,000 cells against the goal of 90,000 that
`signoff/tsn_bridge.toml` sets. We found no smaller scheme that is exact for
every legal list, so the fault stays open within the locked goals. No layout
was run in this round: the last laid-out and signed-off design is release 1.8
at commit 815e5ca, and the commits after it add tests and documents only.
The head has not been signed off. The sign-off command's bench does not run
cases 31 and 32, so the design counts as signed off again only once `make
bench-open` passes as well.

Open after release 1.8 (`doc/design_review.rst`, rows L5 and L8):

* A queue's time left is exact at a window's opening only if the look-ahead
  gets the reads for the window and the entry that closes it after the end
  of the fourth window before it (the interface gives the condition). Four
  windows of one entry right before a window of 40 entries of 64 ns break it
  (repair cases 31 and 32, above), and so can several queues whose windows
  need more reads than the port has.
* The guard band counts byte times of synchronized time, so it holds at the
  nominal increment of 8 ns and for trimmed rates, not at increments far from
  it.
* A closed cut entry shorter than one increment ends a window for the
  scanner although the gate stays open at the pins.
* Below 0.32 ns a cycle the hold of GCL accesses can end before S.
* One survivor of the sign-off mutant draw is not a known equivalent: No. 28
  (`head_valid` of `u_gate_a` keeps an end that has passed). The bench's
  repair case 30 fails on the same fault in the simulator (`make
  bench-negative`), but the sign-off command's mutant run of the bench did
  not; why was not found (`tb/plan.rst`).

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
whose routed DEF equals run 022's release run.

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

Release 1.7 (commit 3d158bf, run 021, `runs/021_release_1_7.rst`) kept the
RTL of release 1.6 and laid it out again: SRAM inputs that the RTL holds
constant share tie cells and get no antenna diode, which took the block
from 83,680 to 80,517 placed cells. It ended **SIGNOFF PASS** with the
release bars.

Release 1.6 (commit db29332, run 020, `runs/020_release_1_6.rst`) repaired two
faults of release 1.5: reads of the list memory went first to the look-ahead
of queues that hold frames, a GCL access in the hold before a list start no
longer ended with pslverr, and a list change began the purge's watch again
at S.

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
