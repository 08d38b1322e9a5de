Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan followed. Each finding
below came with a worked failing case, and each is fixed in the specification.
The last column names the bench run (``tb/fcl_tb.sv``, by its ``+test``
argument) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``m_axis_tready`` used through a register pops the result buffer one
       cycle late, so after a single-cycle drop one result is lost and the
       next is sent twice.
     - serious
     - ``m_axis_tready`` drives the result register load and the buffer pop
       directly, inside the 441 ps that its budget leaves. Only the stall
       counter uses a registered copy.
     - ``backpressure``
   * - R2
     - A result buffer deeper than the credit loop lets a long stall leave a
       backlog, and records that meet no backpressure then wait past 18 edges.
     - serious
     - Buffer depth equals the credit count, which equals the credit loop.
     - ``backpressure`` (FIGURE latency_cycles)
   * - R3
     - A ``s_axis_tready`` flop with a synchronous reset still accepts a
       record at the first edge after ``rst_n`` falls, and the same edge
       clears the record.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the asynchronously
       asserted reset synchronizer output, and the path from ``rst_n`` to the
       ports is timed within one cycle.
     - ``core_reset``
   * - R4
     - A short core reset during a ring write loses the write while the ring
       reports OK, or replays the last write with no frame in flight.
     - serious
     - Four-phase handshake, core side disarmed after reset until it sees the
       request low, ring side reports CORE_RESET for an access that a core
       reset touched.
     - ``core_reset``
   * - R5
     - The kit's RAM models OR each write into the old word and have wrong
       ports, so March C- and table reloads fail.
     - serious
     - Own models of both macros from the LEF and Liberty pin lists.
     - ``mbist``, ``mbist_stuck``
   * - R6
     - A ring reset while a frame is being forwarded leaves the next node with
       a partial frame that it executes.
     - serious
     - During a ring reset ``ring_out_frame`` is high and ``ring_out_data`` is
       0xFF, and a write commits only at byte 7 with no strobe since byte 0.
     - ``ring_reset``, ``ring``
   * - R7
     - ``scan_en`` held constant in both modes fails the sign-off constraint
       check and leaves the gated table flops untimed in shift.
     - serious
     - ``scan_en`` is 0 by case analysis in func and free with an input delay
       in shift.
     - signoff timing in mode shift, scan shift simulation
   * - R8
     - A 48-bit counter read as two words is torn at a carry of bit 31.
     - minor
     - A LO read latches the upper 16 bits for the HI read.
     - ``ring`` (counter preset near the carry)
   * - R9
     - A RAM word wider than 32 bits written in two frames is half new for the
       records that pass between the frames.
     - minor
     - The LO half waits in a staging register and the HI write writes the
       whole word.
     - ``rewrite``
   * - R10
     - A posted write's status arrived exactly at the handshake limit.
     - minor
     - Writes are posted and report acceptance, and an access that finds the
       previous one unfinished returns BUSY.
     - ``ring``
   * - R11
     - Tree RAM parity errors never reached the result.
     - minor
     - The vote carries a parity error bit, which sets result bit 30 and the
       unknown bit.
     - ``parity``
   * - R12
     - The IR split summed to more than the budget and put the margin in the
       wrong term.
     - minor
     - About 12 mV from the bumps to M7, 3 mV from M7 to M2, 1 mV in the
       rails and 0.8 mV margin, and a grid-only drop check at the floorplan.
     - grid-only IR check (``make floorplan``), signoff ``ir``
   * - R13
     - The engine-count rule picks six on the plan's own estimate while the
       plan was drawn for five.
     - minor
     - Figures are given for the count chosen from the first synthesis.
     - cell counts at 4, 5 and 6 engines in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the toggle handshake, a ring reset copies the old acknowledge
       into the request toggle, which the core sees as a new access and
       performs with whatever the reset left in the request registers. With
       both domains in reset no constant ever enters the loop.
     - serious
     - Four-phase level handshake. Both sides start at a constant. The
       request registers have no reset, so a dropped request never changes
       the data of an access that the core may still be doing.
     - ``ring_reset``, ``core_reset``
   * - S2
     - The plan held ``ring_out_frame`` high in one place and low in another
       during a ring reset. Held low, the next node completes a cut write.
       Held high, a rise-detecting node misses the first frame after the
       reset.
     - serious
     - High with 0xFF during reset, and every cycle with the strobe high is
       byte 0 of a new frame, with no rise detection.
     - ``ring_reset``, ``ring``
   * - S3
     - ``INGRESS_ENABLE`` reset to 1, so a short core reset during a table
       load restarts traffic on a half-loaded model with the default
       threshold and no error flag.
     - serious
     - ``INGRESS_ENABLE`` resets to 0, and the host restores the threshold and
       tables before enabling.
     - ``core_reset``
   * - S4
     - The asynchronously asserted synchronizer output drove the synchronous
       resets, so a table write could be half reset when ``rst_n`` fell near
       a clock edge.
     - serious
     - Two more flops give an internal reset that asserts and releases on the
       clock. The asynchronous output only gates the ports.
     - The internal reset is now an ordinary register path, timed in every
       mode (``signoff --early`` constrained and sdc, and slack at sign-off);
       sign-off ``crossings`` holds the raw resets to the synchronizer
       chains; ``core_reset`` checks the port behaviour

Release 1.1 review
------------------

The plan for spare cells and for the routed ECO on routed parasitics was
reviewed before the work began. The last column names the run or check
that covers each finding; S7 and S11 are still open, as it says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - Spare flops with a tied clock leave an unclocked register for timing
       and trip the scan stitch. Spare flops of a master that the activity
       models lack stop the IR view.
     - serious
     - Spare flops hang on a leaf of the ungated ``clk`` tree, the scan
       stitch and the chain checks skip ``spare_`` instances, and the spares
       use only masters that the design already has (SDFHx1 LVT among them),
       so the activity build has a model for each.
     - trial run (``runs/spares-trial.rst``): sign-off ``constrained`` and ``clocks`` pass on its final database, and the activity build takes every spare master; release 1.1 run (``runs/release-1.1.rst``): ``constrained``, ``clocks`` and ``ir`` pass, and the project's IR view reads 192,779 of 192,779 pins annotated with the spares in place
   * - S6
     - Allow or except lists for spares either match nothing and fail, or
       hide a moved or resized spare from a later ``[frozen]`` check.
     - serious
     - No list entry is added for the spares. ``make check-layout`` holds
       each spare to the place, master, status and connections that the
       spare stage wrote.
     - no entry in ``signoff/fcl.toml`` names a spare; the trial's sign-off run passed (29 checks), and release 1.1 passed ``--release`` with 29 checks (``runs/release-1.1.rst``); ``make check-layout`` spare section, refused on a damaged copy (``make check-layout-bad``)
   * - S7
     - Wire-load and global-route estimates are not the sign-off parasitics.
       At the first full pass FF hold moved by up to 6.6 ps between estimate
       and extraction, and release 1.0 has +2.5 ps of FF hold margin.
     - serious
     - The routed ECO finds its misses on the extracted parasitics, gives the
       resizer the routed block's own global routes, extracts again after its
       route and fails if a miss that it was asked to repair remains.
     - qualification of the routed ECO (``runs/eco-qualification.rst``):
       the check after extraction failed the stage on one hold endpoint left
       at -0.7 ps, which a 4 ps hold margin once a miss is found now
       covers on the estimate; the second run stopped in the router
       (DRT-1231) before any extraction, so the finding is not yet closed
   * - S8
     - Spares added before the outline is sized grow the die past the goal,
       and tie cells that the clock stage rewrites double the spares'
       footprint in the densest rows.
     - serious
     - The spare stage runs on the fixed outline and grid, every spare and
       its own RVT tie is dont_touch (the tie repair works on the LVT ties),
       and the grid is thinned in the dense zones.
     - trial run: die 18,653.2 um2, 994 spares and 71 RVT ties after the clock stage, no global-route overflow, 5 clusters in squares over 80% (``runs/spares-trial.rst``); release 1.1 run: die 18,653.2 um2, ``make check-layout`` counts 994 spares as placed, fixed and dont_touch, no global-route overflow (``runs/release-1.1.rst``)
   * - S9
     - No bench run stopped or slowed ``clk`` while the ring read a
       register, so the BUSY answer at byte 11 was never exercised.
     - minor
     - A bench run stops and slows the core clock around ring reads.
     - ``read_deadline`` (``runs/ring-read-deadline.rst``)
   * - S10
     - The workload dump holds the testbench's variables beside the
       block's. OpenSTA's VCD reader takes the code of a real value change
       that begins with ``#`` for a time stamp and stops (``stoll``), so the
       IR view stopped once a testbench change moved a real to such a code.
     - serious
     - The IR view reads only the block's scope of the dump
       (``scripts/vcd_scope.awk``), which fails on a scope that the dump
       lacks and on a value change of an undeclared code.
     - ``make vcd-scope-check`` in ``make ci`` (a small dump with such a
       real, and a missing scope that must be refused); the IR view of the
       release 1.1 run (``runs/release-1.1-run.rst``, ``runs/release-1.1.rst``)
   * - S11
     - A routed ECO's route reads the kept clock wires back against the
       tree's non-default rule and flags them at the pins next to the rails
       (3,416 markers that the router could not clear), and the router's
       third pass stops with DRT-1231 on scan-enable pins that the ECO did
       not touch.
     - serious
     - The rule is taken off the kept nets while the router runs and put
       back after; the stage fails on any marker left and on a second
       DRT-1231. The DRT-1231 stop has no fix yet.
     - second qualification run (``runs/eco-qualification.rst``): no M1
       marker, 51 markers after pass 1 in 8.4 minutes; pass 2 stopped on
       DRT-1231, so the finding is open
