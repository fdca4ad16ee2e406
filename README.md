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

The picture is the routed top of run top_route_11: the six partitions, the
spine between the two rows with the record, sorter, host and reset
regions, the stream stations in the strips, the stream runs straight on M7
over the partitions and the tower stages at both ends of the spine. The
routed partition is in `runs/part_final.png` (run part_route_5). The
partition's figures come from run part_route_5 (commit bcb60ae), which
passes its own sign-off. The top's come from run top_route_11, built with
the files of commit b21d967 on the partition of run part_route_4 (commit
c455236), whose fixes in run part_route_5 lie inside the partition only;
its sign-off, flat timing and checks ran at commit d74d104 with
`--record`. Neither level has yet come from one `make signoff` run. Each
record in `runs/` describes its run.

## Targets and results

The targets are the specification's. Each result names the run that
measured it; `runs/runs.rst` lists the runs and their records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition sign-off at its own level | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part_route_5 |
| Trigger clock, partition (slow / fast corner, 5% OCV, 30 ps) | 1.0 GHz, slack >= 0 | setup +129.8 ps, hold +10.8 ps, both modes, three corners | part_route_5 |
| Trigger clock, top | 1.0 GHz, slack >= 0 | setup +55.8 ps (SS), hold +3.5 ps (FF), both modes, three corners: met (run top_route_10: setup +12.8 ps, hold -3.2 ps) | top_route_11 |
| Top routed, GDS, sign-off run | SIGNOFF PASS | GDS with 4 router violations (M6 shorts of two nets whose routed-ECO buffers sit in south-row channels); whole sign-off run: SIGNOFF FAIL, 19 checks pass; routing, drc, lvs (those two nets), clocks (port skew 50.4 ps against 50), electrical (2 pins) and mutants open; faults errored on the track-count fault, which needs the count to pass without it; structure, slack and levels failed on stale entries (the candidate word's allowance and the slack row, both mended after the run, and the levels check read the partition of run part_route_4): open | top_route_11 |
| Flat timing, both levels | slack >= 0 | setup +55.8 ps (slow), hold +15.4 ps (slow) and -6.9 ps (fast, 35 endpoints: stream stations 0 and 1 into partitions 0 and 1, -6.9 and -1.9 ps); run on the partition of run part_route_4: open (run top_route_10: setup +11.6 ps, hold -2.3 ps) | top_route_11 |
| Static IR drop, top | 2% (sign-off) | 1.59% | top_route_11 |
| Spine tracks, bus plan | <= 60% of usable | 46.0 to 62.1% of 803 with bus wires on M2 and M3 counted, one cut over (column 0's west edge, where the tower's west stage sits): open (run top_route_10 counted so: 56.4 to 83.8%, five cuts over) | top_route_11 |
| Event interval, sustained workload | <= 25 cycles | 25.00 | bench `workload` |
| End cycle to last candidate word | <= 200 cycles | 176; 196 for six windows starting in one cycle | bench, all runs |
| Last cell to last candidate word | <= 200 (requirements) | 311: not met, by design (see specification section 5.2) | bench `workload` |
| Tower bus latency | exactly 2 cycles | 2 | bench, all runs |
| Stream port to partition first register | <= 5, equal for all six | 3 for all 600 bits | stream-latency trace, top_place_1 |
| Partition starting utilization | 53% | 53.1% at the frozen outline (58% final with the hit count and the 16 ps hold margin) | part_route_2, part_route_5 |
| Static IR drop, partition | 1% | 0.94% | part_route_5 |
| SLVT share | <= 32% of cells, clock cells LVT | partition 13.6%, top 0.0%, all flops and clock cells LVT | part_route_5, top_route_11 |
| Partition cells (plan) | 26,000 (limit 52,000) | 44,810 at synthesis with the hit count, 51,600 final | part_route_5 |
| Top's own cells (plan) | 14,000 (limit 28,000) | 21,654 at synthesis | top_route_11 |
| Coverage | 90% lines and branches | top 99.7% / 98.0%; partition 100% / 100% | sign-off coverage (commit 245bcd2), part_route_5 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 16 of 20; top 25 of 30 (open, every survivor's reason in `signoff/pending`), 18 of 20 | part_route_5; sign-off mutants at the top (commit 245bcd2) |
| Scan chains | 4 per partition, 8 at the top | partition 1,721 / 1,720 / 1,720 / 1,720; top 6 x 6,881, 5,301 and 207 (with run part_route_4's partition); all shifted in simulation | part_route_5, top_route_11 |
| Clock tree, partition (slow) | (no bar) | insertion 256 ps mean, skew 42.6 ps, slew 51.5 ps | part_route_5 |
| Clock tree, top (slow) | port registers within 50 ps of the mean | insertion 476.1 ps mean, skew 96.7 ps (clock report), 3,451 hold buffers at the tree stage (7,680 in run top_route_10); clock slew 35.8 ps against 60 ps; port skew 50.4 ps at SS, 7 of 1,242 port registers over: open | top_route_11 |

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

`make signoff` rebuilds both levels from a clean checkout to GDS: the
partition's flow on all threads, then its sign-off and checks on
`PART_CORES` (3) beside the top's flow on `TOP_CORES` (11), then the bus
plan's track count and the top's sign-off beside flat timing, the top's
final checks, the stream-latency trace and the four-state reset
simulation. Each sign-off runs with `--record` into `build/signoff/`, and
each step writes PASS or FAIL with its log into `build/signoff_steps/`; a
sign-off step passes only on SIGNOFF PASS. It has not yet run to its end
in one go. In this round the partition's flow took 51 minutes on 6
threads and the top's about 1 hour 55 minutes on 8 (runs part_route_5 and
top_route_11), and a sign-off about 35 minutes at each level.
`make handoff` writes both levels' views and a manifest from the
signed-off databases into `build/handoff/` (about 6 minutes).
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

Closed: the partition, with the hit count in its RTL, is routed to GDS on
its frozen outline and passes the whole sign-off at its own level (run
part_route_5, SIGNOFF PASS, 28 checks, figures in `runs/signoff.csv`). Its
chains shift in simulation and its VT mix and clock tree are reported. At
the top, run top_route_11 meets setup (+55.8 ps) and hold (+3.5 ps) at all
three corners in both modes at sign-off, its IR drop is 1.59% against 2%,
its clock slew meets the limit, its eight chains shift in simulation, and
size, placement, design, crossings, grid, equiv, parasitics, corners,
macros, bench, power, coverage, gatesim, ir, rtl, exceptions, constrained,
sdc and goals pass. CI passes from a clean clone.

Open at the top, each in `signoff/pending` with its figure, or below:

- Routing, LVS and DRC: two nets (`net13643`, `net13647`) that the routed
  ECO's slew repair buffered into south-row channels short to the
  channels' VSS straps on M6 (4 router markers, 1 LVS short, 2 DRC
  markers). The router's violations of run top_route_10 at the strap at
  x 466.4 um are gone.
- Port skew 50.4 ps against 50 ps at 7 of 1,242 port registers (`clocks`),
  from the clock feed's early port branches.
- Slew: 2 pins over 0.32 ns at SS (`electrical`; 95 in run top_route_10).
- Flat timing: hold -6.9 ps at the fast corner on stream stations 0 and 1
  into partitions 0 and 1 (35 endpoints), although the top's own sign-off
  with the partition's views meets hold there. A hold ECO on the routed
  database repaired run top_route_10's FF hold from -3.2 to +4.9 ps in a
  trial, and the cause of its first trial's EST-0104 is found
  (`runs/hold_eco_trial.rst`), but its scripts are not yet in the flow.
- Bus tracks: one cut over 60% (62.1% at column 0's west edge, where the
  tower's west stage sits), with bus wires on M2 and M3 now counted, so
  the sign-off's track-count fault cannot be judged (`faults`).
- Mutants at the top: 25 of 30 against 26; every survivor's reason is in
  `signoff/pending`.
- No `make signoff` has yet run in one go from a clean clone; the
  partition and the top above come from separate clones and the top's
  partition is run part_route_4's.
- By design: the latency from an event's last cell (311 cycles against
  200, specification section 5.2), and the distinct-address burst into
  one bank slice, which drops updates and flags them (design review S1).
