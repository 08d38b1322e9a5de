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
rewrites ``reports/scan_chains.txt``. The run took the placed database of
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
leaves. It has not been routed in detail yet.
