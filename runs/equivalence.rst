Equivalence
===========

In run 10 the sign-off command's ``rtl`` check compared the final netlist of run 8 with the RTL, register by register,
and passed with a note::

    213 of 213 outputs proved equal to the RTL
    4880 of 5319 registers' next states proved equal to the RTL
    1180 of 1180 macro inputs proved equal to the RTL
    0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 439 of 17350 compare points rest on 20000 random cycles (u_lin_l.linear[0], ...)

The check's list of open points (``rtl/points.txt``) names 439 undecided register bits and 16 registers that only the
RTL has. Every undecided bit lies in one of 23 register words, in four modules.

.. list-table::
   :header-rows: 1

   * - Registers
     - Module
     - Undecided
     - Proved
     - Next state
   * - ``u_lin_l.linear``, ``u_lin_s.linear``
     - linearizer
     - 16 + 16 (all)
     - none
     - table value plus the 16 x 4 product of slope and fraction, rounded, saturated to 16 bits
   * - ``u_lin_l.partial_low``, ``u_lin_s.partial_low``
     - linearizer
     - 16 + 16 (bits 6 to 21)
     - none (bits 0 to 5 are removed as unused)
     - 16 x 6 product ``linear * ratio[5:0]``
   * - ``u_lin_l.partial_high``, ``u_lin_s.partial_high``
     - linearizer
     - 18 + 18 (bits 4 to 21)
     - bits 0 to 3
     - 16 x 6 product ``linear * ratio[11:6]``
   * - ``u_product.weighted_intensity``
     - product_stage
     - 19 (bits 4 to 22)
     - bits 0 to 3 and 23
     - 20 x 4 product of intensity and weight
   * - ``u_product.cos_low``, ``u_product.sin_low``
     - product_stage
     - 28 + 28 (bits 4 to 31)
     - bits 0 to 3
     - 24 x 8 product of weighted intensity and the low constant byte
   * - ``u_product.cos_high``, ``u_product.sin_high``
     - product_stage
     - 26 + 26 (bits 4 to 29)
     - bits 0 to 3 (bit 30 is removed as unused)
     - 25 x 7 signed product with the high constant bits
   * - ``u_product.operand1`` to ``operand5``
     - product_stage
     - 14, 13, 14, 14, 14 (from bit 4 or 5 up)
     - bits 0 to 3, and 4 of ``operand2``
     - 5 x 15 signed product of weight and step constant
   * - ``u_solver.g_multiplier[0..2].u_multiplier.partial_low``
     - solver_multiplier
     - 24 + 24 + 24 (bits 4 to 27)
     - bits 0 to 3
     - 18 x 10 signed product, operand b bits 8 to 0
   * - ``u_solver.g_multiplier[0..2].u_multiplier.partial_high``
     - solver_multiplier
     - 23 + 23 + 23 (bits 4 to 26)
     - bits 0 to 3
     - 18 x 9 signed product, operand b bits 17 to 9
   * - ``u_unwrap.word_data[16]``, ``[17]``
     - unwrap
     - 2
     - the other 30 bits
     - low two bits of the fringe order: rounding add, subtraction and offset over 22 bits
   * - all
     -
     - 439
     -
     -

The words of the first nine rows are exactly the registers that take the products of the design's 22 parallel
multipliers. Synthesis keeps 22 multiply operators of these widths until an inner stage expands them into its
own partial products and adder trees. The check reads the RTL's multiplies on its own, so the two sides share almost
no internal point that its SAT sweep could prove first. Each product bit must then be proved whole, and within the
check's proof limits that closes only the low columns. Wherever a product register keeps them, bits 0 to 3 are proved,
where a column sums at most four partial-product bits. From bit 4 up the columns grow and the carry chain lengthens,
and the bits stay open. ``linear`` has no proved bit, because it takes the product shifted right by 4 and saturates on
the carry out of the whole sum, so even its bit 0 depends on the product's open bits.

The other causes that the note could hide do not apply here:

- Memory read data: every macro input is proved, and the registers that capture the memories' read data
  (``u_lin_*.word``, the stack capture words) are proved too. ``linear`` sees the table word only through such a
  register.
- Retimed or merged registers: synthesis keeps every one of these registers under its RTL name and polarity, so
  each has its counterpart.
- Sequential don't-cares: the words are clock-gated data registers without reset. Their clock gates are proved
  (5319 of 5319 registers' clocks), and in most of these words the low bits, under the same enable, are proved.

``u_unwrap.word_data[16]`` and ``[17]`` follow the unwrap's shift-and-add multiplier through a chain of additions and
one subtraction, with no multiplier of their own. The three upper bits of the same field are proved. Why only these
two stay open was not found.

The 16 registers that only the RTL has are ``u_solver.g_result[0].stored[2]`` to ``[17]``. Synthesis removes bits 0 to
17 of that word as unused. The word only feeds the comparison ``det_small`` with a constant whose low 18 bits are
zero, so those bits never change its outcome. They are not compare points.

Own equivalence proof
---------------------

``make equiv EQUIV_NETLIST=build/final/depth_engine.v`` wrote the reference and the job for the routed netlist of run
8, the netlist that run 10 signed off, and the equivalence checker then ran that job with 4 threads instead of the
job's 8. It proved the netlist equal to the RTL in 51 seconds, with ``scan_en`` held at 0 and both designs started
from both resets. That proof compares the 213 outputs and the 1180 macro pins in every cycle after reset and does not
pair registers, so it covers the 439 bits through every effect that they have on an output or a memory. It makes no
statement of each register's next state, which is what the command's check counts, so the note of the ``rtl`` check
stays as it is.

Not run: the command's check was not run again, and no proof of the open points with a larger limit was tried.
