Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases (S1 to S4) was found later by reading the plan and the
requirements. Each finding below holds for the plan as first written, and the
specification (:doc:`plan` and :doc:`interface`) carries the fix. The last
column names the test or run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both columns of a pair share every layer, so all ones on a parity pair
       is a codeword and the parity part is singular. A parity base whose
       columns all have weight 4 is singular too, and a pair whose shift
       differences agree modulo 16 carries a weight-8 codeword.
     - high
     - Each parity column is paired with a payload column (the odd columns of
       pairs 112 to 143). The parity base is nonsingular over GF(2), so some
       parity columns have odd weight (3 or 5). Within a pair two shift
       differences differ by an odd amount.
     - ``make code-check``: the generator's rules on the committed matrix and
       on one bad matrix for each rule; the model's encoder self-test
   * - R2
     - The last layer's pass two was not counted, so a trial at the cap took
       about 17,330 cycles against 17,300.
     - high
     - Decoding starts at trial cycle 9,240, before detection ends. Layers 0
       and 1 never hold pairs 71 and 143. A trial at the cap ends by cycle
       17,290.
     - bench run ``workload`` (a trial of five iterations,
       ``trial_slack_cycles`` not negative)
   * - R3
     - With a lane input register separate from the two shifter stages, the
       odd column's read latency is five edges.
     - medium
     - The shifter's second register is the lane input register, so reads
       take 3 and 4 edges and writes 4 and 3.
     - the per-bank latency report
   * - R4
     - With 32 lanes, one read and one write per pair put the half-columns at
       up to six edges on both paths.
     - medium
     - 64 lanes are built. A change to 32 lanes needs its own schedule and
       review.
     - the first synthesis's cell count by unit in ``runs/``
   * - R5
     - A stop rule that needs a whole iteration without sign changes declares
       a codeword that converges in the cap iteration failed, and spends an
       extra iteration on every corrected trial.
     - medium
     - A running syndrome of 2,048 bits, updated by every sign change, and a
       stop at the end of the first layer after which it is zero.
     - bench run with case ``late`` (converges in iteration five, iteration
       count equal to the model's)
   * - R6
     - A core reset or a misplaced ``smp_last`` misframed every later
       codeword.
     - high
     - Frames are delimited by ``smp_last`` and checked against beat 4,607.
     - bench runs with a core reset at sample beat 2,000 and at decoded beat
       100, and with an early and a missing ``smp_last``
   * - R7
     - Synchronous resets behind enable-only clock gates never reached a
       group whose enable was low, and registered readies stayed high for a
       cycle of reset.
     - high
     - Clock gates open on reset too, and every ready and valid port is
       gated by the inverted synchronized reset.
     - reset runs with back-pressure, the four-state reset simulation and
       gate-level runs from random starts
   * - R8
     - At the 2:1 crossing a one-cycle core pulse could be lost, an AXI
       strobe could act twice, and an AXI read of core state could wait
       for ever across a core reset.
     - high
     - Commands and events cross as toggles. A pending access to core state
       completes with SLVERR while the core is in reset.
     - bench run counting events and commands, and the core reset runs
   * - R9
     - A configuration latched at each trial could change between trials of
       one codeword, and a pin count of 0 or 7 had no outcome.
     - medium
     - The configuration is latched at a codeword's beat 0 and held until it
       has been sent. A pin count outside 1 to 6 gets SLVERR.
     - bench runs ``registers`` and the AXI reset in mid-codeword
   * - S1
     - After a decoded codeword every check bit is 0. If the next codeword's
       errors all lie in columns that layer 0 does not hold, layer 0 changes
       no sign, every bit is still 0 after it, and the trial stops after one
       layer with wrong data sent as good.
     - high
     - No stop before the end of layer 31 of the trial's first iteration, by
       which every layer has set its own bits.
     - bench run with case ``clean`` followed by ``clean2``
   * - S2
     - A core reset with the stream idle made the block drop the next good
       codeword up to its ``smp_last``, and its sender waited for ever. A
       short frame was dropped together with the good frame after it.
     - high
     - The first beat accepted after a reset is beat 0. A short frame is
       discarded at its own ``smp_last``, and an overlong one through its
       next ``smp_last``.
     - bench runs with core resets and framing errors
   * - S3
     - With decoding started 80 cycles before detection ended, the last
       detection write fell in a cycle where every bank slot was taken, so a
       word or an update was lost. The drain is about 36 cycles, not 81.
     - high
     - Decoding starts 60 cycles before the end of detection. Decoder writes
       begin 59 cycles after decoding starts, and the last detection write
       comes by cycle 56, so every detection write has a free slot.
     - decoder assertion on a detection write that meets a decoder write
   * - S4
     - A reset of one domain alone cleared its own end of a toggle crossing
       and not the other, so after an odd number of commands the other side
       saw a command that nobody issued.
     - high
     - While either domain is in reset both ends of every toggle are held
       clear.
     - bench runs with each reset alone after an odd number of commands
