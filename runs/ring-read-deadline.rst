Ring read deadline
==================

The ring node answers BUSY when a read's data is not back by byte 11 of its
frame (``rtl/fcl_ring_node.sv``, lines 211 to 213). No bench run reached that
branch, because at 941 ps the core answers a register read by byte 7. The
coverage check of the RTL listed it as the only miss:

::

  pass lines: 99.427 % (at least 90), 521 of 524 covered; not rtl/fcl_ring_node.sv:211, rtl/fcl_ring_node.sv:212, rtl/fcl_ring_node.sv:213
  pass branches: 99.545 % (at least 90), 219 of 220 covered; not rtl/fcl_ring_node.sv:211 (if)

A chip reaches it when it stops or slows ``clk`` while the ring reads a
register. We added the run ``+test=read_deadline`` to the bench and to the
bench list in ``design.json``. The RTL is unchanged.

The test
--------

The core clock generator of the bench now takes its period from a variable
and can hold ``clk`` low after a falling edge, so the test changes the clock
and nothing inside the design. After a write of 7 to ``THRESHOLD`` at full
speed, the test goes through these cases:

- ``clk`` stopped before a read of ``THRESHOLD``. The read must end BUSY
  with zero in bytes 12 to 15. A write and a read that follow must also end
  BUSY, because the unanswered request still holds the node, and the write
  must not be done.
- ``clk`` restarted. After 12 ring cycles, three back-to-back reads
  (``THRESHOLD``, ``ID``, ``THRESHOLD``) must all return OK with 7 and the
  engine count. This shows that the core served the held request once, that
  the node took the stale response without passing it on, and that the
  handshake returned to zero.
- ``clk`` stopped at the ring edge of byte 3, after ``request`` has risen,
  and restarted after byte 11. This leaves the request part of the way
  through the core's synchronizer. The read must end BUSY and the same three
  reads must pass.
- ``clk`` at 20 ns. The acknowledge then comes at least three core edges,
  40 ns, after the request, while the node can take it by byte 11 only if it
  rises within 30 ns of byte 3. A read of ``ID`` must end BUSY. After 40 ring
  cycles a posted write of 4 to ``THRESHOLD`` must return OK.
- ``clk`` at 4 ns, where five core cycles and three ring cycles still fit in
  the 40 ns to byte 11. Reads of ``THRESHOLD`` (4, so the write at 20 ns was
  done) and ``ID`` must return OK.
- ``clk`` back at the stated period, and the three back-to-back reads again.

The run simulates 2 us and takes 0.08 s of CPU time.

Results
-------

``signoff run signoff/fcl.toml --only design,bench,coverage`` (four cores,
in a build folder of our own) before and after:

::

  pass run/test=read_deadline: BENCH PASS
  pass lines: 100 % (at least 90), 524 of 524 covered
  pass branches: 100 % (at least 90), 220 of 220 covered

The new run alone reaches the branch. Its own coverage data, annotated by
``verilator_coverage``, counts the evaluations of the always_comb block:

::

  ~002365     if (owned_byte && byte_count == BYTE_STATUS && read_wait_next) begin
  %000006       status_next = STATUS_BUSY;
  %000006       read_wait_next = 1'b0;

==========================  ===============  ===============
Check                       Before           After
==========================  ===============  ===============
bench items                 14 of 14 PASS    15 of 15 PASS
bench runs                  10               11 (at most 12)
line coverage               521 of 524       524 of 524
branch coverage             219 of 220       220 of 220
``rtl_simulation_s``        23.5             25.3
mutants, all                not run          30 of 30
mutants, control            not run          20 of 20
==========================  ===============  ===============

The check times were 82 s for bench and 86 s for coverage (87 s in all, run
side by side), and 208 s for ``--only mutants`` (3.5 minutes). No mutant
survived. The mutant list names ``test=read_deadline`` as the run that caught
13 of the 50 mutants, in the ring node, the CSR and elsewhere. It is the
shortest run, so other runs may catch them too.

To show that the test fails on a wrong answer, we built the bench with
Verilator on two copies of the RTL in our own folder. In the first, line 212
gives ``STATUS_OK`` in place of ``STATUS_BUSY``. In the second, the deadline
block (lines 211 to 214) is removed. Both fail in every late case:

::

  ERROR at 438.734 ns: read with the core clock stopped: status 01 data 00000000, expected BUSY and zero
  ERROR at 1018.734 ns: read with the core clock stopped within the frame: status 01 data 00000000, expected BUSY and zero
  ERROR at 1438.734 ns: read with the core clock at 20 ns: status 01 data 00000000, expected BUSY and zero
  BENCH FAIL (3 errors)

The second copy gives the same three lines with status 00.

Gate level
----------

Sign-off's gatesim runs every bench run on the synthesized and final
netlists. It could not run here, because the build folder held neither the
final database nor the RAM Liberty views:

::

  error final/build: files.odb: there is no file build/fcl/6_final.odb
  error synth/build: corner SS: there is no file build/fcl/ram_libs/fakeregfile_32x46.lib

We built the bench in our own folder on ``build/fcl/1_synth.v`` with the
kit's cell models, the zero-delay flop models of the activity build and the
RAM models (``--x-initial unique``). The new run passed from three random
starts (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones, in
0.14 to 0.18 s each. The ``ring`` run passed on the same build as a check of
the setup. This is not sign-off's gatesim, and the final netlist was not
simulated.

Notes
-----

- The interface note does not say what bytes 12 to 15 hold after BUSY. The
  RTL sends zero, as for CORE_RESET, and the test requires zero.
- The status table says that nothing was done for a BUSY frame. A read that
  misses byte 11 is still done by the core once ``clk`` runs again. For
  ``COUNTER_LO`` that read copies the counter's upper bits into the shared
  latch that ``COUNTER_HI`` returns. The test does not cover this case.
- A read whose data arrives exactly at byte 11 is not tested, because the
  bench cannot place the acknowledge on that edge without reaching inside the
  design.
