Retry decoder interface
=======================

The block takes a codeword's samples on one stream, returns its decoded
payload on another, and is configured and observed over AXI4-Lite. All
behaviour below is as seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 562.5 MHz, edge-aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, asynchronous, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - sample beat accepted when both are high
   * - ``smp_data``
     - in
     - 48
     - ``clk``
     - four positions of both readers
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - last beat of a codeword
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - decoded beat valid
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - decoded beat accepted when both are high
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - one payload column
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - beat 255 of a codeword
   * - ``dec_fail``
     - out
     - 1
     - ``clk``
     - the codeword was not recovered, on every beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
       ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``,
       ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - scan enable
   * - ``scan_in``
     - in
     - 8
     - shift mode
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift mode
     - scan chain outputs, tied low in the RTL and connected by the layout
       flow

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget, ``func``
     - budget, ``shift``
   * - sample stream
     - ``clk``
     - 310 ps
     - 1,000 ps
   * - decoded stream
     - ``clk``
     - 445 ps
     - 1,000 ps
   * - AXI4-Lite and ``irq``
     - ``axi_clk``
     - 890 ps
     - 1,000 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 445 ps (idle)
     - 1,000 ps

The shift budgets are a fifth of the 5 ns shift period. ``rst_n`` and
``axi_rst_n`` are asynchronous and reach only their synchronizers, within
445 ps.

Sample stream
-------------

In beat *j* of a codeword, ``smp_data[12p +: 6]`` is the reader 0 sample and
``smp_data[12p + 6 +: 6]`` the reader 1 sample of position ``4j + p``, in
two's complement. A codeword is 4,608 beats with ``smp_last`` on beat 4,607.

The first beat accepted after a reset is beat 0 of a frame, and so is the
beat after a frame ends. A frame ends at its ``smp_last``, or at beat 4,607.

* A frame with ``smp_last`` on beat 4,607 is a codeword and is decoded.
* A frame whose ``smp_last`` comes before beat 4,607 is discarded at that
  beat, with a framing error.
* A frame whose beat 4,607 has no ``smp_last`` is a framing error at that
  beat, and the beats after it, through the next ``smp_last``, are discarded
  and start no frame.

``smp_ready`` is high while a frame is being received or discarded, and low
from the end of a codeword until its last trial has ended. A framing error
sets ``IRQ_STATUS.FRAMING`` and counts in ``FRAMING_COUNT``.

Decoded stream
--------------

A decoded codeword is 256 beats. In beat *k*, ``dec_data[i]`` is the hard
decision of row *i* of payload column *k* (block column *k* for *k* below
224, else block column ``224 + 2(k - 224)``). ``dec_last`` is high on beat
255, and ``dec_fail`` is high on every beat of a codeword that was not
recovered. ``dec_valid`` stays high with the same beat until it is accepted,
and ``dec_ready`` may be held low for any time.

Registers
---------

Offsets are from the block's base. Every access is 32 bits wide. A write
changes only the bytes whose strobes are set. An access to an offset not
listed gets SLVERR, and a read of it returns 0. Bits that no field names
read 0, and writes to them are ignored. A write to a read-only register gets
OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5244_0100
     - block identifier and version
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_1253
     - ``PIN_COUNT`` [2:0] (1 to 6), ``ITER_CAP`` [7:4] (1 to 15),
       ``REL_SHIFT`` [10:8], ``OFFSET`` [15:12] (0 to 15)
   * - 0x008
     - ``TARGET0``
     - RW
     - 0x0206_0C06
     - reader 0 taps 0 to 3 in [5:0], [13:8], [21:16], [29:24], signed
   * - 0x00C
     - ``TARGET1``
     - RW
     - 0x0307_0B05
     - reader 1 taps, as ``TARGET0``
   * - 0x010
     - ``COMMAND``
     - WO
     - 0
     - ``ABORT`` [0], ``CLEAR_COUNTS`` [1]; reads 0
   * - 0x014
     - ``STATUS``
     - RO
     -
     - ``BUSY`` [0] (from a codeword's last sample beat until its beat 255
       is accepted), ``CORE_RESET`` [1] (the core is in reset)
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``DONE`` [0] (a codeword was sent recovered), ``FAILED`` [1] (a
       codeword was sent with ``dec_fail``), ``FRAMING`` [2]
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x020
     - ``RESULT``
     - RO, core
     - 0
     - of the last codeword sent: ``TRIALS`` [6:0] (1 to 64),
       ``ITERATIONS`` [11:8] (of its last trial), ``FAIL`` [16]
   * - 0x024
     - ``TRIAL_CYCLES``
     - RO, core
     - 0
     - [15:0] the most cycles that any trial of the last codeword sent took,
       from its start to its decision (9,340 + 50n for a trial that stops
       after its layer *n*)
   * - 0x028
     - ``DECODED_COUNT``
     - RO, core
     - 0
     - codewords sent recovered
   * - 0x02C
     - ``FAILED_COUNT``
     - RO, core
     - 0
     - codewords sent with ``dec_fail``
   * - 0x030
     - ``FRAMING_COUNT``
     - RO, core
     - 0
     - framing errors
   * - 0x100 + 4i
     - ``RANK[i]``
     - RO, core
     -
     - rank table entry *i* (rank i + 1): position [14:0], first-pass
       decision [15], reliability [21:16]

A write to ``CONFIG`` whose result has ``PIN_COUNT`` of 0 or 7, or an
``ITER_CAP`` of 0, gets SLVERR and leaves the register unchanged.
``irq`` is high while any ``IRQ_STATUS`` bit is set with its enable.

Operation
---------

The configuration (``CONFIG``, ``TARGET0`` and ``TARGET1``) is latched when a
codeword's beat 0 is accepted and holds until the codeword has been sent, so
writes in the meantime apply from the next codeword on. A write that meets
beat 0 applies to that codeword or the next, whole.

``RESULT``, ``TRIAL_CYCLES``, the counters and the ``IRQ_STATUS`` bits
``DONE`` and ``FAILED`` are updated when beat 255 of a codeword is accepted.
Each codeword sets one event once, however the two clocks fall.

``ABORT`` ends the trials of the codeword being decoded: it is sent at once
with ``dec_fail``, with the hard decisions of the current trial. Each bit is
the sign of its posterior when the abort acts, and a bit that the trial's
detection has not yet written is free. ``TRIALS`` counts the aborted trial,
``ITERATIONS`` is 0, and ``TRIAL_CYCLES`` counts the aborted trial to the
abort. At any other time ``ABORT`` has no effect. ``CLEAR_COUNTS`` sets the
three counters to 0. Each command acts exactly once.

Across the two clocks, an event reaches ``IRQ_STATUS``, a command the core
and a change of a core register an AXI read within eight ``axi_clk`` cycles.

Requests that meet
------------------

* A read of ``RANK`` while trial 0 writes the rank table waits until the
  table is complete and returns the new entry. The table otherwise keeps the
  ranking of the last trial 0 that finished its detection. A core reset
  leaves the table as it is, except during the table's write, which it leaves
  undefined.
* A read of ``RANK`` while the sequencer reads the pins waits for the
  sequencer and then completes.
* ``CLEAR_COUNTS`` in the same core cycle as a counter increment leaves the
  counter at 0.
* An AXI read and write may arrive together. They are served one at a time,
  and their order is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low alone
     - The trial in progress is abandoned and the codeword is lost.
       ``smp_ready`` and ``dec_valid`` are low. A decoded frame in progress
       ends without ``dec_last``. ``RESULT``, ``TRIAL_CYCLES`` and the
       counters return to 0. The next beat accepted is beat 0. AXI accesses
       to core registers (marked core above), including one already waiting,
       complete with SLVERR and read data 0, and ``STATUS.CORE_RESET`` is 1.
       The AXI registers keep their values.
   * - ``axi_rst_n`` low alone
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, and an access
       in progress is lost. The AXI registers return to their reset values. A
       codeword in progress keeps the configuration it latched, and its
       events while the AXI side is in reset are lost. A command that the
       core has not acted on is dropped.
   * - both low
     - both of the above
   * - entry and release
     - Each domain enters reset at the second of its clock edges that finds
       its reset pin low, and leaves it at the second edge that finds the pin
       high. Until it enters, its ports behave as in operation. A transfer
       offered in the first cycle after it leaves waits until the port's
       ready is high and is then served as normal.
