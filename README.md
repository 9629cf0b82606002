# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r8, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r8/layout.png)

The block is not signed off. The RTL is frozen at commit 164cb5c. Run r8
took it to GDS in an outline whose notch edges lie on the global router's
gcell grid, with the notch's inner corner over a TLB channel. Global route left
249 units of overflow (733 in run r7), detailed route stopped after eight
passes with 777 violations, nearly all at the notch's inner corner,
and the full sign-off run on that GDS reads SIGNOFF OPEN with setup at SS 179
ps short. Every failing item stands in `signoff/pending` with its figure, and
[runs/r8.rst](runs/r8.rst) has the run. The committed flow spreads the walker
and fill pins away from that corner, which run r8 did not yet have
([runs/trial-pins.rst](runs/trial-pins.rst)).

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run r8's
GDS; the flow figures are the flow's own estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | -179 ps at sign-off (3,093 of 19,685 endpoints); +26.2 ps after the post-tree repair in the flow | r8 |
| hold, 8 ps uncertainty | slack at least 0 | -1.4 ps at FF (4 endpoints) at sign-off; +8.7 ps after the global-route repair in the flow | r8 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` (ac53ae4) |
| hit latency | at most 6 cycles | 4 | bench `test=workload` (ac53ae4) |
| SLVT share of instances | at most 35% | 10.9% | r8, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 53,040 | r8, `make check-cells` |
| starting utilization of the L | 54% | 54.5% of the core L in a 172.368 x 174.96 um box | r8 floorplan, `scripts/check_floorplan.tcl` |
| global-route overflow | none | 249 after 15 passes | r8 |
| DRC, LVS | no error beyond a stock block's | 777 detailed-route violations; 67 DRC markers in 8 rules beyond a stock block's; 16 shorts in the GDS | r8 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; 100% of lines and branches; 90% and 90% of mutants | r8 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r8 sign-off |
| four-state control outputs after reset | no X | none in 336 edges | r8, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r8, `make check-scan` |
| route-estimate correlation | within 5% on 500 endpoints | 16 of 500 beyond 5% (mean -3.91%, worst -8.52%) | r8, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | no stage covered (losses 581, 154, 212 and 78 ps against 340, 150, 20 and 20) | r8, `make check-correlation` |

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
| `make eco` | the timing ECO on the routed block, whose result `make final` then takes (not yet run) |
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
