# Sundowner-SDF

Sundowner-SDF is the late-shower start-depth finder of an endcap calorimeter
Level-1 trigger, one per 120-degree sector, in ASAP7 at 1.0 GHz. Six
time-multiplexed cell streams feed six copies of one hardened partition
(`sdf_part`), each with eight two-port 128x64 SRAMs. A partition accumulates
a longitudinal profile per seed cluster, scans it for the shower start and
the energy-weighted time, and sends one record per cluster. The top
(`sdf_top`) keeps the four deepest qualifying clusters of each event and
sends them in event order on a 64-bit candidate stream. It also holds the
AHB-Lite register port and passes the 288-bit tower-sum bus from west to
east through exactly two flop stages.

![Top level after global placement: six partitions in two rows, the spine between them](runs/top_place.png)

The picture is the top after global placement (run top_place_2). The
partition after placement is in `runs/part_place.png` (run part_place_1).
The figures and pictures in this README come from the RTL, constraints
and flow of commit c8a7989; each run record in `runs/` describes its run.

## Targets and results

The targets are the specification's. Each result names the run that
measured it; `runs/runs.rst` lists the runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Trigger clock, partition placed WNS (slow corner, 5% OCV, 30 ps) | 1.0 GHz, WNS >= -50 ps at placement | +159 ps | part_place_1 |
| Trigger clock, top placed WNS | 1.0 GHz, WNS >= -50 ps at placement | +34.5 ps (`hclk` +725.9 ps) | top_place_2 |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 72.7%: open | part_place_1 |
| SLVT share | <= 32% of cells | partition 16.9% placed | part_place_1 |
| Partition cells (plan) | 26,000 | 44,018 at synthesis with SEED_SLOTS = 12: open | part_synth_1 |
| Top's own cells (plan) | 14,000 | 22,251 at synthesis: open | top_place_2 |
| Coverage | 90% lines and branches | 99.7% lines, 97.9% branches | sign-off coverage, top |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, top |
| Static IR drop | 3% (1% partition, 2% top) | not run | |
| Hold at the fast corner | >= 0 | top +8.9 ps at placement; routed not run | top_place_2 |

## Test command

```
make ci
```

`make ci` runs what CI runs (`.ci/run` calls it): the sign-off command's
`lock`, `design` and `bench` checks on both levels and its mutants at the
top, the partition's flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the project's floorplan and scan check,
and `signoff run --early` on the placed partition and the synthesized top.
It ends with a line `N passed, N failed`. It takes about 20 minutes on 15
cores. Other targets: `make part-place`, `make top-place`, `make views`.

## Tools

The project needs the installed `signoff` command (version 1.6d was used),
which is its sign-off: `signoff run signoff/sdf_part.toml` and
`signoff run signoff/sdf_top.toml`. Only SIGNOFF PASS is signed off. It
also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`,
default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3 and Tcl. The SRAM's run-time Liberty without internal power is
generated under `build/` by `make views`; no kit file is kept here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sdf_pkg.sv` holds the sizes, including `SEED_SLOTS` |
| `views/` | the project's own two-port model of `fakeregfile_128x64` |
| `model/` | the reference model (SystemVerilog package) |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | flow settings by stage and the project's Tcl hooks |
| `scripts/` | the project's own checks and the picture script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table, run records, pictures |
| `tests/` | deliberate faults that the project's checks must catch |

## What is closed and what is open

Closed: the full-size RTL of both levels passes its eight testbench runs
under the sign-off command, with coverage and mutants above their bars;
the partition is placed on the designed floorplan with slack at the slow
corner; the top is floorplanned and globally placed with views of the
placed partition; the stream latency is 3 cycles on all six streams.

Open, each listed in `signoff/pending` or below with its figure:

- The partition's starting utilization is 72.7% against 53%, because the
  RTL is 1.7 times the planned size. An outline of about 178 x 91 um
  gives 53% and is to be set at RTL freeze.
- The latency counted from an event's actual last cell (311 cycles)
  cannot meet 200 with an event-ordered output; the specification gives
  the reason.
- A burst of new addresses at two per cycle into one bank slice, which
  the lane rule allows, can still overflow a bank queue late in a window.
  The drop is counted and flagged in the records.
- Both levels are larger than planned: the partition 44,018 cells
  against 26,000 and the top 22,251 of its own against 14,000, within the
  specification's cell limits (52,000 and 28,000).
- Mutant survivors in the last run (the bars are met): the divider's
  saturation flag at stage 3, an order-queue entry write forced on (it
  only writes past the tail), an always-on SRAM read enable, the lane
  merge's hit count, a slice's read enable and a scanner's sum-valid
  forced on. None of them changes a port of the block under any stream
  the specification allows, as far as the reasons above go; no proof was
  run, so they stand as survivors.
- Not run yet: clock trees, routing, GDS, the whole sign-off at either
  level, flat timing, IR drop, the bus plan. The design is not signed off.
