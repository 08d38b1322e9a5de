Specification
=============

Nepalganj-FCL is the flow-feature traffic classifier of the switch pipeline.
It takes one flow record per cycle at 1.06 GHz (941 ps) on ASAP7, discretizes
its eight 16-bit features into bins with range trees, looks up a class mask
for each bin, walks ``ENGINES`` decision trees over the bins and lets a voter
pick the class. The chip carries four copies, one per pipeline. What is seen
at the ports and in the registers is given in the interface note
(``interface.rst``). This note gives the structure, the timing and the
physical plan, and derives the main figures.

The block is one flat level named ``fcl``. Every critical path crosses unit
boundaries, so partitions would add boundary budgets and save nothing.

Pipeline
--------

Edge 0 is the ``clk`` edge of the record transfer. Each row names the edge
that writes the stage's register.

=====  ======================  ==========================================================
Edge   Unit                    Work
=====  ======================  ==========================================================
0      ingress                 record, flow handle and valid registered at the west edge
1      lane x8                 range tree levels 1 and 2
2      lane x8                 levels 3 and 4
3      lane x8                 level 5, bin registered
4      lanes, engines          bin vector registered once at each engine, lane RAM read
                               address captured
5      mask                    lane RAM word, parity check, 8-way AND, mask registered
5-10   engine x ENGINES        one tree level a cycle over the node registers, level 6
                               captured as the tree RAM read address at edge 10
11     engine                  tree RAM word, bottom two levels, vote register
12-14  voter                   masked votes, per-class count against T, one-winner test,
                               encode
15     egress                  result register at the east edge
16                             result transfer when ``m_axis_tready`` is high
=====  ======================  ==========================================================

A level pair in the lanes compares the parent and both children side by side
and then selects, so each lane stage holds one 16-bit compare and a select.
The flow handle and the valid bit ride a delay line beside the datapath (in
the mask unit to edge 11, then through the voter), and the mask rides its own
delay line from edge 5 to the voter. Every stage takes
a new record each cycle. Pipeline registers are clock gated by their stage's
valid bit where 16 or more flops share it.

Latency is 16 edges against the limit of 18 (17 after a stall, as derived
below). The spare edge is kept for a register that placement may ask for.

Units
-----

=======================  =========  ==========================================================
Module                   Count      Job
=======================  =========  ==========================================================
fcl                      1          top, pipeline wiring, RAM read-back mux
fcl_ingress              1          s_axis register, credit count, ``s_axis_tready``
fcl_lane                 8          31 boundary registers, range-tree walk to a bin
fcl_mask                 1          lane parity check, 8-way AND, mask, flow handle and
                                    valid delay lines
fcl_engine               ENGINES    63 node registers, six-level walk, bottom subtree, vote
fcl_voter                1          per-class vote count, threshold, one-winner test
fcl_egress               1          result buffer, result register, ``m_axis`` outputs
fcl_ring_node            1          ``ring_clk`` domain: frames, hop count, request side
fcl_csr                  1          ``clk`` domain: request side, registers, counters, table
                                    writes
fcl_mbist                1          March C- sequencer for all RAMs
fcl_ram_32x46            8          lane RAM wrapper with test and read-back ports
fcl_ram_64x64            ENGINES    tree RAM wrapper with test and read-back ports
fcl_clock_gate                      wrapper of ICGx1_ASAP7_75t_R
fcl_sync                            two-flop synchronizer
fcl_reset_sync                      reset synchronizer
=======================  =========  ==========================================================

Internal buses
~~~~~~~~~~~~~~

The CSR drives one table write bus to every unit: ``table_write`` (a
one-cycle strobe), ``table_address[15:0]`` and ``table_data[63:0]``, all
registered. The address is the register address of the interface note, with
the HI address for a RAM word, and the data holds the whole entry (a RAM word
is the HI data above the staging register). Each lane, engine and RAM wrapper
decodes its own entries, and each table word has its own clock gate enabled by
its decoded strobe.

RAM read-back uses ``ram_read`` (strobe) and ``ram_read_address[15:0]``. The
addressed wrapper reads its macro, and the top returns the word one cycle
later on ``ram_read_data[63:0]`` through an AND-OR mux of all RAM outputs.

MBIST drives all wrappers at once over a test bus: ``bist_active``,
``bist_write``, ``bist_read``, ``bist_address[5:0]``, ``bist_data`` (the
background bit, copied to every data bit) and ``bist_compare`` with
``bist_expect`` (compare the word read in the previous cycle with the
background ``bist_expect``). ``bist_clear`` clears the wrappers' sticky fail
flags at the start of a test. A lane wrapper ignores addresses 32 to 63. Each
wrapper returns its fail flag.

The datapath reports to the CSR ``pipeline_idle`` and one strobe for each
counter event, and takes ``ingress_enable`` and ``threshold[2:0]``.

Formats
-------

The range tree, lane RAM word, node, tree RAM word, voter and result word are
defined in the interface note. The vote of an engine is 7 bits,
``{parity_error, valid, class[4:0]}``. Reserved RAM bits are written as given
and ignored by the datapath.

The engine walks the top six levels in node registers. Level ``k`` (1 to 6)
reads one of its ``2^(k-1)`` nodes, selected by the ``k-1`` path bits found so
far, then the feature's bin through an 8:1 select, and compares it with the
threshold. At edge 11 the three nodes of the RAM word are evaluated side by
side (three 8:1 bin selects and 5-bit compares), A's decision selects B or C,
and the pair of decisions selects the leaf.

The voter counts, for each of the 32 classes, the engines whose valid leaf
names it, masked by the class mask. With at most six engines a count is 3 bits.
The count is compared with ``T``. The 32 pass bits then go through a
one-winner test (exactly one set) and an encoder. This is the sorting-network
combiner of the cited paper reduced to what its outputs need: the sorted
vector's bit ``T-1`` is the test "count at least ``T``", and the rejection
network's outcome is the test "exactly one pass bit".

Ring and core handshake
-----------------------

The ring node and the CSR exchange each access by a four-phase handshake of
two level signals. This replaces the toggle handshake of the first plan, whose
toggles had no defined state after a reset of one side and could replay an
access.

- The ring side loads the request registers (write flag, address, data) and
  raises ``request`` at the same edge. These registers have no reset, so a
  ring reset that drops ``request`` cannot change what the core may still be
  reading. The core captures them only through a register group whose clock
  gate opens on the synchronized request, two ``clk`` edges later, so the
  paths from the request registers carry a ``set_max_delay`` of one ``clk``
  period.
- The core sees ``request`` through ``fcl_sync``, performs the access once,
  loads the response registers (read data, rejected flag) and raises
  ``acknowledge``. The response registers have no reset, so a core reset
  that begins while the ring side takes the response cannot change it.
- The ring side sees ``acknowledge`` through ``fcl_sync``, takes the
  response and drops ``request``. The core then drops ``acknowledge``.
- The ring side starts a new access only when ``request`` is low and the
  synchronized ``acknowledge`` is low, so a stale acknowledge is never taken
  for a new one.
- After its reset the core side is disarmed and performs nothing until it has
  seen ``request`` low. The ring side drops ``request`` while its copy of the
  core reset is asserted and reports CORE_RESET. A short core reset that the
  core leaves before the ring side drops ``request`` therefore cannot replay
  the access. The copy is taken from the core's port gate, not from the
  ``rst_n`` pin, so while ``clk`` is stopped or slow after ``rst_n`` no
  request is raised before the core has taken its reset, which would
  otherwise clear ``armed`` under a raised request and stop the handshake.
- A ring reset drops ``request``. If the core had already seen it, the access
  is done once. Both sides start at a constant after any reset, so no value
  circulates in the loop.

A read starts at the ring edge that samples byte 3 and must be answered by
the edge that samples byte 11. The request takes at most 3 ``clk`` cycles to
reach the CSR, a register access 2 more (a RAM word 4) and the acknowledge 2
to 3 ``ring_clk`` cycles, so the response is taken within 4 ring cycles of the
start, by byte 7, leaving 4 cycles of margin. The return to zero ends by byte
11 for a read and byte 15 for a write, so back-to-back frames never see BUSY.

Clocks, resets and modes
------------------------

=========  ==========  =========  =========
Clock      Source      func       shift
=========  ==========  =========  =========
clk        port clk    941 ps     10 ns
ring_clk   port        5 ns       10 ns
=========  ==========  =========  =========

The two clocks are asynchronous in both modes. Uncertainty is 30 ps for setup
and 8 ps for hold, with 5% OCV on cells and nets and 10% on the RAMs, whose
Liberty is typical only.

Each reset goes through ``fcl_reset_sync``: two flops with asynchronous
clear give the port gate, which asserts at once, and two more flops on the
same clock give the internal reset, which asserts and releases synchronously.
The internal reset drives the synchronous reset of every other flop in the
domain, since ASAP7's scan flops have no asynchronous reset, and it never
changes close to a clock edge. This avoids a table write being half reset
when ``rst_n`` falls just before an edge. ``s_axis_tready`` and
``m_axis_tvalid`` are their flops ANDed with both stages of the port gate,
and ``ring_out_frame`` and ``ring_out_data`` are forced high the same way.
The path from ``rst_n`` to these ports is timed like a data path, from
the pin's input delay to the ports' output delays within one cycle, and the
path from ``ring_rst_n`` is bounded to one ring cycle. The ring domain holds
a second ``fcl_reset_sync`` whose clear is the core's port gate, so its
internal output tells the ring node that the core is in reset from the
moment ``rst_n`` falls until four or five ``ring_clk`` edges after the core has left
its reset, whatever ``clk`` does. Synchronizer flops stay off the scan
chains.

The modes are ``func`` and ``shift``. Func holds ``scan_en`` at 0 by case
analysis. Shift leaves it free with an input delay on the 10 ns clocks,
because an inserted enable must not be constant in every mode, and because
OpenSTA passes no edge through an ICG whose test enable is held at 1.

Test
----

- Full scan in 16 chains. Chains 0 to 14 hold the ``clk`` domain, balanced
  within 5%, and chain 15 holds the ``ring_clk`` domain, so no chain crosses a
  clock and no lockup latch is needed.
- Flops are swapped for SDFH cells and stitched by location after global
  placement, each chain a column of the core. Once the clock tree is built,
  each chain keeps its flops and takes them leaf by leaf, so that neighbours
  on a chain share a clock leaf and their scan inputs need few hold buffers.
  SDFH has only an inverted output, so a chain may invert, and the shift
  simulation allows for it.
- Every clock gate takes ``scan_en`` on its test enable. The RAMs are not
  scanned. MBIST covers them.
- MBIST runs March C- on all RAMs at once: up (w0), up (r0, w1), up (r1, w0),
  down (r0, w1), down (r1, w0), down (r0), over 64 addresses, with all data
  bits equal to the background. Each operation takes one cycle, so a test
  takes about 64 x 10 = 640 cycles.

Sizing
------

``ENGINES`` is 4 to 6 at the same throughput. It is set to the count whose
first synthesis comes nearest 50,000 cells. The first synthesis gave 37,917,
41,029 and 44,933 cells for four, five and six engines (run record
``runs/sizing.rst``), so ``ENGINES`` is 6 and the block carries 14 RAMs: eight
lane RAMs (32x46) and six tree RAMs (64x64). The figures below are for six
engines. The plan estimated 36,000 cells at five engines, 14% below the count
measured.

Floorplan
---------

The outline is a rectangle of 1.25:1 (width to height) at 50% utilization of
standard cells and RAMs over the core, fixed at RTL freeze. The first
synthesis at six engines gives 6,525 um2 of cells and 2,222 um2 of RAM
(8 x 6.08 x 16.8 um plus 6 x 8.36 x 28.0 um), so the core is 17,485 um2,
147.9 x 118.3 um, inside a die of 152.2 x 122.6 um with a margin of eight
rows (2.16 um).

Starting utilization is counted on the synthesized netlist, before the flops
are swapped for scan flops, and is 49.9%. The scan flops, the clock tree and
timing repair bring the routed block to 64.6% (layout check of the release
run, run record "Release 1.0"; 64.3% in the first full pass). The outline
stays as frozen, so the routed block is denser than the 50% that sized it.

Data flows west to east along the horizontal layers M2, M4 and M6.

- The west band (40% of the core width) holds the ingress at the west edge
  and the eight lanes as horizontal strips in feature order, lane 0 at the
  north. Each lane RAM sits at the east end of its strip, alternating between
  two columns 8 um apart because a RAM (16.8 um) is taller than its strip
  (14.8 um).
- The middle band (to 80% of the width) holds the six engines as strips, each
  with its bin register at its west end. The tree RAMs stand in two columns of
  three at the band's east end.
- The east band holds the voter, the result buffer and the ``m_axis``
  registers at the east edge.
- The ring node, CSR and MBIST have no region of their own and are left to
  the placer.
- Every RAM is placed in orientation R0, so its pins (all on the west edge,
  on M4) face the logic that drives them. The channel in front of the pins is
  at least 8 um wide, because ASAP7 RAM inputs need about 50 ps of hold at
  every corner and the hold buffers must sit there. A 1 um halo keeps cells
  off the RAM edges.
- Pins: records on the west edge in feature order, with the flow handle and
  handshake between lanes 3 and 4, results on the east edge, ring, clocks and
  resets on the north edge, scan on the south edge. Horizontal pins use M4 and
  vertical pins M5.
- The RAMs are placed by a script that finds them by master name and orders
  them by lane and engine index (``flow/fcl/floorplan.tcl``).

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a logic fix after tape-out can be
made in the metal layers alone. They are placed by their own stage
(``flow/fcl/spares.tcl``, database ``2_3_spares``) once the outline, the grid
and the pins are fixed and before global placement, so the die keeps its
size and the placer works round them. Each spare and its tie cell is fixed
(FIRM) and dont_touch, so no later stage removes, resizes or moves it.

A cluster holds 14 cells in two adjacent rows. The mix follows the cell
histogram of the netlist by function, and each master is the drive and
flavor that the design uses most for its function (no xp drive, no SLVT):

=======================  =====  ===================================================
Master                   Count  Use
=======================  =====  ===================================================
SDFHx1_ASAP7_75t_L       2      a state bit or a pipeline stage, with scan
INVx1_ASAP7_75t_R        2      the commonest gate, and a mux select's complement
BUFx2_ASAP7_75t_L        1      a repeater or a hold delay
NAND2x1_ASAP7_75t_R      2      two-input logic
NOR2x1_ASAP7_75t_R       2      two-input logic
AOI21x1_ASAP7_75t_R      1      and-or logic in one stage
OAI21x1_ASAP7_75t_R      1      or-and logic in one stage
XOR2x2_ASAP7_75t_R       1      a compare or a parity fix
AO22x1_ASAP7_75t_R       1      the 2:1 mux, which the kit lacks
TIELOx1_ASAP7_75t_R      1      the cluster's own tie
=======================  =====  ===================================================

- Every input of a cluster is tied low through its own tie cell, and the
  outputs are open. The tie is the RVT cell, so the clock stage's tie repair,
  which works on the LVT ties, leaves it alone.
- Spare flops take their clock from a leaf of the ungated ``clk`` register
  tree, so every register is clocked for timing, and their D, SI and SE are
  tied. They are on no scan chain: the scan stitch and the chain checks skip
  instances named ``spare_``, because a spare joins a chain only when an
  ECO puts it to use (see the integration notes).
- Clusters stand on a grid of 12.96 x 10.8 um over the logic rows, at least
  4 um from the core edge (port buffers), clear of the RAM halos and of the
  8 um pin channel in front of each RAM. Where the grid point falls in a keep-out
  and no free place lies within 4 um, the point is skipped. In the east band
  beside the tree RAMs (x from 80% to 92% of the core width) and at the lane
  ends (30% to 40%), where the first padded route had its densest squares,
  only every other grid point takes a cluster.

The release 1.1 run (run record ``runs/release-1.1.rst``) placed the same
clusters as the trial run with spares (run record ``runs/spares-trial.rst``),
and these figures hold for both; the clock load and leakage were measured on
the trial's final database (``scripts/spare_power.tcl``):

- 71 clusters, 994 cells, 142 of them flops, 128.4 um2, which is 1.4% of
  the routed cell area and 0.73% of the core. The routed utilization rises
  from 64.6% to 65.5% and the die is unchanged.
- Half the logic area lies within 7 um of a cluster (Manhattan), and all of
  it within 25 um, at the south edge beside tree RAM 5.
- The spare flops add 69.8 fF of clock pins to the ``clk`` leaves and draw
  0.19 mW at TT at the clock rate. The spares leak 0.5 uW at TT, 0.7% of the
  standard-cell leakage.

RTL freeze
----------

The RTL is frozen at commit b4845f1, its last change, since the first full
pass to GDS (run record ``runs/first-signoff.rst``) called for no RTL change.
The outline is fixed with it: a die of 152.172 x 122.580 um (18,653 um2) and
a core of 147.85 x 118.26 um, at 49.9% utilization at the start, 64.6%
in the routed block of release 1.0 and 65.5% with the spare cells in
release 1.1. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Routing and power
-----------------

Signals use M2 to M7 (M1 carries the rails and cell pins), and M8 and M9 carry
power only. A third of the M7 tracks is reserved for the parser buses that
cross the block north to south. We reserve three vertical bands, evenly
spread and together a third of the core width, with a routing blockage on M7
and no M7 supply strap inside them.

The grid has M1 and M2 follow-pin rails, M5 and M6 straps at a 5.4 um pitch,
M7 straps at 5.4 um outside the bands, and M8 and M9 meshes of 1.8 um straps
at a 5.6 um pitch. Each RAM gets M5 straps over its M4 supply pins, tied to
the M6 straps. The via arrays between M6 and M7, M7 and M8, and M8 and M9 use
cut pitches of 0.08, 0.08 and 0.114 um, which the deck's cut spacing accepts.

Bumps sit on a 50 um pitch over the block, VDD and VSS alternating in a
checkerboard, with 16 um pads. The bump map (``flow/fcl/bumps.csv``) gives
their centres from the die origin, and sign-off takes the points on the M9
straps under each pad as the sources of each net.

The specification allows 3% static drop at 1.25 times the peak power. Drop
scales with current, so the measured peak workload may drop at most 2.4%,
16.8 mV of 0.7 V at the typical corner. We share it as follows:

==========================  ========
Part                        Drop
==========================  ========
bumps through M9 to M7      12.0 mV
M7 to M2 through the vias   3.0 mV
M1 and M2 rails             1.0 mV
margin                      0.8 mV
==========================  ========

The bump spreading binds, because the rails between straps 5.4 um apart drop
well under 1 mV. Peak power is estimated at 60 to 80 mW, of which the RAMs
take 27 mW by the specification's figures (1.5 mW for each 32x46 and 2.5 mW
for each 64x64). That is about 4.6 W/mm2 over the core, several times the
density of the kit's reference grid, so the M8 and M9 meshes are wide and
nearly full. A grid-only drop check with the real bump map and 80 mW spread
evenly runs after the power grid is built (``make ir-grid``) against a budget
of 16 mV.

Sign-off counts the RAMs at the specification's figures and not by the kit's
placeholder RAM views, whose power tables give about 7.8 mW a RAM. The first
full pass measured 56.1 mW on the workload (27.7 mW in the RAMs, 11.5 mW in
the clock network) and a drop of 2.10% on VDD and 1.80% on VSS, the worst
at clock buffers beside the RAMs (run record ``runs/first-signoff.rst``).
The converged route with the repair margins gave 56.1 mW, 2.10% on VDD and
1.81% on VSS at the same places (run record "Repair margins and the route to
convergence"), and the release run 56.3 mW, 2.10% on VDD and 1.82% on VSS
(run record "Release 1.0").

Clocking
--------

``clk`` enters at the north centre and feeds one tree. The RAM clock pins hang
on the register tree rather than on a tree of their own, because the tree
builder would otherwise clock the RAMs well before their flops and the RAM
inputs would need many hold buffers. The clock gates of the table words and
pipeline stages sit at the leaves of the tree and are balanced with it.
A RAM's branch buffer is fed two levels above its nearest register leaf,
or one level above where that leaf sits high in the tree and the RAM would
otherwise come more than 30 ps before the register mean at SS.
``ring_clk`` has its own small tree for the ring node. Tree buffers are LVT
and the tree is routed on M4 to M7.

Timing budgets
--------------

- Record inputs: 941 - 425 - 30 leaves 486 ps to the ingress flops, which sit
  at the west edge behind one buffer.
- ``m_axis_tready`` arrives with 470 ps gone and must act in the same cycle.
  It drives only the east-edge output stage (result register load enable and
  buffer pop) within the 441 ps left. A registered copy feeds the stall
  counter. ``s_axis_tready`` and the ``m_axis`` outputs come from flops, gated
  only by the reset.
- Ring pins: 2.25 ns of 5 ns each way, registered at the north edge.
- Bottom subtree: 240 ps RAM clock-to-output (218 ps plus 10%), about 150 ps
  of bin select and compare, 60 ps of leaf select and 50 ps of wire, against
  911 ps. This holds only if the vote register sits at the RAM pins.
- Engine level 6: a 32:1 node select feeds an 8:1 bin select and a compare.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode's constraints carry a few exceptions, each with its reason beside
it. Sign-off's exceptions check counts, for each exception, the timed
endpoints that its paths reach, and adds the counts over the exceptions of
both modes. We counted each exception again with OpenSTA on the final
database and SPEF of the first full pass at SS, from the paths that its
``-from``, ``-through`` and ``-to`` select, and got sign-off's figures for
the old and the current constraints alike.

The exceptions fall into four groups:

- Scan shift off. Function holds ``scan_en`` at 0 by case analysis, which
  reaches no endpoint of its own.
- Resets. ``rst_n`` and ``ring_rst_n`` are asynchronous, so each is bounded
  to one cycle of its domain (``set_max_delay -ignore_clock_latency``) and has
  no hold relation. The timer follows the clear arcs of the synchronizers,
  but they end at the unreset copy flops. ``rst_n`` therefore reaches 6 flop
  pins, in its own synchronizer and, through the core's port gate, at the
  clears of the ring node's copy, and ``ring_rst_n`` reaches 4 in its own. The
  port gates carry a bound of one cycle from the reset pin to
  ``s_axis_tready`` and ``m_axis_tvalid`` (2 endpoints) and to
  ``ring_out_frame`` and ``ring_out_data`` (9), and the hold cuts take in
  these ports too.
- Crossings. The ring and core handshake is bounded to one core cycle
  in function and one shift cycle in shift, with no hold relation. The
  bounds start at the handshake registers. From the core, ``acknowledge``
  reaches its synchronizer and the held response reaches 38 flops of the ring
  node (39 endpoints). From the ring, ``request`` reaches its synchronizer and
  the held write flag, address and data reach the 101 flops of the access
  register group (102 endpoints). The core's port gate, from the last
  stages of the core reset synchronizer, reaches the ring node's copy of the
  core reset (4 endpoints) and is bounded and cut the same way.
- Scan enable across the clocks. In shift, ``scan_en`` has an input delay on
  both clocks, because it reaches the flops and clock gates of both domains.
  Its relation to the other domain's clock is asynchronous and is bounded
  like a crossing. It reaches 12,470 ``clk`` endpoints from its ``ring_clk``
  delay and 148 ``ring_clk`` endpoints from its ``clk`` delay. Timed as
  synchronous, the first would miss hold by 214 ps at SS, because the mean
  register arrival is 352 ps on ``clk`` and 84 ps on ``ring_clk`` (OpenSTA on
  the same database). The flow's own constraints cut the same hold relation,
  since they leave ``scan_en`` free in the function session.

On the first full pass the crossings were bounded from clock to clock, and
the reset bounds had no ``-to``. In shift the clock bounds took in every scan
enable pin reached from the other clock's delay on ``scan_en``, and in both
modes the four endpoints of the core reset synchronizer on ``ring_clk``,
which the ``rst_n`` bound governs. The reset bounds took in the gated ports,
where the bound from the pin to the ports applies. We now start the crossing
bounds at the handshake registers and end the reset bounds at the
synchronizer flops, both found by name with ``get_cells``, and give the scan
enable its own bound and hold cut through ``scan_en``. Every path keeps the
bound it had. The count falls by only 38, because 25,236 of the excepted
endpoints are scan enable pins in shift, one for each scan flop and clock
gate in each of two exceptions.

In the table, a row marked "each" stands for a bound and a hold cut with the
same reach. The first-pass figures are from the exceptions check of that
pass (run record "First full pass to GDS and sign-off"), and the current
ones from the exceptions check of the release 1.2 run (run record
"Release 1.2: full flow with the core reset handshake mend").

=====  =========================================================  ===========  ==========
Mode   Exception                                                  First pass   Current
=====  =========================================================  ===========  ==========
func   ``scan_en`` held at 0                                      0            0
func   ``rst_n`` bound (941 ps)                                   10           6
func   ``rst_n`` hold cut                                         10           8
func   ``ring_rst_n`` bound (5 ns)                                13           4
func   ``ring_rst_n`` hold cut                                    13           13
func   ``rst_n`` to the gated ports (941 ps)                      2            2
func   ``ring_rst_n`` to ``ring_out_*`` (5 ns)                    9            9
func   crossing into ``ring_clk`` (941 ps), each                  43           39
func   crossing into ``clk`` (941 ps), each                       102          102
func   port gate into ``ring_clk`` (941 ps), each                 none         4
shift  ``rst_n`` bound, hold cut and port bound (10 ns)           10, 10, 2    6, 8, 2
shift  ``ring_rst_n`` bound, hold cut and port bound (10 ns)      13, 13, 9    4, 13, 9
shift  crossing into ``ring_clk`` (10 ns), each                   191          39
shift  crossing into ``clk`` (10 ns), each                        12,572       102
shift  port gate into ``ring_clk`` (10 ns), each                  none         4
shift  ``scan_en`` at ``ring_clk`` into ``clk`` (10 ns), each     none         12,470
shift  ``scan_en`` at ``clk`` into ``ring_clk`` (10 ns), each     none         148
=====  =========================================================  ===========  ==========

==========================  ==============  ==============
Total                       First pass      Current
==========================  ==============  ==============
exceptions                  21              29
excepted endpoints, func    347             332
excepted endpoints, shift   25,583          25,568
excepted endpoints          25,930          25,900
timed endpoints             63,734          63,734
==========================  ==============  ==============

On the first-pass database, the bounds that start at the handshake
registers passed the exceptions (25 with a reason, each matching paths, no
blanket), constrained, sdc and crossings checks. OpenSTA on the
same database gave the same worst slack, total negative slack and failing
endpoints with the old and the current constraints, for setup and hold at SS
and FF, in function, in shift and under the flow's own constraints (setup
+13.4 ps at SS and hold -3.6 ps on 153 endpoints at FF in function). In
both modes every path between the clocks is bounded, with the same slack as
before. The slack check of sign-off was not rerun then. The release 1.2
run's exceptions check counted the 29 exceptions of the table, each with a
reason and matching paths.

Repair margins
~~~~~~~~~~~~~~

Timing is repaired after the clock tree and at global route on estimated
wires, and once more on the routed block with extracted parasitics. The
first full pass measured how far extraction moved each figure from the
global-route estimate (run record "First full pass to GDS and sign-off"):

==============  ======================  ======================
Figure          Global route estimate   Routed and extracted
==============  ======================  ======================
hold at FF      -0.8 ps, 1 endpoint     -3.6 ps, 153 endpoints
slew at SS      within 0.32 ns          0.323 ns on 2 pins
setup at SS     +1.2 ps                 +13.4 ps
==============  ======================  ======================

The repairs before routing first kept 6 ps of hold, 10% of the slew and
capacitance limits and no setup margin. The route that converged with them
(run record "Repair margins and the route to convergence") still left a hold
miss, and a clean run at commit 21ec8dd left three hold misses and two
buffer repairs to the routed ECO, whose new buffers cost an incremental
route over the whole block (run record "Detailed-route pass time"). The
repairs before routing therefore keep:

- Hold 10 ps. Extraction moved the worst hold endpoint at FF by up to
  6.6 ps against the estimate, and the margin leaves half as much again.
- Slew and capacitance 20% of their limits, twice the first margin, for the
  long nets whose wire the router lengthens.
- Setup 5 ps, although extraction has so far gained setup, so that no
  endpoint enters the route at zero.

With these, global route ended at +4.6 ps of setup at SS and +9.9 ps of
hold at FF, and the converged route at +32.9 ps and +2.5 ps with no miss, so
the routed ECO had nothing to repair (run record "Release 1.0").

The routed ECO counts misses on extracted parasitics with no margin, so a
block with no miss is left as it is. Once it finds a hold miss, its hold
repair keeps 4 ps: the resizer estimates each net that it changes from the
global route, and in the stage's qualification one changed net was
estimated at 4.27 fF against 3.15 fF extracted, which read a -0.7 ps
endpoint as +3.0 ps and left it unrepaired (run record
``runs/eco-qualification.rst``). Setup, slew and capacitance keep no margin
there.

Before the routed ECO the flow constraints also ask the reset-gated outputs
``s_axis_tready`` and ``m_axis_tvalid`` for 90 ps more than their budgets.
The timing models count an output from the earliest clock insertion, about
100 ps before the register mean that the function constraints count from,
and the spare-cell trial missed the model budget of ``s_axis_tready`` by
12 ps while the timer gave it +43.2 ps (run record
``runs/spares-trial.rst``).

Credit loop and result buffer
-----------------------------

The ingress counts credits, one for each result slot. A record transfer takes
a credit. A record transferred at edge 0 reaches the result register at edge
15 and, with no backpressure, its result transfers at edge 16, where the east
edge registers the handshake. At edge 17 the credit count and the
``s_axis_tready`` flop take the returned credit, so the credit can carry the
record transferred at edge 18. A credit is therefore away for 18 edges, and 18
credits keep one record per cycle flowing. The result slots are the result
register and a 17-entry buffer, 18 in all, so the buffer never overflows.

A deeper buffer would let a long stall leave a backlog that later records,
which meet no backpressure, would wait behind beyond the 18-edge limit. With
18 slots, a record that meets no backpressure after a stall finds at most one
older result ahead of it, so its latency is at most 17 edges. A second
register on the credit return, as first planned, would make the loop 19 and
the worst latency exactly 18, with no margin.
