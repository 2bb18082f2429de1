Release 1.1: the invalid-word count by a functional ECO
========================================================

Release 1.1 adds ``INVALID_COUNT`` at 0x020 to release 1.0 without a new layout. The patch in ``eco/`` changes the
register file, phase output and top, the model, the vector generator and the bench. ``make eco`` applies it to a copy
of the released sources under ``build/eco1/source``, synthesizes that copy, and runs ``eco/invalid_count.tcl`` on the
routed database of release 1.0 in the flow's fill cell step of the variant ``eco1``. Metal fill, the final report and
the GDS then follow as for release 1.0.

Run 15 cloned commit 62d9115 into an empty folder and ran ``make signoff SIGNOFF_ARGS=--record`` there with an empty
home folder. It built release 1.0 from synthesis to GDS, found its final DEF equal to the digest of
``signoff/release_1_0.sha256``, signed it off, applied the ECO, and signed off ``depth_engine-eco1``. It took 74
minutes. The verdict lines::

    build/final/depth_engine.def: OK
    SIGNOFF PASS depth_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff depth_engine: PASS, the command PASS, the own checks PASS
    SIGNOFF PASS depth_engine-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    loop-slack PASS: loop_slack: PASS, 22 loops in u_accum, worst 0.987 ns
    scan-flush PASS, xcheck PASS, utilization PASS, top-metal PASS, clock-tree PASS
    density PASS: density: PASS, 37 rules ran, broken only TM2.c
    extra-bench PASS: bench runs: PASS, 6 runs
    signoff depth_engine-eco1: PASS, the command PASS, the own checks PASS

The ECO's DEF of run 15 is byte for byte the one of the working build that drew the picture below. After run 15
the ECO script lost three variables that it no longer read and had two comments reworded, and ``make eco`` then
wrote the same DEF again (SHA-256 db4c76e4cf6635f9...).

The ECO
-------

The ECO script's report (``eco_invalid_count.rpt`` of the variant) in run 15::

    91 cells of the patched synthesis added
    clock: gate u_regs.u_count_gate.u_cell with two leaf drivers of sg13g2_buf_2
    placement: count flops in a window at 384.6 41.6 um with room for 20 flops
    placement: 1271 fill and decap cells taken out
    placement: 110 cells between x 224.2 and 925.0 um, y 18.9 and 196.6 um; no release cell moved
    placement: 16 new loads moved onto the nearest net of their source's buffer tree
    clock: gate tapped at clknet_leaf_16_clk, count flops -0.050 ns from the register mean (1.809 ns) at the slow corner
    scan: chain 1 grows from 747 to 763 flops and ends on u_regs.invalid_count\[3\]$_DFFE_PP0P_
    repair: 119 cells added in all
    placement: 741 decap cells put back
    routing: 177 nets routed again
    cells: 119 added, 0 resized, 0 removed, 0 moved (fill and decap cells aside)

The 91 cells from synthesis are the 16 count flops, the clock gate and 74 gates of the incrementer, the saturation,
the 0x020 decode, ``count_read`` and ``invalid_taken``. Their fan-in was copied back to registers and ports. Its sources
were found in the routed database by name (18 register outputs) or, where the released netlist has a gate over the
same sources, by that gate's output (two terms of the address decode, the core reset and the clock gates'
force-open term), 22 nets in all. The script added 17 merge
gates at the reply register (16 ``sg13g2_a21o_1`` and one ``sg13g2_nor2b_1``) and two leaf drivers, and the repair of
the new and changed nets added 9 buffers. The tap was chosen from nine levels of the ungated, true-polarity tree
between the leaf net nearest the flops and the root. The command counted 217 nets rerouted against the 177 that the
script took the wires off. The others are nets whose wires the router changed while it routed those.

.. figure:: eco1_region.png
   :width: 900

   The cells added by the ECO, drawn from the DEFs of both releases (``make eco-picture``).

Before and after
----------------

Release 1.0 is the first level of run 15 and equals run 13 in every figure below. Release 1.1 is the second level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - cells added, resized, removed, moved
     - removed 0, moved 0
     - none
     - 119, 0, 0, 0
   * - nets rerouted
     - none
     - none
     - 217
   * - setup slack, slow corner, func and shift
     - >= 0
     - +0.949 ns, +1.468 ns
     - +0.756 ns, +1.366 ns
   * - hold slack, fast and slow corner
     - >= 0
     - +0.081 ns, +0.270 ns
     - +0.081 ns, +0.271 ns
   * - accumulator loops, worst slack
     - >= 0
     - +0.996 ns
     - +0.987 ns
   * - utilization, final layout
     - 53% within one point
     - 53.80% (652,663 um2 of cells)
     - 53.90% (654,661 um2 of cells)
   * - ``clk`` registers, insertion and skew, slow corner
     - 2.2 ns and 0.22 ns
     - 5,230, 1.801 ns, 0.176 ns
     - 5,246, 1.803 ns, 0.176 ns
   * - clock slew, typical corner, worst clock pin
     - 150 ps
     - 96 ps
     - 96 ps
   * - static IR drop, VDD and VSS
     - 3%
     - 0.137%, 0.094%
     - 0.137%, 0.094%
   * - workload power, typical corner
     - none
     - 23.46 mW
     - 23.48 mW
   * - DRC (main and extra rules), LVS, routing, antennas
     - clean
     - clean
     - clean
   * - density, the kit's deck
     - every rule but TM2.c
     - Activ 35.29%
     - Activ 35.29%
   * - scan flops, longest ``clk`` chain
     - 7 ``clk`` chains within 10%
     - 5,319, 748
     - 5,335, 763
   * - mutants, all and control
     - 85%, 70%
     - 93.3%, 95%
     - 93.3%, 95%
   * - coverage, lines and branches
     - 90%
     - 98.9%, 98.2%
     - 98.9%, 98.2%

The added area, 1,998 um2, is the plan's estimate of about 2,000 um2. The worst setup path is the same in both
releases, from ``u_bridge.access_addr[8]`` through the register read multiplexer to ``u_regs.access_rdata[2]``. In
release 1.1 it ends in the merge gate, which adds 0.19 ns to it. The chain lengths are 747 (five chains), 748 and
763 on ``clk``, within 2.2% of each other.

Trials in the working build
---------------------------

Run 14 was the first ECO of the script, in the working build, judged by the command's clock, slack, electrical,
frozen and equivalence checks alone. The flops then started at the mean place of their loads, and the merge gates
pulled them over 190 um of the reply registers' rows::

    slew/func/typ_1p20V_25C: 141.34 ps (at most 150), u_regs.invalid_count[10]$_DFFE_PP0P_/CLK

Two columns of eight under the leaf drivers at their mean place did not hold. The rows there have free sites only in
short runs between locked cells, so the legalizer moved 16.8 um wide flops to other cleared spots, again over 180 um.
The script now looks for the nearest window whose rows hold room for 20 flops in runs of fill and decap cells at
least one flop wide, and clears it. The flops then lie within 75 by 60 um, and the clock slew is the release's 96 ps
at ``u_input.beat_valid``. The same trials connected the new flops' resets to the root of the core reset's buffer
tree, which the flow had buffered to a fanout of 8. New loads now join the nearest net of such a tree with a free
pin, 16 of them in run 15.

Bench, mutants and coverage
---------------------------

The twelve released runs pass unchanged on the patched RTL, but for the address that the released bench reads as
undecoded, now 0x024. In run 15 six new runs stood as an extra bench of the ECO's configuration: ``count_burst``,
``count_edge``, ``count_saturate``, ``count_busy`` and ``count_resets`` twice. They counted for the command's coverage
and mutant checks, while its bench check ran only the twelve of the design list, so an own check ran them in the
simulator (run 15: 6 runs passed). Each new run failed on the release-1.0 RTL, where 0x020 answers with
``apb_pslverr``: ``count_burst`` with 523 errors, ``count_edge`` 46, ``count_saturate`` 9, ``count_busy`` 39 and
``count_resets`` 127. They also failed on a copy whose count a read restarts at 0, whatever the word taken on that
edge (``count_burst`` and ``count_edge`` failed). ``count_edge`` hit the edge of a counted word with a read in 16 of
16 trials.

A release leaves an extra bench out of coverage and mutants, and the release run 17 let two mutants of the new logic
survive. Since run 18 the count's tests run in the patched copy's design list, each after one of seven released
runs, and saturation is read at exactly 65,534, 65,535 and 65,536 words (``count_limit`` and ``count_saturate``).
The record "Release 1.1" gives the runs, the figures of run 18 and the copies on which the new reads fail.

The mutant draw of the patched copy (run 15, and CI on a5d9714) caught 28 of 30 and 19 of 20. Two mutants fell in
the new logic (``invalid_count[2]`` inverted, caught by ``count_edge``, and ``~access_write`` of ``count_read`` stuck
at 1, caught by ``count_busy``). The three survivors are release 1.0's (``runs/mutants.rst``): the linearizer's
``valid_scaled``, the solver's ``full_step`` compare and ``u_solver.u_measure_gate``'s force-open term. 29 mutants of
the new logic written by hand were each caught by the six runs of run 15. The saturation compare, limit and bit 15
were caught only by ``count_saturate``, a lost reset only by ``count_resets``, and a write that restarts the count
only by ``count_busy``. On the runs of run 18 only the saturation compare and the limit were tried again.

Not checked, and weaknesses
---------------------------

- The restart edge can't be seen at the ports. The bench shows it by exact counting over words taken on consecutive
  edges, which rests on the output FIFO holding at least 8 words.
- When ``presetn`` cuts a read of 0x020, the bench accepts either outcome (restarted, or never taken by the core),
  and only requires that the restarted one occurs. The specification gives no time after which the read must have
  restarted the count.
- The count's tests run after released tests in the same runs, which brings the bench to 45 s in all, over the
  command's 40 s (run 18).
- The equivalence proof against the patched synthesis passed. The command's RTL check leaves 439 compare points,
  the multipliers' product registers and two unwrap bits, to random cycles, as in release 1.0.
- The merge gate costs the reply read path 0.19 ns of setup slack, which stays the worst path at +0.756 ns.

Release run
-----------

The release runs 16 and 17 are recorded in "Release 1.1".
