Metal-only changes
==================

From release 1.2 the routed layout carries spare cells and the metal
revision, so a fix or a new revision can be made on the metal layers alone.
The spares stand in groups named ``spare_g<N>_<role>``: LVT gates with their
inputs tied and their outputs open, kept by dont_touch, and a spare tie-high
and tie-low in each group for the constants of a patch. A metal-only change
connects spares by wire. Every cell of the base layout keeps its master,
place and orientation, fillers included, and only the wires of the changed
nets are drawn again.

Each change is a patch file in this folder. ``flow/metal_change.tcl`` applies
it to the routed database ``build/route/final.odb`` and writes the result,
with its GDS, extraction and views, to ``build/route_patch/NAME/``, where
NAME is the patch file's name. ``build/route`` is only read.

Patch files
-----------

A patch holds one statement a line, and ``#`` begins a comment. Statements
act in the order given.

.. list-table::
   :header-rows: 1

   * - statement
     - effect
   * - ``spare INSTANCE``
     - names a spare cell that the patch uses, whose outputs must drive
       nothing in the base
   * - ``new NET``
     - makes a net
   * - ``disconnect INSTANCE/PIN``
     - takes the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - puts an unconnected pin on ``NET``, which exists in the base or was
       made by ``new``
   * - ``reroute NET``
     - draws the wire of a net again, with its pins unchanged

Names are those of the routed netlist without its escapes
(``u_control_registers.g_revision[0].g_low.u_tie/L``), or those of the
database, whose brackets carry a backslash.

The whole patch is checked against the database before anything is changed.
It is refused, with the file and line of each error, for a missing
instance, pin or net, a supply pin or net, a connection of a pin that is
still on its old net, a second ``new`` of one name, a spare whose output
drives a net, and a net that would have two drivers or loads without a
driver. ``tests/cases/metal_change/`` holds a bad patch for most of these
rules, each with the message that it must give on its ``# refused:`` line.

Metal revision
--------------

``ID[7:0]`` is read from eight kept tie cells,
``u_control_registers.g_revision[i].g_low.u_tie``. They are ``TIELOx1``
cells in the base layers, so ``ID`` reads 0x5244_0100. Each lies beside a
spare tie-high, ``spare_revision_<i>_high``, whose output is open. Revision
*n* moves the read gates of every bit that is set in *n* from the net of its
tie to a new net driven by that bit's spare tie-high, so ``ID`` reads
0x5244_0100 + *n*. ``revision_01.patch`` sets revision 0x01.

The stage
---------

The stage reads the base database and the patch, and records the master,
place, orientation and status of every cell and the wire shapes of every
net. Inside one incremental global route it makes the edits and destroys the
whole wire of every changed net. The detailed router then routes those nets
from their pins on M2 to M7, beside the standing wires, with the notch
handled as in ``flow/droute.tcl``. The top layer stays at M7, because
lowering it on a routed database stops at the old guides, and the fillers
stay in place, being part of the base layers. Antenna violations are cured
with metal alone.

The spares and the revision ties are kept by dont_touch, which also refuses
new connections in the database, so the flag is lifted for the edits and set
again before routing.

The cells are then compared with the base. If any cell was added, removed,
resized or moved, no database is written and the stage fails. It fails as
well on a router marker. Should the detailed router stop on a pin without an
access point on a net that the patch did not touch, that net is named in a
``reroute`` line, so that its wire is drawn again too, and the stage is run
again.

.. list-table:: Contents of ``build/route_patch/NAME/``
   :header-rows: 1

   * - file
     - content
   * - ``final.odb``, ``final.def``
     - the patched layout
   * - ``metal_change.rpt``
     - the stage's report (below)
   * - ``reports/metal_change_wires.txt``
     - every net whose wire differs from the base, marked ``patch`` or
       ``router``
   * - ``reports/metal_change_drc.rpt``, ``reports/metal_change_antenna.rpt``
     - router markers and antenna violations left
   * - ``final.gds``
     - the GDS, merged as for ``build/route``
   * - ``final.spef``
     - the extraction of ``final.def`` by ``flow/extract.tcl``
   * - ``views/``
     - netlist, LEF abstract, Liberty and SPEF at SS, TT and FF, and the SDC
       of each mode, from ``flow/views.tcl``
   * - ``sim/``
     - the ID read simulation

.. list-table:: Report
   :header-rows: 1

   * - line
     - content
   * - ``spares used``
     - the spares that the patch names
   * - ``cells added``, ``removed``, ``resized``, ``moved``
     - cells that differ from the base, each 0 for a written database
   * - ``nets changed by the patch``
     - every net that the patch makes, breaks, joins or reroutes
   * - ``nets whose wires differ``
     - nets whose wire shapes differ from the base, those of the patch and
       the others that the router moved
   * - ``router markers``, ``antenna violations``
     - what the detailed router and the antenna check left
   * - ``run time``
     - the stage from start to the written database

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make metal_change PATCH=eco/NAME.patch``
     - the stage, GDS, extraction and views in ``build/route_patch/NAME/``,
       then the report. ``PATCH_BASE`` names another routed folder than
       ``build/route``
   * - ``make metal_change_cases``
     - every patch of ``tests/cases/metal_change/`` must be refused with its
       message
   * - ``make metal_change_sim``
     - the ID read of the patched netlist must give ``PATCH_ID`` (0x5244_0101),
       that of the base netlist must fail with it, and must give ``BASE_ID``
       (0x5244_0100)
   * - ``make metal_change_frozen PATCH=eco/NAME.patch``
     - sign-off's frozen check of the patched layout against its base

The ID read (``tests/id_read_tb.sv``) runs the routed netlist with the PDK's
Verilog cell models and the SRAM models of ``sim/``. It resets both clock
domains, reads offset 0x000 over AXI4-Lite and compares the data with its
``+id=HEX`` argument.

Sign-off
--------

``signoff/retry_decoder_patch.toml`` takes every entry of
``signoff/retry_decoder.toml`` and adds a ``[frozen]`` entry, which compares
the patched layout with ``build/route/final.def`` and keeps the base layers,
the pins, their order and the outline. It judges the patch's folder when
run with ``-D route=build/route_patch/NAME``, as ``make metal_change_frozen``
does for the frozen check alone.

Note that ``equiv`` and ``rtl`` compare the netlist with ``synth.v`` and the
RTL of the base. A patch that changes the function, a new revision
included, fails both until the RTL carries the same change.

Measured on the 1.1 layout
--------------------------

The stage was developed on a copy of the routed layout of 1.1, which has no
spares. In that copy an existing ``TIELOx1`` that drives one flop input
(``u_joint_detector.engine[0].u_sova.error_flush``) was renamed as the
revision tie of bit 0, and a ``TIEHIx1`` named ``spare_revision_0_high`` was
placed in the filler beside it. The short patch moves that flop input to
the spare, as ``revision_01.patch`` does with the read gates. The long one
moves two tie-high inputs of the LDPC decoder to the same spare, about
240 um away. Four threads were used.

.. list-table::
   :header-rows: 1

   * - patch
     - nets of the patch
     - other nets rerouted
     - router markers
     - stage
     - whole target
   * - short
     - 2
     - 0
     - 0
     - 27 to 44 s
     - 7 min 53 s
   * - long
     - 3
     - 0
     - 0
     - 43 s
     -

The short patch ran three times, the last beside another layout run.
Reading the base and recording its cells and wires takes 11 to 19 s of the
stage, and detailed routing 6 to 11 s. Each run wrote the same DEF. Of the whole target, the GDS merge
takes 2 min 47 s, the extraction 3 min 12 s and the views 1 min 22 s. The
DEF of the short patch's layout differs from the base's in those two nets
and the net count alone.

Trial on run 12
---------------

``revision_01.patch`` was applied to the routed layout of run 12, the
first with spares and the metal revision. It is a trial and is not
released.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved (the stage)
     - 0, 0, 0, 0
   * - nets of the patch, other nets rerouted
     - 2, 0
   * - router markers, antenna violations
     - 0, 0
   * - stage, whole target
     - 27 s, about 8 minutes
   * - ID read (``make metal_change_sim``)
     - 0x5244_0101 on the patched netlist, 0x5244_0100 on run 12's, which
       fails the read with 0x5244_0101
   * - sign-off's frozen check (``make metal_change_frozen``)
     - passed, 4 of 4 items: base layers, pins, pin order and outline with
       0 changes; it counts 1 cell added (the spare tie that the patch put
       into use), 0 removed, resized or moved, and 2 nets rerouted


Trial on run 13
---------------

The same patch on run 13, whose port buffers and ECO differ from run 12's,
gave the same result: 0 cells added, removed, resized or moved by the
stage, the 2 nets of the patch and no other rerouted, no router marker or
antenna violation, 35 s for the stage, ``ID`` read as 0x5244_0101 on the
patched netlist and 0x5244_0100 on run 13's, and sign-off's frozen check
passed with 0 changes in each of its four items.
