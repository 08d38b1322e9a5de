Interface
=========

Nepalganj-FCL classifies one flow record per ``clk`` cycle. Records enter on an
AXI4-Stream slave, results leave on an AXI4-Stream master, and tables, control
and counters are reached over a register ring on its own clock. This note
gives everything that can be seen at the ports and in the registers. The
internal structure is in the specification.

Ports
-----

=================  =====  =====  ==========  ======================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ======================================
clk                in     1                  core clock, 941 ps
rst_n              in     1                  core reset, active low, asynchronous
s_axis_tdata       in     128    clk         eight 16-bit features
s_axis_tuser       in     24     clk         flow handle
s_axis_tvalid      in     1      clk         record valid
s_axis_tready      out    1      clk         record accepted when high with tvalid
m_axis_tdata       out    64     clk         result word
m_axis_tvalid      out    1      clk         result valid
m_axis_tready      in     1      clk         result taken when high with tvalid
ring_clk           in     1                  ring clock, 5 ns, asynchronous to clk
ring_rst_n         in     1                  ring reset, active low, asynchronous
ring_in_data       in     8      ring_clk    frame byte from the upstream node
ring_in_frame      in     1      ring_clk    frame strobe, high on byte 0
ring_out_data      out    8      ring_clk    frame byte to the downstream node
ring_out_frame     out    1      ring_clk    frame strobe to the downstream node
scan_en            in     1      clk         scan shift enable, low in function
scan_in            in     16     clk         scan chain inputs
scan_out           out    16     clk         scan chain outputs
=================  =====  =====  ==========  ======================================

Feature ``i`` (0 to 7) is ``s_axis_tdata[16*i+15:16*i]``, an unsigned 16-bit
number. Both streams follow AXI4-Stream: a transfer takes place at a rising
``clk`` edge at which ``tvalid`` and ``tready`` are both high, and a source
that raises ``tvalid`` holds it and its data until the transfer. The scan ports
are inactive in function (``scan_en`` low) and ``scan_out`` is not defined
there.

Records and results
-------------------

Each accepted record produces exactly one result, and results leave in the
order of the records. ``s_axis_tready`` is high when the core is out of reset,
``INGRESS_ENABLE`` is set and a result slot is free. With ``m_axis_tready``
held high, ``s_axis_tready`` stays high and one record is accepted per cycle,
1,060 million records a second at 941 ps.

Latency is counted in ``clk`` edges from the record's transfer to its result's
transfer. A record whose flight meets no backpressure (``m_axis_tready`` high
at every edge from its own transfer to its result's) gets its result after 16
edges when no older result is waiting, and after at most 17 edges following
any earlier stall, against a limit of 18. This holds because the result
buffer is never deeper than the credit loop. With backpressure, results wait
in 18 slots (a 17-entry buffer and the result register) and no record or
result is lost or repeated. ``m_axis_tready`` acts in the same cycle, so a
result is taken at every edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high.

Result word
~~~~~~~~~~~

===========  ======================================================
Bits         Field
===========  ======================================================
[23:0]       flow handle, as received in ``s_axis_tuser``
[28:24]      class, 0 to 31 (0 when unknown)
[29]         unknown: no single class passed the threshold, or a table parity error
[30]         table parity error in a lane RAM or a tree RAM word read for this record
[31]         zero
[63:32]      class mask, the AND of the eight lane match vectors
===========  ======================================================

Classification
--------------

The function below is exact. The reference model (``model/``) computes it and
the testbench checks every result against it.

Range tree
~~~~~~~~~~

Lane ``i`` holds boundaries ``b[0]`` to ``b[30]`` (16 bits each) and maps
feature ``f`` to a 5-bit bin by a walk down a complete binary search tree
whose root is ``b[15]``, as in "Accelerating Decision Tree Based Traffic
Classification on FPGA and Multicore Platforms", section 5.2. The bin is
formed from its most significant bit down. At level ``k`` (1 to 5), with
``p`` the ``k-1`` bin bits found so far, the node is
``b[p * 2^(6-k) + 2^(5-k) - 1]`` and the next bin bit is 1 when
``f >= b[node]``. With ascending boundaries the bin equals the number of
boundaries not above ``f``. Unsorted boundaries are legal and give the leaf
that this walk reaches.

Lane RAM word
~~~~~~~~~~~~~

Each lane has a 32-word lane RAM addressed by its bin. A word is 46 bits:

=========  =================================================================
Bits       Field
=========  =================================================================
[31:0]     match vector, bit ``c`` set when class ``c`` is allowed in this bin
[35:32]    parity, bit ``32+j`` is the even parity of byte ``j`` of [31:0]
[45:36]    reserved, ignored
=========  =================================================================

Even parity means that the byte and its parity bit together hold an even
number of ones. The class mask is the AND of the eight match vectors read for
the record. A lane parity error is any lane word whose parity does not match.

Decision trees
~~~~~~~~~~~~~~

The bin vector is ``{bin[7], ..., bin[0]}``, 40 bits, with ``bin[i]`` at
``[5*i+4:5*i]``. Each of the ``ENGINES`` engines holds a top tree of 63 nodes
and a 64-word tree RAM. A node is 8 bits:

=======  ==============================
Bits     Field
=======  ==============================
[7:5]    feature ``i``, 0 to 7
[4:0]    threshold, 0 to 31
=======  ==============================

A node sends the walk right when ``bin[i] > threshold``. Nodes are numbered as
a heap: node 1 is the root and node ``n`` has children ``2n`` (left) and
``2n+1`` (right). Six levels are walked (nodes 1 to 63). The six right/left
decisions, first one most significant, form the path ``p`` (0 to 63), which is
the tree RAM address. The tree RAM word holds the bottom two levels:

=========  ====================================================================
Bits       Field
=========  ====================================================================
[7:0]      node A, the subtree root
[15:8]     node B, left child of A
[23:16]    node C, right child of A
[29:24]    leaf 0 {valid, class[4:0]}, reached by A left, B left
[35:30]    leaf 1, A left, B right
[41:36]    leaf 2, A right, C left
[47:42]    leaf 3, A right, C right
[53:48]    parity, bit ``48+j`` is the even parity of byte ``j`` of [47:0]
[63:54]    reserved, ignored
=========  ====================================================================

Nodes A, B and C use the node format. The engine's vote is the leaf reached.
A leaf whose valid bit is clear abstains. A word whose parity does not match is
a tree parity error.

Voter
~~~~~

This follows the combiner of "Decision Tree-Based Multiple Classifier
Systems: an FPGA perspective", section 2.2. For each class ``c``, the vote
count is the number of engines whose leaf is valid and names ``c``, counted
only when ``mask[c]`` is set. Class ``c`` passes when its count is at least
the threshold ``T`` (``THRESHOLD``). The result names class ``c`` when ``c``
is the only class that passes. The result is unknown with class 0 when no
class passes, when two or more pass, when ``T`` is 0 or above ``ENGINES``, or
when a parity error was found in any lane RAM word or tree RAM word read for
the record (bit 30 is then set too). The class mask is reported in every case.

Register ring
-------------

Frames
~~~~~~

A frame is 16 bytes on ``ring_in_data``, one per ``ring_clk`` cycle.
``ring_in_frame`` is high with byte 0 and low with the others. Every cycle in
which ``ring_in_frame`` is high is byte 0 of a new frame, whatever came
before, so a strobe in the middle of a frame abandons that frame. Bytes after
byte 15 that are not byte 0 of a new frame are outside any frame.

========  ===============================================================
Byte      Content
========  ===============================================================
0         hop count
1         opcode: 0x01 read, 0x02 write
2, 3      register address, bits [15:8] then [7:0]
4 to 7    write data, bits [31:24] first
8 to 10   gap
11        status, filled by the owner
12 to 15  read data, bits [31:24] first, filled by the owner
========  ===============================================================

The node forwards every byte and the strobe one ``ring_clk`` cycle after it
arrives. Byte 0 leaves decremented by one (modulo 256). The node that receives
hop count 0 owns the frame and forwards it with hop count 0xFF. The owner
replaces bytes 11 to 15 with its status and read data (zero for a write).
Other nodes forward them unchanged.

The owner starts a read when byte 3 arrives and a write when byte 7 arrives
with no strobe since byte 0. A read's data and status leave in bytes 11 to 15
of the same frame. Writes are posted. The status of a write says whether it
was accepted. Outside resets, every accepted access is done exactly once, and
it takes effect in the core at most five ``clk`` cycles after the ring edge
that starts it (three to reach the core and two for the access).
Frames may follow each other without a gap. ``ring_clk`` may be stopped
between frames, and records and results go on.

======  ==========  ===========================================================
Status  Name        Meaning
======  ==========  ===========================================================
0x01    OK          read data valid, or write accepted
0x02    BUSY        the previous access of this node had not finished when this
                    one started, or a read's data was not back by byte 11.
                    Bytes 12 to 15 are zero. Nothing was done for this frame,
                    except that a late read is still done once in the core
0x03    CORE_RESET  the core domain was in reset when the access started, or a
                    core reset began before the core's answer reached the node
                    (at most four ``ring_clk`` cycles after the start at the
                    rated ``clk``). A write may have been done
                    once or not at all, and a read returns zero
0x04    REJECTED    unknown opcode, read of an unmapped or write-only address,
                    or a RAM read that is not allowed now. Nothing was done.
                    Bytes 12 to 15 are zero
======  ==========  ===========================================================

A late read happens when ``clk`` is stopped or much slower than
``ring_clk``. A read can be late only when ``clk`` is stopped or its period
is above 4 ns. The core performs it once ``clk`` runs, and the node drops the
response. A late read of ``COUNTER_LO`` therefore still loads the upper
half that ``COUNTER_HI`` returns next (bench run ``read_deadline`` checks
the status and the recovery, not this latch).

When more than one status applies at the start of an access, the first of
REJECTED (unknown opcode), CORE_RESET and BUSY is given. An unknown opcode is
known at byte 3, so no access starts for it. An unmapped or write-only
address and a RAM read that is not allowed now are found in the core, so
CORE_RESET and BUSY come before their REJECTED. The host should leave byte 11 at
0x00, so a frame that no node owned comes back with status 0x00.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses and data is 32 bits. Unused bits read as
zero and are ignored on write. A write to an unmapped address or to a
read-only register is accepted with status OK and does nothing. A read of an
unmapped address returns REJECTED.

=================================  ===============  ======  =======================================
Address                            Name             Access  Content
=================================  ===============  ======  =======================================
0x0000                             CONTROL          RW      [0] INGRESS_ENABLE, reset 0.
                                                            [1] MBIST_START, write 1 to start,
                                                            reads 0
0x0001                             THRESHOLD        RW      [2:0] T, reset 3
0x0002                             STATUS           RO      [0] IDLE, [1] MBIST_BUSY,
                                                            [2] MBIST_DONE, [3] MBIST_FAIL
0x0003                             MBIST_RESULT     RO      [7:0] lane RAM ``i`` failed,
                                                            [8+j] tree RAM ``j`` failed
0x0004                             ID               RO      [3:0] ENGINES
0x0010 + 2*k                       COUNTER_LO[k]    RW      counter ``k`` bits [31:0]
0x0011 + 2*k                       COUNTER_HI[k]    RW      [15:0] bits [47:32], on read latched by
                                                            the last COUNTER_LO read
0x1000 + 32*i + n, n < 31          BOUNDARY         WO      [15:0] ``b[n]`` of lane ``i``
0x2000 + 64*j + n, 1 <= n <= 63    NODE             WO      [7:0] node ``n`` of engine ``j``
0x3000 + 64*i + 2*a                LANE_WORD_LO     RW      bits [31:0] of lane RAM ``i`` word ``a``
0x3000 + 64*i + 2*a + 1            LANE_WORD_HI     RW      [13:0] bits [45:32] of that word
0x4000 + 128*j + 2*a               TREE_WORD_LO     RW      bits [31:0] of tree RAM ``j`` word ``a``
0x4000 + 128*j + 2*a + 1           TREE_WORD_HI     RW      bits [63:32] of that word
=================================  ===============  ======  =======================================

Lanes ``i`` run from 0 to 7 and engines ``j`` from 0 to ``ENGINES-1``.
Addresses of engines that are not built are unmapped.

``IDLE`` is set when no record is in the pipeline and no result is waiting.
It is the test "every credit is home", so it rises one edge after the last
result transfer.
``MBIST_FAIL`` is the OR of ``MBIST_RESULT``.

The counters are 48 bits wide, count up from zero after a core reset and wrap
around. An event is counted at most two ``clk`` edges after it is seen at the
ports. Reading COUNTER_LO of any counter also copies that counter's bits
[47:32] into one shared latch, which a following COUNTER_HI read returns, so
a LO read then a HI read give one consistent 48-bit value. A write to
COUNTER_LO sets bits [31:0] of the counter and a write to COUNTER_HI sets
bits [47:32], so the host can clear or preset a counter.

===  ==================  ================================================
k    Counter             Counts
===  ==================  ================================================
0    RECORDS_IN          record transfers
1    RESULTS_OUT         result transfers
2    UNKNOWN             result transfers with the unknown bit set
3    PARITY_ERRORS       result transfers with the parity error bit set
4    INPUT_STALLS        cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
5    OUTPUT_STALLS       cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
===  ==================  ================================================

Table writes
~~~~~~~~~~~~

Boundaries and nodes are written whole by one write and cannot be read back.
A RAM word takes two writes. The LO write only loads a staging register that
all RAMs share. The HI write then writes the HI bits and the staging register
into the addressed word in one RAM write, so no record ever reads half of a
new word. A HI write without a LO write before it uses whatever the staging
register holds. A RAM word can be read (LO and HI separately) only while
``INGRESS_ENABLE`` is clear, ``IDLE`` is set and MBIST is not running.
Otherwise the read returns REJECTED.

To change a model atomically, the host clears ``INGRESS_ENABLE``, waits for
``IDLE``, writes the tables and sets ``INGRESS_ENABLE`` again.

MBIST
~~~~~

Writing 1 to ``MBIST_START`` while ``INGRESS_ENABLE`` is clear, ``IDLE`` is
set and MBIST is not running starts a March C- test of all 14 RAMs (eight
lane RAMs and ``ENGINES`` tree RAMs). Otherwise the bit is ignored. A write of 0x3 to CONTROL while ``INGRESS_ENABLE`` is
clear starts MBIST and leaves ``INGRESS_ENABLE`` clear. While it runs,
``MBIST_BUSY`` is set, RAM writes (LO and HI) are ignored and leave the
staging register unchanged, RAM reads return REJECTED and a write that sets
``INGRESS_ENABLE`` leaves it clear. It ends within 1,000 ``clk`` cycles with
``MBIST_DONE`` set and one fail bit per RAM. It leaves every RAM word at zero,
so the lane and tree tables must be written again afterwards. ``MBIST_DONE``
and the fail bits are cleared by the next start and by a core reset.

Resets
------

Core reset
~~~~~~~~~~

From the moment ``rst_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` are
low, with no ``clk`` edge needed. The core logic is reset from the third
``clk`` edge after ``rst_n`` falls and stays in reset until four ``clk`` edges
after ``rst_n`` rises. A core reset empties the pipeline and the result buffer,
clears the counters and the COUNTER_HI latch and sets ``CONTROL``, ``THRESHOLD``, ``STATUS`` and
``MBIST_RESULT`` to their reset values. It keeps the boundaries, nodes, RAM
contents and the staging register. Because ``INGRESS_ENABLE`` resets to 0,
``s_axis_tready`` stays low after a core reset until the host sets it, so no
record is classified with a partly loaded model or the default threshold. The
ring keeps running. An access that starts while the core domain is in reset
returns CORE_RESET, and an access that a core reset interrupts returns
CORE_RESET and is done once or not at all. The ring node counts the core as
in reset from the moment ``rst_n`` falls until up to five ``ring_clk`` edges
after the core has left its reset on ``clk`` edges. While ``clk`` is stopped
or slow after ``rst_n`` rises, an access therefore returns CORE_RESET, and it
is not done later. At the rated ``clk``, an access that starts within six
``ring_clk`` cycles after ``rst_n`` rises returns CORE_RESET or is done
normally, and a later one is done normally.

Ring reset
~~~~~~~~~~

From the moment ``ring_rst_n`` falls until the ring logic leaves reset (four
``ring_clk`` edges after ``ring_rst_n`` rises), ``ring_out_frame`` is high and
``ring_out_data`` is 0xFF. The downstream node therefore abandons any frame
that our reset cut, and treats each of these cycles as byte 0 of a frame with
hop count 0xFF, which no node of a ring of fewer than 256 nodes owns. In the
first cycle after the reset the node sends strobe low and 0x00. The ring logic
itself is reset from the third ``ring_clk`` edge after ``ring_rst_n`` falls,
so a write whose byte 7 arrives at one of the first two edges may still be
done. Frames
arriving later in the reset are dropped. An access in progress is done once or
not at all and is never repeated. Classification goes on. A frame whose byte 0
arrives in the first ring cycle after the reset ends is handled normally.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as
follows.

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
RAM read and write of one address in one       the read returns the old word
cycle
Table write and a record in flight             the record uses the old or the new entry, each
                                               entry whole, and may mix old and new entries
Threshold write and a record in the voter      the record uses the old or the new value
Counter read and its increment in one cycle    the read returns the value before the increment,
                                               and the increment is kept
Counter write and its increment in one cycle   the written value is kept and the increment is
                                               lost
Ring access during a core reset                CORE_RESET, as above
Ring access during MBIST                       register accesses as usual, RAM reads REJECTED,
                                               RAM writes accepted and ignored
MBIST start and traffic                        start ignored while ``INGRESS_ENABLE`` is set or
                                               ``IDLE`` is clear
Access while the previous one is unfinished    BUSY, nothing done
Frame cut by a new strobe                      the cut frame is abandoned and the new one
                                               handled, a write commits only at byte 7
Frame cut by our ring reset                    as in Ring reset above
Clearing ``INGRESS_ENABLE`` with records in    records already accepted complete normally
flight
=============================================  ================================================
