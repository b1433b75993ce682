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

The design is laid out on the sized outline of the specification (section
8.2): partitions of 2,137.44 x 1,160.46 um and a die of 4,615.20 x
2,895.48 um (13.36 mm2, 1.594:1). Partition run f15 and top run T9 built the
frozen RTL of commit `9422c6f` by make from a clean checkout, the partition
with the scripts of commit `5ba313f` and the top with those of `00723b5`
(`runs/release.rst`). Both levels end
**SIGNOFF PASS** in whole sign-off runs with `signoff/pending` empty
(partition: 29 checks with `--record`, 30 with `--release`; top: 30 checks with `--record`, 31 with `--release`),
and `scripts/own_checks.sh` passes all 25 of its checks on the same runs.
The release runs (`signoff run --release`) pass at both levels (see Release 1.0). Release 1.1, the minimum-count ECO on those databases (partition run m2, top run M5), ends SIGNOFF PASS at both levels with its own configurations (see Release 1.1). Figures name their run in `runs/runs.csv`. The
pictures show runs f15 (above, the same layout as run f14) and T9 (below).

![flim_fitter routed](doc/images/flim_fitter_route.png)

## Targets

The table gives each target of the statement of work against its measured
figure on runs f15 and T9 and the check that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die area (goal) | partition <= 2.53 mm2, top <= 14.0 mm2 | partition 2.480 mm2 (2,137.44 x 1,160.46 um); top 13.363 mm2 (4,615.20 x 2,895.48 um) | signoff placement and goals, runs f15 and T9 |
| Aspect ratio | about 1.6:1 | top 1.594:1 | floorplan derivation, run T9 |
| Partition utilization | 52% at floorplan | 51.99% at floorplan, 58.0% after placement | `scripts/check_targets.py utilization`, run f15 |
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0 | partition +0.039 ns; top +0.354 ns | signoff slack, runs f15 and T9 |
| Receive clock | 100 MHz, 0.30 ns uncertainty | met | signoff slack, run T9 |
| Hold, 50 ps uncertainty, every corner | >= 0 | partition +0.043 ns; top +0.067 ns | signoff slack, runs f15 and T9 |
| Flat timing across the hierarchy, both modes, both corners | setup and hold >= 0 | func: setup +0.039 ns (slow), hold +0.045 ns (fast); shift: setup +5.587 ns, hold +0.045 ns | `scripts/flat_timing.sh`, runs f15 and T9 |
| Static IR drop from the stated feed points | <= 1.5% a level, 3% in all | partition VDD 0.052%, VSS 0.047%; top VDD 0.342%, VSS 0.307% from a ring at the die edge, each partition at its 95.8 mW; both levels VDD 0.394%, VSS 0.354% | signoff ir and `scripts/ir_rails.py`, runs f15 and T9 |
| Power | reported | partition 95.8 mW; top 425.3 mW with the partitions | signoff power, runs f15 and T9 |
| Throughput, lane cycles per pixel | <= 480 | 407 (bench); 406.4 sustained over a whole 256 x 256 frame, 17.7 frames a second at LANES = 1 | bench `+test=workload`; `make workload-long` at commit `b3c2d7b` (RTL `9422c6f`) |
| Bank read latency, address register to operand | <= 4 cycles | 4 on the RTL (LANES = 1 and 2) and on run f15's netlist | `tests/unit/run_read_latency.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Clock skew of the balanced registers | 0.30 ns (specification, sections 5.1 and 7.4) | partition 0.261 ns (0.398 ns over all registers, see the open items); top 0.199 ns; the partitions' registers lie -0.146 to -0.019 ns from the top's mean | `scripts/check_targets.py clock`, runs f15 and T9 |
| Keep-out, channels, pin edges | 300 x 300 um northeast; <= 30 um; west and east edges | as specified | `scripts/check_floorplan.py top`, run T9 |
| DRC and LVS | no marker, no waiver | clean at both levels | signoff drc, lvs, runs f15 and T9 |
| Cells | partition 36,000 planned (size bar 54,000) | partition 53,680 without buffers and ties; top 13,033 | signoff size |
| Withdrawn 1024x64 macro | in no view | none in the netlists, LEF, Liberty and GDS of runs f15 and T9 | `scripts/check_withdrawn.py` |
| Mutants | 85% of 30, 70% of 20 in control | partition 30/30, 18/20; top 29/30, 19/20 with the activity testbench (main bench alone: partition 86.7% and 75.0%, top 93.3% and 90.0%) | signoff mutants, frozen RTL `9422c6f` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% and 99.8% of branches | signoff coverage, in CI |

## Own checks

Besides the sign-off, the project runs its own checks of what the command
does not measure (`scripts/own_checks.sh`, called by `make signoff`). Each
is shown a bad input in CI or in `tests/cases/` and must fail on it.
On runs f15 and T9 all 25 pass (29 minutes).

| Check | Script |
|---|---|
| Scan shift through every chain, both levels (Verilator on the netlists of the databases) | `tests/scan/run_scan_shift.sh` |
| Four-state reset simulation, both levels (Icarus) | `tests/reset/run_reset_x.sh` |
| Flat timing across the hierarchy, both modes, slow and fast corners | `scripts/flat_timing.sh` |
| Utilization, clock skew and insertion, routing layers | `scripts/check_targets.py` |
| Withdrawn 1024x64 macro in every netlist, LEF, Liberty and GDS cell list | `scripts/check_withdrawn.py` |
| Floorplan: keep-out, channels, pin edges, macro orientation, chains | `scripts/check_floorplan.py` |
| Bank read latency (RTL and final netlist) and Newton turnaround | `tests/unit/run_read_latency.sh`, `tests/unit/run_partition.sh` |
| IR feed points against the databases; drop of each rail and level | `scripts/feed_points.sh`, `scripts/ir_rails.py` |
| No timing exception covers a same-clock register path in `func` | `scripts/exception_report.sh` |

## Surviving mutants

The mutant check was run again at both levels with
`signoff run CONFIG --only bench,mutants`, on the frozen RTL of commit
`9422c6f`, and now counts the activity testbench (`activity_tb`, an
`[[extra_bench]]` of each configuration) beside the main bench. It checks
each gated clock edge for edge, the macro accesses of every pixel and the
timing of a side closed by the idle timeout against the specification
(sections 4.1 and 5.2), and its two runs take under a second each on the RTL.
The mutant step took 170 s at the partition and 283 s at the top.

| Level | All drawn | Control logic | By the main bench alone (binds at a release) |
|---|---|---|---|
| partition | 30 of 30 (before: 26) | 18 of 20 (before: 15) | 86.7% and 75.0% |
| top | 29 of 30, 1 proved equivalent (before: 28) | 19 of 20, 1 proved equivalent (before: 18) | 93.3% and 90.0% |

The activity testbench catches the eight survivors that showed only in power
or timing, and partition mutant 102 as well. The table names each mutant by
its number in these runs, which equals that of the runs before.

| Level | Number | Mutant | Caught by |
|---|---|---|---|
| partition | 4 | `bank_ctrl` side 1 clock gate, `SCE` stuck at 1 | side clock edges where the rule stops the clock |
| partition | 8 | `bank_ctrl` `read_hit` with `rd_valid` stuck at 1 | reads per word of each pixel |
| partition | 26 | `part_ctrl` `side_hold` bit 2 stuck at 1 on the reload | side clock edges where the rule stops the clock |
| partition | 27 | `fit_lane` `word_asked_p0`, `PIXEL_UPDATE` compared as `PIXEL_IDLE` | word 1 read more than P + 2 times |
| partition | 90 | `part_ctrl` `side_touch` stuck at 1 | side clock edges where the rule stops the clock |
| partition | 101 | `fit_lane` `active` stuck at 1 | lane clock edges while the lane holds no work |
| partition | 102 | `fit_lane` `may_read`, `word_asked[0]` stuck at 1 | the side is released six cycles early and its clock stops six edges before the rule's last edge |
| top | 12 | `dispatcher` `idle_fire`, `!idle_expired` stuck at 1 | first beat after an idle timeout taken one cycle late |
| top | 110 | `part_ctrl` `side_touch` taken on writes to either side | side 1 fill of `u_part3` clocking its idle side 0 |

Four survivors remain, each changing no output in any state that the design
reaches from reset, so no test of any length can catch them. The testbench
description (FLIM Lifetime Fitter: Testbench, sections 8 and 9) gives the
full reasons and the runs on hand-planted copies of the nine caught mutants.

| Level | Number | Mutant | Why no run catches it |
|---|---|---|---|
| partition | 103 | `fit_lane` `issue_first`, match of `PIXEL_UPDATE` stuck at 1 | The value differs only in cycles without `issue_valid`. |
| partition | 107 | `part_ctrl` `wr_record` loaded on the inverted `word_write` | The cycle before every word write carries the same record. |
| top | 26 | `fit_lane` `seed_word` bit 0 inverted while a slot has no job | It reaches `rd_word` only in cycles without `rd_valid`. |
| top | 102 | `fit_lane` `res_valid` not reset | The first clock edge of every core reset clears it. |

The property behind each of these rows was checked on every clock edge of
the main bench's eleven runs with an instrumented copy of the RTL, which is
not kept in the repository, and it never failed. The checks covered 1.06
million bin issues and 76,227 word writes, and of 312 partition resets 6 met
a result held in a lane, which the mutant's `res_valid` would have cleared.
No formal proof was made.

## Open items

- The partition's setup margin is +0.039 ns (runs f14 and f15) and +0.003 ns
  after release 1.1's ECO (run m2), on the same paths (design review, D1). The clock ECO
  took it from -0.246 ns on the routed database, so the ECO is still a main
  means of closure there: the update unit's table registers, about 40 gates
  behind the lane's result registers, miss at the tree stage by up to
  0.17 ns, and the tree's useful skew cannot delay them further without
  breaking hold at the fast corner (`runs/outline.rst`, section 3).
- 935 of the partition's 6,830 registers stand behind useful-skew buffers, 25
  of the tree stage and 910 of the clock ECO. They are delayed on purpose and
  kept out of the 0.30 ns budget of the balanced registers, so the spread over
  every register is 0.398 ns (`scripts/check_targets.py clock` reports both).
- The top's electrical stage converges by repeated rounds. Each reroute took
  one more reorder write-data net from under its 300 fF limit to 320 to
  330 fF, and the fourth round of run T9 found nothing to repair. The nets
  are left within a few percent of the limit by the routing stage's repair
  on estimated wires, and that cause is not removed.
- The top's registers are clocked 3.37 to 3.57 ns after the `clk` port
  (slow corner, without derate), because the register tree starts behind 14
  delay buffers so that the chains to the east partitions reach their
  targets. The statement of work sets no limit on it.
- The exception list of the specification (section 7.5) counts the shift
  mode's endpoints on run T7; the func mode's report and excerpt are run T8's,
  and run T9 has the same constraints.
- Release 1.0's top (run T9) was signed off without the antennas of nets
  across the partitions' edges, whose abstract carried no antenna values; the
  kit's stricter antenna deck, run once by hand on its GDS, found no marker
  there. Release 1.1's abstract carries them, and the top's antenna item of
  run M5 covers those nets.
- `make handoff` collects release 1.0's views. Release 1.1's views stand in
  `build/eco` and are not yet collected with a manifest.
- Design review findings D3, D4 and D5 wait for the next full rebuild.
- The spine was kept at 146 rows (551.88 um); lowering it was not tried.
- The partition holds 53,680 cells against a plan of 36,000 (size bar
  54,000), because the fit arithmetic needs nine multipliers a lane and a
  two-bit-a-stage divider (specification, section 8).
- Four surviving mutants have no test, because they change no output in any
  state reachable from reset (see Surviving mutants).

## Release 1.0

Release 1.0 is built from the scripts of commit `00723b5` (the partition's
stages are the same at `5ba313f`) on the frozen RTL
of commit `9422c6f`, as partition run f15 and top run T9; later commits
change documents, records and the pending list only. `signoff run
--release` ended SIGNOFF PASS at both levels: the partition with 30 checks
(18 minutes) and the top with 31 (14 minutes). A release of over 10,000
cells leaves out the kit's extra DRC rules, which the top's recording run
included and passed.

Every target of the statement of work is met on these runs, as the targets
table above gives them. What is handed over, and how to rebuild it:

| Item | Where |
|---|---|
| RTL, testbench, constraints, flow and checks | this repository |
| GDS, DEF, LEF abstract, Liberty views (slow, typ, fast, one session each), netlists with and without supply pins, SPEF (slow, typ, fast), SDC of both modes, scan chain list, partition clock latency | `make handoff`, in `build/handoff/` with `MANIFEST.txt` (file, SHA-256, commit and runs) |
| Integration datasheet: pins, supplies and feed model, clocks, resets and test, scan, keep-out, port budgets, read-bus paths, rebuilding | `doc/handoff.rst` |
| Bank and macro map with the read latency of the RTL and of run f15's netlist | `doc/bank_map.rst` |
| Run records | `runs/release.rst`, `runs/runs.csv`, `runs/signoff.csv` |

To rebuild: `make signoff` builds both levels to GDS and signs each off,
then runs `scripts/own_checks.sh`; `make handoff` collects the views. The
routing and ECO stages must run at eight threads. On the build machine the
partition took 59 minutes to its views and its sign-off 39 minutes, the top
28 minutes to GDS, 14 more when its electrical stage was rerun, and
its sign-off 49 minutes (`doc/handoff.rst`, section 10). `make signoff` from
a clean checkout of commit `cb62196` with an empty build folder rebuilt and
signed off both levels in 3 h 22 min, with every figure equal to runs f15 and
T9 (`runs/release.rst`, section 6). The open items above stay open
at this release.

## Release 1.1

Release 1.1 adds the minimum count: register 0x08 `MIN_COUNT` (reset 0) and
partition configuration address 67. A pixel whose early and late sums
together are below it leaves unfitted as status 3 with passes 7, in its place
in the stream (Interface Specification, sections 4 and 5.1). At the reset
value every result equals release 1.0's. The change is a functional ECO on
release 1.0's routed databases: the frozen RTL and scripts of release 1.0 stay
as they are and `make` still rebuilds them, the RTL, model and testbench
changes are `eco/min_count.patch`, applied by make to a copy in
`build/eco/src`, and `eco/partition.tcl` and `eco/top.tcl` patch the routed
databases of runs f15 and T9 (`make eco-part eco-top`, `runs/eco_min_count.rst`).
Each level has its own sign-off configuration (`signoff/fit_partition_eco.toml`,
`signoff/flim_fitter_eco.toml`) with the locked limits, a `[frozen]` table
against release 1.0's routed database and the ECO's own goals.

The table gives the figures of partition run m2 and top run M5 from their
whole sign-off runs.

| Figure | Goal | Partition (m2) | Top (M5) |
|---|---|---|---|
| Cells added (sign-off's count) | <= 150, <= 120 | 125 | 113 (and 5 antenna diodes, which sign-off does not count) |
| Start cells moved, removed or resized | 0 | 0 | 0 |
| Nets rerouted | | 362 | 337 |
| Setup WNS, slow corner | >= 0 | +0.003 ns (f15: +0.039 ns) | +0.354 ns (T9: +0.354 ns) |
| Hold WNS | >= 0 | +0.042 ns | +0.067 ns |
| New useful-skew buffers | none | none | none |
| Logic cells against the size bar | 54,000 and 36,000 (top) | 53,798 | 14,178 |
| Equivalence with the patched RTL's synthesis | proved | PASS | PASS |
| Sign-off | SIGNOFF PASS | whole run 30 checks; `--release` 31 checks | whole run 31 checks; `--release` 32 checks |

`scripts/own_checks.sh` passes all 25 checks on the patched databases
(flat timing: func setup +0.003 ns slow, hold +0.045 ns fast; shift setup
+5.578 ns), with the placed databases of release 1.0 for the floorplan
checks and the patched sources for the simulations. The top's new registers
hang on three leaf buffers of their own. The partition's new registers hang on three new leaf buffers of the ungated
tree and join a chain of that tree, which grows by 22 flip-flops. The
partition's setup margin fell from +0.039 to +0.003 ns. The worst paths are
release 1.0's own, from the lane's `result_s_valid` into the update unit's
table registers (design review, finding D1), and no useful-skew buffer was
added. The partition's new abstract gives each pin its antenna gate or
diffusion area from the patched netlist (`scripts/lef_antenna.py`), so the
top's antenna check covers the nets across the partitions' edges; the top's
ECO repaired those that broke the rule with antenna diodes (5 in run M5).

The bench of the patched sources has twelve runs, the new `+test=min_count`
covering design review findings E1 to E4, a write between pixels in flight
and a workload with a quarter of dark pixels (312 lane cycles a pixel, against
407 without). The reset runs check that a core reset clears `MIN_COUNT` and a
receive reset keeps it, and the four-state run starts with a dim pixel. Every
release 1.0 run gives release 1.0's results on the patched RTL.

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
    make eco-part eco-top     # release 1.1: the minimum-count ECO on release 1.0's routed databases
    make signoff              # both levels to GDS, the ECO, signoff at each, then scripts/own_checks.sh on both releases
    make handoff              # views of both levels and build/handoff/MANIFEST.txt
    python3 scripts/handoff_tables.py --part-run f15 --top-run T9   # doc/handoff_tables.rst
    scripts/read_bus_paths.sh --level partition   # read-bus path excerpts (also --level top)
    make workload-long        # a whole 256 x 256 frame on the RTL, outside CI (about 4 minutes)
    tb/run_bench.sh           # every bench run, LANES = 1 and 2
    python3 model/gen_cases.py  # regenerate tests/cases/

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files. The
routing and ECO stages run at eight threads (`PART_THREADS`, `TOP_THREADS`),
as the recorded runs did; the router's result depends on that count.
