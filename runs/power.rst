Power by unit and kind, and the memories' power
===============================================

The sign-off command gives the power of the final netlist with its parasitics on the testbench's sustained workload
run (``test=workload``) at the typical corner, per instance. ``make power-report`` divides it by kind and by unit
(``scripts/power_breakdown.py``) and gives the memories' power from the workload's access counts
(``scripts/memory_power.py``). The figures below are those of runs 40 and 41 (releases 1.0 and 1.1, on the kit's
cell Liberty) and of run 50 (``--only power`` on release 1.2's layout, DEF c9481ac9...).

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.0, 137.5 MHz
     - Release 1.1, 137.5 MHz
     - Grade, 160 MHz
   * - flip-flops, the pass-through's aside
     - 6.382
     - 6.383
     - 6.961
   * - pass-through registers (288)
     - 2.920
     - 2.920
     - 3.379
   * - memories, by the command
     - 5.697
     - 5.697
     - 6.752
   * - clock tree, clock gates and memory taps
     - 4.178
     - 4.194
     - 4.896
   * - other buffers and inverters
     - 2.805
     - 2.805
     - 3.225
   * - logic
     - 1.695
     - 1.696
     - 1.790
   * - fill, decap and tie cells
     - 0.036
     - 0.036
     - 0.036
   * - total, by the command
     - 23.714
     - 23.730
     - 27.039

The netlist is flat, so only registers, clock gates and macros keep their unit's name. In the grade the gamma tables
take 3.75 and 3.73 mW (``u_lin_l``, ``u_lin_s``), the pass-through 3.38 mW, the solver 1.70 mW, the product stage
1.48 mW, the stack buffer 1.19 mW and the accumulator 0.75 mW. 9.15 mW belongs to no unit: 4.09 mW of tree buffers,
3.23 mW of other buffers and inverters and 1.79 mW of logic.

The stack banks
---------------

The command gives each stack bank 0.06 to 0.08 mW. Its macros' clock pin energy is conditioned on
``A_MEN & A_WEN & !A_REN`` (48.443 pJ at the typical corner) and ``A_MEN & !A_WEN & A_REN`` (37.820 pJ). The wrapper
drives ``A_WEN`` and ``A_REN`` from ``A_MEN`` and the write flag, so the three pins are never independent. On the
grade's workload ``u_stack.bank_t0s`` has a static probability of 0.0687 on ``A_MEN`` and 0.0343 on each of
``A_WEN`` and ``A_REN``, and writes in 3.43% of cycles. The timer weights the write condition as the product of
independent probabilities, 0.0687 x 0.0343 x (1 - 0.0343) = 0.00228 of cycles, 15 times too few. Setting the clock
pin's activity to zero in a timing session removed 0.036 mW from ``bank_t0s`` and 3.23 mW from a table, the same
figures as that product.

Memories from their access counts (estimate)
--------------------------------------------

The accesses of each macro are its write and read probabilities times the workload's cycles, and agree exactly with
a count in a Verilator run of the bench. Times the macro Liberty's typical energies (write 48.44 pJ and read 37.82 pJ
for the 256x48 banks, read 26.01 pJ for the 256x32 tables) over the workload's time, they give the figures below,
marked as an estimate. They leave out the macros' other pin energies, 0.18 mW a release by the command.

.. list-table::
   :header-rows: 1

   * - Macro (each)
     - Writes, reads
     - Release 1.0 and 1.1: estimate, command (mW)
     - Grade: estimate, command (mW)
   * - ``u_lin_l.table``, ``u_lin_s.table``
     - 256, 17,486 (grade 19,489)
     - 3.130, 2.711
     - 3.688, 3.235
   * - ``u_stack.bank_t0s``, ``bank_t0l``
     - 768, 768
     - 0.448, 0.079
     - 0.474, 0.080
   * - ``u_stack.bank_t1s``, ``bank_t1l``
     - 512, 512
     - 0.298, 0.059
     - 0.316, 0.061
   * - all six
     -
     - 7.753, 5.697
     - 8.955, 6.752
   * - total power with the estimate
     -
     - 25.77 (1.0), 25.79 (1.1)
     - 29.24

The command undercounts the memories by 2.06 mW at 137.5 MHz and 2.20 mW at 160 MHz. The review's expectation of 4
to 5 mW assumed a pixel every 16 cycles throughout. The workload delivers 320 pixels in 20,358 cycles (22,362 at
6.25 ns, since its APB part keeps its time), about a quarter of that rate, while the tables are read on every cycle
in which the linearizer is idle, so only 5,120 of each table's reads belong to pixels. At one pixel every 16 cycles
the banks' 8 writes and 8 reads take 43.1 pJ a cycle, 5.9 mW at 137.5 MHz and 6.9 mW at 160 MHz for all four, and the
two tables 7.2 and 8.3 mW (estimate).

Release 1.2's power by the command on the workload, 27.04 mW, is the grade's, since its layout stays.
