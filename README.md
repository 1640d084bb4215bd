# ICI canceller

`ici_canceller` is the Doppler-diversity inter-carrier interference canceller of
a high-speed-train ISDB-T mode 2 demodulator, in IHP SG13G2 at 121.905 MHz. It
forms each carrier's leakage coefficients from its channel slope and a
programmable kernel, combines the carrier's bin with the Q leaked bins on each
side by maximum ratio, slices per hierarchical layer and runs two
decision-feedback passes. Thirteen 512 x 64 SRAMs hold two ping-pong symbol
buffers and the decisions. Q is 1, chosen at the first synthesis.

**Release 1.0 is signed off, at commit 1001101.** In run R19, one `make
signoff` of that commit, in a new clone with an empty build folder, built the
base revision, both ECOs on its routed database (erasure-gated feedback, then
output rounding, which gives the final revision) and the views of every
revision, ran each configuration's whole sign-off at the release bars
(`signoff run --release`) and the own checks of each revision, without a stop
and in 4 h 21 min. All three configurations gave SIGNOFF PASS, and every own
check and bad input passed (`runs/r19-release-make-signoff.rst`). Later
commits change only the run records and this README.

![final revision, routed: cells in blue, SRAMs in gold](runs/layout.png)

## Release 1.0: targets and results

Every figure comes from run R19 (equal to R16's, R17's and R18's) unless the
source column says otherwise. Timing is at the slow corner (1.08 V, 125 C) in `func`,
with 5% OCV and extracted parasitics; hold is the worst over both modes and
all three corners. The final revision carries both ECOs.

| Target | Specification | Base | Erasure | Final | Source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release bars | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | `signoff run --release` |
| core clock | 8.203 ns | constrained | constrained | constrained | `constraints/func.sdc` |
| setup slack | at least 0 | +0.171 ns | +0.167 ns | +0.166 ns | `slack` |
| hold slack | at least 0 | +0.114 ns | +0.091 ns | +0.091 ns | `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss | no miss | `electrical` |
| port skew | within 0.5 ns of the register mean | 0.223 ns | 0.223 ns | 0.224 ns | `clocks` |
| SRAM clock lead at slow | about 1.0 ns | 0.936 to 1.149 ns | 0.937 to 1.149 ns | 0.937 to 1.150 ns | `make check-clocks` |
| decision-loop reserve | 0.5 ns, spent by the erasure ECO | 1.223 / 0.646 ns | 1.223 / 0.645 ns | 1.223 / 0.645 ns | `make check-reserves`, cycles A / B |
| formatter reserve | 2.0 ns, spent by the rounding ECO | 3.220 ns | 3.219 ns | 1.686 ns | `make check-reserves`, FIFO write |
| latency, last bin to last soft symbol | at most 18,000 cycles | 16,892 | 16,892 | 16,892 | bench run `workload` |
| cycles a carrier in pass 3 | at most 2.0 | 2.0 | 2.0 | 2.0 | bench run `workload` |
| utilization | 46% as routed | 45.86% | 45.92% | 45.96% | `make check-utilization` |
| outline | 3:2, fixed at RTL freeze | 3,060 x 2,040 um | same | same | `goals`, `frozen` |
| scan chains | 8, seven on `clk` balanced, one on `hclk` | 5,887 flops | 5,919 flops | 5,921 flops | `make check-scan` |
| static IR drop | 3% per rail | 0.37% | 0.38% | 0.38% | `ir` |
| power | (reported) | 57.29 mW | 57.60 mW | 57.66 mW | `power` |
| DRC and LVS | no violation | 0, clean | 0, clean | 0, clean | `drc`, `lvs` |
| mutants, default draw | 85% of 30, 70% of 20 | 30 / 18 | 30 / 18 | 30 / 18 | `mutants` |

Each ECO kept the macros, pins, pin order, outline, grid and clock-tree
buffers (`frozen`). Its counts, from sign-off against its start database,
lie well within one percent of the base's 52,733 placed cells:

| Change | Added | Removed | Resized | Moved | Limit | Nets rerouted | Record |
|---|---|---|---|---|---|---|---|
| erasure-gated feedback | 298 | 73 | 2 | 1 | 527 each | 473 | `runs/r16-erasure-eco.rst` |
| output rounding | 415 | 128 | 0 | 0 | 527 each | 510 | `runs/r16-rounding-eco.rst` |

What was run, in R19: the whole `signoff run --release` of each configuration
(bench with the revision's patched testbench and cases, coverage, mutants,
gate-level simulation, equivalence and RTL match, crossings, frozen items,
placement, routing, antennas, power, IR drop, DRC, LVS, timing and
constraints), the own checks on each revision (scan shift, utilization, SRAM
clock lead, reserves, pin monitors, and on both changes the skew and latency
of the clock leaves that gained flops) and the own checks' bad inputs on the
base, with the leaf check's on the erasure revision. `make handoff` ran on
R19's build and wrote both revisions' views. Not run in R19: the kit's extra
DRC rules, which the release bars leave out on a block of over 10,000 cells;
they passed on all three revisions in R16 and on the base and final revisions
in R17.

## Closed and open

Closed: specification and interface description of all three revisions,
integration notes for the base and final revisions, plan review table (rows
5 and 10 closed by R16), bit-exact reference model with its cases, the RTL
of every unit at Q = 1, the self-checking testbench and the patched benches
of both ECOs, the constraints of both modes, the flow from synthesis to GDS
with its own clock tree, repair on extracted routes and a last limit check,
the ECO stages on the routed database, the hand-off views and the project's
own checks, and release 1.0 from one clean `make signoff` (R19). The hold
cells fell from 1,496 (R13) to 520 in the base once the
scan chains were re-stitched after the tree (R15, R16).

Open:

* the bench fails from a random start state (`+verilator+rand+reset+2`,
  `reset_core +seed=6`: `sym_valid` high at cycle 0, before the first edge),
  and a mutant of the third draw (a lost reset of
  `u_output_formatter.credit_return`) survives for the same reason;
* the flow's own timing after each ECO reads +0.020 ns on a coefficient-
  generator path whose first flop's output gained a scan link to a new
  flop; sign-off reads +0.167 ns;
* the clock tree spreads 0.42 ns at slow after routing, against the flow's
  own window of 0.45 ns;
* the own reserve check reads the ORFS platform's standard-cell Liberty,
  release 0.1.3, while the kit holds 0.1.4;
* up to R16 the Liberty views were written from `func.sdc` with its input
  driver, which OpenROAD counts into each arc from the clock pin; the view
  stage now drops that line (`doc/integration.rst`, section 1). On R17's
  base at the fast corner the driver had made every clock-to-output arc 21
  to 36 ps longer (`runs/r17-clean-release.rst`, section 5).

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
| `make signoff` | the base, both ECOs and the views of every revision, each revision's sign-off run at the release bars as soon as its views are built, each followed by its own checks; the base also with their bad inputs, the erasure revision with the leaf check's |
| `make signoff-record` | each configuration's run with `--record`, to write its figures to `runs/signoff.csv` after a change that moves them |
| `make checks-revision-X` | the own checks of revision X (base, erasure, rounding) on a build whose sign-off runs have written their parasitics |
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
