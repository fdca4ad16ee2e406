# Sundowner-SDF

Sundowner-SDF is the late-shower start-depth finder of an endcap calorimeter
Level-1 trigger, one per 120-degree sector, in ASAP7 at 1.0 GHz. Six
time-multiplexed cell streams feed six copies of one hardened partition
(`sdf_part`), each with eight two-port 128x64 SRAMs. A partition accumulates
a longitudinal profile per seed cluster, scans it for the shower start,
the energy-weighted time and the hit count, and sends one record per
cluster. The top (`sdf_top`) keeps the four deepest qualifying clusters of
each event and sends them in event order on a 64-bit candidate stream. It
also holds the AHB-Lite register port and passes the 288-bit tower-sum bus
from west to east through exactly two flop stages.

![Routed top: six partitions in two rows, the spine between them](runs/top_final.png)

**Release 1.3.** Every figure below comes from run release_4 (record
`runs/release_4.rst`), and the picture is that run's routed top. It is one
`make signoff` from a clean clone of commit 357a577 with an empty build
folder, the hold ECO on the top's final database one of its steps, with
no step run by hand (4 hours 19 minutes on 15 cores). Later commits
change documents, run records and this file. Since release 1.2 the hold
ECO times paths from input ports against the register that sign-off takes
as each clock's reference at each corner, and buffers a scan input port
that the scan stitch leaves on a flop; both flows repeated run
release_3's databases byte for byte.

The partition is signed off (SIGNOFF PASS), with run part_route_5's
figures. The top's sign-off ended SIGNOFF OPEN, with 28 checks passing and
mutants the one open check. Flat timing of both levels passes. `make
handoff` ran on this release.

## Targets and results

The targets are the specification's; `runs/signoff.csv` holds the
recorded sign-off figures of both levels.

| Target | Limit | Result (run release_4) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +129.8 ps (SS), hold +10.8 ps (FF), IR drop 0.94% |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: mutants open; 28 checks pass |
| Top timing at 1.0 GHz, both modes, three corners | slack >= 0 | setup +71.5 ps (SS), hold +5.0 ps (FF) |
| Flat timing, top and six partitions | slack >= 0 | setup +71.5 ps, hold +21.6 ps (slow), +1.9 ps (fast) |
| Routing, DRC, LVS, slew and capacitance, top | clean | 0 router markers, 0 DRC markers, LVS clean, 0 pins over |
| Static IR drop | 1% partition, 2% top | 0.94%, 1.59% |
| Port registers from the mean clock arrival | 50 ps | 28.8 ps at SS |
| Spine bus tracks | <= 60% of usable | 29.9 to 53.9% |
| Event interval, sustained workload | <= 25 cycles | 25 |
| End cycle to last candidate word | <= 200 cycles | 176 (196 for six windows starting in one cycle) |
| Last cell to last candidate word | <= 200 cycles | up to 325 (345 for the last of six windows that start in one cycle), not met by design (specification section 5.2) |
| Tower bus latency | exactly 2 cycles | 2 |
| Stream port to partition first register | <= 5, equal on all six | 3 for all 600 bits |
| Partition starting utilization | 53% | 53.1% (57.7% final) |
| Cells, partition / top's own (plan 26,000 / 14,000) | 52,000 / 28,000 | 44,810 / 22,364 at synthesis |
| SLVT share, clock cells and flops LVT | <= 32% | partition 13.6%, top 0.0%; all LVT |
| Coverage, lines and branches | 90% | top 99.7% / 98.0%, partition 100% / 100% |
| Mutants, all and control | 85% of 30, 70% of 20 | partition 28 and 16; top 25 (not met) and 18 |
| Scan chains | 4 per partition, 8 at the top | partition 1,721 / 1,720 x 3; top 6 x 6,881, 5,301, 333; all shift in simulation |

## Test command

```
make ci
```

`make ci` runs what CI runs (`.ci/run` calls it): the sign-off command's
`lock`, `design` and `bench` checks on both levels and its `coverage` and
`mutants` at the top, the partition's flow through placement, the
project's floorplan and scan check and VT share, the four-state reset
simulation, and `signoff run --early` on the placed partition and the
synthesized top. It ends with `N passed, N failed` and takes about 13
minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
scripted hold ECO on the top's final database (`make top-hold-eco`) and
signs both levels off (4 hours 19 minutes in run release_4); `make
handoff` then writes the views of both levels with a manifest into
`build/handoff/` (5 minutes). Nothing built is committed.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: `signoff run signoff/sdf_part.toml` and
`signoff run signoff/sdf_top.toml`. Only SIGNOFF PASS is signed off. It
also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`,
default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator 5, Icarus Verilog, Python 3 and Tcl. No kit file is kept here.

## What is closed and what is open

Closed: the partition, signed off at its own level with every own check
passing; at the top, every sign-off check but mutants: setup and hold at
every corner in both modes, port skew and clock slew, routing, DRC and
LVS, slew and capacitance, IR drop, power grid, equivalence, gate-level
simulation, crossings, coverage, faults and the levels check; flat timing
of both levels; the bus-track count, scan chains, VT share, stream latency
and four-state reset checks. CI passes from a clean clone.

Open, each in `signoff/pending` or listed here with its figure and cause:

- Mutants at the top, 25 of 30 against 26 (pending list). The five
  survivors were each read against the RTL and the interface
  specification, and none can change a port under traffic that the
  specification allows; the reasons are on the pending list.
- By design: the latency from an event's last cell (its bound in the
  specification, section 5.2, against 200) and the distinct-address burst
  into one bank slice, which drops updates and flags them (design review
  S1).
- The hold ECO's path when nothing is under its margin has not run. The
  scan stitch still joins a chain's first flop straight to its port after
  the ports were buffered; the hold ECO buffers such a port
  (`scan_in[7]` in runs release_3 and release_4). Mending the stitch
  reruns the top from placement.
- The flow's repairs before the hold ECO (after the tree, the routed ECO)
  time the ports against the register that the SDC picks before the
  parasitics, with all corners loaded: up to 23.4 ps (slow) and 9.7 ps
  (fast) later than sign-off's, so they leave input hold short by that
  much; the hold ECO makes up for it.
- Flat timing reads hold out of partition 2 at the fast corner 3.1 ps
  below sign-off on the views (+1.9 against +5.0 ps).
- The routed ECO's hold repair varies with the views: 746 buffers and a
  stall on a scan input between sorter branches in run release_2, 77 and
  no stall in runs release_3 and release_4. Each time the routed ECO's
  own reroute left hold at FF under zero (-11.2 ps in release_2, -4.6 ps
  in release_3 and release_4), which the hold ECO mended.
- In a run on a partition netlist that is not the signed-off one, the
  top's detailed route left one short on M6 at partition 3's east edge: a
  net climbed to M7 on a track over the partition, and its M6 jog to
  that via crossed the edge (`runs/release_3.rst`). Runs release_3 and
  release_4 have no router fault, but nothing in the flow keeps such vias
  off a partition's edge.

`doc/` holds the specification, the interface specification, the bus
plan, the design review and the integration notes; `runs/` holds the run
table and records.
