MBIST and scan shift on the final netlist
=========================================

The runs below were made on the final netlist of the first full pass (run
record "First full pass to GDS and sign-off"). On the final netlist of the
converged route (run record "Repair margins and the route to convergence"),
sign-off's gatesim check passed the same two MBIST tests from three seeds and
an all-ones start, and ``make scan-sim`` passed all 16 chains with the
figures of the table's middle column. On the final netlist of release 1.0
(run record "Release 1.0") the same held: sign-off's gatesim check passed
``mbist`` and ``mbist_stuck`` on the synthesized and the final netlist from
three seeds and all ones, and ``make scan-sim`` gave the lines below
(last column of the table). The runs with a stuck bit in each RAM in turn
were not repeated on either of the later netlists.

::

  pass  final/test=mbist                            passes from seed1, seed2, seed3, ones
  pass  final/test=mbist_stuck,ram_stuck=_2_.u_33   passes from seed1, seed2, seed3, ones
  SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles
  CHECK SCAN-SIM PASS

MBIST in the sign-off run
-------------------------

Sign-off's gatesim check built the testbench around the final netlist
(flattened by Yosys, simulated by Verilator without delays, with the RAM
models in ``rtl/models``) and ran each bench test from three random seeds
and from an all-ones start. Its items for MBIST in ``report.json``:

::

  pass  final/test=mbist                            passes from seed1, seed2, seed3, ones
  pass  final/test=mbist_stuck,ram_stuck=_2_.u_33   passes from seed1, seed2, seed3, ones

and each of the eight logs holds:

::

  MBIST done between 552 and 648 cycles after its start
  BENCH PASS

The logs print an overall verdict only, not a result per RAM. What the
bench checks is therefore read from the test itself (``test_mbist`` in
``tb/fcl_tb.sv``):

- In ``mbist`` it reads ``MBIST_RESULT`` after the test and fails unless the
  word is exactly 0, so each of the 14 fail bits (lane RAMs 0 to 7 on bits
  0 to 7, tree RAMs 0 to 5 on bits 8 to 13) was read clear. ``STATUS`` must
  read exactly IDLE and MBIST_DONE.
- It then reads the first and last word of every RAM and requires zero.
  No table is loaded in this test, so before it those words held the
  simulator's start values (all ones in the all-ones run), and the zeros
  show that the test wrote all 14 RAMs.
- In ``mbist_stuck`` the RAM model reads data bit 33 as 1 in every RAM whose
  path holds ``[2].u``, which is lane RAM 2 and tree RAM 2. The bench
  requires ``MBIST_RESULT`` to be exactly 0x404, so those two fail bits were
  set and the other 12 clear.

The sign-off run thus shows all 14 RAMs passing on a fault-free netlist, and
a fault found in two of them.

Stuck bit in each RAM
---------------------

To show that every RAM's own fail bit rises for a fault in that RAM, we ran
the bench binary of that gatesim check (``build/signoff/fcl/gatesim/final/obj/bench``,
one thread, logs in ``build/integ/mbist``) 31 more times: with a bit
stuck at 1 in one RAM at a time, first its lowest and then its highest data
bit (28 runs), with bit 1 of lane RAM 0, with bit 1 in all RAMs at once, and
once without a fault. A run reads, for example:

::

  build/signoff/fcl/gatesim/final/obj/bench +verilator+seed+1 +test=mbist_stuck \
      '+ram_stuck=g_engine[3].:63' +period_ns=0.941 +verilator+rand+reset+1

A pass here means that ``MBIST_RESULT`` read exactly that RAM's bit, the
RAM's first and last words read zero but for the stuck bit, and a second test
and a core reset behaved as specified.

============  ==========  ===========  ============
RAM           Result bit  Lowest bit   Highest bit
============  ==========  ===========  ============
lane 0        0           bit 1 pass   bit 45 pass
lane 1 to 7   1 to 7      bit 0 pass   bit 45 pass
tree 0 to 5   8 to 13     bit 0 pass   bit 63 pass
============  ==========  ===========  ============

Bit 0 of lane RAM 0 is the one single-RAM run that failed (below). Some of
the run lines:

::

  ram7_bit45     g_lane[7].:45      2 s  BENCH PASS
  ram13_bit63    g_engine[5].:63    2 s  BENCH PASS
  ram0_bit1      +test=mbist_stuck +ram_stuck=g_lane[0].:1 MBIST done between 552 and 648 cycles after its start BENCH PASS
  clean          +test=mbist                        MBIST done between 552 and 648 cycles after its start BENCH PASS

Two runs failed in the bench, not in MBIST:

- Bit 0 of lane RAM 0. Before the test the bench writes word 1 of lane RAM 0
  with bit 0 clear and reads it back, so the stuck bit fails that read
  (``ERROR at 978.734 ns: read of 3002 returned 5555aaab, expected 5555aaaa``).
  Bit 1, which that word has set, passed in its place.
- Bit 1 in all 14 RAMs at once. The ``MBIST_RESULT`` read raised no error, so
  it read 0x3FFF. The classification that follows expects an empty class
  mask over the zeroed RAMs, which no longer holds when every lane RAM reads
  bit 1 as 1, and the bench stopped at ten errors (``result 00000002605a5a5a,
  expected 00000000605a5a5a``).

Stuck bit in each RAM, trial netlist with spares
------------------------------------------------

The runs above are now a script, ``scripts/mbist_stuck_runs.sh``, which runs
the bench binary of a gatesim build with a bit stuck at 1 in each RAM in
turn (lowest and highest data bit, bit 1 for lane RAM 0 as above), once
clean, and once as a control: the plain ``mbist`` test with a stuck bit in
tree RAM 2, which must fail. On the final netlist of the spare-cell trial
(``runs/spares-trial.rst``, gatesim build of its sign-off run):

::

  MBIST STUCK PASS: 29 runs passed, the control run failed

The control run failed as it must, on the fail bit of tree RAM 2:

::

  ERROR at 1698.734 ns: STATUS 0000000d after MBIST, status 01
  ERROR at 1788.734 ns: read of 0003 returned 00000400, expected 00000000

The 29 runs took 54 s on one thread.

Stuck bit in each RAM, release 1.1 netlist
------------------------------------------

The same script on the gatesim build of the release 1.1 run's sign-off step
(commit 7d32705, ``runs/release-1.1.rst``), copied out of the build before
the release run emptied it, from 09:42 to 09:43 UTC:

::

  scripts/mbist_stuck_runs.sh <copy of build/signoff/fcl/gatesim/final/obj>/bench <log folder>
  MBIST STUCK PASS: 29 runs passed, the control run failed

The clean run read ``MBIST done between 552 and 648 cycles after its start``
and ``BENCH PASS``. The control run failed as it must:

::

  ERROR at 1698.734 ns: STATUS 0000000d after MBIST, status 01
  ERROR at 1788.734 ns: read of 0003 returned 00000400, expected 00000000

Scan shift
----------

``make scan-sim`` on ``build/fcl/6_final.v`` and its chain report traced
every chain through the netlist and shifted all 16 at once in Icarus, both
clocks at 10 ns, ``scan_en`` high and the resets inactive (three of the 16
chains shown):

::

  chain    flops  report  inverters  parity
  0          783     783          0  inverting
  2          784     784          0  non-inverting
  15         148     148          0  non-inverting
  clk chains 783 to 784 flops
  trace PASS

  chain  0   783 flops  inverting       129 bits checked  0 mismatches  0 known before full
  chain  2   784 flops  non-inverting   128 bits checked  0 mismatches  0 known before full
  chain 15   148 flops  non-inverting   764 bits checked  0 mismatches  0 known before full
  SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles
  CHECK SCAN-SIM PASS

Every chain matched its length in the chain report, stayed unknown at
``scan_out`` until it was full and then returned its input stream, inverted
on the nine inverting chains (0, 1, 3, 5, 6, 8, 10, 11 and 13), with no
mismatch.

============================  ============================  ====================  ====================
Figure                        First full pass               Converged route       Release 1.0
============================  ============================  ====================  ====================
chains traced and shifted     16 of 16                      16 of 16              16 of 16
clk chains                    15, 783 or 784 flops          15, 783 or 784 flops  15, 783 or 784 flops
ring chain                    148 flops                     148 flops             148 flops
bits checked                  2,693 in 912 cycles           2,693 in 912 cycles   2,693 in 912 cycles
mismatches                    0                             0                     0
MBIST, fault-free netlist     14 of 14 fail bits clear      14 of 14 fail bits    14 of 14 fail bits
                                                            clear                 clear
RAMs whose own bit was set    14 of 14, in 28 of 29 runs    not run               not run
============================  ============================  ====================  ====================

Not checked
-----------

- Both simulations run without delays. The 153 hold misses at FF of the
  first full pass, 139 of them on scan inputs, also stood in mode shift in
  sign-off's slack check. In the release run sign-off's slack check passed
  mode shift at SS, TT and FF (hold +2.5 ps at FF).
- The RAM models inject only a read bit stuck at 1. Stuck-at-0, address and
  coupling faults were not injected, and the models are behavioural, so
  MBIST at speed on the RAMs themselves is not shown.
- Our 31 runs started from all ones with seed 1 only. The sign-off run
  covers three random seeds for the two tests above.
- Capture was not simulated. The shift simulation checks the chains only.
