Retry decoder 1.0 release notes
===============================

Release 1.0 is the pinned-bit retry decoder as one flat, L-shaped hard macro
on ASAP7 with 20 SRAM macros, at 1.125 GHz on ``clk`` and 562.5 MHz on
``axi_clk``. Its ``ID`` register reads 0x5244_0100. The release is built
from commit aa56abd, whose layout is that of commit a7cd23e, and :doc:`integration` describes how the
block is placed, clocked, reset, tested and supplied.

Contents
--------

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

Figures
-------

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

Open items
----------

The release run left nothing open. The project's own list in
``signoff/pending`` holds the three surviving mutants with their reasons,
and the README lists the weaknesses that remain (the drawing check's
coverage of about a third of the die, and the typical-only SRAM views).
