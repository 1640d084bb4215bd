# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

The layout that the committed flow builds passes the whole sign-off: run R12
gave SIGNOFF PASS on it, and the project's own checks pass. The design is not
yet declared **signed off**, because the `make signoff` run from a clean
checkout, which rebuilds every stage, has not been run. The RTL, the outline
and the pin order are frozen.

![routed layout, cells in blue and SRAMs in gold](runs/layout.png)

## Targets and results

The table gives each target against the measured figure. Every figure comes
from run R12, the whole `signoff run` on the layout built by `make final` from
commit cfbadfa, unless the source column says otherwise. Timing is at the slow
corner (1.08 V, 125 C) in `func`, with 5% OCV and extracted parasitics; hold
is the worst over both modes and all three corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 8.203 ns | 8.203 ns constrained | `constraints/func.sdc` |
| setup slack | at least 0 | +0.372 ns | R12 |
| hold slack | at least 0 | +0.111 ns | R12 |
| slew and capacitance | Liberty and SDC limits | no miss | R12 |
| port skew | within 0.5 ns of the register mean | 0.244 ns at slow | R12 |
| SRAM clock lead at slow | about 1.0 ns | 0.94 to 1.13 ns ahead of the register mean of 2.76 ns | R12, `make check-clocks` |
| decision-loop slack reserve | 0.5 ns | 1.12 ns in cycle A, 0.71 ns in cycle B | R12 database, sign-off's slow SPEF and `func.sdc` in an own STA session |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,892 cycles | R12, bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | R12, bench run `workload` |
| utilization | 46% as routed | 46.11% | R12, `make check-utilization` |
| outline | 3:2, fixed at RTL freeze | 3,060 x 2,040 um | R08 |
| logic cells after synthesis | about 32,000 | 36,048 at Q = 1 | R12 |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 7 x 829 to 830 on `clk`, 79 on `hclk`, shifted through | R12, `make check-scan` |
| static IR drop | 3% per rail | 0.34% VDD, 0.20% VSS | R12 |
| DRC and LVS | no violation | 0 DRC markers, LVS clean | R12 |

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

* the `make signoff` run from a clean checkout, which rebuilds every stage
  and then runs the sign-off command and the own checks;
* two mutants survive in the SRAM wrapper and the decision memory's enable;
  the test plan gives the reason why neither changes a port, and four
  survivors of a second draw are not analysed in full;
* the clock tree is balanced on placement estimates and spreads 0.42 ns at
  slow after routing, against the flow's own window of 0.45 ns, which leaves
  little room for the ECOs' flops;
* the two functional changes (erasure-gated feedback and output rounding),
  which follow as ECOs on the routed base design.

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
| `make views` | abstract (LEF), and a Liberty model and SPEF at the slow and fast corners |
| `make signoff` | `final`, `views`, the whole `signoff run` and the own checks with their bad inputs |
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
