# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![placement of run trial-g40](runs/trial-g40/placement.png)

The block is not signed off. The RTL, testbench, protocol models, constraints
and the flow through placement are in place; the clock tree, routing and the
full sign-off run are not yet done.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, slack at least 0 at sign-off | -4.5 ps at detailed placement, ideal clocks | trial-g40 (141d402) |
| hold at FF, 8 ps uncertainty | slack at least 0 | not run | |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` (88586fc) |
| hit latency | at most 6 cycles | 4 | bench `test=workload` (88586fc) |
| SLVT share of instances | at most 35% | 11.6% | trial-g40 (141d402) |
| placed instances | about 48,000 (ceiling 96,000) | 41,257 before the clock tree and hold repair | trial-g40 (141d402) |
| starting utilization of the L | 54% | 54.07% | trial-g40 (141d402) |
| port budgets, constraints, taps | as the limits | early sign-off passes on the placed database | trial-g40 (141d402) |
| static IR drop per rail | at most 2% | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |
| route-estimate correlation | within 5% on 500 endpoints | not run | |
| stage margins | cover the loss of the 200 worst endpoints | not run | |

Runs are described in [runs/](runs/README.rst). Open items with their figures
are listed in `signoff/pending`.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the function checks
of the sign-off command on the RTL and testbench (lock, design, bench,
mutants), the layout flow through global placement with its own checks, the
early sign-off of constraints and taps on the placed database, and the
floorplan check. It prints one line per check and a closing count.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as above |
| `make bench` | the twelve testbench runs under the sign-off command |
| `make model` | both Murphi protocol models with rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow by stage, results under `build/flow` |
| `make place-ci` | the flow through global placement and the floorplan check |

Tools needed: the machine's `signoff` command (the project's sign-off; its
checks are not copied or wrapped here), OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator 5, and rumur from Debian for the
protocol models. `build/` holds every result and is not committed.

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
