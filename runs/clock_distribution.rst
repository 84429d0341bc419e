Clock distribution of the top
=============================

The second rebuild of the top (commit 0d66c97) spread its register clocks
over 117 ps at SS and put 98 ps of slew on slice 0's clock pin. There the tree
builder clocked the slices as macros, balanced each by the latest arrival in
its view, and ``repair_clock_nets`` put repeaters up to 55 um from the pins
that they drive. This record covers the design of the distribution that
replaced it. Every run below is a development run outside make, on the
placement of the copied distribution registers (commit 990b4af's RTL) and on
the slice views of commit 38cfc0c, in scratch folders under ``build/``. The
figures come from the flow's own clock report (``clock_report.tcl``), with
the placement estimate at the tree stage and the extracted wires at the final
stage.

Tree builder alone
------------------

With the slice pins taken off the clock net and a trunk of their own, the
builder still had to clock the top's 1,114 registers spread over the whole
440 um of the strip:

.. list-table::
   :header-rows: 1

   * - Tree below the port, top registers only
     - Skew at SS
     - Worst clock-pin slew
   * - builder with sink clustering
     - 84.4 ps
     - 34.1 ps
   * - builder without sink clustering
     - 36.0 ps
     - 48.1 ps, at registers 50 to 110 um from their leaf buffer
   * - without clustering, leaf nets split by copying the leaf buffer
     - 54.4 ps
     - 46.0 ps

The builder's leaf nets either spanned too far or its branches differed by
one or two levels (13 to 15 buffers from the port), so neither setting met
the 39 ps of the first routed top.

Groups by column
----------------

The top's sinks were then grouped by the slice column that they stand over,
each clock gate in a group of its own. The builder builds only the tree below
each group's root buffer, and a chain of delay buffers in front of each root
is lengthened and sized until the group meets the slices' mean register
arrival. At the tree stage this gave:

.. code-block:: text

   clock_balance: clk_group_column_3, 4 chain buffers, -9.3 ps off the slices' mean register arrival at slow
   clock_balance: clk_group_column_4, 6 chain buffers, 2.6 ps off the slices' mean register arrival at slow
   clock_report: clock core_clk corner slow registers 1114 insertion_ps 426.6 min_ps 410.6 max_ps 436.0 skew_ps 25.5 slice_pins_ps 202.5 to 207.3
   clock_report: clock_pin_slew_ps 29.6 at u_access_bridge.request_address[5]$_DFFE_PP_/CLK

Routed, with the trunk 4 rows above the slices and the groups hung from the
leaves, the extracted figures were worse than the estimate:

.. code-block:: text

   clock_report: clock core_clk corner slow registers 1114 insertion_ps 454.1 min_ps 431.2 max_ps 471.4 skew_ps 40.1 slice_pins_ps 213.4 to 235.2 slice_inner_ps 217.8 slice_registers_ps 443.3 top_minus_slices_ps 10.8
   clock_report: clock_pin_slew_ps 33.4 at u_access_bridge.request_address[5]$_DFF_P_/CLK

Two causes were found in the extracted timing and the global route guides.
The leaves of slices 2 and 5 also drove the chains of two groups each, up to
28 um away, and took 41.8 and 47.3 ps against 36.4 ps for a leaf with the
slice pin alone. The trunk's nets in the bottom rows, among the strip's cells,
detoured up to 20 um north on M5, and the four branches from the two halves
differed by 18 ps. The trunk now runs 40 rows above the slices, above the
cells, and a tap beside each leaf feeds that column's groups, so that every
leaf drives its slice pin alone. At the tree stage the slice pins then spread
over 0.5 ps, with 32.0 ps of skew at SS.

Trim after routing
------------------

The same design, routed (setup +27.5 ps at SS and hold +8.6 ps at FF before
any repair), still spread the slice pins over 14.9 ps. The repair stage now
trims on the extracted wires: it sizes the leaves of the early slice pins
down toward the latest pin where the pins spread over 10 ps, and sizes or
lengthens the chain of any group more than 8 ps off the slices' mean. On that
database:

.. code-block:: text

   clock_trim: slice pins 211.8 to 226.7 ps at slow
   clock_trim: clk_group_gate_9, 7.7 ps off the slices' mean register arrival at slow
   clock_trim: 25 clock buffers sized or added
   eco: trimmed, setup WNS 44.7 ps at slow, hold WNS -2.2 ps at fast and 7.0 ps at slow

The trim stopped twice on the way. The repairs after it first stopped on an
inconsistent parasitics state (EST-0104), because the stage made a placement
estimate ahead of reading the extracted wires. Without the estimate they ran
(3 hold buffers). Legalization then failed on overlaps, because the cells had
been noted after the trim and the trimmed buffers were kept in place. They are
now noted before it.

The whole sign-off run (runs/make_signoff.rst) gives the figures of the built
design against the targets in the floorplan document.

Misses of the whole run and their fixes
---------------------------------------

The whole run of commit 740235f missed two targets: 35.7 ps of slew at SS at
``u_access_bridge.request_address[5]`` and the earliest top register 22.3 ps
before the latest slice's registers at FF. The runs below are development
runs outside make, from that run's placed database of the base revision, on
its routed slice views, with four threads (six for detailed routing).

The slew came from one leaf of the tree below the group root of column 4. The
builder had put it at a branch point at x = 296.1 um, beside a dummy load
(``clkload84``, CKINVDCx5p33), 30 um from the eight registers that it drove
at x = 262 to 267 um. Sizing it from BUFx12f to BUFx16f on the extracted
wires still left 34.1 ps. The trees are now built without dummy loads, and
the tree stage moves every leaf that stands more than 8 um from the centre of
its sinks onto that centre (13 leaves in run base_b).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew at SS at the tree stage (estimate)
     - Result
   * - base_a
     - groups biased 8 ps; clusters of at most 12 sinks within 20 um
     - 55.5 ps
     - dropped: column 4's tree spread its registers, and setup at SS read
       -36.8 ps after repair at global routing
   * - base_b
     - groups biased 8 ps; no dummy loads; leaves moved onto their registers
     - 33.7 ps
     - routed and repaired, checked below

On base_b's final database (setup +67.5 ps at SS, hold +9.7 ps at FF in the
flow's own report), ``make check-clock-distribution`` read:

.. code-block:: text

   clock_distribution: slow skew_top 15.3 ps (target 39) pass
   clock_distribution: slow slew 29.8 ps at u_slice_1/core_clk (target 33) pass
   clock_distribution: slow slice_pin_spread 14.9 ps (target 15) pass
   clock_distribution: slow balance 7.6 ps (target 20) pass
   clock_distribution: fast slew 22.5 ps at u_slice_1/core_clk (target 33) pass
   clock_distribution: fast balance 7.1 ps (target 20) pass
   clock_distribution: fast earliest_top 21.0 ps (target 20) miss

No tree buffer drove more than 29 ps of register slew on the extracted wires,
so the repair stage's sizing step changed nothing. Two findings remained:

- The earliest register at FF was in receive stage 1's gated group, whose
  registers averaged 273.6 ps at FF against about 283 ps for the free groups,
  while at SS they lay within 4 ps of them. The clock gates' groups now sit
  6 ps later again than the others (``cts(gate_bias_ps)``). At the tree stage
  (run base_d) the sizing of the chains' last buffers could not move them:
  the stage 1 group stayed 5.3 ps short of its new target, as each chain was
  already at its slowest sizes and a further buffer would overshoot. The
  repair stage, which sizes every buffer of a chain and can add a small one,
  now trims a group more than 5 ps off its target (it was 8 ps).
- The repair stage's trim had seen the slice pins within 6.0 ps (217.4 to
  223.4 ps at SS) once it had put a sized buffer ahead of the leaves of
  slices 3 to 7, which the routed trunk clocked up to 25 ps before slice 1.
  The final database spread them over 14.9 ps, with slices 3 to 5 about
  10 ps later than the trim had aimed. Measured again on the final database
  with the trim's own procedure, the pins read 218.7 to 233.1 ps, so the
  difference lies in the trim's estimate, not in the check. The likely cause
  is that a net whose pins change loses its extracted parasitics in the
  timer, so the trunk's last wire ahead of each trimmed leaf counted as none
  while the trim chose the buffer's size. That is not proved.
- Keeping the wires of every clock net none of whose cells changed, so that
  only the changed ones were routed again (run base_c, on base_b's routed
  database), made the detailed router report pins that its guides did not
  reach on 11 clock nets and then stop with a segmentation fault. The repair
  stage still routes every net again.

Second revision: a register on a branch net
-------------------------------------------

The whole run of commit 05dbdcd (runs/make_signoff_05dbdcd.rst) missed one target in
the second revision: the earliest top register came 28.5 ps before the latest
slice's mean register arrival at FF (target 20). That register,
``u_rx_stage_1.out_data[1]``, hung from the first level of receive stage 1's
gated tree, on the net ``clknet_1_0__leaf_u_rx_stage_1.data_clk`` that also
drives eleven leaf buffers of that tree, and so had one buffer fewer than its
group. The tree stage now gives each register that the builder leaves on a
branch net a buffer of its siblings' master, which the leaf move places on it.

Development run ``branch`` (tree stage alone, 4 threads, from the placed
databases of the whole run of commit 05dbdcd, with the slice views of that
run), read from ``reports/4_cts_clocks.txt`` and ``reports/4_cts.txt``:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Base revision
     - Second revision, before
     - Second revision, with the branch leaf
   * - Registers on a branch net
     - 0
     - 1
     - 0 (one leaf added)
   * - Earliest top register, FF
     - as before (database byte-identical)
     - 241.1 ps
     - 250.5 ps
   * - Slices' mean register arrival, FF
     - as before
     - 261.6 ps
     - 261.6 ps
   * - Top skew, SS / FF
     - as before
     - 36.1 / 23.3 ps
     - 30.0 / 13.9 ps
   * - Setup at SS, hold at FF after repair
     - +24.4 / +14.1 ps
     - +15.4 / +11.1 ps
     - +15.4 / +11.1 ps

The base revision's tree stage wrote a database byte-identical to that of the
whole run, so the base revision is unchanged by this step. The routed figures
of the second revision come from the next whole run.

The trim's estimate after an insertion
--------------------------------------

The whole run of commit 05dbdcd left a doubt: the repair stage's trim aimed
the slice pins within a few ps, and the final database put some of them up
to 10 ps later. Probe ``trimprobe`` (one OpenROAD session, 2 threads, on the
routed base revision of that run with the repair stage's extracted
parasitics, read at SS) did at each trunk leaf what the trim does: it put a
BUFx2 ahead of the leaf on the leaf's own place and read the clock arrival,
then took the buffer out again and read it once more.

.. code-block:: text

   probe clk_trunk_leaf_0: leaf/A 179.7 before, link/A 173.8 after (diff -5.9); slice pin 213.1 before, 229.7 after
   probe clk_trunk_leaf_0: leaf/A 173.8 after restoring
   probe clk_trunk_leaf_2: leaf/A 178.8 before, link/A 169.1 after (diff -9.7); slice pin 214.4 before, 225.7 after
   probe clk_trunk_leaf_2: leaf/A 169.1 after restoring
   probe clk_trunk_leaf_5: leaf/A 191.0 before, link/A 186.1 after (diff -4.9); slice pin 223.6 before, 241.5 after

(three of the eight leaves shown; the others lie between -4.9 and -9.7 ps.)

The arrival at the same point falls by 4.9 to 9.7 ps as soon as the net that
feeds the leaf changes its pins, and does not come back when the leaf is
connected again. The timer drops the extracted parasitics of a net whose pins
change, so the trim times the trunk's last wire as none and sees each trimmed
pin that much earlier than it will be. That is the cause of the slice pins
coming out later than aimed. A fix would read the arrival at the leaf's input
before the insertion and add the difference to every later estimate of that
pin.

That mattered in the second revision. Development run ``branch`` (the branch
leaf of the tree stage, then global routing, detailed routing with 6 threads,
the repair stage, the threshold-voltage stage and the final stage, from the
databases above) met the earliest-register target but not the spread:

.. code-block:: text

   clock_trim: slice pins 211.5 to 220.3 ps at slow
   clock_distribution: slow slice_pin_spread 18.4 ps (target 15) miss
   clock_distribution: fast earliest_top 15.5 ps (target 20) pass
   clock_distribution: FAIL, 1 of 7 judged figures missed (slow slice_pin_spread)

The trim now notes the arrival at every trunk leaf's and tap's input before it
changes anything, and adds the fall at the trunk net's new load back into
every later estimate of a slice pin, and of a group below a tap (commit
5e940dc). Its first development runs, ``basefix`` and ``rev2fix`` (the repair
stage and the stages after it, on the routed databases of the base revision of
the whole run of commit 05dbdcd and of run ``branch``), showed a fault of that
commit: the trim's new variable for the arrival ahead of a lengthened chain
was named ``before``, and so overwrote the repair stage's list of each cell's
master and place. No unchanged cell was then locked during legalization
(23,635 and 24,352 cells counted as new or moved, against 26 in run
``branch``), and the second revision stopped with one spacing violation on
M2 at slice 7's west edge after 64 router iterations. The base revision
routed; its clock check passed with the slice pins 9.2 ps apart at SS
(12.5 ps in the run of commit 77a89c2), but its placement is not that of the
flow. Commit b11528b renames the variable. The figures of the corrected flow
are those of the whole run in runs/make_signoff.rst.

.. code-block:: text

   clock_trim: clk_trunk_leaf_1, 4.0 ps of trunk wire delay lost to the timer and added back
   clock_trim: clk_trunk_leaf_5, 8.2 ps of trunk wire delay lost to the timer and added back
   clock_trim: slice pins 208.0 to 218.3 ps at slow with the lost trunk wire delay (204.0 to 215.1 ps as timed)

(``rev2fix``; the trim's choices do not depend on the locking fault, which
acts only after it.)
