Run 10: area and power recovery, release 1.1
============================================

Release 1.0 (run 9, the layout of a7cd23e) met every timing target with
146,522 routed cells, of which 26,536 were hold buffers. This run finds
where those cells came from in the routed netlist of 1.0 and removes what
the design does not need. Run 10 is the layout built at commit 9d4cb34 from
the placement of 1.0, which did not change. The trial builds that decided
each step (A to F) started from the same placement.

Where the cells of 1.0 came from
--------------------------------

The hold buffers of 1.0 form 17,134 chains. Tracing each chain to the pins
that it drives gives:

.. list-table::
   :header-rows: 1

   * - end of the chain
     - chains
     - cells
   * - scan input (SI)
     - 13,147
     - 16,323
   * - flop data pin (D)
     - 1,886
     - 3,442
   * - logic before several endpoints
     - 1,341
     - 4,852
   * - SRAM data and address pins, output ports
     - 500
     - 1,171
   * - SI and logic
     - 254
     - 733

After the clock tree the fast corner read hold WNS -52.8 ps and TNS
-25.5 ns on ``clk`` (scan_en held at 0). The tree stage repaired hold with
scan_en held at 0, so the shift paths were left to the ECO on the routed
database, which padded them to its 15 ps margin.

Scan order
----------

The chains were stitched by location after global placement, out along the
lower half of a band and back along the upper half. With the tree built,
17,723 of the 24,510 links joined flops on different leaf nets. Timing the
links after the tree at FF with scan_en free showed why that matters: a link
within one leaf had a median hold slack of 19.2 ps (35 of 19,584 under
10 ps), a link across leaves 14.5 ps (1,267 of 4,918 under 10 ps). Across
leaves the clock paths part above the leaf, and 5% OCV on the parted
section is not taken back by the reconvergence credit.

``flow/scan_order.tcl`` now rewires each chain after the tree. A chain keeps
its flops, its two ends (so the scan pins stay where they are), its lockup
latch and the latch's neighbours, and each reset synchronizer keeps its
second stage behind its first. ``scripts/scan_order.py`` walks the rest
greedily: the next flop is the cheapest of a window of 400 ahead, by
distance plus 8 um for another leaf under the same parent net, 25 um for
another parent, and 1.5 um for each ps by which the next leaf's clock comes
later. The order of leaves alone (trial A) halved the leaf changes but
doubled the wire between neighbours and raised global-route congestion from
1,871 to 5,756 regions; the distance term brought the wire down:

.. code-block:: text

   leaf changes: 17723 before, 6108 after
   scan wire (distance between neighbours): 118352 um before, 54643 um after

The tree stage now repairs hold with scan_en free, so shift paths are
padded on estimated wires with room to place the cells, not in the routed
ECO.

Delay cells
-----------

Hold repair used buffers (BUFx2 and BUFx4) because the platform bars every
``*xp*`` cell. The library's delay cells (HB1xp67 to HB4xp67) give more delay
for less area (HB1xp67 0.058 um2 against 0.073 um2 for BUFx2), and
``flow/hold.tcl`` now allows them for hold repair alone at every stage. On the
same tree, the tree stage added 3,433 cells where it had added 6,711.

Extraction and hold margin
--------------------------

The ECO stage of 1.0 read its parasitics from the layout tool's own
extraction and added 7 ps of hold uncertainty at the SRAM clock pins, since
sign-off read an SRAM pin 4.7 ps worse. On one bank clock net (bank 7's
``fakeram_256x128``) the net itself agreed with sign-off's (278 against
283 ohm, a wire delay of 6.67 against 6.75 ps); the error grew along the
trunk, whose nets the layout tool's extraction read up to a tenth lighter
from the same rules file (``clknet_0_clk`` 16.2 against 17.3 fF,
``clknet_leaf_10_clk`` 37.0 against 38.6 fF). Changing its extraction
settings did not close the gap. ``flow/extract.tcl`` now extracts the routed
DEF with OpenROAD, which sign-off runs too; on the layout of 1.0 its SPEF
equals sign-off's but for the date line, every SRAM clock pin arrives as in
sign-off (mean error 0.00 ps, largest hold difference 0.74 ps at
``check_store[0]``), and the timer fed sign-off's SPEF reproduces its hold
figure (14.20 ps). The ECO, its final timing, the hand-off SPEF, the per-bank
report and the clock skew check read that SPEF, and the extra SRAM hold
uncertainty is gone.

The ECO margin had been 5 ps above the target to cover the extraction
difference. Only the cells that the round adds are now judged on other
wires than sign-off's (estimated ones, which read their hold up to 2 ps
better than once extracted), so hold is repaired to 12 ps in place of 15.

``make worst_endpoints`` read the functional setup 2 ps below sign-off
because the layout tool's timer takes the inputs of a gate that carry one
signal as switching together, and sign-off's timer takes each alone. The
lists, the per-bank report and the ECO's final timing now time inputs
alone; on the layout of 1.0 the setup then reads 33.84 ps against sign-off's
33.8 ps (31.83 before).

Functional hold
---------------

The 400 worst hold ends after the tree (FF, before repair) were SRAM write
data and address pins (211), lane-core registers (about 110), the sample
inputs (40) and single registers elsewhere. Two causes stand out:

* The sample inputs' hold counts from the mean clock arrival, and their
  capture registers sit behind clock gates whose own delay is up to 48 ps at
  FF, so they are clocked up to 60 ps after the mean. The launch of a port
  path has no reconvergence credit, so 5% OCV on the shared trunk (104.0
  against 118.6 ps at the trunk's last buffer) counts in full.
* The SRAMs' typical-only views ask about 50 ps of hold at their data pins
  at every corner.

The layout tool removes common-path pessimism as sign-off does (same pin).
These ends keep their cells: 3,580 cells at flop data pins and 2,279 at SRAM
pins and ports in run 10.

Inverters after QN
------------------

Every register maps to DFFHQN and then SDFH, which have only QN. Of the
10,971 inverters behind a QN in the synthesized netlist, 3,435 drive only
logic, 3,359 drive logic while QN also drives loads directly (both
polarities are read), 2,086 drive flop data pins, about 1,000 drive SRAM
data pins (``bank_write_data_q`` into the banks), about 100 are the port
buffers of register outputs, and a few drive clock gate enables and SRAM
controls. Only a register that stores the complement of its RTL value
removes the ones at flop and SRAM pins. Synthesis flips registers only under
its free register policy without kept registers: that netlist had 8,978
inverters behind QN (6,583 registers flipped, 164 merged), and sign-off's RTL
comparison on it (placed, ``--only rtl`` with its own output folder) failed:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3801 s
     fail outputs: 2 of 110 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
     fail registers: 17201 of 21672 registers' next states differ from the RTL ...

so the registers keep their polarity. The free policy with registers kept
gave 782 fewer inverters for 30 um2 more area, and was not taken.

Other buffers
-------------

Of the repair buffers of trial D, 2,616 (rebuffer and load_slew buffers)
sat on paths with over 150 ps of setup slack at SS. Removing them after the
tree (trial E) made slew repair insert 1,842 buffers in 1,327 nets and
hold repair 1,956 more, for 2,038 cells more after the tree, so they stay:
they serve fanout and slew, not the slack. The ECO round instead gives spare
slack back by resizing (``repair_timing -recover_power``): on one routed
trial database it resized 11,606 cells, 5,714 down and 4,930 to a slower
threshold voltage, for 201 um2 less area.

Clock network
-------------

The ``clk`` tree has six buffer levels above the 4,006 clock gates (root,
three trunk levels and two leaf levels), 62.8 mm of wire, and an insertion
delay of 312 to 350 ps at SS. Clock buffers take 9.6 mW and clock gates
5.2 mW, most of it switching the tree's wire. Trees built from the same
placement with larger sink clusters (64 sinks, 80 um) and a 80 ps slew aim
cut the wire by 3% and the estimated clock power by 3.6%, so the tree was
left as it was. The two ungated register groups each have an enable that
reads a register of the other clock (``rank_reply_toggle`` for
``s_axi_rdata`` and ``response_code``; ``rank_request_toggle`` against
``rank_request_seen`` for ``rank_index``), and synthesis keeps such an enable
as a multiplexer; with same-clock enables in a copy of the RTL all 40 bits
were gated. The RTL is frozen, so they stay ungated.

Trials
------

Each trial started from the placement of 1.0. Slack is the flow's own
timing after the ECO (trial A on the layout tool's extraction, the others
on ``flow/extract.tcl``'s), setup on ``clk`` at SS and hold at FF; power is
sign-off's less the SRAM model's 60 mW.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells after the tree
     - final cells
     - hold cells
     - cell area (um2)
     - setup, hold (ps)
     - power (mW)
   * - 1.0
     - run 9
     - 132,187
     - 146,522
     - 26,536
     - 21,849
     - +25.1, +15.1
     - 59.67
   * - A
     - scan order, delay cells, ECO resizing
     - 123,603
     - 135,866
     - 15,224
     - 20,585
     - +24.6, +15.0
     - 57.75
   * - B
     - A, hold margin 15 ps from the tree on
     - 126,845
     - 136,224
     - 15,417
     - 20,601
     - +24.5, +16.2
     - not run
   * - C
     - A, OpenROAD extraction in the ECO, no SRAM allowance
     - 123,603
     - 135,987
     - 15,345
     - 20,573
     - +25.0, +15.5
     - not run
   * - D
     - C, ECO hold margin 12 ps (run 10)
     - 123,603
     - 131,959
     - 11,317
     - 20,338
     - +25.1, +13.0
     - 57.58
   * - E
     - D, spare repair buffers removed after the tree
     - 125,641
     - not routed
     -
     -
     -
     -

Trial B shows that a larger margin before routing does not spare the ECO's
cells: the estimated wires read hold up to 14 ps better than the extracted
ones at the ends that the ECO repairs.

In run 10 the hold cells end at scan inputs (4,419 chains, 4,783 cells, all
but 121 of them where a chain changes leaf), flop data pins (2,096 chains,
3,580 cells), SRAM data and address pins and ports (1,451 chains, 2,279
cells) and logic (317 chains, 584 cells).

Sign-off
--------

Sign-off's ``--record`` over the checks that give the recorded figures
(bench, size, placement, routing, power, slack, constrained, exceptions) ran
on the layout of run 10 and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1957 s
   PASS  slack        36 of 36 items passed, 5349 s
   PASS  routing      6 of 6 items passed, 8940 s
   retry_decoder,cell_area_um2,20337.8
   retry_decoder,hold_slack_ns,0.011006
   retry_decoder,power_mw,117.578
   retry_decoder,setup_slack_ns,0.02531
   retry_decoder,wire_length_um,1.54887e+06

Setup is +25.3 ps at SS (decoder shifters) and hold +11.0 ps at FF in both
modes (the sample inputs), against +33.8 and +14.2 ps in 1.0; ``shift``
setup is +51.0 ps at SS. ``make worst_endpoints`` on the record's netlist
and parasitics reads +25.1 and +11.2 ps, within 0.3 ps of sign-off.

.. list-table:: Power by group (mW), ``make power_groups`` on sign-off's power check
   :header-rows: 1

   * - group
     - 1.0 (run 9)
     - trial A
     - 1.1 (run 10)
   * - clock buffers
     - 9.67
     - 9.63
     - 9.63
   * - clock gates
     - 5.25
     - 5.24
     - 5.24
   * - flip-flops
     - 13.01
     - 12.79
     - 12.79
   * - hold buffers
     - 1.99
     - 0.80
     - 0.67
   * - other buffers
     - 6.70
     - 6.57
     - 6.55
   * - logic
     - 6.72
     - 6.43
     - 6.43
   * - SRAM views
     - 13.47
     - 13.47
     - 13.47
   * - leakage
     - 2.86
     - 2.80
     - 2.79
   * - total (power less the SRAM model's 60 mW)
     - 59.67
     - 57.75
     - 57.58

Leakage is 2.58 mW in the SRAM views and 0.21 mW in the standard cells.

The project's own checks on the routed layout passed: SLVT 3.54% (4,673 of
131,959 cells), the scan shift through all eight chains, scan share 24,510 of
24,510, clock gating 94.42%, the per-bank report (all banks 3/4 and 4/3
edges, worst read setup +97.4 ps, worst write hold +16.4 ps), the clock
skew check (trees 2.8, 10.0 and 16.6 ps apart at SS, TT and FF), the
abstract's 255 pins, the timing models within 2.0 ps of flat timing, and
the routed netlist equal to the RTL (``make eqcheck_routed``).

Release run
-----------

The release run of 1.1 was repeated from a clean checkout of a99b4e5,
beside layout runs of four threads. The layout took 18 minutes and
sign-off 3 h 20 min, which its routing check set: that check ended last,
at 11,987 s. It gave SIGNOFF FAIL: 29 checks passed, and the electrical
check failed on one slew (run 11 gives the cause and the fix).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5530 s
   FAIL  electrical   11 of 13 items passed, 7393 s
           fail slew/func/SS: 1 pins over; worst rebuffer15371/Y 0.3362 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 7414 s
   PASS  power        4 of 4 items passed, 9073 s
   PASS  clocks       16 of 16 items passed, 10691 s
   PASS  ir           2 of 2 items passed, 11184 s
   PASS  routing      6 of 6 items passed, 11987 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL retry_decoder (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

Its IR check read 1.83% (12.8 mV, at the ranker's SRAM) on VDD and 1.36%
(9.5 mV, at a clock buffer near the notch) on VSS. Its clock check passed
with port skew up to 21.5 ps on ``clk`` (limit 44.5 ps) and a clock slew of
39.6 ps at TT (limit 60 ps). Its drawing check found no marker outside the
stock rules on the default draw's 286 windows.

Drawing check
-------------

Seed 1 ran on the layout of run 10 with its own output folder: no marker outside the stock rules on 286 windows (285 distinct by their centres), 266,715 markers in the 16 rules that stock blocks break too. The default draw of the release run found none either on its 286 windows (272,915 markers in the stock rules). Reading each window's place from its clip, the two draws cover 411 distinct windows (29% of the die). Seed 2 was stopped to leave memory to the release run, and seed 3 was not run.

The cell, area and power targets are missed and listed in
``signoff/pending``; every target kept from 1.0 that these checks measure
is met.
