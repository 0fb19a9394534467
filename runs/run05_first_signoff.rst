Run 5: first full sign-off run
==============================

The whole sign-off command ran on the routed layout of run 4 as first
written, with four jobs in parallel. Its checks finish one by one, and the
run was stopped at the end of the session with these results:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    3 of 7 items passed
           fail loop: 106 combinational loops not listed under [[allow]]
           fail unread_input: 12 unread inputs ... axi_rst_n, rst_n, s_axi_arprot[0] ...
           fail undriven: 116 undriven nets and pins ... hold24047.A ...
           fail drivers: 220 nets with drivers that can fight ... dec_data[0] ...
   FAIL  equiv        4 of 7 items passed
           fail outputs: 108 of 110 outputs differ from the synthesised netlist
   PASS  bench        15 of 15 items passed
   FAIL  crossings    2 of 4 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  rtl          4 of 7 items passed
   PASS  grid         7 of 7 items passed

The port buffers of the clock tree stage had moved each port to a new net
and left the old net, under the port's own name, on the buffer's other side.
The netlist that the command writes from the layout then joined the port and
the buffer's output on one wire, which gave the loops, the nets with two
drivers, the unread reset inputs and the differing outputs. The port buffer
stage now renames the old net and gives the new one the port's name. On the
layout rebuilt with that change, a run of structure, equivalence and
crossings gave:

.. list-table::
   :header-rows: 1

   * - check
     - first layout
     - rebuilt layout
   * - structure
     - 3 of 7 (loops, unread inputs, undriven, drivers)
     - 6 of 7 (10 unread inputs: the AXI protection bits and four write data
       bits that no register holds, since listed under ``[[allow]]``)
   * - equiv
     - 4 of 7
     - 6 of 6
   * - crossings
     - 2 of 4
     - 3 of 4 (the shift-mode reset entry matched nothing, since shift mode
       is not searched, and was removed)

The timing checks alone (slack, electrical, clocks, parasitics, corners),
run on the first routed layout, gave a worst setup slack of +37.5 ps and
hold slack of +24.0 ps at SS, and +213.0 ps and +7.6 ps at FF, in the
functional mode, and a hold slack of +7.6 ps at FF in the shift mode. The
shift mode at SS had not finished.

Gate-level simulation, mutants, placement, macros, routing, power, IR drop,
DRC and LVS were not reached. Each of them stands in ``signoff/pending``.
