# Dambulla-OPA

Dambulla-OPA is the phase computer of a lidar optical phased array. It turns a
steering command into heater drive codes for 1,024 silicon-photonic elements,
and inverts the thermal crosstalk between neighbouring heaters on the way. It
is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. Eight hardened
slices of 128 elements, each with three SRAMs, stand in one row under a top
level that holds the AHB-Lite slave, the steering command port, the update
sequencer, the links between slices and a 257-bit receive bus pass-through.
It is delivered in two revisions: the base revision, 508.464 x 270.0 um, and
a second revision whose north edge lies 6% of the height further south
(508.464 x 253.8 um), with the same slice layout and the same west, east and
south pins.

| Base revision | Second revision |
|---|---|
| ![Base revision](doc/layout_top.png) | ![Second revision](doc/layout_top_rev2.png) |

The pictures are drawn from the whole run of release 1.2.2
(runs/make_signoff_74503bb.rst), with the spare cells in gold.
doc/layout_slice.png shows the slice.

Release 1.2.2 lays both tops out again on the unchanged slice, with the
top's clock nets between buffers routed on M6 and M7, so that the base top
meets every target of its clock distribution again (Release 1.2.2, below).
It keeps release 1.2.1's repair of the command port, so that no command is
taken once `core_rst_n` has fallen. The slice is signed off: it keeps
release 1.2's bytes and gives SIGNOFF PASS. In the whole `make signoff` run
of release 1.2.2 (runs/make_signoff_74503bb.rst) both tops, the base top
`opa_top` and the second revision `opa_top_rev2`, give SIGNOFF OPEN, open
only on the static drop, and every own check passes at both revisions. The
static drop is a tool item at both tops: the command puts each slice's
current on one node, and an own check that spreads it along the slice's
pins stands in and passes. The design is **not signed off**: no top has
SIGNOFF PASS. Every open item stands in `signoff/pending` with its figure
and cause.

## Targets and results

| Target | Specification | Base revision | Second revision |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS; top OPEN on ir (tool item) | top OPEN on ir (tool item) |
| Core clock, slice | 943 ps at SS, 5% derates | setup +17.1 ps at SS, hold +4.3 ps at FF | same slice |
| Core clock, top | 943 ps at SS | setup +59.2 ps at SS, hold +7.1 ps at FF | setup +81.3 ps at SS, hold +12.2 ps at FF |
| Flat timing across the hierarchy | every mode, SS and FF | func: setup +30.6 ps at SS, hold +8.5 ps at FF; shift: hold +6.9 ps at FF; `cmd_ready` falls 415.9 ps after `core_rst_n` at SS (473 allowed) | func: setup +30.6 ps at SS, hold +8.5 ps at FF; shift: hold +7.9 ps at FF; `cmd_ready` 387.4 ps |
| North legs into the slices | 450 ps (slice budget) | 232.4 ps worst | 252.3 ps worst |
| Update interval | at most 384 cycles | 384 cycles | same RTL |
| Command to last drive code | interval + 40 | interval + 23 (407 cycles, to the edge at which the ports hold the code) | same RTL |
| Lanes | 3, 4, 5 or 8, placed count nearest 22,000 | 5 lanes, 21,319 placed cells a slice (runs/lanes.rst) | same slice |
| Cells and SRAMs | about 190,000 and 24 | 196,437 and 24 (slice 23,661, top 7,149), and 3,131 spares (1.59%) | 196,519 and 24 (top 7,231), and 3,142 spares (1.60%) |
| SLVT share | at most 32% | slice 4.6%, top 0.9%, total 4.5% | top 0.9%, total 4.5% |
| Outline | about 2 : 1; 137,300 um2; second revision 129,050 um2 | 508.464 x 270.0 um, 137,285 um2 (1.88 : 1) | 508.464 x 253.8 um, 129,048 um2 (2.00 : 1) |
| Channels between slices | at most 12 um | 8.208 um | 8.208 um |
| Receive bus | two cycles, each leg a third of the width | two stages at 0.335 and 0.664 of the width | the same fences |
| Static IR drop, slice | 2.0% (of the 3% per rail) | 0.33% at 24.2 mW (estimate) | same slice |
| Static IR drop, top | 1.0% (of the 3% per rail) | own check 0.584% of VDD and 0.552% of VSS; the command's single-node figure 2.64% (tool item) | the same figures |
| Static IR drop, slice and top together | 3% per rail | 0.91% of VDD and 0.88% of VSS | the same |
| Clock distribution, top | doc/floorplan.rst, Clock trees | all 7 pass: skew 24.4 ps, slew 28.6 ps, slice pin spread 11.8 ps, balance 14.9 ps at SS; slew 22.3 ps, balance 3.0 ps, earliest register 14.1 ps at FF | all 7 pass: skew 19.7 ps, slew 28.3 ps, slice pin spread 6.9 ps, balance 14.7 ps at SS; slew 21.8 ps, balance 3.7 ps, earliest register 14.5 ps at FF |
| Port skew and clock-pin slew (sign-off) | 47.2 ps and 60 ps | top 10.2 ps and 19.9 ps; slice 21.2 ps and 33.9 ps | top 8.9 ps and 21.0 ps |
| Slices and kept pins of the second revision | identical | - | `make check-rev2` passes: slice cells byte-identical, slices in place, west, east and south pins exact, north pins in x and order |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | pass |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 20, slice 29 and 20 | same RTL |
| Coverage | 90% lines and branches | 100% and 100% at both levels | same RTL |

Every figure of the tops above, and the slice's sign-off figures, come from
the whole `make signoff` run of commit 74503bb, release 1.2.2
(runs/make_signoff_74503bb.rst), and from the `--record` rows that it wrote
in runs/signoff.csv; the slice's layout, lanes, drop and clock figures are
those of release 1.2's whole run of commit 5c0c83e
(runs/make_signoff_5c0c83e.rst), whose slice bytes the run's slice files
repeat; the lane trial is runs/lanes.rst. Figures that rest on the SRAMs' timing and
power views are estimates, because the kit's SRAM views exist for the
typical corner only. The slice's drop (0.33%) and the top's own check
(0.584% and 0.552%) add to 0.91% of VDD and 0.88% of VSS against the 3% per
rail that the specification allows. Release 1.0's to 1.2.1's figures stand
in their own run records (runs/make_signoff.rst, runs/make_signoff_042939c.rst,
runs/make_signoff_5c0c83e.rst, runs/release_1_2_1_build.rst).

## Release 1.0

The release commit of Release 1.0 is f1fa018. It rests on the whole `make
signoff` run of that commit (runs/make_signoff.rst), run in a clean clone with
an empty build folder, in which every step passed. Its flow is that of commit
c2946db, which mended the make rule of the threshold-voltage stage that
stopped four checks in the earlier run of commit b11528b; the figures of
both runs, and the layout pictures drawn from them, are the same. Later
commits change only records and documents. It is not a signed-off release: it delivers the signed-off slice
and both revisions as routed, each SIGNOFF OPEN on the static drop alone,
with the hand-off views that `make handoff` writes for each
(doc/integration.rst).

## Release 1.1

The release commit of Release 1.1 is 042939c. It rests on the whole `make
signoff` run of that commit (runs/make_signoff_042939c.rst), run in a clean
clone with an empty build folder and an empty `HOME`, in which every step
passed. Later commits change only the order in which `make signoff` runs
its steps after a failed step, records and documents. Like release 1.0, it
is not a signed-off release: it delivers the signed-off slice and both
revisions as routed, each SIGNOFF OPEN on the static drop alone, with the
hand-off views that `make handoff` writes for each (doc/integration.rst).
The hand-off manifests of the run, with the checksum of every view, are
runs/handoff_manifest_1.1_base.txt and runs/handoff_manifest_1.1_rev2.txt.

Release 1.1 adds spare cells and decap to both levels and both revisions,
so that a late functional change can be made in metal alone, and the
scripted stage that makes such a change (doc/metal_only_changes.rst), with
a step that writes a changed slice's views. It also finds where the slice's
layout depends on the host (runs/determinism.rst), aims the clock trim
3 ps inside its target and repeats it on routed wires, places the top's
spare flops beside registers of their own clock, and makes the hand-off
list the spares and name the files that the whole run rewrote itself. The
spares, their reach rule and the decap are described in doc/floorplan.rst,
section Spare cells and decap, and doc/integration.rst tells chip
integration how to find and use them.

In the run of commit 042939c:

| Figure | Release 1.0 (run of f1fa018) | Release 1.1 (run of 042939c) |
|---|---|---|
| Slice | SIGNOFF PASS, setup +17.9 ps, hold +3.8 ps, 23.98 mW | SIGNOFF PASS, setup +12.5 ps, hold +3.8 ps, 24.14 mW |
| Base top | OPEN on ir, setup +71.2 ps, hold +5.4 ps | OPEN on ir, setup +75.3 ps, hold +2.5 ps, 195.36 mW |
| Second revision | OPEN on ir, setup +68.3 ps, hold +12.9 ps | OPEN on ir, setup +79.1 ps, hold +10.3 ps, 195.37 mW |
| Spares | none | 313 a slice (21 clusters, every site within 19.5 um), 629 at the base top (within 24.0 um), 640 at the second revision (within 24.8 um); 1.61% and 1.62% of the block's functional cells |
| Decap | none | 5,666 cells (1,412.6 um2) a slice, 4,561 (1,175.6 um2) and 4,597 (1,212.3 um2) at the tops |
| Slice pin spread after the clock trim, SS (target 15 ps) | 9.6 ps and 6.0 ps | 12.1 ps and 3.6 ps |

Two changes of commit 042939c made the slice sign off in this run, where
the whole run of commit 404a51e had failed it on hold and FF slew
(runs/make_signoff_404a51e.rst). The repair after global routing first splits
each net of 48 loads or more that reaches 30 um or more from its driver,
with a second buffer at its far loads: the access read multiplexer's select
net of 58 loads had read up to 355 ps of slew on routed wires against
320 ps in every earlier build (design review S13). In this run the routed
slice had no slew miss before or after its repair stage. The repair stage on
the routed database now repairs and routes a second round when its own
routed wires still miss (design review S12); here round 1 took hold from
-3.0 ps to +3.8 ps and met, so the second round did not run.

Setup at the slice is 5.4 ps below release 1.0's, and hold at the base top
2.9 ps below, both with the spares and decap in place. The base revision's
receive leg to the east ports detours around a column of its own repeaters
at global routing, with or without spares (runs/release_1_1_build.rst,
Receive leg to the east ports); the repair stages close it. The metal-only
change stage was tried on both built levels (runs/change_trial.rst).

Before it, a stage-by-stage build of release 1.1 (runs/release_1_1_build.rst)
and the whole run of commit 404a51e failed in ways that the later commits
mend: the second revision's clock check missed slew at a spare flop (33.4 ps
against 33 ps) until the top's spare flops were placed beside registers of
their own clock, and the slice failed on hold and slew as above.

## Release 1.2

The release commit of Release 1.2 is 5c0c83e. It rests on the whole `make
signoff` run of that commit (runs/make_signoff_5c0c83e.rst), run in a clean
clone with an empty build folder and an empty `HOME`, in which every step
passed, and on build B of the same commit beside it, in a clone at a path of
93 characters with a `HOME` of 57 characters holding dotfiles. The two gave
the same bytes in all 113 files that both wrote: every stage database of the
slice, the base top and the second revision, the three GDS files, the
slice's views and both hand-off sets with their manifests
(runs/determinism.rst, Release builds of commit 5c0c83e). Its manifests are
runs/handoff_manifest_1.2_base.txt and runs/handoff_manifest_1.2_rev2.txt.
Release 1.2 changes no RTL and no target; it is not a signed-off release
(both tops SIGNOFF OPEN on the ir tool rows alone).

| Figure | Release 1.1 (run of 042939c) | Release 1.2 (run of 5c0c83e) |
|---|---|---|
| Slice | SIGNOFF PASS, setup +12.5 ps, hold +3.8 ps | SIGNOFF PASS, setup +17.1 ps, hold +4.3 ps |
| Base top | OPEN on ir, setup +75.3 ps, hold +2.5 ps | OPEN on ir, setup +54.3 ps, hold +8.2 ps |
| Second revision | OPEN on ir, setup +79.1 ps, hold +10.3 ps | OPEN on ir, setup +66.5 ps, hold +11.4 ps |

What a rebuild repeats: a build of commit 5c0c83e from a clean clone, with
the thread counts that the make files pin, gives the bytes of every stage
database of the slice, the base top and the second revision, the three GDS
files, the slice's timing views and abstract, and every hand-off view that
the two manifests name, at the clone paths, `HOME` values and load that
were tried (doc/integration.rst, Rebuilds). The manifests also name the
version and checksum of Yosys, OpenROAD, KLayout, the signoff command,
Python, the kit and the flow utilities that built the set.

Figures of release 1.2 that are worse than release 1.1's, with the causes
read from the paths (runs/make_signoff_5c0c83e.rst, Figures that got worse):

- Base top setup +54.3 ps against +75.3 ps, at one receive bus output,
  `rx_out_data[142]`, whose leg the top's repair at global routing buffered
  along a detour 39 um to the south; the next endpoint reads +76.8 ps.
- Second revision setup +66.5 ps against +79.1 ps, at the enable of the
  first receive stage's clock gate: its clock arrives 9.6 ps sooner and the
  enable's slower slew (124.5 against 62.5 ps) adds 9.3 ps of setup time.
- Second revision slice pin spread 10.6 ps against 3.6 ps (target 15 ps):
  the trunk's leaf trims delay the four west slices and none of the east
  ones. The base top's spread fell from 12.1 to 5.6 ps.
- Slice port skew 21.2 ps against 17.3 ps and clock-pin slew 33.9 ps
  against 30.1 ps, far inside 47.2 ps and 60 ps; slice cell area +0.8%
  from the hold buffers of the 10 ps margin; 129 fewer decap cells; spares'
  reach 19.6 um against 19.5 um; slice clock power +0.028 mW; base top wire
  +0.7%.

These misses of release 1.1's margins are not repaired in this release,
since a change to any base stage changes the base's bytes.

The metal-only change stage checks its base against the 1.2 manifest: it
passed build B's slice and base top, and stopped on the slice and top of
commit 2cf2d7b, naming both their final database and GDS. The trial changes
of runs/change_trial.rst, run again on the 1.2 slice and base top, each
stopped once on DRT-1231 at a neighbour's pin and closed in a second
attempt, which the stage now makes by itself (commit 91ab3d1, design review
S30); `signoff run --only frozen` passed all five items on both, base_layers
included, with no cell moved (runs/change_trial.rst, Release 1.2). A
metal-only change on release 1.2 therefore takes its base from a build of
commit 5c0c83e and runs the change stage of commit 91ab3d1 or later; no
commit before c2aa5ff changes a base stage.

Open in release 1.2: the misses above.

## Release 1.2.1

Release 1.2.1 repairs the command port. `cmd_ready` was a register with a
synchronous clear from the retimed internal reset, so it stayed 1 at the
first three `core_clk` edges after `core_rst_n` fell, and a command taken
there was lost with no sign to its source. It now falls asynchronously with
`core_rst_n`, from the reset synchronizer's last stage, at most 473 ps
later at the port, and a command that the source keeps offering is taken
after the reload (interface specification, section Resets; commit c2aa5ff).
The AHB-Lite slave answers every transfer that it takes, with ERROR when a
core reset meets it, and the receive bus has no handshake, so no other port
had the fault. The bench's `core_reset` run now offers a command at every
edge from three before to eight after the fall, at five phases, and the
check of `cmd_ready` during a core reset is back to 0 from the first edge
after the fall; four runs fail on the RTL of commit 9f81569.

The slice does not change, and both revisions of the top were laid out
again (runs/release_1_2_1_build.rst). Two flow changes came with it. The
top's flow and the flat timing check time through the kit's clear arcs, so
that the path from `core_rst_n` to `cmd_ready` is timed and repaired
(commit ba369a2). The top's repair stage buffers a slice output that the
routed wires take over its slew limit, which the base top's first layout
did at slice 1's `acc_rsp_rdata[24]` (340.6 ps against 320 ps), since the
threshold-voltage stage cannot mend a net that a slice drives (commit
6b033d5). `cmd_ready`'s flop has an asynchronous clear, so it stays out of
the scan chains, and the floorplan and scan-target check counts it apart
(commit 9ad9d8b).

The first layout, of commit 6b033d5, missed hold at FF at sign-off by
0.289 ps on one path, from `scan_in[3]` through its port buffer to slice 3's
`scan_in`, and flat timing read the same path 0.4 ps short in the
functional mode and 4.4 ps short in the shift mode; the flow's own final
timing had read it at +2.1 ps. A slower flavour of that one buffer gained
only 2.5 ps on the routed database, so the top gained a hold ECO stage on
the routed database (`6_hold`, commit c6fec91): where hold on the
extracted wires is under the repair stage's 8 ps margin at either corner,
it repairs hold to that margin, legalizes only the new cells and routes
again. On the base top it added 14 hold buffers (on the nets of
`scan_in[2]`, `scan_in[3]`, `cmd_valid`, eight `cmd_data` bits and three
internal nets) and routed with no violation; the second revision
met the margin (+8.2 ps) and passed through unchanged, to the same final
database bytes as before. Release 1.2.1 is the layout of commit c6fec91.

Sign-off and own checks ran on those layouts, in the build of
runs/release_1_2_1_build.rst, at the release's thread counts:

| Figure | Release 1.2 (run of 5c0c83e) | Release 1.2.1 |
|---|---|---|
| Slice | SIGNOFF PASS, setup +17.1 ps, hold +4.3 ps | the same bytes: SIGNOFF PASS, setup +17.1 ps, hold +4.3 ps |
| Base top | OPEN on ir, setup +54.3 ps, hold +8.2 ps | OPEN on ir, setup +68.1 ps, hold +5.9 ps |
| Second revision | OPEN on ir, setup +66.5 ps, hold +11.4 ps | OPEN on ir, setup +61.2 ps, hold +5.5 ps |
| Top port skew and clock-pin slew | 8.0 and 19.6 ps; 9.4 and 23.8 ps | 13.5 and 18.6 ps; 10.3 and 21.1 ps |
| Top wire, base and second revision | 298,142 um and 288,972 um | 298,436 um and 291,797 um |
| Mutants and coverage at the tops | 28 of 30, 20 of 20; 100% | 28 of 30, 20 of 20; 100% of 478 lines and 185 branches |
| Cells (total, top's own) | 196,470 and 7,182; 196,453 and 7,165 | 196,513 and 7,225; 196,473 and 7,185 |
| SLVT share, total | 4.5% | 4.5% (top 1.1%, second revision 0.7%) |

The own checks pass at both revisions (floorplan and scan targets,
`make check-rev2`, reset simulation, scan shift, cell count, Vt share, flat
timing, the slices' drop, north legs), except one at the base top: the
clock distribution, whose earliest register at FF came 28.1 ps before the
latest slice's mean register arrival against 20 ps. Release 1.2.2 (below)
repairs it. Flat timing passes at both revisions (base: functional
setup +30.6 ps at SS, hold +6.9 ps at FF, shift hold +2.2 ps at FF; second
revision: +30.6, +6.9 and +2.5 ps) and reads the fall of `cmd_ready` at
408.9 ps after `core_rst_n` at SS in the base top (385.1 ps at the second
revision), inside the 473 ps that the specification gives.

The tops' hold margins at sign-off (+5.9 and +5.5 ps) are below release
1.2's. At both, the worst hold paths at FF start at input ports (base:
`cmd_data[24]` into the command port, +5.9 ps, and `scan_in[1]` into slice
1, +6.2 ps; second revision: `cmd_valid` into the command port, +5.5 ps,
and `scan_in[2]` into slice 2, +6.2 ps). The flow repairs hold to 8 ps on
its own timing, whose port budgets count from a register chosen at both
corners at once, while sign-off chooses it at each corner alone: the flow's
final timing read hold at FF at +9.2 and +8.2 ps, sign-off at +5.9 and
+5.5 ps.

## Release 1.2.2

Release 1.2.2 repairs the base top's clock distribution. In release
1.2.1's layout the west half of the clock trunk was routed in short hops
between M3, M4 and M5 while the east half ran straight on M4 and M6, so
the west slices' clock pins came late and the base top's earliest register
at FF came 28.1 ps before the latest slice's mean register arrival, against
the 20 ps that the slices' north inputs rest on. Global routing gives the
clock nets between buffers the clock layer range of the top's settings,
which was M4 to M7; it is now M6 and M7 (commit 74503bb; doc/floorplan.rst,
Routing and streaming). The nets from the last buffers to register and
slice clock pins keep the signal layers. The RTL, the constraints and the
slice do not change, and release 1.2.1's command-port repair stays.

In the release's layout the trunk's west repeater net runs 63.0 um on M6
and 13.2 um on M7 and the east one 62.7 um and 13.6 um, the slice pins lie
within 10.1 ps at FF (132.0 to 142.1 ps), and `make check-clock-distribution`,
which failed on release 1.2.1's base top, passes all seven targets at both
revisions. The figures come from a whole `make signoff` run of commit
74503bb in a clean clone with an empty `HOME` (runs/make_signoff_74503bb.rst),
whose folder held the slice's stage files, built at commit 7042a2e from the
same slice inputs. A second whole run of the same commit from an empty
folder gave the same bytes in all 115 files that both builds wrote, both
hand-off sets included (runs/determinism.rst, Release builds of commit
74503bb).

| Figure | Release 1.2.1 | Release 1.2.2 (run of 74503bb) |
|---|---|---|
| Slice | SIGNOFF PASS, setup +17.1 ps, hold +4.3 ps | the same bytes and figures |
| Base top | OPEN on ir, setup +68.1 ps, hold +5.9 ps | OPEN on ir, setup +59.2 ps, hold +7.1 ps |
| Second revision | OPEN on ir, setup +61.2 ps, hold +5.5 ps | OPEN on ir, setup +81.3 ps, hold +12.2 ps |
| Earliest top register before the slices at FF (20 ps) | 28.1 ps (miss); second revision 15.1 ps | 14.1 ps; second revision 14.5 ps |
| Top clock skew at SS (39 ps) | 18.0 ps; 24.1 ps | 24.4 ps; 19.7 ps |
| Flat timing hold at FF, func and shift | +6.9 and +2.2 ps; +6.9 and +2.5 ps | +8.5 and +6.9 ps; +8.5 and +7.9 ps |
| `cmd_ready` after `core_rst_n` at SS (473 ps) | 408.9 ps; 385.1 ps | 415.9 ps; 387.4 ps |
| Top wire, base and second revision | 298,436 um and 291,797 um | 303,141 um and 293,503 um |

The second revision's hold ECO stage repaired in this run: on the extracted
wires it read hold at FF at +2.5 ps, added or resized 21 cells and routed
with no violation, to +8.5 ps in the flow and +12.2 ps at sign-off. The
base top met the stage's margin (+9.4 ps) and passed through. The base
top's setup margin fell to +59.2 ps, at the enable of the receive stage's
clock gate from `rx_in_valid`; its top clock skew, the fall of `cmd_ready`
and both tops' wire grew. The run record lists what was read of these and
what was not.

## Release 1.3 (not built)

Release 1.3 is to add the register `DRIVE_MASK` at `0x00014` (interface
specification, section Drive mask) to both revisions of the top, in metal
alone: while bit `s` is set, `drv_valid[s]` is 0 at the port, and the
sequencer, `STATUS`, `UPDATE_COUNT`, the interval and the latency do not
change. It was planned on the masks of release 1.2, and its work stopped
there: releases 1.2.1 and 1.2.2 (above) lay both tops out again, so the
change must now be made on release 1.2.2's masks.

- The change is `eco/drive_mask.patch` (RTL, model and bench), which
  `make change-synth` applies to a copy; it still applies to release
  1.2.2's files. `scripts/eco_drive_mask.py` writes each revision's change
  description from its final database (doc/metal_only_changes.rst, Release
  1.3: drive mask). Design review rows D1 to D6 come from a reading of the
  specification change, the patch and the first generated plan.
- `eco/drive_mask_base.json`, `eco/drive_mask_rev2.json` and
  `scripts/release.mk`, which put the change, its sign-off, its own checks
  and its hand-off sets into `make signoff`, run at commit 9f81569 on
  release 1.2's tops, and are outside the build and CI from commit 63155a1.
  On release 1.2.2 the descriptions must be generated again, and the change
  stage's base check, which takes release names of the form 1.2, must also
  take 1.2.2.
- On release 1.2 (runs/drive_mask_change.rst): the patched bench passed its
  ten runs, with 100% of lines and branches and 28 of 30 mutants (20 of 20
  in control logic); the generated change passed `--only equiv` (1,211
  registers) on both placed revisions, `--only frozen` and `--only gatesim`
  on the base. The change stage itself never ran to an end.

## Rebuilds that repeat

From commit 2cf2d7b a rebuild is meant to give the same bytes in every stage
database, GDS and hand-off view in any clone, at any path, with any `HOME`
and under load (runs/determinism.rst, design review S14 to S28). Cell
mirroring is left out, since the cells that it flipped followed the thread
interleaving and the length of `HOME` or of the clone's path; the GDS and
SPEF carry no date; the databases name the kit's rules by a path in the
build folder; OpenMP, the locale and the tops' environment are pinned; every
stamp and each hand-off manifest name the tools, the kit and the flow
utilities by version and checksum, and the manifest names both final
databases. The metal-only change stage compares its base with the manifest
of the release that the change names, and stops on any difference
(doc/metal_only_changes.rst). `scripts/compare_builds.py` compares the files
of build folders.

Two clean builds of commit 2cf2d7b, side by side beside other work, in
clones at paths of 26 and 92 characters with an empty and a filled `HOME`,
gave the same bytes in all 74 files that both wrote (runs/determinism.rst,
proof builds A and B). Leaving the mirroring out cost 1.2% of the slice's
HPWL at placement and 0.3% at the base top; the slice's routed wire length
did not grow (doc/floorplan.rst, Placement without mirroring). The slice's
margins fell in those builds, to setup +5.8 ps and hold +1.5 ps, until the
slice's repair stage read the SDC on the extracted wires and trimmed delay
cells (commit 7fac138, design review S29), in the order of their names
(commit 639f4d2), with a hold margin of 10 ps (commit 5c0c83e, design review
S12). The whole run and build B of commit 5c0c83e then gave the same bytes
in all 113 files, the second revision's included, and that commit is
release 1.2 (Release 1.2, above). The two whole runs of commit 74503bb,
release 1.2.2, one of them from an empty folder, gave the same bytes in
all 115 files that both wrote (runs/determinism.rst, Release builds of
commit 74503bb).

## RTL freeze

The RTL was frozen at commit eaaee80. Flat timing of the routed levels then
showed the top's part of the reset path into the farthest slices at 514 ps
against the slices' 450 ps north budget (runs/flat_timing_routed.rst), and
that report is the reason that the RTL changed once more after the freeze: the
registers that drive the slices' north inputs (`slice_reset_n`, `seq_start`,
`seq_step`, `seq_base`, `acc_req_write`, `acc_req_addr` and `acc_req_wdata`)
now have one copy for each pair of slices, placed over that pair. No cycle at
a slice port moved, so the specification is unchanged. The bench, mutants,
coverage and equivalence were run again on that RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator for `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings per level, constraints by mode |
| `signoff/` | sign-off configuration per level and revision, the specification's limits, open items |
| `scripts/` | own checks and the make files of `make signoff` and `make handoff` |
| `tests/cases/` | test inputs that the project writes: vectors, planted faults, the reset simulation's bench |
| `doc/` | plan, interface specification, slice interface, floorplan, integration notes, design review |
| `runs/` | run table (`runs/runs.csv`), sign-off records (`runs/signoff.csv`) and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, `jq` and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the
installed `signoff` command, which the project needs and does not contain.

## Building and testing

The test command, which CI runs, is:

    make -j4 VIEW_STAGE=3_place ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels and the lock check of the second revision's configuration, the slice
flow through placement, the top through its floorplan on views of the placed
slice, the second revision's floorplan and its comparison with the base,
`signoff run --early` on each level, the floorplan and scan-target check with
its planted faults, the model's own tests, and the own checks that need no
routed layout (four-state reset simulation, cell and SRAM count, Vt share,
and their planted faults), and the planted faults of the change stage's base
check.

The back end is built stage by stage, for example `make slice-final`,
`make slice-views`, `make top-place`, `make top-gds` or `make top-rev2-gds`.
Each stage saves a database under `build/` and reruns only when the content
of its inputs changes. Both levels end in a repair stage on the routed
database (`5_2_eco` at the slice, `6_eco` at the top), which repairs on
extracted parasitics at SS and FF and routes again where it changed anything;
at the slice, a round whose own routed wires still miss is repaired and
routed again, for two rounds at most. From commit 7fac138 the slice's stage
reads the SDC on the extracted wires and, in each round, trims delay cells
that hold more than they need on paths short of setup slack (design review
S29).
At the top it also trims the clock trunk's leaves and the sink groups' delay
chains on the extracted wires (doc/floorplan.rst, Clock trees). The top then
has a threshold-voltage ECO stage (`6_vt`): the driver of any pin over its
slew limit on the extracted wires takes the next faster flavour of the same
footprint, so that no wire moves. A hold ECO stage (`6_hold`) follows: where
hold on the extracted wires is under the repair stage's margin of 8 ps at
either corner, it repairs hold to that margin, legalizes only the new cells
and routes again.

`make signoff` rebuilds the slice and both revisions of the top from a clean
checkout to GDS, runs `signoff run --record` on the slice and then on both
tops, and then every own check on the routed layouts of both revisions:
floorplan and receive legs, `make check-rev2` with its planted faults, scan
shift through every chain (with cut chains that must fail), the four-state
reset simulation on the gate netlists, cell and SRAM count, Vt share, flat
timing across the hierarchy (with the fall of `cmd_ready` with `core_rst_n`),
the slices' supply drop across the top grid (with its planted faults), the
clock distribution against its targets (with planted faults), and the north
legs into the slices against their budget. It ends with `make handoff`.
Steps joined in `SIGNOFF_STEPS` by a `+` run side by side. It reports each
step with its time and fails at the end if one failed. The drive mask
change of release 1.3 is not part of it (Release 1.3, below).

`make handoff` writes the hand-off views of each revision into
`build/handoff/base/` and `build/handoff/rev2/`; doc/integration.rst tells
chip integration how to use them.

## Open items

`signoff/pending` lists every item that the runs left open, with its figure
and cause. An item whose reason begins with `tool:` is one that the command
cannot judge as the design is built, and the own check named there stands in
for it. At this commit the list holds:

- `opa_top:ir` and `opa_top_rev2:ir` (tool): the drop analysis puts each
  slice's 24.0 mW on one node at the slice's centre and reads 2.6433% of
  VDD at both revisions, in release 1.2.2's whole run as in every earlier
  run, with signoff 1.6d, the installed command. `make check-ir-slices`
  spreads each slice's current along its M5 pins and reads 0.584% at each
  revision.

Also open, outside the list:

- The slice's repair stage after routing routes every net again, which
  moves hold by up to 14 ps (design review S12). A round that still misses
  on its own wires is repaired and routed again, for two rounds at most;
  the second round ran in the proof builds of commit 2cf2d7b (hold -0.5 ps
  after round 1, +1.5 ps after round 2 at FF), and not yet in a whole run:
  the run of commit 5c0c83e and the slice builds of releases 1.2.1 and
  1.2.2 met in their first round.
- The top's repair stage repairs the routed wires again when a round meets
  the trim's aim but misses timing. In the runs of commits 042939c,
  5c0c83e and 74503bb every round either trimmed or met timing, so that
  path has not run in a whole run. In release 1.2.1's build the base top's
  stage ran a second round.
- The base top's hold margin at sign-off (+7.1 ps at FF, from the input
  port `cmd_data[23]`) is below release 1.2's (+8.2 ps), and the flow's
  final timing read +9.4 ps. In release 1.2.1 the cause of such a gap at an
  input port was read: sign-off's port budgets count from a register chosen
  at each corner alone (Release 1.2.1); this run's path was not read for
  it. The base top's setup margin (+59.2 ps) is below release 1.2.1's
  (+68.1 ps); release 1.2.1's path at the same endpoint was not compared,
  since its database is not kept.
- The top's repair stage (`flow/top/eco.tcl`) reads the constraints once,
  before its clock trim. The port budgets count from a reference register,
  the one nearest the mean register arrival, chosen when the constraints
  are read; after the trim that register may no longer be near the mean,
  and the stage's last timing of its routed wires counts the port paths
  from it. In the second revision of release 1.2.2 the trim put a buffer
  ahead of the leaves of slices 4 to 7; the stage read hold +8.7 ps at FF,
  and the hold stage, which reads the constraints again and chose another
  register, read +2.5 ps on the same database, at input ports
  (`cmd_data[0]`, `scan_in[1]`). A probe on that database with the
  reference register set back to the repair stage's choice read +8.7 ps
  (runs/make_signoff_74503bb.rst). The hold stage repairs what is left (21
  cells in that run); the repair stage itself does not yet read the
  constraints again after its trim. Release 1.2's tops' setup margins were below release 1.1's; those
  causes stand under Release 1.2.
- Rebuilds: the slice of release 1.2 rebuilt to the same bytes on an AMD
  EPYC host as on the Intel Xeon host of release 1.2's runs
  (runs/release_1_2_1_build.rst); the tops have not been rebuilt on a
  second host or CPU kind (release 1.2.2's two builds ran on one host). A rebuild of release 1.1 or earlier does not
  repeat its manifest's bytes.
- Two mutants of the top's draw survive, `opa_csa_tree.sv:57` (bit 0 of
  the scale tree's last sum, below the 16 bits that the mapper drops) and
  `opa_access_bridge.sv:135` (the core half's capture of the request
  fields, which the host half holds for longer than the capture window at
  the rated clocks). Both are taken to be equivalent at the rated clocks by
  reasoning, not by proof; the bench gained the closest stimuli it could
  (product probes at the fraction boundary, a refused write to the
  abandoned access's own SRAM).
- The base revision's receive leg detours at global routing; the repair
  stages close it, and in release 1.2 one receive bus output,
  `rx_out_data[142]`, kept a detour of its own at +54.3 ps.
