Run 12: spare cells and the metal revision, toward release 1.2
==============================================================

Releases 1.0 and 1.1 carry no spare cells, and the value of the ``ID``
register was a constant of the read multiplexer, so any later fix would
have needed every mask again. Run 12 is the layout built at commit ca044ad
from a new RTL, whose ``ID[7:0]`` is read from eight kept tie cells, with
spare cell groups placed before the clock tree. The function, the outline
and the pins are those of 1.1.

Plan
----

* ``ID[7:0]`` comes from ``u_control_registers.g_revision[i].g_low.u_tie``
  (``TIELOx1``, dont_touch in the RTL). Synthesis keeps them and the read
  logic takes each as a signal. The floorplan marks them dont_touch again,
  because the netlist carries no attributes: without that the placement's
  first repair merged five of the eight into neighbouring ties.
* ``flow/spares.tcl`` runs between placement and the clock tree. It puts a
  group on every tile of a 34 um grid that holds cells, two where the rows
  are at least 48% full (the lane fabric), and one more wherever a cell or
  port was still over 36 um from a group. Only the spares are legalized.
  A spare tie-high abuts each revision tie.
* The spare flops join the ``clk`` root net before the tree. A dont_touch
  flop stops the tree builder, and a tied clock leaves an unclocked
  register, which the timing checks count.
* The new RTL moved the pin placer's choices, and with them 188 pin shapes
  of the abstract. Every signal pin is now placed from ``flow/pins.tsv``,
  which ``scripts/frozen_pins.py`` wrote from the abstract of 1.1, and the
  routed abstract is byte-identical to 1.1's.
* The ECO's final timing takes one corner a session, with the extraction
  read before the constraints, as sign-off times. With both corners loaded
  the port budgets referred to another register, and run 10's hold at the
  sample inputs read 12.9 ps where sign-off read 11.0. Timed so, run 10's
  layout reads setup +25.1 ps and hold +11.2 ps, against sign-off's +25.3
  and +11.0.

Spares
------

.. code-block:: text

   groups 100 on a grid of 13 x 9 tiles of 34.83 x 33.54 um
     62 in 32 dense tiles, whose rows are filled to 48% or more and hold 75% of the lane cells' area
     33 in the other tiles, 5 added for reach
   spare area 313.8 um2, 1.55% of 20218.5 um2 in 128686 standard cells
   largest distance from a standard cell to its nearest group centre 39.8 um (hold26603)
   spares: every group complete, every standard cell within 40 um of a group centre

The 200 spare flops take their clock 322.9 to 348.7 ps after the ``clk``
port at SS, against a mean of 331.5 ps for the tree.

.. list-table:: Run 12 against release 1.1 (run 11), the flow's figures
   :header-rows: 1

   * - figure
     - 1.1
     - run 12
   * - routed cells
     - 131,960
     - 131,394, of which 2,708 spares (128,686 apart from them)
   * - cell area
     - 20,337.9 um2
     - 20,532.3 um2, of which 313.8 um2 spares (20,218.5 apart from them)
   * - SLVT share, spares apart
     - 3.54%
     - 3.52%
   * - setup ``clk`` at SS, hold ``clk`` at FF, one corner a session
     - not timed so
     - +24.2 ps, +12.3 ps
   * - slew and capacitance violations on the extraction
     - 0
     - 0
   * - LEF abstract
     - unchanged from 1.0
     - byte-identical to 1.1's

Trial patch
-----------

``eco/revision_01.patch`` sets the metal revision to 0x01. It takes the
spare tie-high beside bit 0's tie, makes a net from it, and moves the one
read gate of bit 0 to that net.

.. code-block:: text

   cells added                  0
   cells removed                0
   cells resized                0
   cells moved                  0
   nets changed by the patch    2
   nets whose wires differ      2 (2 of the patch, 0 others)
   router markers               0
   run time                     27 s (reading and checks 11 s, detailed route 6 s)

The whole target, with the GDS merge, the extraction and the views, took
about 8 minutes. The ID read of the patched netlist gave 0x5244_0101, and
that of run 12's netlist 0x5244_0100; run 12's netlist failed the read with
the patched value, as it must.

Sign-off's frozen check of the patched layout against run 12
(``make metal_change_frozen``) passed its four items, base layers, pins,
pin order and outline, each with 0 changes. It counts the spare tie that
the patch put into use as 1 cell added, and 2 nets rerouted.

Sign-off
--------

Sign-off's checks on run 12 were run with ``--only`` and their own output
folder, not as a release run:

.. code-block:: text

   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  rtl          7 of 7 items passed, 2413 s
   PASS  crossings    3 of 3 items passed, 3532 s
   PASS  electrical   13 of 13 items passed, 4302 s
   PASS  slack        36 of 36 items passed, 4307 s

Its worst setup is +24.3 ps at SS and its worst hold +12.3 ps at FF, in
both modes. The flow's final timing, a corner a session, read +24.2 and
+12.3 ps. The spares needed no entry in the configuration: the structure
check passed with their open outputs, and equiv and rtl with the spare
flops and the revision ties. The project's own checks on the routed layout
passed (``make checks_routed``): SLVT 3.52% with the spares apart, clock
gating 94.42% with 200 spare flops and one lockup latch listed apart, scan
share 24,510 of 24,510 with the spare flops apart, the shift simulation of
all eight chains, the per-bank report, the clock skew check, the abstract's
pins and the timing models.

Not run yet on run 12: the power check (power set by the design must stay
at or below 58.1 mW), IR drop, routing, clocks, constrained, gatesim, the
drawing check and LVS, and the release run.

