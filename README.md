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

![Routed top: six partitions in two rows, the spine between them](runs/top_final.png)

The picture is the routed top of run top_route_7: the six partitions, the
spine between the two rows with the record, sorter and host regions, the
stream stations in the strips and the tower stages at both ends of the
spine. The routed partition is in `runs/part_final.png` (run
part_route_2). The top's figures in this README come from run
top_route_7, the first with the strip clock feeds in the tree stage, the
global route's own stage script and incremental ECO global routes: its
synthesis and stages up to the global route ran at commit 50ee13f and the
rest at commit 62d8aa6 (the flow is the same; its record says which
commits changed comments), and the sign-off run on it was made with
`--record`. Its routed ECO made timing far worse (see below), so the
better figures of runs top_route_6 and top_route_5 are given beside.
Since commit 9d4ee79 the floorplan differs: the south record regions lie
half their width west of the north ones, which no routed run has used
yet. The partition's come from commit 152fa23 with the flow
changes listed in its
run record, and a rebuild from an empty build folder (run part_route_3)
passed the sign-off again with the same figures. Each record in `runs/`
describes its run.

## Targets and results

The targets are the specification's. Each result names the run that
measured it; `runs/runs.rst` lists the runs and their records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition sign-off at its own level | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part_route_2 |
| Trigger clock, partition (slow / fast corner, 5% OCV, 30 ps) | 1.0 GHz, slack >= 0 | setup +136.8 ps, hold +1.9 ps, both modes, three corners | part_route_2 |
| Trigger clock, top | 1.0 GHz, slack >= 0 | setup -1,750.2 ps (TNS -177 ns, 781 endpoints), hold -500.2 ps (SS; -450.4 ps and 341 endpoints at FF), sign-off, both modes: open (run top_route_6: -550.3 ps and -86.3 ps; run top_route_5: -52.1 ps and -0.9 ps) | top_route_7 |
| Top routed, GDS, sign-off run | SIGNOFF PASS | GDS with 152 router violations; whole sign-off run: 21 checks pass; slack, routing, lvs, electrical, clocks and mutants open, ir and drc failed (listed as open since), faults open (the track check fails without its fault): open | top_route_7 |
| Flat timing, both levels | slack >= 0 | setup -1,750.2 ps (slow), hold -452.6 ps (fast); inside the partitions -6.9 ps: open (run top_route_6: -550.3 ps and -86.3 ps, -2.5 ps inside) | top_route_7 |
| Static IR drop, top | 2% (sign-off) | 2.43% (VDD), 3.15% (VSS), at one clock feed buffer: open (run top_route_6: 1.56% and 1.58%) | top_route_7 |
| Spine tracks, bus plan | <= 60% of usable | 35.6 to 70.2% of 803, two cuts over: open (35.1 to 61.0% in run top_route_6) | top_route_7 |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 53.1% (55.5% final) | part_route_2 |
| Static IR drop, partition | 1% | 0.93% | part_route_2 |
| SLVT share | <= 32% of cells, clock cells LVT | partition 15.0%, top 0.0%, all flops and clock cells LVT | part_route_2, top_route_7 |
| Partition cells (plan) | 26,000 (limit 52,000) | 44,018 at synthesis, 47,855 final | part_route_2 |
| Top's own cells (plan) | 14,000 (limit 28,000) | 22,251 at synthesis | top_place_2 |
| Coverage | 90% lines and branches | top 99.7% / 97.9%; partition 100% / 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 27 of 30, 16 of 20; top 25 of 30 (open), 18 of 20 | sign-off mutants |
| Scan chains | 4 per partition, 8 at the top | partition 1,680 / 1,680 / 1,680 / 1,679; top 6 x 6,719, 4,631 and 207; all shifted in simulation | part_route_2, top_route_7 |
| Clock tree, partition (slow) | (no bar) | insertion 238 ps mean, skew 41.6 ps, slew 51 ps | part_route_2 |
| Clock tree, top (slow) | port registers within 50 ps of the mean | insertion 598.9 ps mean, skew 581.3 ps; 135 of 1,236 port registers over, worst 57.5 ps: open (run top_route_6: skew 278.5 ps, 499 over, worst 79.9 ps) | top_route_7 |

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
the synthesized and final netlists. It has not yet run to its end in one
go: the partition's part of it takes about 90 minutes on 15 cores and the
top's about five and a half hours on 12 threads (run top_route_5, whose
routed ECO routes every net again).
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
The four-state reset simulation passes on the RTL and on the synthesized
and final netlists of both levels. The RTL is frozen. The top is routed to
GDS on the widened spine and has had four whole sign-off runs (runs
top_route_4 to top_route_7). In run top_route_7 lock, size, placement, structure, design,
crossings, grid, equiv, macros, parasitics, corners, coverage, gatesim,
bench, power, rtl, exceptions, constrained, sdc, levels and goals pass,
and 9 of the 10 faults fail as they should. Its scan
chains shift in simulation through the partitions, and flat timing of
both levels has run at both corners.

Open, each listed in `signoff/pending`, a run record or below with its
figure:

- The top misses timing: setup -1,750.2 ps (TNS -177 ns, 781
  endpoints) and hold -500.2 ps at the sign-off command (run
  top_route_7). Its routed ECO's incremental global route, run while the
  filled database's resources read well below the stage's own route
  (M2 752,322 against 1,045,489), ended with an overflow of 540 on the
  1,639 nets that it routed, and those routes, clock nets among them,
  are several hundred micrometres long: a result station register's
  clock arrives about 500 ps late, and two nets of the worst setup path
  carry 130 and 104 fF. Destroying every wire before that route leaves
  the resources as they are (a test on the filled database), so the
  cause is not traced. Before the routed ECO, on its extracted routes,
  setup read -144.4 ps and hold -5.3 ps.
- In run top_route_6 the routed ECO routed the whole block globally afresh,
  because the incremental global route after the ECO's repair was still
  maze routing after 50 minutes. The new route detoured 67 nets at the
  east end of the spine through the strips (a 112 fF reset net to the
  east tower stage, 1.612 ns slew at its sink), two of them clock nets,
  and the clock routes changed with the rest. Run top_route_5, whose
  routed ECO kept the old guides, read setup -52.1 ps and hold -0.9 ps.
  Since commit 1e20d48 the routed ECO's global route is incremental
  again: it routes only the changed nets, keeps the layer assignment by
  resistance and no longer stops on overflow (run top_route_7). Keeping
  the ECO's buffers out of the rows under the partitions' edges at the
  east end of the spine has not been tried.
- The global route of run top_route_7 sent 327 nets round through the
  die's edge strips, 100 to 400 um longer than their pins' span, 45 of
  them between two pins in the spine (the candidate bus among them),
  while it cleared a horizontal overflow in the gcell column at x 490 um.
  There the placement piles partitions 2 and 5's sorters against the
  west edges of their record regions, both at x 489.8 um. The
  global-route ECO then buffered along the detours and ended at -78.4
  ps on a candidate port. On a trial copy with the south record regions
  offset by half their width, the same route sent none of the spine's
  own nets round and its ECO ended at -8.9 ps; the floorplan has the
  offset since commit 9d4ee79, not yet through a routed run. A second
  trial, with the candidate output registers in a region near the east
  edge as the architecture places them, ended its ECO at -230.3 ps
  after an incremental route that rerouted 4 of 5,152 changed nets;
  not traced, and not taken into the flow (run top_route_7's record).
- The top's clock tree spreads the `clk` registers over 581.3 ps (slow,
  after the routed ECO's long clock routes; 85.2 ps after the tree) and
  puts 135 of the 1,236 port registers more than 50 ps from the mean,
  worst 57.5 ps (`clocks`; run top_route_6: 278.5 ps, 499 over, worst
  79.9 ps). The stream port registers in the north strip
  hang on branch buffers in the spine whose nets the router takes along
  the spine to the nearest channel, up it and back along the strip, and
  the tree builder sees those branches as straight wires. Three attempts
  in the flow have missed (trees of their own for the strips, leaf buffers
  moved on placement parasitics and on the global routes). A fourth,
  first tried outside the flow (run top_route_6's record) and in the
  flow since commit 1e20d48 (`flow/sdf_top/clock_feed.tcl`), builds each
  strip segment's and tower stage's tree apart and joins it to the root
  through channel buffers after the tree. On the global routes of a copy
  it put every port register within 14.5 ps of the mean and the `clk`
  spread at 64.7 ps (slow), with setup at -142.0 ps before the ECO
  against -118.7 ps. The global-route ECO on it repaired setup to -49.1
  ps with 6 hold buffers, and its incremental route then ended with
  congestion; with the don't-use list and the incremental route that
  allows overflow, it reached -78.4 ps and routed with no overflow. Run
  top_route_7 is the first top run with the feeds (`clk` spread 85.2 ps
  after the tree on placement parasitics, 112.7 ps in run top_route_5);
  at sign-off the port skew was 57.5 ps, after the routed ECO had
  lengthened clock routes.
- The router left 152 violations (13 in run top_route_6), which the
  sign-off command counts as they are (`routing`, 154 markers, 132 of
  them between x 487 and 489.5 um, the column of partitions 2 and 5's
  sorter piles); 12 of them are shorts (`lvs`).
- 441 pins exceed the slew limit at the slow corner and 43 the
  capacitance limit (`electrical`), on the long routes of the routed
  ECO.
- Static IR drop reads 2.43% (VDD) and 3.15% (VSS) against 2% (`ir`),
  at the last buffer of one strip feed's delay chain in the channel
  between partitions 3 and 4 (1.56% and 1.58% in run top_route_6).
- The routed top uses up to 70.2% of the usable spine tracks (partition
  0's east edge; two cuts over 60%), so the `faults` check's
  `spine_crowded` fault cannot be judged: the track check fails without
  it.
- Flat timing shows hold inside four partitions below zero at the fast
  corner (worst -6.9 ps, -2.5 ps in run top_route_6), where the
  partition alone has +1.9 ps.
- In run top_route_6 the global-route ECO did not set the flow's
  don't-use list, and 259 `HB4xp67` delay cells remained. Both ECOs set
  it now, and run top_route_7's final netlist has none. The partition
  holds 112 `HAxp5` half
  adders from the platform's adder mapping in synthesis, which the
  don't-use list does not reach.
- The power grid's via stacks from the rails to every M7 strap take 662
  of the spine's 778 M6 tracks, so the bus plan's planned counts for the
  six inner cuts (706 and 772 wires) exceed the limit of 481. The routed
  top uses 32.5 to 57.4% of the usable tracks, with a further 121 to 318
  segments a cut on M2 (run top_route_5; the track script follows each
  path through its vias since that run). The track script assigns most sorter-list wires
  to its "other" class.
- The top's mutant bar: 25 of 30 against 26, and 18 of 20 in control
  logic (`signoff/pending`). The equivalence proof leaves all five
  survivors undecided within its limit. None of them can change a port
  under traffic that the interface specification allows, so no test can
  catch them:
  - Mutant 8 holds the divider's saturation flag low from stage 3 on.
    Each cell's energy-time term is at most eight times its energy, so the
    time division saturates only when the sum is exactly eight times the
    energy sum. The unsaturated digits are then all ones, which is the
    saturated value (4095). The `protocol` run drives this case on every
    stream. The depth fraction is below 16 whenever a start layer is
    found, and a record without one has zero depth and time.
  - Mutant 12 drops the reset of one shadow word. Its clock gate is open in
    reset and its input register is cleared in the first reset cycle, so
    the word is zero from the second cycle on. Every configuration word is
    also sent again before the commit that follows any reset.
  - Mutant 16 forces the order-queue write of partition 1. The write lands
    on the first free entry, which the next push writes before it is read.
    It could reach a waiting event only with 31 events queued, and the
    window rules allow at most 18.
  - Mutant 22 holds one register file's read enable high. The operand
    selects and the scanner's data register take the macro output only in
    the cycle after an enabled read.
  - Mutant 28 counts every lane-0 update as a pair. It changes only the
    count field of the profile word, which no scanner reads.
- The lane merge's pair flag sets the count field of each profile word,
  which the bank queues add up and the register files store but no
  scanner reads. Synthesis keeps the field; the RTL is frozen with it.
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
- The top's faults (scan chains, flat timing's parasitics, the bus
  plan's track count and the rest) ran against run top_route_5's final
  database and all failed as they should (`signoff run --only faults`).
  On runs top_route_6's and top_route_7's, 9 of 10 did, and the
  track-count fault errored as above.
- Weaknesses seen: the top's stitch script repeats the partition's
  chain-building loop; the scan swap finds synchronizers by instance name;
  a scan that starts up to three cycles early is not caught by the bench;
  the reset simulation tests the power-up reset only.
