# Dambulla-OPA

Dambulla-OPA is the phase computer of a lidar optical phased array. It turns a
steering command into heater drive codes for 1,024 silicon-photonic elements,
and inverts the thermal crosstalk between neighbouring heaters on the way. It
is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. Eight hardened
slices of 128 elements, each with three SRAMs, stand in one row under a top
level that holds the AHB-Lite slave, the steering command port, the update
sequencer, the links between slices and a 257-bit receive bus pass-through.

![Top level](doc/layout_top.png)

The slice is signed off: its whole `signoff run` gives SIGNOFF PASS on the
layout of commit 38cfc0c (runs/slice_eco.rst). The design as a whole is
**not signed off**. The top is routed to GDS on that slice and its whole run
(runs/top_signoff.rst) gives SIGNOFF OPEN: every check passes but the static
drop, which the command judges with each slice's power on a single node and
which an own check stands in for (0.58% of VDD against 1.0%). Flat timing
across the hierarchy misses setup by 25.5 ps on the two reset paths into the
farthest slices (runs/flat_timing_routed.rst). Every open item stands in `signoff/pending`
with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS, 5% derates | setup +23.0 ps at SS, hold +4.0 ps at FF | slice `signoff run`, SIGNOFF PASS, commit 38cfc0c (runs/slice_eco.rst) |
| Core clock, top | 943 ps at SS | setup +40.9 ps at SS, hold +5.1 ps at FF | top `signoff run` on the signed-off slice, commit 0d66c97 (runs/top_signoff.rst) |
| Flat timing across the hierarchy | every mode, SS and FF | setup -25.5 ps at SS on 2 reset paths, hold +4.0 ps at FF; shift mode passes | `make check-flat-timing` on both sign-off runs' netlists and SPEF (runs/flat_timing_routed.rst) |
| Update interval | at most 384 cycles | 384 cycles | bench workload run in the slice's sign-off run, commit 38cfc0c |
| Command to last drive code | interval + 40 | interval + 22 (406 cycles) | same run |
| Lanes | 3, 4, 5 or 8, placed count nearest 22,000 | 5 lanes, 21,319 placed cells a slice | lane trial (runs/lanes.rst) |
| Cells and SRAMs | about 190,000 and 24 | 193,720 and 24 as routed | `make check-cell-count` on the routed databases |
| SLVT share | at most 32% | slice 4.6%, top 0.6%, total 4.5% as routed | `make check-vt-share` on the routed databases |
| Slice utilization at placement | 53% | 53.2% | floorplan check in CI |
| Outline | about 2 : 1 | 508.464 x 270.0 um (1.88 : 1, 137,285 um2); second revision 508.464 x 253.8 um | top floorplan |
| Channels between slices | at most 12 um | 8.208 um | floorplan check in CI |
| Receive bus | two cycles, each leg a third of the width | two stages at 0.336 and 0.664 of the width | top placement |
| Static IR drop, slice | 2.0% | 0.33% at 24.0 mW (estimate: SRAM power is typed in) | slice `signoff run`, commit 38cfc0c |
| Static IR drop, top | 1.0% | 0.58% of VDD and 0.55% of VSS with each slice's current along its pins (own check, estimate); the top's own cells 0.60%; sign-off's single-node slice load reads 2.64% (tool item) | `make check-ir-slices` and the top's `signoff run`, commit 0d66c97 |
| DRC and LVS | no marker beyond a stock block's | pass at both levels | `signoff run` at each level |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 20, slice 29 and 20 | sign-off runs at each level |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off runs and CI |

Figures that rest on the SRAMs' timing and power views are estimates, because
the kit's SRAM views exist for the typical corner only.

## RTL freeze

The RTL is frozen at commit eaaee80, whose last change registers slice 0's
last-code flag in the sequencer after flat timing at placement showed that
path 141 ps short (runs/flat_timing_placed.rst). The routed runs since then
needed no RTL change. The reset-path miss in flat timing is left to placement
or, the RTL being frozen, to an ECO. Coverage runs in CI from this point on. The die is
built at 508.464 um wide and 270.0 um high (137,285 um2), with the second
revision's north edge at 253.8 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator for `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings per level, constraints by mode |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `scripts/` | own checks (floorplan, reset simulation, scan shift, cell count, Vt share, flat timing, slice supply drop) and `make signoff` |
| `doc/` | plan, interface specification, slice interface, floorplan, design review |
| `runs/` | run table (`runs/runs.csv`) and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, `jq` and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the
installed `signoff` command, which the project needs and does not contain.

## Building and testing

The test command, which CI runs, is:

    make -j4 VIEW_STAGE=3_place ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the slice flow through placement, the top through its floorplan on
views of the placed slice, `signoff run --early` on each level, the floorplan
and scan-target check with its planted faults, the model's own tests, and the
own checks that need no routed layout (four-state reset simulation, cell and
SRAM count, Vt share, and their planted faults). It takes 10 to 12 minutes.

The back end is built stage by stage, for example `make slice-final`,
`make slice-views`, `make slice-signoff`, `make top-place` or `make top-gds`.
Each stage saves a database under `build/` and reruns only when the content of
its inputs changes. Both levels end in a repair stage on the routed database
(`5_2_eco` at the slice, `6_eco` at the top), which repairs on extracted
parasitics at SS and FF and routes again where it changed anything.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on the slice and then on the top, and then the own checks on
the routed layouts: floorplan and receive legs, scan shift through every chain
at both levels (with a cut chain that must fail), the four-state reset
simulation on the gate netlists, cell and SRAM count, Vt share, flat timing
across the hierarchy, and the slices' supply drop across the top grid (with
its planted faults). It reports each step and fails at the end if one failed.
The target as a whole has not been run yet. Its steps were run one at a time
on the layouts of the results above, and their run times add up to about
three hours on 15 cores. On those layouts every own check passes except flat
timing: scan shift at both levels and the cut chains, the floorplan check,
the gate-level reset simulation, the cell, SRAM and Vt counts, and the slice
supply drop with its two planted faults.

## Open items

`signoff/pending` lists every item of the latest whole runs that fails, with
its figure and cause. An item whose reason begins with `tool:` is one that
the command cannot judge as the design is built, and the own check named there
stands in for it. At this commit the list holds:

- `opa_top:ir` (tool): the drop analysis puts each slice's 24.0 mW on one
  node at the slice's centre and reads 2.64% there. `make check-ir-slices`
  spreads each slice's current along its M5 pins and reads 0.58%.
- `flat_timing`: setup -25.5 ps at SS from the top's `slice_reset_n` into
  slices 6 and 7, which the top's own run, timed through the slice's view,
  does not see.
