Run 1: first synthesis of the full RTL
======================================

The full RTL (64 lanes) was synthesized at the slow corner with LVT and SLVT
cells, clock gating inferred and every register kept. The count by unit
decides finding R4 of the design review.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
   * - ``joint_detector`` (two engines)
     - 12,000
     - 29,881
   * - ``ranker``
     - 6,000
     - 7,571
   * - ``ldpc_decoder``
     - 36,000
     - 67,950
   * - ``sample_store``, sequencer, output stream, control
     - 5,000
     - 4,453
   * - total
     - about 59,000
     - 109,855

The netlist has 23,818 registers and 16,784 um2 of cell area. The quick
timing estimate of synthesis, with ideal clocks and wires by fan-out before
any repair, is -295 ps on ``clk``.

Within the decoder the 64 lanes take about 29,400 cells (about 460 each), the
running syndrome 10,500, and the banks, shifters, tables and control about
20,000. About 14,000 of the decoder's cells are inverters on the outputs of
the library's inverting flip-flops. Each engine of the detector holds 2,162
registers, most of them the register exchange of 32 decisions and
reliabilities for eight states, and the two pair buffers hold 2,048.

R4 asks for 32 lanes to be considered if they would land nearer 50,000 cells.
Halving the lanes removes about 15,000 cells of lane logic and little of the
syndrome, the detector or the ranker, so the block would still be near
90,000 cells, while every trial's bound would grow from 17,300 to 23,060
cycles and the bank schedule would need to be redesigned and reviewed. The
design keeps 64 lanes. The planned size in the sign-off limits is 100,000
cells, and synthesis is within 1.5 times that. The excess over the plan's
estimate is listed as open in the README, and the floorplan is sized from
this netlist.
