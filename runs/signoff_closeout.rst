Close-out sign-off
==================

Commit 7d7cc09 was cloned into an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` ran there with an empty
home folder (run 12): synthesis, floorplan with the frozen outline, placement, scan, clock tree, global and
detailed routing with the decap cells, the ECO stage, fill cells and metal fill, GDS, then the whole sign-off
command and every own check. The layout took 11 minutes and the sign-off command 29, of which DRC with the kit's
main and extra rules took 21. The first attempt of this run, ``make release`` with both ``--release`` and
``--record``, stopped at the command's start (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the record was written here and the release runs on the commit that holds it.

The command gave its verdict::

    SIGNOFF PASS depth_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a bare clone, which has no locked folder beside it; in the working checkout it passes.
``record`` wrote the 14 main figures to ``runs/signoff.csv``, committed as 01f691e. The own checks and the make
target's verdict::

    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.996 ns, in build/final/depth_engine.def with
        build/signoff/depth_engine/parasitics/slow_1p08V_125C.spef
    scan-flush PASS, xcheck PASS, utilization PASS, top-metal PASS
    clock-tree PASS: clock_tree: PASS, skew at most 0.22 ns and insertion at most 2.2 ns for clk pclk at the slow
        and fast corners
    density PASS: density: PASS, 37 rules ran, broken only TM2.c
    own checks: PASS
    signoff: PASS, the command PASS, the own checks PASS

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run 10 (8590397)
     - Run 12 (7d7cc09)
   * - setup slack, func and shift, slow corner
     - +0.977 ns, +1.765 ns
     - +0.949 ns, +1.468 ns
   * - hold slack, fast and slow corner
     - +0.055 ns, +0.275 ns
     - +0.081 ns, +0.270 ns
   * - accumulator loops, worst slack (22 loops)
     - +0.948 ns (flow's nominal SPEF)
     - +0.996 ns (the command's slow SPEF)
   * - ``clk`` insertion and skew, slow corner (own check)
     - 1.748 ns, 0.182 ns (flow's nominal SPEF)
     - 1.801 ns, 0.176 ns
   * - ``clk`` insertion and skew, fast corner (own check)
     - not on the corner's parasitics
     - 0.730 ns, 0.092 ns
   * - clock slew at the typical corner, port register skew at the slow corner
     - 53 ps, 0.173 ns
     - 96 ps, 0.094 ns
   * - utilization, final layout
     - 54.26%
     - 53.80%
   * - standard cell area, synthesized cells
     - 661,459 um2, 33,047
     - 652,663 um2, 33,047
   * - static IR drop, VDD and VSS
     - 0.06% each, fed over every TopMetal1 pin
     - 0.137% (1.64 mV) and 0.094% (1.12 mV), fed at the 385 chip grid crossings of each rail
   * - workload power, typical corner, func
     - 24.30 mW
     - 23.46 mW
   * - density, kit deck
     - not checked (no fill)
     - every rule but TM2.c passes; Activ 35.29%, Metal1 to Metal5 38.2 to 43.2%, TopMetal1 34.8%
   * - DRC, LVS
     - no marker, clean
     - no marker (862 rules), clean (147,442 instances, 39,690 nets)
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 98.2%
     - 98.9%, 98.2%

The worst setup path runs from ``u_bridge.access_addr[8]`` to ``u_regs.access_rdata[2]`` and the worst hold path
from ``scan_in[3]`` to ``u_solver.g_cofactor[2].stored[14]`` (scan input, fast corner). The largest drop lies at
the memory clock tap buffers by the south edge, 61 um from the nearest VDD strap of the assumed chip grid. The
power is lower than run 10's because the smaller clock tree switches less capacitance (clock power 4.07 mW); it
comes from the bench's workload run without cell delays, so glitch power is left out.

Not checked in this run: density by the command (its TM2.c rule can only be met by the chip, so ``[decks]
density`` stays off and the own check ``density`` runs the kit's deck), the hand-off views (built and read back
by ``make release``), and the inside of the kit's SRAM macros, which DRC and LVS take as black boxes.
