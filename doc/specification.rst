Depth engine specification
==========================

The depth engine is the phase-shift depth unit of a metrology 3D sensor SoC. It takes the fringe samples of a
dual-frequency, dual-exposure phase-shift sensor from the frame-store DMA, fits each pixel's fringe at both
frequencies by weighted least squares, and returns one word per pixel with the unwrapped high-frequency phase, a
modulation code and flags. It also carries the sensor's 144-bit raw frame bus from the west edge to the east edge.
The block is one hard macro, ``depth_engine``, on IHP SG13G2, closed at 137.5 MHz (7.27 ns) at the slow corner.

The Python reference model (``model/depth_model.py``) defines every format and rounding below. The RTL and the model
agree bit for bit on every output word. Ports and registers are specified in the interface document.

This specification describes release 1.1, which adds a count of invalid output words to release 1.0. Release 1.1 is
built as a change to the routed layout of release 1.0, as described under "Release 1.1". Release 1.2 is a second
speed grade of release 1.1 at 160 MHz (6.25 ns), as described under "Release 1.2".

Data flow
---------

A pixel has 8 phase steps at each of two frequencies (low ``f0`` and high ``f1``) and two exposures (short ``S``
and long ``L``). A tile is 64 pixels. The DMA sends the short-exposure block of a tile (256 beats) and then its
long-exposure block (256 beats). Within a block, pixel ``p`` occupies beats ``4p`` to ``4p+3``, and beat ``4p+j``
carries steps ``4(j mod 2)`` to ``4(j mod 2)+3`` of frequency ``j div 2``. Lane ``i`` of a beat
(``s_axis_tdata[16i+11:16i]``) holds step ``4(j mod 2)+i``. The upper four bits of each 16-bit lane are ignored.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Sample input
     - ``sample_input``
     - skid register on the sample stream, block alignment and the drop rule
   * - Stack buffer
     - ``stack_buffer``
     - four 256x48 banks (tile 0 or 1, short or long), tile ownership, read serializer
   * - Linearizer
     - ``linearizer`` (two lanes)
     - gamma table look-up with interpolation, then exposure scaling
   * - Fusion
     - ``fusion``
     - rejection of saturated and below-floor codes, merge of the two exposures
   * - Product stage
     - ``product_stage``
     - step constants and the nine weighted products
   * - Moment accumulator
     - ``moment_accumulator``
     - two sets of nine 40-bit saturating sums
   * - Solver
     - ``solver``
     - normalization, cofactors, determinant and numerators on the shared multipliers
   * - Phase
     - ``cordic`` (two)
     - iterative vectoring CORDIC, one per frequency
   * - Unwrap and test
     - ``unwrap``
     - fringe order, contrast codes, thresholds and flags
   * - Phase output
     - ``phase_output``
     - output FIFO with slot reservation, the AXI4-Stream master and the invalid-word strobe
   * - Pass-through
     - ``raw_passthrough``
     - two register stages on the raw frame bus
   * - APB bridge
     - ``apb_bridge``
     - APB slave in ``pclk`` and the toggle handshake to ``clk``
   * - Register file
     - ``register_file``
     - configuration, control, status, derived step terms, the invalid-word count and the table window, in ``clk``

Formats and arithmetic
----------------------

All shifts of signed values are arithmetic, so a right shift rounds towards minus infinity. "Round half up" means
adding half of the last kept unit before the right shift.

Linearizer
~~~~~~~~~~

Each exposure has its own lane and its own 256-entry table. A 12-bit code ``x`` is split into the segment
``x[11:4]`` and the fraction ``x[3:0]``. The table word at the segment holds the value ``V`` (bits 31:16) and the
slope ``D`` (bits 15:0), both unsigned. The linear value and the scaled intensity are::

    lin    = min(65535, V + ((D * frac + 8) >> 4))
    scaled = (lin * ratio + 128) >> 8

``ratio`` is the lane's exposure ratio, unsigned Q4.8 (12 bits). ``scaled`` is at most
(65535 x 4095 + 128) >> 8 = 1,048,304, so it always fits in 20 bits.

Fusion
~~~~~~

A code is usable when ``floor <= x < sat``, with ``floor`` and ``sat`` from the code limits register and the same
for both exposures. With ``ws`` and ``wl`` the 4-bit exposure weights:

.. list-table::
   :header-rows: 1

   * - Usable
     - Intensity ``I`` (20 bits)
     - Weight ``w`` (4 bits)
   * - both
     - ``(Is + Il + 1) >> 1``
     - ``min(15, ws + wl)``
   * - short only
     - ``Is``
     - ``ws``
   * - long only
     - ``Il``
     - ``wl``
   * - neither
     - 0
     - 0

Step constants
~~~~~~~~~~~~~~

The eight phase steps have a cosine ``c`` and a sine ``s`` in signed Q1.13 (8192 stands for 1.0). A written value is
taken as a signed 16-bit number and clamped to the range -8192 to 8192. The same eight steps serve both
frequencies. For each step the register file keeps three derived terms, also Q1.13::

    cc = (c * c + 4096) >> 13
    cs = (c * s + 4096) >> 13
    ss = (s * s + 4096) >> 13

A cosine write recomputes ``cc`` and ``cs`` of its step, a sine write ``cs`` and ``ss``. The terms are formed on a
shift-and-add multiplier, and the write is acknowledged only once both terms are stored.

Products and sums
~~~~~~~~~~~~~~~~~

For a sample of step ``k`` with intensity ``I`` and weight ``w``, the product stage forms nine exact products:

.. list-table::
   :header-rows: 1

   * - Sum
     - Product
     - Bound of one product
   * - ``S0``
     - ``w``
     - 15
   * - ``S1``, ``S2``
     - ``w*c``, ``w*s``
     - 122,880
   * - ``S3``, ``S4``, ``S5``
     - ``w*cc``, ``w*cs``, ``w*ss``
     - 122,880
   * - ``S6``
     - ``w*I``
     - 15,728,625
   * - ``S7``, ``S8``
     - ``w*I*c``, ``w*I*s``
     - 1.2885e11

Each frequency has its own set of nine sums. The sum of step 0 is the product itself, and every later step adds its
product and clamps the result to the signed 40-bit range, -2^39 to 2^39-1. The clamp acts after every sample, as
the hardware does. Over eight equally spaced steps the largest running sum of ``S7`` or ``S8`` is 2.414 times
one product bound, 3.11e11, which stays below 2^39 = 5.50e11 for any intensities and weights. A clamp can therefore
only follow from other step constants, and it sets the pixel's clamp flag. Each set also counts its steps with a
nonzero weight (0 to 8).

The bounds above keep ``S0`` to ``S6`` far inside the 40-bit range for any inputs and constants (at most 120,
983,040 and 125,829,000), so the hardware holds them at 8, 21 and 28 bits, where the clamp can never act, and only
``S7`` and ``S8`` have the clamp logic. Each of the 18 sums is one feedback loop of add, clamp and clear.

Solver
~~~~~~

A set's sums give the normal equations of the fit ``I_k = a + b c_k + d s_k``. The matrix and the right-hand side are
brought to one scale by shifting the constant column left by 13 bits::

    m00 = S0 << 13   m01 = S1   m02 = S2   m11 = S3   m12 = S4   m22 = S5
    r0  = S6 << 13   r1  = S7   r2  = S8

The six matrix entries are normalized together, and the three right-hand entries together, to 18-bit signed
operands. For a group of values, ``n`` is the largest bit length of ``v`` (for ``v >= 0``) or of ``-v - 1`` (for
``v < 0``). Every value of the group is shifted right by ``n - 17`` when that is positive, and left by ``17 - n``
otherwise, so the largest value lies in the range 2^16 to 2^17-1 in magnitude. A group of zeros stays zero.

With ``P(x, y) = x * y`` exact and ``cut(v) = clamp(v >> 17, -2^17, 2^17-1)``, the cofactors are::

    C00 = cut(P(m11, m22) - P(m12, m12))
    C01 = cut(P(m02, m12) - P(m01, m22))
    C02 = cut(P(m01, m12) - P(m02, m11))
    C11 = cut(P(m00, m22) - P(m02, m02))
    C12 = cut(P(m01, m02) - P(m00, m12))
    C22 = cut(P(m00, m11) - P(m01, m01))

and the determinant and the three numerators, all exact sums, are::

    det = P(m00, C00) + P(m01, C01) + P(m02, C02)
    x0  = P(r0, C00) + P(r1, C01) + P(r2, C02)
    x1  = P(r0, C01) + P(r1, C11) + P(r2, C12)
    x2  = P(r0, C02) + P(r1, C12) + P(r2, C22)

``x0``, ``x1`` and ``x2`` are the offset, cosine and sine numerators, each ``det`` times ``a``, ``b`` or ``d`` at
the normalized scale. They are normalized together to 24-bit signed values ``X0``, ``X1`` and ``X2`` by the same
rule with 23 in place of 17.

A set needs 24 products: 12 for the cofactors, 3 for the determinant and 9 for the numerators.

Phase and magnitude
~~~~~~~~~~~~~~~~~~~

Each frequency has an iterative vectoring CORDIC with 27-bit signed ``x`` and ``y`` and a 20-bit angle ``z`` in units
of 2^-20 turn. Its angle table is ``A[i] = round(atan(2^-i) / (2 pi) * 2^20)`` for ``i = 0`` to 13.

1. ``x = X1``, ``y = X2``, ``z = 0``. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 2^19``.
2. For ``i = 0`` to 13: if ``y >= 0``, then ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``; otherwise
   ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``, with ``z`` kept modulo 2^20.
3. The phase is ``((z + 8) >> 4) mod 2^16`` in units of 2^-16 turn, and the magnitude ``M`` is the final ``x``.

``M`` carries the CORDIC gain of about 1.6468.

Contrast and validity
~~~~~~~~~~~~~~~~~~~~~

Each frequency's contrast code is ``min(255, (M << 7) // X0)`` for ``X0 > 0``, formed on a sequential divider with one
quotient bit a cycle. A contrast of 1.0 (fringe amplitude equal to the offset) gives a code of about 211.

A frequency is invalid when fewer than three of its steps have a nonzero weight, when ``det < DET_MIN << 18``, or when
``X0 <= 0``. Its contrast code is then 0.

Unwrap
~~~~~~

With ``R`` the frequency ratio ``f1 / f0`` (unsigned Q5.8) and ``p0``, ``p1`` the two phases::

    t = (R * p0 + 128) >> 8
    n = ((t - p1 + 2^15) >> 16) mod 32
    unwrapped = (n << 16) + p1

``R * p0`` is formed on a sequential shift-and-add multiplier, one bit of ``R`` a cycle.

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 20:0
     - ``phase``
     - unwrapped phase of ``f1`` in units of 2^-16 turn (order in 20:16)
   * - 28:21
     - ``contrast``
     - contrast code of ``f1``
   * - 29
     - ``low``
     - contrast code of ``f0`` below ``THR0``, or of ``f1`` below ``THR1``
   * - 30
     - ``invalid``
     - either frequency invalid
   * - 31
     - ``clamp``
     - a sum of either set was clamped during this pixel

When ``invalid`` is set, bits 29:0 are zero. ``m_axis_tlast`` is set on the word of pixel 63 of each
tile.

Operation
---------

Input alignment
~~~~~~~~~~~~~~~

``s_axis_tuser`` gives each beat's exposure (0 short, 1 long) and ``s_axis_tlast`` marks beat 255 of each block. The
sample input writes a tile's short block and then its long block into the tile buffer that it owns. It checks every
beat against the expected exposure and position:

* a beat whose ``tuser`` differs from the block's exposure,
* ``tlast`` on a beat other than 255, or
* no ``tlast`` on beat 255

is a mismatch. A mismatch sets the sticky input error bit, discards the whole tile being written (the buffer is
written again from its short block), and drops beats until a beat with ``tuser`` low follows directly on a beat with
``tlast``. That beat becomes beat 0 of a short block. The mismatching beat is dropped too, and if it carries ``tlast``
the next beat may already start the block. A mismatch sets ``INPUT_ERROR`` one ``clk`` cycle after its beat is taken,
or once a tile buffer frees for a beat that waited in the input register.

After a core reset the first accepted beat is taken as beat 0 of a short block if its ``tuser`` is 0. If its ``tuser``
is 1 it is a mismatch. So a DMA that starts cleanly after reset loses nothing, and a reset that fell inside a block
is found at the first ``tlast`` that arrives before beat 255.

Dropped beats are accepted on the port (``s_axis_tready`` high) and have no other effect. ``s_axis_tready`` is
registered and follows the run bit one ``clk`` cycle late. It is low while the run bit is clear, during a core reset
and while the sample input owns no free tile buffer, and high otherwise. It is still high in the cycle in which a
tile's last beat is written, and a beat taken then waits in the input register until a tile buffer frees; it is
written and checked then.

Tile ownership
~~~~~~~~~~~~~~

The stack buffer holds two tiles. A tile buffer belongs to the input side until the last beat of its long block is
written, and then to the read side until the last word of its pixel 63 has been read. Tiles are processed in the
order in which they were completed. Each bank is either written or read in a cycle, never both.

Pixel schedule
~~~~~~~~~~~~~~

The read side starts a pixel when it owns a complete tile, the run bit is set, and the output FIFO has a free slot,
which the pixel then reserves. A pixel takes ``16`` cycles with three solver multipliers and ``24`` with two
(``SOLVER_MULTIPLIERS``). In cycle ``t`` (0 to 15) of a pixel the sample of frequency ``t div 8``, step ``t mod 8``
enters the linearizer lanes, one lane for each exposure. Both banks of the tile are read once every four cycles,
at words ``4p``, ``4p+1``, ``4p+2`` and ``4p+3``. With two multipliers the last 8 cycles of each pixel carry no
sample.

Set 0 of the accumulator takes the samples of ``f0``, set 1 those of ``f1``. The step-0 sample clears the set, and on
step 7 the sums, the nonzero-weight count and the clamp flag are copied from the adder output to the solver's input
registers, so the next pixel starts in the following cycle.

Solver schedule
~~~~~~~~~~~~~~~

The solver keeps two sets in flight. With three multipliers, each 8-cycle window issues the 12 cofactor products of
the newest set in its first four cycles and the 12 determinant and numerator products of the set before it in the
last four. Each multiplier has two pipeline stages. A cofactor is formed (difference of its products, cut to 18 bits)
between the product register and the operand register, so it is an operand three cycles after its last product is
issued. With two multipliers each window is 12 cycles long.

Output
~~~~~~

The output FIFO holds 8 words. Every pixel that has been read from the stack buffer owns a slot, so the pipeline never
stalls. Words leave in pixel order on ``m_axis``, and ``m_axis_tvalid`` stays high until ``m_axis_tready`` takes the
word. With ``m_axis_tready`` high, the FIFO sends one word a cycle. With the output always ready and input always
valid, one word leaves every 16 cycles (24 with two multipliers).

For the invalid-word count, ``phase_output`` raises ``invalid_taken`` for one cycle when a word with ``invalid`` set is
taken. It is formed from bit 30 of the port register and the handshake (``m_axis_tvalid`` and ``m_axis_tready``).

Pass-through
~~~~~~~~~~~~

``raw_out`` is ``raw_in`` delayed by exactly two ``clk`` cycles, on every cycle, whatever the run bit. A core reset
clears both register stages, so ``raw_out`` is zero until two cycles after the core's reset synchronizer releases
(four ``clk`` edges after ``rst_n`` rises).

Busy and configuration
~~~~~~~~~~~~~~~~~~~~~~

The engine is busy while the run bit is set, while any pixel is between the stack read and the output FIFO, and while
a derived-term computation is pending. While it is busy, a write to a configuration register and any table access
(read or write) complete with ``apb_pslverr`` and no effect. Control, status and count accesses, and reads of
configuration registers and of the derived terms, are always served. Clearing the run bit stops the sample input from the next ``clk`` cycle
and the read side at the next pixel boundary. Pixels already read complete, and the stored tiles are kept, so setting
the run bit again resumes the stream where it stopped. A pixel start is decided on the run bit before the ``clk`` edge
at which it starts, so a pixel can still start at the edge that clears the run bit. ``BUSY`` falls at most 85 ``clk``
cycles after the run bit clears (90 with two multipliers), once the last pixel started has reached the output FIFO.
With no pixel after it, a pixel's word reaches the FIFO 79 cycles after the pixel starts (86 with two multipliers), or
up to 6 cycles later (4) when its first set waits for the solver to finish a window that the solver runs for the set
before alone.

The gamma tables are single-port macros that the linearizer reads on every pixel cycle, so they are written and read
through the APB window only while the engine is idle.

Invalid-word count
~~~~~~~~~~~~~~~~~~

``INVALID_COUNT`` is held in a 16-bit register in the register file, behind a clock gate of its own that is enabled
by ``invalid_taken`` or by a read of 0x020. At an edge with a read, the register takes 1 if ``invalid_taken``
is high and 0 otherwise. At any other enabled edge it adds 1 and stays at 0xFFFF once there. The read's reply takes
the count through the existing core-side reply register, at the same edge, and the APB side receives it like any other
read value, so the count adds no crossing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.27 ns (137.5 MHz)
     - datapath, pass-through, macros, register file, core side of the bridge
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB side of the bridge

Each domain has an active-low asynchronous reset (``rst_n`` for ``clk``, ``presetn`` for ``pclk``). Assertion is
asynchronous and release passes a two-stage reset synchronizer (``reset_sync``) in its own clock. In test mode the
synchronizers are bypassed so that the tester drives the resets directly.

The only crossing is the APB bridge's request and acknowledge toggles, each through a two-stage synchronizer
(``sync_2ff``). The address, write data and read data are held stable at the source until the other side has
taken them. Each side also takes the other domain's reset state through a ``sync_2ff`` and uses it as a synchronous
clear of its handshake state. The clear path is one stage shorter than the toggle path, so a toggle that moves because
the other side entered reset is never taken for a request or an acknowledge. The held address and data registers
have no reset.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the datapath, the stack buffer's ownership, the output FIFO (``m_axis_tvalid`` low, no partial word), the
       pass-through and every register to its reset value. The sample input restarts with the rule above. Both gamma
       tables become undefined and must be loaded again before the run bit is set. An APB access in flight completes
       with ``apb_pslverr`` once the core is out of reset, unless it completes by the third ``pclk`` edge after
       ``rst_n`` falls, and a new access waits with ``apb_pready`` low. This holds when ``rst_n`` falls at least
       100 ns after the last release of ``rst_n`` and of ``presetn``. After a shorter interval such an access may
       instead wait and be served after the reset.
   * - ``presetn`` alone
     - Clears the APB side of the bridge. The core side clears its handshake state. A register write that the core has
       already taken stands, and a derived-term computation that it started completes. A read of ``INVALID_COUNT``
       that the core has already taken has restarted the count, although its value never reaches the APB side.
   * - both
     - Both of the above.

Each reset must be held for at least 80 ns (four ``pclk`` periods), which is long enough for both sides' clears to
pass their synchronizers. ``pclk`` may stop between APB accesses. Both clocks must run while either reset is asserted.
No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low
during a core reset, and ``apb_pready`` is low while ``presetn`` is asserted and from the third ``pclk`` edge after
``rst_n`` falls until the core has left reset. A core reset reaches ``apb_pready`` only through its synchronizer, so
that it never changes the output inside the master's setup window.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.27 ns, ``pclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` 40 ns (25 MHz), asynchronous

Every register group with a load enable is clocked through the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, with
its test enable on ``scan_en``. Only the pass-through and the free-running control registers run on the ungated clock.
Every flip-flop is a scan flip-flop, in eight chains: seven hold the ``clk`` flops, balanced within 10%, and one holds
the ``pclk`` flops. Each ``scan_out`` leaves through an AND with ``scan_en`` (``scan_out_gate``), so it is low in
functional mode, as in the RTL. No chain ends on a synchronizer's first stage. After shift mode, both resets are
asserted for their minimum length before functional operation.

Release 1.0 has six ``clk`` chains of 747 flops (chains 0 to 5) and one of 748. In release 1.1 the 16 flops of the
invalid-word count join the end of one of the 747-flop chains, ahead of its ``scan_out`` gate, which makes that chain
763 flops long. The ``clk`` chains stay within 10% of each other.

Floorplan
---------

Data enters at the north edge, flows south through the memories and the datapath, and leaves at the south edge. The
raw frame bus crosses from west to east at the height of the stack rows.

.. list-table::
   :header-rows: 1

   * - Region, north to south
     - Contents
   * - north strip, about 44 um
     - sample input registers at the north pins, centred
   * - upper stack row, R0, pins facing south
     - ``bank_t0s`` and ``bank_t0l``, with an 80 um spine between them
   * - stack channel, about 140 um
     - write fan-out, read capture registers and serializers
   * - lower stack row, MX, pins facing north
     - ``bank_t1s`` and ``bank_t1l``, spine aligned with the upper row
   * - table row, R0, pins facing south
     - ``u_lin_s.table`` and ``u_lin_l.table``
   * - datapath, the lower half
     - linearizer lanes, fusion, product stage and accumulator, solver, CORDICs and unwrap, register file and APB
       bridge in the south-west by the APB pins

The stack rows are centred, which leaves about 240 um free at their west and east ends. The pass-through's first
register stage sits in a region at the west end and its second in a region at the east end, and the 144 wires between
them cross the stack rows on Metal5, above the macros' Metal1 to Metal4 blockage. Macros keep a 20 um halo, and
the spine and the channel mouths carry soft placement blockages. ``flow/floorplan.py`` finds the macros and pins by
query and derives every position from the macro sizes and the outline.

Pins by edge: the sample stream on the north edge, centred; the phase output in the centre of the south edge; APB,
clocks and resets in the west part of the south edge; the test ports in the east part of the south edge;
``raw_in`` on the west edge and ``raw_out`` on the east edge, spread over the height of both stack rows.

Outline
~~~~~~~

The outline is derived from the synthesized netlist. Synthesis maps plain flops (``sg13g2_dfrbpq_1``, 49 um2) that the
flow swaps for scan flops (``sg13g2_sdfrbpq_1``, 64 um2) after the floorplan, so every flop is counted at its scan
cell's area, and each tie cell once for each of its loads, since the flow gives every load a tie of its own. For the
netlist of commit 5f03268:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after the scan swap (5,319 flops)
     - 637,292 um2
   * - six macros
     - 382,377 um2
   * - core area at 53% utilization
     - (637,292 + 382,377) / 0.53 = 1,923,900 um2
   * - core at 1.6:1
     - 1,761.1 x 1,092.4 um
   * - die, with the core 10 um inside it on the row grid
     - 1,781.3 x 1,115.1 um

Utilization is (standard cells + macros) / core area. It is 53.00% after the scan swap and 52.81% after detailed
placement.

The size estimate is about 31,000 standard cells at synthesis (31,611 logic cells for the netlist with three solver
multipliers, in the synthesis record). The sign-off configuration plans 62,000 cells, twice the estimate, because
synthesis settings alone move the count by about half, and the sign-off size check allows 1.5 times that plan
(93,000 cells) as the ceiling of the synthesized netlist.

The RTL is frozen from the first full layout pass on, with the outline above: a die of 1,781.28 x 1,115.10 um
(1,986,305 um2, aspect 1.597) and a core of 1,761.12 x 1,092.42 um (1,923,883 um2) with its lower left corner at
(10.08, 11.34) um. ``FLOORPLAN_OUTLINE`` in the Makefile holds it, and the floorplan script no longer sizes the die
from the netlist. Every later RTL change needs a reason from a report, a review finding or a failing test.

Power grid
~~~~~~~~~~

The grid is Metal1 followpins, TopMetal1 straps (2.2 um wide at a 50.4 um pitch) that are also the block's supply
pins, and a Metal5 macro grid over each SRAM that crosses its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4.
The TopMetal1 straps run north to south over the whole core height, 35 for each net, each VSS strap 12.2 um west of
its VDD strap. TopMetal2 belongs to the chip grid, so the block draws nothing on it. The Metal5 straps leave 71% of
the Metal5 tracks over each stack macro free for the raw frame bus, against 60% needed.

The block assumes a chip grid of TopMetal2 straps that run west to east, across the TopMetal1 straps, with VDD and
VSS alternating every 50.4 um, so that each net has a strap every 100.8 um, twice the block's strap pitch. Two straps
of width ``w`` in every 100.8 um cover 2w / 100.8 of the layer, so ``w`` of 12.6 um or more meets the kit's minimum
TopMetal2 density of 25% (TM2.c) without fill. The straps are 15 um wide, which gives 29.8%. Being wider than 5 um
and side by side over the whole block, they need 5 um between neighbours (TM2.bR), and they leave 35.4 um. Under 30
um wide, they need no slits (Slt.c). In the block's coordinates the VDD straps are centred at y = 75.6 + 100.8k um
and the VSS straps at y = 25.2 + 100.8k um (k = 0 to 10), so every TopMetal1 strap is crossed 11 times. These 385
crossings of each net are the feed points of the static drop analysis. Since the drops of the block and the chip grid
add, the limit of 3% per rail is shared between them. The integration notes (Power) give the block's measured share
and the chip grid's allowance.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - accumulator loop
     - 7.27 ns less 0.22 ns uncertainty, 5% derate and flop overhead, about 5.8 ns for add, clamp and clear
   * - SRAM read
     - 5.3 ns clock to data, 5% derate and 0.3 ns setup leave about 1.1 ns for the wire into the capture register,
       before the clock advance
   * - SRAM inputs, hold
     - 0.8 to 1.1 ns at the slow corner and 0.3 to 0.5 ns at the fast corner, paid by clocking the macros about
       1.0 ns ahead of the register tree, through a tap of two buffers that gives each clock pin a sharp edge, and
       by delay cells where that is short
   * - solver multipliers, product stage
     - two register stages each
   * - pass-through
     - 3.1 ns from a west pin into the first stage, about 0.6 ns across the die on Metal5, 3.4 ns from the second stage
       to an east pin
   * - sample input
     - 3.8 ns from a north pin into the input register

Placed timing at the slow corner, with scan flops, clock gates, 5% derate and 0.22 ns uncertainty in, must lie within
5% of the period (-0.36 ns) before routing begins.

Release 1.1
-----------

Release 1.0 (commit 01f691e) is frozen. Its RTL, testbench, reference model, test cases, constraints and design list
stay as released, and ``make`` still rebuilds its routed database, whose DEF digest is in the release manifest.
Release 1.1 is a functional ECO on that database, not a new layout. Its change to the RTL, testbench, model and cases
is one patch in ``eco/``, which ``make`` applies to a copy of the released files under ``build/``.

Estimate
~~~~~~~~

The change is estimated at 16 scan flops, one clock gate, an incrementer with saturation, the read decode and 16 more
inputs to the read multiplexer, about 150 cells and 2,000 um2 with hold cells. Release 1.0 is at 53.80% utilization
(1,035,040 of 1,923,883 um2), which leaves 3,857 um2 below 54.00%, the upper bound of 53% within one point.

ECO steps
~~~~~~~~~

The ECO is a script that works on the release-1.0 routed database:

1. Synthesis of the patched copy gives the netlist of release 1.1, and with it the cells and connections of the
   change: the registers that the released netlist lacks and their fan-in back to registers and ports. A gate that
   the released netlist already has over the same sources is not copied, and its net in the routed database is used.
   The release's reply logic is kept whole. The count joins it through one gate per bit at the reply register's
   input, an OR of the release's reply value and the count of a read of 0x020, and the error bit is cleared by an
   AND with the inverse of the 0x020 select. The patched register file is written the same way, with
   ``count_read`` and ``count_selected`` kept by name, so that the ECO finds both nets in the patched netlist. The
   equivalence check proves the result against that netlist.
2. The new cells are placed in free sites between the register file's reply registers in the south-west and the phase
   output in the south centre. Each merge gate starts at its reply register, and the other gates at the mean place
   of the cells that they connect. The 16 flops stand in two columns of eight, one under each leaf driver, in the
   window nearest their mean place whose rows have room for 20 flops in runs of fill and decap cells, so that the
   gated clock's leaf wires stay short. Only fill and decap cells under the new cells are removed, and no cell of
   the release-1.0 placement moves. A new load on a release net that the flow buffered joins the nearest net of
   that buffer tree with a free pin. Decap cells go back into the cleared rows before routing.
3. The count's clock gate taps a net of the ungated ``clk`` tree that carries the clock in true polarity and whose
   driver has a free pin below the fanout limit of 8, found by the same rule that taps the memories. The tree has
   about 900 inverters, so a net can carry the inverted clock, and a net under one of the register file's gates runs
   only while its group is enabled. Under the gate, two leaf drivers clock 8 of the 16 flops each.
4. The 16 flops join the end of the 747-flop ``clk`` chain whose ``scan_out`` gate lies nearest them, in the order
   of a nearest-neighbour walk from its last flop, as described under "Clocks, resets and modes".
5. The router routes the new and changed nets incrementally. Setup, hold, slew and capacitance are repaired on those
   nets only. The free sites are filled again and the GDS is written.

Skew and insertion of ``clk`` must stay within the project's 0.22 ns and 2.2 ns, against 0.176 ns and 1.801 ns in
release 1.0 (run 13). The cells added, the utilization and the skew and insertion after the ECO are taken from the
ECO's sign-off run.

Sign-off
~~~~~~~~

Release 1.1 has its own sign-off configuration, ``depth_engine-eco1``, with the same locked limits as release 1.0.
Its frozen table starts from the release-1.0 routed database and keeps the ports, pins, pin order, outline and
placement, with no exception. Placement is compared on logic cells only, so the fill and decap cells that the ECO
removes need none. Its own goals are 0 cells moved and 0 cells removed. Equivalence is proved against the patched
copy's synthesis and RTL, and every own check runs on the database after the ECO. Cells placed after routing can
break Metal1 spacing against existing wires, and Activ density is 0.29 points above its minimum, so DRC of the whole
layout and density in every window are part of this sign-off.

``make signoff`` rebuilds and signs off release 1.0 and release 1.1. Release 1.1 hands off the views of the
database after the ECO.

Release 1.2
-----------

Release 1.2 is release 1.1's function at a core clock of 160 MHz (6.25 ns), synthesized and laid out afresh as a
second speed grade of the same macro from release 1.1's patched copy (``make eco-source``), with no change to the RTL,
testbench, model or vectors. ``scripts/grade_design.py`` writes its design list with the 6.25 ns period, the flow
settings ``flow/grade160.mk`` and ``constraints/func_160.sdc``. ``make grade-TARGET`` runs any target of the Makefile
in ``build/grade160`` with the grade's settings, and releases 1.0 and 1.1 keep building from the same checkout.
``make signoff`` signs off all three releases, and ``make release`` hands off each.

Targets
~~~~~~~

The core clock is 6.25 ns at the slow corner with on-chip variation. Every other target is that of release 1.0
(``pclk`` 20 ns, shift 40 ns, uncertainty 0.22 ns setup and 0.05 ns hold, hold at the fast corner, port delays in ns,
layers, 3% drop per rail, 16 cycles per pixel, loops at or above zero and 53% utilization within one point). The grade
is a drop-in for release 1.1, with the same outline (1,781.28 x 1,115.10 um), pins, pin layers and pin order, so one
abstract serves both grades. Its constraints stand beside the released ones (``func_160.sdc``, ``shift_160.sdc``,
``interfaces_160.sdc``, ``crossings_160.sdc``). Every bound of one core period (the assertion of ``rst_n`` and
``presetn``, the APB crossings) is 6.25 ns with clock latency ignored.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - accumulator loop
     - the loop check must read at least zero, which leaves about 4.6 ns for add, clamp and clear
   * - SRAM read
     - 5.3 ns clock to data with 5% derate, 0.3 ns setup and 0.22 ns uncertainty take 6.09 ns, so the 1.0 ns memory
       clock advance pays for the wire into the capture register
   * - SRAM inputs
     - up to 1.08 ns of setup and hold at the macro. The advance costs the setup side 1.0 ns and pays most of the
       hold side.
   * - sample input, phase output
     - 2.8 ns from a north pin into the input register, 2.4 ns from the output register to a south pin
   * - pass-through
     - 2.1 ns from a west pin into the first stage, and from the second stage to an east pin
   * - functional scan ports
     - 1.56 ns, a quarter of the period

A port's budget is 6.25 ns less its port delay, 0.22 ns uncertainty and the 0.31 ns setup of a scan flop. Placed
timing must lie within -0.31 ns (5% of the period) before routing, and ``make place-gate`` also runs the loop check on
the placed design. Release 1.0's layout timed at 6.25 ns gives WNS -0.071 ns and TNS -0.23 ns on 6 endpoints. The
trial synthesis at 6.25 ns (run 20) meets the period by 0.11 ns on its estimate, and merges the count into the read
multiplexer, so the ECO's merge gate is gone.

Floorplan
~~~~~~~~~

The outline and the macro places are release 1.1's, and the stack rows do not move. The pass-through pins lie at the
heights of the stack rows, so a row may move only in x. Every signal pin is taken from ``flow/pins_release_1_1.tsv``,
which ``scripts/def_pins.py`` writes from release 1.1's routed DEF with the layer, edge and rectangle of each of the
494 signal pins. ``make pins-check`` compares a DEF with the table, in CI on the grade's floorplan before placement
and in ``make signoff`` on release 1.1's DEF. A moved pin was seen to fail it.

Clock tree
~~~~~~~~~~

The released clock tree and its settings are kept (10 levels with a clock gate, memory taps 1.0 ns ahead of the
register mean). The two paths that fail on release 1.0's layout at 6.25 ns share the tree down to a leaf above their
clock gates, which common path pessimism removal credits, so a shallower tree gains them at most 0.05 ns. The stack
banks are tapped at the ``clk`` port, so any cut in register insertion takes the same amount off their advance, and
``bank_t0l`` had only 0.04 ns of input hold at the fast corner at the released advance. In run 21 the tree has 1,221
cells, 1.764 to 1.884 ns latency and 119.7 ps skew. In the released layout (runs 24 and 36) the same settings built a
shallower tree of 1,162 cells, mostly inverters, with a mean register arrival of 1.467 ns at the slow corner and a
skew of 0.192 ns at sign-off (run 37). The memories, tapped at the ``clk`` port, are then 0.74 to 0.94 ns ahead of the
register mean, and hold repair puts about 80 delay cells on their inputs, within the area room.

The scan ports' buffers stand by the chain ends, up to 1.45 mm from the pins in the east part of the south edge.
After the clock tree each scan output buffer moves to its pin as ``sg13g2_buf_4`` (``flow/grade160_post_cts.tcl``),
so that the long wire lies inside the block and the timing views agree with flat timing at these ports. The scan
inputs' hold is repaired with 0.1 ns more than the flow's margin, because the flow reads it about 0.09 ns more
optimistically than sign-off (runs 28 to 36 in the run records).

Core reset tree
~~~~~~~~~~~~~~~

The core reset reaches 1,324 ``RESET_B`` pins (release 1.0's 1,308 and the 16 count flops) and 2 other pins. The other
flops have their reset pins tied high, and a tree for every register (about 5,300 sinks) would take about 7,000 um2.
In release 1.0 placement buffered it with 306 buffers (2,729 um2), up to 30 in series, which leaves +0.228 ns of
recovery at 6.25 ns. ``flow/reset_tree.tcl`` runs after global placement, finds the synchronizer ``u_core_reset`` and
its test mux by query, removes the buffers that placement put on the release, and builds a tree by recursive bisection
into groups of at most 8. Its four levels have 1, 3, 21 and 166 buffers (1,666 um2 in run 36), sized for a 0.35 ns
slew at the slow corner, and the tree is dont_touch, because repair rebuilt chains of up to 22 buffers without it.
Placed with ideal clocks, insertion is 1.45 to 2.04 ns, recovery +3.105 ns (slow) and removal +0.773 ns (fast). In the
released layout, with the sign-off parasitics of run 37, every ``RESET_B`` pin lies 6 buffers after the test mux (the
tree's 4 levels and 2 repeaters that repair put before its root). The release arrives 2.045 ns after the
synchronizer's output at the slow corner, with +3.198 ns of recovery, and 0.563 ns after it at the fast corner, with
+0.643 ns of removal (own check ``clock-tree``).

Tie cells at the memories
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow gives each tied memory input (BIST and delay pins) a tie cell of its own, 852 cells. ``flow/tie_share.tcl``
runs after global placement and lets neighbouring pins of one memory share one, up to a fanout of 8. That leaves 114
cells and returns about 5,360 um2. The shared cells are dont_touch, because repair restored one tie cell per pin
without it (run 22).

Cell Liberty
~~~~~~~~~~~~

On release 1.0's layout the loop check read about 0.3 ns less slack than the sign-off command. Both read the same
layout, parasitics, constraints, derates and clock propagation, and differ only in the cell Liberty (run 19). The
loop check, synthesis and the hand-off views read the kit's ``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.4),
while the command's default and the flow's platform copy are revision 0.1.3. Revision 0.1.4 gives each input pin a
capacitance range, and the timer takes the maximum on late paths. On the loop ``u_accum.u_f1_sum6.sum[2]`` to
``sum[26]`` every stage's load is 7 to 12% higher and the data path 0.296 ns slower, +0.991 ns against +1.320 ns at
7.27 ns. Revision 0.1.3 with only the pin capacitances of 0.1.4 gives +0.991 ns, and with only its delay tables +1.320
ns. With revision 0.1.3 the loop check matches the command at all 675 accumulator endpoints.

At 6.25 ns the loop check reads -0.029 ns on release 1.0's layout, against +0.300 ns with the command's library, and
-0.028 ns on release 1.1's. The grade's sign-off therefore reads the kit's Liberty at all three corners, so the
command and the loop check give one figure. From release 1.3 on every level signs off on the kit's Liberty (Release
1.3).

The grade's flow reads the platform's copy, as releases 1.0 and 1.1 do. With the kit's Liberty in the flow (runs 22
and 23) the clock tree step chose buffers instead of inverters, and the tree grew by 4,900 um2. An inverter-only tree
met the slew and load limits only when built for 2.6 times them, and was dropped. Setup at the slow corner read +0.270
ns by the flow in those runs, against +0.551 ns in run 21.

Area
~~~~

Standard cells may take 656,520 um2 (54.00% of the 1,923,883 um2 core less 382,377 um2 of macros), against 654,661 um2
(53.90%) in release 1.1. The scan swap is that of the run-20 netlist, and the rest is what remains of the total.

.. list-table::
   :header-rows: 1

   * - Standard cells (um2)
     - Run 21
     - Run 36
   * - trial synthesis (run 20)
     - 530,674
     - 530,674
   * - scan swap, 5,335 flops
     - 77,693
     - 77,693
   * - tie cells
     - 10,676
     - 5,320
   * - core reset tree
     - in the rest
     - 1,666
   * - clock tree
     - 13,260
     - 13,550
   * - hold cells
     - 4,168
     - 4,093
   * - repair and the rest
     - 23,602
     - 20,598
   * - total (utilization)
     - 660,073 (54.18%)
     - 653,594 (53.85%)
   * - margin to 656,520
     - -3,553
     - +2,926

Run 21 has the released flow settings and misses the room. Runs 22 and 23 add the shared tie cells and the reset tree
with the kit's Liberty in the flow, and reach 660,823 um2 (54.22%), since the clock tree and repair grow by more than
the tie cells return (5,400 um2). Run 24 adds both with the platform's Liberty and recovers 6,466 um2 against run 21,
and run 36, the released layout, moves the scan output buffers to their pins after the clock tree and ends 6,479 um2
below run 21.

Release 1.3
-----------

Release 1.3 puts one revision of the cell Liberty, the kit's 0.1.4, under every sign-off. The layouts of releases
1.0, 1.1 and 1.2 do not change, and their DEF digests stay those of their releases.

Sign-off of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both released layouts passed every own check and, on revision 0.1.4 with the release bars, every check of the
sign-off command but the record check, whose figures had been recorded on revision 0.1.3 (runs 40 and 41). Their
configurations therefore read the kit's Liberty at the three corners, as the grade's does, from the shared
``signoff/depth_engine.kit_liberty.toml``, and ``runs/signoff.csv`` is recorded again. On revision 0.1.4 release 1.0
meets setup by +0.671 ns and hold by +0.027 ns at the fast corner, and release 1.1 by +0.579 ns and +0.028 ns.

The grade's layout
~~~~~~~~~~~~~~~~~~

A layout of the grade with revision 0.1.4 at every stage of the flow was tried and set aside (runs 42 to 48). Under
that revision an inverter's input reads 10 to 16% heavier on late paths, so the tree builder takes buffers and the
tree grows by about 3,100 um2. Recovery after the tree returns about 1,200 um2, but the repair on the global routes
takes it back, and a second recovery there broke the memory input paths on the extracted layout. The measured areas,
against release 1.2 (run 36):

.. list-table::
   :header-rows: 1

   * - Standard cells (um2)
     - Run 36 (release 1.2)
     - Run 42 (revision 0.1.4)
   * - trial synthesis (run 20)
     - 530,674
     - 530,674
   * - scan swap, 5,335 flops
     - 77,693
     - 77,693
   * - tie cells
     - 5,320
     - 5,276
   * - core reset tree
     - 1,666
     - 1,666
   * - clock tree, buffers only
     - 13,550
     - 16,663
   * - hold cells
     - 4,093
     - 4,425
   * - repair and the rest, after recovery
     - 20,598
     - 19,901
   * - total (utilization)
     - 653,594 (53.85%)
     - 656,298 (53.99%)
   * - margin to 656,520
     - +2,926
     - +222

Run 42 leaves 222 um2 of the room, not the 1,000 um2 needed for the crosstalk fixes (below) and the spread between
runs, and its tree's skew read 0.256 ns at the slow corner, over the project's 0.22 ns. Release 1.2's layout stays the
grade, signed off on revision 0.1.4 since release 1.2, and its flow keeps revision 0.1.3.

Crosstalk
~~~~~~~~~

The router's estimate of crosstalk is recorded for every net ahead of a set or reset pin, every tie net and every
memory input of each released layout (``make crosstalk-report``). In releases 1.0 and 1.1 three addresses of
``u_lin_s.table`` exceed the router's slew aim of 0.357 ns by up to 0.023 ns, within the macro's limit of 0.595 ns. In
release 1.2 three nets of the core reset tree could move by 0.62 to 0.68 of the supply, 108 shared tie cells serve
more than one memory pin each, and three table addresses exceed the slew aim by up to 0.059 ns, with a fourth at the
aim (0.3573 ns). Up to release 1.3 this section named only the test enables (``A_BIST_EN``) among the shared tie
pins that act in functional mode. The write bit masks (``A_BM``) and the delay pins (``A_DLY``) act too: 262 of the
268 such pins share a tie net in release 1.2 (Release 1.4).

Power
~~~~~

The command's workload power undercounts the stack banks' accesses, because it weights their clock pin energy,
conditioned on three enables that the wrapper derives from one another, by independent probabilities. From the
workload's access counts and the macro Liberty's energies the memories take 7.75 mW at 137.5 MHz and 8.96 mW at 160
MHz, against 5.70 and 6.75 mW by the command (estimate, run record "Power by unit and kind, and the memories' power").

Release 1.4
-----------

Release 1.4 mends the grade's crosstalk as an ECO on release 1.2's routed database and replaces release 1.2 as the
160 MHz grade. The grade's RTL, constraints and flow stay as released, so ``make grade-final`` rebuilds release 1.2's
DEF, whose digest ``make signoff`` checks, and ``eco/grade_crosstalk.tcl`` changes it in a build of its own on the
kit's cell Liberty (revision 0.1.4). Its level is ``depth_engine_160-eco1``. Release 1.2's level is superseded and
signs off from its own commit.

The faults
~~~~~~~~~~

On release 1.2's layout the router's estimate names three nets of the core reset tree that switching neighbours
could move by 0.62 to 0.68 of the supply. 108 tie nets share one tie cell among 5 to 8 memory pins. 262 of those pins
act in functional mode: the write bit masks ``A_BM``, which the macro reads on every write while ``A_BIST_EN`` is
low, so that a glitch low drops bits of a stored word; the test enables ``A_BIST_EN``, whose glitch hands the memory
to its test port; and the delay pins ``A_DLY``, which select the macro's timing. Four address inputs of
``u_lin_s.table`` read 0.357 to 0.416 ns of slew against the router's aim of 0.357 ns, within the macro's limit of
0.595 ns. The causes are named net by net in the record ("Release 1.4: the grade's crosstalk ECO", run 55).

Tie cells in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Every tied memory pin that acts in functional mode (256 ``A_BM``, 6 ``A_BIST_EN``, 6 ``A_DLY``) has a tie cell of
its own: 230 new ones, each in the nearest row outside the memory's 20 um halo below or above its pin, 32 of release
1.2's shared ties kept with the one pin nearest to them, and the 6 top mask bits that had their own. The 584 other
BIST pins, read only while ``A_BIST_EN`` is high, keep 76 shared tie cells under dont_touch as in release 1.2. The new
ties' wires are 25 to 40 um long, across the halo, and their coupling is recorded.

Core reset tree in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its 4 levels of 1, 3, 21 and 166 buffers in their places under dont_touch. ``reset_tree_L4_123``,
above ``bank_t1s``, takes its release from ``reset_tree_L3_17`` in place of ``reset_tree_L3_14``, whose other loads lie
below ``u_lin_s.table``; that takes a 400 um branch off the memories. The repair then mends the four nets
``reset_tree_L3_14_net``, ``reset_tree_L2_2_net``, ``reset_tree_L2_1_net`` and ``reset_tree_L3_17_net`` with every other
cell and net held: 16 buffers in free sites split them into shorter nets, and their drivers become smaller (buf_1
and buf_2). Insertion, recovery and removal are measured again by the own clock-tree check (record, run 62).

Memory inputs in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory input whose slew on the estimate is within 5% of the aim or over it gets a ``sg13g2_buf_2`` in the row beside
its pin: ``u_lin_s.table``'s ``A_ADDR[0]``, ``[1]``, ``[4]`` and ``[5]``, driven by ``sg13g2_o21ai_1``, the only size
of that gate. The worst memory input then reads 0.265 ns.

ECO rules
~~~~~~~~~

New cells take the run of fill and decap cells nearest to where they are wanted, outside the macro halos, and only
those cells go; no cell of release 1.2 moves or goes, and the clock tree is not touched. Every net whose pins change
loses its wires and is routed again, and every net whose wires changed is counted. The flow's ECO stage then times the
layout on the sign-off corners' parasitics at both corners and repairs any check that fails. The ECO's
configuration keeps logic, placement, clock tree, ports, pins, pin order and outline of release 1.2's final DEF.

Area in release 1.4
~~~~~~~~~~~~~~~~~~~

The estimate was made before the ECO ran: 7.26 um2 a tie cell, the repair of the three named nets as a trial on
release 1.2's layout gave it (run 55: 14 buffers and three smaller drivers), and a ``sg13g2_buf_2`` for each of four
addresses. The measured column is run 60, the released ECO.

.. list-table::
   :header-rows: 1

   * - Standard cells (um2)
     - Run 36 (release 1.2)
     - Release 1.4, estimate
     - Run 60 (release 1.4)
   * - trial synthesis (run 20)
     - 530,674
     - 530,674
     - 530,674
   * - scan swap, 5,335 flops
     - 77,693
     - 77,693
     - 77,693
   * - tie cells
     - 5,320
     - 6,989 (230 more)
     - 6,989 (230 more)
   * - core reset tree
     - 1,666
     - 1,871 (14 buffers, 3 smaller)
     - 1,898 (16 buffers, 4 smaller)
   * - buffers at memory inputs
     - none
     - 36 (4)
     - 36 (4)
   * - clock tree
     - 13,550
     - 13,550
     - 13,550
   * - hold cells
     - 4,093
     - 4,093
     - 4,093 (no hold repair ran)
   * - repair and the rest
     - 20,598
     - 20,598
     - 20,598
   * - total (utilization)
     - 653,594 (53.85%)
     - 655,504 (53.95%)
     - 655,532 (53.95%)
   * - margin to 656,520
     - +2,926
     - +1,016
     - +988

Release 1.5
-----------

Release 1.5 lowers the power of the 137.5 MHz block by an ECO on release 1.1's routed database and replaces release
1.1. The released sources and release 1.1's patch stay as they are, so ``make eco`` still rebuilds release 1.1's DEF.
The change is the patch ``eco/table_enable.patch``, which applies after the invalid-word count's, and the script
``eco/table_enable.tcl`` writes it into a copy of release 1.1's routed database in ``build/eco2`` on the kit's cell
Liberty (revision 0.1.4). Its level is ``depth_engine-eco2``. Release 1.1's level is superseded and signs off from
its own commit. Interface, registers and every output stay bit for bit as in release 1.1.

Table access
~~~~~~~~~~~~

Release 1.1 enables each gamma table on every cycle in which the engine is not busy, so each table is read 17,486
times in the workload's 20,358 cycles, of which 5,120 reads serve pixel samples. From release 1.5 on, a table is
accessed only as follows.

.. list-table::
   :header-rows: 1

   * - State
     - Accesses of one table
   * - a pixel
     - 16 reads, one for each sample of the table's exposure
   * - register write of a word of the table
     - one write, in the cycle after the register file accepts it (``table_write``)
   * - register read of a word of the table
     - one read, in the cycle after ``table_addr`` loads (``table_read_setup``)
   * - idle, with no table access in flight
     - none

A register read is answered as in release 1.1. The table is read at the edge that ends the ``table_read_setup``
cycle, the linearizer captures the word at the next edge, and the register file's reply register takes it at the edge
after, so data, latency and ``apb_pslverr`` are unchanged. The idle enable of each table is its select with
``table_write`` or ``table_read_setup``, which the register file brings out to both linearizers. Table accesses from
the register window are refused while the engine is busy, and the engine cannot become busy while a table access is
in flight, because the register file takes no other access until the reply, so pixel reads and register accesses
never meet. Each linearizer's capture gate follows the table's read enable, so its 36 capture registers take a clock
only in a cycle after a read.

Cells of the ECO
~~~~~~~~~~~~~~~~

The wrapper drives ``A_REN`` and ``A_WEN`` from the enable and the write flag, so the change reaches ``A_MEN`` and
``A_REN`` of both tables. ``A_WEN`` keeps its function. The script keeps release 1.1's gates and adds ten:

- ``A_MEN`` becomes the AND of release 1.1's enable and the table's idle enable or ``busy`` (an ``sg13g2_and2_1`` at
  each table's pin, fed by an ``sg13g2_o21ai_1`` for the short table and an ``sg13g2_or2_1`` for the long one);
- ``A_REN``'s NOR gate takes the negated idle read of the table (an ``sg13g2_a21oi_1`` of ``table_read_setup``, the
  select, ``table_write`` and ``busy``) in place of the idle write;
- three shared gates form the select terms and the NOR of both strobes.

``table_read_setup`` runs from the register file in the south to the table row, about 600 um, and gets the buffers
that the repair of the new and changed nets adds. The three addresses of ``u_lin_s.table`` that the router's estimate
puts over its slew aim in release 1.1 (``A_ADDR[1]``, ``[3]`` and ``[5]``, 0.368 to 0.380 ns against 0.357 ns) get an
``sg13g2_buf_2`` below the pin, as in release 1.4. New cells take sites of fill and decap cells outside the macro
halos, no cell of release 1.1 moves or goes, and every net whose wires change is counted and covered by the
fast-corner hold repair of the flow's ECO stage. The configuration keeps placement, clock tree, ports, pins, pin order
and outline of release 1.1's final DEF.

Area in release 1.5
~~~~~~~~~~~~~~~~~~~

Standard cells may take 656,520 um2 (54.00%), so release 1.1's 654,661 um2 leave 1,859 um2. The estimate counts the
ten gates of the list above, a ``sg13g2_buf_1`` on each of the strobe's and the select's long nets, the three address
buffers, and no hold cell, because the new paths end at memory inputs whose fast hold is above 0.4 ns in release 1.1.
The measured column is run 69, the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - Standard cells (um2)
     - Release 1.1
     - Release 1.5, estimate
     - Run 69 (release 1.5)
   * - release 1.1's cells
     - 654,661
     - 654,661
     - 654,661
   * - enable logic (10 gates)
     - none
     - 87.1
     - 87.1
   * - strobe buffers
     - none
     - 14.5 (2)
     - 14.5 (2, on the strobe and the select)
   * - address buffers
     - none
     - 27.2 (3)
     - 27.2 (3)
   * - hold cells
     - none
     - none
     - none (the ECO stage found nothing to repair)
   * - total (utilization)
     - 654,661 (53.90%)
     - 654,790 (53.91%)
     - 654,790 (53.91%)
   * - margin to 656,520
     - +1,859
     - +1,730
     - +1,730

Power in release 1.5
~~~~~~~~~~~~~~~~~~~~

Each table is read 12,366 times fewer on the workload. At the kit's 26.006 pJ a read over the workload's 148.0 us,
that is 2.173 mW a table and 4.346 mW for both by the memories' estimate from access counts (3.130 mW to 0.958 mW a
table). The sign-off command weights the tables' clock pin energy by the probabilities of ``A_MEN``, ``A_WEN`` and
``A_REN`` as if they were independent, so its figure falls by a different amount. The predictions against release
1.1 (run 65) by unit are:

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Release 1.1 (mW)
     - Predicted change (mW)
     - Reason
   * - memories, the memories' estimate
     - 7.753
     - -4.346
     - 12,366 fewer reads a table
   * - memories, the command's figure
     - 5.697 (2.711 a table)
     - -4.90
     - the clock pin model at ``A_MEN`` high 26.4% of the time (0.259 mW a table)
   * - ``u_lin_s`` and ``u_lin_l`` flip-flops and their gated clock
     - 0.422 and 0.436
     - about -0.1 a lane
     - 36 capture registers clocked 5,120 times in place of 17,486
   * - the ECO's 15 cells
     - none
     - +0.01 or less
     - enables that switch at the pixel rate
   * - every other unit
     - 
     - 0
     - no change of function or activity

While the engine idles with its clock running, release 1.1's two tables draw 2 x 26.006 pJ a cycle, 7.15 mW at
137.5 MHz by the estimate, and release 1.5's draw only their disabled-clock energy, which the kit's Liberty gives as
zero. The measured power by unit stands against these predictions in the record of the ECO (run 69).
