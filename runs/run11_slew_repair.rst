Run 11: slew after power recovery, release 1.1
==============================================

The release run of 1.1 (a clean checkout of a99b4e5, the layout of run 10)
failed sign-off's electrical check on one pin in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 7393 s
           fail slew/func/SS: 1 pins over; worst rebuffer15371/Y 0.3362 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer15371/Y 0.3362 ns (at most 0.32)

Cause
-----

``rebuffer15371`` drives bit 98 of the write data of two lane buffer
SRAMs, 48 um apart, through 40 fF of wire. In the routed database before
the ECO it was a ``BUFx12f``. The ECO round's power recovery sized it down
to a ``BUFx2``, and no step after the recovery looked at the limits: the
ECO counted limit violations before its repairs, and the final timing read
slack only. The recorded sign-off checks of run 10 did not include the
electrical check, so the miss showed first in the release run. A probe of
the ECO on run 10's routed database read the pin at 334.9 ps right after
the repairs, so the ECO's own view held the miss too.

Fix
---

* The ECO round repairs slew and capacitance once more after power
  recovery, setup and hold repair, with the same 10% margin as before them.
  In the probe this took the pin to 103.5 ps.
* The ECO's final timing counts slew and capacitance violations on the
  extraction of the final layout, with ``scan_en`` free, and fails on any.
  On run 10's final layout it failed with ``rebuffer15371/Y`` at 335.7 ps.

Run 11 is the layout rebuilt from the ECO on at commit e3421af; the
placement, clock tree and routing before the ECO are those of run 10. Its
views are rebuilt, and the LEF abstract is unchanged.

.. list-table::
   :header-rows: 1

   * - figure (the flow's summary)
     - run 10
     - run 11
   * - routed cells
     - 131,959
     - 131,960
   * - cell area
     - 20,337.8 um2
     - 20,337.9 um2
   * - slew and capacitance violations on the final extraction
     - 1 (335.7 ps at SS)
     - 0
   * - setup ``clk`` at SS, hold ``clk`` at FF
     - +25.1 ps, +13.0 ps
     - +24.8 ps, +13.0 ps

Drawing check
-------------

The drawing check ran on run 11 with seeds 2 and 3, one at a time, each in
its own output folder (``--only drc --seed N``). Neither found a marker
outside the rules that stock blocks break on its 286 windows (271,053 and
275,567 markers in those rules). The windows' places do not depend on the
layout, so ``scripts/drc_windows.py`` counts them over the draws of runs 10
and 11:

.. code-block:: text

   default: 286 windows, 285 distinct
   seed1: 286 windows, 285 distinct
   seed2: 286 windows, 282 distinct
   seed3: 286 windows, 282 distinct
   all draws: 547 distinct windows

The four draws cover 547 of the die's 1,426 windows (38%).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 9d9ae84,
which builds the layout of run 11, gave SIGNOFF PASS. The layout took
18 minutes at four threads and sign-off 3 hours 22 minutes; the checkout
was left as cloned. The rebuilt GDS, netlist and SPEF have the sizes and
SHA-256 sums that the release notes give for 1.1.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        15 of 15 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 2843 s
   PASS  rtl          7 of 7 items passed, 3693 s
   PASS  electrical   13 of 13 items passed, 6031 s
   PASS  slack        36 of 36 items passed, 6046 s
   PASS  power        4 of 4 items passed, 6918 s
   PASS  drc          3 of 3 items passed, 7304 s
   PASS  lvs          7 of 7 items passed, 8900 s
   PASS  ir           2 of 2 items passed, 9465 s
   PASS  clocks       16 of 16 items passed, 11128 s
   PASS  routing      6 of 6 items passed, 12089 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS retry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The times are those at which each check ended. The figures that the
recorded checks of run 10 did not have:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup and hold
     - setup +24.8 ps at SS (``u_ldpc_decoder.inverse_coarse_q[2]`` to a
       bank write-data register), hold +10.9 ps at FF (``smp_data[26]``),
       in both modes; ``shift`` setup +51.6 ps at SS
   * - electrical, worst slew
     - 285.2 ps at SS (``rebuffer12260/Y``, limit 320), 0 pins over
   * - electrical, worst capacitance
     - 15.9 fF at FF (``u_ranker._11228_/Y``, limit 23.04), 0 pins over;
       no port meets logic without a buffer
   * - IR drop
     - VDD 1.83% (12.8 mV, at the ranker's SRAM), VSS 1.36% (9.5 mV, at a
       clock buffer near the notch's lower edge), limit 3%
   * - clocks
     - port skew at most 21.5 ps (``clk``, FF, limit 44.5 ps) and 1.6 ps
       (``axi_clk``), clock-pin slew 39.6 ps at TT (limit 60)
   * - power
     - 117.58 mW on the workload, 57.58 mW set by the design
   * - drawing check, default draw
     - no marker outside the 16 rules that stock blocks break (272,914
       markers in those), 286 of the die's 1,426 windows
   * - LVS
     - clean, the GDS's metal and vias traced to the cells' pins
