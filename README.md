# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

The base revision is **signed off**: run R13, `make signoff` from a clean
checkout of commit 90a10fd, rebuilt every stage and gave SIGNOFF PASS (29
checks), and every own check passed. The RTL, the outline and the pin order
are frozen. Release 1.0, the base and final revisions signed off from one
`make signoff`, is **not yet declared**: the run that builds and judges both
ECOs (R16) had not finished when this README was written.

![routed layout, cells in blue and SRAMs in gold](runs/layout.png)

## Targets and results

The table gives each target against the measured figure. Every figure comes
from run R13 (commit 90a10fd), which equals R12 figure for figure, unless the
source column says otherwise. Timing is at the slow
corner (1.08 V, 125 C) in `func`, with 5% OCV and extracted parasitics; hold
is the worst over both modes and all three corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 8.203 ns | 8.203 ns constrained | `constraints/func.sdc` |
| setup slack | at least 0 | +0.372 ns | R13 |
| hold slack | at least 0 | +0.111 ns | R13 |
| slew and capacitance | Liberty and SDC limits | no miss | R13 |
| port skew | within 0.5 ns of the register mean | 0.244 ns at slow | R13 |
| SRAM clock lead at slow | about 1.0 ns | 0.94 to 1.13 ns ahead of the register mean of 2.76 ns | R13, `make check-clocks` |
| decision-loop slack reserve | 0.5 ns | 1.12 ns in cycle A, 0.71 ns in cycle B | `make check-reserves` on the R12 database (equal to R13) |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,892 cycles | R13, bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | R13, bench run `workload` |
| utilization | 46% as routed | 46.11% | R13, `make check-utilization` |
| outline | 3:2, fixed at RTL freeze | 3,060 x 2,040 um | R08 |
| logic cells after synthesis | about 32,000 | 36,048 at Q = 1 | R13 |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 7 x 829 to 830 on `clk`, 79 on `hclk`, shifted through | R13, `make check-scan` |
| static IR drop | 3% per rail | 0.34% VDD, 0.20% VSS | R13 |
| DRC and LVS | no violation | 0 DRC markers, LVS clean | R13 |

## Closed and open

Closed: specification, interface description, integration notes, plan review
table, bit-exact reference model with its cases, the RTL of every unit at
Q = 1, the self-checking testbench (eleven runs; 100% of lines, 99.67% of
branches, 30 of 30 mutants over all modules and 18 of 20 in control logic),
the constraints of both modes, the flow from synthesis to GDS with its own
clock tree and a repair stage on the routed database, the hand-off views,
and the project's own checks of scan shift, utilization and the SRAM clock
lead. RTL freeze is declared in `doc/integration.rst`.

Open:

* R15, the clean `make signoff` of commit 46a7708 with the scan chains
  re-stitched after the tree, gave SIGNOFF FAIL on `electrical` alone: two
  scan flops drove 0.31 and 0.37 pF of detoured wire against 0.30 pF, and one
  SRAM output 69 fF against 64 fF (`runs/r15-scan-restitch-signoff.rst`).
  Hold cells fell from 1,496 to 520. The new stage `5_3_last` buffers such
  drivers on the routed wires; on R15's database it added three buffers and
  left no driver over a limit. No sign-off run has judged it yet;
* the ECOs: the erasure patch now puts its new copies on `clk` with enables,
  and the patch stage places all 32 flops. Trials on the routed base found
  and fixed four faults of the ECO stages (new nets left unguided and open,
  a flop placed 1.5 mm from its compare and 1.15 ns short, and scan-enable
  leaves and scan links that crossed an SRAM, which left Metal5 shorts). No
  revision has a sign-off run yet. The benches of both revisions pass (12 of
  12 runs), with mutants 30 of 30 and 18 of 20 in the default draw and more
  draws in `eco/erasure/README.rst`;
* R16, `make signoff` of the base, both ECOs and the views of every revision,
  started from an empty build folder and was moved forward twice to later
  commits before its ECO stages ran, as those faults were fixed;
* release 1.0, the README table of both revisions and review rows 5 and 10
  wait for R16;
* the bench fails from a random start state (`+verilator+rand+reset+2`,
  `reset_core +seed=6`: `sym_valid` high at cycle 0, before the first edge);
* the clock tree spreads 0.42 ns at slow after routing, against the flow's
  own window of 0.45 ns;
* the own reserve check reads the ORFS platform's standard-cell Liberty,
  release 0.1.3, while the kit holds 0.1.4.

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
| `make handoff` | views of the base and final revisions under `build/handoff/` |
| `make signoff` | `final`, `views`, `eco` and the views of both ECO revisions, then the three configurations side by side, each with its own checks; the base also with their bad inputs |
| `make ci` | the test command below |

## Test command

    make ci

It runs `signoff run signoff/ici_canceller.toml --only
lock,design,bench,coverage,mutants`, the model's self-checks, the four-state
check of the control outputs and its bad input, the flow through detailed
placement (which stops on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its bad input. It takes about
10 to 20 minutes on eight threads.
