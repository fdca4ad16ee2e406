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

**Release 1.0.** Every figure below comes from one `make signoff` run from
a clean clone of commit 05e2d13 with an empty build folder (run
release_1, 3 hours on 15 cores, record `runs/release_1.rst`), and the
picture is that run's routed top. The later commits change documents, run
records, the pending list and the flow's unused hold-ECO slot, which
gave way to the optional `make top-hold-eco` target that `make signoff`
does not run. The partition is signed off (SIGNOFF
PASS). The top is not: its sign-off ends SIGNOFF FAIL on port skew
(51.3 ps against 50 ps) and on the track-count fault, which cannot be
judged while the project's bus-track count misses at one cut (60.9%
against 60%), with mutants open at 25 of 30 against 26. Every other check
of the top passes, and so does flat timing of both levels. `make handoff`
built the 43 views of both levels and their manifest from that run's
databases in 4 minutes.

## Targets and results

The targets are the specification's; `runs/signoff.csv` holds the
recorded sign-off figures of both levels.

| Target | Limit | Result (run release_1) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +129.8 ps (SS), hold +10.8 ps (FF), IR drop 0.94% |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks (port skew), faults (track count); mutants open |
| Top timing at 1.0 GHz, both modes, three corners | slack >= 0 | setup +49.8 ps (SS), hold +0.8 ps (FF) |
| Flat timing, top and six partitions | slack >= 0 | setup +49.8 ps, hold +24.6 ps (slow), +0.8 ps (fast) |
| Routing, DRC, LVS, slew and capacitance, top | clean | 0 router markers, 0 DRC markers, LVS clean, 0 pins over |
| Static IR drop | 1% partition, 2% top | 0.94%, 1.59% |
| Port registers from the mean clock arrival | 50 ps | 51.3 ps at SS (52 of 1,242 registers), 39.2 ps TT, 33.4 ps FF: not met |
| Spine bus tracks | <= 60% of usable | 32.5 to 60.9% of 803, one cut over (partition 1's west edge): not met |
| Event interval, sustained workload | <= 25 cycles | 25 |
| End cycle to last candidate word | <= 200 cycles | 176 (196 for six windows starting in one cycle) |
| Last cell to last candidate word | <= 200 cycles | 311, not met by design (specification section 5.2) |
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

`make signoff` rebuilds both levels from a clean checkout to GDS and signs
them off (3 hours for release 1.0); `make handoff` then writes the views of
both levels with a manifest into `build/handoff/` (4 minutes). Nothing
built is committed. `make top-hold-eco` is a scripted hold ECO on the top's
final database for misses that its sign-off finds; `make signoff` does not
run it.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: `signoff run signoff/sdf_part.toml` and
`signoff run signoff/sdf_top.toml`. Only SIGNOFF PASS is signed off. It
also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`,
default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator 5, Icarus Verilog, Python 3 and Tcl. No kit file is kept here.

## What is closed and what is open

Closed: the partition, signed off at its own level with every own check
passing; at the top, setup and hold at every corner in both modes,
routing, DRC and LVS, slew and capacitance, IR drop, power grid,
equivalence, gate-level simulation, crossings, coverage and the levels
check; flat timing of both levels; the scan chains, VT share, stream
latency and four-state reset checks. CI passes from a clean clone.

Open, each in `signoff/pending` with its figure and cause:

- Port skew at SS, 51.3 ps against 50 ps. The clock feed sets the stream
  port branches early for input hold, judged on the placement's clock
  wire estimate; routed, the gap came out about 15 ps wider. Leads of 7%
  and 6% gave 50.4 and 51.3 ps, so the next attempt must correct the
  estimate rather than the lead.
- The bus-track count, 60.9% at partition 1's west edge (489 wires against
  481), after three changes to the spine (its height, the list bus and the
  tower stages' slots). The sign-off's track-count fault cannot be judged
  until the count passes.
- Mutants at the top, 25 of 30 against 26; each survivor's reason is on
  the pending list.
- By design: the latency from an event's last cell (311 cycles against
  200) and the distinct-address burst into one bank slice, which drops
  updates and flags them (design review S1).
- Not in `make signoff`: the hold ECO on the final database (`make
  top-hold-eco`), tried on run top_route_11's database only
  (`runs/hold_eco_trial.rst`), since release 1.0 meets hold.

`doc/` holds the specification, the interface specification, the bus
plan, the design review and the integration notes; `runs/` holds the run
table and records.
