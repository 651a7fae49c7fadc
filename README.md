# tsn_bridge

`tsn_bridge` is the two-port CC-Link IE TSN slave and cut-through bridge of an
industrial network controller, on IHP SG13G2. It sits between two on-die
gigabit PHYs: frames received on port A leave on port B and the other way
round. Cyclic frames cut through at a fixed latency while their gate is open,
transient frames are stored and forwarded, and the station's slot of the
link-device image is exchanged in flight. Each port runs a gate control list
against a 64-bit synchronized time. The host reaches the registers and the
images over APB3.

![placed layout](doc/tsn_bridge_placed.png)

The picture is the placed design of run 002 (`runs/002_first_placement.rst`),
drawn by the flow's picture step and reduced to 800 pixels.

## Targets and results

This design is **not signed off**. The table gives the last measured figure of
each target, with the run and commit that gave it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| placed cells | about 31,000 | 88,460 instances, 71,749 cells synthesized | 002, f32846f | over the plan's estimate, within the size bar |
| utilization | 53% | 56.6% after placement | 002, f32846f | met |
| outline | 2:1, east-west | 3053.76 x 1527.12 um | 002, f32846f | met |
| setup WNS, slow corner, placed | no worse than -0.40 ns | -2.59 ns | 002, f32846f | open |
| cut-through latency | at most 40 cycles | not measured yet | | open |
| frame interval at line rate | at most 84 cycles | not measured yet | | open |
| cut-through jitter | at most 1 cycle | not measured yet | | open |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | no tree yet | | open |
| rx clock insertion / skew | 1.0 ns / 0.15 ns | no tree yet | | open |
| tx data-to-clock skew at the pins | within 0.6 ns | no tree yet | | open |
| static IR drop | 2.5% per rail | not run | | open |

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and bench checks, synthesis, the
equivalence check of the netlist against the RTL, the layout through
placement, the sign-off command's early check on the placed design, and the
floorplan check. `make signoff` rebuilds the whole layout and runs the full
sign-off. `build/` holds every result and starts empty.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures, KLayout
for the GDS merge, Verilator, `jq` and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and its inputs |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, scan, power grid and placement scripts |
| `tools/` | the tool-specific make include, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
