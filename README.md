# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

The design is **not signed off**. The RTL, reference model, testbench and the
flow through placement exist; clock tree, routing and the full sign-off run are
open (see below).

![placed layout](runs/layout.png)

## Targets and results

The table gives each target of the specification against the measured figure
and the run that produced it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clock `clk` | 8.203 ns | (pending) | |
| setup WNS, slow corner, func, placed | >= -0.41 ns (5% of period) at placement | (pending) | |
| latency, last bin to last soft symbol | <= 18,000 cycles | (pending) | |
| carrier cycles in pass 3 | <= 2.0 | (pending) | |
| utilization | 46% | (pending) | |
| logic cells after synthesis | about 32,000 | (pending) | |

## Closed and open

Closed: specification, interface description, plan review table, reference
model and its cases, RTL of every unit.

Open: see `signoff/pending` and the run records in `runs/`.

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

It runs `signoff run signoff/ici_canceller.toml --only lock,design,bench`, the
model's self-checks, the flow through global placement, `signoff run --early` on
the placed database, the floorplan check and the four-state check.
