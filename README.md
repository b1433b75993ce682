# FLIM lifetime fitter

`flim_fitter` is the per-pixel fluorescence-lifetime fitter of a FLIM camera
processor, implemented on IHP SG13G2 at 125 MHz (release 2.3). Pixel histograms of a 256 x 256
SPAD array arrive on a 32-bit receive stream (100 MHz, asynchronous), are
dispatched to four identical hardened partitions (`fit_partition`,
`u_part0` to `u_part3`), fitted by Newton iterations on a recursive
IRF-convolved mono-exponential model, and leave in arrival order on a 64-bit
result stream. Each partition holds a ping-pong histogram bank of four
512 x 64 SRAMs, one fit lane of four interleaved pixel slots and a shared
update unit; the top holds the receive FIFO, parser, registers, dispatcher and
a reorder buffer of two more SRAMs.

![fit_partition routed](doc/images/fit_partition_release2_3.png)

Release 2.3 is the current build: release 2.2 (the amplitude A at U20.4)
with antenna repair that holds in the drawn layout, a diode beside every
SRAM input at both levels and a partition abstract that no longer credits
its pins with diffusion behind them (see Release 2.3). It is built at the
**125 MHz grade** (`clk` at 8.000 ns, `CORE_PERIOD_NS`, the default) with no
clock ECO after routing; the RTL, floorplans and die (4,615.20 x
2,903.04 um) are release 2.2's. Both levels were built by make from an
empty build folder. From commit `02df887`, partition run r21 ends
**SIGNOFF PASS** (29 checks, `--record`) and top run R8 ends
**SIGNOFF PASS** (30 checks, `--record`); `signoff run --release` then
passed at both levels (30 and 31 checks). Sign-off judges the
specification's 118 MHz limit (8.474 ns) and the 125 MHz goal (8.000 ns),
so these runs sign off 118 MHz and build the 125 MHz grade.
`scripts/own_checks.sh` passes 26 of 26 on them, among them the kit's
antenna deck in a stricter reading on the top's GDS, which sign-off's
antenna item does not replace (see Open items). A build at 8.474 ns
(`CORE_PERIOD_NS=8.474`) was last made for release 2.0 (runs r16 and R3,
`runs/release2.rst`, sections 2 to 4).

Releases 1.0 and 1.1 (118 MHz, SIGNOFF PASS, partition runs f15 and m2, top
runs T9 and M5) are built from commit `a33edf5`; see their sections below.
At that commit `signoff lock` fails, since the bench is now locked as release
1.1's patched sources.

![flim_fitter routed](doc/images/flim_fitter_release2_3.png)

## Targets

The table gives each target of the statement of work against its measured
figure on release 2.3's partition run r21 and top run R8 (commit
`02df887`, `runs/release2_3.rst`) and the check that gave it. Figures of
releases 1.0 to 2.2 are in their records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die area (goal) | partition <= 2.53 mm2, top <= 14.0 mm2 | partition 2.488 mm2 (2,137.44 x 1,164.24 um); top 13.398 mm2 (4,615.20 x 2,903.04 um) | signoff placement and goals |
| Aspect ratio | about 1.6:1 | top 1.590:1 | floorplan derivation |
| Partition utilization | 52% at floorplan | 52.3% at floorplan, 58.8% after placement, 62.9% of the free core at the end | `scripts/check_targets.py utilization` |
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 118 MHz (8.474 ns), WNS >= 0; goal 125 MHz (8.000 ns) | 125 MHz: partition +0.029 ns, top +0.649 ns; flat +0.029 ns | signoff slack and goals; `scripts/flat_timing.sh` |
| Partition exit from placement | +0.063 ns or better (release 2.0) | +0.068 ns (estimate); tree stage -0.029 ns | placement and tree stage reports |
| Clock ECO after routing | none (release 2.0 on) | none at either level; the partition's tree stage skewed 13 registers (limit 1%, 69), the top's none | `scripts/check_targets.py clock` |
| Receive clock | 100 MHz, 0.30 ns uncertainty | met | signoff slack, run R8 |
| Hold, 50 ps uncertainty, every corner | >= 0 | partition +0.051 ns; top +0.077 ns; flat +0.037 ns | signoff slack; `scripts/flat_timing.sh` |
| Flat timing across the hierarchy, both modes, both corners | setup and hold >= 0 | func: setup +0.029 ns (slow), hold +0.037 ns (fast); shift: setup +5.014 ns, hold +0.037 ns | `scripts/flat_timing.sh` |
| Static IR drop from the stated feed points | <= 1.5% a level, 3% in all | partition VDD 0.057%, VSS 0.050%; top VDD 0.428%, VSS 0.326% from a ring at the die edge, each partition at its signed-off power; both levels VDD 0.485%, VSS 0.376% | signoff ir and `scripts/ir_rails.py` |
| Power | reported | partition 97.2 mW; top 433.6 mW, of which the four partitions 388.7 mW, each at its own run's figure (typical corner, bench workload, 125 MHz) | signoff power |
| Throughput, lane cycles per pixel | <= 480 | 407 (bench); 406.4 sustained over a whole 256 x 256 frame, 17.70 frames a second at 118 MHz (18.74 at 125 MHz) | bench `+test=workload`; `make workload-long` |
| Bank read latency, address register to operand | <= 4 cycles | 4 on the RTL (LANES = 1 and 2) and on run r21's netlist | `tests/unit/run_read_latency.sh` |
| Newton turnaround without contention | <= 18 cycles | 16 | `tests/unit/run_partition.sh` |
| Clock skew of the registers | 0.30 ns (specification, sections 5.1 and 7.4) | partition 0.251 ns over the balanced registers, 0.296 ns with the 13 behind the tree stage's useful-skew buffers, which stand outside the budget; top 0.182 ns; the partitions' registers lie -0.166 to -0.052 ns from the top's mean | `scripts/check_targets.py clock` |
| Top register clock arrival (D4) | <= 2.8 ns (release 2.0's plan) | 3.52 to 3.77 ns, missed (run R8; causes in `runs/release2.rst`, section 5.3) | top tree stage |
| Keep-out, channels, pin edges | 300 x 300 um northeast; <= 30 um; west and east edges | as specified | `scripts/check_floorplan.py top` |
| DRC and LVS | no marker, no waiver | DRC and LVS clean at both levels (runs r21 and R8) | signoff drc, lvs |
| Antennas in the drawn layout | kit's ratio limit of 200 | no marker on the top's GDS of run R8 (partitions merged in) in the stricter reading of the kit's deck; sign-off's antenna item passes at both levels | `scripts/strict_antenna.sh`; signoff antenna |
| Cells | partition 36,000 planned (size bar 54,000) | partition 53,618 without buffers; top 13,299 without buffers | synthesis, signoff size |
| Withdrawn 1024x64 macro | in no view | none in the netlists, LEF, Liberty and GDS of runs r21 and R8 | `scripts/check_withdrawn.py` |
| Mutants | 85% of 30, 70% of 20 in control | main bench alone: partition 86.7% and 70.0%; top 93.3% and 90.0% | signoff mutants |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.7% of branches; top 100% of lines, 99.8% of branches | signoff coverage |

## Own checks

Besides the sign-off, the project runs its own checks of what the command
does not measure (`scripts/own_checks.sh`, called by `make signoff`). Each
is shown a bad input in CI or in `tests/cases/` and must fail on it.
On release 2.3's runs r21 and R8 all 26 pass (37 minutes, most of
it the stricter antenna reading of the top's GDS, which runs beside the
others).

| Check | Script |
|---|---|
| Scan shift through every chain, both levels, with every scan flip-flop in a chain (Verilator on the netlists of the databases) | `tests/scan/run_scan_shift.sh` |
| Four-state reset simulation, both levels (Icarus) | `tests/reset/run_reset_x.sh` |
| Flat timing across the hierarchy, both modes, slow and fast corners | `scripts/flat_timing.sh` |
| Utilization, clock skew, insertion and useful skew (at most 1% of registers, none after routing), routing layers | `scripts/check_targets.py` |
| Withdrawn 1024x64 macro in every netlist, LEF, Liberty and GDS cell list | `scripts/check_withdrawn.py` |
| Floorplan: keep-out, channels, outline, utilization (of the layout and of the flow's settings), pin edges, macro orientation, chains | `scripts/check_floorplan.py` |
| Bank read latency (RTL and final netlist) and Newton turnaround | `tests/unit/run_read_latency.sh`, `tests/unit/run_partition.sh` |
| IR feed points against the databases; drop of each rail and level | `scripts/feed_points.sh`, `scripts/ir_rails.py` |
| No timing exception covers a same-clock register path in `func` | `scripts/exception_report.sh` |
| Antennas in the drawn layout: the kit's antenna deck in a stricter reading (a driver or diode counts only from the layer on which metal joins it) on the top's GDS, the partitions merged in; ratios up to 220 against 200 may stand | `scripts/strict_antenna.sh`, `scripts/antenna_markers.py` |

## Surviving mutants

On release 2.2's RTL, which release 2.3 keeps (partition runs r20 and
r21), the main bench alone catches
86.7% of the 30 drawn mutants and 70.0% of the 20 in control logic, at or
above the bars of 85% and 70% (with the activity testbench, 30 of 30 and 17
of 20). The survivors named by sign-off in control logic are 105
(`fit_lane` `issue_first`, the match of `PIXEL_UPDATE` stuck at 1) and 109
(`part_ctrl` `wr_record` loaded on the inverted `word_write`), the same two
kinds as release 1.0's 103 and 107 below, which change no output from any
reachable state, and 94 (`part_ctrl` `queue_push`, the lane's `res_ready`
stuck at 1 in `res_valid & res_ready`). Mutant 94 lets the partition's
result queue take a result while it is full, so, like the top's mutant 102
below, it shows only when the top holds a partition's result port back for
four results or more, which no run of the main bench does. It has no test:
the main bench's files and cases are locked. On the RTL of releases 2.0 and
2.1 (runs r16, r18 and r19) the draws were caught 86.7% and 75.0%, with
survivors 105 and 109. With the bound activity checks compiled in, release
2.1's partition draw was 30 of 30 and 18 of 20, and the top's 28 of 30 and
18 of 20 (`tb/README.rst`, section 11); sign-off does not count them (see
Open items).

At the top, the sign-off draws of runs R4 to R8 are caught 93.3% and 90.0% by the main
bench alone (96.7% and 90.0% with the activity testbench). Its survivors
are 26 (`fit_lane` `seed_word` bit inverted while a slot has no job) and
103 (`fit_lane` `res_valid` not reset), the kinds of release 1.0's top 26
and 102 below, and control mutant 102, `part_ctrl` `queue_space` stuck at 1
in `u_part3`. That one lets a partition's full result queue of four entries
accept another result; it would show only when the top
holds a partition's result port back for four results or more, and no run
of the main bench does so. It has no test yet: the main bench's files and
cases are locked, and a bench that reaches inside the design is refused
(see Open items). The rest of this section is release 1.0's.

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

- The partition leaves placement at +0.068 ns (runs r20 and r21), above
  release 2.0's +0.063 ns but short of the plan's +0.15 ns (Design Review,
  row F4), and the tree stage at -0.029 ns (`first[12]` to `fisher_p1`).
  Run r21 read +0.030 ns from extraction after routing and ends at
  +0.029 ns at sign-off, under release 2.2's +0.074 ns, with no sizing
  after routing (its target is +0.030 ns). The worst path after placement
  is the exponential's input select from `u_update.s_newton`, whose buffer
  tree takes 0.6 ns; a second copy of that register was merged by synthesis
  and was not carried further (`runs/release2_2.rst`, section 2).
- The top's registers are clocked 3.52 to 3.77 ns after `clk` (tree stage,
  runs R6 and R8), against the plan's 2.8 ns (D4). The reorder macros'
  branches (2.44 ns to the east column) with their 1.20 ns hold lead, and
  the partitions' inner insertion plus their branches, both set about
  3.65 ns.
- Sign-off's antenna item reads `check_antennas`, which sees neither the
  metal inside an SRAM nor the wiring inside a partition, so it passed
  release 2.2's top with an SRAM input at 248 to 250 against 200 in the
  drawn layout (its rebuild, `runs/release2_3.rst`, section 4). `signoff/pending` holds no row for it, since sign-off's item
  passes and a row under which nothing fails must be removed; the stricter
  reading of the kit's deck in `scripts/own_checks.sh` stands in
  (`strict_antenna_top`).
- Legalization placed 16 of the partition's 304 SRAM diodes 60.1 to
  105.7 um from their pins (run r21: 13 at `u_bank_s1_h1`, 3 at
  `u_bank_s1_h0`), where the rows at the pin edge are full; the stage's
  report `5_eco_diodes.txt` lists them. The other 288 lie within 60 um,
  and the stricter reading found no marker in the partition.
- Sign-off's design check refuses a main bench that reaches inside the
  design (`bench/inside`), so the bound activity checks
  (`tb/activity_checks.sv`) run in `tb/run_bench.sh` and CI but do not count
  for the mutants item, as the plan (F3) intended.
- Sized to `sg13g2_sdfrbp_2`, a flip-flop lost its `SCD` and `SCE` nets in
  the written database (runs r14 and r15), so the double-drive flip-flop
  stays out of sizing. The scan shift test now fails when a flip-flop is in
  no chain; that was seen once by hand on run r15's database, and CI has no
  bad database for it.
- The routing stage's estimate from global routes reads about 0.6 to
  0.8 ns below extraction (run r21: -0.767 ns against +0.030 ns); ideas
  are judged from placement, the tree stage and the extraction after
  routing.
- `make signoff` has not been run for release 2.3 as one uninterrupted
  command. Every stage of runs r21 and R8 ran under make from an empty build
  folder, in the steps `make cts-part`, `make finish-part abstract-part`
  and `make abstract-part finish-top` (section Release 2.3), and sign-off
  and the own checks were then run by hand. Release 2.0's clean checkout of
  commit `5b37d33` rebuilt both levels equal to runs r18 and R4
  (`runs/release.rst`, section 7).
- The spine was kept at 146 rows (551.88 um); lowering it was not tried.
- The partition holds 53,618 logic cells against a plan of 36,000 (size bar
  54,000), because the fit arithmetic needs nine multipliers a lane and a
  two-bit-a-stage divider (specification, section 8). Products of 24-bit A
  would have needed 55,142, so they take A in 20 bits (specification,
  section 3.4).
- Four surviving mutants of release 1.0 have no test, because they change no
  output in any state reachable from reset (see Surviving mutants).
- The top's mutant 102 of the draws of runs R4 to R8 (`part_ctrl` `queue_space` stuck at
  1), and the partition's mutant 94 of runs r20 and r21 (`part_ctrl` `queue_push`
  with `res_ready` stuck at 1), survive the main bench, which never holds a
  partition's result port back long enough to fill its queue; they have no
  test yet (see Surviving mutants). Whether the top can hold a partition's
  port back that long was not analysed. The partition's control draw stands
  at the bar (70.0%).
- A/m still saturates, which changes the pass count and status of some
  short bright lifetimes without moving the rate at which the gradient is
  zero (specification, section 3.5).

## Release 2.3

Release 2.3 repairs antennas that sign-off's antenna item does not see
(`runs/release2_3.rst`). A stricter reading of the kit's antenna deck, in
which a driver or diode counts only from the layer on which metal joins it,
finds release 2.2's top (run R6, rebuilt) with the reorder macro input
`u_reorder_buf.u_rob_odd.u_macro/A_ADDR[7]` at 248 on Metal3 and 250 at the
most, against the kit's limit of 200: an SRAM input's own wire inside the
macro takes up to 70.2 of the 200, which `check_antennas` does not count.

- `flow/diodes.tcl` puts a diode just off the pin edge beside every SRAM
  input that logic drives, at both levels, before global routing; the top
  keeps its diodes beside every partition input and every top gate that a
  partition output drives. Stages that add gates later give a diode to any
  such pin whose net has none, and each stage reports the pins and their
  nearest diode. Run r21 has 304 SRAM diodes; run R8 186 at the reorder
  macros and 580 at the partitions' pins, all 368 edge pins with a diode
  within 60 um.
- The partition's abstract no longer gives its output pins the driver's
  diffusion (`scripts/lef_antenna.py`), as it already did not for inputs:
  the driver joins the pin only through the partition's own wiring. On the
  first top run with the SRAM diodes (R7) that diffusion had let
  `check_antennas` pass a top gate on a partition output at 275 on Metal3,
  whose diode joined only through Metal4.
- `scripts/strict_antenna.sh` and `scripts/antenna_markers.py` run and judge
  the stricter reading; `scripts/own_checks.sh` runs it on the top's GDS
  and CI on four small layouts (`tests/cases/antenna_bad`).

The table gives release 2.3's runs at 8.000 ns, partition r21 and top R8,
built by make from commit `02df887`, beside release 2.2's r20 and R6.

| Figure | Partition r20 | Partition r21 | Top R6 | Top R8 |
|---|---|---|---|---|
| Placement, setup WNS (estimate) | +0.068 ns | +0.068 ns | +0.378 ns | +0.376 ns |
| Tree stage, setup WNS (estimate) | -0.029 ns | -0.029 ns | +0.132 ns | +0.236 ns |
| Routed, setup WNS (extracted) | -0.178 ns | +0.030 ns | +0.684 ns | +0.649 ns |
| Final, setup WNS slow (sign-off) | +0.074 ns | +0.029 ns | +0.652 ns | +0.649 ns |
| Final, hold WNS (sign-off) | +0.063 ns | +0.051 ns | +0.079 ns | +0.077 ns |
| Stricter antenna reading: gate shapes over 220; at 200 to 220, which may stand | none; 4 at 200 and 208 (read in R6's GDS) | none; none (partition GDS, and in R8's) | 2 (`A_ADDR[7]` of `u_rob_odd`, 250); 2 at 206 (rebuilt) | none; none |
| Power (typical, bench workload) | 97.2 mW | 97.2 mW | 433.7 mW | 433.6 mW |
| Sign-off, whole run (`--record`) | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed |
| `signoff run --release` | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 31 passed | SIGNOFF PASS: 31 passed |

## Release 2.2

Release 2.2 widens the amplitude A from U16.4 to U20.4 (specification,
sections 3.4 and 3.5). Below 2^16 counts every result equals release 2.1's;
above, the products take A in whole counts, so the multipliers keep their
20 bits. The model, the RTL (`fit_lane`, `lane_datapath`), the corner and
min_count cases and the specification changed together, and the RTL
matches the model in every bit. The model's tests hold a bright trial
(`test_bright_trial`: lifetimes of 5 to 40 bins with a peak bin of 65,000,
for two IRFs), the corner case sends its 282 pixels to the RTL, and
`model/saturation_audit.py` checks every saturating quantity against an
unsaturated fit over 31,000 random legal pixels.

The partition's placement stage reweights timing six times, repairs to a
transition limit of 0.75 ns and a setup margin of 0.15 ns
(`flow/partition/place.tcl`; trials u1 to u11 in `runs/release2_2.rst`,
section 2), and release 2.1's reroute stage left the build (`eco/reroute`,
run at commit `5b50ef0`). The top's feed table
(`signoff/flim_fitter_feed.toml`) was written again for the taller die; run
R6's recorded sign-off had read release 2.1's table, and its IR item and
`--release` then ran with the new one (`runs/release2_2.rst`, section 4).

The table gives the release 2.2 runs at 8.000 ns, partition r20 and top R6,
built from commit `03f4a4c` (`runs/release2_2.rst`), beside release 2.1's
r19 and R5.

| Figure | Partition r19 | Partition r20 | Top R5 | Top R6 |
|---|---|---|---|---|
| Placement, setup WNS (estimate) | -0.092 ns | +0.068 ns | +0.361 ns | +0.378 ns |
| Tree stage, setup WNS (estimate) | -0.190 ns | -0.029 ns | +0.372 ns | +0.132 ns |
| Routed, setup WNS (extracted) | +0.070 ns | -0.178 ns | +0.732 ns | +0.684 ns |
| Final, setup WNS slow (sign-off) | +0.085 ns | +0.074 ns | +0.733 ns | +0.652 ns |
| Final, hold WNS (sign-off) | +0.061 ns | +0.063 ns | +0.075 ns | +0.079 ns |
| Registers skewed by the tree stage / after routing | 7 / 0 | 13 / 0 | 0 / 0 | 0 / 0 |
| Register clock arrival, slow corner | 1.98 to 2.30 ns | 1.91 to 2.20 ns | 3.66 to 3.87 ns | 3.61 to 3.82 ns |
| Power (typical, bench workload) | 96.4 mW | 97.2 mW | 430.4 mW | 433.7 mW, of which the four partitions 388.8 mW |
| Sign-off, whole run (`--record`) | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed |
| `signoff run --release` | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 31 passed | SIGNOFF PASS: 31 passed |

## Release 2.1

Release 2.1 repairs the fit arithmetic. e-bar was U4.16 and saturated at
16 bins, so a decay of more than about 16 bins biased the first pass and
lifetimes of 30 to 40 bins came out up to 22% long with status 0. e-bar is
now U6.14 and keeps its 20 bits, and e-tilde saturates so that it keeps
its 21 (specification, sections 3.4 and 3.5). The model, the RTL
(`fit_lane`, `lane_datapath`) and every case of `tests/cases` changed
together, and the RTL still matches the model in every bit.

- The model's tests run the specification's trial of noiseless lifetimes of
  5 to 40 bins (`test_lifetime_trial`), which failed on release 2.0's model
  with 38 of 141 lifetimes and now passes (worst error 0.093%). The corner
  case sends the same 141 pixels to the RTL.
- Every case was generated again from the same generator and seeds. The
  mixed case's one-pass pixels now declare a background that takes every
  count, since with the repaired model a first pass almost never ends
  within the threshold.
- Run r19 needed a reroute stage between the post-route repair and the
  finishing stage for one net, whose Metal2 notch (rule M2.b) the router did
  not report. Its script and list are in `eco/reroute` and run at commit
  `5b50ef0`.
- Release 1.1's ECO files are back in `eco/`, unchanged; they run at
  commit `a33edf5` and no build, CI step or sign-off reads them.

The table gives the release 2.1 runs at 8.000 ns, partition r19 and top R5,
built by make from commit `5b50ef0` (`runs/release2_1.rst`), beside
release 2.0's r18 and R4.

| Figure | Partition r18 | Partition r19 | Top R4 | Top R5 |
|---|---|---|---|---|
| Placement, setup WNS (estimate) | +0.063 ns | -0.092 ns | +0.361 ns | +0.361 ns |
| Tree stage, setup WNS (estimate) | +0.171 ns | -0.190 ns | +0.156 ns | +0.372 ns |
| Routed, setup WNS (extracted) | +0.191 ns | +0.070 ns | +0.799 ns | +0.732 ns |
| Final, setup WNS slow (sign-off) | +0.190 ns | +0.085 ns | +0.774 ns | +0.733 ns |
| Final, hold WNS (sign-off) | +0.064 ns | +0.061 ns | +0.076 ns | +0.075 ns |
| Registers skewed by the tree stage / after routing | 0 / 0 | 7 / 0 | 0 / 0 | 0 / 0 |
| Register clock arrival, slow corner | 1.95 to 2.17 ns | 1.98 to 2.30 ns | 3.66 to 3.85 ns | 3.66 to 3.87 ns |
| Power (typical, bench workload) | 98.0 mW | 96.4 mW | 436.8 mW | 430.4 mW, of which the four partitions 385.7 mW |
| Sign-off, whole run (`--record`) | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed |
| `signoff run --release` | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 30 passed | SIGNOFF PASS: 31 passed | SIGNOFF PASS: 31 passed |

## Release 2.0

Release 2.0 folds release 1.1's minimum-count patch into the sources (the
locked bench and its cases are release 1.1's patched sources, and
`signoff lock` passes), retires the ECO stages, and rebuilds both levels from
RTL at 125 MHz with the causes of design review findings D1, D3, D5 and D6
removed.

- RTL, without a change of latency (the read stays 4 cycles and the
  turnaround 16, the locked bench passes unchanged): the exponential's input
  select has its own register; the seed product is formed over two of its
  four holding cycles; a slot's first bin clears its gradient sum one stage
  early; the reorder buffer decodes the write's slot group and lap a cycle
  ahead, so the write valid no longer fans out to 1,024 slot marks (F2,
  tested by `tests/unit/run_reorder.sh`, with a write and a read-out of one
  slot in the same cycle).
- Synthesis: every product is Booth-encoded, and the products with the
  exponential and reciprocal units are mapped by ABC on their own with a
  delay target of 4.5 ns and sizing (`flow/abc_product.script`). ABC's
  default script had met its own 8 ns estimate on the lane's one-cycle
  products and left their final adders as near-ripple chains, 0.32 ns short
  of 8.000 ns after placement (run r17).
- Flow: no clock ECO after routing at either level. The post-route stage
  only resizes, repairs hold and repairs slew and capacitance with 10%
  margin (D3), and gives a register hung on a tree trunk a buffer of its
  own. The tree stage may skew at most 1% of the registers, each listed by
  the clock check (none in run r18 or R4). The routing stage reports timing
  from extraction (D5). The partition's abstract carries its pins' antenna
  values (D6). The partition is placed at a density of 0.85 on release 1.0's
  outline, and the top repairs setup at placement and at the tree to
  0.35 ns.
- The SDCs take the core period from `CORE_PERIOD_NS` (8.000 ns unless
  given), and each level's sign-off configuration carries the goal
  `period_ns` <= 8.0.

The table gives the release runs at 8.000 ns, partition r18 and top R4,
built by make from commit `5b37d33` (`runs/release2.rst`, section 5), and
the 118 MHz runs r16 and R3 of commit `72b0a50` (sections 2 to 4).

| Figure | Partition r16 (8.474 ns) | Partition r18 (8.000 ns) | Top R3 (8.474 ns) | Top R4 (8.000 ns) |
|---|---|---|---|---|
| Placement, setup WNS (estimate) | +0.036 ns | +0.063 ns | +0.356 ns | +0.361 ns |
| Tree stage, setup WNS (estimate) | +0.016 ns | +0.171 ns | +0.213 ns | +0.156 ns |
| Routed, setup WNS (extracted) | +0.023 ns | +0.191 ns | +0.670 ns | +0.799 ns |
| Final, setup WNS slow (sign-off) | +0.023 ns | +0.190 ns | +0.666 ns | +0.774 ns |
| Final, hold WNS (sign-off) | +0.067 ns | +0.064 ns | +0.075 ns | +0.076 ns |
| Registers skewed by the tree stage / after routing | 3 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| Register clock arrival, slow corner | 1.80 to 2.09 ns | 1.95 to 2.17 ns | 3.46 to 3.70 ns | 3.66 to 3.85 ns |
| Power (typical, bench workload) | 89.7 mW | 98.0 mW | 401.4 mW | 436.8 mW, of which the four partitions 392.1 mW |
| Sign-off, whole run | SIGNOFF OPEN: 28 passed, goal `period_ns` open | SIGNOFF PASS: 29 passed | SIGNOFF OPEN: 28 passed, `levels` and goal `period_ns` open | SIGNOFF PASS: 30 passed |
| `signoff run --release` | not run | SIGNOFF PASS: 30 passed | not run | SIGNOFF PASS: 31 passed |

## Release 1.0

This section and the next describe releases 1.0 and 1.1 as they stand at
commit `a33edf5`, from which both are rebuilt (see Building). The paths
they name are that commit's.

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
| `eco/` | ECOs and metal changes of earlier releases, outside the build and CI, each with the commit at which it runs (`eco/README.rst`) |
| `doc/images/` | layout pictures: release 2.3's (`*_release2_3.png`, runs r21 and R8), release 2.2's (`*_release2_2.png`, runs r20 and R6) and release 2.1's (`*_release2_1.png`, runs r19 and R5) written by `scripts/layout_image.py` from the final GDS, the earlier ones by `scripts/layout_image.tcl` from the final databases, whose image writer fails on the current build machine (GUI-0078) |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS
counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout (with its Python module, for the antenna deck and the pictures),
Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`) with the OpenROAD flow scripts'
platform files (`FLOW_HOME`), as installed on the build machine.

## Building

    bash .ci/run              # the test command: bench at both levels, flow through placement, checks
    make tech                 # build/kit: the kit's views without the withdrawn 1024x64 macro
    make place-part           # fit_partition: synthesis, floorplan and grid, placement with scan
    make abstract-part        # its LEF (with the pins' antenna values) and one timing view per corner
    make finish-part          # fit_partition on to clock tree, routing, post-route repair, GDS and extraction
    make finish-top           # flim_fitter on to routing, post-route repair and GDS, against the partition's views
    make signoff              # both levels to GDS, signoff at each, then scripts/own_checks.sh
    make handoff              # views of both levels and build/handoff/MANIFEST.txt
    make finish-part finish-top CORE_PERIOD_NS=8.474 BUILD=build/g118 KIT=build/kit   # a build at 8.474 ns
    python3 scripts/handoff_tables.py --part-run r21 --top-run R8   # doc/handoff_tables.rst (after make abstract-top)
    scripts/strict_antenna.sh build/flim_fitter/6_final.gds flim_fitter build/antenna   # stricter antenna reading (about 36 minutes)
    scripts/read_bus_paths.sh --level partition   # read-bus path excerpts (also --level top)
    make workload-long        # a whole 256 x 256 frame on the RTL, outside CI (about 4 minutes)
    tb/run_bench.sh           # every bench run, LANES = 1 and 2
    python3 model/gen_cases.py  # regenerate tests/cases/
    python3 model/saturation_audit.py  # saturating quantities over legal input (specification, section 3.5)

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files. The
routing and post-route stages run at eight threads (`PART_THREADS`,
`TOP_THREADS`), as the recorded runs did; the router's result depends on that
count. `CORE_PERIOD_NS` sets the core period of a build (8.000 ns unless
given). Releases 1.0 and 1.1 are rebuilt from their commit:
`git checkout a33edf5 && make signoff` builds release 1.0 and then release
1.1's ECO on it; `signoff lock` fails at that commit, because the bench was
locked later as release 1.1's patched sources. Release 2.1's partition run
r19 needed a reroute of one net, whose script and list stand in `eco/reroute`
and run at commit `5b50ef0` (`eco/README.rst`).
