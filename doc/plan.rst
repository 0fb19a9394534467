Retry decoder specification
===========================

The retry decoder recovers a codeword that the main read channel of a
two-reader (TDMR) hard-disk drive failed to decode. The buffer replays the
equalized samples of both readers, and the block detects and decodes the
codeword again. Trial 0 runs without help. Each later trial pins a few of the
least reliable positions of trial 0 to saturated values in a new sign pattern,
and detects and decodes again, until the syndrome is zero or the patterns run
out. The block is one flat, L-shaped hard macro on ASAP7 at 1.125 GHz with 20
SRAM macros. The ports and registers are specified in :doc:`interface`.

Code
----

The code is a quasi-cyclic LDPC code of 18,432 bits with 64x64 circulants,
288 block columns and 32 layers (block rows), so it has 2,048 checks and
16,384 payload bits (rate 8/9). Circulant (layer *l*, column *c*) with shift
*s* connects check row *r* of layer *l* to bit ``(r + s) mod 64`` of column
*c*. Codeword bit *p* is bit ``p mod 64`` (the row) of column ``p / 64``.

Block columns 2k and 2k+1 form pair *k* (144 pairs). A layer that holds one
column of a pair holds both, so a layer holds 18 pairs and 36 circulants, and
the base matrix has 1,152 circulants. Both columns of a pair have the same
degree. Pairs 0 to 111 have degree 4. Of pairs 112 to 143, half have degree 3
and half degree 5 (the even-numbered pairs 112 to 142 degree 3, the
odd-numbered ones degree 5).

Parity bits sit in the odd columns of pairs 112 to 143 (225, 227, ... 287).
The payload is the other 256 columns in index order: payload column *n* is
block column *n* for *n* below 224 and block column ``224 + 2(n - 224)``
above. Because every circulant is a permutation, the 2,048 x 2,048 parity
part is invertible exactly when its 32 x 32 base is nonsingular over GF(2),
so the degrees of the parity columns cannot all be even.

The base matrix is made by ``scripts/make_code.py`` and committed as
generated files (``model/code.json`` and ``rtl/schedule_table.sv``). The
script rejects a matrix that breaks any of these rules:

* no 4-cycle, so within a pair the shift differences of its layers are all
  distinct
* within a pair, two of those differences differ by an odd amount
* the parity base is nonsingular over GF(2)
* no two parity columns share a pair
* the slot rule between consecutive layers (below), layer 31 to layer 0
  included
* pairs 71 and 143 are not in layers 0 and 1

Consecutive layers share at most three pairs, and no pair lies in three
consecutive layers. A pair that a layer shares with the next one takes one of
the layer's first slots, and slot *i + 5* of the next layer. The other pairs
fill the free slots in a seeded random order.

Detection
---------

The channel is written as NRZ, bit *b* as ``x = +1`` for 0 and ``x = -1``
for 1. Each reader *i* has a programmed four-tap target ``t[i][0..3]``
(signed 6-bit) and gives a signed 6-bit sample per position.

Two engines run the same windowed soft-output Viterbi algorithm on eight
states. The state before position *n* is ``4 b[n-1] + 2 b[n-2] + b[n-3]``.
Input bit *b* moves state *s* to ``4b + (s >> 1)``. Branch index
``u = 8 b[n] + s`` names the bits ``b[n] .. b[n-3]``.

Each step:

#. Ideal values ``y'[i](u) = t[i][0] x(b[n]) + t[i][1] x(b[n-1]) + t[i][2]
   x(b[n-2]) + t[i][3] x(b[n-3])``.
#. Branch metric ``BM(u) = min((e0^2 + e1^2) >> 2, 1023)`` with
   ``e[i] = y[i] - y'[i](u)``. A pinned position gives ``BM(u) = 1023`` on
   every branch whose ``b[n]`` differs from the pinned value. A flush step
   has ``BM(u) = 0`` on every branch.
#. For each new state *s'*, the predecessors are ``a = 2 (s' mod 4)`` and
   ``a + 1``. The candidate metrics ``ma`` and ``mb`` are the predecessors'
   path metrics plus their branch metrics, in 14-bit modulo arithmetic. The
   difference ``d = mb - ma`` is read as a 14-bit two's-complement number.
   Predecessor ``a + 1`` wins when ``d < 0``, so ties go to ``a``. The winner's
   metric becomes the new path metric, and ``rel = min(|d| >> REL_SHIFT, 63)``.
#. Every state keeps 32 decisions and 32 six-bit reliabilities, index 0 the
   newest. The new state's entry 0 is ``b[n]`` with reliability 63. Entry *k*
   (1 to 31) is the winner's entry *k - 1*, and its reliability becomes
   ``min(R, rel)`` where the winner's and the loser's decisions at *k - 1*
   differ.
#. The entry that leaves state 0 (the winner's entry 31, updated by the same
   rule) is the output for the position 32 steps back.

A pin acts on every step at its position, the warm-up steps of engine 1
included. Path metrics start at 0, decisions at 0 and reliabilities at 63. The
engine's output is the hard decision *d* and reliability *r* of each
position. Its channel value is ``+r`` for ``d = 0`` and ``-r`` for ``d = 1``,
except at a pinned position, where it is ``+127`` or ``-127`` for the pinned
value 0 or 1.

Engine 0 steps through positions 0 to 9,247 and keeps the outputs for
positions 0 to 9,215. Engine 1 steps through positions 9,184 to 18,431 and
then 32 flush steps, and keeps the outputs for positions 9,216 to 18,431. The
longer engine takes 9,280 steps.

Ranking and retries
-------------------

During trial 0 the ranker keeps the 64 positions of lowest reliability,
ordered by reliability and then by position, so rank 1 is the least reliable
and ties go to the lower position. Both engines' outputs enter it, one each a
cycle. When detection ends, the 64 entries are written in rank order to the
rank table (a 64x28 macro). An entry holds the position (bits 14:0), the
first-pass decision (bit 15) and the reliability (bits 21:16).

With N pins (``PIN_COUNT``, 1 to 6), trial *t* from 1 to ``2^N - 1`` pins
ranks 1 to N. Rank *i + 1* is pinned to its first-pass decision, inverted
where bit *i* of *t* is set. The codeword leaves after the first trial that
converges. If trial ``2^N - 1`` does not converge, the codeword leaves with
``dec_fail`` set and the hard decisions of that last trial.

Decoder
-------

The decoder is a layered offset min-sum decoder with 64 lanes. Lane *r*
serves check row *r* of the current layer. Posteriors *Q* are 8-bit and
saturate at -127 and +127. Check messages are a sign and a 6-bit magnitude.
Detection writes each position's channel value as its initial posterior.

A layer handles its 36 edges in a fixed order. The pair in slot *i* (0 to 17)
gives edge ``2i`` (its even column) and edge ``2i + 1`` (its odd column).
For each lane and edge *j*:

#. ``T[j] = sat(Q - Rold[j])``, with Q the posterior of the bit that the
   circulant connects to the lane, and Rold zero in the first iteration of a
   trial.
#. ``m[j] = min(|T[j]|, 63)`` and ``s[j] = (T[j] < 0)``. ``min1`` is the
   smallest *m*, ``idx`` the lowest *j* that has it, ``min2`` the smallest
   *m* of the other edges, and ``par`` the exclusive OR of all ``s[j]``.
#. ``Rnew[j]`` has the magnitude ``max(M - OFFSET, 0)``, with
   ``M = min2`` for ``j = idx`` and ``min1`` otherwise, and is negative when
   ``par XOR s[j]`` is 1. An ``OFFSET`` of 0 gives plain min-sum. Rold is
   formed the same way from the layer's stored ``min1``, ``min2``, ``idx``
   and signs.
#. ``Qnew = sat(T[j] + Rnew[j])`` is written back.

The hard decision of a bit is 1 when its posterior is negative. A trial
converges at the end of the first layer after which all 2,048 checks are
satisfied, but never before the end of layer 31 of its first iteration,
since until then some layers' check bits belong to an earlier codeword. A
trial that has not converged after ``ITER_CAP`` iterations fails. The
iteration count of a trial is the iteration in which it stopped.

Memories and data layout
------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - content
   * - sample store
     - 3 x ``fakeram7_2048x39``
     - word *w* (117 bits across the three) holds positions 9w to 9w + 8,
       position 9w + q in bits ``12q +: 12`` (reader 0 in the low six bits);
       bits 116:108 are zero
   * - posterior banks
     - 8 x ``fakeram_256x128``
     - bank *b*, word *k* holds rows 8b to 8b + 7 of pair *k*: bits
       ``8r +: 8`` are row 8b + r of column 2k, bits ``64 + 8r +: 8`` of
       column 2k + 1
   * - check store
     - 4 x ``fakeram_256x128``
     - seven 512-bit words a layer: ``min1``, ``min2``, ``idx``, 36 signs
       for each of the 64 lanes
   * - lane buffers
     - 4 x ``fakeram7_64x256``
     - two buffers of 512-bit words in ping-pong, one word an edge holding
       the 64 lanes' T values
   * - rank table
     - 1 x ``fakeram7_64x28``
     - the 64 ranked entries

Pipeline and schedule
---------------------

Every posterior access goes to all eight banks at one word, so the read bus
is 1,024 bits wide. From the start of decoding, reads take the even cycles
and writes the odd ones. The column of a pair that is used second waits one
cycle in a hold register. A cyclic shifter of two registered stages turns a
column's 64 values into lane order, and its second register is the lane
input register. An inverse shifter of two stages turns lane results back into
bank order.

Bank latency is counted in clock edges and is the same for all eight banks.
From the edge that launches a bank address to the edge at which the lane
input register captures the value, it is 3 for the even column and 4 for the
odd column. From the edge at which the lane output register captures a
result to the edge at which the bank writes it, it is 4 for the even column
and 3 for the odd column.

Layer *n* of a trial starts its reads at ``D + 50n``, with *D* the start of
decoding. Pass one of a layer reads its 36 edges, and pass two of the same
layer runs edge by edge beside pass one of the next layer, reading T back from
the lane buffer. The lane output register captures edge *j* of layer *n* at
``D + 50n + 55 + j``, so the pair in slot *i* is written at
``D + 50n + 59 + 2i``, an odd cycle. The next layer reads the pair in its
slot *j* at ``D + 50(n + 1) + 2j``. A pair in slot *i* of one layer and slot
*j* of the next must therefore satisfy ``j >= i + 5``, which is the slot rule
that the code generator checks. An assertion in the decoder fires on a read
of a pair with a write still pending.

Each sign change that pass two writes flips the check bits of the other
layers that hold the column, rotated by the difference of their shifts, and
pass two sets the layer's own 64 check bits from the signs it writes. The
zero test of a layer is made after its last write, at most 100 cycles after
the layer's start, and before the next layer's first write.

The check store is read one layer ahead and written after pass one. The
initial posteriors of trial 0 are written by detection. The lane buffers
alternate between layers.

Trial timing
------------

A trial starts its detection at cycle 0. Both engines finish by cycle 9,280
plus pipeline, and the last detection write reaches the banks by cycle 9,299.
Decoding starts at cycle ``D = 9,240``, while the engines are still writing
pairs 71 and 143, which layers 0 and 1 do not hold. Decoder writes begin at
``D + 59``, so every detection write falls in a free write cycle. A trial
that stops after layer *n* (counted from 0 within the trial) ends at cycle
``9,340 + 50n``, so a trial at the cap of five iterations (n = 159) ends at
cycle 17,290, against the bound of
``9,300 + 5 (1,152 x 64 / 64 + 448) = 17,300``. The next trial starts in the
cycle after a trial's decision.

A codeword is received in 4,608 beats before trial 0 can start, since
engine 1 starts in the middle of it. The next codeword is accepted once the
last trial of the current one has ended, while the current one is still being
sent.

Unit interfaces
---------------

All units below run on ``clk`` and take ``reset``, the synchronized core
reset (active high, synchronous). Widths are in brackets.

``sample_store``
  ``smp_valid``, ``smp_ready``, ``smp_data[48]``, ``smp_last`` (the port);
  ``first_beat`` (out, pulse: beat 0 of a frame accepted); ``stored`` (out,
  pulse: a correctly framed codeword is complete, and the store holds it);
  ``release_hold`` (in, pulse: the held codeword is no longer needed);
  ``framing_error`` (out, pulse); ``read_enable``,
  ``read_address[11]`` (in) and ``read_data[117]`` (out), the data two
  cycles after the enable.

``joint_detector`` with two ``sova_engine``
  ``start`` (in, pulse: trial cycle 0); ``taps[48]`` (in: reader 0 taps 0
  to 3, then reader 1, six bits each); ``rel_shift[3]``; ``pin_valid[6]``,
  ``pin_position[6][15]``, ``pin_value[6]``; the store's read port;
  ``rank_valid[2]``, ``rank_position[2][15]``, ``rank_decision[2]``,
  ``rank_reliability[2][6]`` (out: every kept engine output);
  ``write_valid`` (out, pulse), ``write_pair[8]``, ``write_data[1024]``
  (bank *b* at bits ``128b +: 128``), pulses at least four cycles apart,
  the last by trial cycle 9,296; ``done`` (out, pulse: all writes made).

``ranker``
  ``clear`` (in, pulse), ``enable`` (in: take candidates); the detector's
  rank outputs; ``write_start`` (in, pulse: write the table),
  ``write_done`` (out, pulse); two read ports, ``a`` for the sequencer and
  ``b`` for AXI: ``read_request``, ``read_index[6]``, ``read_grant``,
  ``read_valid``, ``read_data[28]``. Port a wins over port b, and both wait
  while the table is written.

``ldpc_decoder``
  ``start`` (in, pulse: decoding start D); ``abort`` (in);
  ``iteration_cap[4]``, ``offset[4]``; the detector's write port;
  ``done`` (out, pulse), ``converged``, ``iterations[4]``;
  ``read_enable``, ``read_pair[8]`` (in) and ``read_signs[128]`` (out, two
  cycles later: bit ``64h + r`` is the hard decision of row *r* of column
  ``2k + h``), used only while decoding is idle.

``retry_sequencer``
  Runs trials from ``stored``, drives the detector, ranker and decoder,
  counts trial cycles, starts ``output_stream``, and gives results,
  counters and events to ``control_registers``.

``output_stream``
  ``start`` (in, pulse), ``fail`` (in); the decoder's read port; the
  decoded stream port; ``done`` (out, pulse: beat 255 accepted).

``control_registers`` and ``axi_lite_slave``
  The registers of :doc:`interface` on ``axi_clk``, and the core side of
  every crossing on ``clk``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 0.889 ns
     - core clock
   * - ``axi_clk``
     - 1.778 ns
     - divided from the same source outside the block, edge-aligned with
       ``clk`` at the ports

Both clocks are timed together, and paths between them are ordinary timed
paths. Their trees are balanced against each other within 44.5 ps (5% of the
``clk`` period) at every corner. A command from AXI crosses as a toggle, so that the core acts on it
once, and an event from the core crosses as a toggle too. While either domain
is in reset, both ends of every toggle are held clear, so that a reset of one
domain alone never shows the other a false toggle.

Every flop has a synchronous reset or none. ``rst_n`` and ``axi_rst_n`` are
asynchronous, active low, and each passes a two-flop synchronizer in its own
domain. A clock gate opens on its group's enable or on its domain's
synchronized reset, so every register sees the reset. Each ready and valid
port is its register gated by the inverted synchronized reset of its domain.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - purpose
   * - ``func``
     - ``clk`` 0.889 ns, ``axi_clk`` 1.778 ns
     - operation
   * - ``shift``
     - ``clk`` and ``axi_clk`` at 5.0 ns, in phase
     - scan shift, ``scan_en`` = 1

Uncertainty is 27 ps for setup on ``clk``, 50 ps on ``axi_clk`` and 8 ps for
hold, in both modes. Corners are SS (0.63 V, 100 C), TT and FF, with 5% OCV
and a 10% derate on the SRAMs, whose views are typical only.

Floorplan
---------

The outline was derived from the synthesized netlist and was frozen with the
RTL. With a standard-cell area A_c and the 20 macros' area A_m = 33,327 um2,
the L-shaped core must hold ``(A_c + A_m) / 0.46``. The L is the W x H
bounding box (W = 1.5 H) without its 0.4 W x 0.5 H notch, so its area is
``0.8 W H = 1.2 H^2`` and ``H = sqrt((A_c + A_m) / (0.46 x 1.2))``. H is
rounded up to an even number of 0.27 um rows, so that the notch's lower edge
lies on a row boundary, and W up to a multiple of five 0.054 um sites. The
long arm loses its top row, whose rail would lie on the notch's edge. The
frozen netlist (A_c = 16,837 um2) gave W = 452.79 um, H = 301.86 um and a
notch of 181.116 x 150.93 um, with its inner corner at (271.674, 150.93).
These figures are fixed in ``flow/settings.tcl``, so the floorplan no longer
follows synthesis. The floorplan reports the utilization of the synthesized
netlist against them, and the floorplan check fails when the die differs
from the frozen outline.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - top-left arm, by the notch's vertical edge
     - sample stream pins and input registers, the three sample store macros
       upright and flush with the top edge, the detector engines beside their
       pins, the ranker and its macro, the sequencer
   * - inner corner and bottom arm
     - the lane array and shifters at the centre, the four lane buffers as a
       2 x 2 block beside it, the posterior banks in two groups of four
       mirrored about the notch's vertical edge, at equal distance from the
       shifters and with their pins facing them, and the check store above
       the left group
   * - bottom edge
     - decoded stream and AXI pins
   * - left edge
     - scan pins

Every macro's pins face its logic across a channel that is kept free of
cells, and rows narrower than 14 um beside a macro are removed, so that
every row keeps its taps. The two lane-buffer columns stand back to back
1.08 um apart. Signals route on M2 to M7. The power grid is a mesh of
1.6 um straps over the whole core, vertical on M9 and horizontal on M8, VDD
and VSS alternating every 5.4 um on each layer. Vertical 0.544 um M7 straps
at the same pitch, half-way between the M9 columns, join the M1 and M2
rails and the SRAMs' M4 supply pins to the M8 straps through via stacks.
M7 carries these straps because a stack from M2 straight to M8 would leave
M7 pads as wide as the M8 strap, over M7's width limit of 0.64 um. The
ranker's SRAM has only eight supply pins for each net, so it gets M7 straps
of its own, VSS and VDD alternating every 1.6 um from 0.8 um either side of
its centre, which carry its current to M8 without long runs along the M4
pins. The M8 straps are placed so that a VSS strap overlaps that SRAM's
bottom edge and a VDD strap lies along its top edge. Bottom
pins keep two tracks clear of each M7 strap column, where the stacks leave
pads at the die edge. The supply is fed through bumps on a 50 um pitch for
each rail. The IR analysis models each bump as a 16 um square pad that feeds
the M9 straps of its rail beneath it, at points 4 um apart along them.

RTL freeze
----------

The RTL is frozen as of commit 4adc49b, with the outline that 46%
utilization gives for its synthesized netlist, as the floorplan check
measures it: a bounding box of 452.79 x 301.86 um without a notch of
181.12 x 150.93 um, so a die and core of 109,343 um2, of which the
synthesized cells and the macros fill 45.88%. A later change to the RTL
needs a reason from a report, a review or a failing test.

One change followed. Sign-off's RTL comparison pairs registers by name and
numbers the bits of an array from 0, while synthesis keeps the declared
indices. The register exchange of ``sova_engine`` was declared as
``decision [31:3]`` and ``reliability [8][31:3]``, so the comparison of
run 7 paired ``decision[s][3]`` of the netlist with the RTL's bit at index 6
and reported 30 of 22,274 registers different and 2,280 without a partner.
Both arrays are now declared from 0 (``[28:0]``), with every index moved by
3 and no other change. Synthesis gives the same cell area (16,836.5 um2).

A second change came with release 1.2. Up to 1.1 the ``ID`` value was a
constant of the read multiplexer, so a later fix of any size would have
needed every mask again, and software could not tell a fixed part from the
first one. ``ID[7:0]`` is now the metal revision: each bit is read from its
own tie cell (``u_control_registers.g_revision[i]``), which synthesis and
the layout keep and the layout places beside a spare tie of the other
value. A metal-only change can then set any revision. The base layers keep
the value 0x5244_0100, so every register reads as before. On run 12
sign-off's RTL comparison and equivalence check both pass on the routed
netlist.

Size
----

The plan first estimated about 59,000 cells. At 64 lanes synthesis gives
about 110,000, which is the planned size from the freeze on.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - synthesized cells
   * - ``joint_detector`` (two engines)
     - 12,000
     - 29,859
   * - ``ranker``
     - 6,000
     - 8,240
   * - ``ldpc_decoder``
     - 36,000
     - 67,295
   * - ``sample_store``, sequencer, output stream, control and AXI
     - 5,000
     - 4,473
   * - total
     - about 59,000
     - 109,867

Most of the excess lies in three places. The two detector engines take
17,900 cells more than estimated, most of them the register exchange of 29
decisions and reliabilities for eight states (about 2,160 registers an
engine) and its selection logic. About 14,000 of the decoder's cells are
inverters on the outputs of the library's inverting flip-flops, because the
kit's scan flop has only an inverted output. The running syndrome takes
about 10,500 cells. Every register is also kept through synthesis, so that
the RTL comparison can pair them. Halving the lanes would remove about
15,000 cells of lane logic and little else, while each trial's bound would
grow from 17,300 to 23,060 cycles, so the design keeps 64 lanes.

Scan and test
-------------

After the floorplan every flop is swapped for a scan flop (SDFH), and after
global placement the flops are stitched by location into eight chains of
about 3,060 flops, with a lockup latch wherever a chain passes from ``clk``
to ``axi_clk`` flops. SDFH has only an inverted output, so the chains invert.
No chain ends on a synchronizer's first stage. Every clock gate's test enable
is ``scan_en``.
