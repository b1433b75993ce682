# FLIM lifetime fitter

`flim_fitter` is the per-pixel fluorescence-lifetime fitter of a FLIM camera
processor, implemented on IHP SG13G2 at 118 MHz. Pixel histograms of a 256 x 256
SPAD array arrive on a 32-bit receive stream (100 MHz, asynchronous), are
dispatched to four identical hardened partitions (`fit_partition`,
`u_part0` to `u_part3`), fitted by Newton iterations on a recursive
IRF-convolved mono-exponential model, and leave in arrival order on a 64-bit
result stream. Each partition holds a ping-pong histogram bank of four
512 x 64 SRAMs, one fit lane of four interleaved pixel slots and a shared
update unit; the top holds the receive FIFO, parser, registers, dispatcher and
a reorder buffer of two more SRAMs.

![fit_partition after placement](doc/images/fit_partition_place.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed within the placement timing goal. A first clock tree of the partition
is built, but its detailed routing does not converge yet, so there is no GDS
and the layout, timing and deck checks of the sign-off have not run. Every
open check stands in `signoff/pending` with its reason. The figures below come
from commit `484f572` and the top run that follows it (`runs/runs.csv`).

## Targets

The table gives each target of the statement of work against the latest
measured figure and the run that gave it. Placement figures use ideal clocks
and estimated wires; no level has a clock tree, routing or extraction yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0 at sign-off; placed within 5% (-0.42 ns) | partition WNS -0.170 ns, TNS -2.84 ns (36 endpoints, all in the divider) after placement; top WNS +0.071 ns | `runs/partition_place_timing.rst`, `runs/top_place_timing.rst` |
| Receive clock | 100 MHz, 0.30 ns uncertainty | no failing rx_clk path at top placement | `runs/top_place_timing.rst` |
| Hold, 50 ps uncertainty, fast corner too | >= 0 | not judged before the clock tree (placement: -0.66 ns at SRAM inputs, design review R10) | open |
| Throughput, lane cycles per pixel | <= 480 | 407 (LANES = 1), 410 (LANES = 2) | bench `+test=workload`, `signoff --only bench` |
| Lane waits for a full side (design review R3) | none in the sustained workload | 0 cycles at LANES = 1 and 2 | `tests/unit/run_side_wait.sh` |
| Bank read latency, address register to operand | <= 4 cycles | 4 | `tests/unit/run_partition.sh`, `tests/unit/run_bank.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Partition utilization | 52% at floorplan | 51.9% derived, 57.2% after placement | `build/fit_partition/reports/floorplan_derivation.txt` |
| Outline | about 1.6:1 | 5,743 x 3,591 um (1.599:1), partition 1,640 x 1,508 um | `scripts/check_floorplan.py top` |
| Keep-out | 300 x 300 um, northeast | placed, blocked on every layer | `scripts/check_floorplan.py top` |
| Channels between partitions | <= 30 um | 30 um | `scripts/check_floorplan.py top` |
| Pin edges | west: receive, clocks, resets; east below keep-out: results | as specified | `scripts/check_floorplan.py top` |
| Routing layers | partition Metal1-Metal5, top to TopMetal1, TopMetal2 power | set in the flow; nothing routed yet | `scripts/check_floorplan.py` |
| Static IR drop | <= 3% (1.5% a level) | partition 0.62% VDD, 1.02% VSS at placement, default activity (estimate) | `build/fit_partition/reports/3_place_ir_*.txt` |
| Cells | about 84,000; partition 36,000, top 24,000 (size bar 1.5 x) | partition 53,436, top 13,115 at synthesis (without mapping buffers) | `doc/specification.rst` section 8 |
| Withdrawn 1024x64 macro | in no netlist | removed from the build copy by `scripts/setup_tech.sh`, which fails if it remains | `make tech` |
| Mutants | 85% of 30, 70% of 20 in control | top 27/30, 19/20; partition 26/30, 15/20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | `signoff --only coverage` |
| Sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants, coverage, gatesim (synthesized netlist) and `--early`; every open check is listed in `signoff/pending` | |

## Open items

- Routing of the partition (7,996 Metal2 markers after three detailed-route
  passes, `runs/partition_cts_route_trial.rst`), then the top's clock tree,
  routing, GDS and the whole sign-off at both levels.
- The partition holds 53,436 cells against a plan of 18,000 and a limit of
  36,000 (size bar 54,000), and the die is 5.7 x 3.6 mm instead of about
  3.6 x 2.3 mm, because the fit arithmetic needs nine multipliers a lane and a
  two-bit-a-stage divider (specification, section 8).
- The partition's placed WNS is -0.170 ns (36 divider endpoints).
- The macros are clocked 0.5 ns early, short of the 0.75 ns planned for SRAM
  input hold, which the hold repair covers with 409 cells.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`flim_pkg.sv` first) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists its runs) |
| `tests/` | generated cases, unit benches, the floorplan check's bad input |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the SDC by mode |
| `scripts/` | technology set-up, hash stamps, floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS
counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`) with the OpenROAD flow scripts'
platform files (`FLOW_HOME`), as installed on the build machine.

## Building

    bash .ci/run              # the test command: bench at both levels, flow through placement, checks
    make tech                 # build/kit: the kit's views without the withdrawn 1024x64 macro
    make place-part           # fit_partition: synthesis, floorplan and grid, placement with scan
    make abstract-part        # its LEF and one timing view per corner
    make place-top            # flim_fitter on the partition's abstract
    tb/run_bench.sh           # every bench run, LANES = 1 and 2
    python3 model/gen_cases.py  # regenerate tests/cases/

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.
