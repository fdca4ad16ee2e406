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

**Release 1.1.** Every figure below comes from run release_2 (record
`runs/release_2.rst`), and the picture is that run's routed top. It is one
`make signoff` from a clean clone of commit 85fa4e2 with an empty build
folder (3 hours 12 minutes on 15 cores), followed in the same build
folder by `make top-hold-eco` on the top's final database and the steps
that read that database again: the bus-track count, the top's sign-off,
flat timing and the top's final checks (35 minutes). The hold ECO was
needed because the routed ECO left two scan inputs at -11.2 and -2.3 ps
at the fast corner. Commit da7e1d5 makes the hold ECO a step of `make
signoff`; a clean `make signoff` of that commit has not run. The later
commits change documents, run records and this file, and make the hold
ECO leave a final database that is already its output (commit faaa897),
which does not change a first run.

The partition is signed off (SIGNOFF PASS). The top's sign-off ends
SIGNOFF OPEN: 28 checks pass, and mutants are the one open check (25 of
30 caught against 26, each survivor on the pending list with the reason
why no test can reach it), so the top is not signed off. Flat timing of
both levels passes. `make handoff` built the views of both levels and
their manifest from that run's databases.

## Targets and results

The targets are the specification's; `runs/signoff.csv` holds the
recorded sign-off figures of both levels.

| Target | Limit | Result (run release_2) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +129.8 ps (SS), hold +10.8 ps (FF), IR drop 0.94% |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: mutants open; 28 checks pass |
| Top timing at 1.0 GHz, both modes, three corners | slack >= 0 | setup +74.5 ps (SS), hold +5.1 ps (FF) |
| Flat timing, top and six partitions | slack >= 0 | setup +74.5 ps, hold +13.8 ps (slow), +3.6 ps (fast) |
| Routing, DRC, LVS, slew and capacitance, top | clean | 0 router markers, 0 DRC markers, LVS clean, 0 pins over |
| Static IR drop | 1% partition, 2% top | 0.94%, 1.59% |
| Port registers from the mean clock arrival | 50 ps | 33.9 ps at SS, 26.8 ps TT, 23.2 ps FF |
| Spine bus tracks | <= 60% of usable | 32.4 to 52.9% of 803 |
| Event interval, sustained workload | <= 25 cycles | 25 |
| End cycle to last candidate word | <= 200 cycles | 176 (196 for six windows starting in one cycle) |
| Last cell to last candidate word | <= 200 cycles | up to 325 (345 for the last of six windows that start in one cycle), not met by design (specification section 5.2) |
| Tower bus latency | exactly 2 cycles | 2 |
| Stream port to partition first register | <= 5, equal on all six | 3 for all 600 bits |
| Partition starting utilization | 53% | 53.1% (57.7% final) |
| Cells, partition / top's own (plan 26,000 / 14,000) | 52,000 / 28,000 | 44,810 / 21,654 at synthesis |
| SLVT share, clock cells and flops LVT | <= 32% | partition 13.6%, top 0.0%; all LVT |
| Coverage, lines and branches | 90% | top 99.7% / 98.0%, partition 100% / 100% |
| Mutants, all and control | 85% of 30, 70% of 20 | partition 28 and 16; top 25 (not met) and 18 |
| Scan chains | 4 per partition, 8 at the top | partition 1,721 / 1,720 x 3; top 6 x 6,881, 5,301, 207; all shift in simulation |

## Test command

```
make ci
```

`make ci` runs what CI runs (`.ci/run` calls it): the sign-off command's
`lock`, `design` and `bench` checks on both levels and its `coverage` and
`mutants` at the top, the partition's flow through placement, the
project's floorplan and scan check and VT share, the four-state reset
simulation, and `signoff run --early` on the placed partition and the
synthesized top. It ends with `N passed, N failed` and takes about 12
minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
scripted hold ECO on the top's final database (`make top-hold-eco`) and
signs both levels off (about 4 hours, from the two parts of run
release_2); `make handoff` then writes the views of both levels with a
manifest into `build/handoff/` (5 minutes). Nothing built is committed.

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
- The hold ECO as a step of `make signoff` (commit da7e1d5) has run only
  by hand after `make signoff` of commit 85fa4e2, not inside one clean
  `make signoff`. Its path when nothing is under its margin has not run.
- The smaller port lead leaves more input hold to the repairs: the routed
  ECO put 746 hold buffers in (99 in run release_1) and stalled on one
  scan input between sorter branches, which the hold ECO then fixed.

`doc/` holds the specification, the interface specification, the bus
plan, the design review and the integration notes; `runs/` holds the run
table and records.
