Run 7: M8 and M9 mesh, the ranker's SRAM straps and the full sign-off run
=========================================================================

A full sign-off run on the layout of run 6 was cut off before its end. Every
check that it finished passed apart from the RTL comparison and the static
IR drop, which read 8.96% on VDD (62.7 mV at bank 7) and 8.30% on VSS,
against 3%. That grid had no horizontal strap above M2, so each M9 column
could spread its bump's current only through the M2 rails.

The grid is now the plan's M8 and M9 mesh: 1.6 um straps on both layers,
VDD and VSS alternating every 5.4 um, with the 0.544 um M7 straps half-way
between the M9 columns. The IR analysis feeds each bump as a 16 um square
pad over its rail's M9 straps, at points 4 um apart along them
(``scripts/feed_points.py``). A power and IR run then read 3.28% on VDD and
4.08% on VSS, and every point above 1.5% lay at the ranker's SRAM. That
macro has eight supply pins for each net. The analysis draws its 3 mW from
the middle of them, and the current ran 2.4 um (VDD) and 3.0 um (VSS) along
the 96 nm M4 pins to the one M7 strap of each net that crossed the macro,
then through a single V5 cut in each pin's stack.

.. code-block:: text

   fail drop/VDD: 3.2776 % (at most 3), 22.9 mV at u_ranker.u_table.u_macro (40.849, 298.8)
   fail drop/VSS: 4.0776 % (at most 3), 28.5 mV at u_ranker.u_table.u_macro (40.849, 298.416)

A macro grid of its own gave that SRAM one strap of each net 0.8 um either
side of its centre. VDD then passed, but VSS read 3.36% (23.5 mV), since
its strap met no VSS M8 strap over the macro and carried the whole current
6 um down to the next one. The SRAM now has M7 straps every 1.6 um across
its width, and the M8 straps are placed from its position, so that a VSS
strap overlaps its bottom edge by 0.6 um and a VDD strap lies along its top
edge. Every one of its straps then lands on M8.

.. code-block:: text

   PASS  power        4 of 4 items passed
   ir    drop/VDD 1.84 % (12.9 mV), drop/VSS 1.16 % (8.1 mV), both at u_ranker.u_table.u_macro

Each grid change moved placement, and the first mesh layout came out at
+5.9 ps of setup at SS before the ECO. Sign-off had read setup 8 ps worse
than the layout tool in the cut-off run (+9.3 against +17.7 ps), so the ECO
stage now repairs ``clk`` paths under 10 ps of setup as well as those under
5 ps of hold.

.. list-table::
   :header-rows: 1

   * - layout
     - IR VDD
     - IR VSS
     - setup ``clk`` SS (ps)
     - hold ``clk`` FF (ps)
     - router markers
     - cells
   * - run 6 (M7 under M9, no M8)
     - 8.96%
     - 8.30%
     - +17.7
     - +9.9
     - 102
     - 135,263
   * - mesh, 16 um pads
     - 3.28%
     - 4.08%
     - +11.1
     - +9.8
     - 102
     - 136,942
   * - SRAM pair at its centre, ECO setup margin
     - under 3%
     - 3.36%
     - +11.6
     - +9.7
     - 102
     - 134,807
   * - SRAM straps every 1.6 um, M8 across its edges
     - 1.84%
     - 1.16%
     - +25.1
     - +6.8
     - 102
     - 137,521

Timing in the table is the layout tool's own after the ECO stage. The drop
of the mesh with one feed point for each bump was not measured.

Full sign-off run
-----------------

The whole sign-off command ran on this layout (commit 60a735e) with ten
jobs, in 92 minutes, and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 30 of 22274 registers' next states differ from the RTL:
             u_joint_detector.engine[0].u_sova.decision[0][3], ... [open: tool: ...]
           note: 2280 registers of the RTL have no partner: u_joint_detector.engine[1].u_sova.reliability[7][161], ...
           note: 2312 registers of the final netlist have no partner: scan_lockup_0, scan_lockup_1,
             u_joint_detector.engine[0].u_sova.decision[0][29], ...
   PASS  drc          3 of 3 items passed
           note: the deck ran on 286 of the die's 1426 windows; --seed draws others
           note: 273411 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN retry_decoder (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every other check (lock, size, design, structure, bench, coverage, equiv,
placement, grid, power, mutants, electrical, parasitics, corners, crossings,
exceptions, constrained, sdc, goals) passed. The rest are not applicable to
this block.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +32.3
     - +20.2
   * - func, TT
     - +137.7
     - +14.9
   * - func, FF
     - +193.9
     - +5.6
   * - shift, SS
     - +35.5
     - +20.2
   * - shift, FF
     - +193.9
     - +5.6

The clock check gives a skew of 64.2 ps within ``clk``, 30.1 ps of skew at
the port registers and a worst clock slew of 40.8 ps. The routing check
counts no router violation in 1,607,720 um of wire on M2 to M7. The
workload draws 119.3 mW, of which the SRAMs take 76.0 mW.

The RTL comparison is the one open item. It names the bits of the
detector's ``decision`` array, declared ``[31:3]``, from 0, while synthesis
keeps the declared indices, so it pairs ``decision[s][3]`` of the netlist
with the RTL's bit three stages along and finds no partner for the netlist's
bits 29 to 31. Its row in ``signoff/pending`` starts with ``tool:``. The
routed netlist is proved equal to the RTL from reset by the project's
equivalence job in its place. The DRC deck ran on a fifth of the die's
windows, as the command draws them, and the others were not run.

Own checks on the routed layout
-------------------------------

``make checks_routed`` and ``make eqcheck_routed`` on the same layout:

.. code-block:: text

   SLVT share 7.85%, limit 28%
   scan shift: all 8 chains pass, 3322 shifts
   bank report: all 8 banks within the plan's latency, no negative slack
   clock skew: the two trees are within the limit of each other
   Verdict: EQUIVALENT

The per-bank report gives 3 and 4 edges on reads and 4 and 3 on writes for
every bank. Its worst read setup slack is 147.7 ps at SS (bank 6) and its
worst write hold slack 6.8 ps at FF (bank 5). The mean arrival of
``axi_clk`` is 6.6 ps before that of ``clk`` at SS and 13.2 ps before it at
FF, against a limit of 44.5 ps.
