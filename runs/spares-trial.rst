Spare cells: trial run to sign-off
==================================

The spare stage (``flow/fcl/spares.tcl``, database ``2_3_spares``) places 71
clusters of 14 fixed, dont_touch cells on the finished outline and grid,
before global placement. The trial ran the flow with it from the stage on,
on the synthesis, floorplan and grid of commit b2470d4 (spares as in commit
e375686), to detailed route on 10 threads and on to the final database, the
views and a sign-off run. Its build was ``build/fcl`` of the project's
checkout.

The spare report of the stage (``reports/spares.txt``):

::

  clusters     71 on a 12.960 x 10.800 um grid, 10 grid points thinned in dense zones, 29 without room
  cells        994, 142 of them flops on clk
  area         128.4 um2, 1.74% of the 7383.5 um2 of cells at this stage, 0.73% of the core
  distance     25.0 um at worst and 7.0 um at the median (Manhattan) from the logic area to a cluster, worst at 123.2 3.2

The 29 grid points without room fall on the RAMs, their halos and their pin
channels. The worst point lies at the south edge beside tree RAM 5. The
128.4 um2 are 1.4% of the routed cell area.

First starts
------------

- global_connect skips dont_touch cells (ODB-0383), so the first start left
  the spares without supplies and the scan stage stopped at its supply check.
  The stage now connects the supplies first and sets dont_touch after, and
  checks its own supplies.
- check_placement holds fixed cells to the legalizer's padding (DPL-0011 on
  658 spares with one free site between them). Cells of a cluster now stand
  two padding widths apart, and the free test keeps the same distance from
  taps and other cells.

Results against release 1.0
---------------------------

==================================  =======================  ==========================
Figure                              Release 1.0              Trial with spares
==================================  =======================  ==========================
die area                            18,653.2 um2             18,653.2 um2
spares after the clock stage        none                     994, all dont_touch, 71 RVT ties kept
spare flops                         none                     142, all on clk_regs leaves
setup SS / hold FF, clock stage     not recorded             +4.2 / +8.2 ps
setup SS / hold FF, global route    +4.6 / +9.9 ps           +5.5 / +10.0 ps
global-route overflow               0                        0
M2 / M3 use, global route           58% / 54% (1)            57.5% / 52.5%
squares over 80%, global route      not measured (2)         52 of 594, 68 spare cells in them
setup SS / hold FF, routed          +32.9 / +2.5 ps          +27.4 / +5.0 ps
markers after each pass             14,443 1,394 683 12 0    14,638 1,516 802 6 1 1 0
detailed route                      95 min, 14 threads       97.5 min, 10 threads
standard cells                      51,959, 8,958.9 um2      53,147, 9,110.2 um2
utilization (layout check)          64.6%                    65.5%
wire length                         350,588 um               351,342 um
sign-off setup / hold               +25.9 / +2.5 ps          +26.2 / +5.0 ps
power, IR drop on VDD               56.3 mW, 2.10%           57.0 mW, 2.00%
==================================  =======================  ==========================

(1) From the converged route of ``runs/route-margins.rst``; release 1.0's
log was not kept. (2) ``scripts/cell_density.tcl`` is new; the 72 and 43
squares of ``runs/route-dense.rst`` were counted on another grid.

The densest squares lie at x 115 to 135 um (the east band beside the tree
RAMs, inside the thinned zone), at x 65 to 75 um (the engines' west ends)
and at x 30 um near the north and south edges, the worst at 89%. Five
clusters fall in squares over 80%.

Sign-off of the trial database
------------------------------

``signoff run signoff/fcl.toml`` on the trial's final database, with no list
entry added for the spares:

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS fcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The activity build made its cell models for the trial netlist, spare
masters included (640 kit models, 4 sequential cells). The make run then
stopped at the view budgets (below), before the workload simulation and the
project's IR view, so those ran on spares first in the release run. ``make check-layout`` on the routed ECO
database passed, its spare section included (994 spare cells as placed,
fixed and dont_touch, 142 flops on ungated clk).

Leakage and clock load of the spares at TT on the final database
(``scripts/spare_power.tcl``):

::

  leakage      0.499 uW at TT, 0.68% of the block's 73.026 uW of standard-cell leakage
  clock pins   69.8 fF on 142 spare flop clock pins
  internal     188.889 uW at TT, the spare flops' clock pins toggling at the clock

What failed, and the fixes
--------------------------

Two of the project's own checks failed on the trial, so ``make signoff``
would have failed:

- View budgets: the SS model of ``s_axis_tready`` counted 498.0 ps against
  486.0 ps (``m_axis_tvalid`` kept 4.2 ps). The worst path is the reset gate
  from ``u_reset_sync.sync_stage[1]_reg`` through an INVx1 at 169 ps slew,
  +43.2 ps by the timer, but the model counts outputs from the earliest
  clock insertion. The flow SDC now asks these two outputs for 90 ps more
  before the routed ECO.
- Clock skew at SS: engine RAM 0 clocked 49.4 ps before the register mean
  (limit 47 ps). Its nearest leaf sits at level 3 under a level-1 net, so
  the feed two levels up was that net. The clock stage now moves a branch
  that is more than 30 ps early down to its leaf's input net. On the trial's
  placed database this moved five RAMs, engine RAM 0 from -51.6 to +0.9 ps
  (placement estimate), with +3.2 ps setup at SS and +7.7 ps hold at FF
  after the tree.

Both fixes came after the trial, so they were first run in full in the
release run.
