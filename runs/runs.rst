Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the SRAMs derated by 10% and the clock
uncertainty of the specification. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - 1
     - see record
     - synthesis
     - -295 (estimate)
     - -339,561
     -
     -
     -
     - 109,875
     - 16,784
     - :doc:`run01_first_synthesis`
   * - 2
     - see record
     - global placement, scan stitched
     - +11.7
     - 0
     - not timed
     - not measured
     -
     - 120,296
     - 19,542
     - :doc:`run02_first_placement`
   * - 3
     - see record
     - global placement, scan stitched, global route estimate
     - +31.3
     - 0
     - not timed
     - 0 congested regions
     -
     - 118,859
     - 19,508
     - :doc:`run03_provable_synthesis`
   * - 4
     - see record
     - detailed route, ECO, GDS
     - +30.4
     - 0
     - +10.1 (FF)
     - about 3,100 congested regions at global route
     - 110 router markers
     - 135,786
     - not measured
     - :doc:`run04_first_route`
   * - 5
     - see record
     - first full sign-off run, stopped
     - +37.5 (sign-off)
     - 0
     - +7.6 (FF)
     -
     - not run
     - 135,786
     - not measured
     - :doc:`run05_first_signoff`
   * - 6
     - 144cd3d
     - detailed route, ECO, GDS
     - +17.7
     - 0
     - +9.9 (FF)
     - 2,296 gcell edges over the adjusted capacity, none over the full
     - 102 router markers, all at the notch pins
     - 135,263
     - not measured
     - :doc:`run06_grid_pins`
   * - 7
     - 60a735e
     - detailed route, ECO, GDS, full sign-off run
     - +32.3 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - not measured
     - no router violation in the sign-off routing check, DRC clean on
       286 of 1,426 windows
     - 137,521
     - 21,175
     - :doc:`run07_mesh_signoff`
   * - 8
     - 0a88c9e
     - detailed route, ECO, GDS, full sign-off run stopped after 25 checks
     - +33.8 (sign-off)
     - 0
     - +9.0 (FF, sign-off, at an SRAM)
     - not measured
     - no router marker, DRC clean on 286 of 1,426 windows
     - 143,983
     - not measured
     - :doc:`run08_closure`
   * - 9
     - a7cd23e
     - detailed route, ECO, GDS, recorded sign-off checks, release run
     - +33.8 (sign-off)
     - 0
     - +14.2 (FF, sign-off)
     - not measured
     - no router marker, DRC clean on three draws of 286 of
       1,426 windows (about 497 distinct)
     - 146,522
     - 21,849
     - :doc:`run08_closure`
   * - 10
     - 9d4cb34
     - scan order by leaf, delay cells, ECO on sign-off's extraction;
       recorded sign-off checks, release run of 1.1
     - +25.3 (sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 2,294 regions after repair at global route
     - no router marker, DRC clean on the default draw and seed 1 (411 of 1,426 windows), LVS clean
     - 131,959
     - 20,338
     - :doc:`run10_recovery`
   * - 11
     - e3421af
     - ECO from run 10's routing, limits repaired after power recovery
     - +24.8 (flow)
     - 0
     - +13.0 (FF, flow)
     - as run 10
     - no router marker, no slew or capacitance violation on the final
       extraction
     - 131,960
     - 20,338
     - :doc:`run11_slew_repair`
   * - 12
     - ca044ad
     - metal revision ties, spare groups, pins from the 1.1 abstract;
       detailed route, ECO, GDS, trial metal patch
     - +24.2 (flow, one corner a session)
     - 0
     - +12.3 (FF, flow)
     - not measured
     - no router marker, no slew or capacitance violation on the final
       extraction
     - 131,394 (2,708 spares)
     - 20,532 (314 spares)
     - :doc:`run12_spares`

   * - 13
     - 7ab123d
     - every port buffered, its net kept from repairs; ECO repairs with
       each corner's port budgets, in two rounds, hold cells only under the
       margin; release run of 1.2 (08d3c9f)
     - +25.5 (flow, one corner a session); +25.7 (sign-off's record)
     - 0
     - +12.0 (FF, flow and sign-off's record)
     - 2,221 congested regions after the global-route repair
     - no router marker, no slew or capacitance violation on the final
       extraction; sign-off's routing check clean; drawing check on the
       default draw and seeds 1 to 3 with no marker outside the stock
       rules, LVS clean
     - 128,463 (2,762 spares)
     - 20,329 (320 spares)
     - :doc:`run13_ports`
