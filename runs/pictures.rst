Pictures of the final layout
============================

The three pictures below show the final layout of run 12 (commit 7d7cc09), the layout that the close-out sign-off
passed.
``make pictures`` draws them from the DEF that the router wrote from the final database
(``build/final/depth_engine.def``), the flow's LEF views and the global route database of the same run
(``5_1_grt.odb`` in the flow's results). It redraws all three on every call, in about 10 seconds, and builds the
layout first only where that DEF is missing. The Python scripts read DEF and LEF themselves and draw through
KLayout's Python module; ``flow/gcell_usage.tcl`` reads the gcell grid out of the router's database, which OpenROAD
itself can't open.

.. list-table::
   :header-rows: 1

   * - Picture
     - Target
     - Script
     - Shows
   * - ``final_units.png``
     - ``picture-units``
     - ``scripts/picture_units.py``
     - the die with every standard cell coloured by its unit, the macros outlined and named
   * - ``final_grid_corner.png``
     - ``picture-grid``
     - ``scripts/picture_grid.py``
     - the power grid in a window of 300 x 200 um (``GRID_WINDOW``)
   * - ``final_congestion.png``
     - ``picture-congestion``
     - ``flow/gcell_usage.tcl``, ``scripts/picture_congestion.py``
     - usage over capacity of every gcell of the global route

Cells by unit
-------------

The flat netlist keeps the hierarchy in the names of the registers, their tie cells, the clock gates and the
memories (``u_solver.g_multiplier[2]...``), but not in the names of the logic cells between them, and the flow's
buffers carry none. Every cell without a unit in its name is therefore given the unit that most of the cells it drives
belong to, outward from the named cells, one level of logic at a time. The cells still left, such as port buffers
whose only load is a port, take the unit of their drivers. The clock tree buffers (``clkbuf_*``) keep a grey of
their own, and the reset synchronizers and scan-output gates share black. Fill cells and antenna diodes are not
drawn. The counts of the layout of run 12, from the script's output:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells drawn
     - Of them by name
   * - ``u_input``, sample input
     - 250
     - 72
   * - ``u_stack``, stack buffer
     - 1,676
     - 1,049
   * - ``u_lin_s``, ``u_lin_l``, linearizers
     - 1,570 and 1,661
     - 258 and 254
   * - ``u_fusion``
     - 356
     - 89
   * - ``u_product``, product stage
     - 6,529
     - 647
   * - ``u_accum``, moment accumulator
     - 4,873
     - 775
   * - ``u_solver``
     - 11,629
     - 1,488
   * - ``u_cordic0``, ``u_cordic1``
     - 1,288 and 1,185
     - 95 and 95
   * - ``u_unwrap``, unwrap and test
     - 1,610
     - 403
   * - ``u_output``, phase output
     - 841
     - 322
   * - ``u_regs``, register file
     - 3,000
     - 896
   * - ``u_bridge``, APB bridge
     - 433
     - 192
   * - ``u_pass``, pass-through
     - 1,065
     - 288
   * - reset synchronizers, scan-output gates
     - 24
     - 12
   * - clock tree, memory clock taps included
     - 1,169
     - 1,169

The rule by loads places the logic between two units with the unit that reads its result, so the borders between
units are only as exact as that rule. Logic shared by several units goes to the one with the most loads.

.. figure:: final_units.png

   The final layout of run 12, standard cells by unit (``make picture-units``).

Power grid corner
-----------------

The window spans x 200 to 500 um and y 600 to 800 um. It holds the south-west corner of ``u_stack.bank_t1s`` and
the north-west corner of ``u_lin_s.table``, with the channel between them. The Metal1 rails follow every cell row
and stop at the macros' halo. The TopMetal1 straps, which are also the block's supply pins, run north to south in
VDD and VSS pairs every 50.4 um, and reach the rails through stacks of Via1 to TopVia1. Over each macro the Metal5
straps cross its Metal4 supply pins (VDD!, VDDARRAY! and VSS!) with Via4 arrays, and meet TopMetal1 through TopVia1.
In this window of the run 12 layout the picture counts 83 rail stacks, 286 Via4 arrays and 66 TopVia1 arrays.

.. figure:: final_grid_corner.png

   The power grid of the final layout of run 12 at the south-west corner of ``u_stack.bank_t1s``
   (``make picture-grid``).

Global route congestion
-----------------------

The heat map comes from the gcell grid that the global route stage of run 12 left in its database (``5_1_grt.odb``):
247 x 154 gcells of 7.2 um, with each routing layer's track capacity and usage. The router counts as used not only the
tracks taken by wires, but also those held back by the layer reserves of ``flow/routing_layers.tcl`` and those blocked
by macros, pins and the power grid, so an empty gcell reads about 50% and a macro, which blocks Metal1 to Metal4, 95%
or more over nearly all of its area. The picture sums the horizontal layers and the vertical layers of a gcell apart
and shows the worse of the two ratios. Red marks a gcell with no free track left in that direction.

.. list-table:: Gcells by usage, run 12
   :header-rows: 1

   * - Usage
     - Gcells
   * - 50 to 60%
     - 5,087
   * - 60 to 70%
     - 9,895
   * - 70 to 80%
     - 9,699
   * - 80 to 90%
     - 4,478
   * - 90 to 100%
     - 3,630
   * - 100%, no free track
     - 5,249, of which 393 are centred outside the macros

The full gcells outside the macros lie along the macro edges and under the TopMetal1 straps, and away from the
macros most of them lie in the south-west by the register file. The map does not tell the wires from the reserves, and a layer that is full can hide under free tracks of the other layers of its
direction; maps per layer were not drawn.

.. figure:: final_congestion.png

   Usage over capacity per gcell of the global route of run 12 (``make picture-congestion``).
