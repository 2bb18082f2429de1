Static drop and density of the layout of run 8
==============================================

The static drop of runs 9 and 10 fed each net along the whole length of its 35 TopMetal1 pin shapes, which no chip
grid does. The drop was measured again on the layout of run 8 (``build/final``) with the chip grid that the
specification assumes (Power grid). TopMetal2 straps 15 um wide run west to east, VDD centred at y = 75.6 + 100.8k um
and VSS at y = 25.2 + 100.8k um, and each net is fed at the 385 points where these straps cross its TopMetal1
straps. ``scripts/supply_feeds.py`` reads the straps from the final DEF and writes the points to
``signoff/depth_engine.feeds.toml`` as ``power.sources``, which the sign-off configuration includes (``make feeds``).

Static drop
-----------

Two runs were made, each with its own output folder, at the typical corner with the committed configuration and at
the slow corner with a scratch copy that adds ``power.corner = "slow_1p08V_125C"``::

    signoff run signoff/depth_engine.toml --only power,ir --out build/signoff/ir -j 2
    signoff run build/scratch/depth_engine.toml --only power,ir --out build/signoff/ir_slow -j 2

Both passed. The typical run reported::

    PASS  ir           2 of 2 items passed, 249 s
            note: static, with ideal supplies: VDD at the 385 points of power.sources; VSS at the 385 points of power.sources
    drop/VDD  0.06375 % (at most 3), 0.765 mV at clkbuf_leaf_23_clk (788.88, 824.547)
    drop/VSS  0.0635 % (at most 3), 0.762 mV at output5999 (1770.2, 1062.39)

and the slow run::

    total     20.38 mW on the run test=workload,seed=1, mode func, corner slow_1p08V_125C
    drop/VDD  0.068704 % (at most 3), 0.742 mV at clkbuf_leaf_23_clk (788.88, 824.547)
    drop/VSS  0.064352 % (at most 3), 0.695 mV at output5999 (1770.2, 1062.39)

.. list-table::
   :header-rows: 1

   * - Rail, corner
     - Fed over the whole pins (run 10)
     - Fed at the chip grid's crossings
   * - VDD, typical (24.3 mW)
     - 0.0628% (0.753 mV)
     - 0.0638% (0.765 mV)
   * - VSS, typical
     - 0.0622% (0.746 mV)
     - 0.0635% (0.762 mV)
   * - VDD, slow (20.4 mW)
     - not run
     - 0.0687% (0.742 mV)
   * - VSS, slow
     - not run
     - 0.0644% (0.695 mV)

Feeding at the crossings adds 0.012 mV (VDD) and 0.016 mV (VSS), the drop along the TopMetal1 straps between two
crossings 100.8 um apart. The rest lies in the Metal1 rails and the via stacks below the straps, and the worst points
are the same cells as before. The block's share is therefore about 0.07% on each rail, well under 3%, and the chip
grid is left 2.93% per rail (integration notes, Power). The slow corner draws less power, but its lower supply makes
the VDD figure the largest in per cent.

Density
-------

The kit's density deck ran once, on its own, on the final GDS (310 s on two threads)::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/final/depth_engine.gds \
        --topcell=depth_engine --run_dir=build/density --density_only --density_thr=2

It failed on 12 rules::

    Violated rules are : {'M5.j', 'M4.j', 'M3.j', 'M1.j', 'M3Fil.h', 'TM1.c', 'M5Fil.h', 'AFil.g', 'M4Fil.h', 'M2.j', 'TM2.c', 'M2Fil.h'}

The layout has no filler shape on any layer (``metal1_filler has 0 polygons`` and the same for every layer), so the
figures are those of the cells, macros, wires and straps alone. The global rules are taken over the block's extent
(1,986,305 um2). The window rules take 800 x 800 um windows at 400 um steps, eight over the block, and every one of
them fails on Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Layout of run 8
     - Short by
     - Mended by
   * - AFil.g, Activ
     - at least 35%
     - 29.0%
     - 119,166 um2
     - Activ fill in the finishing stage
   * - M1.j, Metal1
     - at least 35%
     - 26.0%
     - 179,436 um2
     - Metal1 fill
   * - M2.j, Metal2
     - at least 35%
     - 12.9%
     - 438,623 um2
     - Metal2 fill
   * - M3.j, Metal3
     - at least 35%
     - 16.3%
     - 370,945 um2
     - Metal3 fill
   * - M4.j, Metal4
     - at least 35%
     - 13.4%
     - 429,759 um2
     - Metal4 fill
   * - M5.j, Metal5
     - at least 35%
     - 9.5%
     - 507,406 um2
     - Metal5 fill
   * - M2Fil.h to M5Fil.h, each 800 um window
     - at least 25%
     - Metal2 12.7 to 18.1%, Metal3 15.6 to 22.8%, Metal4 12.4 to 21.1%, Metal5 8.0 to 14.8%
     - up to 108,877 um2 a window (Metal5, east lower window)
     - the same metal fill
   * - TM1.c, TopMetal1
     - at least 25%
     - 11.6%
     - 266,127 um2
     - TopMetal1 fill
   * - TM2.c, TopMetal2
     - at least 25%
     - 0%
     - 496,576 um2
     - only the chip grid and the chip's fill

GatPoly (17.3%, at least 15%), the Activ and Metal1 windows, every maximum and the slit rule pass. All but TM2.c
need fill in the block's finishing stage, on Activ and on Metal1 to TopMetal1, which the flow does not draw yet. On
TopMetal2 the block may draw nothing, so TM2.c can only be met at chip level, where the assumed grid alone covers
29.8% of the layer over the macro. For that reason ``decks.density`` stays off in the sign-off configuration, with
the reason beside it, and the density of the other layers has no check in ``make signoff`` yet.

Not checked
-----------

The chip grid's own drop and the TopVia2 cuts at the crossings are outside the block and were not modelled. Other
chip grid offsets, a wider strap pitch and the MY placement were not run, and neither were dynamic drop and current
density (``ir/NET.current.csv`` holds the segment currents, unread). The sign-off command's own DRC with
``decks.density`` on was not run, the kit's deck stood in for it. No fill was drawn, so whether Activ fill in the
free row space and macro halos reaches 35% is not known.
