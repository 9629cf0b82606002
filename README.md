# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r35, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r35/layout.png)

The block is not signed off. Main's last run, r35 at aa2ade5 (runs/r35.rst),
is `make signoff SIGNOFF_RECORD=--record` from a clean checkout. It reached
GDS and gives SIGNOFF PASS with 28 checks passed. Of the project's own
checks, scan shift, four-state, cells and floorplan pass, and route
correlation fails: 9 of the 500 worst global-route paths are beyond 5%, and
the tree stage's margin (60 ps) does not cover a loss of 65.2 ps. The block
counts as signed off only when the sign-off command and every own check pass
on one run. Release 1.3 is r35's. Its RTL has the mended miss path (dense
per-bank tickets, the drain's kept slot, held over-limit flags; RTL 145664b)
and its flow the ECO that routes only the nets it changes. After release 1.3,
main changes the ECO's setup swaps to one cell a path in each round
(`flow/vt_swap.tcl`), which has had no full run.

## Releases

A release is named by a commit that holds its own `runs/signoff.csv`, so that
`make signoff` on a clean checkout of it gives SIGNOFF PASS, the record check
included. The repository has no tags.

| release | commit | run of record | state |
|---|---|---|---|
| 1.0 | b3c1fa0 | r23, `make signoff` on a clean checkout of b3c1fa0 | SIGNOFF PASS, 29 checks, record check included (runs/r23.rst) |
| 1.1 | 10389bd | r25, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of c392b41 | SIGNOFF PASS, 28 checks (runs/r25.rst). c392b41 holds run r23's `runs/signoff.csv`, so `make signoff` there fails the record check. 10389bd holds r25's and changes only documents and `runs/` after c392b41; `make signoff` was not run at 10389bd itself |
| 1.2 | 1ca8614 | r28, `make signoff SIGNOFF_RECORD=--record` at 4a069fa, on the build that 4fc31d9 began from an empty folder (runs/r28.rst) | SIGNOFF PASS, 28 checks; route correlation fails, so not signed off. 1ca8614 adds r28's `runs/signoff.csv` and the pending list to 4a069fa. At 1ca8614, `signoff run signoff/kittiwake_trq.toml` on r28's build gave SIGNOFF PASS, 29 checks, record check included; `make signoff` from an empty build folder was not run at 1ca8614 itself, and its flow inputs are 4a069fa's |
| 1.3 | bc755cb | r35, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of aa2ade5 (runs/r35.rst) | SIGNOFF PASS, 28 checks; route correlation fails, so not signed off. bc755cb adds r35's `runs/signoff.csv`, its record and documents to aa2ade5 and changes no flow input. `make signoff` was not run at bc755cb itself, and the detailed route did not repeat exactly between runs r33 and r35 of the same inputs, so a new run can differ from r35 in its figures |

On 216b493 (RTL 145664b, as in release 1.3), `signoff run
signoff/kittiwake_trq.toml --only lock,design,bench,coverage,mutants`
passes: every bench run, 100% of lines and branches, 27 of 30 and 20 of 20
mutants with the same three survivors; `make bench-groups` passes all twelve
runs at GROUPS 48; the test `merged_writeback_order` fails 35 of its 60
variants on RTL 229bef8 and none on 145664b. `make model` finds no error in
either protocol model. Run r35's sign-off ran the bench, coverage and mutants
again and passed.

Open in release 1.3 and on main:

- Route correlation on r35: 9 of 500 paths beyond 5% (mean -3.10%, mean of
  magnitudes 3.22%, worst +9.48%). Six ring paths of the miss queue are 5.0
  to 6.1% slower than estimated with no or one changed cell, `req_ready` is
  5.58% faster (the estimate's load on short nets is above extraction), and
  two paths of group-table entry 27 are 7.9 and 9.5% faster after the ECO
  took every cell of paths near a setup miss to SLVT (63 cells before its
  route). The tree stage's margin of 60 ps does not cover a loss of 65.2 ps.
  Listed in `signoff/pending`. Main now swaps one cell a path in each round;
  on r33's routed database that left only `req_ready` beyond 5% (runs/r35.rst).
  A refit of the layer RC on r35 and a new run were not done.
- The detailed route did not repeat between runs r33 and r35, whose inputs
  up to it are the same (30,424 and 30,267 violations in the first pass),
  though every earlier stage did.
- Global route puts 81 guides of 25 nets into the notch's gcell at its inner
  corner (r33's tree-stage database; r35's global route is r33's). The flow's
  own detailed route ended clean on both runs. The ECO's routes keep the
  grown M3 obstruction carried 0.1 um round that corner, since without it a
  VIA34 there was left as a violation in two trials.
- In runs r33 and r35 the head register of the miss queue is clocked about
  80 ps after the ring registers it feeds, and the tree stage inserted 1,595
  hold buffers (397 in run r28). The cause was not measured.
- The tree stage's design repair is left out because OpenROAD crashed in it
  (signal 11 in `dbNetwork::findFlatDbNet`) whenever make passed another set
  of variables; the crash itself was not traced.
- `make views-check-case` fails at FF only on the views of runs r25, r28,
  r33 and r35 (-60.0 ps at FF; at SS the `req_valid` paths stay above the
  block's worst setup slack), where the target expects a failure at both
  corners, so it exits with an error. `make views-check` passes on r35's
  views. doc/integration.rst gives r35's figures.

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

Sign-off figures are release 1.3's, from the sign-off command in run r35's
`make signoff` at commit aa2ade5 (runs/r35.rst). The project's own checks ran
in the same `make signoff` on r35's final database, each under its make
target.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +10.2 ps at sign-off | r35 (runs/r35.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +7.8 ps at FF, +26.0 ps at SS | r35 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r35 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r35 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 12.8% (6,423 of 50,273) | r35, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 50,273 (+4.7%); synthesis gave 45,012 cells | r35, `make check-cells` |
| clock cells from the clock-cell list | every buffer and inverter of the tree | met: 1,455 buffers and inverters, all on the list, and 139 clock gates | r35, `make check-cells` |
| starting utilization of the L | 54% | 55.37% of the core L in a 172.368 x 174.96 um box (57.58% at the end) | r35, `make check-floorplan` |
| die area | at most 30,158 um2 | 30,157.5 um2 (172.368 x 174.96 um) | r35 sign-off (goals) |
| global-route overflow | none | none | r35 |
| DRC, LVS, routing | no error beyond a stock block's | met | r35 sign-off |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 35.2 ps; 51.5 ps | r35 sign-off |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | met (electrical, 13 of 13) | r35 sign-off |
| power, IR drop | IR drop at most 2% (power has no limit) | 40.8 mW at TT; drop 0.93% at most | r35 sign-off |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 27 of 30 and 20 of 20 mutants (the three survivors are in doc/specification.rst); all twelve runs pass at GROUPS 48 (`make bench-groups`, at 216b493) | r35 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r35 sign-off |
| four-state control outputs after reset | no X | none (336 edges) | r35, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,192 to 1,193 flops shift on the final netlist | r35, `make check-scan` |
| route-estimate correlation | within 5% on 500 paths | not met: 9 of 500 beyond 5% (mean -3.10%, mean of magnitudes 3.22%, worst +9.48% at `u_group_table.g_entry[27].entry_state[2]`, 6 changed cells) | r35, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | not met at the tree stage: floorplan 427.6 ps against 470, placement 49.7 against 150, tree 65.2 against 60, global route 77.0 against 80 | r35, `make check-correlation` |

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
| `make eco` | the timing ECO on the routed block, which `make final` runs before the flow's finish: flavour swaps for setup and hold first (no new route), then edits for port skew and slew and, only for what swaps cannot mend, repair; the nets that these change are routed again and the block extracted again, in up to three rounds, and swaps run once more (`flow/eco.tcl`, `flow/eco_fixes.tcl`, `flow/vt_swap.tcl`) |
| `make views` | the hand-off views of the routed block, each written by the tool in an OpenROAD session of its own (`flow/views.tcl`): GDS, abstract LEF, netlist, SPEF, a timing model at the slow and at the fast corner, and an SDC for each mode and corner (`kittiwake_trq_func_slow.sdc`, `kittiwake_trq_func_fast.sdc`, `kittiwake_trq_shift_slow.sdc`, `kittiwake_trq_shift_fast.sdc`) whose port budgets are numbers against the clock pin that the corner's mean-arrival register gives, so that it reads without /opt/signoff/sdc.tcl; `make views-only` writes them from an existing database (`VIEWS_DB`, `VIEWS_GDS`) without running the flow (on run r25's final database, 4 min 25 s). The kit's SEQ files are read without the clock gates' falling-arc condition, as sign-off reads them, because with it no path to a gated register is timed in shift (runs/r13.rst) |
| `make views-check` | reads the views back in fresh sessions: the abstract LEF beside the kit's LEFs, both timing models and the netlist (cell name and every port), the GDS in KLayout, and the netlist with the SDC of each mode and corner and the SPEF, timed at that corner against the sign-off report of the same database (`VIEWS_REFERENCE`) within 1 ps; on run r35's views all eight slacks equal sign-off's within 0.001 ps (func setup +10.199 ps at SS, hold +7.785 ps at FF). Through run r21 the views had one SDC a mode, written at the slow corner, and fast-corner setup read up to 2.1 ps off sign-off (runs/r21.rst); `make views-check-case` must see the check fail at both corners on a copy whose func SDCs take `req_valid` 60 ps late (`tests/cases/views_late_request.sed`; on runs r25, r28, r33 and r35 it failed at FF only, a listed miss) |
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
