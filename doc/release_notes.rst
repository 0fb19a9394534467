Retry decoder release notes
===========================

Release 1.2
-----------

Release 1.2 is the function of release 1.1 on base layers that take a
metal-only change. Its layout is run 13, built at commit 7ab123d. The
outline, the pins, their edges, layers and order, and the LEF abstract are
those of 1.1 (the routed abstract is byte-identical to 1.1's), and the
``ID`` register still reads 0x5244_0100. What changed and why:

* ``ID[7:0]``, the metal revision, is read from eight kept tie cells, each
  beside a spare tie of the other value, so that a metal-only change can
  set the revision. This is the RTL's one change since 1.1; the locked
  testbench and its cases pass on it, and the routed netlist is
  equivalent to it.
* 102 groups of spare cells (2,762 cells, 320.1 um2, 1.60% of the other
  standard cells) stand within 40 um of every cell: inverters, buffers,
  NAND, NOR, AOI22, OAI22, XOR and XNOR gates, two scan flops and ties
  in each group.
* ``flow/metal_change.tcl`` applies a patch of ``eco/`` to the routed
  layout and keeps every base layer; ``eco/revision_01.patch`` is its
  trial patch (:doc:`integration`, Metal-only changes).
* Every signal pin but the clocks and the ten unread inputs meets a port
  buffer of its own, and the net between the pin and its buffer is kept
  from every repair. In the layout before run 13, the ECO's hold repair
  had put cells between eight sample inputs and their port buffers, and
  three outputs had no port buffer.
* The ECO's repairs time each port budget against the register that a
  session of one corner takes, as sign-off does, and time the inputs of a
  gate one at a time. Before, they read the decoded outputs' setup 18 ps
  better than the final timing. ``make route`` now fails if the repairs'
  setup at SS or hold at FF of any port group differs from sessions of one
  corner by over 1 ps.
* The ECO runs two rounds, the second on the extraction of the first; hold
  cells go only where the 12 ps margin is missed, and setup is repaired to
  35 ps before the power recovery, which otherwise took all of its changes
  back.

``runs/`` (runs 12 and 13) gives the cause and the gain of each change.

.. list-table:: Release 1.2 against 1.1
   :header-rows: 1

   * - figure
     - 1.1 (run 11, release run; cells and area from the flow)
     - 1.2 (run 13, sign-off's record and the flow)
     - target of 1.2
   * - routed cells, spares apart
     - 131,960
     - 125,701 (128,463 with 2,762 spares)
     - within 2% of 1.1 (met)
   * - cell area, spares apart
     - 20,337.9 um2
     - 20,008.8 um2 (20,328.9 um2 with 320.1 um2 of spares)
     - within 2% of 1.1 (met)
   * - power set by the design (power on the workload less the 60 mW that
       the SRAM model adds)
     - 57.58 mW (run 10)
     - 57.81 mW, of which the spares 0.47 mW
     - at most 58.1 mW (met)
   * - setup slack, ``func`` at SS
     - +24.8 ps
     - +25.7 ps
     - at least +20 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +10.9 ps
     - +12.0 ps
     - at least +10 ps
   * - setup slack, ``shift`` at SS
     - +51.6 ps
     - +62.6 ps
     -
   * - worst slew
     - 285.2 ps
     - 269.4 ps
     - at most 320 ps
   * - SLVT share, spares apart
     - 3.54%
     - 3.72%
     - at most 28%
   * - clock gating of the functional registers
     - 94.42%
     - 94.42% (23,144 of 24,512, the spare flops apart)
     - at least 94.42%
   * - ports without a port buffer of their own
     - not checked (11 in run 12)
     - 0
     - 0
   * - phase error between the clock pins that hold allows at FF
     - 38.0 ps (run 10)
     - 19.8 ps
     -
   * - static IR drop, VDD and VSS
     - 1.83% and 1.36%
     - 1.83% and 1.45%
     - at most 3%
   * - clock skew within ``clk``, sign-off's clock check
     - 45.8 ps
     - 59.6 ps
     -
   * - port register skew at SS and worst clock slew
     - 21.5 ps and 39.6 ps
     - 18.3 ps and 40.3 ps
     - at most 44.5 ps and 60 ps
   * - drawing check, markers outside the stock rules
     - 0 (default draw, release run)
     - 0 (default draw, release run; seeds 1, 2 and 3)
     - 0
   * - LVS
     - clean
     - clean (0 opens in 131,664 nets, 0 shorts)
     - clean

The figures of 1.2 come from its release run, from sign-off's recorded
checks and its electrical check on run 13, and from ``make checks_routed``
and ``make spares`` on run 13 (``runs/``, run 13). Cells and area are the routed database's. The trial
patch on run 13 used one spare, changed 2 nets and no cell in 35 s, reads
``ID`` as 0x5244_0101, and passed sign-off's frozen check with 0 changes to
the base layers, pins, pin order and outline.

The phase error that the clock pins can take at FF fell to 19.8 ps, since
the paths between the two trees keep less hold slack (:doc:`integration`,
Clocks). A top that holds ``clk`` and ``axi_clk`` within 38 ps of each
other, as 1.1 allowed, must hold them within 19.8 ps for 1.2.

.. list-table:: Files of release 1.2 (run 13)
   :header-rows: 1

   * - file
     - size (bytes)
     - SHA-256
   * - ``views/retry_decoder.lef`` (unchanged from 1.0)
     - 168,032
     - ``6c26258c80af4840f62eaafe7329a5cb2c8ae3109588758bd9ddd89edf42cb6a``
   * - ``views/retry_decoder_slow.lib``
     - 704,164
     - ``7bba63afee4ac752bc8fb0bc473ec8df8d9599841de7e95916b50b03a8a8c5ae``
   * - ``views/retry_decoder_typical.lib``
     - 708,725
     - ``978e3d2e75558b84bb88a075e5fef3419f3b93508d7521ab1c051d7486502da9``
   * - ``views/retry_decoder_fast.lib``
     - 699,216
     - ``4230a801c698088652e2f87f34f7064f95f611af12deb26dadd543aba7b24501``
   * - ``views/retry_decoder_func.sdc``
     - 98,956
     - ``a3de4bca52021378378575cb4090b079c0738776e8dbb6cad0d9c3b5afb6f55c``
   * - ``views/retry_decoder_shift.sdc``
     - 99,205
     - ``43747e52ce1724921d1415f0c791bdb6567ac45fe196db699302e8ef8845e06a``
   * - ``build/route/final.gds``
     - 302,900,022
     - ``4f1cdc5a66484f76dc9120081654c62e870b68f2e5f52a74329e634491104119``
   * - ``build/route/views/retry_decoder.v``
     - 31,222,348
     - ``6d19719ee871db392855b58fac4f72ab3bcb6b4a2f414246d81cf6ea47cc0430``
   * - ``build/route/views/retry_decoder_*.spef`` (one extraction, the same
       file at SS, TT and FF)
     - 287,208,934
     - ``f593fc1c1614f631edc4deafecefa6cea545a68828d813d3b7e425429126319f``

The timing models and the constraints changed with the layout; the
abstract did not. The sums are those of run 13's build (``make view_sums``
and ``sha256sum views/*``).

The release commit of 1.2 is 08d3c9f. ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout of it rebuilt run 13 and gave SIGNOFF PASS, and the
files it rebuilt have the sums above. Later commits change documents, run
records and the project's own clock gating check, none of them an input of
the layout.

Release 1.1
-----------

Release 1.1 is the layout of release 1.0 with fewer cells and less power.
The RTL, the outline, the placement, the pins and the LEF abstract are
those of 1.0, and the ``ID`` register still reads 0x5244_0100. The routed
netlist of 1.0 held 26,536 hold buffers, most of them on scan paths
between flops that the chains, stitched before the clock tree, joined
across clock leaves. Release 1.1 changes the layout flow only:

* after the clock tree each scan chain is put in order of clock leaf, with
  its flops, ends and lockup latch kept, and hold is repaired with scan_en
  free before routing;
* hold repair uses the library's delay cells;
* the ECO stage times the routed layout on an extraction that equals
  sign-off's, so the 7 ps of extra hold uncertainty at the SRAM clock pins
  is gone and hold is repaired to 12 ps in place of 15, and the round gives
  spare slack back by resizing;
* the hand-off SPEF, the per-bank report and the clock skew check read the
  same extraction.

``runs/`` (run 10) gives the cause and the gain of each change.

.. list-table:: Release 1.1 against 1.0
   :header-rows: 1

   * - figure
     - 1.0 (run 9)
     - 1.1 (run 10)
     - target of 1.1
   * - routed cells
     - 146,522
     - 131,959
     - at most 125,000 (missed)
   * - hold cells
     - 26,536 (2,134 um2)
     - 11,317 (739 um2)
     -
   * - cell area
     - 21,849 um2
     - 20,338 um2
     - at most 20,000 um2 (missed)
   * - power set by the design (power on the workload less the 60 mW that
       the 3 mW SRAM model adds for 20 macros)
     - 59.67 mW
     - 57.58 mW
     - at most 55.0 mW (missed)
   * - power on the workload
     - 119.7 mW
     - 117.6 mW
     - at most 115.0 mW (missed)
   * - setup slack, ``func`` at SS
     - +33.8 ps
     - +25.3 ps
     - at least +20 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +14.2 ps
     - +11.0 ps
     - at least +10 ps
   * - SLVT share
     - 6.29%
     - 3.54%
     - at most 28%
   * - static IR drop, VDD and VSS
     - 1.83% and 1.37%
     - 1.83% and 1.36% (release run of run 10)
     - at most 3%

.. list-table:: Power by group (mW), sign-off's power check at TT on the workload
   :header-rows: 1

   * - group
     - 1.0
     - 1.1
   * - clock buffers
     - 9.67
     - 9.63
   * - clock gates
     - 5.25
     - 5.24
   * - flip-flops
     - 13.01
     - 12.79
   * - hold buffers
     - 1.99
     - 0.67
   * - other buffers
     - 6.70
     - 6.55
   * - logic
     - 6.72
     - 6.43
   * - SRAM views (dynamic)
     - 13.47
     - 13.47
   * - leakage (2.58 mW of it in the SRAM views)
     - 2.86
     - 2.79
   * - total
     - 59.67
     - 57.58

The cell, area and power targets are missed; the README and
``signoff/pending`` give the best figures and what limits each.

.. list-table:: Files of release 1.1 (run 11)
   :header-rows: 1

   * - file
     - size (bytes)
     - SHA-256
   * - ``views/retry_decoder.lef`` (unchanged from 1.0)
     - 168,032
     - ``6c26258c80af4840f62eaafe7329a5cb2c8ae3109588758bd9ddd89edf42cb6a``
   * - ``views/retry_decoder_slow.lib``
     - 680,002
     - ``836ea123432798ba4358049509cb22f33ae05b662ebacd9ecc5b4229b42ae2ed``
   * - ``views/retry_decoder_typical.lib``
     - 675,424
     - ``a15deffdfd5f9eb72fd65c8d0ebfaa31a1156cac913b04628164209461010a23``
   * - ``views/retry_decoder_fast.lib``
     - 667,195
     - ``140cd4bed672c5d7fb2555e1405be1aba8ac7919802963a698c09ab4b3c92b02``
   * - ``views/retry_decoder_func.sdc``
     - 97,096
     - ``520ee95b93b2daff887e03ba45f8c091e85dcf0c6aabbed094ebf313b9fbeeff``
   * - ``views/retry_decoder_shift.sdc``
     - 97,345
     - ``16553f452e336b5500d3df9bf07870a97db12d6875b6b4c262ecc0ce00920a4e``
   * - ``build/route/final.gds``
     - 309,507,146
     - ``60f3afb7b4b69f0f1fd6b734a50abea19728859705fd2f4c714d8716f8a3f7ba``
   * - ``build/route/views/retry_decoder.v``
     - 31,495,247
     - ``22209f8e850c0189d76f1d86bfaa8c1e77333defaeb56bea943187962651624f``
   * - ``build/route/views/retry_decoder_*.spef`` (one extraction, the same
       file at SS, TT and FF)
     - 297,595,398
     - ``52e4f40ec662476f81622d88702c061eb5310fa1e86419e489c3e3f9d3e4bf35``

The timing models and the constraints changed with the layout (the mean
clock arrival that the port budgets count from now falls at other
registers); the abstract did not.

The release run of a clean checkout of a99b4e5 (the layout of run 10) gave
SIGNOFF FAIL: 29 checks passed and the electrical check failed on one
driver of two SRAM write-data pins, which the ECO's power recovery had
sized down to 336 ps of slew against the 320 ps limit at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 7393 s
           fail slew/func/SS: 1 pins over; worst rebuffer15371/Y 0.3362 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 11184 s
   PASS  routing      6 of 6 items passed, 11987 s
   SIGNOFF FAIL retry_decoder (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The ECO now repairs the limits after its recovery, and its final timing
fails on any slew or capacitance violation of the final extraction. The
files above are those of run 11, rebuilt from the ECO on at commit e3421af
(131,960 cells, 20,337.9 um2). Other figures of the table above come from
run 10, whose placement, tree and routing before the ECO run 11 shares.

Release 1.1 is commit 9d9ae84. The release run of a clean checkout of it,
which rebuilt the layout of run 11, gave SIGNOFF PASS, and its GDS, netlist
and SPEF have the sizes and sums above:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6031 s
   PASS  slack        36 of 36 items passed, 6046 s
   PASS  ir           2 of 2 items passed, 9465 s
   PASS  routing      6 of 6 items passed, 12089 s
   SIGNOFF PASS retry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

It read setup +24.8 ps at SS and hold +10.9 ps at FF in both modes, the
worst slew 285.2 ps against the 320 ps limit, an IR drop of 1.83% on VDD
and 1.36% on VSS, and a port skew of at most 21.5 ps (``runs/``, run 11).

Release 1.0
-----------

Release 1.0 is the pinned-bit retry decoder as one flat, L-shaped hard macro
on ASAP7 with 20 SRAM macros, at 1.125 GHz on ``clk`` and 562.5 MHz on
``axi_clk``. Its ``ID`` register reads 0x5244_0100. The release is built
from commit aa56abd, whose layout is that of commit a7cd23e, and :doc:`integration` describes how the
block is placed, clocked, reset, tested and supplied.

The abstract, the timing models and the constraints are kept under
``views/``. They are copies of the files that ``make route`` writes to
``build/route/views/``, and must equal them byte for byte. Each begins with
a line naming the script that wrote it. The GDS, the netlist and the
parasitics are not kept in the repository and are rebuilt by ``make route``
from the release commit.

The sizes and sums below are those of run 9, the layout built at commit
a7cd23e, and of the views committed with it. The GDS of that layout was
written again by the GDS merge of commit b9a0fb6, which writes no time
stamps, so a rebuild of the same layout gives the same file. ``make view_sums`` prints the sizes and sums for the GDS, the
netlist and the parasitics of a build, and ``sha256sum views/*`` for the
committed views.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - size (bytes)
     - SHA-256
   * - ``views/retry_decoder.lef``
     - LEF abstract, with the L in its obstructions and the supply pins on M9
     - 168,032
     - ``6c26258c80af4840f62eaafe7329a5cb2c8ae3109588758bd9ddd89edf42cb6a``
   * - ``views/retry_decoder_slow.lib``
     - timing model at SS (0.63 V, 100 C)
     - 674,435
     - ``ae5267b471cd4715c42294f0eca9d57322073628cdb773781146c67330112813``
   * - ``views/retry_decoder_typical.lib``
     - timing model at TT
     - 672,968
     - ``209acfd64861e08cc66a5fef04e52f40dc3cd9cb5a578ea582fb414d309c9a94``
   * - ``views/retry_decoder_fast.lib``
     - timing model at FF
     - 661,490
     - ``92d2004c38c8f4b111907e8b13dfaa3d4781aab267eddd8c4a4f6c3a54974c08``
   * - ``views/retry_decoder_func.sdc``
     - constraints of the ``func`` mode
     - 91,903
     - ``9a73ac57703f971b19cc1785cb844e28496a4d978dc7a5b292583b3e8185125e``
   * - ``views/retry_decoder_shift.sdc``
     - constraints of the ``shift`` mode
     - 92,152
     - ``7e514a8751e9b61e0cb1b194821e4cc85d7a76bb11be48ecf4e0719fc7d09237``
   * - ``build/route/final.gds``
     - flat GDS, SRAMs included
     - 316,954,842
     - ``09d3fce30f2b7cdf5c1deda4b12fd3306abe5275423b716d533d4957f1e31167``
   * - ``build/route/views/retry_decoder.v``
     - routed netlist, without taps and fill
     - 32,613,927
     - ``17e2b90009d2ff7ce658d9dce17b321d51dbb31fcace44c2ca7d05abefbdad67``
   * - ``build/route/views/retry_decoder_slow.spef``
     - extracted parasitics at SS
     - 248,077,470
     - ``d2ab0a7390f4bd878cf9f8bee6b2ca262b79dd196b54afc61812a0269a365c37``
   * - ``build/route/views/retry_decoder_typical.spef``
     - extracted parasitics at TT
     - 248,077,514
     - ``1f3c41dc89f1c2b4230b7e58af1b1a9e333773085fe2b81af68d3ee01410a61b``
   * - ``build/route/views/retry_decoder_fast.spef``
     - extracted parasitics at FF
     - 248,077,616
     - ``27d436a4906ad3252b5d8755716ce317a5c7114b4479ef447a00e3c863bcdd04``

The SRAM views of the PDK are typical only, so every timing figure of a path
through an SRAM, in the models as in sign-off, is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks passed, with ``--release``
   * - setup slack, ``func`` at SS
     - +33.8 ps, sign-off run 9
   * - hold slack, ``func`` at FF
     - +14.2 ps, sign-off run 9
   * - static IR drop, VDD and VSS
     - 1.83% (12.8 mV) and 1.37% (9.6 mV), release run
   * - power on the workload, of which SRAMs
     - 119.7 mW, of which 76.1 mW (estimate), sign-off run 9
   * - routed cells
     - 146,522, of which 9,223 SLVT (6.29%), run 9 at commit a7cd23e
   * - outline
     - 452.79 x 301.86 um, notch 181.116 x 150.93 um

The release run left nothing open. The project's own list in
``signoff/pending`` holds the three surviving mutants with their reasons,
and the README lists the weaknesses that remain (the drawing check's
coverage of about a third of the die, and the typical-only SRAM views).
