Run 13: port buffers and the ECO's view of the port budgets, toward release 1.2
================================================================================

Run 12 left three weaknesses in the layout of 1.2. The ECO's hold repair
had put cells between some sample inputs and their port buffers, the ECO's
repairs timed the port budgets against another register than sign-off
does, and the power of the spares had not been measured. Run 13 is the
layout built at commit 7ab123d from the RTL, outline and pins of run 12.
The trial builds A to G started from the same synthesis and floorplan.

Port buffers
------------

``scripts/check_port_buffers.py`` reads the routed netlist and requires
every input port but the clocks to drive the A pin of its own port buffer
alone, and every output port to be driven by the Y pin of its own port
buffer alone. On run 12's netlist it failed on 11 ports:

.. code-block:: text

   FAIL output ports not driven by a port buffer (3): s_axi_rresp[0] at _3423_/Y (BUFx2_ASAP7_75t_L),
        s_axi_rresp[1] at _3424_/Y (BUFx2_ASAP7_75t_L), scan_out[3] at load_slew20103/Y (BUFx2_ASAP7_75t_L)
   FAIL input ports that drive a cell other than a port buffer (8): smp_data[2] at hold21541/A (BUFx2_ASAP7_75t_L),
        smp_data[8] at hold25741/A (BUFx4_ASAP7_75t_L), smp_data[11] at hold23605/A (HB1xp67_ASAP7_75t_L), ...
   port buffer check failed, ports at fault: 11 (133 input and 118 output ports checked, of the inputs 10 listed
        as unread, clocks left out: clk and axi_clk)

The ECO's hold repair had buffered the net between eight sample inputs and
their port buffers (six delay cells and two buffers, where the flow's own
summary named only the six delay cells). The three outputs had never had a
port buffer: the flow gave one only to a port whose net reached a cell
that was not a buffer, and these were driven by a buffer of synthesis
(``s_axi_rresp`` is a copy of ``s_axi_bresp``) or of repair.

Fix, in ``flow/port_buffers.tcl``:

* Every signal port but the clocks gets a port buffer, unless its net
  reaches only its own port buffer already, or no cell at all (the ten
  inputs that the RTL leaves unread, listed in
  ``scripts/unread_inputs.tsv``).
* The net between each port and its buffer is marked dont_touch, so every
  repair from placement on works behind the buffer. The ECO counts these
  nets again: 241 in run 13.

Repair's view of the port budgets
---------------------------------

The constraints refer each port budget to the register whose clock arrival
lies nearest the mean, chosen when they are read. With both corners
loaded, as in the ECO's repairs, that is the register nearest both means.
Timed so, run 12's final layout read the setup of the decoded outputs
18 ps better than a session of the slow corner alone:

.. code-block:: text

   group          check          repair  one corner
   sample_ready   setup slow      72.51       54.60
   decoded_out    setup slow      92.47       74.56
   scan_out       setup slow     201.43      193.72

``flow/port_budgets.tcl`` now refers each ``-max`` budget in the repair
session to the register that a slow session takes, and each ``-min``
budget to the one that a fast session takes. The timer applies a ``-min``
budget to late paths too, which is harmless where the ``-max`` budget is
larger, but the reset budgets of 0 for both sides read 5 ps worse in trial
A. A budget without ``-max`` or ``-min`` therefore keeps the slow
register alone; only the resets have one, and their hold is false. In
trial C the repair read the sample inputs' setup 15 ps worse than a session
of one corner, because the repair session timed the inputs of a gate that
carry one signal as switching together, while sign-off and the final
timing take each input alone. The ECO's hook now times them alone as well.

``make route`` writes the repair's port slacks on the routed database
(``eco_repair_ports.tsv``), times the same database a corner a session
(``flow/port_timing.tcl``), and fails if setup at SS or hold at FF of any
port group differs by more than 1 ps. Run 13:

.. code-block:: text

   group          check          repair  one corner    final
   sample_in      setup slow     202.14      202.14    99.28
   sample_in      hold fast       16.49       16.49    17.51
   sample_ready   setup slow     156.12      156.12   111.14
   sample_ready   hold fast       83.71       83.71    90.09
   decoded_ready  setup slow      11.97       11.97    32.51
   decoded_ready  hold fast       28.67       28.67    30.40
   decoded_out    setup slow     150.90      150.90   125.18
   decoded_out    hold fast       21.97       21.97    27.15
   axi_in         setup slow     582.24      582.24   582.05
   axi_in         hold fast       13.07       13.07    13.09
   axi_out        setup slow     588.55      588.55   588.55
   axi_out        hold fast       40.93       40.93    40.90
   scan_in        setup slow     122.03      122.03   123.63
   scan_in        hold fast       20.13       20.13    21.63
   scan_out       setup slow     164.74      164.74   166.16
   scan_out       hold fast       25.34       25.34    26.64
   reset          setup slow      59.00       59.00    60.81
   reset          hold fast           -           -        -
   9 port groups agree within 1.0 ps

The repair's columns are read before it changes anything, beside sessions
of one corner on the same database; the final column is the final timing
of the layout after both ECO rounds. The second round found nothing under
the margins and changed no cell, so its DEF equals the first round's and
its view before repair is a view of the final layout. That view
(``eco2_repair_ports.tsv``) equals the final timing in every group, to
the hundredth of a ps. The repair's hold at SS and setup at
FF refer to the other corner's register and are not compared.

The tree and global-route stages still repair with one register for both
corners. Their timing is an estimate before routing, and the ECO repairs
the routed layout.

Two ECO rounds
--------------

Trial A repaired hold to 12.8 ps on the ECO's own view, and the final
extraction read +1.0 ps at FF at an SRAM write-data pin
(``u_buffer[1].u_half[1]``, ``wd_in[222]``). The round judges the wires of
its own hold buffers by estimate. The ECO now runs twice: the second round
reads the first round's layout with its extraction, repairs the limits,
setup and hold that lie under the margins, and routes the changed nets
again. It gives no slack back.

The router's hold repair also pads ends that meet the margin narrowly, for
coupling that sign-off does not time: in trial D the second round added
627 buffers although every end met hold by 14 ps. Both rounds now add hold
cells only where the 12 ps margin is missed.

Power recovery
--------------

Trial F came into the ECO with setup at +12 ps at SS, under the 25 ps
margin, since its routing differed from run 12's (+15.1 ps after detailed
routing against +35.7) and the decoded-stream input's budget now reads as
sign-off reads it. The power recovery resized 12,030 cells and then took
all of them back, because setup missed the margin afterwards:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
      0 |       0 |       0 |        0 | ... |   11.971 |      -14.1 |    2
     3f |       0 |   12030 |        0 | ... |   22.435 |      -18.6 |   20
  final |       0 |       0 |        0 | ... |   11.971 |        0.0 |    0

The layout kept the cells that the tree and global-route repairs had moved
to SLVT, 8.72% of the cells against 3.52% in run 12. In trial G the ECO
repaired setup to the margin before the recovery: it came in at +26.3 ps,
the recovery's last step left +21.0 ps, and all of its 12,044 changes were
taken back again. Run 12 had come into the recovery at +35.7 ps. The first
round now repairs setup to 10 ps over the margin before the recovery, which
then kept 11,894 changes (5,690 to smaller cells, 5,071 to a slower Vt) and
ended at +25.1 ps:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
      0 |       0 |       0 |        0 | ... |   35.965 |        0.0 |    0
     3f |       0 |   11894 |        0 | ... |   25.067 |        0.0 |    0

Trial builds
------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup SS (ps)
     - hold FF (ps)
     - cells (spares)
     - result
   * - A
     - port nets kept, budgets by corner, one ECO round
     - +22.9
     - +1.0
     - 130,986 (2,708)
     - hold missed at an SRAM pin; the reset budgets 5 ps apart
   * - C
     - every port buffered, two ECO rounds
     - +25.9
     - +14.1
     - 132,197 (2,870)
     - sample inputs' setup 15 ps apart (gate inputs timed together)
   * - D
     - gate inputs timed alone in the repair
     - not timed
     - not timed
     - 132,073 (2,870)
     - 627 padding buffers in the second round
   * - E
     - hold cells only where the margin is missed
     - +25.9
     - +12.1
     - 128,164 (2,870)
     - port buffers on the ten unread inputs
   * - F
     - unread inputs left without a buffer
     - +26.3
     - +12.1
     - 128,491 (2,762)
     - power recovery taken back in whole, SLVT 8.72%
   * - G
     - setup repaired to the margin before power recovery
     - +26.2
     - +12.1
     - 128,491 (2,762)
     - power recovery taken back in whole again
   * - run 13
     - setup repaired to 10 ps over the margin before power recovery
     - +25.5
     - +12.0
     - 128,463 (2,762)
     - every check below passes

The figures are the flow's final timing, a corner a session. Trial B was
stopped at its clock tree.

Results
-------

.. list-table:: Run 13 against release 1.1 (run 11) and run 12, the flow's figures
   :header-rows: 1

   * - figure
     - 1.1
     - run 12
     - run 13
   * - routed cells, spares apart
     - 131,960
     - 128,686
     - 125,701 (128,463 with 2,762 spares)
   * - cell area, spares apart
     - 20,337.9 um2
     - 20,218.5 um2
     - 20,008.8 um2 (20,328.9 with 320.1 um2 of spares)
   * - setup ``clk`` at SS, hold ``clk`` at FF
     - +24.8 ps, +13.0 ps (both corners in one session)
     - +24.2 ps, +12.3 ps
     - +25.5 ps, +12.0 ps
   * - hold ``axi_clk`` at FF
     - not recorded
     - +14.1 ps
     - +12.4 ps
   * - slew and capacitance violations on the final extraction
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
   * - ports without a port buffer of their own
     - not checked
     - 11
     - 0
   * - LEF abstract
     - unchanged from 1.0
     - byte-identical to 1.1's
     - byte-identical to 1.1's

The spare stage placed 102 groups (100 in run 12), since the number added
for reach follows the placement: 2,762 cells and 320.1 um2, 1.63% of the
standard-cell area, every cell within 34.1 um of a group centre. The 204
spare flops take their clock 304.4 to 336.6 ps after the ``clk`` port at
SS.

The project's checks on the routed layout passed (``make checks_routed``):
SLVT 3.72% with the spares apart; every group of spares complete; the
shift simulation of all eight chains (3,322 shifts); the per-bank report,
with every bank at 3/4 read and 4/3 write edges, the worst read setup
+52.7 ps at SS (bank 7) and the worst write hold +12.3 ps at FF (bank 3);
the clock skew check, the tree means 8.7 ps apart at SS; clock gating
94.42% with 204 spare flops apart; scan share 24,510 of 24,510; the port
buffers; the abstract's pins; and the timing models within 2.0 ps of flat
timing. The routed netlist is equivalent to the RTL from reset (``make
eqcheck_routed``).

Trial patch
-----------

``eco/revision_01.patch`` was applied to run 13 as to run 12:

.. code-block:: text

   spares used                  1 spare_revision_0_high
   cells added                  0
   cells removed                0
   cells resized                0
   cells moved                  0
   nets changed by the patch    2
   nets whose wires differ      2 (2 of the patch, 0 others)
   router markers               0
   antenna violations           0
   run time                     35 s (reading and checks 14 s, detailed route 9 s)

Run 12's patch took 27 s with the same figures. The ID read of the
patched netlist gave 0x5244_0101 and that of run 13's netlist 0x5244_0100,
and run 13's netlist failed the read with the patched value
(``make metal_change_sim``). Sign-off's frozen check of the patched layout
against run 13 (``make metal_change_frozen``, 491 s) passed its four items,
base layers, pins, pin order and outline, each with 0 changes, and counted
1 cell added (the spare tie put into use) and 2 nets rerouted, as on
run 12.

Sign-off
--------

Sign-off's slack, electrical and power checks ran on run 13 with
``--only`` and an output folder of their own, not as a release run. The
frozen check above and the bench and early targets of a clean clone ran
beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3473 s
   PASS  slack        36 of 36 items passed, 3476 s
   PASS  power        4 of 4 items passed, 4406 s
   figures: power_mw=117.81 period_ns=0.889 setup_slack_ns=0.025672 hold_slack_ns=0.012038

Setup is +25.7 ps at SS (a decoder lane input) and hold +12.0 ps at FF (a
syndrome scan input) in both modes, ``shift`` setup +62.6 ps at SS, and the
worst output hold +45.7 ps. The flow's final timing read +25.5 and
+12.0 ps. The worst slew is 269.4 ps against 320 ps, and no port meets
logic without a buffer. The power on the workload is 117.81 mW, so the
power set by the design is 57.81 mW, within the 58.1 mW that 1.2 allows
(57.58 mW in 1.1).

.. list-table:: Power by group (mW), ``make power_groups`` with the routed netlist
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock buffers
     - 685
     - 9.87
   * - clock gates
     - 4,026
     - 4.85
   * - flip-flops
     - 24,512
     - 12.80
   * - hold buffers
     - 5,490
     - 0.42
   * - other buffers
     - 27,750
     - 6.51
   * - logic
     - 63,230
     - 6.63
   * - SRAM views
     - 20
     - 13.47
   * - spares
     - 2,770
     - 0.47
   * - leakage of the other cells
     -
     - 2.79
   * - total
     - 128,483
     - 57.81

The spares take 0.47 mW. The 204 spare flops' clock pins take 0.29 mW,
the tree branches that reach them 0.18 mW (8 clock buffers that serve
spare flops alone, and a share by sink count of 78 leaf buffers that serve
both, 0.15 mW of the 0.18 being that estimate), and the tied gates' and
ties' leakage 0.003 mW. The spare flops stay plain sinks of the ``clk``
tree: behind a clock gate with its enable tied low they would save at
most the 0.47 mW less the gates' own clock pins, and the cap is met
without it.

Sign-off's record
-----------------

Sign-off's ``--record`` over the checks that give the recorded figures
(``--only bench,size,placement,routing,power,slack,constrained,exceptions``,
an output folder of its own, nothing else running) passed its eight checks
on run 13 and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 81 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  placement    4 of 4 items passed, 1501 s
   PASS  slack        36 of 36 items passed, 3871 s
   PASS  exceptions   3 of 3 items passed, 6205 s
   PASS  constrained  19 of 19 items passed, 6206 s
   PASS  power        4 of 4 items passed, 6814 s
   PASS  routing      6 of 6 items passed, 7500 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table:: Recorded figures, run 10 (1.1) and run 13
   :header-rows: 1

   * - figure
     - run 10
     - run 13
   * - ``synth_cells``
     - 109,867
     - 109,481
   * - ``cell_area_um2`` (spares included in run 13)
     - 20,337.8
     - 20,328.9
   * - ``setup_slack_ns``
     - 0.025310
     - 0.025672
   * - ``hold_slack_ns``
     - 0.011006
     - 0.012038
   * - ``power_mw``
     - 117.578
     - 117.806
   * - ``wire_length_um``
     - 1,548,870
     - 1,546,030
   * - ``timed_endpoints``
     - 112,106
     - 112,104
   * - ``bench_cycles``, ``bench_trial_slack_cycles``
     - 39,165, 10
     - 39,165, 10

The slack, power and timing figures equal those of the earlier
``--only slack,electrical,power`` run on run 13. The routing check found
0 open signal nets of 131,662, no short, no rule violation and no net
above M7, with 1,485,199 vias.

Drawing check
-------------

The drawing check ran on run 13 with seeds 1, 2 and 3, one at a time and
alone, each in an output folder of its own (``--only drc --seed N -j 12``).
None found a marker outside the 16 rules that stock blocks break:

.. code-block:: text

   seed 1   PASS  drc  3 of 3 items passed, 1878 s   265,167 markers in the stock rules
   seed 2   PASS  drc  3 of 3 items passed, 1920 s   265,165 markers in the stock rules
   seed 3   PASS  drc  3 of 3 items passed, 1676 s   270,902 markers in the stock rules

Each held the GDS to the database first (0 wires, vias or pins missing, 0
cells differing). ``scripts/drc_windows.py`` over these three draws and the
default draw of 1.1's release run:

.. code-block:: text

   default: 286 windows, 285 distinct
   seed1: 286 windows, 284 distinct
   seed2: 286 windows, 281 distinct
   seed3: 286 windows, 283 distinct
   all draws: 596 distinct windows

The script knows a window by the median centre of its clip's layers, which
follows what the clip holds, so a window of the same place can read a
different centre on another layout: run 11's four draws read 547. 596 of the
die's 1,426 windows is 42% by this count.

Clock gating check
------------------

The clock gating check put each ungated register into the first row of
``scripts/ungated_registers.tsv`` that matched it, and four rows matched a
whole unit (``u_output_stream.*``, ``u_ranker.*``, ``u_retry_sequencer.*``
and ``u_sample_store.*``), so any register of those units that a netlist
left ungated passed under the reason of a flag. Whether synthesis gates the
ranker's 1,472 entry bits depends on the slack of their load enables, which
come from the insertion compare chain; run 13 gates them, and a netlist
that did not would have passed. The gated share was printed but compared
with nothing.

The check now fails on a row that also matches a gated register, and on a
gated share below 94.42% at two decimals (``--floor``). Run on run 13's
routed netlist (rebuilt by the release checkout, the SHA-256 that the
release notes give), the old table failed on eight rows: the four above and
four narrower ones that also covered gated data (``rank_*`` in the control
registers took the 22 ``rank_entry`` bits, ``compare_*`` in the engines 112
bits of ``compare_rel`` and ``compare_select``, ``*_engine`` and the lane
buffer's ``*_q[*]``). Those rows are replaced by 35 rows that name the
registers ungated in run 13, each with the reason read from the RTL. Every
one is a flag, strobe or pulse that loads every cycle or has a one-bit
enable, so none is a miss of the target.

.. code-block:: text

   all                                      24512   23144   94.42%
   24512 registers, of which 2 are latches, 222 on axi_clk, 24290 on clk
   spare flops left out of the share: 204 (spare cells for metal-only changes, outputs open), 204 on clk
   20 of 20 macros clocked through a clock gate
   clock gating: 94.42% of the registers gated, at least 94.42%, every ungated register listed in a group that matches no gated one, 204 spare flops apart

Exactly, run 13 gates 94.4190% and 1.0 (run 9) gated 94.4193% (23,145 of
24,513): one gated register fewer in run 13, and equal at two decimals, the
precision of 1.0's recorded figure, which the floor takes.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 08d3c9f,
which builds the layout of run 13, alone on the machine, gave SIGNOFF PASS
in 102 minutes: about 12 for the layout at four threads and 5,414 s for
sign-off. The checkout was left as cloned, and the GDS, netlist and SPEF
that it rebuilt have the sizes and SHA-256 sums that the release notes
give for 1.2 (``make view_sums``).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  gatesim      22 of 22 items passed, 1190 s
   PASS  rtl          6 of 6 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1742 s
         note: the deck ran on 286 of the die's 1426 windows; --seed draws others
         note: 265445 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 1928 s
   PASS  slack        36 of 36 items passed, 3146 s
   PASS  clocks       16 of 16 items passed, 4456 s
   PASS  ir           2 of 2 items passed, 4927 s
   PASS  routing      6 of 6 items passed, 5414 s
   SIGNOFF PASS retry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that had not run on run 13 before read as follows. Static IR
drop is 1.83% (12.8 mV, at the ranker's SRAM) on VDD and 1.45% (10.1 mV,
at a clock leaf buffer) on VSS, against 3%; 1.1 read 1.83% and 1.36%. The
clock check gives a skew of 59.6 ps within ``clk`` (45.8 ps in 1.1), a
port register skew of 18.3 ps at SS against 44.5 ps (21.5 ps in 1.1) and
a worst clock slew of 40.3 ps at TT against 60 ps (39.6 ps in 1.1). LVS
found no open in 131,664 nets, no short and every one of the 255 port
labels on its pin. Gate-level simulation passed all eleven runs on the
synthesized and the final netlist from four start states. The default
draw of the drawing check gave no marker outside the 16 stock rules on its
286 windows (285 distinct by their centres), with 265,445 in those. The
slack, power and record figures equal those of the record run above. The
skew within ``clk`` grew by 13.8 ps against 1.1; it has no limit of its
own, and the port registers, whose skew the budgets depend on, lie closer
to the mean than in 1.1.

To see where the skew grew, 1.1's layout was rebuilt from a clean checkout
of 9d9ae84 (``make route``, 17 minutes; its clock skew check reads the
means 2.8, 10.0 and 16.6 ps apart and a phase error of 38.0 ps at FF, as
1.1's notes give), and the latency at SS of every ``clk`` register clock
pin was dumped from both layouts with the clock skew check's own timing
set-up:

.. list-table:: ``clk`` latency at SS (ps), register clock pins
   :header-rows: 1

   * - layout
     - least
     - 1st percentile
     - median
     - 99th percentile
     - most
   * - 1.1 (run 11)
     - 306.1
     - 309.9
     - 320.7
     - 341.6
     - 350.0
   * - 1.2 (run 13)
     - 281.6
     - 297.2
     - 308.0
     - 324.9
     - 343.4

The bulk of the tree arrives 12.9 ps earlier on average (the registers of
both layouts compared one by one), and its middle 98% is narrower than in
1.1. The spread grows at the tails: the latest sinks, the address
registers of banks 3 and 4, still arrive at 343 ps as in 1.1, while the
earliest, lane 48's and lane 16's input registers and three SRAM clock
pins, arrive 22 to 48 ps earlier than in 1.1. Why the tree builder left the bank
address registers late has not been traced.

The clips of seeds 1 to 3 are build outputs that are no longer at hand, so
the windows of this default
draw have not been added to the count of 596 distinct windows above, which
took 1.1's default draw in its place.

``make checks_routed`` on the release checkout's build, with the clock
gating check of the section above, passed in 2.5 minutes: SLVT 3.72%,
every spare group complete, the shift simulation of all eight chains, the
per-bank report, the clock skew check (phase error at FF 19.8 and
29.2 ps, as before), clock gating 94.42%, scan share 24,510 of 24,510, the
port buffers, the abstract's pins and the timing models.
