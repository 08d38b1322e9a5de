MBIST read counts
=================

Mutant 97 survived the mutation check of the release 1.0 run. It holds
``bist_read`` at 1 in the read enable of lane RAM 1, so that RAM is read on
every in-range MBIST cycle, not only on the read cycles. A compare uses the
word of the read cycle before it, and a read on the same address as a write
returns the old word, so no port changes:

::

  PASS  mutants      2 of 2 items passed, 339 s
      note: survivor 97 (control): rtl/fcl_ram_32x46.sv:68: u_mbist.bist_read stuck at 1 in 'bist_read & bist_in_range', in the logic of g_lane[1].u_ram.maintenance_read_enable

We let the RAM models count their reads per word in a package that the
testbench reads (``rtl/models/fcl_ram_reads.sv``, commit e71de43). Each
model takes a slot at time 0, so the bench does not depend on instance
names, which the flat netlist escapes. Both MBIST tests clear the counts
before the start write. Once DONE is seen, each of the 8 + ENGINES RAMs must
have read every word exactly once in each of the five read elements of
March C- (160 reads of a 32x46 RAM, 320 of a 64x64 RAM), and no other word.
The mutant now fails:

::

  ERROR at 1698.734 ns: MBIST made 322 reads of fcl_tb.dut.g_lane[1].u_ram.u_macro, 12 of word 0; expected 5 of each of its 32 words
  BENCH FAIL (2 errors)

``signoff run signoff/fcl.toml --only lock,design,bench,mutants,coverage``
and ``--only gatesim`` (on copies of the release netlists) in a build of
their own:

=========================  ==============  ==============
Check                      Before          After
=========================  ==============  ==============
mutants, all               30 of 30        30 of 30
mutants, control           19 of 20        20 of 20
bench                      14 of 14 PASS   14 of 14 PASS
coverage                   3 of 3 PASS     3 of 3 PASS
gatesim (synth and final)  20 of 20 PASS   20 of 20 PASS
=========================  ==============  ==============

With the new models, ``make scan-sim`` and ``make xcheck-netlist`` on the
release netlist (``NETLIST=`` a copy of it) gave ``CHECK SCAN-SIM PASS`` and
``CHECK XCHECK-NETLIST PASS``, the workload simulation that gives the IR
report its activity built and passed on it (``BENCH PASS``), and ``make ci``
passed in 452 s with the four-state RTL check among its steps.

Notes:

- The check counts reads, not their cycles, so a read moved to another cycle
  with the same count per word would pass.
- The counting window runs from the start write until DONE is seen. It is
  exact because ingress is off and nothing else reads a RAM during it. The
  one read-back issued during the test is rejected and reads nothing.
- The package has room for 16 models, enough for 4 to 6 engines.
- The change lands after release 1.0. It changes the bench file list in
  ``design.json``, which synthesis also reads, so ``make signoff`` on a later
  commit runs the whole flow again. The RTL and the layout are those of the
  release.
