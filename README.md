# Stayton-ROB

Stayton-ROB is the multicast receive reorder and gap-fill buffer of an AI
training NIC. Multicast segments of 64 bytes arrive on two valid/ready
streams (512-bit multicast lines and 256-bit repair beats) out of order,
duplicated or missing. Eight hardened slices (`rob_slice`) each keep a
reorder window per context, drop duplicates and out-of-window segments, hold
accepted lines in nine single-port SRAMs and release them in sequence order.
The top (`rob_top`) broadcasts ingress to the slices, arbitrates releases,
merges slice output into one 512-bit host write stream with address and
metadata, and hosts the register ring node. The core clock is 1.1 GHz
(909 ps) and the ring clock 100 MHz, on ASAP7 with the released SRAM shapes
`fakeram7_64x256` and `fakeram7_256x32` (72 macros).

<img src="runs/img/top_route_1_place.png" width="480" alt="rob_top placed: eight slices in two rows along the spine">

The picture is the placed top of run `top_route_1`: the slices in two rows,
the top's own cells in the spine and in the west and east strips.

## Status

The design is not signed off. The RTL is frozen at `7f951cc`
(`runs/rtl_freeze.rst`). The slice is routed to GDS with its hand-off
views (`slice_route_2`), and its sign-off run (`slice_signoff_2`) leaves two
checks open: setup misses by 0.56 ps on 3 endpoints and 63 pins exceed the
0.32 ns slew limit by up to 27 ps. DRC, LVS, routing, hold, IR drop, power,
gate-level simulation, equivalence, coverage and mutants pass. The top
reached detailed route for the first time (`top_route_1`) with the north
and south pins over the gaps between slices. Its first iteration left
48,178 violations, and the run was stopped in the second, so the top has
no routed database, GDS or full sign-off run.
At global route it misses setup by 300.6 ps and hold by 100.7 ps, with
1,128 overflow tiles left in the east spine, where the east merge meets
the host port. Its tree spreads the top registers over 206 ps at SS, and
hold repair on the ports then costs setup. Flat timing across both levels
is not reported yet, since it needs the top's final netlist.
Every open item stands in `signoff/pending` with its figure. The figures
below come from the runs named in each row, on commits up to `728fced`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS / TNS at SS, slice | 909 ps; WNS no worse than -45 ps at placement | +9.4 ps / 0 ps | `slice_place_3` |
| Core clock, placed setup WNS / TNS at SS, top | 909 ps; WNS no worse than -45 ps at placement | -0.2 ps / -0.2 ps | `top_place_6` |
| Hold at FF (ideal clocks), slice / top | not negative | +0.1 ps / +0.0 ps | `slice_place_3`, `top_place_6` |
| Top after the clock tree and repair, setup / hold | not negative | -119.1 ps (grants to the slices) / -30.0 ps at FF after 4,869 hold buffers | `top_route_1` |
| Top global route / detailed route | no overflow / clean | 1,128 overflow tiles (east spine) / 48,178 violations after the first iteration, stopped | `top_route_1` |
| Slice routed, sign-off setup / hold | not negative at SS and FF | -0.56 ps at SS (3 endpoints) / +4.4 ps at FF | `slice_signoff_2` |
| Slice DRC / LVS / router markers | clean | 0 / pass / 0 | `slice_signoff_2` |
| Slice slew | at most 0.32 ns | 63 pins over, worst 0.347 ns | `slice_signoff_2` |
| Cells at first synthesis, slice | about 23,000 (at most 69,000 by the size check) | 33,673 at `CTX_PER_SLICE` = 4 | `slice_cell_counts` |
| Cells at first synthesis, top | about 15,000 (at most 45,000 by the size check) | 31,846 | `top_place_1` |
| `CTX_PER_SLICE` | the value in {4, 8, 16} nearest 23,000 cells | 4 (33,673 / 40,845 / 53,918 cells at 4 / 8 / 16) | `slice_cell_counts` |
| Lines in per 1,000 cycles, four or more slices | at least 1,000 | 1,000 | bench `test=workload` |
| Lines out per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload` |
| Lines per 1,000 cycles, one slice | at least 500 | 500 | bench `test=one_slice` |
| Release pick to host port | at most 6 cycles | 6 edges on every slice (RTL assertions); idle release latency 12 cycles west, 13 east | bench `test=latency` |
| Test-and-set | one cycle | one cycle (pipeline model, bench `dup_window`) | `make model`, bench |
| Coverage, lines / branches | 90% / 90% | top 99.7% / 99.6%, slice 100% / 100% | `signoff --only coverage` on `7f951cc`, `slice_signoff_2` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 26 / 19, slice 27 / 19 | `signoff --only mutants` on `7f951cc`, `slice_signoff_2` |
| SLVT share | at most 35% of cells | slice 4.0% (routed netlist), top not run (no final netlist) | `make slvt-share` |
| Static IR drop | 3% per rail (top 2%, slice 1%) | slice 0.68% at 49.0 mW; top not run | `slice_signoff_2` |
| Gate-level runs, slice | every run passes | 24 of 24 | `signoff --only gatesim` after the bench fix |
| Scan flush, slice / top | every chain | 4 of 4 chains / top not run (no final netlist) | `make scan-flush` |
| Slice outline at 56% utilization | from the routed layout | 178.8 x 190.8 um (built 177.2 x 189.0 um); top 825.3 x 441.5 um | `runs/rtl_freeze.rst` |
| Withdrawn SRAM shapes | none in any netlist or DEF | none in the synthesized netlists of both levels | `make ci` (`check_withdrawn.py`) |

The bench, coverage and mutant figures are signoff's own, from
`signoff run signoff/NAME.toml --only ...` on the committed RTL and bench.
Every slack above rests on the SRAMs' typical-only timing view, derated 10%,
and on the slice's early abstract at the top, so it is an estimate until the
routed views exist.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the test cases from the reference model and compares them,
runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, takes
the slice through global placement with its constraint and floorplan checks,
synthesizes the top on the slice's abstract, checks both netlists for
withdrawn SRAM shapes and runs `signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | checks the two Murphi protocol models (not part of CI) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-views` | the slice's flow stages and its hand-off views |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's flow stages, on the routed slice's views (`TOP_VIEWS=build/flow_slice/abstract` for an early top) |
| `make slice-outline-figures` | the slice's cell and macro area, and the outlines at 56% utilization |
| `make own-checks` | SLVT share, four-state simulation, scan flush and flat timing on the final netlists |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` with `--record` at both levels (figures into `runs/signoff.csv`) and the own checks |

Each flow stage reruns when the content of its inputs changes.

## Tools

The project needs these installed tools and reads them where they lie:

- `signoff`, the project's sign-off command (configurations in `signoff/`).
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
  OpenSTA, Yosys with `read_slang`.
- Verilator and Icarus Verilog.
- KLayout, for the layout pictures.
- rumur (Debian package), for `make model`.
- python3 with its standard library.

A build script makes the flow's run-time copy of the ASAP7 platform under
`build/` without the withdrawn `fakeram_256x128` and `fakeram_256x64` views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the two SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `model/` | the Python reference model, case generator and Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and hooks per level |
| `scripts/` | the project's own checks and build scripts |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
