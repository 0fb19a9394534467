Run 3: synthesis for a provable netlist, placed again
=====================================================

The equivalence check of the placed netlist of run 2 against the RTL ran for
over half an hour without a verdict and was stopped. Synthesis was repeated
with its option for provable netlists, which keeps the structure that the
check can pair, and the flow was run again from the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - synthesized cells
     - 109,875
     - 109,867
   * - cells after placement and repair
     - 120,296
     - 118,859
   * - scan flops
     - 23,818
     - 24,510
   * - outline (bounding box)
     - 451.98 x 301.32 um
     - 452.79 x 301.86 um
   * - utilization
     - 45.99%
     - 45.88%
   * - setup WNS ``clk``, ideal clocks
     - +11.7 ps
     - +31.3 ps
   * - setup WNS ``axi_clk``
     - +267.2 ps
     - +244.5 ps
   * - SLVT share
     - 8.7%
     - 6.7%
   * - equivalence of the placed netlist
     - no verdict after 35 minutes
     - EQUIVALENT in about a minute

The worst ``clk`` paths run from the detector's branch metric registers
through the add-compare-select to the reliability registers (+31 to +42 ps).
The worst ``axi_clk`` path runs from the core reset synchronizer to
``s_axi_rdata``. The global route estimate found no congested region. The
whole flow from synthesis through the equivalence check took about six
minutes at six threads, and two runs gave byte-identical netlists and DEFs.

The M8 straps cover only the SRAMs, because the grid generator stopped or
broke the M8 straps into pieces over the standard-cell rows. The rails reach
the M9 straps by via stacks. IR drop was not analysed in this run.
