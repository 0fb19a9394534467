Retry decoder integration
=========================

The retry decoder is one flat hard macro on ASAP7, with 20 SRAM macros and
two clocks, ``clk`` at 1.125 GHz and ``axi_clk`` at half that rate. Its
outline is an L: a bounding box of 452.79 x 301.86 um without its top-right
notch of 181.116 x 150.93 um, whose inner corner lies at (271.674, 150.93) um
from the block's origin. The notch holds the read channel's ADC and
equalizer, which abut the notch's vertical edge, where the sample stream
enters. The decoded stream and AXI4-Lite leave on the bottom edge, and the
scan ports are on the left edge. Ports and registers are specified in
:doc:`interface` and the design in :doc:`plan`.

Layout figures below name the run that produced them. Run 13 is the layout
of release 1.2, built at commit 7ab123d: the function, outline, pins and
LEF abstract of release 1.1 with the metal revision, 102 groups of spare
cells and a port buffer at every signal pin. Its clock, bank, scan, clock
gating and timing-model figures come from the project's checks on the
routed layout and netlist (``make checks_routed``), and its port timing
from the ECO stage's final timing, a corner a session. Sign-off's recorded
checks on run 13 timed the routed layout in both modes at SS, TT and FF,
with extracted parasitics, 5% OCV and the specification's uncertainty,
measured the power on the workload at TT and ran the testbench; the worst
slacks, the ``shift`` figures, the power and the workload's cycle count
below come from them. Sign-off's clock check, the IR drop, LVS and the DRC
deck on the default draw come from the release run of 1.2 (a clean
checkout of 08d3c9f, which rebuilt run 13), which gave SIGNOFF PASS.

Release 1.1 (commit 9d9ae84) is run 11, run 10 with the ECO's limits
repaired once more. Its release run passed with an IR drop of 1.83% on
VDD and 1.36% on VSS, a skew of 45.8 ps within ``clk``, 21.5 ps at the
port registers and a worst clock slew of 39.6 ps. Run 10 has the outline,
grid, placement, pins and abstract of run 9 (release 1.0, commit a7cd23e).
After the clock tree its scan chains are put in order of clock leaf, hold
is repaired with the library's delay cells, and the ECO stage times the
routed layout on an extraction that equals sign-off's and repairs setup to
25 ps and hold to 12 ps.

Outline and abstract
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 452.79 x 301.86 um (136,679 um2)
   * - L-shaped area
     - 109,343 um2
   * - notch
     - x 271.674 to 452.79 um, y 150.93 to 301.86 um
   * - notch edge that the front end abuts
     - the vertical edge at x = 271.674 um, y 150.93 to 301.86 um
   * - rows
     - 0.27 um rows of 0.054 um sites, with no row along the notch's lower
       edge
   * - signal routing
     - M2 to M7 (M1 carries no signal wire)
   * - supply
     - M1 and M2 rails, M7, M8 and M9 straps, pins on the M9 straps (with
       short shapes at the die edge on M1, M2, M7 and M8)

The PDK defines no overlap layer, so the abstract (``views/retry_decoder.lef``)
describes the L in its obstructions only. Its SIZE is the bounding box, and
the obstructions cover the two rectangles of the L (x 0 to 452.79 um below
y = 150.93 um, and x 0 to 271.674 um above it) on every layer from the wells
to Pad. The notch carries no obstruction or pin of the block. A top-level
placer that keeps instances apart by their SIZE sees the notch as part of
the block, so the front end is placed in the notch as a fixed instance and
checked against the obstructions.

Pins
----

Sample pins are placed by name at a fixed pitch. Each ``scan_in[n]`` and
``scan_out[n]`` is placed on the left edge beside the first and last flop of
chain *n*. The pin placer chooses the order of the bottom groups within their
regions, and the place of ``scan_en``, from the placed logic. Those places
can change with every layout and must be taken from the released abstract.
Bottom pins keep two M5 tracks clear of each M7 strap column (every 5.4 um
from x = 5.4 um), where the grid's via stacks leave pads at the die edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer, pin shape
     - order
     - span (run 9)
   * - sample stream
     - ``smp_data[47:0]``, ``smp_last``, ``smp_ready``, ``smp_valid`` (51)
     - notch vertical edge
     - M4, 0.384 x 0.024 um
     - from the bottom: ``smp_data[0]`` to ``smp_data[47]``, ``smp_last``,
       ``smp_ready``, ``smp_valid``, every 2.62 um on M4 tracks
     - y 160.908 to 291.852 um
   * - AXI4-Lite, ``irq``, ``axi_clk``, ``axi_rst_n``
     - 115
     - bottom
     - M5, 0.024 x 0.084 um
     - pin placer
     - x 10.092 to 80.556 um, within the region 10.0 to 80.558 um
   * - decoded stream, ``clk``, ``rst_n``
     - 70
     - bottom
     - M5, 0.024 x 0.084 um
     - pin placer
     - x 197.484 to 342.444 um, within the region 197.438 to 345.910 um
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - left
     - M4, 0.384 x 0.024 um (``scan_en`` 0.084 x 0.024 um)
     - beside the chain ends. In run 9, from the bottom: ``scan_in[0]``,
       ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, ``scan_out[2]``,
       ``scan_in[2]``, ``scan_in[3]``, ``scan_out[3]``, ``scan_in[4]``,
       ``scan_out[4]``, ``scan_in[5]``, ``scan_en``, ``scan_out[5]``,
       ``scan_in[6]``, ``scan_out[6]``, ``scan_in[7]``, ``scan_out[7]``
     - y 8.076 to 258.924 um
   * - supply
     - ``VDD``, ``VSS``
     - whole L
     - M9 straps (see Power)
     -
     -

The decoded-stream region is centred below the notch's vertical edge,
between the two groups of posterior banks, and the AXI region lies at the
left end of the bottom edge, left of the posterior banks. In run 9 ``clk``
is at x = 200.748 um and ``axi_clk`` at x = 49.836 um. Every pin of run 9
lies where it lay in run 8, and the abstract is the same file as run 8's.
The sample pins end on the notch's edge, and the ECO stage of run 9 ends
with no router marker there or elsewhere.

From run 13 on, every signal pin but ``clk``, ``axi_clk`` and the ten
inputs that the RTL leaves unread (``s_axi_awprot[2:0]``,
``s_axi_arprot[2:0]`` and ``s_axi_wdata[23:22]``, ``[31:30]``) meets one
``BUFx4_ASAP7_75t_L`` of its own beside the pin. An input pin drives that
buffer's A pin alone, and an output pin is driven by its Y pin alone, so
every input presents the same load and every output the same driver. The
unread inputs connect to no cell. ``make checks_routed`` holds the routed
netlist to this.

Clocks
------

``axi_clk`` must come from the same source as ``clk``, divided by two, with
each of its rising edges on a rising edge of ``clk`` at the ports. The
constraints time every path between the two clocks as an ordinary
synchronous path on that assumption, so a phase error between the two clock
pins comes straight out of the slack of those paths. The error that the
present layout can take is given by the least setup and hold slack between
the trees.

Each tree is balanced inside the block. A chain of buffers at the
``axi_clk`` pin (nine cells in run 10) delays the small AXI tree to the mean
arrival of the core tree. Insertion delay is the arrival at the register
clock pins, taken midway between the early and late arrival under OCV. SRAM
clock pins are not counted, since their clock pins end the tree at a
different insertion delay.

.. list-table:: Insertion delay (ps), ``make clock_skew`` on run 13
   :header-rows: 1

   * - corner
     - ``clk`` least
     - ``clk`` mean
     - ``clk`` most
     - ``axi_clk`` least
     - ``axi_clk`` mean
     - ``axi_clk`` most
     - ``axi_clk`` mean less ``clk`` mean
   * - SS
     - 281.6
     - 308.8
     - 343.4
     - 314.8
     - 317.5
     - 319.0
     - +8.7
   * - TT
     - 210.6
     - 231.7
     - 261.1
     - 232.6
     - 235.4
     - 236.5
     - +3.7
   * - FF
     - 168.8
     - 188.9
     - 217.4
     - 184.0
     - 187.1
     - 188.6
     - -1.8

The clock skew check counts 24,512 (``clk``, the spare flops included) and
222 (``axi_clk``) register sinks in run 13; run 10 read the means 2.8, 10.0
and 16.6 ps apart at SS, TT and FF. In run 10 the ``clk`` tree had six
buffer levels above the clock gates and 62.8 mm of wire. The plan bounds
the difference of the mean arrivals at 44.5 ps, 5% of the ``clk`` period,
at every corner. The release run of 1.2 gave a skew of 59.6 ps within
``clk``, 18.3 ps at the port registers against 44.5 ps and a worst clock
slew of 40.3 ps against 60 ps (1.1: 45.8, 21.5 and 39.6 ps). The timing
models carry each tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on its clock pin, so a top-level tree can be
balanced against the block.

.. list-table:: Phase error between the clock pins (ps), ``make clock_skew``
   :header-rows: 1

   * - corner
     - ``axi_clk`` later than ``clk``, at most, run 13
     - ``axi_clk`` earlier than ``clk``, at most, run 13
     - later, at most, run 10 (1.1)
     - earlier, at most, run 10 (1.1)
   * - SS
     - 41.9
     - 84.7
     - 63.3
     - 85.9
   * - TT
     - 25.6
     - 51.2
     - 52.7
     - 59.5
   * - FF
     - 19.8
     - 29.2
     - 38.4
     - 38.0

Both limits come from hold paths (``clk`` to ``axi_clk`` for a late
``axi_clk``, ``axi_clk`` to ``clk`` for an early one), so the top must hold
the two pins of run 13 within 19.8 ps of each other at FF (38.0 ps in 1.1).
The limiting path at FF is
``u_control_registers.event_toggle[0]`` to ``event_seen[0]``
(``clk`` to ``axi_clk``, hold +19.8 ps), and in the other direction an AXI
read-data register to ``scan_out[0]`` (+29.2 ps). From run 13 on, hold is
repaired only where a path misses the 12 ps margin, which is the likely
reason why these paths keep less hold slack than in 1.1 (run 12 read
35.2 and 25.0 ps); the paths have not been traced cell by cell. A top that
cannot hold the pins within 19.8 ps needs the block rebuilt with a larger
hold margin on the paths between the trees.

Clock gates drive 23,144 of the 24,512 registers and latches (94.42%), the
204 spare flops apart, and the clock pins of all 20 SRAMs in run 13
(23,145 of 24,513 in run 10). Every ungated register is named with its
reason in ``scripts/ungated_registers.tsv``. The clock gating check fails on
an ungated register that the table does not name, on a row that also matches
a gated register, and on a share below 94.42%.

The block's constraints carry a setup uncertainty of 27 ps on ``clk`` and
50 ps on ``axi_clk`` and a hold uncertainty of 8 ps on both, in both modes.
Jitter of the clock source beyond these figures is not covered by the
block's timing.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers.
The outside uses the budget, and the block uses what is left of the period
after the setup uncertainty. The block's time below is that remainder less
the slack, so it includes the setup time of the capturing register and its
clock offset from the mean. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs see 5 fF. Every minimum input and output delay is 0, so the hold
slack is the margin that the outside has at each port. The timing models
include the insertion delay in their arcs, so top-level timing with the
models needs no separate clock latency for the block.

.. list-table:: Port timing in ``func`` (ps), run 13, the flow's final timing on the routed extraction, a corner a session
   :header-rows: 1

   * - ports
     - clock
     - outside budget
     - block's time at SS
     - setup slack at SS
     - hold slack at FF
   * - ``smp_valid``, ``smp_data``, ``smp_last``
     - ``clk``
     - 310
     - 452.7
     - +99.3
     - +17.5
   * - ``smp_ready``
     - ``clk``
     - 310
     - 440.9
     - +111.1
     - +90.1
   * - ``dec_ready``
     - ``clk``
     - 445
     - 384.5
     - +32.5
     - +30.4
   * - ``dec_valid``, ``dec_data``, ``dec_last``, ``dec_fail``
     - ``clk``
     - 445
     - 291.8
     - +125.2
     - +27.1
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 890
     - 256.0
     - +582.0
     - +13.1
   * - AXI4-Lite outputs and ``irq``
     - ``axi_clk``
     - 890
     - 249.5
     - +588.5
     - +40.9
   * - ``scan_in`` (idle in ``func``)
     - ``clk``
     - 445
     - 293.4
     - +123.6
     - +21.6
   * - ``scan_out`` (idle in ``func``)
     - ``clk``
     - 445
     - 250.8
     - +166.2
     - +26.6
   * - ``rst_n``, ``axi_rst_n`` to their first synchronizer stage
     - none
     - bound of 445 within the block
     - 384.2
     - +60.8
     - -

The port figures come from the ECO stage's final timing of run 13
(``final_ports_slow.tsv`` and ``final_ports_fast.tsv``), which reads the
routed layout's extraction and times one corner a session as sign-off
does. Its worst slacks, +25.5 ps of setup at SS and +12.0 ps of hold at
FF, are within 0.2 ps of sign-off's on the same layout. From run 13 on
every signal port meets a port buffer of its own, and the sample inputs'
hold cells stand behind their port buffers. Run 10 (1.1) read setup
+90.6 ps and hold +11.2 ps at the sample inputs, +44.8 and +16.7 ps at
``dec_ready``, and +76.2 and +39.8 ps at the decoded outputs.

``dec_ready`` has the least setup margin of the data ports, and the
AXI4-Lite inputs the least hold margin (the sample inputs the least of the
``clk`` ports). The sample stream's
budget is the smallest, because the front end abuts the notch, and the
decoded stream's allows for the buffer manager across the fabric. In
``shift`` every port has 1,000 ps on either side, a fifth of the 5 ns
period.

Throughput
----------

A codeword is 4,608 sample beats, and trial 0 starts only after the last of
them, since the second detector engine starts in the middle of the codeword.
A trial that stops after its layer *n* (counted from 0) ends by cycle
``9,340 + 50n``, so a trial at ``ITER_CAP`` iterations takes at most
``9,291 + 1,600 x ITER_CAP`` cycles (17,291 at the reset cap of five, against
the specification's 17,300). A codeword runs at most ``2^PIN_COUNT`` trials:
8 with the reset configuration and 64 with six pins. The testbench allows
64 cycles for the path from the sample port into trial 0 and from the last
decision to the output register, which the trial budget does not count, and
the 256 decoded beats follow at one a cycle while ``dec_ready`` is high.

.. list-table:: First sample beat to last decoded beat, at full rate on both streams
   :header-rows: 1

   * - case
     - cycles, at most
     - time at 0.889 ns
     - source
   * - one trial, stopping at the end of the first iteration
     - 15,819
     - 14.1 us
     - derived
   * - one trial at ``ITER_CAP`` 5
     - 22,219
     - 19.8 us
     - derived
   * - 8 trials at ``ITER_CAP`` 5 (reset configuration)
     - 143,256
     - 127.4 us
     - derived
   * - 64 trials at ``ITER_CAP`` 5 (six pins)
     - 1,111,552
     - 988.2 us
     - derived

These bounds are ``4,928 + trials x (9,291 + 1,600 x ITER_CAP)`` cycles. The
testbench reads the longest trial of each codeword (``TRIAL_CYCLES``) and
requires it to lie at most 7 cycles below the schedule's bound, and its
``workload`` run measured 17,290 cycles for a trial at the cap. That run,
two trials of the ``retry`` case from reset to the last register read,
measured 39,165 cycles in sign-off run 9. The testbench also checks in every
run but ``backpressure``, and for every codeword that is not aborted, that
no more than ``trials x (9,300 + 1,600 x ITER_CAP) + 64`` cycles pass from
the last sample beat to the first decoded beat. Those are the only
measured figures. The rest of the table is derived from the schedule in
:doc:`plan`.

``smp_ready`` is low from the last beat of a codeword until its last trial
has ended. The next codeword is then accepted at once, while the decoded
beats of the current one are still being sent, so back-to-back codewords
can be accepted every ``4,608 + trials x (9,291 + 1,600 x ITER_CAP)``
cycles plus the port path, as long as the decoded stream is not held back.
A codeword's trials start once the one before it has been sent, and ``ABORT``
has no effect on a codeword that waits for them.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and each passes a two-flop synchronizer in its
own domain. A domain enters reset at the second rising edge of its clock
that finds its pin low and leaves it at the second edge that finds the pin
high, so a reset pulse must span two rising edges of that clock, and the
clock must run during reset. Every flop has a synchronous reset or none.

No sequencing is required. Either reset can be asserted or released at any
time and in any order. While either domain is in reset, both ends of every
toggle crossing are held clear, so a reset of one domain alone gives the
other no false command or event.

.. list-table:: Ports in reset
   :header-rows: 1

   * - ports
     - ``rst_n`` low alone
     - ``axi_rst_n`` low alone
   * - ``smp_ready``
     - low
     - as in operation
   * - ``dec_valid``
     - low. A decoded frame in progress ends without ``dec_last``.
     - as in operation
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - as in operation. Accesses to core registers complete with SLVERR and
       read data 0, and ``STATUS.CORE_RESET`` reads 1.
     - low. An access in progress is lost.
   * - ``irq``
     - as in operation. The AXI registers keep their values.
     - low
   * - ``dec_data``, ``dec_last``, ``dec_fail``, ``s_axi_bresp``,
       ``s_axi_rdata``, ``s_axi_rresp``
     - meaningful only while their valid is high, as in operation
     - meaningful only while their valid is high, as in operation

With both pins low, both columns apply. A core reset abandons the trial in
progress and loses the codeword, and the next beat accepted is beat 0 of a
frame. An AXI reset returns the AXI registers to their reset values, while
a codeword in progress keeps the configuration that it latched and loses
its events. A transfer offered in the first cycle after a reset ends waits
for the port's ready and is then served as normal. The testbench runs each
reset alone and both together in mid-traffic (``tb/README.rst``).

Scan and test
-------------

Every flop is a scan flop, stitched by location into eight chains after
global placement. Once the clock tree is built, each chain keeps its flops
and ends and is put in order of the clock leaf that drives its flops, so
that most neighbours share a leaf (6,108 links between neighbours change leaf in
run 10, against 17,723 in run 9). Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. A lockup latch is placed wherever a chain passes from
``clk`` to ``axi_clk`` flops. It holds the shifted bit for half a cycle and
is not counted as a flop. Run 13 has two (``scan_lockup_0`` and
``scan_lockup_1``, in chains 0 and 1; run 10 had three). The
scan flop has only an inverted output, so a chain with an odd number of
flops delivers its pattern inverted.

.. list-table:: Chains, run 13 (the same lengths as in run 10)
   :header-rows: 1

   * - chain
     - flops
     - shifted pattern at ``scan_out``
   * - 0
     - 3,066
     - true
   * - 1
     - 3,063
     - inverted
   * - 2
     - 3,064
     - true
   * - 3
     - 3,063
     - inverted
   * - 4
     - 3,064
     - true
   * - 5
     - 3,063
     - inverted
   * - 6
     - 3,064
     - true
   * - 7
     - 3,063
     - inverted

All 24,510 flops of run 13 lie in the chains (the 204 spare flops stay
out of them until a patch uses one), and the scan shift simulation of the
routed netlist of run 13 passed through all eight. ``scan_en`` high
makes every scan flop take its scan input and opens every clock gate. In the
``shift`` mode both clocks run at 5.0 ns (200 MHz) and in phase, and the
tester's input and output budgets are 1,000 ps. Sign-off's checks on run 13
met ``shift`` with +62.6 ps of setup at SS (the reset pin bound) and
+12.0 ps of hold at FF (a scan input of the syndrome registers), against
+51.0 and +11.0 ps on run 10.
Only ``func`` and ``shift`` are constrained, so capture cycles, which run
with ``scan_en`` low, are timed only as ``func``. In operation ``scan_en``
must be held low, and ``scan_in`` may be tied.

Spare cells and the metal revision
----------------------------------

The base layers carry spare cells, so that a later fix can be made in metal
alone. They are placed by ``flow/spares.tcl`` on the placed database, before
the clock tree, and only the spares are legalized there: every other cell is
locked while the legalizer runs, and set back to placed after it.

Each group holds what a small logic patch needs. Its cells are named
``spare_gNNN_ROLE_INDEX`` (``spare_g017_nand2_1``), and its input tie drives
the net ``spare_gNNN_inputs``. Every cell is LVT, and a group covers
3.13 um2.

.. list-table:: Spare group
   :header-rows: 1

   * - role
     - cell
     - count
     - connection
   * - ``inv``, ``buf``
     - ``INVx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 4 each
     - inputs on the group's input net, output open
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 4 each
     - inputs on the group's input net, output open
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 2 each
     - inputs on the group's input net, output open
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - inputs on the group's input net, output open
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - ``CLK`` on the ``clk`` tree, ``D``, ``SI`` and ``SE`` on the group's
       input net, ``QN`` open
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - output open, the constants of a patch
   * - ``input_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives every input of the group

The gates and ties are dont_touch, so no repair resizes or removes them. The
flops are not, because the tree builder refuses a register under dont_touch.
They are joined to the root net of ``clk`` before the tree is built, so the
tree balances them with the other registers. A tied clock would leave them
as unclocked registers in the timing reports. A patch that needs an
``axi_clk`` register must move a spare flop's clock pin to an ``axi_clk``
leaf net.

The groups stand on a grid over the bounding box. A pitch of 34 um divides
it into 13 x 9 tiles of 34.83 x 33.54 um, and every tile with at least
5 um2 of cells gets a group on the cell nearest to the centre of its cell
area, which keeps the group in placed logic and out of the macros, their
halos and the notch. A tile whose rows are filled to 0.48 or more (0.8 of
the placement density of 0.60) is dense and gets a group in each half. The
dense tiles hold the LDPC lane fabric. Where a cell or a port pin (the clock
tree stage puts buffers at the scan pins) is still over 36 um from every
group, a group is added on it. The remaining 4 um of the 40 um limit cover
the moves of later legalization. The cells of a group go into the nearest
free gaps around its site, the widest first, and leave no gap of one site,
so the legalizer moves none of them. The spares must take 1.2 to 1.8% of the
area of the other standard cells.

``ID[7:0]`` is read from eight kept tie cells,
``u_control_registers.g_revision[i].g_low.u_tie``, which are all
``TIELOx1`` because the base value of the byte is 0x00. Each abuts a spare
tie of the other value in its row, ``spare_revision_i_high``
(``TIEHIx1_ASAP7_75t_L``, output open). Both are dont_touch and fixed, so no
later legalization parts them. A metal-only change sets bit *i* by moving the
bit's net from the ``L`` pin of the revision tie to the ``H`` pin of its
partner. Where a row has no room beside a tie, the tie moves to the nearest
gap that holds both.

A metal-only change takes its cells from the nearest group, moves their
inputs from the group's input net to the patch's nets and connects their
outputs. The project's checks know a spare by its name and its open outputs.
Once a spare's output loads a net it counts as logic again, so a spare flop
taken into use must be gated or listed and put on a chain like any other
register. ``make spares`` checks the routed layout: every group complete and
tied, every revision tie with its partner, the area share, and every
standard cell within 40 um of a group centre.

.. list-table:: Spares of run 13 (``spares.rpt``, ``make spares`` on the routed layout)
   :header-rows: 1

   * - item
     - value
   * - groups
     - 102: 58 in 30 dense tiles, which hold 79% of the lane cells' area, 41
       in the other tiles and 3 added for reach (100 in run 12, since the
       groups added for reach follow the placement)
   * - spare cells
     - 2,762: 408 each of ``INVx2``, ``BUFx4``, ``NAND2x1`` and ``NOR2x1``,
       204 each of ``AOI22x1``, ``OAI22x1``, ``SDFHx1`` and ``TIELOx1``,
       102 each of ``XOR2x1``, ``XNOR2x1`` and ``TIEHIx1``, and 8 revision
       partners
   * - spare area
     - 320.1 um2, 1.60% of the other 20,008.8 um2 of standard cells once
       routed
   * - largest distance from a standard cell to its group centre
     - 34.1 um when placed and once routed
   * - largest distance of a spare from its group's site
     - 8.6 um
   * - clock arrival at the spare flops, SS
     - 304.4 to 336.6 ps, against a mean of 315.6 ps for ``clk``
   * - power, sign-off's power check at TT on the workload
     - 0.47 mW: 0.29 mW in the spare flops' clock pins, 0.18 mW of the
       tree branches that reach them (partly an estimate by sink count),
       0.003 mW of leakage

Metal-only changes
------------------

A change to the metal layers alone is written as a patch file in ``eco/``
(``spare``, ``new``, ``disconnect``, ``connect`` and ``reroute``
statements, one a line; ``eco/README.rst`` gives their rules).
``flow/metal_change.tcl`` checks the whole patch against the routed
database before it changes anything, then connects the spares, routes
only the changed nets again and writes the patched database with its GDS,
extraction and views to ``build/route_patch/NAME/``. ``build/route`` is
only read, so the base layout stays as released. To run it on a routed
build:

.. code-block:: text

   make metal_change PATCH=eco/NAME.patch          # the stage and its report (metal_change.rpt)
   make metal_change_frozen PATCH=eco/NAME.patch   # sign-off's frozen check against the base
   make metal_change_sim                           # ID read of the patched and the base netlist

The report gives the spares used, the cells added, removed, resized and
moved (0 for a metal-only change), the nets changed and the nets whose
wires differ from the base, the router's markers and the run time. The
frozen check keeps the base layers, the pins, their order and the outline.
Sign-off's ``equiv`` and ``rtl`` checks compare the netlist with the base
RTL, so a patch that changes the function fails them until the RTL carries
the same change.

``eco/revision_01.patch`` is the trial patch: it moves bit 0 of the
revision byte to its spare tie-high. On run 13 it used 1 spare, changed
2 nets and no cell in 35 s with no router marker, the ID read gave
0x5244_0101 patched and 0x5244_0100 on the base, and the frozen check
passed with 0 changes to the base layers, pins, pin order and outline
(``runs/``, run 13).

Power
-----

The grid is a mesh over the whole L. The top connects to the M9 straps,
which are the block's supply pins. The M8 offset is set from the position
of the ranker's SRAM, so that a VSS strap overlaps its bottom edge and a VDD
strap lies along its top edge, and it moves whenever that SRAM moves.

.. list-table:: Supply straps, runs 9 and 10 (centres from the block's origin)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - VSS centres
     - VDD centres
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 2.7 + 10.8k um
     - x = 8.1 + 10.8k um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 3.88 + 10.8k um
     - y = 9.28 + 10.8k um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - x = 5.4 + 10.8k um
     - x = 10.8 + 10.8k um

The M9 straps left of the notch run the full height of the block, and
those below the notch end at y = 149.93 um. The M7 straps lie half-way
between the M9 columns and join the M1 and M2 rails and the SRAMs' M4
supply pins to M8. The ranker's SRAM
has M7 straps of its own, VSS and VDD alternating every 1.6 um.

.. list-table:: Power on the workload at TT (0.7 V), sign-off's power check on run 13
   :header-rows: 1

   * - figure
     - value
   * - power on the workload
     - 117.81 mW (117.58 mW in run 10)
   * - of which the SRAM model's fixed 3 mW for each of the 20 SRAMs
     - 60.0 mW
   * - of which the SRAM views' switching (estimate)
     - 13.47 mW
   * - of which clock buffers and clock gates
     - 9.87 and 4.85 mW
   * - of which flip-flops, logic, and other buffers
     - 12.80, 6.63 and 6.51 mW
   * - of which hold cells
     - 0.42 mW
   * - of which the spares (their flops' clock pins, the tree branches that
       reach them, their leakage)
     - 0.47 mW
   * - of which the leakage of the other cells, the SRAM views' included
     - 2.79 mW

``make power_groups`` sums sign-off's power of each instance by these
groups.

The switching activity comes from a simulation without cell delays, so the
power does not include glitches.

The IR analysis feeds the block through bumps on a 50 um pitch for each
rail: VDD bumps at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at
(37.5 + 50i, 37.5 + 50j) um, 45 and 42 of them inside the L. Each bump is
modelled as a 16 um square pad that feeds the M9 straps of its rail beneath
it at points 4 um apart, with no drop above the pad. Every SRAM is modelled
at 3 mW while accessed.

.. list-table:: Static IR drop at TT (0.7 V), release run of 1.2 (run 13)
   :header-rows: 1

   * - figure
     - value
   * - static drop, VDD
     - 1.83% (12.8 mV), at the ranker's SRAM (1.83% in 1.1)
   * - static drop, VSS
     - 1.45% (10.1 mV), at a clock leaf buffer near the top edge, at
       (257.3, 286.7) um (1.36% in 1.1)
   * - share of the 3% limit left to the levels above, VDD
     - 1.17% (8.2 mV)
   * - share of the 3% limit left to the levels above, VSS
     - 1.55% (10.9 mV)

The drops of the levels add, so the package, bumps and top grid together
must stay within the shares above at the bump positions that the analysis
assumed. A coarser bump pitch, or bumps off the M9 straps, invalidates the
block's figure.

Timing views and margins
------------------------

The hand-off views are kept in ``views/``. Each begins with a line naming
the script that wrote it, and each equals the file that the layout build
writes to ``build/route/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - content
   * - ``retry_decoder.lef``
     - abstract with the L in its obstructions (see Outline and abstract)
   * - ``retry_decoder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``retry_decoder_func.sdc``
     - constraints of the ``func`` mode
   * - ``retry_decoder_shift.sdc``
     - constraints of the ``shift`` mode

The timing models are written from the routed block with the ``func``
constraints, less the input driver, which would otherwise be counted into
every arc. Both SDC files are written from the routed block without the
input driver. They propagate both clocks, and every port delay refers to the
clock pin of one register of its tree (``-reference_pin``), which stands for
the mean arrival of that tree.

In run 13 the models' minimum periods at SS are 876.4 ps for ``clk`` and
706.5 ps for ``axi_clk`` (863.9 and 674.1 ps in run 10). Their 956 arcs
agree with flat timing of the
routed netlist within 2.0 ps at every corner (input slew 20 ps, load 5 fF,
tolerance 5 ps), and the abstract has the same 255 pins as the layout. These
ports have no arc: the two clock pins, ``scan_en`` (held low in ``func``),
``s_axi_awprot``, ``s_axi_arprot`` and ``s_axi_wdata`` bits 22, 23, 30 and
31, which load nothing in the routed netlist.

The SRAMs have typical views only, which serve every corner. The constraints
derate SRAM cell delays by 1.10 late and 0.90 early and their setup checks
by 1.10, on top of the 5% OCV, so every figure of a path through an SRAM is
an estimate. The flow's own timing after the ECO stage of run 13, a corner a
session, gives a worst setup slack of +25.5 ps at SS and a worst hold slack
of +12.0 ps at FF. In sign-off's checks on run 13 the block's worst setup
slack, +25.7 ps at SS in ``func``, lies on the decoder's shifters
(``forward_odd_q`` into the lane inputs of lane 63) and does not pass an
SRAM. Its worst hold slack, +12.0 ps at FF in both modes, is a scan input
of the syndrome registers (``u_syndrome.slice_q[23][34]`` into
``slice_q[24][33]``). In run 10 the worst hold lay on the sample inputs
(+11.0 ps); in run 13 they read +17.5 ps, since their hold cells stand
behind the port buffers.

.. list-table:: Worst slack (ps), sign-off's recorded checks on run 13 (run 10 in brackets)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - +25.7 (+25.3)
     - +26.6 (+22.9)
   * - ``func``
     - TT
     - +138.4 (+137.0)
     - +18.0 (+19.8)
   * - ``func``
     - FF
     - +191.1 (+189.9)
     - +12.0 (+11.0)
   * - ``shift``
     - SS
     - +62.6 (+51.0)
     - +26.6 (+22.9)
   * - ``shift``
     - TT
     - +159.9 (+144.7)
     - +18.0 (+19.8)
   * - ``shift``
     - FF
     - +212.5 (+197.4)
     - +12.0 (+11.0)

Posterior banks
---------------

The table gives each posterior bank's worst read and write slack, its
latency and its distance to the shifter, from the per-bank report on run 13
(commit 7ab123d). The report times the routed layout with the parasitics of
``flow/extract.tcl``, which equal sign-off's, propagated clocks and the constraints of both modes, and
takes the worse mode for every figure. ``func`` sets all of them. A read
runs from the bank address register through the SRAM and the bank's read
register to the lane input registers, and a write from the lane output
registers through the inverse shifter and the bank's write register to the
SRAM.

Figures of paths that start or end at an SRAM rest on the typical-only SRAM
models and are estimates. Every read hold figure in the table lies on such a
path (the address into the SRAM), and so does every write hold figure (the
write data into the SRAM).
Every setup figure lies on a shifter stage, which passes no SRAM.

.. list-table:: Posterior banks, per-bank report on run 13 (commit 7ab123d)
   :header-rows: 1

   * - bank
     - read setup at SS (ps)
     - read hold at FF (ps)
     - write setup at SS (ps)
     - write hold at FF (ps)
     - latency, read and write (edges)
     - read bus wire, longest and mean (um)
     - write bus wire, longest and mean (um)
     - read pins to lane inputs (um)
     - write pins to inverse shifter (um)
   * - 0
     - +188.7
     - +19.8
     - +339.3
     - +12.7
     - 3/4, 4/3
     - 394.2, 251.2
     - 270.1, 169.4
     - 30.3
     - 124.2
   * - 1
     - +223.3
     - +18.7
     - +266.3
     - +13.8
     - 3/4, 4/3
     - 388.1, 221.6
     - 307.8, 207.3
     - 18.4
     - 150.9
   * - 2
     - +229.9
     - +18.4
     - +212.7
     - +20.7
     - 3/4, 4/3
     - 475.1, 255.1
     - 413.2, 253.9
     - 45.2
     - 177.6
   * - 3
     - +196.4
     - +17.9
     - +199.4
     - +12.3
     - 3/4, 4/3
     - 486.4, 272.9
     - 475.9, 290.2
     - 71.8
     - 204.3
   * - 4
     - +73.7
     - +14.7
     - +244.0
     - +12.8
     - 3/4, 4/3
     - 559.5, 404.6
     - 276.1, 193.9
     - 198.8
     - 155.0
   * - 5
     - +71.2
     - +14.2
     - +261.8
     - +13.3
     - 3/4, 4/3
     - 508.3, 417.1
     - 334.6, 238.0
     - 225.5
     - 181.7
   * - 6
     - +79.6
     - +15.8
     - +272.2
     - +14.1
     - 3/4, 4/3
     - 529.3, 450.8
     - 386.8, 264.6
     - 252.2
     - 208.4
   * - 7
     - +52.7
     - +20.0
     - +206.4
     - +13.9
     - 3/4, 4/3
     - 593.2, 480.1
     - 432.5, 287.5
     - 279.0
     - 235.2

Latency is counted in clock edges for the even and the odd column, as the
plan defines it, and is the same for all eight banks. A bus bit's wire is
its routed length from the SRAM pins through its bank register to the
shifter registers, with every branch of each net counted. The pin distance
is the Manhattan distance from the centre of the SRAM's read-data (or
write-data) pins to the centre of the lane input registers (or the inverse
shifter registers). At the other corners the worst setup slack is +410.1 ps
at FF and the worst hold slack +69.7 ps at SS. Run 10 read a worst read
setup of +97.4 ps (bank 7) and a worst write hold of +16.4 ps (banks 0
and 5); run 13's worst read setup, +52.7 ps at bank 7, is lower, and its
cause has not been traced path by path. In ``shift`` the same paths
have 4,111.0 ps more setup slack and the same hold slack.

Open items
----------

Release 1.2 is the layout of run 13. These items stand open:

* The routed cells (128,463 with 2,762 spares, 125,701 apart from them),
  the cell area (20,328.9 um2, 20,008.8 apart from the spares) and the
  power set by the design (57.81 mW) miss the targets of 1.1 (125,000
  cells, 20,000 um2, 55.0 mW); ``signoff/pending`` gives what limits each.
  Apart from the spares, cells and area are within 2% of 1.1's, and the
  power is within the 58.1 mW that 1.2 allows.
* The phase error that the clock pins can take at FF fell from 38.0 ps in
  1.1 to 19.8 ps (see Clocks).
* Three surviving mutants stand in ``signoff/pending``, each with the reason
  that no case detects it.
* The DRC deck has run on the default draw and seeds 1 to 3 of run 13,
  286 of the die's 1,426 windows each. With 1.1's default draw in place of
  run 13's, the draws cover 596 distinct windows by the clips' centres;
  the others were not run.
* The abstract obstructs M9 and Pad over the whole L. A top that lands
  supply vias on the block's M9 straps from above needs those obstructions
  lifted over the straps.
