Run 4: clock trees, routing and the first GDS
=============================================

The stitched placement of run 3 was taken through the clock trees, global
and detailed routing on M1 to M7, an ECO stage and the GDS merge. Every
buffered port keeps a net of its own name (see the finding below). The
figures are the layout tool's own timing with both corners loaded.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ``clk`` SS (ps)
     - hold WNS ``clk`` FF (ps)
     - setup WNS ``axi_clk`` SS (ps)
     - cells
   * - clock trees, before repair
     - -169.9
     - -45.8
     - +188.4
     - 119,951
   * - clock trees, repaired
     - +40.5
     - +10.0
     - +251.5
     - 129,687
   * - global route, repaired
     - +29.2
     - +10.0
     - +221.1
     - 134,827
   * - detailed route
     - +30.4
     - +2.3
     - +268.8
     - 134,827
   * - ECO
     - +30.4
     - +10.1
     - +268.8
     - 135,786

The two trees' mean arrivals at the slow corner are 319.6 ps (``clk``) and
309.4 ps (``axi_clk``), and the SRAM clock pins lie within 16.4 ps of the
register mean. ``scan_en`` drives a tree of 779 buffers. Global routing
reported about 3,100 congested regions, and detailed routing left 110
markers, which the ECO stage did not clear. No antenna violation was found
(the kit has no antenna rules).

A first sign-off run on this layout, before the port nets were renamed,
failed structure, equivalence and crossings: each buffered port's net had
been given a new name, so the netlist written from the layout had the port
and the buffer's output on one wire, with 106 loops, 220 nets with two
drivers and ``rst_n`` unread. With the port's net keeping the port's name,
structure passes but for the unread AXI protection inputs, and the routed
netlist is proved equal to the synthesized one.

The per-bank report on the routed design of the first pass gave a worst read
setup slack of 180.6 ps and a worst write setup slack of 178.6 ps at the slow
corner, and a worst hold slack of +1.1 ps (bank 7's write path at the fast
corner), with read wires of 379 to 585 um. The clock skew check found the two
trees' mean latencies 4.6 ps apart at the slow corner and a worst skew of
22.0 ps between them.
