Core reset against the ring handshake
=====================================

Two faults of release 1.1's RTL, in how a core reset meets the ring and core
handshake, and the bench run ``+test=reset_handshake`` that shows them. The
RTL change is commit 3fa1496 and the bench run commit bdf3f12. The layout
that carries the change is release 1.2 (``release-1.2.rst``).

Causes
------

- The ring node learnt whether the core was in reset from a second
  ``fcl_reset_sync`` on the ``rst_n`` pin, clocked by ``ring_clk``, so its
  copy released four ring edges after ``rst_n`` rose whatever ``clk`` did.
  With ``clk`` stopped or much slower than ``ring_clk``, the ring side raised
  ``request`` before the core had taken its reset. Once ``clk`` ran, the
  core's reset cleared ``armed`` in ``fcl_csr``, which then waited for the
  synchronized request to fall, while the ring side dropped ``request`` only
  on the synchronized acknowledge or on its copy of the core reset. Neither
  came, so every later access was answered BUSY until a reset pulse, and a
  write answered OK was never done.
- ``fcl_csr`` reset ``response_rejected`` with the core reset, while
  ``response_data`` has no reset. When ``rst_n`` fell after the ring node's
  acknowledge synchronizer had sampled the acknowledge of a rejected read,
  the core cleared the flag two ``clk`` edges later, before the ring node's
  copy of the core reset fell (two ring edges), so the node took OK with the
  zero word of the rejected read.

Mend
----

- The ring node's synchronizer is cleared by the core's port gate, the AND
  of the core reset synchronizer's last stages, instead of by the pin. The
  gate falls with ``rst_n`` and rises only on the ``clk`` edge at which the
  core leaves its reset, so the ring node counts the core as in reset until
  then, whatever ``clk`` does, and answers CORE_RESET without raising a
  request. The crossing from the gate is bounded to one cycle in both
  constraint modes and listed as a reset crossing for sign-off.
- ``response_rejected`` loses its reset, like ``response_data``, so the
  response that the ring node takes behind its synchronized acknowledge is
  held through a core reset.

The test
--------

``+test=reset_handshake`` keeps ``clk`` idle from power-up and goes
through these cases, each giving at most one error, and each followed by a
read of ``ID`` (OK and the engine count) and of ``THRESHOLD`` (OK and its
reset value, 3) 60 ring cycles after ``clk`` runs at 941 ps again:

- both resets asserted and released with only ``ring_clk`` running, and a
  write of 6 to ``THRESHOLD`` eight ring cycles later;
- ``clk`` stopped, ``rst_n`` low for three or four ring cycles, and a write
  or a read of ``THRESHOLD`` eight ring cycles after the rise; the same with
  both resets; and the same with ``clk`` stopped inside a read after the
  core has raised acknowledge;
- ``clk`` at 47 ns and at 100 ns, ``rst_n`` low for two or three ring
  cycles, and a write whose byte 7 arrives six ring edges after the rise;
- 222 reads that the core rejects (0x0FFF, and ``TREE_WORD_LO`` of engine 1
  with ``INGRESS_ENABLE`` set), with ``rst_n`` falling 2.0 to 13.0 ns after
  the ring edge of byte 3 in 100 ps steps and low for one to four ``clk``
  cycles.

The access made before the core has left its reset must return CORE_RESET
with zero data, and each rejected read REJECTED, or CORE_RESET with zero
data.

Results
-------

Plain Verilator runs of the same testbench (commit bdf3f12) on the RTL
before and after the mend:

::

  before (RTL of ee48146):
  ERROR at 558.734 ns: clk idle from power-up: write of THRESHOLD status 01 data 00000000, expected CORE_RESET and zero, then later read of ID status 02 data 00000000, expected OK and 6
  ERROR at 1353.734 ns: core reset with clk stopped, write: write of THRESHOLD status 01 data 00000000, expected CORE_RESET and zero, then later read of ID status 02 data 00000000, expected OK and 6
  ERROR at 3953.734 ns: both resets with clk stopped at acknowledge, write: write of THRESHOLD status 02 data 00000000, expected CORE_RESET and zero
  ERROR at 4663.734 ns: core reset with clk at 47 ns: write of THRESHOLD status 01 data 00000000, expected CORE_RESET and zero, then later read of ID status 02 data 00000000, expected OK and 6
  rejected reads cut by a core reset: 8 REJECTED, 60 CORE_RESET, 154 OK, 0 other
  BENCH FAIL (8 errors)

  after (RTL of 3fa1496):
  rejected reads cut by a core reset: 162 REJECTED, 60 CORE_RESET, 0 OK, 0 other
  BENCH PASS

Every case failed before the mend (three of the eight error lines are left
out above). After it, the run also passed with Verilator's start state set
to all ones and to random with seeds 1 to 5. It simulates 45 us and takes
about 1.7 s. With it the bench has twelve runs, which is the most that
sign-off takes, so the cases share one run.

``.ci/run`` on commit 3116e9a (``make ci``, 9 min 57 s) gave

::

  pass run/test=reset_handshake: BENCH PASS
  pass lines: 100 % (at least 90), 522 of 522 covered
  pass branches: 100 % (at least 90), 219 of 219 covered
  pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

and ``signoff --only gatesim`` on the synthesized and placed netlists of
the release 1.2 build passed 24 of 24 runs.

What the run leaves out
-----------------------

- The power-up case sees only the simulator's start state, zeros unless
  sign-off's gate runs set another. The round stopped at acknowledge covers
  a core that holds acknowledge high while ``clk`` is stopped; other start
  states of the core are not covered.
- Before the mend the lost write shows only through the stuck ring; the run
  cannot read ``THRESHOLD`` there.
- An ``rst_n`` edge of the sweep can fall on the same picosecond as a
  ``clk`` edge. Either outcome is allowed.
- The ring node's copy now releases four or five ring edges after the core
  has left its reset. At the rated ``clk`` that makes the window after
  ``rst_n`` rises, in which an access may still return CORE_RESET, six ring
  cycles instead of five; the interface note says so.
