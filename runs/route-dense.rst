Detailed route does not converge
================================

Four detailed routes of the six-engine block were made. Three were stopped,
and the fourth was limited to one pass. None reached a clean routed database,
so fill, the final views, the GDS and the full sign-off run are still to
come.

First route, unpadded
---------------------

The first route (``make route`` at commit 67b887b, eight threads) started
from the global-route database of ``runs/route-first.rst``, which had no
overflow. It was stopped a tenth of the way into its second pass:

::

  [INFO DRT-0199]   Number of violations = 17081.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       52    406      0   1155      0    307      0    103      0      4      0      0
  Recheck             25   3346      0   2349      0    579      0     78      0      6      0      0
  Short                0   1448     56    442     33    245     32    109      3     27      1      6
  eolKeepOut           0   3921      0    576      0    453      0     27      0      6      0      0
  [INFO DRT-0267] cpu time = 11:50:24, elapsed time = 01:33:57, memory = 17418.57 (MB), peak = 19052.28 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 17081 violations.
      elapsed time = 00:13:28, memory = 19003.18 (MB).

We binned the global-route database's cells by 5 um squares. 72 of the 653
squares held cells over 80% of their area, the worst 95 to 100%, in the east
band beside the tree RAMs, at the engines' bin registers and at two lane
ends. The placer had spread the cells to its target of 0.62, and the clock
tree, the tie cells at the RAM write masks and 2,950 hold buffers were then
legalized into the same places. Of those hold buffers, 1,537 drive a scan
input and 827 more feed one of them, so most of them serve the scan chains.

Padded placement
----------------

Cells were then padded by two sites on each side in global placement and one
in every legalization (``global_padding_sites`` and ``cell_padding_sites``
in ``flow/fcl/setup.tcl``), and detailed routing was given 14 threads. The
flow from global placement was run again into ``build/fcl``.

=========================  =================  =================
Figure                     Unpadded           Padded
=========================  =================  =================
squares over 80%, GRT      72 of 653          43 of 667
setup SS, after the tree   +7.4 ps            +0.9 ps
hold FF, after the tree    -2.4 ps            -3.3 ps
setup SS, global route     +0.2 ps            +0.2 ps
hold FF, global route      -0.4 ps            -0.2 ps (1 endpoint)
cells, global route        50,677             51,176
hold buffers               2,950              3,367
violations after pass 1    17,081             16,920
first pass                 94 min, 8 threads  57 min, 14 threads
=========================  =================  =================

The padded route was started with ``ROUTE_END_ITERATION=1`` to get a
database after one pass. The router counts its passes from 0, so it began a
second pass, and it was stopped there. The padding cut the dense squares by
40% and left the violations as they were, so local density is not their
cause.

Layer use
---------

The global router filled M2 to 45% and M3 to 40% of their tracks, but M4 to
21%, M5 and M6 to 13% and 12%, and M7 to 3.5%, with the same adjustment of
0.25 on every layer. M2 also holds the follow-pin rails, and the cell pins are
reached from it, and nearly every violation lies on M2 and M3 (for the padded
route, 9,817 of 16,920 on M2 and 4,456 on M3).

The adjustments are now 0.60 on M2, 0.45 on M3 and 0.20 above, so that
global routing moves the long wires to M4 and up. On the same tree, global
routing then used 107,815 M2 and 191,898 M3 resources instead of 174,142
and 224,136, and M4 to M7 took the rest, with no overflow. After its repair,
setup at SS is +1.2 ps and hold at FF -0.8 ps on one endpoint (51,128
cells, 8,897 um2, no SLVT).

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              186022        107815           57.96%             0 /  0 /  0
  M3              386275        191898           49.68%             0 /  0 /  0
  M4              441646        144053           32.62%             0 /  0 /  0
  M5              437193         81174           18.57%             0 /  0 /  0
  M6              345017         46911           13.60%             0 /  0 /  0
  M7              208243         12732            6.11%             0 /  0 /  0

Its detailed route (``ROUTE_END_ITERATION=0``, one pass, 14 threads, partly
beside a CI run) left 14,109 violations, 7,074 of them on M2 where the route
at 0.25 had 9,817:

::

  [INFO DRT-0199]   Number of violations = 14109.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0    313      0     73      0    102      0     11      0      1      0      3
  Metal Spacing       57    221      0    762      0    384      0    142      0     14      0      4
  Recheck             20   3272      0   2378      0    682      0    107      0     17      0      1
  Short                0    604     19    264     23    323     25    132      7     44      0     13
  eolKeepOut           0   2664      0    313      0    540      0     72      0      9      0      9
  [INFO DRT-0267] cpu time = 12:19:57, elapsed time = 01:05:33, memory = 17534.26 (MB), peak = 20578.18 (MB)

The markers (``build/fcl/reports/5_2_route_drc.rpt``) are spread over the
whole block, 400 to 1,500 in each 10 um column and at most 205 in any 10 um
square, and only 526 of the 12,451 that name their nets involve VDD or VSS.
So they are the router's ordinary first-pass conflicts between signal wires,
and a third of them are rechecks left for the next pass, not faults of the
grid or of a few dense places. What binds is the time of each pass: the
second pass of the first route ran at about two hours on eight threads. The
next route must be started at the beginning of a working day, with the
router's 20 passes, and its markers read after each few passes.

With extracted parasitics and these markers still in place, the routed
database read +21.2 ps of setup at SS and -3.6 ps of hold at FF on 153
endpoints (``build/fcl/reports/5_2_route_timing.txt``). That figure is an
estimate, since shorts and opens remain.

Clock tree check
----------------

The skew check on the padded tree (``make clock-skew``) passed at every
corner: at SS the port registers lie within 19.5 ps of the mean insertion of
373.8 ps and the RAM clock pins within 30.4 ps (limit 47 ps), and the ring
clock's port registers within 3.2 ps.

Netlist checks on the global route
----------------------------------

The netlist of the padded global route (0.25 on every layer, the same cells
as the routed one would have) was given to the sign-off checks that do not
need a routed layout, through a copy of ``signoff/fcl.toml`` whose
``files.odb`` named the global-route database:

::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 36 s
  FAIL  structure    5 of 6 items passed, 39 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tdata[31]
  PASS  grid         7 of 7 items passed, 49 s
  PASS  macros       11 of 11 items passed, 61 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  crossings    11 of 11 items passed, 130 s
  PASS  gatesim      20 of 20 items passed, 319 s
  PASS  rtl          6 of 6 items passed, 658 s

Bit 31 of the result word is zero by the interface note, so it is now listed
under ``[[allow]]`` in ``signoff/fcl.toml``, and structure then passed (7 of
7). gatesim ran every bench run, MBIST among them, on the synthesized and the
global-route netlists. On the netlist of the current global route (0.60 on
M2), the scan shift simulation passed on all 16 chains (2,693 bits in 912
cycles) and the four-state check passed (11 control output bits known in 539
samples).

