Lane count trial
================

The slice was synthesized at each lane count that the plan admits (3, 4, 5
and 8) and taken through the same floorplan, power grid, scan flop swap,
global placement, repair and legalization as the slice flow (``make -j4
lanes``). The count is set only in the trial's synthesis script, where it is
passed to the elaborator. The RTL keeps its default of 5, and no instance of
``opa_slice`` overrides it. Each run sizes its own outline at 53% from its own
netlist, so every count was placed at the utilization that the plan fixes.

The rule takes the count whose placed cell count comes nearest 22,000 per
slice. Placed cells are the standard cells after repair and legalization,
without taps and end caps.

Results
-------

The RTL is that of commit e9d6446, and the flow that of commit 6a0d736.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - flops
     - placed cells
     - from 22,000
     - placed cell area (um2)
     - outline (um)
     - setup WNS at SS (ps)
   * - 3
     - 18,390
     - 3,240
     - 18,779
     - -3,221
     - 2,765
     - 53.568 x 224.640
     - 6.1
   * - 4
     - 19,536
     - 3,322
     - 19,859
     - -2,141
     - 2,910
     - 54.000 x 226.800
     - 29.7
   * - 5
     - 20,932
     - 3,439
     - 21,319
     - -681
     - 3,090
     - 54.864 x 228.960
     - 29.3
   * - 8
     - 24,575
     - 3,677
     - 24,894
     - +2,894
     - 3,556
     - 56.592 x 237.600
     - -2.4

Five lanes come nearest, 681 cells under the estimate, so ``LANES`` stays at
its default of 5, and the update interval of 384 cycles stands. The run at
five lanes gives the same netlist, byte for byte, and the same placed counts
as the slice flow's own run. The trial used the first slice floorplan, with
the matrix SRAMs in the middle of the east edge. With the SRAMs in the
south-east corner (see the record of the slice's SRAM position) and buffer
trees on the scan enable and scan mode nets, which the trial left unbuffered,
the same netlist places at 21,320 cells. Neither change moves the ranking.

A lane costs about 1,270 placed cells from three to five lanes and about 1,190
from five to eight. Placement adds 468 port buffers and a few repair buffers
and removes about 90 of the synthesis buffers, so each placed count is 300 to
400 above the synthesized one. Taps and end caps add another 2,096 to 2,240
cells, which are not counted.

Slice outline
-------------

At five lanes the cells take 3,044 um2 after the scan flop swap, and the SRAMs
3,473 um2. At 53% and the plan's height to width ratio of 221 to 52, snapped to
the grid of 0.432 um by 2.16 um, the outline is 54.864 x 228.960 um (12,562
um2), with a core 0.54 um inside it on every side. Cells and SRAMs take 53.2%
of the core as placement starts, and 53.7% with taps. The plan's first value of
52 x 221 um assumed fewer cells, so the top's floorplan must be sized from the
new abstract.

What was not run
----------------

The figures come from placement with ideal clocks, placement parasitics and
the SRAMs' typical view under a 10% derate, so the timing is an estimate. Hold
is reported before clock tree synthesis and hold repair (about -30 ps at every
count, at the SRAM inputs), and no run reached clock tree synthesis or
routing, so there is no overflow or DRC count.

The whole trial took 2 min 57 s with four runs side by side at four threads
each. Synthesis took 14 to 18 s and global placement 64 to 101 s of each run.
