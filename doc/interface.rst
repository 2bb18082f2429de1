Depth engine interface
======================

This document gives everything that can be seen at the ports and registers of ``depth_engine`` in release 1.1.
Formats, rounding and the per-pixel arithmetic are in the specification, under "Formats and arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - four 12-bit samples in the low bits of four 16-bit lanes
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - exposure of the beat: 0 short, 1 long
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat (255) of a block
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output word
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - word of pixel 63 of a tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - word taken
   * - ``raw_in``
     - in
     - 144
     - ``clk``
     - raw frame bus from the sensor readout
   * - ``raw_out``
     - out
     - 144
     - ``clk``
     - raw frame bus to the DMA, two cycles after ``raw_in``
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, low while ``scan_en`` is low

Sample stream
-------------

``s_axis`` is an AXI4-Stream slave. A beat is taken in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The beat order, the alignment rule and the drop rule are in the specification under "Input alignment". A beat
that is dropped is still taken on the port. ``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle.

Phase output
------------

``m_axis`` is an AXI4-Stream master. A word is presented with ``m_axis_tvalid`` and held, with its ``m_axis_tdata`` and
``m_axis_tlast``, until a cycle in which ``m_axis_tready`` is high. Words leave in pixel order. Backpressure on
``m_axis`` fills the 8-word output FIFO and then holds the read side at a pixel boundary, and so in turn the sample
input. No word is lost or repeated. Words taken with ``invalid`` (bit 30) set are counted in ``INVALID_COUNT``.

APB
---

The APB slave works in ``pclk``. An access starts in its access phase (``apb_psel`` and ``apb_penable`` high), so the
setup phase may fall in the first ``pclk`` cycle after ``presetn`` rises. The bridge captures the address, direction
and write data, passes the access to the register file in ``clk``, and holds ``apb_pready`` low until the register
file has answered. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle where ``apb_pready`` is high. One access is
served at a time. A plain access takes about seven ``pclk`` cycles. A step-constant write takes about 33 ``clk`` cycles
more, because it is acknowledged only once its derived terms are stored.

``apb_pslverr`` is set, and the access has no effect, for

* a write to a configuration register while the engine is busy,
* a read or write of a table word while the engine is busy,
* an address that no register decodes, and
* an access that was in flight when ``rst_n`` was asserted (it completes once the core is out of reset), unless it
  completes by the third ``pclk`` edge after ``rst_n`` falls.

This holds when ``rst_n`` falls at least 100 ns after the last release of ``rst_n`` and of ``presetn``. After a
shorter interval such an access may instead wait and be served after the reset. An access that completes by the third
``pclk`` edge after the fall has its normal reply, since the core had answered it before the reset, and a write
completed so is then cleared by the reset.

A write to a read-only register is ignored without an error. ``apb_pready`` is low while ``presetn`` is asserted and
from the third ``pclk`` edge after ``rst_n`` falls until the core has left reset, so an access that starts then waits.

Registers
---------

All registers are 32 bits wide. Unused bits read as zero and are ignored on write. Reset values follow ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW, always
     - 0x00000000
     - [0] ``RUN``
   * - 0x004
     - ``STATUS``
     - RO, [1] W1C, always
     - 0x00000000
     - [0] ``BUSY``, [1] ``INPUT_ERROR`` (sticky)
   * - 0x008
     - ``EXPOSURE_RATIO``
     - RW, config
     - 0x01000400
     - [11:0] short ratio, [27:16] long ratio, unsigned Q4.8
   * - 0x00C
     - ``CODE_LIMITS``
     - RW, config
     - 0x0FFF0000
     - [11:0] ``FLOOR``, [27:16] ``SAT``
   * - 0x010
     - ``WEIGHTS``
     - RW, config
     - 0x00000084
     - [3:0] short weight ``ws``, [7:4] long weight ``wl``
   * - 0x014
     - ``FREQ_RATIO``
     - RW, config
     - 0x00000800
     - [12:0] ``R`` = f1 / f0, unsigned Q5.8
   * - 0x018
     - ``THRESHOLD``
     - RW, config
     - 0x00000000
     - [7:0] ``THR0``, [15:8] ``THR1``
   * - 0x01C
     - ``DET_MIN``
     - RW, config
     - 0x00000040
     - [15:0] determinant floor
   * - 0x020
     - ``INVALID_COUNT``
     - RO, a read restarts it, always
     - 0x00000000
     - [15:0] count of invalid words, [31:16] zero
   * - 0x040 + 8k
     - ``STEP_COS[k]``
     - RW, config
     - see below
     - [15:0] cosine of step k, Q1.13, written as a signed 16-bit value and clamped; reads return it sign-extended
   * - 0x044 + 8k
     - ``STEP_SIN[k]``
     - RW, config
     - see below
     - [15:0] sine of step k, Q1.13, written as a signed 16-bit value and clamped; reads return it sign-extended
   * - 0x080 + 16k
     - ``STEP_CC[k]``
     - RO, always
     - derived
     - [31:0] ``cc`` of step k, sign-extended
   * - 0x084 + 16k
     - ``STEP_CS[k]``
     - RO, always
     - derived
     - [31:0] ``cs`` of step k, sign-extended
   * - 0x088 + 16k
     - ``STEP_SS[k]``
     - RO, always
     - derived
     - [31:0] ``ss`` of step k, sign-extended
   * - 0x800 + 4i
     - ``TABLE_S[i]``
     - RW, table
     - undefined
     - [31:16] value, [15:0] slope of segment i, short exposure
   * - 0xC00 + 4i
     - ``TABLE_L[i]``
     - RW, table
     - undefined
     - [31:16] value, [15:0] slope of segment i, long exposure

``k`` runs from 0 to 7 and ``i`` from 0 to 255. Offsets 0x08C + 16k, and every offset that the table does not list,
are not decoded. The step constants reset to eight steps of 45 degrees: cosines 8192, 5793, 0, -5793, -8192, -5793,
0, 5793 and sines 0, 5793, 8192, 5793, 0, -5793, -8192, -5793, with their derived terms.

A step-constant write stores the clamped value at once and starts its two derived terms. The access is acknowledged
when both are stored, so back-to-back writes never overrun them. Until then each of the two terms reads as its old or
its new value. ``BUSY`` is set from the write until the terms are stored.

Invalid-word count
~~~~~~~~~~~~~~~~~~

``INVALID_COUNT`` counts the words taken on ``m_axis`` with ``invalid`` (bit 30) set. A word is taken at a ``clk``
edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. The count stops at 0xFFFF, so that value means
65,535 words or more.

A read returns the count and restarts it at the ``clk`` edge at which the core side's reply register takes the value.
A counted word taken at that same edge is not in the value returned and counts 1 in the new count, so every invalid
word appears in exactly one read and none is lost between two reads. A write to 0x020 has no effect and completes
without an error. The register is served while the engine is busy, like ``CTRL`` and ``STATUS``.

The core reset clears the count. ``presetn`` alone leaves it as it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Hardware sets ``INPUT_ERROR`` in the cycle that a write of 1 clears it
     - the bit stays set
   * - A configuration or table write while a pixel is in flight
     - refused with ``apb_pslverr``, since ``BUSY`` is set
   * - A table access while the linearizer reads the tables
     - cannot happen: table accesses are refused while busy, and the linearizer reads only while busy
   * - A ``CTRL`` write that clears ``RUN``
     - no pixel starts after the ``clk`` edge at which ``RUN`` clears; a pixel whose start falls at that edge, decided
       on the run bit before it, starts and completes
   * - A ``CTRL`` write that sets ``RUN`` while a derived term is pending
     - accepted; the next pixel waits until the terms are stored
   * - ``rst_n`` asserted during an APB access, or an access that starts within two ``pclk`` cycles after ``rst_n``
       falls
     - the access completes with ``apb_pslverr`` after the core reset ends, unless it completes by the third ``pclk``
       edge after the fall. This holds when ``rst_n`` falls at least 100 ns after the last release of ``rst_n`` and
       of ``presetn``. After a shorter interval such an access may instead wait and be served after the reset.
   * - ``presetn`` asserted while the core performs an access
     - the core finishes the access; its acknowledge is dropped
   * - A read of ``INVALID_COUNT`` at the ``clk`` edge at which a counted word is taken
     - the read returns the count without that word, and the new count starts at 1
   * - ``presetn`` asserted while the core performs a read of ``INVALID_COUNT``
     - the core finishes the read and restarts the count, but its acknowledge is dropped, so the value is lost to
       software
   * - ``rst_n`` asserted during a read of ``INVALID_COUNT``
     - the read completes as any access at a core reset does (above), and the count is zero after the reset
   * - Input side completes a tile while the read side frees the other
     - both take effect; the order of tiles is the order of completion

Changes from release 1.0
------------------------

Release 1.1 adds ``INVALID_COUNT`` at offset 0x020. In release 1.0 that offset was not decoded, and every access to it
completed with ``apb_pslverr`` and no effect. From release 1.1 on a read returns the count and a write completes
without an error. The 16 flops of the count lengthen one ``clk`` scan chain from 747 to 763 flops, as the
specification gives under "Clocks, resets and modes". The ports, their timing and every other register are as in
release 1.0.

Release 1.5 changes nothing at the ports or in the registers. A table word's register read keeps its data, its
latency (7 to 8 ``pclk`` edges from the access phase to ``apb_pready`` in the bench, against 6 to 7 for ``CTRL``) and
its ``apb_pslverr``. Inside, a gamma table is accessed only for a pixel sample or a register access of that table
(specification, "Release 1.5").
