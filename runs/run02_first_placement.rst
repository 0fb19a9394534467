Run 2: first placement on the L-shaped floorplan
================================================

The netlist of run 1 was placed in the L-shaped outline that 46% utilization
gives: a bounding box of 451.98 x 301.32 um without a notch of
180.79 x 150.66 um, a core of 108,952 um2. The three sample store macros
stand upright in the top-left arm by the notch's vertical edge, the eight
posterior banks sit in two groups of four on either side of the lane buffers
along the bottom, and the check store lies to the left of the lane array.
After the floorplan 23,818 flops were swapped to scan flops and 4,005 clock
gates had their test enable tied to ``scan_en``. After global placement the
flops were stitched into eight chains of 2,977 to 2,979 flops with three
lockup latches.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair
     - 120,296
   * - cell area
     - 19,542 um2
   * - SLVT share
     - 8.7%
   * - setup WNS ``clk`` (ideal clocks)
     - +11.7 ps
   * - setup WNS ``axi_clk``
     - +267.2 ps
   * - failing endpoints
     - 0

Placed timing at the slow corner meets the target of worst slack at least
-44 ps on ``clk``. Hold was not timed at this stage, and congestion was not
measured. The early sign-off run on the stitched DEF passed its sdc,
constrained, exceptions and placement checks.
