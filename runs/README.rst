Runs
====

One row for each run that decided something. WNS and TNS are at the slow
corner (SS, 0.63 V, 100 C) in mode func, hold at the fast corner. Placement
rows use ideal clocks. Area is OpenROAD's design area, cells and RAMs
together.

.. csv-table::
   :header: "Run", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "sizing at 4, 5 and 6 engines", "synthesis", "", "", "", "", "", "", "sizing.rst"
   "five engines, 28389ec", "placement", "0 (worst +16.7)", "0", "not run", "not run", "not run", "8,908", "place-five-engines.rst"
   "six engines, before the egress change", "placement", "-12.5", "-31.6", "not run", "not run", "not run", "9,722", "place-six-engines.rst"
   "six engines, 420ddeb", "placement", "0 (worst +30.5)", "0", "not run", "not run", "not run", "9,711", "place-six-engines.rst"
   "six engines, 0aaa19c", "clock tree", "+7.4", "0", "-2.4 (FF)", "", "", "11,025", "route-first.rst"
   "six engines, 0aaa19c", "global route", "+0.2", "0", "-0.4 (FF)", "0", "not run", "11,065", "route-first.rst"
   "six engines, 67b887b", "detailed route, stopped in pass 2", "", "", "", "", "17,081 after pass 1", "11,065", "route-dense.rst"
   "padded, 800797e at 0.25 on every layer", "clock tree", "+0.9", "0", "-3.3 (FF)", "", "", "11,076", "route-dense.rst"
   "padded, 800797e at 0.25 on every layer", "global route", "+0.2", "0", "-0.2 (FF)", "0", "not run", "11,123", "route-dense.rst"
   "padded, 800797e at 0.25 on every layer", "detailed route, stopped in pass 2", "", "", "", "", "16,920 after pass 1", "11,123", "route-dense.rst"
   "padded, 800797e", "global route", "+1.2", "0", "-0.8 (FF)", "0", "not run", "11,118", "route-dense.rst"
   "padded, 800797e", "detailed route, one pass", "+21.2", "0", "-3.6 (FF)", "", "14,109", "11,118", "route-dense.rst"
   "first full pass, padded", "final, one detailed-route pass, sign-off", "+13.4", "0", "-3.6 (FF)", "", "6,761 router rules, 638 shorts, 159 deck", "11,119", "first-signoff.rst"
   "scan reorder by clock leaf", "global route", "+1.0", "0", "0.0 (FF)", "0", "not run", "10,990", "scan-reorder.rst"
   "scan reorder by clock leaf", "detailed route, stopped in pass 3", "", "", "", "", "13,982 after pass 1, 1,227 after pass 2", "10,990", "scan-reorder.rst"
   "repair margins, c916a94", "clock tree", "+3.4", "0", "+1.5 (FF)", "", "", "11,057", "route-margins.rst"
   "repair margins, c916a94", "global route", "+1.3", "0", "+6.0 (FF)", "0", "not run", "11,083", "route-margins.rst"
   "repair margins, c916a94", "detailed route, converged in pass 5", "+21.9", "0", "-0.6 (FF)", "", "0 router markers", "11,083", "route-margins.rst"
   "repair margins, 06fff0b", "routed ECO (one threshold swap), fill, final", "+21.9", "0", "+0.2 (FF)", "", "0 router markers", "11,083", "route-margins.rst"
   "repair margins, 06fff0b", "sign-off in func and shift, SIGNOFF OPEN (port buffers)", "+18.4", "0", "+0.2 (FF)", "", "0 router, 0 deck in 42 windows, LVS clean", "11,083", "route-margins.rst"
   "repair margins, route-margins global route", "first detailed-route pass, profiled 50 s and stopped", "", "", "", "", "", "", "route-time.rst"
   "clean make signoff, 21ec8dd", "to detailed route, converged in pass 4; ECO route stopped at session end", "+0.6 at GRT", "0", "+5.9 (FF) at GRT", "0", "0 router markers", "", "route-time.rst"
   "release 1.0, bfc944d (margins 5, 10, 20%)", "global route", "+4.6", "0", "+9.9 (FF)", "0", "not run", "11,181", "release-1.0.rst"
   "release 1.0, bfc944d", "detailed route, converged in pass 4 (95 min)", "+32.9", "0", "+2.5 (FF)", "", "0 router markers", "11,181", "release-1.0.rst"
   "release 1.0, 9e4c07d", "routed ECO (nothing to repair), fill, final", "+32.9", "0", "+2.5 (FF)", "", "0 router markers", "11,181", "release-1.0.rst"
   "release 1.0, 0bf8792", "make signoff and signoff --release, SIGNOFF PASS", "+25.9 (sign-off)", "0", "+2.5 (sign-off)", "", "0 router, deck and LVS clean", "11,181", "release-1.0.rst"
   "MBIST read counts, e71de43", "bench, mutants, coverage and gatesim on the release netlists", "", "", "", "", "", "", "mbist-read-counts.rst"
   "ring read deadline, read_deadline run", "bench, coverage and mutants on the RTL, own gate run on the synthesized netlist", "", "", "", "", "", "", "ring-read-deadline.rst"
   "spare cells trial, e375686", "spares to global route, route, final and sign-off run (SIGNOFF PASS); view budgets and RAM clock skew failed", "+26.2 (sign-off)", "0", "+5.0 (sign-off)", "0", "0 router, deck and LVS clean", "11,332", "spares-trial.rst"
   "release 1.1 run, cf9a3a0", "make signoff from an empty build, killed in detailed route pass 1 (out of memory)", "+3.1 (GRT, flow SDC)", "0", "+9.6 (GRT, FF)", "0", "", "11,333", "release-1.1-run.rst"
   "ECO qualification, hold uncertainty raised to 17.3 ps in a copy", "routed ECO on the spare-cell trial route: 8 swaps, 45 hold buffers, 90 nets, one route pass (75 min, 4 threads); FAIL, 1 hold endpoint left", "+24.5", "0", "-0.7 (FF)", "", "3,416 router markers after pass 0", "11,336", "eco-qualification.rst"
   "release 1.1 run, dfdefd0", "make signoff from an empty build, stopped at the IR view (OpenSTA's VCD reader on a testbench real)", "+31.1 (final, SS)", "0", "+5.0 (final, FF)", "0", "0 router markers", "11,333", "release-1.1-run.rst"
   "ECO qualification, second run, 4 ps hold margin and rule off the kept nets", "routed ECO on the trial route with hold uncertainty 17.3 ps: 8 swaps, 750 hold buffers, 1,498 nets; passes 0 and 1 in 4.4 and 4.0 min on 14 threads; FAIL, DRT-1231 in pass 2", "", "", "+4.0 (FF, estimate)", "", "51 router markers after pass 1", "", "eco-qualification.rst"
   "release 1.1, 7d32705", "make signoff and signoff --release, SIGNOFF PASS", "+29.2 (sign-off)", "0", "+5.0 (sign-off)", "0", "0 router, deck and LVS clean", "11,333", "release-1.1.rst"
   "core reset handshake, reset_handshake run", "bench on the RTL before and after 3fa1496 (8 errors, then pass), make ci, gatesim on the synthesized and placed netlists", "", "", "", "", "", "", "core-reset-handshake.rst"
   "release 1.2 run, 3116e9a", "make signoff from an empty build, stopped at the activity step (no model for DFFHQNx2)", "+25.1 (final, SS)", "0", "+3.0 (final, FF)", "0", "0 router markers", "11,335", "release-1.2.rst"
   "release 1.2, 6cceee1", "make signoff resumed in the same build, and signoff --release, SIGNOFF PASS", "+17.3 (sign-off)", "0", "+3.0 (sign-off)", "0", "0 router, deck and LVS clean", "11,335", "release-1.2.rst"
