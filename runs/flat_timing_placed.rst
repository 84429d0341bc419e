Flat timing after placement
===========================

The flat timing script was first run on the placed netlists of both levels,
with the slice linked eight times into the top and placement-estimated
parasitics (``make check-flat-timing-placed``, commit 6764c27). Clocks were
ideal, so the figures are no sign-off result. The slow corner of the
functional mode missed setup on one group of paths:

.. code-block:: text

   func slow   setup WNS -141.3 ps   TNS -2,399 ps
   startpoint  u_slice_0 drv_valid and drv_index registers
   endpoint    u_sequencer update_count, last_tag and in_flight registers

The sequencer compared slice 0's drive-code outputs with index 127 and counted
the update in the same cycle. Slice 0's drive-code pins sit at its south edge,
a slice height (229 um) away from the sequencer in the north strip, and the
path crossed it through ten wire buffers. The top's own timing had shown the
same path at +522 ps, because the slice's timing view was written before the
slice had a clock tree and its clock pin carried the ideal insertion delay.

The sequencer now registers the last-code flag once on its way north and
counts the update a cycle later (commit eaaee80). ``STATUS`` and
``UPDATE_COUNT`` change two cycles after the last code, which the interface
specification now states. The host cannot see the difference through the
access bridge, and the bench passed unchanged.

The hold misses of this run (-14.6 ps at the fast corner, at the slices' SRAM
inputs) were expected before the clock tree and hold repair.

The fix has not yet been timed flat, because the flat run reads the routed
netlists and parasitics, which do not exist yet.
