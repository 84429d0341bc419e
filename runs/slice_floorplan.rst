Slice matrix SRAM position
==========================

The first slice floorplan stacked the two matrix SRAMs against the east edge
in the middle of the slice, between the halo band and a southern region for the
multiply-accumulate unit and the mapper. Placement met setup, but a trial
global route of the placed slice (M2 to M5, the kit's layer adjustment of 0.25)
overflowed in the band of the SRAMs:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              223479         85966           38.47%             4 /  2 / 2572
   M3              312259        142605           45.67%             1 /  8 / 8561
   Total          1002842        311154           31.03%             7 / 17 / 12456

Three quarters of the overflow was vertical, in the 20 um column west of the
SRAMs and over the SRAMs themselves, where only M5 runs north and south. Every
wire between the phase generator and calibration SRAM in the north and the
multiply-accumulate unit in the south had to pass there, beside the 512 data
pins of the two SRAMs.

The matrix SRAMs now sit in the south-east corner, flush with the core's
south edge, so the north and the middle of the slice are open across the full
width. The drive-code pins moved to the south edge of the column beside the
SRAMs, since a pin under an SRAM can reach the logic only through the 0.54 um
margin below it. A variant with a 21.6 um strip of rows under the SRAMs for
the mapper was also run and routed worse.

.. list-table::
   :header-rows: 1

   * - matrix SRAMs
     - drive-code pins
     - global route overflow
     - setup WNS at SS after placement (ps)
   * - middle of the east edge
     - middle of the south edge
     - 12,456
     - 29.3
   * - south-east corner
     - middle of the south edge
     - 916
     - 33.9
   * - 21.6 um above the south edge
     - middle of the south edge
     - 4,058
     - 22.4
   * - south-east corner
     - south edge of the logic column
     - 825
     - 31.6

The last row is the slice flow as committed. The outline (54.864 x 228.960
um) and the netlist are the same in all four runs. Repair differs a little
with the placement, so the placed cells range from 21,172 to 21,319, and the
committed floorplan places 21,178.

Global routing is a trial on the placed database before clock tree synthesis.
It is not part of the flow yet, and no detailed route was run, so the
remaining overflow (825, mostly on M2 and M3 beside and over the SRAM stack,
between 23 and 70 um up) is not yet shown to route clean. Timing uses ideal clocks, placement parasitics and the
SRAMs' typical view under a 10% derate, so it is an estimate.
