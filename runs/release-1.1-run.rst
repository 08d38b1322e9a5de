Release 1.1 run: the starts that did not finish
===============================================

The release run of the block with spare cells was started four times from
an empty build folder (a fresh clone, ``build`` linked to an empty folder,
``scripts/timed_make.sh -j2 signoff``) before the run of commit 7d32705
passed (``runs/release-1.1.rst``). None of the four reached the sign-off
step.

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

Nothing after the route was run.

Third start
-----------

Commit 1938b97 (the routed ECO's 4 ps hold margin), started 05:28:49 UTC and
stopped by hand at 05:30, in the spare stage, so that the routed-ECO fix of
commit dfdefd0 went into the release commit.

Fourth start
------------

Commit dfdefd0, started 05:30:21 UTC, alone on the machine. It ran to the
views with the same figures as the release run (global route +3.1 and
+9.6 ps, detailed route converged in 5 passes on 14 threads, 14,171, 1,479,
592, 3 and 0 markers, final +31.1 ps at SS and +5.0 ps at FF) and stopped at
07:15:50 in the project's IR view:

::

  [WARNING STA-0809] build/fcl/activity/workload.vcd line 163, Unknown variable type event.
  Error: ir_report.tcl, 49 ir_report: read_vcd build/fcl/activity/workload.vcd: stoll

The workload dump holds the testbench's variables beside the block's. One
of them, the realtime ``high`` of the testbench's main block, had the
identifier code ``#%)``, and its value changes read ``r0.47 #%)``: OpenSTA's
reader took the code for a time stamp. A copy of the dump without that one
variable read clean (192,779 of 192,779 pins annotated), and copies without
the two new reals of the bench run ``read_deadline`` still stopped. The
variables moved to new codes when that bench run added variables to the
testbench, so the IR view, which had last run on release 1.0, had not met
it. Commit 7d32705 has the IR view read only the block's scope of the dump
(``scripts/vcd_scope.awk``, checked by ``make vcd-scope-check``).

The rest of that build was then run with ``make signoff`` at commit 7d32705
as a trial of the steps after the IR view (the IR view, the sign-off run
and the project's own checks): every step passed, SIGNOFF PASS with 28
passed. That build is not the release; the release run started again from
an empty build.
