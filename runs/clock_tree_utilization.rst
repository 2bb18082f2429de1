Clock tree, memory taps and utilization
=======================================

The final layout of run 8 missed its utilization target: 54.26% against 53% within one point. The placed design was
at 52.84%, and the clock tree and the hold repair added the rest. ``make buffer-census`` (``flow/buffer_census.tcl``)
tabulates both on a final layout. Run 11 is the layout of commit 3de442c with the tree's skew bound of c6f4ed2, both
built by ``make final``. Timing is that of the sign-off command (``--only slack,electrical,clocks,corners,parasitics,
sdc,constrained``) on that layout, and skew and insertion are those of the own check ``clock-tree`` on the command's
parasitics.

Cause
-----

The tree builder aimed the leaves at a slew of 84 ps at the registers, the library's default, and so drove each
cluster with a large buffer. Of the 901 leaf drivers of ``clk``, 409 were ``sg13g2_buf_8`` or ``sg13g2_buf_16``:

.. list-table:: Leaf drivers of ``clk`` by the register, gate and memory pins that they drive
   :header-rows: 1

   * - Pins driven
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - run 8
     - 29
     - 31
     - 68
     - 100
     - 99
     - 123
     - 162
     - 289
   * - run 11
     - 19
     - 23
     - 38
     - 64
     - 106
     - 164
     - 199
     - 252

The 5,230 register, gate and memory clock pins of ``clk`` sit behind 140 clock gates. A gate of 15 registers, the most
common size, needs two leaves, so full clusters everywhere would still take about 730 leaves, not 654. The count of
leaves therefore moves little, and the gain lies in their size. Run 8's tree took 21,936 um2. Its cells by kind:

.. list-table:: Clock tree cells
   :header-rows: 1

   * - Cell
     - Run 8
     - Run 11
   * - ``sg13g2_buf_1``, ``buf_2``, ``buf_4``
     - 35, 105, 438
     - 7, 103, 37
   * - ``sg13g2_buf_8``, ``buf_16``
     - 497, 47
     - 88, 24
   * - ``sg13g2_inv_1``, ``inv_2``, ``inv_4``
     - 0, 0, 0
     - 62, 483, 301
   * - ``sg13g2_inv_8``, ``inv_16``
     - 0, 0
     - 52, 6
   * - levels of ``clk`` (a gate counts as one)
     - 9
     - 10
   * - area (um2, both clocks)
     - 21,936
     - 13,492

The hold buffers fall into the classes below. The memory inputs were the first cause that the layout could remove.
Their hold time at the fast corner was 0.44 to 0.53 ns, because each memory's single tap buffer stood at the driver
of the tree net and drove the long wire to the pin, which reached it with a slew of 0.29 ns.

.. list-table:: Hold buffers by the pins that they serve
   :header-rows: 1

   * - Class
     - Run 8
     - Run 11
   * - paths from input ports (``raw_in`` into ``u_pass.west_stage``, the sample stream, APB)
     - 239
     - 239
   * - memory inputs
     - 66
     - 24
   * - scan shift hops
     - 9
     - 57
   * - functional register inputs
     - 9
     - 10
   * - all, and their area
     - 323, 4,086 um2
     - 330, 3,952 um2

The port paths are held by the flow's hold margin alone. An input's budget counts from the mean register arrival,
and with the input buffer and 50 ps of uncertainty these paths meet hold by 0.04 to 0.06 ns, against the margin of
0.1 ns (``HOLD_SLACK_MARGIN``) that the flow keeps for the difference between its parasitics and sign-off's. They
remain, about 3,000 um2.

Fixes
-----

Three changes were tried at the clock tree stage, each judged on the tree stage's database and a census of its cells.

1. Leaf slew. With ``-max_slew 0.18`` (ns at the slow corner, about 0.10 to 0.13 ns at the typical corner, where
   sign-off allows 0.15 ns) and clusters of 8 (``CTS_ARGS`` in ``flow/config.mk``), the builder drives the
   clusters with small inverters. The tree area fell by 7,800 um2, but the skew rose to 189 ps and the hold repair
   added 1,800 um2. With ``-max_skew 0.15`` the sign-off command read 0.204 ns of skew, 16 ps under the project's
   limit of 0.22 ns, and with ``-max_skew 0.10`` it read 0.175 ns for 1,900 um2 more cells. The bound is 0.10 ns.
2. Memory clock taps. Each tap is now two buffers: one at the driver of the tree net, which drives the long wire,
   and one just outside the halo at the memory's clock pin, which gives it a sharp edge (``flow/post_cts.tcl``). The
   tree net takes one input pin. A first version with a single buffer at the pin put the long wire on the tree net
   and added 0.5 ns of latency to every register below it; the two-buffer tap adds none. The advance was chosen from
   the windows in the table below, measured on the tree stage's database with its hold buffers removed, and raised
   from 0.8 to 1.0 ns (``SRAM_CLOCK_ADVANCE``). Taps now reach the root, and 24 memory inputs keep a hold buffer.
3. Area recovery (``repair_timing -recover_power``) ahead of the setup repair. It gave 4,900 um2 for 0.9 ns of setup
   slack (1.15 to 0.24 ns at the tree stage), and 1,260 um2 for 0.6 ns with a setup margin of 0.4 ns. The exchange is
   poor, and the loops and the sign-off margin need the slack, so it was left out.

Tie cells were also looked at. Of the 1,456 tie cells, 850 drive a single constant pin of a memory (BIST, bit mask
and delay pins), about 6,200 um2. A script that let runs of neighbouring memory pins share one tie cell was tried
after placement, and the placement's repair of design rules gave every such pin its own tie cell again. It was left
out.

.. list-table:: Memory windows at an advance of 1.0 ns, slack in ns, tree stage without hold buffers
   :header-rows: 1

   * - Memory
     - Inputs, setup, slow
     - Inputs, hold, fast
     - Read data, setup, slow
     - Read data, hold, fast
   * - ``u_lin_l.table``
     - 1.95
     - 0.34
     - 1.76
     - 1.35
   * - ``u_lin_s.table``
     - 2.45
     - 0.31
     - 2.19
     - 1.30
   * - ``u_stack.bank_t0l``
     - 4.50
     - 0.04
     - 1.81
     - 1.39
   * - ``u_stack.bank_t0s``
     - 4.50
     - 0.20
     - 2.20
     - 1.27
   * - ``u_stack.bank_t1l``
     - 4.46
     - 0.12
     - 2.05
     - 1.36
   * - ``u_stack.bank_t1s``
     - 4.56
     - 0.25
     - 2.26
     - 1.25

A further advance moves slack from the input setup and read hold columns to the input hold and read setup columns,
at about half the rate at the fast corner. The narrowest window is the linearizer tables' input setup (1.95 ns),
so the advance could grow by another 1.9 ns before it binds.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (cdede5b)
     - Run 11 (c6f4ed2)
   * - clock tree buffers, both clocks
     - 1,140, 21,936 um2
     - 1,181, 13,492 um2
   * - hold buffers
     - 323, 4,086 um2
     - 330, 3,952 um2
   * - standard cell area
     - 661,443 um2
     - 652,663 um2
   * - utilization, final layout
     - 54.26%
     - 53.80%
   * - setup slack, func, slow corner
     - +0.977 ns
     - +0.962 ns
   * - setup slack, shift, slow corner
     - +1.765 ns
     - +1.474 ns
   * - worst hold, fast corner
     - +0.055 ns
     - +0.079 ns
   * - ``clk`` skew and insertion, slow corner (own check)
     - 0.173 ns, 1.823 ns
     - 0.175 ns, 1.796 ns
   * - clock slew at the typical corner
     - 53 ps
     - 103 ps
   * - accumulator loops, worst slack
     - +0.957 ns
     - +0.991 ns
   * - gcell edges over the layer reserve at global route
     - 1
     - 1
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0

The own check ``utilization`` passes (``utilization: 53.80% (cells 652663 um2, macros 382377 um2, core 1923883
um2, 5319 scan flops)``), so its row leaves ``signoff/pending``. The ECO stage found no violation on the sign-off
corners' parasitics and changed nothing::

    before: setup 0.867 ns slow, 2.846 ns fast; hold 0.268 ns slow, 0.081 ns fast; 0 slew, 0 capacitance, 0 fanout violations
    eco: nothing to repair, the routed database is unchanged

Not checked in this run: DRC and LVS of the new layout, IR drop and the other sign-off groups, which the
clean-checkout sign-off runs.
