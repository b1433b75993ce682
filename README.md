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

![fit_partition routed](doc/images/fit_partition_route.png)

Both levels are signed off. The partition's whole sign-off run on run f12
ends **SIGNOFF PASS** (28 checks), and so does the top's whole run on run T7
against run f12's views and GDS (30 checks, DRC with the extra rules clean in
125 minutes). Both runs built the RTL of commit `9422c6f` with the scripts of
commit `a3fcf14`. The project's own checks (`scripts/own_checks.sh`) pass all
19 on the same runs, and `signoff/pending` is empty. The RTL is frozen at
commit `9422c6f` (specification, section 8.3). Figures name their run in
`runs/runs.csv`; the records of the closure work are in `runs/closure.rst`,
the earlier ones in `runs/partition_route.rst` and `runs/top_route.rst`. The
pictures show runs f12 (above) and T7 (below).

![flim_fitter routed](doc/images/flim_fitter_route.png)

## Targets

The table gives each target of the statement of work against the latest
measured figure and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0 at sign-off | partition +0.031 ns; top +0.486 ns | signoff slack, runs f12 and T7 |
| Receive clock | 100 MHz, 0.30 ns uncertainty | met | signoff slack, run T7 |
| Hold, 50 ps uncertainty, every corner | >= 0 | partition +0.071 ns; top +0.042 ns | signoff slack, runs f12 and T7 |
| Flat timing across the hierarchy, both modes | setup and hold >= 0 | setup +0.031 ns, hold +0.046 ns (fast) | `scripts/flat_timing.sh`, runs f12 and T7 |
| Throughput, lane cycles per pixel | <= 480 | 407 (LANES = 1) | bench `+test=workload`, runs f12 and T7 |
| Lane waits for a full side (design review R3) | none in the sustained workload | 0 cycles at LANES = 1 and 2 | `tests/unit/run_side_wait.sh` |
| Bank read latency, address register to operand | <= 4 cycles | 4 | `tests/unit/run_partition.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Partition utilization | 52% at floorplan | 51.85% at floorplan (run f12) | `scripts/check_targets.py utilization` |
| Clock skew across the levels | 0.30 ns (specification, section 7.4) | partition 0.191 ns; top registers 0.252 ns; every partition within 0.062 ns of the top's mean | signoff clocks, `scripts/check_targets.py clock`, runs f12 and T7 |
| Outline (frozen) | about 1.6:1 | top 5,767.20 x 3,606.12 um (20.797 mm2, 1.599:1), partition 1,639.68 x 1,515.78 um (2.485 mm2) | `scripts/check_floorplan.py top`, runs f12 and T7 |
| Keep-out, channels, pin edges | 300 x 300 um northeast; <= 30 um; west and east edges | as specified | `scripts/check_floorplan.py top`, run T7 |
| Routing layers | partition Metal2-Metal5, top to TopMetal1, TopMetal2 power | as specified; top joined to each partition by 1,375 TopMetal2 vias a net | `scripts/check_targets.py layers`, top finishing report |
| DRC and LVS | no marker, no waiver | clean at both levels (partition 31 minutes, top 125 minutes with the extra rules) | signoff drc, lvs, runs f12 and T7 |
| Power | reported | partition 92.7 mW, top 414.1 mW on the workload (typical) | signoff power, runs f12 and T7 |
| Static IR drop | <= 1.5% a level | partition 0.057%; top 0.076% | signoff ir, runs f12 and T7 |
| Cells | partition 36,000 planned (size bar 54,000) | partition 53,680 without buffers and ties; top 13,033 | signoff size, runs f12 and T7 |
| Withdrawn 1024x64 macro | in no netlist | none | `scripts/check_targets.py withdrawn` |
| Mutants | 85% of 30, 70% of 20 in control | partition 26/30, 15/20; top 28/30, 18/20 | signoff mutants, runs f12 and T7 |
| Coverage | 90% of lines and branches | partition 100% / 99.7%, top 100% / 99.8% | signoff coverage, in CI |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (run f12), top PASS (run T7) | `signoff/pending` is empty |

## Own checks

Besides the sign-off, the project runs its own checks of what the command
does not measure (`scripts/own_checks.sh`, called by `make signoff`). Each
is shown a bad input in CI and must fail on it. All 19 pass on runs f12 and
T7.

| Check | Script |
|---|---|
| Scan shift through every chain, both levels (Verilator on the netlists of the databases) | `tests/scan/run_scan_shift.sh` |
| Four-state reset simulation, both levels (Icarus) | `tests/reset/run_reset_x.sh` |
| Flat timing across the hierarchy, both modes, slow and fast corners | `scripts/flat_timing.sh` |
| Utilization, clock skew and insertion, routing layers, withdrawn macro | `scripts/check_targets.py` |
| Floorplan: keep-out, channels, pin edges, macro orientation, chains | `scripts/check_floorplan.py` |
| Bank read latency and Newton turnaround | `tests/unit/run_partition.sh` |

## Open items

- The surviving mutants (4 of 30, and 5 of 20 in control logic, at the
  partition; 2 and 2 at the top) have no test of their own yet. Both levels
  are above the bars.
- The partition holds 53,680 cells against a plan of 36,000 (size bar
  54,000), and the die is 5.8 x 3.6 mm instead of about 3.6 x 2.3 mm,
  because the fit arithmetic needs nine multipliers a lane and a
  two-bit-a-stage divider (specification, section 8).
- The flow's own electrical reports count antenna diodes as fanout, which
  sign-off leaves out, so the top's finishing summary lists five fanout
  misses that sign-off does not have.
- Some flow code is repeated: both finishing stages write the scaled SPEF in
  the same lines, and the ECO stage repeats the routing stages' antenna
  rounds and marker count. A change there reruns every finishing stage, so
  it waits for the next change of the layouts.
- The tree stage's hold repair gives the top's core-clock inputs 0.15 ns
  more, but at its wire estimates it saw no miss there; the input hold at
  `beat_data[4]/SCD` was closed by the ECO stage on the extracted layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`flim_pkg.sv` first) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists its runs) |
| `tests/` | generated cases, unit benches, scan and reset simulations, bad inputs of the checks |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the SDC by mode |
| `scripts/` | technology set-up, hash stamps, floorplan, target and flat timing checks |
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
    make finish-part          # fit_partition on to clock tree, routing, clock ECO, GDS and extraction
    make finish-top           # flim_fitter on to routing, clock ECO and GDS, against the partition's views
    make signoff              # both levels to GDS, signoff at each, then scripts/own_checks.sh
    tb/run_bench.sh           # every bench run, LANES = 1 and 2
    python3 model/gen_cases.py  # regenerate tests/cases/

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files. The
routing and ECO stages run at eight threads (`PART_THREADS`, `TOP_THREADS`),
as the recorded runs did; the router's result depends on that count.
