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

![Top level after its clock tree: six partitions in two rows, the spine between them](runs/top_cts.png)

The picture is the top after its clock tree (run top_route_2; run
top_route_3 is on the same floorplan with the end channels emptied): the stream
stations in the strips, the tower stages at both ends of the spine, the
record regions beside each partition's record pins and the host region
over the west channel. The routed partition is in `runs/part_final.png`
(run part_route_2). The figures and pictures in this README come from the
RTL, constraints and flow of commit 012e902 (the top_route_3 figures from commit 4c3882e and the two after it), except the partition's, which
come from commit 152fa23 with the flow changes listed in its run record;
each record in `runs/` describes its run.

## Targets and results

The targets are the specification's. Each result names the run that
measured it; `runs/runs.rst` lists the runs and their records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition sign-off at its own level | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part_route_2 |
| Trigger clock, partition (slow / fast corner, 5% OCV, 30 ps) | 1.0 GHz, slack >= 0 | setup +136.8 ps, hold +1.9 ps, both modes, three corners | part_route_2 |
| Trigger clock, top | 1.0 GHz, slack >= 0 | -229.2 ps setup (TNS -59.88 ns), -57.6 ps hold, extracted after detailed route, before the ECO's repair: open | top_route_3 |
| Top routed, GDS, sign-off run | SIGNOFF PASS | routed in detail with 36 router violations; ECO stopped (RSZ-0074), no GDS; function checks only (mutants open): open | top_route_3 |
| Flat timing, both levels | slack >= 0 | not run (needs the routed top): open | |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 53.1% (55.5% final) | part_route_2 |
| Static IR drop, partition | 1% | 0.93% | part_route_2 |
| SLVT share | <= 32% of cells, clock cells LVT | partition 15.0%, all clock cells LVT; the top's flow maps to LVT only | part_route_2 |
| Partition cells (plan) | 26,000 (limit 52,000) | 44,018 at synthesis, 47,855 final | part_route_2 |
| Top's own cells (plan) | 14,000 (limit 28,000) | 22,251 at synthesis | top_place_2 |
| Coverage | 90% lines and branches | top 99.7% / 97.9%; partition 100% / 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 27 of 30, 16 of 20; top 25 of 30 (open), 18 of 20 | sign-off mutants |
| Scan chains | 4 per partition, 8 at the top | partition 1,680 / 1,680 / 1,680 / 1,679, shifted in simulation | part_route_2 |
| Clock tree, partition (slow) | (no bar) | insertion 238 ps mean, skew 41.6 ps, slew 51 ps | part_route_2 |

## RTL freeze

The RTL is frozen at commit 152fa23: nothing under `rtl/` has changed
since. Its last changes came from the first routed partition's sign-off
run: the merger's reset is asserted with the rest of the `clk` domain and
only its release is stretched (the gate-level bench from all-ones starts
had `cand_valid` high in reset). With this RTL the partition's outline is
177.984 x 91.26 um (53.1% at the first floorplan) and the die is
565.92 x 241.11 um, with a 49.95 um spine (specification section 7.1).

## Test command

```
make ci
```

`make ci` runs what CI runs (`.ci/run` calls it): the sign-off command's
`lock`, `design` and `bench` checks on both levels and its `coverage` and
`mutants` at the top, the partition's flow through placement (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the project's floorplan and scan check and
VT share, the four-state reset simulation on the RTL, and
`signoff run --early` on the placed partition and the synthesized top. It
ends with a line `N passed, N failed` and takes about 20 minutes on 15
cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each (`signoff run signoff/sdf_part.toml`, then
`signoff/sdf_top.toml`) and the project's own checks: scan shift
simulation through every chain, clock insertion and skew, utilization, VT
share, flat timing of both levels with all six partition copies, the bus
plan's track count and the four-state reset simulation on the RTL and on
the synthesized and final netlists. It has not yet run to its end in one go: the partition's part of it takes
about 90 minutes on 15 cores, and the top's timing ECO stops (run
top_route_3).
Other targets: `make part-final`, `make top-final`, `make top-views`,
`make flat-timing`.

## Tools

The project needs the installed `signoff` command (version 1.6d was used),
which is its sign-off: `signoff run signoff/sdf_part.toml` and
`signoff run signoff/sdf_top.toml`. Only SIGNOFF PASS is signed off. It
also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`,
default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator 5, Icarus Verilog, Python 3 and Tcl. The SRAM's run-time Liberty
without internal power is generated under `build/` by `make views`; no kit
file is kept here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sdf_pkg.sv` holds the sizes, including `SEED_SLOTS` |
| `views/` | the project's own two-port model of `fakeregfile_128x64` |
| `model/` | the reference model (SystemVerilog package) |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | flow settings by stage and the project's Tcl hooks, including the ECO |
| `scripts/` | the project's own checks and the picture script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, bus plan, design review, integration notes |
| `runs/` | the runs table, run records, pictures, the recorded sign-off figures |
| `tests/` | deliberate faults that the project's checks must catch |

## What is closed and what is open

Closed: the partition is routed to GDS on its 53% outline and passes the
whole sign-off at its own level (SIGNOFF PASS, figures in
`runs/signoff.csv`): function, gate-level bench from random and all-ones
starts, equivalence, structure, crossings, DRC, connectivity, slack in both
modes at three corners, clocks, electrical rules, power and IR drop. Its
scan chains are traced and shifted in simulation, its clock tree and VT mix
are reported, and every register file has a leaf clock buffer of its own.
The four-state reset simulation passes on the RTL and on both synthesized
netlists. The RTL is frozen. The top is floorplanned on a widened spine,
placed, clock-tree built and globally routed without overflow before
timing repair.

Open, each listed in `signoff/pending`, a run record or below with its
figure:

- The top is routed in detail but has no final database, GDS or layout
  sign-off run (run top_route_3). Global routing now assigns layers by
  resistance, which took the router's setup estimate from -414.6 to
  -87.0 ps on the same database, and converged with no overflow. The
  router left 36 violations at the west edge of column 2's record
  regions after its 16 iterations. Extracted, the routed top misses setup
  by 229.2 ps (TNS -59.88 ns, mostly result station to sorter paths that
  carry hold buffers from the tree stage) and hold by 57.6 ps. The timing
  ECO on the routed database (`flow/sdf_top/route_eco.tcl`) stopped in its
  setup repair with RSZ-0074, since the resizer rebuilds changed nets from
  incomplete global routes. On the globally routed database the same
  repair had taken setup from -158.7 to -15.9 ps. The top's clock tree
  spreads its `clk` registers over 115 ps (152 ps at global route), which
  drives the hold buffer count (8,602). Flat timing, the bus plan's
  measured tracks and segment slacks, the top's clock report and scan
  shift simulation, and the reset simulation on the final netlists all
  need the final top. Only the sign-off command's function checks ran on
  the top: lock, design, bench, coverage, goals and size pass, and
  mutants is open.
- The top's mutant bar: 25 of 30 against 26 (`signoff/pending`). Mutant 12
  (a configuration shadow register without its reset) is left undecided
  by the equivalence proof within its limit and cannot show at a port,
  since every configuration word is sent again before the commit after
  any reset. The other survivors cannot show at a port either, as far as
  reading the RTL goes; no proof was run for them. The divider's time
  division saturates only at exactly eight times the energy, where the
  unsaturated digits give the same value. An order-queue write forced on
  writes only free entries past the tail, which are written again before
  they are read. An always-on SRAM read enable only adds reads whose data
  nothing uses. The lane merge's hit count is read by nothing.
- The lane merge keeps a hit count that nothing reads, so synthesis
  removes it; the RTL, now frozen, still holds it.
- The latency counted from an event's actual last cell (311 cycles)
  cannot meet 200 with an event-ordered output; the specification gives
  the reason.
- A burst of new addresses at two per cycle into one bank slice, which
  the lane rule allows, can still overflow a bank queue late in a window.
  The drop is counted and flagged in the records.
- Both levels are larger than planned: the partition 44,018 cells
  against 26,000 and the top 22,251 of its own against 14,000, within the
  specification's cell limits.
- The widened spine (design review T1) has not had a review of its own.
- The top's scan faults are wired against the final netlist and were seen
  to fail only on a netlist written from the globally routed database.
  The scan shift simulation builds the partition's Verilator library
  twice at once and failed one run in five with a linker error. The bus
  plan's track count still takes 820 usable tracks, the 30 um spine's
  figure.
- Weaknesses seen: the top's stitch script repeats the partition's
  chain-building loop; the scan swap finds synchronizers by instance name;
  a scan that starts up to three cycles early is not caught by the bench;
  the reset simulation tests the power-up reset only.
