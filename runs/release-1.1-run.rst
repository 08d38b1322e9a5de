Release 1.1 run: stopped in detailed route
==========================================

The release run of the block with spare cells was started twice from an
empty build folder (a fresh clone, ``build`` linked to an empty folder,
``scripts/timed_make.sh -j2 signoff``), and neither reached the sign-off
step. Release 1.0 therefore stays the signed-off release.

First start
-----------

Commit 44848c9, started 01:26:31 UTC. It was stopped by hand at 01:42, in
the first detailed-route pass, when two of the project's own checks failed
on the trial's final database (view budget of ``s_axis_tready``, clock skew
of engine RAM 0, ``runs/spares-trial.rst``). The same placement would have
failed them again, so the flow was mended first (commit cf9a3a0).

Second start
------------

Commit cf9a3a0, started 01:54:43 UTC. Stage times from
``scripts/stage_times.py``:

============================  ===========  =======
Step                          Start (UTC)  Minutes
============================  ===========  =======
synthesis                     01:54:44     0.8
floorplan and grid            01:55:32     0.6
spare cells (2_3_spares)      01:56:09     0.3
global placement and scan     01:56:27     2.8
detailed placement            01:59:20     0.9
clock stage (4_cts)           02:00:16     5.0
global route (5_1_grt)        02:05:13     3.9
detailed route (5_2_route)    02:09:07     43.7, killed
============================  ===========  =======

The clock stage moved five RAM branches down a level (engine RAM 0 from
-51.6 to +0.9 ps from the register mean at SS, placement estimate). After
global route, with the flow constraints (which ask ``s_axis_tready`` and
``m_axis_tvalid`` for 90 ps more than the function constraints):

::

  setup        slow  wns      3.1 ps  tns        0.0 ps
  hold         fast  wns      9.6 ps  tns        0.0 ps
  failing      0 setup and 0 hold endpoints over the corners
  cells        53163 standard cells, 9111.0 um2, utilization 64.8% with the RAMs

Global route had no overflow (M2 57.4%, M3 52.7% of their adjusted
tracks). The first detailed-route pass on 14 threads ended at 02:29:46 with
14,171 markers. At 02:52:51, 70% into the second pass, the kernel's
out-of-memory killer ended the router (23.3 GB resident):

::

  02:52:32     Completing 70% with 7639 violations.
  02:52:51 make: *** [Makefile:126: build/fcl/5_2_route.odb] Killed

Other runs shared the 48 GB machine at that time: the routed-ECO
qualification with its own detailed route, a CI rehearsal and a sign-off
run on the trial database. A release run must have the machine to itself
during detailed routing, which needs about 23 GB on this block.

Nothing after the route was run, so release 1.1 still needs ``make
signoff`` from an empty build at one commit and ``signoff run
signoff/fcl.toml --release``.
