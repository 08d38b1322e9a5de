Repair margins and the route to convergence
===========================================

The first full pass repaired timing before routing with no margin, and
extraction then moved hold at FF from -0.8 ps to -3.6 ps on 153 endpoints
and slew on two pins from within 0.32 ns to 0.323 ns. The clock and
global-route stages now keep 6 ps of hold margin and 10% of slew and
capacitance margin, derived in the specification (Timing budgets, Repair
margins), and the routed ECO keeps none (``flow/fcl/eco.tcl``). The run took
the placed database of the first full pass through ``make route`` into a
build folder of its own, at commit c916a94 with the constraints of 6eac197,
detailed routing on 14 threads.

Clock tree and global route
---------------------------

::

  scan reorder: 16 chains, 2796 leaf changes along them, 32 unloaded buffers removed
  [INFO RSZ-0046] Found 1733 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2528 hold buffers.
  ...
  setup        slow  wns      1.3 ps  tns        0.0 ps
  hold         fast  wns      6.0 ps  tns        0.0 ps
  failing      0 setup and 0 hold endpoints over the corners
  cells        50631 standard cells, 8861.3 um2, utilization 63.4% with the RAMs

==============================  ================  ================
Figure, global route            No margin         With margins
==============================  ================  ================
hold buffers, clock stage       1,362             2,528
hold buffers, global route      93 + 132          253 + 73
setup at SS                     +1.0 ps           +1.3 ps
hold at FF                      0.0 ps            +6.0 ps
cells                           49,360            50,631
cell area                       8,767.8 um2       8,861.3 um2
overflow                        0                 0
global-route wire               not recorded      457,118 um
==============================  ================  ================

The no-margin column is the scan reorder run (``runs/scan-reorder.rst``).
The margin costs 1,271 cells, nearly all hold buffers, and 93.5 um2. At
global route M2 is used to 58% of its adjusted capacity and M3 to 54%.

Detailed route
--------------

Pass by pass, from the router's own lines (``Number of violations``,
``elapsed time``):

======  ==========================  ==========================
Pass    No margin, 12 threads       With margins, 14 threads
======  ==========================  ==========================
0       13,982 markers, 68 min      14,105 markers, 59 min
1       1,227 markers, 104 min      1,232 markers, 82 min
2       stopped                     676 markers, 42 min
3                                   8 markers, 23 min
4                                   0 markers, 3.6 min
======  ==========================  ==========================

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 40:54:02, elapsed time = 03:29:37, memory = 19196.46 (MB), peak = 23472.42 (MB)
  detailed route: 0 markers left
  [INFO ANT-0002] Found 0 net violations.

The route converged after five passes in 3 h 30 min, with a peak of 23.5 GB.
The first two passes rip up every net and take two thirds of the time. The
margins did not slow the router: the first pass left about as many markers
as without them and ran faster on two more threads. Extracted, the routed
block reads:

::

  setup        slow  wns     21.9 ps  tns        0.0 ps
  hold         slow  wns     18.3 ps  tns        0.0 ps
  hold         fast  wns     -0.6 ps  tns       -0.6 ps
  failing      0 setup and 1 hold endpoints over the corners

So extraction moved the worst hold endpoint at FF by 6.6 ps against the
estimate, a little more than the margin, on one path
(``g_lane[2].u_lane.stage2_feature[7]_reg`` to ``g_lane[2].u_lane.bin[0]_reg``).

Routed ECO
----------

The routed ECO as it stood inserted one hold buffer, which changed two nets,
and then started the router on the whole block. In incremental mode its
first pass walks every region again: it reached 10% after 5 minutes and 20%
after 13 (partly beside other work), so the ECO would have cost about as
much as a pass of the main route. It was stopped.

The ECO now repairs such a miss by a threshold swap first. An LVT cell on
the missing path gets its RVT master, which has the same footprint and pin
shapes (compared in the two libraries' LEF), so no wire moves. The swap is
taken back if setup at SS would miss. Buffer repair and rerouting follow only
for what the swaps leave.

::

  hold swap: 1 cells from LVT to RVT: _67633_
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  route ECO: 0 nets rerouted, 0 cells added
  route ECO: 1 threshold swaps, nothing repaired, route kept, 60 s

After fill and the final stage:

::

  setup        slow  wns     21.9 ps  tns        0.0 ps
  hold         fast  wns      0.2 ps  tns        0.0 ps
  failing      0 setup and 0 hold endpoints over the corners
  cells        50631 standard cells, 8861.3 um2, utilization 63.4% with the RAMs

Scan port buffers
-----------------

A sign-off run on the routed block before the ECO (stopped once the ECO
existed) failed its electrical check:

::

  fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[15], scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 11 more

The scan reorder of the clock stage connected each chain's first flop to the
scan_in port net and its last flop to the scan_out port, and then removed
the 32 port buffers, which no longer drove anything (the stage's line
"32 unloaded buffers removed"). On the routed block sign-off finds 16 scan
ports without one. The reorder now starts each chain on the net that fed its
old first flop and ends it on the input of the scan_out driver. Run alone on
the placed database, the old code left all 32 scan ports without a buffer of
their own and the new one none. The routed block predates the fix, so the
miss stays pending until the clock stage runs again.


Sign-off
--------

``signoff run signoff/fcl.toml --record`` on the final database after the
ECO, in modes func and shift at SS, TT and FF, took 22 minutes:

::

  OPEN  electrical   12 of 13 items passed, 273 s
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[15], scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 11 more
  PASS  slack        42 of 42 items passed, 291 s
  PASS  lvs          7 of 7 items passed, 492 s
  PASS  drc          3 of 3 items passed, 942 s
  PASS  power        4 of 4 items passed, 970 s
  PASS  routing      6 of 6 items passed, 999 s
  PASS  ir           2 of 2 items passed, 1118 s
  figures: ... cell_area_um2=8861.3 wire_length_um=3.4846e+05 power_mw=56.137 period_ns=0.941 setup_slack_ns=0.018431 hold_slack_ns=0.000232 ...
  SIGNOFF OPEN fcl (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some of the items:

::

  pass setup/func/SS | 0.018431 ns (at least 0), m_axis_tready to u_egress.output_word[6]_reg/D
  pass hold/func/FF | 0.000232 ns (at least 0), u_mask.g_stage[10].g_mask_next.mask_word[13]_reg/QN to g_engine[2].u_engine.vote[3]_reg/SI
  pass slew/func/SS | 0 pins over; worst place2912/A 0.2775 ns (at most 0.32)
  pass rules | 0 violations
  pass shorts | 0 shorts
  pass opens | 0 of 51569 nets open
  pass drop/VDD | 2.0961 % (at most 2.4), 14.7 mV at ram_clock_buffer_2 (93.42, 82.89)
  pass drop/VSS | 1.8081 % (at most 2.4), 12.7 mV at clkbuf_0_g_engine[2].u_engine.stage6_clock (63.018, 43.74)
  pass total | 56.14 mW on the run test=workload, mode func, corner TT

======================  ==========================  ==========================
Figure                  First full pass             This run
======================  ==========================  ==========================
router violations       6,761 and 638 shorts        0
deck violations         159 in 42 windows           0 in 42 windows
LVS                     638 shorts                  clean
setup at SS             +13.4 ps                    +18.4 ps
hold at FF              -3.6 ps, 153 endpoints      +0.2 ps
worst slew at SS        0.323 ns                    0.278 ns (at most 0.32)
power, workload         56.1 mW                     56.1 mW
IR drop VDD, VSS        2.10%, 1.80%                2.10%, 1.81%
cells                   51,128                      50,631
wire                    336,975 um                  348,460 um
======================  ==========================  ==========================

Every check but one passed. The miss is the scan port buffers above, which
needs the clock stage and everything after it to run again. The deck drew
42 of the die's 208 windows, and 45,797 markers in 16 rules that stock blocks
break too were not judged by it. The IR margin stays at 2.1 mV on VDD, at
the same clock buffer beside the tree RAMs.

Own checks
----------

On the same final netlist and database: ``make scan-sim`` (``SCAN SHIFT
PASS: 16 chains, 2693 bits checked in 912 cycles``), ``make xcheck-netlist``
(``CHECK XCHECK-NETLIST PASS``), ``make check-layout`` (utilization 64.1%,
no SLVT cell, 774 of 2,310 M7 tracks free, ``CHECK LAYOUT PASS``) and the
clock skew report of the final stage (port registers at most 20.8 ps from the
mean at SS against 47 ps, RAM clock pins 25.7 ps).

What was not done
-----------------

- The run is not a clean ``make signoff``: the stages up to placement come
  from the first full pass's build, the clock stage onward ran in a folder of
  its own, and fill, the final stage and the ECO ran from the routed
  database by hand with make's ``-o`` for the earlier stages. The
  constraints changed after the route started (register-bounded crossings,
  commit e5acfcb), and sign-off read the new ones.
- The route pass time still binds. A clean run from synthesis is about six
  hours, and the scan port fix needs one.

Hand-off views
--------------

``make views`` on the same final database wrote every view, the peak-load
IR report among them (``fcl_ir.txt``: 54.9 mW from the workload VCD of the
final netlist, 1.99% on VDD at ``ram_clock_buffer_2`` and 1.71% on VSS, 83%
and 71% of the limit). Its last step, the comparison of the timing models
with the port budgets, failed on one item:

::

  FAIL  SS ring scan input hold: scan_in[15] counts 56.5 ps against 55.1 ps
  VIEW BUDGETS FAIL: 1 faults

The script counts an input's hold from the earliest clock insertion, which
is stricter than the constraints' count from the mean arrival, and
sign-off's slack check passes the same input. The input is the ring chain's
scan_in, which meets its flop without the port buffer that the scan reorder
removed, so the fix of the port buffers should also clear this item. It is
pending as ``view-budgets`` until then.
