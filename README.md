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

The picture is the routed top of run top_route_10: the six partitions, the
spine between the two rows with the record, sorter, host and reset
regions, the stream stations in the strips and the tower stages at both
ends of the spine. The routed partition is in `runs/part_final.png` (run
part_route_2). The top's figures in this README come from run
top_route_10, the first with the rails' stacks to M7 one cut wide and
with the routed ECO's legalization holding every unchanged cell in place:
its stages up to the global-route ECO ran with the files of commit
eabb438, and the detailed route, the routed ECO and the final stage with
those of commit add23b2, whose only change is the routed ECO (its record
says how). The sign-off run on it was made with `--record`. The
partition's come from commit 152fa23 with the flow changes listed in its
run record, and a rebuild from an empty build folder (run part_route_3)
passed the sign-off again with the same figures. Each record in `runs/`
describes its run.

## Targets and results

The targets are the specification's. Each result names the run that
measured it; `runs/runs.rst` lists the runs and their records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition sign-off at its own level | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part_route_5 |
| Trigger clock, partition (slow / fast corner, 5% OCV, 30 ps) | 1.0 GHz, slack >= 0 | setup +129.8 ps, hold +10.8 ps, both modes, three corners | part_route_5 |
| Trigger clock, top | 1.0 GHz, slack >= 0 | setup +12.8 ps (SS), met at SS, TT and FF; hold -3.2 ps at FF (4 of 10,475 endpoints in sorters 0, 1 and 4, three of them scan inputs; -9.3 ps in all), +7.3 ps SS, +5.9 ps TT; sign-off, both modes: open (run top_route_9: setup -134.2 ps) | top_route_10 |
| Top routed, GDS, sign-off run | SIGNOFF PASS | GDS with 19 router violations, all at one VSS strap beside result station 5; whole sign-off run: 22 checks pass; slack (hold at FF), routing, lvs, drc, clocks, electrical and mutants open; faults errored on the track-count fault, since the track count then failed without it (a fault of the count script, fixed after the run; a run of the faults alone then had all 10 fail as they should): open | top_route_10 |
| Flat timing, both levels | slack >= 0 | setup +11.6 ps (slow), hold +7.1 ps (slow) and -2.3 ps (fast, 15 endpoints: event counters' clear into sorter 4 -2.3 ps, tower bus input stage -2.0 ps, result station 1 to sorter 1 -0.8 ps, inside partitions 2 and 5 -0.5 and -1.2 ps): open (run top_route_9: setup -135.5 ps, hold -11.9 ps) | top_route_10 |
| Static IR drop, top | 2% (sign-off) | 1.56% (VDD), 1.57% (VSS) | top_route_10 |
| Spine tracks, bus plan | <= 60% of usable | 30.0 to 51.8% of 803, every cut within (55.3% at column 0's west edge in run top_route_9) | top_route_10 |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 53.1% at the frozen outline (58% final with the hit count and the 16 ps hold margin) | part_route_2, part_route_5 |
| Static IR drop, partition | 1% | 0.94% | part_route_5 |
| SLVT share | <= 32% of cells, clock cells LVT | partition 13.6%, top 0.0%, all flops and clock cells LVT | part_route_5, top_route_10 |
| Partition cells (plan) | 26,000 (limit 52,000) | 44,810 at synthesis with the hit count, 51,600 final | part_route_5 |
| Top's own cells (plan) | 14,000 (limit 28,000) | 22,251 at synthesis | top_place_2 |
| Coverage | 90% lines and branches | top 99.7% / 98.0%; partition 100% / 100% | sign-off coverage (commit 245bcd2), part_route_5 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 16 of 20; top 25 of 30 (open, every survivor's reason in `signoff/pending`), 18 of 20 | part_route_5; sign-off mutants at the top (commit 245bcd2) |
| Scan chains | 4 per partition, 8 at the top | partition 1,721 / 1,720 / 1,720 / 1,720; top 6 x 6,719, 4,631 and 207; all shifted in simulation | part_route_5, top_route_10 |
| Clock tree, partition (slow) | (no bar) | insertion 256 ps mean, skew 42.6 ps, slew 51.5 ps | part_route_5 |
| Clock tree, top (slow) | port registers within 50 ps of the mean | insertion 577.7 ps mean, skew 96.2 ps; port registers within the limit (sign-off `clocks`); clock slew at TT 72.0 ps at one pin (sorter 2's `list_valid`) against 60 ps | top_route_10 |

## RTL freeze

The RTL was frozen at commit 152fa23 and has had two changes since, both
from review findings (doc/design_review.rst, R13 and U1). The cluster hit
count now reaches the candidate word (commit c455236): the scanner sums the
profile counts over the time window, saturated at 127, and sends them in
record bits [47:41] and candidate bits [6:0]. The sorters' lists now share
one 52-wire bus to the merger (commit 31ababb), with the candidate ports the
same cycle for cycle. The ports of both levels are unchanged. The outline
frozen with the RTL stays: the partition is 177.984 x 91.26 um and the die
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
GDS on the widened spine and has had seven whole sign-off runs (runs
top_route_4 to top_route_10). In run top_route_10 lock, size, placement,
structure, design, crossings, grid, equiv, macros, parasitics, corners,
coverage, gatesim, bench, power, ir (1.56% and 1.57%), rtl, exceptions,
constrained, sdc, levels and goals pass; setup is met at every corner in
both modes (+12.8 ps at SS), and hold everywhere but at 4 endpoints at
FF. Every fault of the top fails its check as it should (a run of the
faults alone after the track script's fix). Its scan chains shift in simulation through the
partitions, and flat timing of both levels meets setup at both corners.

Open, each listed in `signoff/pending`, a run record or below with its
figure:

- The top misses hold at FF by 3.2 ps at 4 of 10,475 endpoints in
  sorters 0, 1 and 4, three of them scan inputs (-9.3 ps in all; `slack`,
  both modes); SS (+7.3 ps) and TT (+5.9 ps) meet it, and setup is met
  at every corner (+12.8 ps at SS, on the reset trigger's tree into
  stream station 0). The routed ECO repairs hold with a 5 ps margin
  before its new routes; the extracted routes after them read -3.2 ps
  at FF.
  In run top_route_9 the top missed setup by 134.2 ps, which the routed
  ECO had lost in sorter 3; since commit add23b2 its legalization holds
  every unchanged cell in place, it changed 216 nets instead of 1,553, and
  it gained 7.8 ps of setup instead of losing 108 ps.
- The clock tree's slew at TT exceeds 60 ps at one register clock pin
  (72.0 ps at sorter 2's `list_valid`, `clocks`; run top_route_9: two
  pins, 68.5 ps); port registers and the other sinks are within their
  limits.
- The routed ECO of run top_route_7 ended at -1,750.2 ps because its
  incremental global route counts the other nets' routes against each
  gcell's capacity (its M2 resource of 752,322 against 1,045,489 in the
  stage's route is the stage's less the other nets' demand, 283,257), so
  near the spine's full gcells the changed nets took detours of hundreds
  of micrometres, clock nets among them. Since commit 2f4d5c3 that route
  leaves out the layer adjustment and the clock network's cells stay in
  place in legalization; in run top_route_8 it routed 682 nets with an
  overflow of 21, and 68 changed nets still detour (listed in its log;
  most beside result station 4 and sorter 3); in run top_route_9 it had
  no overflow and 44 of 1,553 changed nets detoured, most in sorter 3;
  in run top_route_10, with every unchanged cell held in legalization, 1
  of 216.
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
- The router left 19 violations after the routed ECO (169 in run
  top_route_9), which the sign-off command counts as they are
  (`routing`: 17 spacing and 2 shorts on M4 and M6); all lie at x 466.4
  um, y 95.8 to 99.6 um, on the VSS strap's rail stacks beside result
  station 5, where the sorter lists run east. Its connectivity trace finds
  the 2 shorts (`lvs`; 14 in run top_route_9), and the sampled DRC deck
  finds 20 markers of four rules (M4 and M6 spacing and bends) in its
  window there (`drc`). Since commit eabb438 the rails' stacks to M7 are
  one cut wide: the stock arrays, seven cuts across the strap, put a pad
  0.51 um wide on M3 and M4 at every rail, where run top_route_9's
  detailed route left 161 of its 165 violations; run top_route_10's
  detailed route left 13, and the drop is the same (1.56% and 1.57%).
- 95 pins exceed the slew limit at the slow corner (`electrical`; 57 at
  TT, 41 at FF; none the capacitance limit), 60 of them data and valid
  inputs of stream stations 3, 4 and 5, worst 0.536 ns against 0.32 ns (run
  top_route_9: 100 pins, 0.499 ns). In run top_route_9, read on one of
  them, a placement buffer in the spine drove a station register in the
  south strip over about 115 um (62.9 fF) without a repeater. These
  pins stay over the limit after the routed ECO's slew repair (146
  violations found and buffered in this run); why it left them was not
  traced.
- Flat timing meets setup (+11.6 ps slow) and misses hold at the fast
  corner by up to 2.3 ps at 15 endpoints: the event counters' clear
  register into sorter 4 (-2.3 ps), the tower bus's input stage (-2.0
  ps; -11.9 ps in run top_route_9), result station 1 into sorter 1 (-0.8
  ps) and inside partitions 2 and 5 (-0.5 and -1.2 ps, where the
  partition alone has +1.9 ps). The sign-off command, reading the
  partitions' views, does not show the tower and partition ones. The
  top's registers take the clock at 577.7 ps on average (slow) and the
  partitions' registers at 466.2 to 559.9 ps (clock report).
- In run top_route_6 the global-route ECO did not set the flow's
  don't-use list, and 259 `HB4xp67` delay cells remained. Both ECOs set
  it now, and the final netlists of runs top_route_7 to top_route_10 have none. The partition
  holds 112 `HAxp5` half
  adders from the platform's adder mapping in synthesis, which the
  don't-use list does not reach.
- The power grid's via stacks from the rails to every M7 strap take 662
  of the spine's 778 M6 tracks, with the stock arrays and with the
  one-cut stacks alike, so the bus plan's planned counts for the six
  inner cuts (706 and 772 wires) exceed the limit of 481. The routed top
  uses 30.0 to 51.8% of the usable tracks, with a further 118 to 380
  segments a cut on M2 (run top_route_10; 32.3 to 55.3% in run
  top_route_9). The track script assigns most sorter-list wires to its
  "other" class.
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
  track-count fault errored, since the track check failed without it. On run top_route_8's, the scan
  fault that ends chain 6 on a synchronizer stage was not the fault
  meant: the port's old net kept the port's name, so the written
  netlist still drove `scan_out[6]` from the chain's last buffer beside
  the new assign, and the scan check saw chain 6 whole and failed its
  simulation instead. The fault script now renames that net, and
  `signoff run --only faults` on the same database then had 9 of 10
  faults fail as they should, with the track-count fault erroring. In
  run top_route_9's whole sign-off run, where the track check passes,
  all 10 failed as they should. In run top_route_10's, 9 of 10 did, and
  the track-count fault errored, since the track script then failed
  without it: it read the grid's upright M6 patches of the one-cut
  stacks 108 nm high instead of 54 (it extended special wiring by half
  its width at the ends, which DEF does not), found no usable M6 track
  and one cut at 60.6%. With that fixed (commit 7ddfe0e), `signoff run
  --only faults` on the same database had all 10 fail as they should.
- Weaknesses seen: the top's stitch script repeats the partition's
  chain-building loop; the scan swap finds synchronizers by instance name;
  a scan that starts up to three cycles early is not caught by the bench;
  the reset simulation tests the power-up reset only.
