Run 6: M7 straps, strap-free bottom pins and the lane-buffer gap
================================================================

A run of the sign-off drawing check alone on the layout of runs 4 and 5,
stopped part-way, had read 87 of its windows. Apart from the rules that stock blocks also break, it found
3,977 markers of M7.W.2 (maximum width of M7, 0.64 um), and the router had
left 110 markers.

.. code-block:: text

   M7.W.2 : Max. horizontal width of M7 : 640nm     3977 markers in 87 windows
   violation type: Short            net:smp_data[0] obstruction:  (271.6730, 160.8960) - (271.6750, 160.9200) M4
   violation type: Metal Spacing    u_buffer[0].u_half[0] / u_buffer[0].u_half[1]  (271.6600, 14.0640) - (271.6740, 60.8640) M1

Each M9 strap was joined to the M2 rails by a stack of vias, whose M3 to M8
pads took the strap's full 1.6 um width. On M7, which runs upright, such a
pad is over the width limit. The grid now has a 0.544 um M7 strap under
every M9 strap, and the stacks go from M2 to M7 and from M7 to M9. A first
try kept the M8 straps over the SRAMs, and the router then found 2,310 V7
and V8 cut spacing markers and 280 cut shorts where a stack from M7 to M9
landed on an M8 strap of its own net, and 32 M7 strap ends 9 nm outside the
die. The M8 straps were dropped and the M7 and M9 straps end on the die's
edge.

The two lane-buffer columns had been placed edge to edge, but the macro's
width is off the site grid, so a 14 nm gap was left between their
obstructions (8 markers). They now stand 1.08 um apart. The bottom pins are
placed with two tracks' clearance from every strap column, where the stacks
leave pads at the die edge, instead of being moved at the clock tree stage.
The port buffers are inserted before global placement, so that placement and
repair see them. The scan ports keep theirs at the clock tree stage, after
stitching, since a buffer placed earlier drove each ``scan_out`` beside the
chain's last flop (the structure check found eight nets with two drivers).

.. list-table::
   :header-rows: 1

   * - layout
     - router markers
     - gcell edges over the adjusted capacity
     - setup WNS ``clk`` SS (ps)
     - hold WNS ``clk`` FF (ps)
     - cells
   * - run 4 (M2 to M9 stacks, M8 over the SRAMs)
     - 110
     - 3,029 regions
     - +5.8
     - +9.6
     - 135,907
   * - M7 straps, M8 kept
     - 2,724
     - not kept
     - +20.9
     - +8.5
     - 138,260
   * - M7 straps, no M8
     - 102
     - 2,301 regions
     - +8.1
     - +10.0
     - 138,112
   * - scan ports buffered after stitching
     - 102
     - 2,296 edges, 2,385 tracks
     - +17.7
     - +9.9
     - 135,263

Timing is the layout tool's own after the ECO stage, with both corners
loaded. Global routing holds back a quarter of each layer's tracks, and the
edges over that adjusted capacity all still have free tracks. The remaining
102 markers lie where the 51 sample-stream pins meet the notch's vertical
edge: the detailed router treats the notch as an obstruction, and reports a
line-end spacing marker and a short for each pin that touches it. The
router's own checker, run alone over the same area, finds nothing there.

Four areas of the last GDS (the ranker, the lane-buffer pins, the sample
store's input strip and the notch pins, 15 to 30 um square) were run through
the platform's KLayout deck. Away from the cut edges of each area, every
marker lay in a rule that stock blocks break too.
