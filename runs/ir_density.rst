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

Fill
----

The finishing stage now draws the block's fill, on the flow of 2a0da34 rebuilt from synthesis with the changes
below (``make final NUM_CORES=4``). Activ comes from decap cells. Ahead of detailed routing, ``flow/decap.tcl``
(``PRE_DETAIL_ROUTE_TCL``) fills every row gap of four sites or more with ``sg13g2_decap_4``, so the router sees
their Metal1, and the gaps of one to three sites are left to the fill cells after routing. The 4-site cell has
3.54 um2 of Activ in its 7.26 um2 (48.7%), where ``sg13g2_fill_2`` has 29.4% and ``sg13g2_decap_8`` 43.8%. The rows
took 91,643 decap cells, and 8,021 ``sg13g2_fill_2`` and 8,960 ``sg13g2_fill_1`` after routing. The router reported
0 violations, and the ECO stage found nothing to repair. The utilization check leaves decap cells out, and reads
53.70% as before.

Metal fill is the flow's ``density_fill`` with the project's rules, ``flow/fill.json`` (``USE_FILL = 1``,
``FILL_CONFIG``), on Metal1 to TopMetal1 and never on TopMetal2. The platform sets its own rules file after the
design's settings, so ``flow/config.mk`` sets ``FILL_CONFIG`` with ``override``. The shapes are written on datatype
22, the filler datatype that the kit's decks read, through the platform's layer map.

.. list-table::
   :header-rows: 1

   * - Layers
     - Shapes (um)
     - Spacing to fill and to other shapes (um)
     - Kit rules
   * - Metal1, Metal4, Metal5
     - 4 x 4, 4 x 2, 2 x 2
     - 0.6
     - width 1.0 to 5.0 (MnFil.a1, MFil.a2), space 0.42 (MnFil.b, MFil.c)
   * - Metal2, Metal3
     - 4 x 4, 4 x 2, 4 x 1.2, 2 x 1.2, 1.2 x 1.2
     - 0.5
     - the same
   * - TopMetal1
     - 8 x 8, 8 x 5, 5 x 5
     - 3.0
     - width 5.0 to 10.0 (TM1Fil.a, TM1Fil.a1), space 3.0 (TM1Fil.b, TM1Fil.c)

A first fill with the Metal1 shapes on every metal left Metal2 at 30.88% and Metal3 at 30.50%, because their
signal wires leave few gaps of 3.2 um. The narrower shapes and 0.5 um spacing on those two layers mended that. The
final fill has 7,457 shapes on Metal1, 69,448 on Metal2, 55,719 on Metal3, 41,721 on Metal4, 49,847 on Metal5 and
8,120 on TopMetal1.

The own check ``density`` (``make own-density``) runs the kit's deck on ``build/final/depth_engine.gds`` (287 s on
four threads) and passes only when TM2.c is the one rule with markers::

    TM2.c: 1 markers (allowed)
    density: PASS, 37 rules ran, broken only TM2.c

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Layout of run 8
     - Filled layout
   * - AFil.g, Activ
     - at least 35%
     - 29.00%
     - 35.26%
   * - GFil.g, GatPoly
     - at least 15%
     - 17.25%
     - 21.23%
   * - M1.j, Metal1
     - at least 35%
     - 25.97%
     - 43.14%
   * - M2.j, Metal2
     - at least 35%
     - 12.92%
     - 38.23%
   * - M3.j, Metal3
     - at least 35%
     - 16.32%
     - 38.10%
   * - M4.j, Metal4
     - at least 35%
     - 13.36%
     - 41.09%
   * - M5.j, Metal5
     - at least 35%
     - 9.45%
     - 42.05%
   * - M2Fil.h to M5Fil.h, each 800 um window
     - at least 25%
     - 8 windows short on each layer
     - no window short
   * - TM1.c, TopMetal1
     - at least 25%
     - 11.60%
     - 35.06%
   * - TM2.c, TopMetal2
     - at least 25%
     - 0%
     - 0%, left to the chip

No maximum rule (Mn.k at 60%, MFil.k at 75% a window, AFil.g1 and g3, TM1.d) has a marker. Activ passes by 0.26
points, about 5,200 um2. The decap cells are what the rows can take, since every gap of four sites or more holds one.
More Activ could only come from Activ fill outside every cell, in the macro halos and the channels, which was not
drawn. The check was seen to fail on the unfilled GDS of run 8 (``make own-density`` with ``DENSITY_GDS`` set to
it), with 11 rules besides TM2.c.

Fill adds wire capacitance, and the flow's extraction sees it. The routed database was extracted with the kit's
rules once without and once with the metal fill, in a plain session with the slow Liberty views and the routed SDC
(without the flow's timing settings, so only the difference counts). The nets' total capacitance rose from 340.1 pF
to 364.1 pF (7%), setup slack fell from 0.703 to 0.644 ns and hold slack rose from 0.202 to 0.236 ns. The flow's
final timing report, which extracts the filled database, reads as follows. The flow was rebuilt from synthesis in
between, so the difference there is not the fill's alone.

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout before fill (2a0da34)
     - Filled layout
   * - slow, setup and hold
     - 1.052 ns, 0.269 ns
     - 1.005 ns, 0.278 ns
   * - fast, setup and hold
     - 2.727 ns, 0.078 ns
     - 2.701 ns, 0.088 ns

DRC and LVS of the filled GDS ran with the sign-off command (``--only drc,lvs --out build/signoff/fill -j 4``),
with the kit's main and extra rules (862 rules, as in run 10), and both passed::

    PASS  lvs          11 of 11 items passed, 685 s
    PASS  drc          3 of 3 items passed, 1304 s
            note: density was not checked
    SIGNOFF PARTIAL depth_engine (not signed off): 2 passed; not run: lock, design, bench, ...

LVS compared 147,859 instances, 39,759 nets and 496 ports, with 0 opens and 0 shorts. Placed before detailed
routing, the decap cells left no M1.b marker.

Not checked: the sign-off command's timing, power and drop on the filled layout were not run, so whether its
extraction sees the fill is not known. The hand-off views were not rebuilt. ``decks.density`` stays off, because
TM2.c fails in the block by design.
