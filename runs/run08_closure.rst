Runs 8 and 9: frozen outline, RTL comparison, notch, hold margin, release
=========================================================================

Run 7 left the RTL comparison open and several weaknesses that a top level
would not accept: hold at the fast corner met by 5.6 ps, the router reported
102 markers at the notch, and the drawing check had drawn a fifth of the
die. Run 8 is the layout built at commit 0a88c9e from a clean checkout by
``make signoff`` and its full sign-off run, which stopped after 25 of its
checks (macros and routing unfinished). Run 9 is the layout built at commit a7cd23e, its recorded sign-off
checks, the release run on it, and two more drawing checks.

Outline
-------

The floorplan took its outline from the synthesized netlist at every run.
The bounding box (452.79 x 301.86 um) and the notch's inner corner
(271.674, 150.93) are now fixed in ``flow/settings.tcl``, the floorplan only
reports utilization against them (45.88%), and the floorplan check fails when
the die differs from them. The locked limits bound the die area by the same
box (136,680 um2), and sign-off reads 136,679 um2.

RTL comparison
--------------

The comparison pairs registers by name and numbers the bits of an array from
0, while synthesis keeps the declared indices. ``sova_engine`` declared its
register exchange as ``decision [31:3]`` and ``reliability [8][31:3]``:

.. code-block:: text

   note: 2280 registers of the RTL have no partner: u_joint_detector.engine[1].u_sova.reliability[7][161], ...
   note: 2312 registers of the final netlist have no partner: scan_lockup_0, scan_lockup_1,
         u_joint_detector.engine[0].u_sova.decision[0][29], ...

Both arrays are now declared from 0 (``[28:0]``), every index moved by 3 and
nothing else changed. Synthesis gives the same cell area (16,836.5 um2), the
placed and the routed netlists are proved equal to the new RTL, and the
check passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
         note: not a full proof: 18 of 76587 compare points rest on 20000 random cycles

The ``tool:`` row is removed from ``signoff/pending``.

Router markers at the notch
---------------------------

Every one of the 102 markers was a pin of the sample stream against an
unnamed obstruction, one short and one end-of-line spacing for each pin:

.. code-block:: text

   violation type: Short
     srcs: net:smp_data[0] obstruction:
     bbox = (271.6730, 160.8960) - (271.6750, 160.9200) on Layer M4
   violation type: Lef58SpacingEndOfLine
     srcs: net:smp_data[0] obstruction:
     bbox = (271.6740, 160.8560) - (271.6740, 160.9600) on Layer M4

The router takes the region outside a polygon die as an obstruction on every
routing and cut layer, and models nothing beyond the outer edges of the die.
A pin that ends on the notch's edge, as planned, touches that obstruction. On
a small L-shaped test layout, moving the pin to M3, M5 or M6, changing its
length, pulling it 1 or 24 nm back from the edge, and a rectangular die with
the notch as plain blockages all left the markers (or added others). While
the router runs, ``flow/notch.tcl`` now gives it the bounding box as the die
and the notch as routing and cut blockages that keep the usual spacing, except
in a band of one wide-metal spacing (72 nm on M4) around each pin end. The L
is put back before the database is written. Detailed routing and the ECO
stage now end with no marker, at the same slack. Rechecked with the L
restored, the router finds the 102 pin contacts and nothing else, so no wire
came nearer the notch than before. The drawing check on the strip along the
notch edge found only the stock rules that it found before.

Hold and setup margins
----------------------

The ECO stage now reads and repairs hold with ``scan_en`` free, so the
shift paths into the scan inputs count, and repairs setup to 25 ps. Run 8
repaired hold to 13 ps. Its sign-off run passed every check that it
finished (25, the RTL comparison among them) before the machine ran out of
memory with two other runs beside it, and read setup +33.8 ps at SS and hold
+9.0 ps at FF. The worst hold path ended at an SRAM:

.. code-block:: text

   Startpoint: u_ldpc_decoder.u_bank[7].bank_write_data_q[22]$_DFFE_PP_
   Endpoint: u_ldpc_decoder.u_bank[7].u_memory.u_macro
     0.2280 ^ u_ldpc_decoder.u_bank[7].u_memory.u_macro/clk (fakeram_256x128)
     0.0500    library hold time
     0.0090    slack (MET)

The layout tool read the same pin at +13.7 ps. Sign-off's own extraction of
the macro's clock net puts its clock 4.7 ps later, and a path between
registers read 3 ps worse as well. For run 9 the ECO stage repairs hold to
15 ps, and while it reads and repairs hold the SRAM clock pins carry 7 ps
more hold uncertainty. Sign-off's timing on that layout then read hold
+14.2 ps at FF and setup +33.8 ps at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup ``clk`` SS (ps)
     - flow hold ``clk`` FF (ps)
     - sign-off setup SS / hold FF (ps)
     - cells after the ECO stage
     - router markers
   * - run 7
     - +25.1
     - +6.8
     - +32.3 / +5.6
     - 137,521
     - 102
   * - run 8, hold to 13 ps
     - +25.1
     - +13.0
     - +33.8 / +9.0
     - 143,983
     - 0
   * - run 9, hold to 15 ps, SRAMs 7 ps more
     - +25.1
     - +15.1
     - +33.8 / +14.2
     - 146,522
     - 0

Before the ECO stage both layouts had 137,893 cells and read +19.6 ps of
setup and +5.4 ps of hold. The stage of run 9 added 8,629 cells, nearly all
of them hold buffers.

Sign-off of run 9
-----------------

The layout built at a7cd23e was rebuilt from a clean checkout (the same
DEF, byte for byte, as the working layout), and its figures were recorded
by a sign-off run of the checks that give them. Every one passed:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  routing      6 of 6 items passed
   figures: bench_cycles=39165 bench_trial_slack_cycles=10 synth_cells=1.0987e+05 die_area_um2=1.3668e+05
   core_area_um2=1.3668e+05 cell_area_um2=21849 wire_length_um=1.6275e+06 power_mw=119.67 period_ns=0.889
   setup_slack_ns=0.033804 hold_slack_ns=0.014206 timed_endpoints=1.1211e+05 exceptions=6 ...

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +33.8
     - +149.5
     - +201.8
     - +23.4
     - +20.5
     - +14.2
   * - ``shift``
     - +54.4
     - +149.5
     - +202.2
     - +23.4
     - +20.5
     - +14.2

Slacks are in ps. Power on the workload is 119.7 mW at TT, of which the
SRAMs take 76.1 mW (an estimate, from their views), the clock network
14.9 mW and leakage 2.9 mW. The routed wire is 1,627,502 um on M2 to M7, with
none on M8 or M9 and no router violation.

Release run
-----------

The release run was made with ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of aa56abd, whose layout equals that of a7cd23e (the same DEF
and, with the GDS now written without time stamps, the same GDS as the
working build), alone on the machine after the first attempt was stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 286 of the die's 1426 windows; --seed draws others
         note: 277110 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS retry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

Static drop on the workload at TT is 1.83% (12.8 mV) on VDD, at the
ranker's SRAM, and 1.37% (9.6 mV) on VSS. The clock check reads 48.9 ps of
skew within ``clk``, 23.9 ps at the port registers and a worst clock slew of
40.1 ps. Coverage is 99.86% of lines and 99.87% of branches.

Drawing check
-------------

Sign-off draws 286 of the die's 1,426 windows of 10 um, favouring those
that hold more wire, and ``--seed`` draws others. Each draw ran on the final
layout, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - markers outside the stock rules
     - markers in the stock rules (not judged)
   * - 0 (release run)
     - 286
     - 0
     - 277,110
   * - 1
     - 286
     - 0
     - 271,374
   * - 2
     - 286
     - 0
     - 274,966

Because the draw is weighted by wire density, the draws overlap. Reading
the windows' positions from their clip files, seeds 1 and 2 together
covered 430 distinct windows, and all three about 497 (35% of the die),
not the half that was aimed at. The other windows, mostly over the SRAMs
and the sparser edges of the die, were not drawn; at this rate of overlap
about five more seeds would be needed to reach half.

Worst endpoints
---------------

``make worst_endpoints`` times the routed netlist with sign-off's own
parasitics of run 9, one session a mode and corner. Ten worst setup
endpoints at SS and hold endpoints at FF in the functional mode:

.. code-block:: text

   func mode, setup at SS, worst slack 31.8 ps against 33.8 ps in sign-off

         slack  limit        stages   nets    skew  start unit                 end unit                   endpoint
    1     31.8  logic depth      23     2%   -50.7  u_joint_detector           u_joint_detector           u_joint_detector.engine[0].u_sova.error_saturated[5]/D
    2     33.2  logic depth      25     2%   -45.7  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.error_saturated[3]/D
    3     33.2  logic depth      23     0%   -59.5  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][2]/D
    4     33.4  logic depth      21     3%   -50.7  u_joint_detector           u_joint_detector           u_joint_detector.engine[0].u_sova.error_saturated[2]/D
    5     34.0  logic depth      23     0%   -59.5  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][3]/D
    6     34.2  logic depth      23     0%   -59.5  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][1]/D
    7     34.4  logic depth      23     0%   -59.5  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][4]/D
    8     34.4  logic depth      23     0%   -59.5  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][0]/D
    9     36.2  logic depth      23     0%   -53.6  u_joint_detector           u_joint_detector           u_joint_detector.engine[0].u_sova.compare_rel[7][0]/D
   10     36.8  logic depth      22     0%   -59.4  u_joint_detector           u_joint_detector           u_joint_detector.engine[1].u_sova.compare_rel[1][5]/D

   func mode, hold at FF, worst slack 14.2 ps against 14.2 ps in sign-off

         slack  limit        stages   nets    skew  start unit                 end unit                   endpoint
    1     14.2  clock skew        1     0%    30.8  decoder bank 1             decoder bank 1             u_ldpc_decoder.u_bank[1].bank_write_data_q[13]/SI
    2     14.2  clock skew        1     1%    33.8  decoder bank 3             decoder bank 3             u_ldpc_decoder.u_bank[3].bank_write_data_q[30]/SI
    3     14.5  clock skew        1     1%    31.5  decoder bank 4             decoder bank 5             u_ldpc_decoder.u_bank[5].bank_new_sign_q[3]/SI
    4     14.5  clock skew        1     1%    32.1  u_output_stream            u_output_stream            u_output_stream.dec_data[6]/SI
    5     14.5  clock skew        1     0%    29.4  decoder bank 5             decoder bank 5             u_ldpc_decoder.u_bank[5].bank_read_data_q[52]/SI
    6     14.6  clock skew        1     1%    30.3  decoder bank 4             decoder bank 7             u_ldpc_decoder.u_bank[7].bank_new_sign_q[1]/SI
    7     14.7  clock skew        1     1%    32.0  decoder syndrome           decoder syndrome           u_ldpc_decoder.u_syndrome.slice_q[30][62]/SI
    8     14.7  clock skew        3     1%    34.9  u_output_stream            u_output_stream            u_output_stream.read_pair[2]/D
    9     14.7  clock skew        1     1%    34.6  decoder bank 5             decoder bank 5             u_ldpc_decoder.u_bank[5].bank_address_q[3]/SI
   10     14.7  clock skew        1     0%    29.5  decoder bank 4             decoder bank 6             u_ldpc_decoder.u_bank[6].bank_new_sign_q[8]/SI

Every setup path in the list lies in the detector's add-compare-select and
error logic, 21 to 25 cell stages with under 3% of the delay in wire, and
its capturing clock arrives 46 to 60 ps before the launching one, so logic
depth and skew within the detector's clock tree limit it. Nine of the hold
paths run in one stage from a flop's output into the next flop's scan input,
and the tenth has three stages. The capturing clock arrives 29 to 35 ps after
the launching one on each, so clock skew limits them, and the ECO stage's
buffers hold them at 14 ps. No path in either list ends at an SRAM pin. Path excerpts, for the worst of each
list:

.. code-block:: text

    1  from u_joint_detector.slot[0][0]/QN
           340.9           clock at the launching pin (u_joint_detector)
           396.0    +55.2  u_joint_detector.slot[0][0]/QN (SDFHx4_ASAP7_75t_SL), largest stage
          1119.7           u_joint_detector.engine[0].u_sova.error_saturated[5]/D, required 1151.5
    1  from u_ldpc_decoder.u_bank[1].bank_write_data_q[73]/QN
           190.7           clock at the launching pin (decoder bank 1)
           222.7    +31.9  u_ldpc_decoder.u_bank[1].bank_write_data_q[73]/QN (SDFHx1_ASAP7_75t_L)
           222.8           u_ldpc_decoder.u_bank[1].bank_write_data_q[13]/SI, required 208.6

The hold figures equal sign-off's (14.2 ps). The script's worst setup slack
is 31.8 ps against sign-off's 33.8 ps, and it reads the endpoint above at
31.8 ps where sign-off reads 39.9 ps, so its setup comparison fails on this
layout where it agreed within 0.3 ps on run 7. The cause is not found; the
setup list is given as the script read it.

Own checks on the final layout
------------------------------

.. code-block:: text

   SLVT share 6.29%, limit 28%
   scan shift: all 8 chains pass, 3322 shifts
   bank report: all 8 banks within 4 cycles and the plan's latency, no negative slack
   clock skew: the two trees are within the limit of each other
   clock gating: 94.42% of the registers gated, every ungated register listed
   scan share: 24510 of 24510 flops on 8 chains, 0 off them with a listed reason
   retry_decoder: 255 LEF pins against 255 DEF pins (253 signal, 2 supply), 40 obstructions against 1 notch rectangles, 0 faults
     worst setup difference -1.98 ps (smp_data[7] setup to clk, rise)     (timing models, each corner: 0 faults)
   Verdict: EQUIVALENT (routed netlist against the RTL, from reset)

What failed along the way
-------------------------

Run 8's sign-off run and the first release run of run 9 were both stopped by
the machine running out of memory, each while another sign-off run shared it
(the command's driver holds 22 to 24 GB on this design). Neither found a
fault before it stopped. The release run was then repeated alone.
