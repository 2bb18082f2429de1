Integration notes
=================

``depth_engine`` is handed over as a hard macro with its GDS, LEF abstract, Liberty timing models at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the final netlist, SPEF and the SDC of each mode. These notes give
what the chip level must provide and respect. Ports and registers are specified in the interface document.

Placement and routing
---------------------

The macro is a 1.6:1 rectangle, long side west to east, and must be placed in R0 or MY so that its pin edges keep
their meaning: the sample stream faces north towards the DMA, the phase output, APB, clocks, resets and test ports face
south, and the raw frame bus enters on the west edge and leaves on the east edge. The block routes on Metal1 to
TopMetal1. TopMetal2 is left wholly to the chip grid, so chip straps may run over the whole macro.

Power
-----

The supply pins are the block's TopMetal1 straps, VDD and VSS, 2.2 um wide at a 50.4 um pitch, which run north to
south over the whole core height. The chip grid joins them from TopMetal2 with TopVia2 cuts where its straps cross
them. The SRAMs' array supply is tied to VDD inside the block.

The testbench's sustained workload run (``test=workload``), run again on the final netlist with extracted parasitics
in the functional mode, gives the power below. Glitch power is not counted, because the activity comes from a run
without cell delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Current per rail (power over supply)
     - Run
   * - typical (1.2 V, 25 C)
     - 24.3 mW
     - 20.2 mA
     - runs 9 and 10
   * - slow (1.08 V, 125 C)
     - 20.4 mW
     - 18.9 mA
     - static drop run on the layout of run 8

The block's static drop was measured with the chip grid that the specification assumes (Power grid): TopMetal2
straps 15 um wide running west to east, with VDD centred at y = 75.6 + 100.8k um and VSS at y = 25.2 + 100.8k um in
the block's coordinates, for R0 and MY alike. Each net is fed at its 385 crossings (35 TopMetal1 straps, 11 chip
straps), held at the ideal supply. The run record "Static drop and density of the layout of run 8" gives the
figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, typical corner
     - Block's drop, slow corner
     - Chip grid's allowance
   * - VDD
     - 0.064% (0.765 mV)
     - 0.069% (0.742 mV)
     - 2.93% (35.1 mV at 1.2 V, 31.6 mV at 1.08 V)
   * - VSS
     - 0.064% (0.762 mV)
     - 0.064% (0.695 mV)
     - 2.93% (35.1 mV at 1.2 V, 31.6 mV at 1.08 V)

The drops of the block and the chip grid add, so the limit of 3% per rail is shared between them. The block's share
is rounded up to 0.07% on each rail, and the chip grid must hold every crossing within 2.93% of the supply while the
block draws the currents above. That allowance covers the whole path from the chip's supply pads to the TopMetal1
straps, the TopVia2 cuts included (a 2.2 by 15 um crossing holds one column of seven). A chip grid with straps
further apart than 100.8 um on a net, or one that leaves a TopMetal1 strap uncrossed, falls outside this feed model,
and the block's drop must then be measured again at that grid's crossings.

Density
-------

The kit's TopMetal2 density rule (TM2.c, at least 25% of the chip) can only be met at chip level, because the block
draws nothing on TopMetal2. Over the macro the assumed chip grid covers 29.8% of the layer, and the chip's own
TopMetal2 fill must keep the chip-wide figure between 25% and 70%. The block is to carry its own Activ and metal fill
on Metal1 to TopMetal1, so the chip's fill keeps out of the macro on those layers. The layout of run 8 has no such
fill yet and is below the kit's minimum density on Activ (29.0% against 35%), Metal1 to Metal5 (9.5% to 26.0%
against 35%, and under 25% in every 800 um window on Metal2 to Metal5) and TopMetal1 (11.6% against 25%), as the
run record "Static drop and density of the layout of run 8" lists.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous. The port budgets of the SDC count from the mean arrival
of each clock at the block's registers, so the chip's clock tree must balance to the block's clock pin with the
insertion delay that the Liberty view gives. ``rst_n`` and ``presetn`` are asynchronous, active low, and each must be
held for at least 80 ns. The tables are undefined after any ``rst_n`` assertion and must be loaded again before the
run bit is set.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at up to 25 MHz. There are eight chains:
``scan_in[0]`` to ``scan_in[6]`` and the matching outputs are on ``clk``, ``scan_in[7]`` and ``scan_out[7]`` on
``pclk``. The scan outputs are low whenever ``scan_en`` is low. ``test_mode`` bypasses both reset synchronizers, so
the tester drives the resets directly. The SRAMs' BIST ports are tied inactive inside the block.

Software
--------

After reset, software loads both gamma tables (512 words), sets the exposure ratios, code limits, weights,
frequency ratio, thresholds and, if needed, the step constants, and then sets the run bit. Configuration and table
accesses while the engine is busy are refused with ``apb_pslverr``, so software clears the run bit and waits for
``BUSY`` to fall before changing any of them.
