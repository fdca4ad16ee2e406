.. ======================================================================
.. hold_eco_trial.rst  Hold ECO on run top_route_10's routed database
.. ======================================================================

==========================================================
Trial: hold ECO on the routed database of run top_route_10
==========================================================

Run top_route_10 missed hold at FF by 3.2 ps at 4 endpoints. An earlier
trial of a hold repair on its 6_final.odb had stopped with EST-0104 at its
first repair command. This trial found the cause and repaired hold on a
copy of that database. Its scripts are not in the repository yet, because
the flow's slot for a hold ECO takes the routed ECO's database, not
6_final.odb, and the two have not been joined.

The cause is ``remove_fillers`` on 6_final.odb. Every filler there has its
VDD and VSS pins connected (260,886 pins), and removing the fillers
disconnects them, which marks the two supply nets' parasitics stale once
parasitics have been set. The resizer's next command then stops with
EST-0104, since outside an incremental route it refuses to start with
stale nets. The routed ECO does not meet this, because its input,
5_3_fillcell.odb, has none of its fillers' supply pins connected. The
sequences tried, each about 35 seconds, are below.

=====================================================  ===============
Sequence                                               Result
=====================================================  ===============
remove_fillers, start_incremental, repair_design       EST-0104
remove_fillers, repair_design                          EST-0104
start_incremental, repair_design                       runs
remove_fillers, start_incremental, insert_buffer       EST-0104
remove_fillers before the parasitics are set           runs
=====================================================  ===============

With the fillers removed first, the repair read the flow's extracted
parasitics for each corner, inserted 34 BUFx2 at 33 endpoints under a 5
ps margin, legalized with every unchanged cell locked and rerouted the 61
nets whose pins changed and 3 nets that blocked new pins (one a clock
leaf), one cluster a run, since a detailed route of the whole die did not
fit in 12 GB. A per-net hash showed no other net's wire changed. The
sign-off command's timing and routing checks on the result gave the
figures below (ps, mode ``func``; ``shift`` gives the same hold).

======  ===========  ==========  ============  ===========
Corner  Hold before  Hold after  Setup before  Setup after
======  ===========  ==========  ============  ===========
SS      +7.3         +12.1       +12.8         +12.6
TT      +5.9         +10.1       +219.8        +219.6
FF      -3.2         +4.9        +292.8        +292.1
======  ===========  ==========  ============  ===========

The routing check found the same 19 markers before and after. Not run:
the GDS and the checks that need it (DRC, LVS, equivalence, function).
While the clusters were routed, the clocks' double spacing was lifted and
their wires were copied back, so new wires may lie at the normal spacing
from a clock wire, which the sign-off command does not flag.

Second trial: ``make top-hold-eco`` on run top_route_11
=======================================================

The two scripts are now in the flow as ``flow/sdf_top/hold_eco.tcl`` and
``flow/sdf_top/hold_eco_route.tcl``, behind the ``top-hold-eco`` target,
which works on the final database in the flow variant ``hold_eco`` and then
puts its results in place of the final files (the previous ones are kept
as ``6_final_before_hold_eco``). ``make signoff`` did not run it until
commit da7e1d5, which made it a step after the top's flow (its first
use on a release database is recorded in ``release_2.rst``). It was
run on 3 threads on a copy of run top_route_11's final database, with the
top's constraints of commit 05e2d13, whose 23 ps hold uncertainty at the
partition pins put 127 endpoints under the 5 ps margin (FF -8.9 ps, all
stream inputs of partitions 0 and 1).

The repair inserted 142 BUFx2. Their 269 changed nets made 10 clusters,
and the two nets that stood in a new pin's way and were routed again from
their own guides made two more, so 12 routing runs of 1 to 5 minutes and
a 13th that wrote the output (a first cap of 12 runs was too few and was
raised to 30). The router changed no other net's wire. The final report and GDS then ran in the variant. On the new
final SPEF, ``sta`` (not the sign-off command) reads FF hold +4.6 ps at
the worst endpoint (u_part[0]/cs_word1[41]) with the same constraints.
Not run on the result: the sign-off command, DRC, LVS and the project's
checks.
