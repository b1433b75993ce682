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

The design is **not signed off**. Both levels are built from RTL to GDS by
`make`, and the sign-off has been run at both levels. The partition's whole
run at commit `9422c6f` (run f11) ends SIGNOFF OPEN: every check passes but
slack, which misses setup by 0.046 ns at one of 13,966 endpoints (hold is met
at every corner). The top's run T6 (its scripts at commit `df44782`), against
run f11's views and GDS, passes 28 checks without drc; levels and record stay
open. Every open check stands in `signoff/pending` with its reason. Figures
name their run in `runs/runs.csv`; the records of this closure work are in
`runs/closure.rst`, the earlier ones in `runs/partition_route.rst` and
`runs/top_route.rst`.

![flim_fitter routed](doc/images/flim_fitter_route.png)

## Targets

The table gives each target of the statement of work against the latest
measured figure and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0 at sign-off | partition -0.046 ns (1 endpoint of 13,966); top +0.186 ns | signoff slack, runs f11 and T6 |
| Receive clock | 100 MHz, 0.30 ns uncertainty | met | signoff slack, run T6 |
| Hold, 50 ps uncertainty, every corner | >= 0 | partition +0.080 ns; top +0.042 ns | signoff slack, runs f11 and T6 |
| Throughput, lane cycles per pixel | <= 480 | 407 (LANES = 1) | bench `+test=workload`, runs f11 and T6 |
| Lane waits for a full side (design review R3) | none in the sustained workload | 0 cycles at LANES = 1 and 2 | `tests/unit/run_side_wait.sh` |
| Bank read latency, address register to operand | <= 4 cycles | 4 | `tests/unit/run_partition.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Partition utilization | 52% at floorplan | 51.85% at floorplan (run f11) | `scripts/check_targets.py utilization` |
| Clock skew across the levels | 0.30 ns (specification, section 7.4) | partition met; top registers 0.350 ns, every partition within the budget of the top's mean | `scripts/check_targets.py clock`, runs f11 and T6 |
| Outline | about 1.6:1 | top 5,767.20 x 3,606.12 um (1.599:1, run T6), partition 1,639.68 x 1,515.78 um (run f11) | `scripts/check_floorplan.py top` |
| Keep-out, channels, pin edges | 300 x 300 um northeast; <= 30 um; west and east edges | as specified | `scripts/check_floorplan.py top`, run T6 |
| Routing layers | partition Metal2-Metal5, top to TopMetal1, TopMetal2 power | as specified; top joined to each partition by 1,375 TopMetal2 vias a net | `scripts/check_targets.py layers`, top finishing report |
| DRC and LVS | no marker, no waiver | partition: DRC and LVS pass (run f11); top: LVS passes (run T6), DRC not finished (see open items) | signoff drc, lvs |
| Power | reported | partition 92.7 mW, top 414.1 mW on the workload (typical) | signoff power, runs f11 and T6 |
| Static IR drop | <= 1.5% a level | partition 0.043% VDD, 0.057% VSS; top 0.076% VDD, 0.073% VSS | signoff ir, runs f11 and T6 |
| Cells | partition 36,000 planned (size bar 54,000) | partition 53,680 without buffers and ties; top 13,033 | signoff size, runs f11 and T6 |
| Withdrawn 1024x64 macro | in no netlist | none | `scripts/check_targets.py withdrawn` |
| Mutants | 85% of 30, 70% of 20 in control | partition 26/30, 15/20; top 28/30, 18/20 | signoff mutants, runs f11 and T6 |
| Coverage | 90% of lines and branches | partition 100% / 99.7%, top 100% / 99.8% | signoff coverage |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (slack); top 28 checks pass without drc, levels and record open | `signoff/pending` |

## Own checks

Besides the sign-off, the project runs its own checks of what the command
does not measure (`scripts/own_checks.sh`, called by `make signoff`). Each
is shown a bad input in CI and must fail on it.

| Check | Script |
|---|---|
| Scan shift through every chain, both levels (Verilator on the netlists of the databases) | `tests/scan/run_scan_shift.sh` |
| Four-state reset simulation, both levels (Icarus) | `tests/reset/run_reset_x.sh` |
| Flat timing across the hierarchy, both modes, slow and fast corners | `scripts/flat_timing.sh` |
| Utilization, clock skew and insertion, routing layers, withdrawn macro | `scripts/check_targets.py` |
| Floorplan: keep-out, channels, pin edges, macro orientation, chains | `scripts/check_floorplan.py` |
| Bank read latency and Newton turnaround | `tests/unit/run_partition.sh` |

## Open items

- Partition setup misses by 0.046 ns at one endpoint, from
  `g_lane[0].u_lane.result_s_kind[0]` into a register that synthesis made
  from the exponential unit's table read (`_105238_`), whose clock arrives
  0.315 ns before the launch's. That register has 1.84 ns of setup slack on
  its own outputs and 2.46 ns of hold on its input, so a clock buffer ahead
  of it would close the miss; no repair stage on the routed database exists
  yet: `repair_timing` there stopped with `RSZ-0074` or a segmentation
  fault in every trial (`runs/closure.rst`).
- The top's DRC has not finished on any top GDS. On run T3's GDS, eight of
  the deck's nine runs ended with no marker after up to 73 minutes, and the
  ninth had not ended after two hours. The top's `levels` check waits for a
  partition that passes, and its `record` for a whole run.
- Own checks on runs f11 and T6 (`scripts/own_checks.sh`): 15 pass. The top
  register skew is 0.350 ns against 0.30 ns; flat timing reads the
  partition's own -0.046 ns and a hold miss of 0.042 ns at the fast corner
  at `beat_data[4]/SCD`, which sign-off with the partition views passes
  (+0.042 ns worst hold). These stand in `signoff/pending` under keys
  without a colon.
- The flow's own reports still count antenna diodes as fanout, which
  sign-off leaves out (five such nets on run T6).
- The finishing stages of both levels share a block that writes the scaled
  SPEF; it is not yet one procedure.
- The surviving mutants (4 of 30 and 5 of 20 in control logic at the
  partition, 2 and 2 at the top) have no test of their own yet.
- The partition holds 53,680 cells against a plan of 36,000 (size bar
  54,000) with 320 to spare, and the die is 5.7 x 3.6 mm instead of about
  3.6 x 2.3 mm, because the fit arithmetic needs nine multipliers a lane and
  a two-bit-a-stage divider (specification, section 8). The partition's
  height follows its netlist (396 to 399 rows on this session's builds).
- RTL freeze is not declared: the partition's last miss may still call for
  an RTL change.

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
    make finish-part          # fit_partition on to clock tree, routing, GDS and extraction
    make finish-top           # flim_fitter on to GDS, against the partition's views
    make signoff              # both levels to GDS, signoff at each, then scripts/own_checks.sh
    tb/run_bench.sh           # every bench run, LANES = 1 and 2
    python3 model/gen_cases.py  # regenerate tests/cases/

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.
