# Dambulla-OPA

Dambulla-OPA is the phase computer of a lidar optical phased array. It turns a
steering command into heater drive codes for 1,024 silicon-photonic elements,
and inverts the thermal crosstalk between neighbouring heaters on the way. It
is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. Eight hardened
slices of 128 elements, each with three SRAMs, stand in one row under a top
level that holds the AHB-Lite slave, the steering command port, the update
sequencer, the links between slices and a 257-bit receive bus pass-through.

![Top level](doc/layout_top.png)

The design is **not signed off**. Both levels are routed to GDS and have a
whole `signoff` run. Every open item stands in `signoff/pending` with its
figure and cause: at the slice a few picoseconds of setup and hold, six slew
pins and one router short; at the top the static drop of VDD and a rebuild on
the slice's newest layout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS, 5% derates | setup -20.3 ps (3 halo inputs), hold -5.3 ps at FF | slice `signoff run`, commit 1647cf2 (runs/slice_route.rst) |
| Core clock, top | 943 ps at SS | setup +75.6 ps at SS, hold +6.0 ps at FF | top `signoff run` on the slice views of 813f2c3, commit 08ba3a5 (runs/top_route.rst) |
| Update interval | at most 384 cycles | 384 cycles | bench workload run, `signoff --only design,bench`, commit 3dc8c71 |
| Command to last drive code | interval + 40 | interval + 22 (406 cycles) | same run |
| Lanes | 3, 4, 5 or 8, placed count nearest 22,000 | 5 lanes, 21,319 placed cells a slice | lane trial (runs/lanes.rst) |
| Cells and SRAMs | about 190,000 and 24 | 176,530 and 24 as placed | `make check-cell-count`, commit 6764c27 |
| SLVT share | at most 32% | slice 4.3%, top 0.3%, total 4.1% as placed | `make check-vt-share`, commit 6764c27 |
| Slice utilization at placement | 53% | 53.2% | floorplan check in CI |
| Outline | about 2 : 1 | 508.464 x 270.0 um (1.88 : 1, 137,285 um2); second revision 508.464 x 253.8 um | top floorplan, commit 43376a2 |
| Channels between slices | at most 12 um | 8.208 um | floorplan check in CI |
| Receive bus | two cycles, each leg a third of the width | two stages at 0.336 and 0.664 of the width | top placement |
| Static IR drop, slice | 2.0% | 0.33% at 24.0 mW (estimate: SRAM power is typed in) | slice `signoff run`, commit 1647cf2 |
| Static IR drop, top | 1.0% | 1.42% with slices at Liberty power, 2.65% with 24.0 mW a slice (estimates) | top `signoff run`, commit 08ba3a5 |
| DRC and LVS | no marker beyond a stock block's | pass at both levels; one router short at a slice SRAM pin | `signoff run` at each level |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 20, slice 29 and 20 | CI, commit 05dcc61 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | CI, commit 05dcc61 |

Figures that rest on the SRAMs' timing and power views are estimates, because
the kit's SRAM views exist for the typical corner only.

RTL freeze: not declared yet. The last RTL change (commit eaaee80) registers
slice 0's last-code flag in the sequencer, after flat timing at placement
showed that path 141 ps short (runs/flat_timing_placed.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator for `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings per level, constraints by mode |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `scripts/` | own checks (floorplan, reset simulation, scan shift, cell count, Vt share, flat timing) |
| `doc/` | plan, interface specification, slice interface, floorplan, design review |
| `runs/` | run table (`runs/runs.csv`) and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, `jq` and the ASAP7 platform of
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
SRAM count, Vt share, and their planted faults). It takes about 12 minutes.

The back end is built stage by stage, for example `make slice-final`,
`make slice-views`, `make slice-signoff`, `make top-place` or `make top-final`.
Each stage saves a database under `build/` and reruns only when the content of
its inputs changes.
