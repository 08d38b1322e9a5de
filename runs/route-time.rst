Detailed-route pass time: profile of the first pass
===================================================

The converged route of ``runs/route-margins.rst`` took 3 h 30 min on 14
threads, and its first pass alone 59 minutes and 11 h 40 min of CPU time. With
synthesis, placement, the tree, the views and the sign-off run, a clean
``make signoff`` needs about six hours. This record looks for the cause of the
pass time before the clean run.

Progress of the first pass
--------------------------

From the router's own lines in the route-margins log (elapsed time at each
tenth of the first pass's work):

======  =======  ==============
Tenth   Elapsed  This tenth
======  =======  ==============
1       1:49     1.8 min
2       3:20     1.5 min
3       6:25     3.1 min
4       10:41    4.3 min
5       14:36    3.9 min
6       21:56    7.3 min
7       29:53    7.9 min
8       41:28    11.6 min
9       51:27    10.0 min
10      59:02    7.6 min
======  =======  ==============

The router works through its regions in interleaved batches that each cover
the whole die, so a slow tenth is not one slow place. The later tenths route
beside wires that the earlier ones have laid, and take up to seven times as
long.

Profile
-------

The first pass was started again on the route-margins global-route database
(``ROUTE_END_ITERATION=0``, 14 threads, build folder of its own), and
``perf record -F 200 -g`` sampled it for 50 seconds about three minutes into
the pass (139,587 samples); the run was then stopped. Share of samples by
function, ``perf report --no-children``:

==================================================  ======
Function                                            Share
==================================================  ======
drt::frLayer::getMinSpacingValue                    11.5%
drt::FlexGridGraph::search, expand, isExpandable    9.2%
drt::FlexDRWorker::modMinSpacingCost (via, planar)  5.3%
malloc, free and their helpers                      ~10%
kernel page faults (clearing new pages)             ~3%
drt::FlexGridGraph::initGrids, initEdges            2.1%
drt::FlexGCWorker (corner checks)                   1.6%
==================================================  ======

The time is in the router's maze search and in the spacing costs that it
marks around each shape of a region as the region is set up and as wires are
laid and taken up. About 9% of the samples fall on addresses of the binary
that carry no symbol, and were not placed. The steps before the passes are
short by the log: pin access 9 s and track assignment 21 s for the whole
block.

The router's shape counts in the same log: 1,269,906 on M1 and 1,668,260
V1 cuts, the second from the follow-pin connection of the M1 and M2 rails
(``add_pdn_connect -layers {M1 M2}`` in ``flow/fcl/pdn.tcl``, the plan of
the kit's own grid); M2 to M6 hold 98,335 shapes or fewer each.

Conclusion
----------

The profile shows the router's ordinary work, made long by the number of
wires and their conflicts in each region: 567,340 vias and 350,175 um of wire
after the first pass, and 14,105 markers to repair. Earlier attempts on the
same outline (``runs/route-dense.rst``) changed the layer adjustments and the
cell padding, which moved markers between layers but left the first pass
near an hour. No cause was found that a change in the flow could remove
without a new trial, and none was made: the flow was left as it is.

The clean run (``make signoff`` at commit 21ec8dd from an empty build folder,
route on 14 threads) was started at once, so that it can continue stage by
stage from its build folder where a working session ends inside it.

Clean run, first part
---------------------

``scripts/timed_make.sh signoff`` at commit 21ec8dd from an empty build
folder; stage times from ``scripts/stage_times.py`` on its log (minutes):
synthesis 1.5, floorplan and grid 1.1, global placement 5.8, scan 0.4,
detailed placement 2.2, clock stage 7.5, global route 8.6, detailed route
207.5 (converged: 14,196, 782 and 38 markers after passes 0, 2 and 3, and 0
after pass 4). The clock stage's scan reorder removed no port buffer (``0
unloaded buffers removed``; 32 in the route-margins run). The routed ECO
swapped two cells to RVT and added five buffers on 9 nets; its incremental
detailed route then worked through the whole block again (1,268 and 2,151
markers at the halfway marks of a pass) and had run 42 minutes when the
working session ended and stopped the run. That ECO route is the next cause
to remove: it reroutes only 9 nets but checks every region.
