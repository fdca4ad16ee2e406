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

The picture is the routed top of run top_route_8: the six partitions, the
spine between the two rows with the record, sorter and host regions, the
stream stations in the strips and the tower stages at both ends of the
spine. The routed partition is in `runs/part_final.png` (run
part_route_2). The top's figures in this README come from run
top_route_8, the first with the south record regions half their width
west of the north ones, M7 strap pairs at the channel ends and a routed
ECO whose incremental route leaves out the layer adjustment: its
floorplan to detailed route ran with the files of commit 1b8a8fb, its
routed ECO and final stage with those of commit 2f4d5c3, and the
sign-off run on it was made with `--record`. The scan fault's script
changed after the run (see below). The partition's come from commit 152fa23 with the flow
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
| Trigger clock, top | 1.0 GHz, slack >= 0 | setup -157.5 ps (TNS -15.94 ns, 216 endpoints, all on the reset trigger's synchronous reset into the stream stations), hold -1.9 ps (FF, one endpoint), sign-off, both modes: open (run top_route_7: -1,750.2 ps and -500.2 ps; run top_route_5: -52.1 ps and -0.9 ps) | top_route_8 |
| Top routed, GDS, sign-off run | SIGNOFF PASS | GDS with 65 router violations; whole sign-off run: 21 checks pass, and clocks, ir and drc pass but for their pending rows (removed since); slack, routing, lvs, electrical and mutants open; faults failed (scan fault not the one meant, fixed since; the track check fails without its fault): open | top_route_8 |
| Flat timing, both levels | slack >= 0 | setup -157.5 ps (slow), hold -16.9 ps (slow) and -12.8 ps (fast) at the stream ports; inside the partitions -1.0 ps (fast): open (run top_route_7: -1,750.2 ps and -452.6 ps, -6.9 ps inside) | top_route_8 |
| Static IR drop, top | 2% (sign-off) | 1.56% (VDD), 1.57% (VSS) | top_route_8 |
| Spine tracks, bus plan | <= 60% of usable | 38.2 to 61.3% of 803, one cut over (column 0's west edge): open (35.6 to 70.2% in run top_route_7) | top_route_8 |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 53.1% (55.5% final) | part_route_2 |
| Static IR drop, partition | 1% | 0.93% | part_route_2 |
| SLVT share | <= 32% of cells, clock cells LVT | partition 15.0%, top 0.0%, all flops and clock cells LVT | part_route_2, top_route_8 |
| Partition cells (plan) | 26,000 (limit 52,000) | 44,018 at synthesis, 47,855 final | part_route_2 |
| Top's own cells (plan) | 14,000 (limit 28,000) | 22,251 at synthesis | top_place_2 |
| Coverage | 90% lines and branches | top 99.7% / 97.9%; partition 100% / 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | partition 27 of 30, 16 of 20; top 25 of 30 (open), 18 of 20 | sign-off mutants |
| Scan chains | 4 per partition, 8 at the top | partition 1,680 / 1,680 / 1,680 / 1,679; top 6 x 6,719, 4,631 and 207; all shifted in simulation | part_route_2, top_route_8 |
| Clock tree, partition (slow) | (no bar) | insertion 238 ps mean, skew 41.6 ps, slew 51 ps | part_route_2 |
| Clock tree, top (slow) | port registers within 50 ps of the mean | insertion 587.8 ps mean, skew 98.0 ps; port registers within 31.4 ps of the mean, none over (sign-off `clocks`) | top_route_8 |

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
GDS on the widened spine and has had five whole sign-off runs (runs
top_route_4 to top_route_8). In run top_route_8 lock, size, placement,
structure, design, crossings, grid, equiv, macros, parasitics, corners,
coverage, gatesim, bench, power, rtl, exceptions, constrained, sdc,
levels and goals pass, and `clocks` (port registers within 31.4 ps of
the mean), `ir` (1.56% and 1.57%) and `drc` pass on every item but the
pending row that listed them as open; those rows are removed. Its scan
chains shift in simulation through the partitions, and flat timing of
both levels has run at both corners.

Open, each listed in `signoff/pending`, a run record or below with its
figure:

- The top misses timing: setup -157.5 ps (TNS -15.94 ns, 216
  endpoints) and hold -1.9 ps (one endpoint at FF) at the sign-off
  command (run top_route_8). Every setup miss is the reset trigger
  synchronizer's synchronous reset into the stream stations' registers,
  one net tree of placement buffers across the die whose stages take up
  to 301 ps on the extracted routes. The global-route ECO had it at
  +22.1 ps on the global routes; on the extracted routes before the
  routed ECO it read -131.5 ps. The routed ECO repairs setup by sizing
  and pin swaps only and routes every net again in detail, and it ended
  at -157.5 ps. The placement put the trigger synchronizer in the south
  strip at (238.9, 1.6) um, so the tree climbs 235 um to the north strip
  and runs 270 um along it. Since commit cb3c694 the floorplan puts the
  reset control in a region in the middle of the spine's north half; on
  a trial copy to the global-route ECO the reset paths read +42.5 ps
  worst and +133 ps mean on the global routes (+30.5 and +67 ps in run
  top_route_8). No routed run has used it, and a repair that buffers
  this tree on the routed database has not been tried.
- The routed ECO of run top_route_7 ended at -1,750.2 ps because its
  incremental global route counts the other nets' routes against each
  gcell's capacity (its M2 resource of 752,322 against 1,045,489 in the
  stage's route is the stage's less the other nets' demand, 283,257), so
  near the spine's full gcells the changed nets took detours of hundreds
  of micrometres, clock nets among them. Since commit 2f4d5c3 that route
  leaves out the layer adjustment and the clock network's cells stay in
  place in legalization; in run top_route_8 it routed 682 nets with an
  overflow of 21, and 68 changed nets still detour (listed in its log;
  most beside result station 4 and sorter 3).
- The global route of run top_route_8 sends 248 nets round through the
  die's edge strips, each between the spine and a strip, none between
  two spine pins (run top_route_7: 327, 45 of them within the spine,
  round a column where partitions 2 and 5's sorter piles met at x 490
  um; the offset record regions since commit 9d4ee79 separate them). The
  global-route ECO ended at +22.1 ps (-78.4 ps in run top_route_7). A
  trial with the candidate output registers in a region near the east
  edge, as the architecture places them, ended its ECO at -230.3 ps
  after an incremental route that rerouted 4 of 5,152 changed nets; not
  traced, and not taken into the flow (run top_route_7's record), so
  those registers stay with the merger.
- The router left 65 violations (262 in run top_route_7's stage and 152
  after its ECO), which the sign-off command counts as they are
  (`routing`): 27 at the spine's west end beside the `tower_in` pins
  (x 1.7 to 3.2 um, shorts and spacing to the supplies on M2 and M3)
  and 22 beside result station 4, where the routed ECO's changed nets
  detoured; 4 of them are shorts (`lvs`). The west-end markers lie on
  the die's first M7 strap pair (VSS at x 1.73 to 2.27 um, VDD at 2.75
  to 3.30 um), whose stacks from every rail put M3 pads in the path of
  the `tower_in` wires from the west edge (read from the markers, not
  tested); moving that pair in from the
  edge has not been tried.
- 60 pins exceed the slew limit at the slow corner (`electrical`; none
  the capacitance limit): the inputs of five scan-out port buffers,
  which the routed ECO inserts after its slew repair, worst 0.712 ns; 19
  placement buffers, three of them on the reset trigger's tree; and 36
  other cells. Since commit 56b88d0 the routed ECO inserts the port buffers
  before its slew repair; no run has used it yet.
- The routed top uses up to 61.3% of the usable spine tracks at column
  0's west edge, where the tower bus enters (38.2 to 52.1% elsewhere), so
  the `faults` check's `spine_crowded` fault cannot be judged: the track
  check fails without it.
- Flat timing misses hold at the stream input ports (stream 1 -16.9 ps
  at the slow corner, -12.8 ps at the fast; four other streams miss at
  one corner or both) and at the tower bus's input stage (-10.7 ps),
  which the sign-off command, reading the partitions' views, does not
  show; inside two partitions hold reads -1.0 ps at the fast corner,
  where the partition alone has +1.9 ps.
- In run top_route_6 the global-route ECO did not set the flow's
  don't-use list, and 259 `HB4xp67` delay cells remained. Both ECOs set
  it now, and runs top_route_7's and top_route_8's final netlists have none. The partition
  holds 112 `HAxp5` half
  adders from the platform's adder mapping in synthesis, which the
  don't-use list does not reach.
- The power grid's via stacks from the rails to every M7 strap take 662
  of the spine's 778 M6 tracks, so the bus plan's planned counts for the
  six inner cuts (706 and 772 wires) exceed the limit of 481. The routed
  top uses 38.2 to 61.3% of the usable tracks, with a further 120 to 316
  segments a cut on M2 (run top_route_8). The track script assigns most
  sorter-list wires to its "other" class.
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
  track-count fault errored as above. On run top_route_8's, the scan
  fault that ends chain 6 on a synchronizer stage was not the fault
  meant: the port's old net kept the port's name, so the written
  netlist still drove `scan_out[6]` from the chain's last buffer beside
  the new assign, and the scan check saw chain 6 whole and failed its
  simulation instead. The fault script now renames that net, and
  `signoff run --only faults` on the same database then had 9 of 10
  faults fail as they should, with the track-count fault erroring as
  above.
- Weaknesses seen: the top's stitch script repeats the partition's
  chain-building loop; the scan swap finds synchronizers by instance name;
  a scan that starts up to three cycles early is not caught by the bench;
  the reset simulation tests the power-up reset only.
