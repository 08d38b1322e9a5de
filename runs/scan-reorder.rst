Scan chains reordered by clock leaf
===================================

In the first full pass, 1,537 of the hold buffers drove a scan input and
827 more fed one, and 139 of the 153 hold misses at sign-off were scan
inputs. The chains were stitched by location before the clock tree, so
neighbours on a chain sat on different clock leaves, often under different
clock gates, with up to 80 ps of skew between them.

The clock stage now reorders each chain after the tree and before timing
repair (``scan_reorder`` in ``flow/lib/scan_order.tcl``): a chain keeps its
flops, so the balance stays, and takes them leaf by leaf, each leaf's flops
in their old order and the leaves in the order of their first flop. It then
writes the new order to ``reports/scan_order.txt`` (at first it rewrote the
stitch report ``reports/scan_chains.txt``, so a second run of the clock stage
in one build started from the reordered chains). The run took the placed database of
the first full pass through ``clock.tcl`` and ``global_route.tcl`` into a
build folder of its own, on four threads:

::

  scan reorder: 16 chains, 2796 leaf changes along them, 32 unloaded buffers removed
  [INFO RSZ-0046] Found 923 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1362 hold buffers.

==============================  ================  ================
Figure                          By location       By clock leaf
==============================  ================  ================
hold endpoints before repair    2,111             922
hold TNS at FF before repair    -19,260 ps        -10,673 ps
hold buffers, clock stage       2,772             1,362
hold buffers, global route      258 + 282         93 + 132
setup at SS, global route       +1.2 ps           +1.0 ps
hold at FF, global route        -0.8 ps (1)       0.0 ps
cells, global route             51,128            49,360
cell area, global route         8,896.8 um2       8,767.8 um2
utilization with the RAMs       63.6%             62.9%
global-route wire length        440,095 um        453,757 um
overflow                        0                 0
==============================  ================  ================

The chains pass the shift simulation on the global-route netlist
(``SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles``) and the
floorplan check's chain section (783 to 784 flops, ring chain 148). The
order costs 3% more global-route wire, because a chain now jumps between
leaves.

Its detailed route (``route.tcl``, 12 threads, passes kept in
``route_passes/``) left after the first pass nearly what the old order
left, so the 1,768 cells fewer do not ease the router:

::

  [INFO DRT-0199]   Number of violations = 13982.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    221      0    196      0     17      0     23      0
  EOL                  0    316      0     57      0     90      0     15      0      0      0      1
  Metal Spacing       56    263      0    777      0    430      0    158      0     27      0      1
  Recheck             21   3329      0   2230      0    669      0    125      0     16      0      2
  Short                0    610     21    218     15    298     29    141      6     41      2     20
  eolKeepOut           0   2733      0    250      0    477      0     75      0      3      0      3
  [INFO DRT-0267] cpu time = 11:20:16, elapsed time = 01:08:34, memory = 17733.66 (MB), peak = 20233.98 (MB)

The old order left 14,109 after its first pass. The second pass, which
rips up every net again at another offset, took 104 minutes and cut the
markers to 1,227, so the router does converge on this block, and the time
of each pass is what binds:

::

  [INFO DRT-0199]   Number of violations = 1227.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      1      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0     63      0     32      0      4      0      2      0
  EOL                  0     39     12      0      7      0      1      0      0      0      0
  Metal Spacing       11     43    172      0     21      0     20      0      1      0      1
  Recheck             13    257    176      0     18      0      0      0      0      0      0
  Short                0     20     27      1      9      0      0      0      0      0      0
  eolKeepOut           0    195     41      0     37      0      3      0      0      0      0
  [INFO DRT-0267] cpu time = 19:24:04, elapsed time = 01:44:17, memory = 19376.32 (MB), peak = 22813.46 (MB)

The third pass (another rip-up of every net) was running when this record
was written, and the route was stopped there. The passes after it repair
only at the markers. From the global route, a full route is therefore
about four hours on 12 to 14 threads before the repair passes.
