# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r7, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r7/layout.png)

The block is not signed off. The RTL is frozen at commit 164cb5c. Run r7
took it to GDS: the clock tree met both flow margins, global route left 733
units of overflow near the notch's inner corner, and detailed route, stopped
after two passes, left 12,255 violations. The full sign-off run on that GDS
reads SIGNOFF FAIL; every failing item stands in `signoff/pending` with its
figure, and [runs/r7.rst](runs/r7.rst) has the run.

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run r7's
GDS; the flow figures are the flow's own estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | -759 ps at sign-off (5,554 of 19,685 endpoints); +20.6 ps after the post-tree repair in the flow | r7 |
| hold, 8 ps uncertainty | slack at least 0 | -181 ps at FF, -163 ps at SS at sign-off; +15.0 ps after the post-tree repair in the flow | r7 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` (ac53ae4) |
| hit latency | at most 6 cycles | 4 | bench `test=workload` (ac53ae4) |
| SLVT share of instances | at most 35% | 10.0% | r7, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 52,088 | r7, `make check-cells` |
| starting utilization of the L | 54% | 54.1% of the L in a 183.168 x 164.97 um box | r7 floorplan |
| global-route overflow | none | 733 after 15 passes | r7 |
| DRC, LVS | no error beyond a stock block's | 12,255 detailed-route violations; 310 shorts in the GDS | r7 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; 100% of lines and branches; 90% and 90% of mutants | CI checks (c68f2f9) |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r7 sign-off |
| four-state control outputs after reset | no X | none in 336 edges | r7, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r7, `make check-scan` |
| route-estimate correlation | within 5% on 500 endpoints | 137 of 500 beyond 5% (mean -4.4%) | r7, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | no stage covered | r7, `make check-correlation` |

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
| `make check-scan`, `check-xprop`, `check-cells`, `check-floorplan`, `check-correlation` | the project's own checks on the final run |
| `make views` | the hand-off views of the routed block: GDS, abstract LEF, netlist, SDC, SPEF, a timing model a corner (not yet run) |
| `make signoff` | the flow to GDS, the sign-off command and the own checks, from a clean checkout |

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
