Integration notes
=================

The chip carries four copies of ``fcl``, one per pipeline. Each is a hard
block of 152.172 x 122.580 um, built flat, with its own power grid up to M9
and its own clock trees. These notes give what the top needs beyond the
interface note (``interface.rst``).

Views
-----

``make views`` writes the hand-off views to ``build/fcl/views/`` from the
final database.

======================  ==========================================================
File                    Contents
======================  ==========================================================
fcl.gds                 layout, streamed with KLayout and the platform's layer map
fcl.lef                 abstract: outline, pins, obstructions, VDD and VSS pins on M9
fcl.v                   final netlist, without filler, tap and decap cells
fcl_slow.lib            timing model at SS, 0.63 V, 100 C (library ``fcl_SS``)
fcl_typical.lib         timing model at TT, 0.70 V, 25 C (library ``fcl_TT``)
fcl_fast.lib            timing model at FF, 0.77 V, 0 C (library ``fcl_FF``)
fcl_{slow,typical,      parasitics of the routed block
fast}.spef
fcl_func.sdc            function constraints as sign-off reads them
fcl_shift.sdc           scan shift constraints
fcl_scan_chains.txt     scan chain order, scan_in first, one line a flop
======================  ==========================================================

- Each timing model is written in a session with only its own corner
  loaded, so the fast model carries the fast clock-to-output.
- The models are written from the function constraints without their
  driving cells, because the model would otherwise count the clock port's
  driver into every arc. The top times its own drivers once.
- The models hold the clock insertion delay, setup and hold at each input,
  clock-to-output against load, and the arcs from ``rst_n`` and
  ``ring_rst_n`` to the gated outputs, in function mode with the block's
  derates (5% on cells and wires, 10% on the RAMs). They leave out scan shift
  timing, power and every path inside the block.
- The RAM views are typical only. Every figure that rests on them (slack,
  power, the timing models) is an estimate at the slow and fast corners.
- ASAP7 has one extraction model, so the three SPEF files hold the same
  values.
- The SDC views have each port delay resolved to a fixed reference register.
  Before reading them, set ``::sta_preset_clear_arcs_enabled 1``, which the
  written file does not carry and without which the reset paths to the ports
  are not timed.

Pins and layers
---------------

- West edge, M4: ``s_axis_tdata`` in feature order from the north, with
  ``s_axis_tuser``, ``s_axis_tvalid`` and ``s_axis_tready`` between features
  3 and 4.
- East edge, M4: ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tready``.
- North edge, M5: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` and the
  ring ports.
- South edge, M5: ``scan_en``, ``scan_in`` and ``scan_out``.
- Signals are routed on M2 to M7. M8 and M9 carry power only.
- Three vertical M7 bands are left free of our metal for the buses that cross
  the block. They run the full height of the block at x = 18.544 to 35.056,
  67.824 to 84.336 and 117.104 to 133.616 um from the die origin, 16.512 um
  each and together a third of the core width. The abstract shows no M7
  obstruction inside them.

Clocks and resets
-----------------

- ``clk`` (941 ps) and ``ring_clk`` (5 ns) are asynchronous. In scan shift
  both run at 10 ns.
- The port budgets count from the mean clock arrival at the registers:
  records 425 ps in, ``s_axis_tready`` 425 ps out, results 470 ps out and
  ``m_axis_tready`` 470 ps in, ring pins 2.25 ns each way. The top's tree
  must deliver ``clk`` to the neighbours' registers near the insertion delay
  given in the timing model.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and may be driven from any
  source. ``s_axis_tready`` and ``m_axis_tvalid`` fall within 441 ps of
  ``rst_n`` falling, and ``ring_out_frame`` and ``ring_out_data`` go high
  within one ring cycle of ``ring_rst_n`` falling.
- After a core reset ``s_axis_tready`` stays low until the host sets
  ``INGRESS_ENABLE`` over the ring.

Scan and memory test
--------------------

- 16 chains: chains 0 to 14 on ``clk``, 783 or 784 flops each, and chain 15
  on ``ring_clk``. The flow writes the chain order to
  ``build/fcl/reports/scan_chains.txt``. SDFH cells shift their scan input to
  an inverted output, so a chain inverts the pattern when its flops and
  inverters are odd in number. ``make scan-sim`` traces each chain's parity
  in the final netlist.
- ``scan_en`` is high for shift and low for capture and function. The tester
  holds both resets inactive while it shifts, and the reset synchronizer
  flops are not on any chain.
- ``scan_out`` is not defined in function. Each bit follows the last flop of
  its chain.
- The RAMs are not on the chains. MBIST tests all 14 of them (March C-)
  through ``CONTROL.MBIST_START`` and reports a fail bit for each RAM in
  ``MBIST_RESULT`` (``interface.rst``, MBIST).

Power
-----

- One supply, VDD at 0.70 V, and VSS. Bumps sit on a 50 um pitch over the
  block, VDD and VSS alternating, and their centres from the die origin are
  in ``flow/fcl/bumps.csv``. The block's own M8 and M9 straps run under the
  16 um bump pads.
- The block's static drop is measured from the bump pads down, at the peak
  workload. The specification allows 3% at 1.25 times peak power, and the
  block is held to 2.4% at its measured peak, so the package and bumps are
  not inside the block's figure. At the chip the levels' drops add, so the
  top's share must come out of what the block leaves.
- The peak-load IR report is written by ``signoff`` to
  ``build/signoff/fcl/ir/`` (``VDD.log`` and ``VSS.log`` with the summary,
  and each pin's voltage in ``VDD.voltage.csv`` and ``VSS.voltage.csv``).
  The first full pass read 2.10% on VDD and 1.80% on VSS at 56.1 mW, with
  the RAMs counted at the specification's 1.5 and 2.5 mW
  (``runs/first-signoff.rst``). That leaves the top 0.3% of the 2.4%.
