# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis. The speed
grade g16 is the final revision's function built again from RTL for a `clk`
period of 7.690 ns (130.032 MHz) in the same outline and pins (`grade/g16`,
section 9 of the specification).

**Release 1.3 is signed off at commit 19fabf3 for the base, erasure and
final revisions; the speed grade g16 misses its utilization target by 0.07
points.** In run R30, one `make
signoff` of that commit, in a new clone with an empty build folder, built the
base revision, both ECOs on its routed database (erasure-gated feedback, then
output rounding, which gives the final revision), the speed grade g16 from its
patched sources and the views of every configuration, ran each
configuration's whole sign-off at the release bars (`signoff run --release`)
and the own checks of each, without a stop and in 2 h 53 min. All four
configurations gave SIGNOFF PASS, and every own check and bad input passed
but one: the grade fills 46.57% of the core, over the 46.5% bound of the 46%
+/- 0.5 target, since its diodes at the SRAM pins take 0.17% of it. That miss
stands in `signoff/pending` (`runs/r30-release-1.3.rst`).

Release 1.3 places an sg13g2_antennanp beside each SRAM input that logic
drives (1,065 pins) and beside each cell input that an SRAM output drives
(832 pins), since `check_antennas` sees only the antenna areas that the SRAM's
abstract states. The flow keeps each diode on its pin's net through repair,
the routed stages and both ECOs, and its final stage stops if a pin lacks its
diode. The own check `check-antenna-gds` runs the kit's KLayout antenna deck
on each revision's GDS, with the metal and gates inside the SRAMs, and counts
a diode or driver only from the metal layer that joins it to the gate. It
fails above a cumulative ratio of 220 and lists ratios from 200 to 220. On
release 1.2's base it fails, at 223.4 on Metal2 at `A_ADDR[6]` of the
decision memory, so release 1.3 replaces release 1.2.

The decision loop hangs from one branch of the clock tree, with the registers
behind the loop's clock gate clocked 0.3 ns after the loop's other registers
(R27, `runs/r27-loop-clock-branch.rst`). The routed clock balance keeps the
lag and may not take the loop below its reserve, and the own check
`check-reserves-listed` fails a build whose loop falls below the figure that a
row of `signoff/pending` lists. The grade takes the shared branch without the
lag.

![final revision, routed in R30: cells in blue, SRAMs in gold](runs/layout.png)

## Release 1.3: targets and results

Every figure comes from run R30 unless the source column says otherwise.
Timing is at the slow corner (1.08 V, 125 C) in `func`, with 5% OCV,
extracted parasitics and the kit's cell library, release 0.1.4; hold is the
worst over both modes and all three corners. The final revision carries both
ECOs, and the grade is the final revision's function at 7.690 ns.

| Target | Specification | Base | Erasure | Final | Grade g16 | Source |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release bars | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | PASS, 30 checks | `signoff run --release` |
| core clock | 8.203 ns, grade 7.690 ns | constrained | constrained | constrained | constrained | `constraints/func.sdc`, `grade/g16/period.sdc` |
| setup slack | at least 0 | +0.072 ns | +0.007 ns | +0.007 ns | +0.024 ns | `slack` |
| hold slack | at least 0 | +0.089 ns | +0.014 ns | +0.014 ns | +0.086 ns | `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss | no miss | no miss | `electrical` |
| antenna ratio in the GDS, SRAMs included | 200, up to 220 may stand | 200.55 | 200.55 | 200.55 | no marker | `make check-antenna-gds`, largest |
| port skew | within 0.5 ns of the register mean | 0.270 ns | 0.271 ns | 0.270 ns | 0.096 ns | `clocks` |
| `clk` register spread at slow | under 0.2 ns for the grade | 0.423 ns, with the 0.3 ns loop lag | 0.420 ns | 0.420 ns | 0.181 ns | `clocks`, `make check-clocks` |
| clock insertion at slow / fast | (reported) | 2.716 / 1.138 ns | 2.722 / 1.140 ns | 2.723 / 1.141 ns | 2.791 / 1.151 ns | `make check-clocks` |
| SRAM clock lead at slow | about 1.0 ns | 0.934 to 1.141 ns | 0.939 to 1.141 ns | 0.940 to 1.142 ns | 0.980 to 1.125 ns | `make check-clocks` |
| decision-loop reserve | 0.5 ns, spent by the erasure ECO | 0.833 / 0.974 ns | 0.836 / 0.863 ns | 0.836 / 0.863 ns | 0.405 / 2.628 ns | `make check-reserves`, cycles A / B |
| formatter reserve | 2.0 ns, spent by the rounding ECO | 3.284 ns | 3.280 ns | 1.696 ns | 2.755 ns | `make check-reserves`, FIFO write |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,892 | 16,892 | 16,892 | 16,893 | bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | bench run `workload` |
| utilization | 46% as routed, +/- 0.5 | 46.05% | 46.11% | 46.15% | 46.57%, a listed miss | `make check-utilization` |
| outline | 3:2, fixed at RTL freeze | 3,060 x 2,040 um | same | same | same | `goals`, `frozen` |
| cells placed, synthesized | (counted) | 54,662, 36,232 | 54,861, 36,687 | 55,145, 36,516 | 57,841, 37,308 | `placement`, `size` |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 5,887 flops | 5,919 flops | 5,921 flops | 5,958 flops | `make check-scan` |
| views | same cell, pins and shapes as the final revision | - | - | - | same, 217 pins | `make check-views` |
| static IR drop | 3% per rail | 0.44% | 0.45% | 0.45% | 0.90% | `ir` |
| power | (reported) | 59.07 mW | 59.40 mW | 59.46 mW | 68.89 mW | `power` |
| DRC and LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | `drc`, `lvs` |
| DRC with the kit's extra rules | no violation | - | - | - | 0, 862 rules, on release 1.1's layout | `drc` without `--release`, R25 |
| coverage, lines / branches | 90% | 99.77 / 99.67% | 99.77 / 99.68% | 99.77 / 99.68% | 99.78 / 99.68% | `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 | 100% / 90% | 100% / 90% | 100% / 90% | 100% / 90% | `mutants` |
| mutants, `--seed 2` / `--seed 3` | 85% of 30, 70% of 20 | - | - | - | 28 of 30, 19 of 20 / 30 of 30, 19 of 20 | `mutants`, R25 |

The grade's DRC with the kit's extra rules ran in R25 on the grade's layout
of release 1.1, which R30 replaces, and its mutant draws with seeds 2 and 3
ran in R25 on the same sources and bench as now. The release revisions'
draws with seeds 2 and 3 last ran in R20, on the bench before the STATUS
sweep, and the extra rules last passed on them in R17, on release 1.0's
layout. The base's register spread includes the 0.3 ns loop lag. The
largest GDS antenna ratio of the release revisions, 200.55 at Metal3 and
above, is one net away from the SRAMs, at an input of a NAND gate, and
stands as a note. `signoff/pending` lists the grade's utilization.

![speed grade g16, routed in R30: cells in blue, SRAMs in gold](runs/r30-grade-g16.png)

## Closed and open

Closed: specification, interface description and integration notes of all
revisions and the grade, plan review table, bit-exact reference model with its
cases, the RTL of every unit at Q = 1 with the STATUS mend, the self-checking
testbench, which starts every run from random values, and the patched benches
of both ECOs, the constraints of both modes, the flow from synthesis to GDS
with its own clock tree, whose decision loop shares one branch, diodes at the
SRAM pins, repair on extracted routes, clock balance and setup repair on the
routed wires and a last limit check, the ECO stages on the routed database,
the speed grade g16, the hand-off views and the project's own checks, releases
1.0.1 (R21), 1.1 (R26), 1.2 (R29) and 1.3 (R30), each from one clean `make
signoff`. `runs/signoff.csv` holds R29's figures, written by `--record` runs
on R29's builds, and R30 was held to them.

Open:

* ratios from 200 to 220 stand in the GDS antenna check, as the table gives.
  In the base it is one net away from the SRAMs, an input of a NAND gate,
  which the flow's `check_antennas` passes; the flow repairs antennas by that
  command's rule, not by the stricter one of the check;
* the GDS antenna check never holds a net that has a diode to the deck's
  limits with a diode, since the changed deck sets their ratio to zero, and it
  takes a driver of less than 0.16 um2 of diffusion as no protection;
* mutants that no port shows survive each draw, as `doc/verification.rst`,
  sections 6.2 and 6.4, explains for each;
* the kit's extra DRC rules were not run on release 1.3's layouts, and the
  mutant draws with seeds 2 and 3 not on the release revisions' current bench;
* release 1.0.1's layouts were not rebuilt and compared with R21's, whose
  build folder went with the machine it ran on, and every later release
  changed every layout.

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
| `runs/` | run table, run records, layout pictures |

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
| `make signoff-release`, `make signoff-grade` | the same work in two parts in one build folder: the three release revisions with the grade's layout and views, then the grade's sign-off run and own checks |
| `make signoff-record` | each configuration's run with `--record` of the checks that give the recorded figures, to write them to `runs/signoff.csv` after a change that moves them |
| `make checks-revision-X` | the own checks of revision X (base, erasure, rounding, g16) on a build whose sign-off runs have written their parasitics |
| `make g16` | the speed grade g16 from its patched sources to GDS in `build/g16`; `g16-place`, `g16-cts`, `g16-route` and `g16-views` stop at those stages |
| `make check-antenna-gds` | the kit's antenna deck, with each diode or driver counted from the metal that joins it, on the GDS of `ROUTED` (default the base's) |
| `make check-views` | the grade's LEF and Liberty against the final revision's: cell, size, pins, directions, layers and shapes |
| `make ci` | the test command below |

## Test command

    make ci

It runs `signoff run signoff/ici_canceller.toml --only
lock,design,bench,coverage,mutants`, the model's self-checks, the four-state
check of the control outputs and its bad input, the pin monitors with the
bench and two bad inputs (a decision memory enabled without access, and a
decision loop of three cycles), the GDS antenna check on its bad input, a
gate on 320 um of Metal2 without a diode, the flow through detailed
placement (which stops on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its bad input. It takes about
10 to 20 minutes on eight threads.
