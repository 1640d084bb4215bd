# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

**Release 1.0.1 is signed off, at commit 72108fc.** In run R21, one `make
signoff` of that commit, in a new clone with an empty build folder, built the
base revision, both ECOs on its routed database (erasure-gated feedback, then
output rounding, which gives the final revision) and the views of every
revision, ran each configuration's whole sign-off at the release bars
(`signoff run --release`) and the own checks of each revision, without a stop
and in 3 h 36 min. All three configurations gave SIGNOFF PASS, and every own
check and bad input passed but one listed miss, the base revision's decision-
loop reserve (`runs/r21-release-make-signoff.rst`). Release 1.0.1 keeps the
layout of release 1.0. Its testbench starts every run from random values, and
sign-off now times with the kit's cell library.

**Speed grade g16 is open; release 1.1 is not declared.** The grade is the
final revision built again from RTL for a `clk` period of 7.690 ns (130.032
MHz) in the same outline and pins (`grade/g16`, section 9 of the
specification). Commits after 72108fc add the grade and change release
1.0.1's build inputs only in form: the functional SDC takes its period from a
variable whose default is 8.203 ns, the modes moved to a file of their own,
and each new flow step is off unless a grade's settings turn it on. Release
1.0.1's layouts were not rebuilt from these commits, so they are not yet
shown equal to R21's.

![final revision, routed: cells in blue, SRAMs in gold](runs/layout.png)

## Release 1.0.1: targets and results

Every figure comes from run R21 unless the source column says otherwise.
Timing is at the slow corner (1.08 V, 125 C) in `func`, with 5% OCV,
extracted parasitics and the kit's cell library, release 0.1.4; hold is the
worst over both modes and all three corners. The final revision carries both
ECOs.

| Target | Specification | Base | Erasure | Final | Source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release bars | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | `signoff run --release` |
| core clock | 8.203 ns | constrained | constrained | constrained | `constraints/func.sdc` |
| setup slack | at least 0 | +0.083 ns | +0.020 ns | +0.020 ns | `slack` |
| hold slack | at least 0 | +0.079 ns | +0.057 ns | +0.057 ns | `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss | no miss | `electrical` |
| port skew | within 0.5 ns of the register mean | 0.223 ns | 0.223 ns | 0.224 ns | `clocks` |
| SRAM clock lead at slow | about 1.0 ns | 0.936 to 1.149 ns | 0.937 to 1.149 ns | 0.937 to 1.150 ns | `make check-clocks` |
| decision-loop reserve | 0.5 ns, spent by the erasure ECO | 0.973 / 0.458 ns, missed, listed | 0.972 / 0.457 ns | 0.972 / 0.457 ns | `make check-reserves`, cycles A / B |
| formatter reserve | 2.0 ns, spent by the rounding ECO | 3.052 ns | 3.051 ns | 1.514 ns | `make check-reserves`, FIFO write |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,892 | 16,892 | 16,892 | bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | 2.0 | 2.0 | bench run `workload` |
| bench from random starts | every run passes | 440 of 440 | 192 of 192 | 192 of 192 | R20, RTL, seeds 1 to 40 / 16 / 16 |
| utilization | 46% as routed | 45.86% | 45.92% | 45.96% | `make check-utilization` |
| outline | 3:2, fixed at RTL freeze | 3,060 x 2,040 um | same | same | `goals`, `frozen` |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 5,887 flops | 5,919 flops | 5,921 flops | `make check-scan` |
| static IR drop | 3% per rail | 0.38% | 0.38% | 0.38% | `ir` |
| power | (reported) | 58.16 mW | 58.47 mW | 58.54 mW | `power` |
| DRC and LVS | no violation | 0, clean | 0, clean | 0, clean | `drc`, `lvs` |
| mutants, default draw | 85% of 30, 70% of 20 | 30 / 18 | 30 / 18 | 30 / 18 | `mutants` |
| mutants, `--seed 2` | 85% of 30, 70% of 20 | 27 / 18 | 27 / 19 | 27 / 19 | `mutants`, R20 |
| mutants, `--seed 3` | 85% of 30, 70% of 20 | 30 / 19 | 30 / 19 | 30 / 19 | `mutants`, R20 |

Release 1.0 (R19) gave setup +0.171 / +0.167 / +0.166 ns and hold +0.114 /
+0.091 / +0.091 ns on the same layout. Those figures were read with the older
copy of the cell library, release 0.1.3, that sign-off took from the flow
scripts' platform while the flow read the kit's release 0.1.4. The difference
lies wholly in the library (`runs/r20-random-start-and-kit-library.rst`). The
flow's own timing now equals sign-off's. The base keeps 0.458 ns in cycle B of
the decision loop with the kit's library, 42 ps under the 0.5 ns that the plan
kept for the erasure gate. The erasure ECO that the reserve was kept for has
landed and spent 1 ps of it. The miss stands in `signoff/pending`.

What was run, in R21: the whole `signoff run --release` of each configuration
(bench with the revision's patched testbench and cases, every run from a
random start, coverage, mutants, gate-level simulation from three random
starts and from all ones, equivalence and RTL match, crossings, frozen items,
placement, routing, antennas, power, IR drop, DRC, LVS, timing and
constraints), the own checks on each revision (scan shift, utilization, SRAM
clock lead, reserves, pin monitors, and on both changes the skew and latency
of the clock leaves that gained flops) and the own checks' bad inputs on the
base, with the leaf check's on the erasure revision. `make handoff` ran on
R21's build and wrote both revisions' views. The mutant draws with seeds 2
and 3 and the random-start sweeps ran in R20, on the bench of commit 72108fc.
Not run in R21: the kit's extra DRC rules, which the release bars leave out
on a block of over 10,000 cells (they passed on all three revisions in R16
and on the base and final revisions in R17), and a record run, so
`runs/signoff.csv` still holds release 1.0's figures, which the record check
found within 2% of R21's.

## Speed grade g16: status

Figures from run R24 (`runs/r23-grade-first-routing.rst`, section 4): the
build of commit 9df0236 (`make g16`, whose last two stages reran on R23's
routed database) and a `signoff run --release` of it, which ended
`SIGNOFF FAIL ici_canceller_g16 (not signed off): 29 passed; failed: record`.
Every check passed but the record check, which found no row for the grade in
`runs/signoff.csv`, since no `--record` run of the grade has been made. The
own checks ran on the same build.

![speed grade g16, routed in R24: cells in blue, SRAMs in gold](runs/r24-grade-g16.png)

| Target | Specification | Speed grade g16 | Source |
|---|---|---|---|
| core clock | 7.690 ns | constrained | `grade/g16/period.sdc`, `constraints/func.sdc` |
| setup slack | at least 0 | +0.015 ns | `slack` |
| hold slack | at least 0 | +0.065 ns | `slack` |
| latency, cycles a carrier | as the final revision | 16,892 cycles, 2.0 | bench run `workload` |
| decision loop | two cycles, both closed | two cycles, A +0.422 ns, B +2.614 ns | `make check-pins` (loop monitor), `make check-reserves` |
| FIFO | 32 + ceil(n / 2) for n added cycles | 32, no cycle added | specification, section 9.1 |
| utilization | 46% +/- 0.5 as routed | 46.49% | `make check-utilization` |
| views | same cell, size, pins and shapes as the final revision | same, 217 pins | `make check-views` |
| cells at synthesis | (counted) | 37,221, 5,958 flops, 68 clock gates | `synth_counts` |
| scan chains | 8 | 8, 5,958 flops | `make check-scan` |
| clock insertion at slow / fast | (reported) | 2.842 / 1.181 ns as routed | `make check-clocks` |
| register spread at slow | under 0.2 ns | 0.497 ns, missed (0.158 ns at the tree stage) | `make check-clocks` |
| SRAM clock lead | about 1.0 ns | 0.944 to 1.108 ns | `make check-clocks` |
| hold cells | (reported) | 339, 19 at SRAM pins | stage report of `5_route` |
| bench, coverage, gate-level runs, equivalence | pass | passed | `bench`, `coverage`, `gatesim`, `equiv` |
| DRC and LVS | no violation | 0, clean (the kit's extra rules left out at the release bars) | `drc`, `lvs` |
| static IR drop | 3% per rail | 0.72% (8.6 mV) | `ir` |
| power | about 63 mW planned | 69.77 mW, 27.5 mW of it in the clock tree | `power` |
| port skew | within 0.5 ns of the register mean | 0.272 ns | `clocks` |
| mutants, default draw | 85% of 30, 70% of 20 | 100% / 90% | `mutants` |
| record | within 2% of `runs/signoff.csv` | failed: no row for the grade | `record` |

## Closed and open

Closed: specification and interface description of all three revisions,
with power-up and the scan-mode reset, integration notes for the base and
final revisions, plan review table (rows 5 and 10 closed by R16), bit-exact
reference model with its cases, the RTL of every unit at Q = 1, the
self-checking testbench, which starts every run from random values, and the
patched benches of both ECOs, the constraints of both modes, the flow from
synthesis to GDS with its own clock tree, repair on extracted routes and a
last limit check, the ECO stages on the routed database, the hand-off views
and the project's own checks, release 1.0 from one clean `make signoff`
(R19) and release 1.0.1 from another (R21). The failures from random starts
came from the bench's power-up, not from the RTL, so no revision changed
(`doc/verification.rst`, section 1.1). The scan-mode phase of the
`reset_core` run catches the lost reset of `credit_return` and both faults
of the reset bypass. Sign-off, the flow and the reserve check read one cell
library, the kit's release 0.1.4, so the flow's own ECO timing equals
sign-off's.

Open:

* the base revision keeps 0.458 ns in cycle B of the decision loop with the
  kit's cell library, 42 ps under the plan's 0.5 ns reserve for the erasure
  gate (0.646 ns with the older copy that sign-off read up to release 1.0);
  the erasure ECO spent 1 ps of it, and the miss stands in `signoff/pending`;
* `runs/signoff.csv` holds release 1.0's figures, read with the older cell
  library; `make signoff-record` has not been run since;
* mutants that no port shows survive each draw, as `doc/verification.rst`,
  sections 6.2 and 6.4, explains for each;
* the clock tree spreads 0.42 ns at slow after routing, against the flow's
  own window of 0.45 ns;
* the speed grade g16: the routed clock spread (0.497 ns at slow against
  0.2 ns); a `--record` run of the grade, without which a release run fails
  its record check (R24: 29 passed, record failed); the kit's extra DRC
  rules, judged in R23's run without `--release`, which had not ended; coverage and the mutant draws with seeds 2 and 3; release
  1.0.1's layouts rebuilt from these commits and shown equal to R21's; and
  release 1.1 from one clean `make signoff` of all four configurations with
  `make signoff-record`. No grade row is in `runs/signoff.csv` yet, so the
  record check of a release run has nothing to hold the grade to.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ici_canceller` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated cases and the project's deliberately bad inputs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin order |
| `signoff/` | sign-off configuration and pending items |
| `grade/` | speed grade g16: its RTL and design-description patches, period and flow settings |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review, verification, integration |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, KLayout, Magic, Netgen,
Verilator, Icarus Verilog, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off.

## Make targets

| Target | Result |
|---|---|
| `make final` | synthesis to GDS, with the final database, DEF and netlist |
| `make views` | abstract (LEF), and a Liberty model and SPEF at the slow, typical and fast corners |
| `make eco` | both ECOs on the routed base, each to its own GDS under `build/eco/` |
| `make handoff` | views of the base and final revisions and of the speed grade under `build/handoff/` |
| `make signoff` | the base, both ECOs, the speed grade g16 and the views of every revision, each revision's sign-off run at the release bars as soon as its views are built, each followed by its own checks; the base also with their bad inputs, the erasure revision with the leaf check's |
| `make signoff-record` | each configuration's run with `--record`, to write its figures to `runs/signoff.csv` after a change that moves them |
| `make checks-revision-X` | the own checks of revision X (base, erasure, rounding, g16) on a build whose sign-off runs have written their parasitics |
| `make g16` | the speed grade g16 from its patched sources to GDS in `build/g16`; `g16-place`, `g16-cts`, `g16-route` and `g16-views` stop at those stages |
| `make check-views` | the grade's LEF and Liberty against the final revision's: cell, size, pins, directions, layers and shapes |
| `make ci` | the test command below |

## Test command

    make ci

It runs `signoff run signoff/ici_canceller.toml --only
lock,design,bench,coverage,mutants`, the model's self-checks, the four-state
check of the control outputs and its bad input, the pin monitors with the
bench and two bad inputs (a decision memory enabled without access, and a
decision loop of three cycles), the flow through detailed
placement (which stops on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its bad input. It takes about
10 to 20 minutes on eight threads.
