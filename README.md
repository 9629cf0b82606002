# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![placement of run r1, coloured by unit, SRAMs dark blue, notch hatched](runs/r1/placement.png)

The block is not signed off. The RTL, testbench, protocol models, constraints
and the flow through placement are in place and pass their checks. The runs
towards GDS (r1, r2) reached the clock tree: r1 showed clock-gate enables
missing their check by up to 241 ps, and r2, with those gates opened on
registered state, cut the endpoints left for repair from 908 to 70. Routing,
GDS and the full sign-off run are not yet done, and the RTL is not frozen.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack at least 0 at sign-off | -4.5 ps (trial-g40), -31.7 ps (r1), -54.5 ps (r2) at detailed placement, ideal clocks; -241 ps (r1) and -175 ps (r2) right after the tree, before repair | trial-g40 (141d402), r1 (cfa8d3d), r2 (ff508fb) |
| hold at FF, 8 ps uncertainty | slack at least 0 | not run | |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` (ff508fb) |
| hit latency | at most 6 cycles | 4 | bench `test=workload` (ff508fb) |
| SLVT share of instances | at most 35% | 11.5% at global placement | r1 (cfa8d3d) |
| placed instances | about 48,000 (ceiling 96,000) | 41,319 before the clock tree and hold repair | r1 (cfa8d3d) |
| starting utilization of the L | 54% | 53.96% by `scripts/size_outline.py` for the 203.148 x 161.46 um box | r2 netlist (ff508fb), outline of 6520b3a |
| routing overflow at a trial global route | none | 0 | trial-g40 (141d402) |
| port budgets, constraints, taps | as the limits | early sign-off passes on the placed database | trial-g40 (141d402), CI |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; 100% of lines and branches; mutants pass | CI checks (ff508fb) |
| four-state control outputs after reset | no X | none in 336 edges | `make check-xprop` (ff508fb) |
| scan shift through every chain | all eight chains | 8 chains of 1,363 to 1,364 flops shift correctly | `scripts/scan_shift_sim.py` on trial-g40 |
| static IR drop per rail | at most 2% | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |
| route-estimate correlation | within 5% on 500 endpoints | not run on the block | |
| stage margins | cover the loss of the 200 worst endpoints | not run on the block | |

Runs are described in [runs/](runs/README.rst). Open items with their figures
are listed in `signoff/pending`.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the function checks
of the sign-off command on the RTL and testbench (lock, design, bench,
coverage, mutants), the layout flow through global placement with its own checks, the
early sign-off of constraints and taps on the placed database, the floorplan
check, the SLVT and instance-count check, and the four-state check. It prints
one line per check and a closing count, and takes about 18 minutes at 4
threads.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as above |
| `make bench` | the twelve testbench runs under the sign-off command |
| `make model` | both Murphi protocol models with rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow by stage, results under `build/flow` |
| `make place-ci` | the flow through global placement and the floorplan check |
| `make check-scan`, `check-xprop`, `check-cells`, `check-correlation` | the project's own checks on the final run |

Tools needed: the machine's `signoff` command (the project's sign-off; its
checks are not copied or wrapped here), OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator 5, Icarus Verilog for the four-state
check, and rumur from Debian for the protocol models. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench, its reference model and walker model |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of both modes |
| `flow/` | the flow configuration, technology set-up, floorplan, power grid, scan and hooks |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, protocol model, design review |
| `runs/` | the table of runs and the record of each |
| `tests/cases/` | scenarios written by the project for the testbench |
