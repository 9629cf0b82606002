# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r33, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r33/layout.png)

The block is not signed off. Main's last run, r33 at a90573c (runs/r33.rst),
is `make signoff SIGNOFF_RECORD=--record` from a clean checkout. It reached
GDS with no router violation and gives SIGNOFF FAIL on two checks: five
pins of one net over the 0.32 ns slew limit, and one port register 68.5 ps
off the mean clock arrival against 58.8 ps. Route correlation, one of the
project's own checks, fails on 5 of 500 paths, and the other own checks pass.
The block counts as signed off only when the sign-off command and every own
check pass on one run. The last run that gave SIGNOFF PASS is r28 (release
1.2), whose route correlation fails. Main's RTL differs from release 1.2's:
the miss queue's requeue tickets are dense, so a miss of a full bank is never
refused a ticket and the oldest takes the bank's next freed entry (RTL frozen
at 145664b). The figures below are release 1.2's unless a row names r33.

## Releases

A release is named by a commit that holds its own `runs/signoff.csv`, so that
`make signoff` on a clean checkout of it gives SIGNOFF PASS, the record check
included. The repository has no tags.

| release | commit | run of record | state |
|---|---|---|---|
| 1.0 | b3c1fa0 | r23, `make signoff` on a clean checkout of b3c1fa0 | SIGNOFF PASS, 29 checks, record check included (runs/r23.rst) |
| 1.1 | 10389bd | r25, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of c392b41 | SIGNOFF PASS, 28 checks (runs/r25.rst). c392b41 holds run r23's `runs/signoff.csv`, so `make signoff` there fails the record check. 10389bd holds r25's and changes only documents and `runs/` after c392b41; `make signoff` was not run at 10389bd itself |
| 1.2 | 1ca8614 | r28, `make signoff SIGNOFF_RECORD=--record` at 4a069fa, on the build that 4fc31d9 began from an empty folder (runs/r28.rst) | SIGNOFF PASS, 28 checks; route correlation fails, so not signed off. 1ca8614 adds r28's `runs/signoff.csv` and the pending list to 4a069fa. At 1ca8614, `signoff run signoff/kittiwake_trq.toml` on r28's build gave SIGNOFF PASS, 29 checks, record check included; `make signoff` from an empty build folder was not run at 1ca8614 itself, and its flow inputs are 4a069fa's |

On main at 216b493 (RTL 145664b), `signoff run signoff/kittiwake_trq.toml
--only lock,design,bench,coverage,mutants` passes: every bench run, 100% of
lines and branches, 27 of 30 and 20 of 20 mutants with the same three
survivors; `make bench-groups` passes all twelve runs at GROUPS 48; the new
test `merged_writeback_order` fails 35 of its 60 variants on RTL 229bef8 and
none on 145664b. `make model` finds no error in either protocol model.

Open on main:

- Run r33 fails sign-off on the slew of net `fill_compare[6]`, whose INVx1
  driver under the notch's south edge reaches its loads over 160.8 um after
  the ECO's route of the whole block. The ECO swaps flavours after that route
  but repairs no slew. It fails on the port skew of
  `u_group_table.g_entry[2].page[10]` too, which the ECO's port-skew edit
  reads before that route only. Both stand in `signoff/pending`. With that
  list, `signoff run --only electrical` on r33 reads the slew as open; the
  clocks check was not run again.
- Route correlation on r33: 5 of 500 paths beyond 5% (mean -1.34%, worst
  +10.60%). Four of them run through cells that the ECO swapped to SLVT after
  its route; `u_request_in.req_ready` has no changed cell and is 5.15% off.
  Listed in `signoff/pending`.
- Global route still puts 81 guides of 25 nets into the notch's gcell at its
  inner corner (r33's tree-stage database), and region adjustments did not
  move them. Both of r33's detailed routes ended with no violation.
- In run r33 the head register of the miss queue is clocked about 80 ps after
  the ring registers it feeds, and the tree stage inserted 1,595 hold buffers
  (397 in run r28). The cause was not measured.
- The tree stage's design repair is left out because OpenROAD crashed in it
  (signal 11 in `dbNetwork::findFlatDbNet`) whenever make passed another set
  of variables; the crash itself was not traced.
- doc/integration.rst gives run r28's figures; the views were not written
  from r33.

Open in release 1.2:

- Route correlation: 171 of the 500 worst global-route paths are beyond 5%
  (mean +3.64%, worst +6.86% on the miss queue's ring paths, the estimate
  above extraction). The stage margins pass. Listed in `signoff/pending`.
- Repair at global route swaps clock-tree buffers to SLVT (five in run r28).
  The ECO swaps them back to the clock-cell list before it times the block,
  so the routed tree is on the list, but the global-route stage's own
  database is not. Main keeps the tree out of that repair.
- `make views-check-case` fails on run r28's views as on r25's: the copy
  with `req_valid` 60 ps late reads -55.6 ps off sign-off at FF, but at SS
  the `req_valid` paths stay above the block's worst setup slack, so the
  readback there equals sign-off and the target, which expects a failure at
  both corners, exits with an error. `make views-check` passes on r28's
  views, all eight slacks equal to sign-off's within 0.001 ps.
- Estimates: every figure that rests on the kit's typical-only SRAM views
  (SRAM paths at SS and FF, SRAM clock arrivals, power and drop) and the one
  RC rule set for all corners (`doc/integration.rst`, Known limits).

Release 1.1's RTL has the three miss-path faults that 229bef8 mends
(doc/design_review.rst, RV-10 to RV-12), and run r26 found 348 dummy loads
off the clock-cell list in a tree built by the step that built r25's.
`flow/retired/route_repair.tcl` is a route repair stage that is no longer
part of the flow; it ran at commit a426e01 (`make final` there, on run r26's
build), which made run r27.

## Targets

Sign-off figures are release 1.2's, from `signoff run
signoff/kittiwake_trq.toml` on run r28's GDS, as `make signoff` runs it at
commit 4a069fa. Main's RTL and flow have changed since, and have no finished
run. The flow figures are
the flow's own estimates, and the figures of the project's checks name their
make target and were run on r28's final database.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +40.8 ps at sign-off | r28 (runs/r28.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +6.0 ps at FF, +19.9 ps at SS | r28 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r28 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r28 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 13.3% (6,852 of 51,343) | r28, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 51,343 (+7.0%); synthesis gave 45,505 cells | r28, `make check-cells` |
| clock cells from the clock-cell list | every buffer and inverter of the tree | met: 1,545 buffers and inverters, all on the list, and 139 clock gates | r28, `make check-cells` |
| starting utilization of the L | 54% | 55.52% of the core L in a 172.368 x 174.96 um box (58.13% at the end) | r28, `make check-floorplan` |
| die area | at most 30,158 um2 | 30,157.5 um2 (172.368 x 174.96 um) | r28 sign-off (goals) |
| global-route overflow | none | none | r28 |
| DRC, LVS, routing | no error beyond a stock block's | met | r28 sign-off |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 42.6 ps; 55.4 ps | r28 |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | met (electrical, 13 of 13) | r28 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.4 mW at TT; drop 1.49% at most | r28 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 27 of 30 and 20 of 20 mutants (the three survivors are in doc/specification.rst); all twelve runs pass at GROUPS 48 (`make bench-groups`, at a8a88ee) | r28 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r28 sign-off |
| four-state control outputs after reset | no X | none (336 edges) | r28, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,201 to 1,202 flops shift on the final netlist | r28, `make check-scan` |
| route-estimate correlation | within 5% on 500 paths | not met: 171 of 500 beyond 5% (mean +3.64%, mean of magnitudes 3.65%, worst +6.86% at `u_miss_queue.g_ring[2].stored[72]`, no changed cell) | r28, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | met: floorplan 365.2 ps against 470, placement -68.2 against 150, tree 25.8 against 60, global route 5.2 against 80 | r28, `make check-correlation` |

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
| `make bench-groups` | the twelve runs at GROUPS 48 (`scripts/bench_groups.sh`, which takes another count and RTL folder), with Verilator outside the sign-off command |
| `make model` | both Murphi protocol models with rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow by stage, results under `build/flow` |
| `make place-ci` | the flow through global placement and the floorplan check |
| `make check-scan`, `check-xprop`, `check-cells`, `check-floorplan`, `check-correlation` | the project's own checks on the final run; `check-cells` counts SLVT and placed cells and walks the clock network from `clk_core` for cells off the clock-cell list; `check-correlation` times each of the 500 worst global-route paths again at the end through the same pins, and checks the stage margins |
| `make check-cells-bad` | must see the cell check fail and name a BUFx2 put ahead of one clock pin on a copy of the database (`tests/cases/clock_cell_off_list.tcl`) |
| `make check-correlation-bad` | must see the correlation check fail on a copy of the final database with two delay cells on the worst global-route path (about 9 minutes) |
| `make hold-classes` | counts hold repair's delay cells by path class (scan shift, SRAM inputs, ports, functional) on a database after the tree |
| `make eco` | the timing ECO on the routed block, which `make final` runs before the flow's finish: flavour swaps for setup and hold first (no new route), then, only for what they cannot mend, repair and the whole block routed again from its guides, and swaps once more (`flow/eco.tcl`, `flow/vt_swap.tcl`) |
| `make views` | the hand-off views of the routed block, each written by the tool in an OpenROAD session of its own (`flow/views.tcl`): GDS, abstract LEF, netlist, SPEF, a timing model at the slow and at the fast corner, and an SDC for each mode and corner (`kittiwake_trq_func_slow.sdc`, `kittiwake_trq_func_fast.sdc`, `kittiwake_trq_shift_slow.sdc`, `kittiwake_trq_shift_fast.sdc`) whose port budgets are numbers against the clock pin that the corner's mean-arrival register gives, so that it reads without /opt/signoff/sdc.tcl; `make views-only` writes them from an existing database (`VIEWS_DB`, `VIEWS_GDS`) without running the flow (on run r25's final database, 4 min 25 s). The kit's SEQ files are read without the clock gates' falling-arc condition, as sign-off reads them, because with it no path to a gated register is timed in shift (runs/r13.rst) |
| `make views-check` | reads the views back in fresh sessions: the abstract LEF beside the kit's LEFs, both timing models and the netlist (cell name and every port), the GDS in KLayout, and the netlist with the SDC of each mode and corner and the SPEF, timed at that corner against the sign-off report of the same database (`VIEWS_REFERENCE`) within 1 ps; on run r28's views all eight slacks equal sign-off's within 0.001 ps (func setup +40.842 ps at SS and +346.908 ps at FF, hold +19.874 and +6.029 ps). Through run r21 the views had one SDC a mode, written at the slow corner, and fast-corner setup read up to 2.1 ps off sign-off (runs/r21.rst); `make views-check-case` must see the check fail at both corners on a copy whose func SDCs take `req_valid` 60 ps late (`tests/cases/views_late_request.sed`; on runs r25 and r28 it failed at FF only, a listed miss) |
| `make signoff` | the flow to GDS, the sign-off command and the own checks (beside the sign-off command, each logged in `build/signoff/checks`), from a clean checkout, at the pinned 12 threads (`flow/flow.mk`); a run of record adds `SIGNOFF_RECORD=--record` |

Tools needed: the machine's `signoff` command (the project's sign-off; its
checks are not copied or wrapped here), OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), KLayout for the readback of the GDS, Verilator 5,
Icarus Verilog for the four-state check, and rumur from Debian for the protocol models. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench, its reference model and walker model |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of both modes |
| `flow/` | the flow configuration, technology set-up, floorplan, power grid, scan and hooks; `flow/retired/` holds scripts that are no longer part of the flow |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes, protocol model, design review |
| `runs/` | the table of runs and the record of each |
| `tests/cases/` | scenarios written by the project for the testbench, and the edit that the readback's failing case makes to a view |
