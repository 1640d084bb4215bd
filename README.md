# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

The design is **not signed off**. The specification, reference model, RTL,
testbench, constraints and the flow through detailed placement are in place and
pass CI. Clock tree, routing, GDS and the full sign-off run are open.

![placed layout, cells in blue and SRAMs in gold](runs/layout.png)

## Targets and results

The table gives each target against the measured figure. Every figure comes
from commit 3aedc8a, run R06 (`make ci` in a clean clone), unless the source
column says otherwise. Placement timing is at the slow corner (1.08 V, 125 C)
in `func`, with 5% OCV, 0.25 ns setup uncertainty, ideal clocks and placement
parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 8.203 ns | 8.203 ns constrained | `constraints/func.sdc` |
| setup WNS after placement | within 5% of the period (-0.41 ns) | +0.125 ns with the SRAM clock's planned 1.0 ns lead; -0.850 ns without it, on SRAM read captures only, which depend on that lead | R06 |
| decision-loop slack reserve | 0.5 ns | 1.317 ns (loop cycle A) | R06 |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,891 cycles | bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | bench run `workload` |
| utilization | 46% as routed | 44.00% placed (routed figure open) | R06 |
| logic cells after synthesis | about 32,000 | 35,598 at Q = 1 | R06 |
| outline | 3:2 | 3,060 x 2,040 um (fixed at RTL freeze, open) | R06 |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 7 x 797 to 798 on `clk`, 79 on `hclk` | R06 |
| static IR drop | 3% per rail | not run | |
| setup and hold at every corner, routed | no violation | not run | |
| DRC and LVS | no violation | not run | |

## Closed and open

Closed: specification, interface description, plan review table (fourteen
rows), bit-exact reference model with its cases, the RTL of every unit at
Q = 1, the self-checking testbench (eleven runs; in R06 the sign-off command measured 100% of lines,
99.66% of branches, 30 of 30 mutants over all modules and 17 of 20 in control
logic), the constraints of both modes, and the flow through detailed
placement with the early sign-off checks passing.

Open:

* clock tree with the early SRAM branch, routing, GDS and the first full
  `signoff run`, after which the outline and pin order are frozen;
* three mutants survive (`tb` has no test that reaches them yet): a restart
  term of the bin writer's last-bin rule, the SRAM wrapper's read-capture
  enable, and a bank enable of the symbol buffer;
* the scan shift simulation through every chain;
* the two functional changes (erasure-gated feedback and output rounding),
  which follow the routed base design.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ici_canceller` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated cases and the project's deliberately bad inputs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review, verification, integration |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

## Test command

    make ci

It runs `signoff run signoff/ici_canceller.toml --only
lock,design,bench,coverage,mutants`, the model's self-checks, the four-state
check of the control outputs and its bad input, the flow through detailed
placement (which stops on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its bad input. It takes about
20 minutes on eight threads.
