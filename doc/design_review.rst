Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each row gives a case that failed on the plan as first drawn, the fix that is
now in the plan and the specification, and the test or run that covers it.
Rows C1 to C4 come from a second reading of the plan. Rows A1 to A4 come from
a review of two later changes of the top: a copy of the north distribution
registers for each pair of slices, and the trunk, sink groups and delay
chains that now distribute ``core_clk``. Rows S1 to S10 come from a review
of the spare cells, decap and metal-only change flow of release 1.1, read
against a slice built with them and a top placed, clocked and globally
routed with them. Rows S14 to S28 come from a reading of the whole flow of
release 1.1, both levels and both revisions, from synthesis to the hand-off
views, for every input of a stage that is not a committed file or a pinned
setting; the reading also searched the built files of the whole run of
commit 042939c and tried the flow's commands on two small blocks. Row S29
comes from the builds that compared the bytes of commit 2cf2d7b, and row
S30 from the change trials on the release 1.2 bases. Rows D1 to D6 come
from a review of release 1.3's drive mask by a reader who had no part in
it: the specification change, the RTL patch and the change descriptions as
first generated on the placed base revision, timed there with placement
parasitics and, for the mask's legs, with the kit's layer RC.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With "nearest 22,000 cells over 3 to 8 lanes", a five-lane slice at 23,000 cells picks four lanes (``T`` = 512, over the interval of 384), and one at 20,500 picks six lanes, where three of eighteen lane slots idle in every element.
     - high
     - ``LANES`` is one of 3, 4, 5 and 8. The interval and latency follow the chosen value.
     - lane trial counts in the run records; ``update_cycles`` of the workload run
   * - R2
     - Back-to-back commands: the next start reaches the slices about 15 cycles before the end of an update, and the east neighbour's new edge phases overwrite the ones that elements 126 and 127 still need.
     - high
     - The slice's own front is five cycles, so the next update's edge phases are captured in cycle 3 after the start, and the update in progress has shifted its last east phase into the window by cycle ``4 - E``. The plan's second bank would never be read and is left out. The slice interface states the timing that this rests on.
     - workload run, every element of every slice checked bit-exact over several back-to-back updates
   * - R3
     - A receive stage whose valid register is clock-gated on ``rx_in_valid`` repeats a one-cycle sample, a gated mapper repeats ``drv_valid``, and gated registers never see the synchronous reset.
     - high
     - Clock gates gate data registers only. Valid bits, control and registers with a reset value run on the free clock.
     - receive run with isolated one-cycle valids; one ``drv_valid`` pulse per element; core reset in mid-update; four-state reset simulation
   * - R4
     - A two-stage synchronizer on ``hresetn`` holds the slave in reset for two cycles after the rise, so a write in the first cycle after reset gets OKAY and is lost.
     - high
     - ``hresetn`` resets the host side directly as a synchronous input. Only the status that crosses to ``core_clk`` is synchronized.
     - access in the first ``hclk`` cycle after ``hresetn`` rises, written and read back
   * - R5
     - A receive pipeline that is reset with the core drops about N + 2 samples during an N-cycle core reset, although ``rx_in`` cannot be refused.
     - high
     - The receive pipeline has no reset.
     - receive stream through a core reset alone
   * - R6
     - Fifteen serial reads of the calibration SRAM at a start put the first multiply at cycle 18 or later, which breaks the interval.
     - medium
     - The fifteen edge calibration words are kept in a buffer that host writes update in the same cycle. The front is budgeted at 12 cycles and the back at 20.
     - ``update_cycles`` and ``update_latency_cycles`` in the workload run; single command after idle; host write to an edge word just before a command
   * - R7
     - The second revision's north strip (about 11.8 um) cannot carry 257 receive bits beside the distribution wiring.
     - medium
     - The receive legs run on M6 over the upper slice row, with pins on the west and east edges at that height.
     - receive-leg check and kept-pin comparison on both revisions
   * - R8
     - Slices at y = 5.4 um put every M4 pin 24 nm off the top's M4 tracks.
     - medium
     - Slice origins and sizes lie on the common grid of rows, sites and M4 and M5 tracks. The south strip is 6.48 um.
     - floorplan check in CI (pins on tracks, slice origins on the grid)
   * - C1
     - A reset of one clock domain makes the other half of the access bridge see a completed or a new access: a core reset that sets the answer flag looks like a completion, and after ``hresetn`` a late answer is taken for a new access.
     - high
     - Four-phase level flags that reset to zero, with synchronizers that reset to the busy value. Each half waits for the other's flag to go low before a new exchange. The minimum ``hresetn`` length covers the longest access.
     - reset runs: each reset alone at its minimum length, asserted in every cycle of an access, followed by accesses whose data are checked
   * - C2
     - An asynchronous assertion of ``core_rst_n`` close to a clock edge reaches synchronous-reset registers in different cycles, so an SRAM write enable can survive a cycle in which its address control is already cleared.
     - high
     - The reset synchronizer is followed by two plain register stages, and every synchronous reset comes from their output.
     - the reset path is timed as an ordinary ``core_clk`` path; core reset asserted at random phases during host writes, followed by a read-back of every written word
   * - C3
     - A command taken in the first cycle after a core reset reaches the slices before the edge buffer is reloaded, or a kept buffer misses a host write.
     - high
     - A core reset clears the edge buffer and reloads it, and ``cmd_ready`` stays low until every slice has reloaded (at most 64 cycles).
     - command offered during and right after a core reset, first update checked bit-exact
   * - C4
     - The top's drop analysis could run with no current for the eight slices, although their straps carry it.
     - medium
     - The top's configuration gives every slice instance 24.0 mW, the power of the slice's own workload run with its SRAMs, so that the drop analysis never falls back to the slice's Liberty power. The case held: a top run that had no slice run for its slice layout took the slices at Liberty power and read 1.42%, and a run with 24.0 mW a slice read 2.65%. The 1.42% lay in the first row above the slices, whose VDD rail the M5 straps did not reach; they now stop 0.27 um from the slices and an M6 pair runs just above the row, and the top's own cells read at most 0.60%. The 2.65% comes from the sign-off analysis putting each slice's current on one node at its centre. With the current spread along the slices' M5 pins, the project's own check reads 0.58% of VDD and 0.55% of VSS.
     - the top's static drop run and ``make check-ir-slices``; the command's single-node figure stays in the pending list as a tool item
   * - A1
     - The slices' north inputs were given an early arrival of 0 ps from the top's earliest register being at most 20 ps before the slices' mean at FF. Sign-off derates the clock paths that the two levels do not share (about 150 ps each at FF), and the register may drive the latest slice, so the input can change about 15 ps before the slice's mean register clock.
     - medium
     - The early arrival is -13 ps, derived in the slice's sign-off configuration from the latest slice's register clock against the top's earliest register (at most 20 ps at FF), 15 ps of derate on the unshared clock paths and 21.8 ps of clock-to-output.
     - the clock check's earliest-register figure at FF; the top's hold through the slice's views; flat timing at FF
   * - A2
     - The clock trim after routing read the slice pins at their late, derated arrival and the groups at the mean of early and late, about 11 ps apart at SS, so every group looked early and the top was routed again on every run.
     - medium
     - Balance, trim and check all take the mean of the early and the late arrival at the repair corner.
     - the repair stage's log lists the groups' offsets before and after the trim
   * - A3
     - A group left off the slices' mean after the trim's three attempts was only printed, and a group of 23 registers left 30 ps late moves the top's mean by 0.6 ps, so the balance figure would not show it.
     - low
     - The trim stops the stage on a group more than 20 ps off, as the balance stage does. The skew target over all top registers still catches a group that is far off.
     - repair stage; ``make check-clock-distribution`` (skew at SS)
   * - A4
     - The floorplan document put the trunk 10.8 um above the slices in a strip without cells. It runs 40 rows above the slices' 1.08 um keep-out band (11.88 um), above the cells, which gather along the slices' north edge. The second revision keeps 5.9 um above it.
     - low
     - The document gives the height as built.
     - none needed
   * - S1
     - At the top, a row height is cut into up to nine rows by the slices. The decap placement gathered the cells of a whole row height and walked every piece through the gaps of all, so that 69,618 decap cells went in, 49,597 of them on occupied sites, and global routing stopped with DPL-0033.
     - high
     - Decap fills each row piece alone, stops at its east end, and treats the receive stages' fenced regions as occupied. The top's global-routing stage legalizes once more after the decap goes in, since the filler otherwise covers the new decap.
     - the top's global-routing stage: 4,534 decap cells and ``check_placement`` clean in both revisions
   * - S2
     - A top spare flop in the die's top row (``spare_c31_dff_0``) hung on a group tree 56 to 68 um away and had 44.8 ps of clock-pin slew at the clock tree stage, against the 33 ps target. Flops far from their group stretched its tree.
     - high
     - A top cluster gets flops only where a functional register lies within 10 um, and the flops take that register's clock.
     - clock report of the top's clock tree stage (31.0 ps, at a slice pin); ``make check-clock-distribution`` on both routed revisions
   * - S3
     - The top's reach of 44 um assumed the cluster's ``BUFx4f`` drove both legs of a detour. The leg into the cluster is driven by the original cell, and from 44 um the detour cost about 71 ps at SS, not 47 ps.
     - high
     - The top's rule takes an x1 gate on the first leg and the cluster's ``BUFx4f`` on the second, which gives 26 um, and covers the sites within 3 um of the top's logic as placed when the spares go in.
     - every stage's spare report: the farthest site of that logic lies 24.0 um (base) and 24.8 um (second revision) from a cluster
   * - S4
     - Decap was kept one site from any other decap because the first routed top had 48 GCUT.AUX.1 markers at abutted decap cells. Abutted decap of every size and flavour gave no such marker in the kit's deck on test rows, so the premise is not shown and the markers may come back.
     - medium
     - The flow keeps the one-site spacing, which costs about 5% of the decap area, and the cause of the old markers stays open.
     - sign-off ``drc`` on each level with its decap
   * - S5
     - Decap filled the bins of 10% to 50% cells to about 90%, leaving the repair after routing little room, and put decap inside the receive stages' fences.
     - medium
     - At the top no bin is filled beyond 70% and fences get none. The slice keeps its fill, because its repair on the routed database placed all 46 new and resized cells.
     - the slice's ``5_2_eco`` stage; the top's ``6_eco`` stage and ``check_placement``
   * - S8
     - At the top, AO22, AOI21, OAI21 and BUFx2 stood only in the 17 clusters with flops, so a site could lie 267 um from the nearest of those kinds.
     - low
     - Every top cluster carries every gate kind. Flops stay only beside registers, where a change that needs one lands.
     - the hand-off's spare list of each revision
   * - S9
     - In the slice's clock tree stage, the three latest registers at FF were spare flops, 2.8 ps after the latest functional register.
     - low
     - None. The slice's spare flops stay within 22 um of registers and within the slice's clock figures.
     - sign-off ``clocks`` and the slice's timing views
   * - S6
     - A change in the slice could not reach the block: the top's change configuration and GDS take ``build/opa_slice/final.gds`` and ``build/opa_slice/views``, and nothing writes views of a changed slice.
     - medium
     - ``make change-views LEVEL=opa_slice`` writes the changed slice's views at SS, TT and FF, one corner a session, from the change's routed database and parasitics (``flow/change/views.tcl``), and a top change reads them through ``OPA_SLICE_VIEWS`` and ``OPA_SLICE_GDS``.
     - the script run on the changed layout of the slice trial (runs/change_trial.rst): abstract byte-identical to the release build's, FF clock-to-output 216.2 ps against 364.1 ps at SS; no top change was run on those views
   * - S7
     - The first trial description named ``spare_c01_dff_0`` and other spares that the release 1.1 top does not have, and nets that synthesis names anew.
     - medium
     - A change description is written against the final database of the release that it changes. The stage stops on a spare, pin or net that the database lacks, and on a spare input left tied that the description does not name. The trial on the release 1.1 top uses a description written from its database.
     - runs/change_trial.rst: four bad descriptions stopped the stage, and the trials on the release 1.1 slice and top passed ``base_layers``
   * - S10
     - The change configurations kept only ``base_layers``, so the pins, their order and the outline were not held, and a spare flop that a change puts to use is a non-scan register that the scan check passes by its name.
     - low
     - The change configurations keep ``ports``, ``pins``, ``pin_order`` and ``outline`` as well. The scan check of a changed layout is left to the change's own sign-off.
     - ``signoff validate`` on the three change configurations
   * - S11
     - A top spare flop took the clock of its nearest register ahead of any clock gate, but the nearest register could sit behind a gate, as the receive stages' registers do. The flop then hung on a leaf of a column group 17 to 34 um away: in the second revision of the stage-by-stage build two flops of ``spare_c11`` shared a leaf of 11 sinks 17.7 um away and read 33.4 ps of clock-pin slew at SS against 33 ps.
     - medium
     - At the top a spare flop is placed beside the nearest register clocked straight from the flop's own net, within 10 um of its cluster, and the second revision keeps each moved cluster's flops beside the nearest register of their net. The cluster's reach is measured from its gates and tie cell.
     - trial of the top's placement and clock tree stages on the stage-by-stage build's floorplans (runs/release_1_1_build.rst, Spare flops beside registers); the clock check on the second revision of the whole run of commit 404a51e: worst clock-pin slew 30.1 ps at SS, at a slice pin (runs/make_signoff_404a51e.rst)
   * - S12
     - The slice's repair stage on the routed database repairs on the extracted wires and then routes every net again. That second routing moves hold by up to 14 ps and FF slew by up to 10 ps, more than the stage's 5 ps hold margin covers. With a 20 ps setup margin, two more setup repairs sent it elsewhere, and the whole run of commit 404a51e failed the slice's sign-off: hold -8.6 ps at FF at a halo input, and 7 pins of one 58-load net over the FF slew limit.
     - high
     - The setup margin is 0 again, as in release 1.0, and the same routed database then gives the stage-by-stage build's signed-off slice byte for byte. A larger hold margin, clock wires kept through the second routing and a fanout limit at placement were tried and did not serve. The stage now judges each round on its own routed wires, and a round that still misses setup, hold or the electrical limits is repaired and routed again, for two rounds at most. The second routing's movement itself stays open: a round can still land on a miss, and a second round costs about half an hour. From commit 5c0c83e the stage repairs hold to 10 ps: on proof build A's routed slice a round of commit 639f4d2 had repaired to +5.0 ps and its routed wires gave +2.7 ps at FF, below release 1.1's +3.8 ps. With 10 ps the repair reached +6.0 ps (RSZ-0064 at 363 buffers for 368 endpoints) and the routed wires gave +4.9 ps.
     - runs/make_signoff_404a51e.rst, Cause; the whole run of commit 042939c, whose first round took hold from -3.0 to +3.8 ps and met, so no second round ran (runs/make_signoff_042939c.rst); proof builds A and B of commit 2cf2d7b, whose first round took hold from -15.7 to -0.5 ps at FF and whose second round took it to +1.5 ps and met (runs/determinism.rst); the stage of commit 5c0c83e run in a scratch folder on proof build A's ``5_route.odb`` (eight threads): hold -13.7 ps ahead of the repair, +6.0 ps after it and +4.9 ps at FF on the routed wires, setup +17.9 ps at SS, met in round 1 (runs/runs.csv, row eco_5c0c83e_on_A)
   * - S13
     - One net of the slice, the select of the access read multiplexer, drives 58 OA222 ``C1`` pins over 19 x 28 um from one ``BUFx10``. On the routed wires its far pins read 325 to 339 ps of slew against the kit's 320 ps in every build: 10 pins at FF ahead of the repair after routing in the stage-by-stage build and in the whole run of commit 404a51e, 9 in the slice of commit ad1e42c. The repair after routing reported that net repaired without a buffer or a resize (RSZ-0034, one violation), and whether the second routing then brings the pins under the limit is chance: none over in the stage-by-stage build, 7 at FF in the whole run, 13 at SS and TT and 18 at FF (up to 355.0 ps) in the slice of ad1e42c.
     - high
     - The slice's repair after global routing first splits each wide high-fanout net: a net of 48 loads or more with a load 30 um or more from its driver gets a second buffer (``BUFx6f``) at the centre of its far group of loads, the loads being parted into two groups by place. The global route stage, run again in a scratch folder on the clock-tree database of the slice of commit ad1e42c, split 7 select nets of the multiplexer (48 to 60 loads each), and the global route's estimate of this net's worst pin fell from 251 ps to under 200 ps at FF. The whole run of commit 042939c split the same 7 nets. Tried before and not kept: a fanout limit of 24 at placement (15 slew misses ahead of the repair instead of 10), and ``repair_design`` on the extracted wires, which found this one net, reported it repaired with no buffer and no resize, and left all 9 misses.
     - the whole run of commit 042939c: no slew miss on the routed slice ahead of its repair stage or after it, and the slice's sign-off passed ``electrical`` (runs/make_signoff_042939c.rst)
   * - S14
     - ``optimize_mirroring`` (slice and top, ``3_place`` and ``4_cts``) flips a set of cells that follows the thread interleaving on four threads and, on one thread, the length of ``HOME`` or of the clone's path, as an order taken from addresses would (runs/determinism.rst, Mirroring on one thread). Every later stage, the GDS and the views then differ from the release's.
     - high
     - The command is left out, and the four stages run on four threads again. Its cost is given in doc/floorplan.rst, Placement without mirroring.
     - scratch trial from release 1.1's ``3_2_scan.odb``: ``3_place`` to ``5_1_global_route`` of the slice, and the base top's ``2_floorplan`` to ``5_grt``, gave the same bytes in two clones at paths of other lengths with other ``HOME``, side by side; proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e) (runs/determinism.rst)
   * - S15
     - KLayout writes the time of writing into the GDS library header and every structure header. Two streams of the same layout differ, and so do the hand-off GDS and its manifest line.
     - high
     - The slice's stream sets KLayout's own ``gds2_write_timestamps`` to false, which writes zeros. The top is streamed by the flow's own utility, which has no such setting, so the merge that copies the slice into it writes zeros into the top's date fields.
     - the slice GDS of release 1.1 streamed twice with the new script: the same bytes; proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e)
   * - S16
     - The SPEF writer puts a ``*DATE`` line into the final SPEF, and so into the hand-off SPEF.
     - high
     - OpenROAD's writer has no setting for it, so the final SPEF of each level, and of a change, is written with a fixed ``*DATE`` text (``write_spef_repeatable``). The SPEFs that only their own session reads keep their date.
     - proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e)
   * - S17
     - ``extract_parasitics`` keeps the absolute path of the kit's rules file in the database, from the slice's ``5_2_eco`` and the tops' ``6_eco`` on. A host with the kit installed at another path gives other bytes.
     - high
     - The rules are given through the link ``build/kit`` to the kit, made by ``kit_rc_rules``.
     - proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e): no path of the kit's install folder in any stage database
   * - S18
     - OpenMP was on one thread only in the mirroring stages. Elsewhere a parallel region that sets no count takes the host's core count or the count of an earlier command.
     - medium
     - Every recipe sets ``OMP_NUM_THREADS`` to the stage's thread count and ``OMP_DYNAMIC`` to false, and every stamp names them.
     - proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e) on this host's 15 cores, and the build of commit 5c0c83e on another host of 15 cores; a host with another core count has not been tried
   * - S19
     - The four SDCs source the sign-off tool's SDC library from outside the checkout, and no stamp held it.
     - medium
     - The tool lines of every stamp and manifest name the library's checksum and the tool's version.
     - ``scripts/tool_versions.sh`` in every stamp of the proof builds
   * - S20
     - The stamps named the tools as "Yosys 0.69+post" and "26Q2", which name no build, and named neither KLayout, the kit nor the flow utilities.
     - medium
     - ``scripts/tool_versions.sh`` names Yosys, OpenROAD, KLayout, signoff, Python, the kit and the two flow utilities by version and checksum. Every stamp holds its lines, and each hand-off manifest names them.
     - stops with exit 1 on a missing tool or kit folder (tried with the kit folder missing and with the tools off the PATH)
   * - S21
     - The top's GDS is streamed with ``klayout -zz``, which runs autorun macros from ``HOME``.
     - low
     - ``-rx`` as well, in the top's and the change's stream.
     - proof build B and build B of release 1.2, commit 5c0c83e (runs/determinism.rst, Release builds of commit 5c0c83e), whose ``HOME`` each held an autorun macro that writes a file when it runs
   * - S22
     - The top's stages read ``FLOW_SDC`` and ``FLOW_RTL`` from the caller's shell, and its ``6_vt`` and final stages its ``FLOW_THREADS``.
     - low
     - The top's recipes set all three.
     - proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e)
   * - S23
     - The system's maths, OpenMP and C++ libraries and the CPU's instruction set are not pinned. Another glibc or a CPU without FMA can round a result in the last bit.
     - medium
     - None in the flow. A build on a host of another kind is compared with the committed manifests.
     - the whole ``make signoff`` of commit 5c0c83e on another host, an Intel Xeon at 2.0 GHz (runs/determinism.rst, Build of commit 5c0c83e on another host): the same bytes in all 113 files and both manifests; other system libraries and tool builds have not been tried
   * - S24
     - Two makes side by side could build the same stage at once, and the stages write fixed scratch names in their output folders.
     - low
     - None beyond the present order: ``make signoff`` builds every shared stage in an earlier step, and after a failed step runs the later steps one target at a time.
     - the step order of ``make signoff``
   * - S25
     - The stages after ``3_place`` measure the spares' reach against ``reports/spare_logic.txt``, which no stamp names. Without that file the reach is measured against the cells as they are.
     - low
     - None: only the reach figure and its check read the file, not any database.
     - none
   * - S26
     - The manifest of ``make signoff`` carried its own run's lines, so ``make handoff`` gave another manifest from the same files.
     - medium
     - The manifest names the commit, the tools, the final databases and the files; the run's own lines go to ``run.txt`` beside it.
     - proof builds A and B, and the whole run of the release commit
   * - S27
     - The locale of the caller's shell reached every tool.
     - low
     - ``LC_ALL`` is ``C.UTF-8`` in every recipe.
     - proof builds A and B, and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e)
   * - S28
     - The top's KLayout technology file names the LEFs by paths relative to the clone's depth.
     - low
     - None: the file is not handed off, and the GDS reads the same LEFs.
     - proof builds A and B (the GDS), and the whole run and build B of release 1.2, commit 5c0c83e, the second revision included (runs/determinism.rst, Release builds of commit 5c0c83e)
   * - S29
     - The slice's repair stage on the routed database reads the SDC before it extracts the wires, so each port budget takes as its reference the register nearest the mean clock arrival of the placement-estimated tree. On the extracted wires that register lies away from the mean, and the stage times the port paths against other budgets than sign-off. In proof build A it read setup +16.0 ps at SS after its repair, where sign-off read +5.8 ps, at the halo input ``halo_w_in_phase[50]`` to ``u_halo.west_q[50]``. The same database with the SDC read after extraction reads +6.3 ps.
     - medium
     - From commit 7fac138 the stage extracts first and reads the SDC on the extracted wires. The halo input paths also carry the hold buffers of their early window: a ``HB4xp67`` of 127 ps at SS on that path, whose register is clocked 59 ps ahead of the budget's reference, and 28 to 36 ps of hold slack at FF on the extracted wires. Each round of the stage therefore takes the next smaller cell of the family for a delay cell on a path with less than 20 ps of setup slack, while every path through it keeps 10 ps of hold slack (``flow/scripts/trim_hold.tcl``).
     - a scratch session on proof build A's ``5_2_eco.odb`` (SDC on extracted wires: +6.3 ps; with the trim, 8 cells, +20.3 ps); the stage run on proof build A's ``5_route.odb`` and stopped ahead of its detailed routing: 7 cells trimmed, setup +20.1 ps and hold +5.0 ps at that point. The first version took the cells in the order of their handles, which carry memory addresses (a scratch session and the stage's own run tried them in other orders, with the same seven cells trimmed to the same masters); commit 639f4d2 takes them by name. The stage of commit 639f4d2, run in a scratch folder on proof build A's ``5_route.odb`` with the make files' settings (eight threads), trimmed the seven cells, routed with 0 violations and met in round 1: setup +18.4 ps at SS and hold +2.7 ps at FF on its own extracted wires, against +16.0 ps (+5.8 ps at sign-off) and +1.5 ps for commit 2cf2d7b. Its sign-off has not been run, and the tops have not been built on it.
   * - S30
     - The metal-only change stage unroutes only the changed nets, so the router finds access points only for their pins. Its later sweeps reroute neighbours in dense regions, and on the release 1.2 bases it stopped with DRT-1231 on a neighbour's pin: ``row_wd[210]$_DFF_P_/SI`` in the slice's third sweep, ``u_access_bridge.request_wdata[25]$_DFFE_PP_/SE`` in the top's first. A second ``detailed_route`` in the same session, with that net unrouted too, left 6,947 markers after its first sweep against 339.
     - medium
     - From commit 91ab3d1 a round that stops on DRT-1231 lists the pin's net and exits with status 3, and make starts the round again in a new session that takes that net's wires off too, four times at most (``CHANGE_ACCESS_ATTEMPTS``). Any other router error still stops the stage, and a pin whose net had lost its wires already stops it too.
     - runs/change_trial.rst, Release 1.2: each trial stopped once on DRT-1231 and closed in its second attempt with 0 markers, in round 0; ``signoff run --only frozen`` passed all five items on both.
   * - D1
     - The read gates of bits 7:0 and the scratch select took their word select straight from the inverted output of the ``request_address[0]`` scan flop. With the plan applied on the placed base revision that pin drove 20 loads over 118 by 52 um, 60 fF against its 46 fF limit, with 704 ps of slew, and the write of the mask missed setup at SS by 106 ps. Worst setup went from +14 ps to -106 ps and slew violators from 0 to 68.
     - high
     - The generator feeds the word select and its inverse through two spare drivers placed among the read gates, takes the reset from the nearest branch of its tree, and stops when a release net gains more than three loads (eight on a reset branch).
     - The regenerated plan on the same placed database: no release net gains more than three loads and no slew violator remains off the mask legs (placement parasitics); change stage timing on both revisions' final databases (to be run)
   * - D2
     - One spare ``NAND2x1`` drove ``scratch_select_n`` into the 24 read gates of ``SCRATCH`` bits 31:8, which the release fed from four buffered copies. The gates saw 400 ps of slew against 320 ps. The change stage repairs only setup and hold misses, so it would count more slew violators than the base and fail in both revisions.
     - high
     - The NAND2 drives two spare drivers, each placed among one half of the 24 gates.
     - The regenerated plan on the same placed database, with no slew violator on those nets (placement parasitics); change stage electrical count on both revisions (to be run)
   * - D3
     - Each mask reached its stream gate over one leg of 236 to 272 um on one ``BUFx4f``, and the second driver was decided from the flop's place, so bit 3's leg ran to 272 um. Slice 0's gate sat ahead of the release's port buffer chain. Timed with the kit's M6 and M7 RC the legs had about 70 ps of slack to the 535 ps port budget, but with the flow's average wire RC streams 0, 1 and 7 missed by 74, 19 and 28 ps with 403 to 523 ps of slew. The stage cannot split a leg.
     - medium
     - The gate sits at the input of each port buffer, so every other load of the stream, the sequencer's included, stays ahead of it. The second driver is decided from the first driver's place and placed over the gate in the north strip's lowest rows, and a third goes at mid height where a channel cluster lies within 20 um of the leg (streams 0 to 2 of the base revision). The legs over the slices can only use M6 and M7, which the slices leave free.
     - change stage timing and electrical count at SS and FF on both revisions (to be run); with placement parasitics the regenerated plan still shows slew over 320 ps on five legs, which the routed extraction decides
   * - D4
     - The mask flops stay outside the scan chains, so each stream gate passes an unknown value during a scan pattern. Besides the spare gates, the slices' ``drv_valid`` pins, the gates' stream inputs and the eight port buffers can no longer be observed at the ports by scan. The plan listed only the spare gates.
     - low
     - The metal-only change notes (Release 1.3: drive mask) state the whole loss. No fault coverage figure exists for the top before or after the change.
     - not measured
   * - D5
     - The register map defined ``busy`` and the completion of an update by the last drive code appearing. With bit 0 of ``DRIVE_MASK`` set that code never appears at the ports, so read literally ``busy`` would stay 1 and ``UPDATE_COUNT`` would stop.
     - low
     - The specification defines completion by the cycle in which slice 0 sends its code for element 127, whether or not the mask lets it through.
     - the bench's sustained workload under a mask with bit 0 set (to be run on the changed tops)
   * - D6
     - Software that tells release 1.3 from earlier ones by an access to ``0x00014`` gets ERROR during or just after a core reset on every release, and would take release 1.3 for an earlier one.
     - low
     - The specification says that the test holds only while the core is out of reset, for example once an access to ``ID`` has ended OKAY.
     - the bench's accesses in the first cycle after a core reset
