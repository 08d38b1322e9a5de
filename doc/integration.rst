Integration notes
=================

The chip carries four copies of ``fcl``, one per pipeline. Each is a hard
block of 152.172 x 122.580 um, built flat, with its own power grid up to M9
and its own clock trees. These notes give what the top needs beyond the
interface note (Interface).

The measured figures come from the release 1.2 run (run record "Release
1.2: full flow with the core reset handshake mend", made at commit 3116e9a
and finished at 6cceee1) unless a table names another run, and each stands
once, in a table that names its source.

Views
-----

``make views`` writes the hand-off views to ``build/fcl/views/`` from the
final database.

==============================  ==============================================================  ======  ========================
File                            Contents                                                        Target  Run
==============================  ==============================================================  ======  ========================
fcl.gds                         layout, streamed with KLayout and the platform's layer map      gds     release 1.2
fcl.lef                         abstract: outline, pins, obstructions, VDD and VSS pins on M9   views   release 1.2
fcl.v                           final netlist, without filler, tap and decap cells              final   release 1.2
fcl_pg.v                        the same netlist with VDD and VSS pins on every instance        views   release 1.2             
                                (the RAM Liberty has no supply pins, so a timer warns on the
                                28 RAM supply connections)
fcl_slow.lib                    timing model at SS, 0.63 V, 100 C (library ``fcl_SS``)          views   release 1.2
fcl_typical.lib                 timing model at TT, 0.70 V, 25 C (library ``fcl_TT``)           views   release 1.2
fcl_fast.lib                    timing model at FF, 0.77 V, 0 C (library ``fcl_FF``)            views   release 1.2
fcl_{slow,typical,fast}.spef    parasitics of the routed block                                  views   release 1.2
fcl_func.sdc                    function constraints as sign-off reads them                     views   release 1.2
fcl_shift.sdc                   scan shift constraints                                          views   release 1.2
fcl_scan_chains.txt             scan chain order, scan_in first, one line a flop                cts     release 1.2
fcl_bumps.csv                   bump pad centres in um from the die origin (its lower-left      views   release 1.2             
                                corner), VDD and VSS alternating on the 50 um pitch, each
                                pad checked against the M9 straps of its net
fcl_ir.txt                      static IR drop per rail at the peak workload, from the bump     views   release 1.2             
                                pads down, with its place, nearest instance and share of the
                                2.4% limit, and the power used (standard cells from a VCD of
                                the final netlist in the workload test, RAMs at the
                                specification's figures)
fcl_ir.png                      drop map of VDD and VSS from 0 to the 16.8 mV limit             views   release 1.2             
fcl_budgets.txt                 each model's port arcs and clock insertion delay against the    views   release 1.2
                                port budgets at every corner (``scripts/view_budgets.py``)
fcl_port_timing_{slow,fast}     worst setup and hold slack of each port group and the reset     views   release 1.2
.txt                            delays at SS and FF (``scripts/port_timing.tcl``)
==============================  ==============================================================  ======  ========================

- Each timing model is written in a session with only its own corner
  loaded, so the fast model carries the fast clock-to-output.
- The models are written from the function constraints without their
  driving cells, because the model would otherwise count the clock port's
  driver into every arc. The top times its own drivers once.
- The models hold the clock insertion delay, setup and hold at each input,
  clock-to-output against load, and the arcs from ``rst_n`` and
  ``ring_rst_n`` to the gated outputs, in function mode with the block's
  derates (5% on cells and wires, 10% on the RAMs). They leave out scan shift
  timing, power and every path inside the block.
- The RAM views are typical only. Every figure that rests on them (slack,
  power, the timing models) is an estimate at the slow and fast corners.
- ASAP7 has one extraction model, so the three SPEF files hold the same
  values.
- The SDC views have each port delay resolved to a fixed reference register.
  Before reading them, set ``::sta_preset_clear_arcs_enabled 1``, which the
  written file does not carry and without which the reset paths to the ports
  are not timed.

Outline and pins
----------------

The outline is a rectangle of 152.172 x 122.580 um with its origin at the
lower left. The rows and RAMs fill the core, which runs from 2.160 to
150.012 um in x and from 2.160 to 120.420 um in y. Each signal pin is a
shape 0.024 um wide and 0.084 um deep on the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. The table gives the pin
centres along the edge from the die origin (y on the west and east edges, x
on the north and south edges), read from the final database of the first
full pass; the pin placement has not changed since, and the layout check
of the release 1.2 run found all 275 ports on their edges and layers. The
abstract holds the exact shapes.

====================  ====  =====  =====  ===================  ==============================
Pins                  Dir   Edge   Layer  Centres (um)         Order
====================  ====  =====  =====  ===================  ==============================
s_axis_tdata[127:0]   in    west   M4     116.748 to 5.868     bit 0 at the north, features 0
                                                               to 3 above the handshake pins
s_axis_tvalid         in    west   M4     63.516
s_axis_tready         out   west   M4     63.324
s_axis_tuser[23:0]    in    west   M4     63.132 to 59.052     bit 0 at the north
m_axis_tvalid         out   east   M4     108.588
m_axis_tready         in    east   M4     107.148
m_axis_tdata[63:0]    out   east   M4     105.660 to 13.980    bit 0 at the north
ring_in_frame         in    north  M5     64.092
ring_in_data[7:0]     in    north  M5     65.196 to 72.876     bit 0 at the west
ring_rst_n            in    north  M5     73.980
ring_clk              in    north  M5     75.084
clk                   in    north  M5     76.092
rst_n                 in    north  M5     77.100
ring_out_data[7:0]    out   north  M5     78.300 to 86.844     bit 0 at the west
ring_out_frame        out   north  M5     88.092
scan_in[14:0]         in    south  M5     6.108 to 144.060     chain 0 at the west, below the
                                                               column of its chain
scan_out[14:0]        out   south  M5     8.076 to 146.076     about 2 um east of its scan_in
scan_en               in    south  M5     73.068
scan_in[15]           in    south  M5     74.076               ring chain
scan_out[15]          out   south  M5     78.108               ring chain
====================  ====  =====  =====  ===================  ==============================

- Signals are routed on M2 to M7 and the clock trees on M4 to M7. M1
  carries only cell pins and rails, and M8 and M9 carry only the supply
  grid.
- The top's wires cross the block only on M7, inside the bands below.

M7 bands
--------

Three vertical bands are kept free of our M7, signal and supply alike, for
the parser buses that cross the block from north to south. Each is centred
on a third of the core width and runs the full height of the die (y = 0 to
122.580 um). Their edges are rounded outward to the M7 track grid, so
together they hold a little over a third of the M7 tracks.

======  ===========  ===========  ==========
Band    x from (um)  x to (um)    Width (um)
======  ===========  ===========  ==========
west    18.544       35.056       16.512
middle  67.824       84.336       16.512
east    117.104      133.616      16.512
======  ===========  ===========  ==========

The coordinates are the M7 routing obstructions of the final database of
the first full pass; the floorplan script has not changed since. On the
final database of the release 1.2 run ``make check-layout`` counted 774 of
the 2,310 M7 tracks free (33.5%), and its abstract has no M7 shape inside a
band.

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (5 ns) enter on the north edge and are
asynchronous to each other. In scan shift both run at 10 ns. ``clk`` feeds
one tree, with the RAM clock pins and every clock gate at its leaves, and
``ring_clk`` feeds a small tree of its own for the ring node. The block has
no generated or divided clock, so the top delivers each clock to its own pin
only.

Insertion delay is the arrival at the register clock pins from the clock
pin, midway between the early and late arrival, with the extracted
parasitics and the function constraints. The port registers and the RAM
clock pins must lie within 5% of the period from their clock's mean
insertion (47.0 ps for ``clk``, 250 ps for ``ring_clk``).

========  ======  ==============  ================  ==============  ===============
Clock     Corner  Mean insertion  All registers     Port registers  RAM clock pins
                  (ps)            (ps)              from the mean   from the mean
                                                    (ps)            (ps)
========  ======  ==============  ================  ==============  ===============
clk       SS      354.2           319.2 to 391.2    28.9            32.8
clk       TT      260.4           232.8 to 286.3    22.0            31.3
clk       FF      208.5           185.0 to 231.7    18.3            30.3
ring_clk  SS      85.1            81.8 to 87.5      3.3
ring_clk  TT      62.5            59.3 to 64.6      2.7
ring_clk  FF      50.1            46.7 to 52.0      2.7
========  ======  ==============  ================  ==============  ===============

The figures are from the clock skew report of the final stage of the
release 1.2 run (``make final``, which runs ``scripts/clock_skew.tcl`` on the
final database with its SPEF). It counts 11,899 ``clk`` registers (272 of them
port registers), 158 ``ring_clk`` registers (120 port registers) and the 28
RAM clock pins. Because the port budgets count from the mean insertion, the
top must clock the neighbours' registers that face our ports at our clock
pin's arrival plus that mean, at each corner.

Port timing
-----------

Every port delay counts from the mean clock arrival at our registers, and
every input has a minimum delay of 0 ps, so a neighbour's output must not
change before that mean arrival. Each input is taken as driven by
BUFx2_ASAP7_75t_R, and each output drives 5 fF (10 fF on ``m_axis_tdata``
and ``m_axis_tvalid``, whose consumer sits across a row).

===============  ==============================  ========  ==========  =========  ========
Interface        Ports                           Clock     Outside     Setup, SS  Hold, FF
                                                           (ps)        (ps)       (ps)
===============  ==============================  ========  ==========  =========  ========
records          s_axis_tdata, s_axis_tuser,     clk       425 in      +73.1      +15.6
                 s_axis_tvalid
record ready     s_axis_tready                   clk       425 out     +180.2     +85.1
result ready     m_axis_tready                   clk       470 in      +29.9      +14.1
results          m_axis_tdata, m_axis_tvalid     clk       470 out     +161.5     +59.7
ring in          ring_in_data, ring_in_frame     ring_clk  2,250 in    +1,994.3   +17.2
ring out         ring_out_data, ring_out_frame   ring_clk  2,250 out   +2,458.4   +64.0
scan in          scan_in                         chain     100 in      +558.4     +14.9
scan out         scan_out                        chain     100 out     +652.7     +30.8
===============  ==============================  ========  ==========  =========  ========

The slack is that of OpenROAD's timer on the final database of the release
1.2 run with its SPEF and the function constraints, setup at SS and hold at
FF, one corner loaded a session, on the paths between the ports and our
registers (``fcl_port_timing_slow.txt`` and ``fcl_port_timing_fast.txt``,
written by ``scripts/port_timing.tcl`` in ``make views``). Output paths are
counted from register clock pins, so the reset paths to the ports are under
Resets. In that run sign-off's slack check passed in both modes at SS, TT
and FF.

- ``m_axis_tready`` acts on the result register and the buffer in the same
  cycle, so it has the least setup slack of any port.
- ``m_axis_tready`` has the least hold margin at FF (14.1 ps), and
  ``scan_in``, the record inputs and ``ring_in`` 14.9 to 17.2 ps, so the top
  must not deliver them earlier than the 0 ps minimum.
- A scan port takes the clock of its chain (``ring_clk`` for chain 15). In
  shift, ``scan_en``, ``scan_in`` and ``scan_out`` take 2,000 ps of the
  10 ns cycle on each side, and the function ports keep their function
  budgets.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be driven
from any source. Each goes through its own synchronizer, so the logic
behind it enters and leaves reset on its own clock. The full behaviour is in
the interface note (Interface, section Resets).

- ``rst_n`` forces ``s_axis_tready`` and ``m_axis_tvalid`` low as soon as it
  falls, with no ``clk`` edge needed. The core logic leaves reset four
  ``clk`` edges after ``rst_n`` rises, with ``INGRESS_ENABLE`` clear, so
  ``s_axis_tready`` stays low until the host sets it over the ring.
  ``s_axis_tready`` rises at the first ``clk`` edge after ``CONTROL`` takes
  the write, and the first record can transfer at the edge after that. The ring keeps running. A ring
  access returns CORE_RESET until the core has left its reset on ``clk``
  edges, so one made while ``clk`` is stopped or slow after ``rst_n`` is not
  done. At the rated ``clk`` an access that starts more than six
  ``ring_clk`` cycles after ``rst_n`` rises is done normally.
- ``ring_rst_n`` forces ``ring_out_frame`` high and ``ring_out_data`` to
  0xFF as soon as it falls, until the ring logic leaves reset four
  ``ring_clk`` edges after ``ring_rst_n`` rises. A frame whose byte 0
  arrives in the first ring cycle after that is handled. Records and results
  go on through a ring reset.
- In scan shift the tester holds both resets inactive, and the synchronizer
  flops are on no chain.

Each forced port must settle within one cycle of its clock less its output
budget and the setup uncertainty:

=================================  ==========  =======  =======
Path                               Bound (ps)  SS (ps)  FF (ps)
=================================  ==========  =======  =======
rst_n to s_axis_tready             486         329.0    168.5
rst_n to m_axis_tvalid             441         313.9    156.4
ring_rst_n to ring_out_data[7]     2,720       267.7    133.1
=================================  ==========  =======  =======

The delays are from the same port timing reports of the release 1.2 run as
the port timing above. ``ring_out_data[7]`` is the
slowest of the ring outputs.

Scan
----

The block has full scan in 16 chains of SDFH flops. Chains 0 to 14 hold the
``clk`` domain and chain 15 the ``ring_clk`` domain, so no chain crosses a
clock and none needs a lockup latch. The RAMs and the reset synchronizer
flops are on no chain.

- Shift: ``scan_en`` high, both clocks at 10 ns (100 MHz), both resets held
  inactive. Every clock gate takes ``scan_en`` on its test enable, so every
  flop is clocked.
- Capture and function: ``scan_en`` low. In function ``scan_out`` is not
  defined, although each bit follows the last flop of its chain.
- An SDFH shifts its scan input to an inverted output, so a chain inverts
  the pattern when its flops and inverters are odd in number.
- The chain order, ``scan_in`` first and one flop a line, is written by the
  flow to ``reports/scan_chains.txt`` and handed over as
  ``fcl_scan_chains.txt``.

=========  ========  =====  ===============
Chain      Clock     Flops  Pattern
=========  ========  =====  ===============
0, 1       clk       783    inverted
2          clk       784    not inverted
3          clk       783    inverted
4          clk       784    not inverted
5, 6       clk       783    inverted
7          clk       784    not inverted
8          clk       783    inverted
9          clk       784    not inverted
10, 11     clk       783    inverted
12         clk       784    not inverted
13         clk       783    inverted
14         clk       784    not inverted
15         ring_clk  148    not inverted
=========  ========  =====  ===============

The chains are as ``make scan-sim`` traced and shifted them on the final
netlist of the release 1.2 run, with no mismatch (run record "Release 1.2:
full flow with the core reset handshake mend"): 2,693 bits checked in
912 cycles, the lengths and patterns as in the table.

Spare cells and metal-only ECOs
-------------------------------

From commit e375686 on, the flow puts 71 clusters of spare cells
(``spare_NN_*``) into the base layers, so a logic fix after tape-out changes
the metal and via layers alone. Release 1.1 (commit 7d32705) is the first
release with them; the views of release 1.0 have none. The mix, grid and
keep-outs are in the specification (Floorplan, Spare cells). Every spare is
fixed and dont_touch in the database, its inputs are tied low through the
cluster's own ``TIELOx1_ASAP7_75t_R`` and its outputs are open.

A metal-only ECO on the final database goes as follows:

- Pick the nearest cluster with the cells that the fix needs. Disconnect
  each used input from the cluster's tie net and connect it and the output
  to the fix's nets. The cells, their places and the fill stay as they are.
- Take the wires off every net whose pins changed, then route them again
  from incremental global routing (``global_route -start_incremental`` and
  ``-end_incremental``, then ``detailed_route``). Only M2 to M7 and the vias
  V1 to V7 change. M1, which carries the cell pins and the rails, the cells'
  own layers and the M8 and M9 grid do not.
- While the router runs, take the clock tree's non-default rule off every
  net whose wires are kept, and put it back after, as the routed ECO does
  (``flow/fcl/route_eco.tcl``): read back from the database, the kept clock
  wires break the rule's double spacing at the pins, and the router does not
  converge on them (run record ``runs/eco-qualification.rst``). On this
  block the router's third pass of such a route has stopped with DRT-1231 on
  scan-enable pins that the ECO did not touch, and no incremental route of
  this block has yet ended clean; plan for a full route from the guides if
  it happens again.
- A spare flop already has its clock from a leaf of the ungated ``clk`` tree.
  To keep full scan, it joins the chain of its column: its SI takes the
  output of the flop before it in the chain order (``fcl_scan_chains.txt``),
  the next flop's SI takes its QN, and its SE joins the scan-enable net of
  the flop before it.
  The chain grows by one flop and its pattern inverts, which the chain file
  and the tester's patterns must follow. A threshold swap changes an implant
  layer, so a metal-only ECO repairs timing by routing alone.
- Sign-off of the ECO compares it with this release by ``[frozen]`` with
  ``keep = ["base_layers"]``, which fails on any moved, resized or added cell.

Memory test
-----------

MBIST runs March C- on all 14 RAMs at once, the eight lane RAMs (32x46) and
the six tree RAMs (64x64). It is started and read over the ring, and the
block has no test pins of its own for it. The host:

1. clears ``INGRESS_ENABLE`` and waits for ``STATUS.IDLE``,
2. writes 0x2 to ``CONTROL`` (``MBIST_START``),
3. reads ``STATUS`` until ``MBIST_DONE`` is set,
4. reads ``MBIST_RESULT``, in which bit ``i`` is set when lane RAM ``i``
   failed and bit ``8+j`` when tree RAM ``j`` failed,
5. writes the lane and tree tables again, since the test leaves every RAM
   word at zero.

The test takes about 640 ``clk`` cycles and ends within 1,000. The register and
start rules are in the interface note (Interface, section MBIST).

==================================  ============================================
Result                              Final netlist
==================================  ============================================
``MBIST_DONE`` seen by the bench    between 552 and 648 cycles after the start
``MBIST_RESULT``, no fault          0, all 14 bits clear (release 1.0)
``MBIST_RESULT``, stuck bit 33 in   0x404, exactly their two bits (release 1.0)
lane RAM 2 and tree RAM 2
``MBIST_RESULT``, one stuck bit     that RAM's bit alone, for each of the 14
                                    (first full pass)
==================================  ============================================

The results are from the testbench on the final netlist without delays, in
sign-off's gatesim check (tests ``mbist`` and ``mbist_stuck`` from three
random starts and from all ones) of the release 1.2 run for the first row
and of the release 1.0 run for the rows marked so, and, for the last row, in
the stuck-bit runs on the netlist of the first full pass (run record "MBIST
and scan shift on the final netlist"), which were not repeated on the
release 1.0 netlist. The same tests passed in the release 1.2 run, but its
logs do not print ``MBIST_RESULT``. The bench polls ``STATUS`` over the
ring, so the first figure is a window and not the exact length.

Power
-----

The block has one supply, VDD at 0.70 V, and VSS. Its grid runs from the
cell rails on M1 and M2 up to the M9 straps, which are the block's supply
pins in the abstract and lie under the package bumps.

======  ==========  ==========  ==========  ==============  =================================
Layer   Direction   Width (um)  Pitch (um)  Straps, VDD     Use
                                            and VSS
======  ==========  ==========  ==========  ==============  =================================
M1, M2  horizontal  0.018       0.54        219 and 220     follow-pin rails on every row
M5      vertical    0.12        5.4                         core straps, and straps at 1.08 um
                                                            over each RAM's M4 supply pins
M6      horizontal  0.288       5.4         22 and 22       core straps
M7      vertical    0.544       5.4         18 and 18       core straps, none in the M7 bands
M8      horizontal  1.8         5.6         21 and 22       mesh
M9      vertical    1.8         5.6         26 and 27       mesh and supply pins, y = 2.151
                                                            to 120.429 um
======  ==========  ==========  ==========  ==============  =================================

The pitch is between straps of one net. Stacked vias join M2 to M5 where the
rails cross the M5 straps, and via arrays join M6 to M7 and M7 to M8 at a
cut pitch of 0.08 um and M8 to M9 at 0.114 um. The sizes are set in
``flow/fcl/setup.tcl`` and ``flow/fcl/pdn.tcl``, and the strap counts are
from the final database of the first full pass; the grid script has not
changed since.

Bumps
~~~~~

Nine bumps of 16 um square stand over the block on a 50 um grid centred on
the die, VDD and VSS alternating with VDD at the lower left. The top must
place them at these centres, because the block's drop is measured with its
sources under them.

=========  ============  ============  ============
y (um)     x = 26.086    x = 76.086    x = 126.086
=========  ============  ============  ============
111.290    VDD (B2_0)    VSS (B2_1)    VDD (B2_2)
61.290     VSS (B1_0)    VDD (B1_1)    VSS (B1_2)
11.290     VDD (B0_0)    VSS (B0_1)    VDD (B0_2)
=========  ============  ============  ============

``flow/fcl/bumps.csv`` holds the same map. It is generated by
``scripts/bumps.tcl`` from the power-grid database (``make bumps``), which
also writes sign-off's sources, points 2 um apart on the M9 straps of the
pad's net under each pad.

Static drop
~~~~~~~~~~~

The specification allows 3% at 1.25 times peak power, so the block is held
to 2.4% (16.8 mV) at its measured peak workload. Its drop is taken from the
bump pads down, so the package and bumps are not inside it. At the chip the
levels' drops add, and the top's share must come out of what the block
leaves.

=====  ========  =========  =============  ==========================================
Net    Drop (%)  Drop (mV)  Left of 2.4%   Worst point
                            (mV)
=====  ========  =========  =============  ==========================================
VDD    1.69      11.8       5.0            clock buffer ``ram_clock_buffer_4`` at
                                           (93.42, 43.47 um)
VSS    1.74      12.2       4.6            clock buffer ``ram_clock_buffer_6`` at
                                           (38.988, 119.34 um)
=====  ========  =========  =============  ==========================================

The drop is from sign-off's power and ir checks of the release 1.2 run, at
56.7 mW of workload power with each RAM counted at the specification's
figure. The peak-load IR report is written to ``build/signoff/fcl/ir/``
(``VDD.log`` and ``VSS.log`` with the summary, and each pin's voltage in
``VDD.voltage.csv`` and ``VSS.voltage.csv``).

Estimates
---------

The kit's RAM views are placeholders with a typical-only Liberty, and we
use the specification's RAM power in place of their power tables. Figures
that rest on them are estimates:

- slack on every path to or from a RAM at SS and FF, although the RAMs carry
  a 10% derate for this,
- power and static drop, in which each 32x46 RAM counts 1.5 mW and each
  64x64 RAM 2.5 mW at one read a cycle,
- the MBIST results, which come from behavioural RAM models.

The clock insertion, port timing and reset figures above do not pass
through a RAM, but the RAM clock pins' offsets rest on the RAMs' pin loads
in the same views.
