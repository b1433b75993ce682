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
`make`, and the sign-off has been run whole at both levels. The partition's
run at commit `d1cb32d` ends SIGNOFF OPEN: 27 checks pass, among them DRC
(no marker), LVS, equivalence, the gate-level bench, the netlist-against-RTL
proof, crossings, clocks, electrical, power and IR drop, and only slack is
open (setup -0.601 ns on the divider). The top routes clean and passes LVS,
equivalence, the gate-level bench, power and IR drop, but misses setup by
0.470 ns inside the reorder buffer and hold by 0.187 ns on scan data inputs,
and no DRC deck has finished on its GDS yet. Every open check stands in
`signoff/pending` with its reason. The partition figures come from run s7
and the top's from run T2 (commit `c468617`) in `runs/runs.csv` (records
`runs/partition_route.rst`, `runs/top_route.rst`); earlier figures name their
own run.

![flim_fitter routed](doc/images/flim_fitter_route.png)

## Targets

The table gives each target of the statement of work against the latest
measured figure and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0 at sign-off | partition -0.601 ns (121 divider endpoints); top -0.470 ns (116 reorder-buffer endpoints) | signoff slack, runs s7 and T2 |
| Receive clock | 100 MHz, 0.30 ns uncertainty | met | signoff slack, run T2 |
| Hold, 50 ps uncertainty, every corner | >= 0 | partition -0.038 ns at one bank macro input; top -0.187 ns at the fast corner on scan data inputs of the result queue | signoff slack, runs s7 and T2 |
| Throughput, lane cycles per pixel | <= 480 | 407 (LANES = 1), 410 (LANES = 2) | bench `+test=workload` |
| Lane waits for a full side (design review R3) | none in the sustained workload | 0 cycles at LANES = 1 and 2 | `tests/unit/run_side_wait.sh` |
| Bank read latency, address register to operand | <= 4 cycles | 4 | `tests/unit/run_partition.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Partition utilization | 52% at floorplan | 51.9% at floorplan, 61.7% routed (fill aside) | `scripts/check_targets.py utilization` |
| Partition clock | skew and insertion reported | skew 0.204 ns, insertion 1.67 to 1.87 ns, bank macros 1.23 to 1.28 ns (routed, run f6) | `scripts/check_targets.py clock` |
| Outline | about 1.6:1 | 5,743 x 3,591 um (1.599:1), partition 1,640 x 1,508 um | `scripts/check_floorplan.py top` |
| Keep-out, channels, pin edges | 300 x 300 um northeast; <= 30 um; west and east edges | as specified at placement | `scripts/check_floorplan.py top` |
| Routing layers | partition Metal2-Metal5, top to TopMetal1, TopMetal2 power | partition Metal2-Metal5 with TopMetal1 supply pins; top joined to each partition by 1,375 to 1,430 TopMetal2 vias a net | `scripts/check_targets.py layers`, top finishing report |
| DRC and LVS | no marker, no waiver | partition: 0 markers, LVS clean; top: LVS clean, DRC not finished | signoff drc, lvs, runs s7 and T2 |
| Power | reported | partition 88.3 mW, top 395.8 mW on the workload (typical) | signoff power, runs s7 and T2 |
| Static IR drop | <= 1.5% a level | partition 0.046% VDD, 0.043% VSS; top 0.33% VDD, 0.085% VSS | signoff ir, runs s7 and T2 |
| Cells | partition 36,000 planned (size bar 54,000) | partition 53,389 at synthesis without buffers and ties (55,705 in all), 68,400 routed | signoff size, run s7 |
| Withdrawn 1024x64 macro | in no netlist | none | `scripts/check_targets.py withdrawn` |
| Mutants | 85% of 30, 70% of 20 in control | partition 26/30, 15/20 | signoff mutants, run s7 |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | signoff coverage |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (slack); top open | `signoff/pending` |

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

- Partition setup: the divider's stages miss by up to 0.601 ns, and the
  figure moved from -0.371 ns to -0.601 ns between two routed builds of
  nearly the same netlist. A repair stage on the routed database is not part
  of the flow yet: a trial that read sign-off's parasitics (the nominal
  extraction scaled by 1.12 and 0.88) matched sign-off's slack to the
  picosecond, but `repair_timing` then stopped with a segmentation fault.
- Top setup: the reorder buffer's write enable reaches 1,024 `slot_lap`
  registers through chains of weak buffers (-0.470 ns at sign-off), hold
  misses by 0.187 ns on scan data inputs of the result queue, one antenna
  ratio (286 against 200) and one clock slew at the typical corner (191 ps
  against 150) are over, and five register outputs exceed 300 fF.
- The netlist-against-RTL check finds 70 registers of the result queue and
  output bit 50 of the result word off the RTL at the top. The bench passes
  on both netlists and equivalence holds; the cause has not been found.
- `scripts/own_checks.sh` on the builds of runs s7 and T2: every check passes
  but the top's clock check (top register skew 0.910 ns, the east partitions
  +0.50 and +0.60 ns from the top's mean, and an rx_clk finding not traced)
  and flat timing in functional mode (slow corner: setup -0.294 ns, hold
  -0.092 ns; fast corner: hold -0.218 ns; all inside a level, on the flow's
  own extraction). These stand in `signoff/pending`
  under keys without a colon.
- No DRC deck has finished on the top's GDS. The top's `levels` check waits
  for a partition run that passes.
- The east pair of partitions is clocked 0.58 to 0.69 ns late against its
  neighbours on the clock-tree estimate; this has not been traced.
- The partition holds 53,389 cells against a plan of 18,000 and a limit of
  36,000 (size bar 54,000), and the die is 5.7 x 3.6 mm instead of about
  3.6 x 2.3 mm, because the fit arithmetic needs nine multipliers a lane and a
  two-bit-a-stage divider (specification, section 8).
- The bank macros are clocked about 0.55 ns early, short of the 0.75 ns
  planned for SRAM input hold, and hold repair covers the rest.
- RTL freeze is not declared.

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
