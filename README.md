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

<img src="runs/img/top_place_6.png" width="480" alt="rob_top placed: eight slices in two rows along the spine">

The picture is the placed top of run `top_place_6`: the slices in two rows,
the top's own cells in the spine and in the west and east strips.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed within the placement target, and the testbench, coverage and mutant
checks pass at both levels. The slice is routed to GDS with its hand-off
views, and its first full sign-off run passed 20 checks and failed 8; the
fixes for its layout misses are in the flow but not yet routed, and each
miss stands in `signoff/pending`. The top has a first clock tree and a global
route trial that did not close: after the tree, nine host clock-gate
enables and one grant miss setup by up to 169 ps, hold is not repaired, and
global route was stopped with overflow over the slices. The top's routing,
GDS and sign-off, flat timing and RTL freeze are open. The figures below
come from the runs named in each row, on commits up to `bda3774`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS / TNS at SS, slice | 909 ps; WNS no worse than -45 ps at placement | +9.4 ps / 0 ps | `slice_place_3` |
| Core clock, placed setup WNS / TNS at SS, top | 909 ps; WNS no worse than -45 ps at placement | -0.2 ps / -0.2 ps | `top_place_6` |
| Hold at FF (ideal clocks), slice / top | not negative | +0.1 ps / +0.0 ps | `slice_place_3`, `top_place_6` |
| Top after the clock tree, setup / hold (trial) | not negative | -169 ps on 10 endpoints / -128 ps at FF, not repaired | `top_grt_1` |
| Slice routed, sign-off setup / hold | not negative at SS and FF | +9.4 ps at SS / -4.6 ps at FF (11 endpoints) | `slice_signoff_1` |
| Slice DRC / LVS / router markers | clean | 0 / pass / 4 M4 spacing markers | `slice_signoff_1` |
| Cells at first synthesis, slice | about 23,000 (at most 69,000 by the size check) | 33,673 at `CTX_PER_SLICE` = 4 | `slice_cell_counts` |
| Cells at first synthesis, top | about 15,000 (at most 45,000 by the size check) | 31,846 | `top_place_1` |
| `CTX_PER_SLICE` | the value in {4, 8, 16} nearest 23,000 cells | 4 (33,673 / 40,845 / 53,918 cells at 4 / 8 / 16) | `slice_cell_counts` |
| Lines in per 1,000 cycles, four or more slices | at least 1,000 | 1,000 | bench `test=workload` |
| Lines out per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload` |
| Lines per 1,000 cycles, one slice | at least 500 | 500 | bench `test=one_slice` |
| Release pick to host port | at most 6 cycles | 6 edges on every slice (RTL assertions); idle release latency 12 cycles west, 13 east | bench `test=latency` |
| Test-and-set | one cycle | one cycle (pipeline model, bench `dup_window`) | `make model`, bench |
| Coverage, lines / branches | 90% / 90% | top 99.6% / 99.5%, slice 100% / 100% | `signoff --only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 26 / 19, slice 27 / 19 | `signoff --only mutants` |
| SLVT share | at most 35% of cells | slice 4.7%, top 4.6% (placed netlists) | `slice_place_3`, `make slvt-share` |
| Static IR drop | 3% per rail (top 2%, slice 1%) | slice 0.68% at 48.9 mW; top not run | `slice_signoff_1` |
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
runs `signoff run ... --only lock,design,bench,mutants` at both levels, takes
the slice through global placement with its constraint and floorplan checks,
synthesizes the top on the slice's abstract, checks both netlists for
withdrawn SRAM shapes and runs `signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | checks the two Murphi protocol models (not part of CI) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-views` | the slice's flow stages and its hand-off views |
| `make top-place`, `top-cts`, `top-grt` | the top's flow stages |
| `make own-checks` | SLVT share, four-state simulation, scan flush and flat timing on the final netlists |
| `make signoff` | rebuilds both levels, runs `signoff` with `--record` at both levels and the own checks; the top's flow stops at global route, so its run fails until the top is routed |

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
