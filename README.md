# Cornerstone-DSE

Cornerstone-DSE is the degraded-scan engine of an analytics SSD controller. It
takes 4 KiB database pages from the flash back end on a 256-bit AXI4-Stream at
one beat per cycle, rebuilds the page of a failed die from the other 15 pages of
its stripe, tests every 64-byte row against eight programmable predicates
combined by a truth table, and returns the matching rows to the host DMA in page
order. It is built in ASAP7 at 1.125 GHz as an L-shaped top level, `dse_top`
(554 x 418 um), with two hardened partitions: `dse_lane`, placed four times, and
`dse_rebuild`.

![dse_top after routing, release run (run 24)](runs/dse_top_route.png)

**Status: not signed off. RTL frozen.** Figures here come from the release
run of release 1.0 (run 24: `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit `45a5ca1`, record in runs/24-release-1.0.rst) unless
they name another run.

- `dse_lane` and `dse_rebuild`: **SIGNOFF PASS** (run 24, with the same
  views as run 22).
- `dse_top`: **SIGNOFF OPEN**, 25 checks pass and three are open, each with
  its row in `signoff/pending`:
  - slack: setup -34.1 ps at SS in 6 endpoints (the merge's `open_valid`
    into the result stage, +19.6 ps at the global-route ECO), hold
    -0.045 ps at FF on one scan link;
  - clocks: clock slew 89.0 ps at TT against 60 ps on 13 register clock
    pins; port-register skew passes;
  - ir: 2.39% (VDD) and 2.33% (VSS) against 2% at the lanes' terminals, a
    'tool:' row (the analysis takes each lane's whole current in on one
    line); `make ir-breakdown` stands in and holds the top's own cells to
    0.93% and 0.91%.
- Own checks (`make checks`): Vt mix, utilization and channel widths pass.
  Flat timing fails with the same setup and hold, and puts port-register
  skew within 30 ps at every level (the top's `clk_core` registers 23.1 ps,
  `clk_apb` 23.4 ps, lane copies 29.4 ps, rebuild copy 27.4 ps at SS). The
  four-state reset simulation failed (Icarus could not compile the result
  stage's reads) and the top's scan flush stopped for want of a clock gate
  model; both are fixed after the release (the four-state simulation passes
  on the top's RTL; the scan flush writes a model for every clock gate and
  passes all 6 chains of the release's routed top).

**Release 1.0: commit `45a5ca1`, not signed off**, for the open items
above. Its hand-off views (`make handoff`) come from run 24's routed
database.

**After the release (main).** Commits after the release register the
merge's head-lane select in eight copies, assign the global route's layers
by resistance, move the tree builder's clock buffers to the middle of their
loads, and repair hold to 15 ps at the global-route ECO. Run 26 routed the
top with them from commit `110179a` on run 22's partitions (a run by hand,
not a clean `make signoff`; record in runs/26-clock-centring.rst). Its
top sign-off passes slack (setup +5.7 ps at SS, hold +4.0 ps at FF) and
clocks (worst register clock pin 53.3 ps at TT), and every check of `make
checks` passes, flat timing among them (setup +29.4 ps at SS, hold +2.0 ps at FF,
port-register skew at most 29.4 ps). The checks that its first sign-off
did not reach (stopped by the kernel's out-of-memory killer) were run
again on the same database, with sign-off runs of its own partitions:
power, routing, LVS, DRC and levels pass, and ir is open only on its
'tool:' row, at the release run's figures (2.39% VDD, 2.33% VSS).

**Three faults mended (main).** Commit `1fd5bbf` changes the top's RTL
(`dse_tracker`, `dse_apb_regs`) to mend three faults at its ports (listed
below with the other changes after freeze), and the
bench has a failing test for each (runs `core_reset`, `map_change` and
`settings_midstripe`, 12 of 12 passing after the mend). Its layout and
sign-off is run 29, a clean `make signoff SIGNOFF_FLAGS=--record` of that
commit in its own folder (record in runs/29-fault-mends.rst), which is
longer than a working session. When these results were landed, both
partitions were **SIGNOFF PASS** in it with run 22's figures, and the top
had passed its global route with no overflow and its ECO at setup +20.2 ps
(SS) and hold +14.9 ps (FF) by the flow's own timing, and was in detailed
routing. Every figure of the top above
and in the table below comes from the RTL before the mends, until run 29
has finished. Run 27, the clean `make signoff` of the RTL before the
mends, was not finished: its folder was lost with the machine that ran it
(runs/27-clean-signoff.rst).

The outline is frozen with the *Cornerstone-DSE interface* ("Freeze"): a die
of 554 x 418 um with the notch from (332, 209), lanes of 158 x 150 um and a
rebuild partition of 102 x 179 um. Six RTL changes were made after freeze.
The last (commit `1fd5bbf`) mends three faults at the ports of `dse_top`,
each shown by a bench run that failed before it: the merge now starts at the
restart stripe after `rst_core_n` whatever the class of its first page, a
commit with ABORT is taken while another commit's load waits, and a stripe
takes the generation in force when its opening page's first beat is taken.
The other five were each made for a miss in a report, and none changes a
port or the function at the ports. The result port now leaves from a two-entry result stage beside its
pins, so `result_tready` reaches three flops there and a copy of them beside
the merge instead of 300 flops (run 16's sign-off: -57.2 ps from
`result_tready`), and each lane's crossbar gate opens on any rebuilt beat
(run 18: -69.5 ps from the rebuild partition's `rebuilt_lane`). After the
release commit, the merge registers its head-lane select in eight copies a
cycle ahead (run 23's sign-off: -19.5 ps into the result stage, 205 ps of
it in the select's buffer tree), and reads the result stage and the select
copies through constant-index multiplexers with the same logic, which the
four-state simulation's Icarus needs (run 24). With the first
three, run 18's second trial reached global route with no overflow, the
flow's setup and hold met, 9,001 hold cells in the database, and sign-off's
constraints 5.6 ps short at SS in 11 result outputs (run 16's sign-off:
-57.2 ps in 503 endpoints). Runs 19 to 21 routed the top with the result stage. Run 20's
setup misses came from the tree's balance, which took the routed trunk to be
20 to 40 ps slower than it is. Run 21 estimates the trunk's wires as they
were routed, which took the setup misses from 19 endpoints to 9 and from -29.6 to -26.2 ps (run 21's record).
Run 23 puts the top on the partitions of run 22, whose lower insertion delay
lowers the top's tree target from 443.6 to 423.1 ps, and repairs hold to
10 ps at the global-route ECO. Its hold passes and its setup misses fall to
-19.5 ps, but those paths still lose about 40 ps between the global route's
estimate and the routed wires (run 23's record).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| ingest throughput, degraded stripes (die 0 failed) | at least 1.0 beat/cycle | 1.000 | bench `test=workload` |
| ingest-to-slot latency, lanes 0 to 3 | at most 6 cycles | 6, 6, 6, 6 | bench `test=workload` |
| bench runs on RTL | all pass | 16 of 16 | run 24 (sign-off's bench) |
| coverage of the top's RTL, lines and branches | 90% | 98.5%, 97.5% | run 15, CI (run 24's sign-off: coverage passes) |
| mutants caught, default draw (top) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two equivalent, see doc/checks.rst) | run 24, CI |
| mutants caught, `--seed 2` (top) | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | `signoff run --only mutants --seed 2` |
| mutants caught (lane, rebuild) | 26 of 30, 14 of 20 | 30/30 20/20, 27/30 18/20 | run 12 |
| setup slack at SS, func (lane, rebuild, top) | >= 0 | +48.9, +149.7, -34.1 ps (top open) | run 24 |
| hold slack at FF, func (lane, rebuild, top) | >= 0 | +2.0, +5.8, -0.045 ps (top open) | run 24 |
| clock slew at TT, register clock pins (top) | at most 60 ps | 89.0 ps on 13 pins (open); the partitions pass | run 24 |
| static IR drop (lane, rebuild) | at most 1% | 0.41%, 0.50% | runs 22, 24 |
| static IR drop at the top, bumps of the integration notes | at most 2% | 2.39% VDD, 2.33% VSS at the lanes' terminals (open, `tool:`), 0.93% and 0.91% at the top's own cells | run 24, `make ir-breakdown` stands in |
| routed utilization (lane, rebuild) | 52% | 53.1%, 52.7% | run 22 (run 24: `make utilization` passes) |
| router faults (lane, rebuild, top) | 0 | 0, 0, 0 | run 24 |
| DRC markers beyond a stock block (lane, rebuild, top on sampled windows) | 0 | 0, 0, 0 | run 24 |
| power at TT on the workload (lane, rebuild, whole top) | - | 85.3, 68.5, 431.9 mW | run 24 |
| scan flush of every chain (lane, rebuild, top) | all chains | 4 of 4, 4 of 4, 6 of 6 (the top's with the check as fixed after the release; it failed in the release run for want of a clock gate model) | run 24, `make scan-flush` |
| flat timing, func setup at SS / hold at FF | >= 0 | -34.1 / -0.045 ps (shift: +246.8 / -0.045 ps) | run 24, `make flat-timing` (the flow's SPEF) |
| port-register skew, flat at SS (top clk_core and clk_apb, lane copies, rebuild copy) | at most 30 ps | 23.1, 23.4, 29.4, 27.4 ps (top clk_core 22.0 ps at FF) | run 24, `make flat-timing` |
| synthesized cells (lane, rebuild, top's own) | 22,000, 18,000, 35,000 planned | 22,486, 18,216, 33,676 | runs 12, 18 (buffers and ties aside) |

Every timing figure rests on the typical-only SRAM model, so it is an
estimate. The top's DRC passes on the deck's sampled windows (471 of 2,352
in run 24).

## Running it

The test command, which CI runs on every landing:

    make test

It runs the reference model's tests, `signoff run signoff/dse_top.toml --only
lock,design,bench,mutants,coverage,faults`, the flow of `dse_lane` through placement with its
constraint and floorplan checks, and `signoff run --early` on every level (the
lane on its placement, the rebuild partition and the top on their synthesized
netlists, the top against port-only stubs of the partitions). It also
regenerates the top's floorplan from the frozen outline and compares it with
the record of the flow's floorplan, checks the ingest pin order against its
table, and runs the hand-off script on missing views. It takes about 25
minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make model` | Murphi checks of the ordering protocol and the rebuild loop (outside CI) |
| `make lane-final rebuild-final top-final` | each level from synthesis to GDS; the top takes a timing ECO with sign-off's constraints between global and detailed routing (`flow/scripts/eco.tcl`) |
| `make handoff` | GDS of the assembled engine, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of every level in build/handoff, with a manifest of sizes and checksums (`make handoff-collect` takes the views already built) |
| `make pictures` | placement and routing pictures of every level in runs/ |
| `make top-triage TRIAGE_STAGE=5_1_grt` | setup misses of the top at a stage, grouped by unit, with sign-off's constraints |
| `scripts/unit_sizes.sh` | cells and flops of each unit of the top's own logic |
| `make signoff` | every level from a clean checkout to GDS, with `signoff run` of each level as soon as its views exist and the own checks beside the top's; `SIGNOFF_FLAGS=--record` records the figures. Started again in the same folder after a stop, it goes on from the last finished flow step and runs the sign-off runs and own checks again whole |
| `make utilization channels` | routed utilization of each partition and the top's channel widths |
| `make fourstate` | four-state Icarus reset simulation of the top |
| `make scan-flush LEVEL=dse_lane` | shifts a pattern through every chain of a level |
| `make vt-mix` | SLVT share of each level |
| `make flat-timing` | timing of the top with the partitions' netlists and parasitics |
| `make ir-breakdown` | splits the top's IR drop of its sign-off run into the partitions' terminals, the top's cells near them and the top's cells elsewhere, and fails where a partition carries no power |

Each own check has a self-test target that must see it fail on a bad input
(`make fourstate-selftest`, `vt-mix-selftest`, `scan-flush-selftest`,
`utilization-selftest`, `channels-selftest`, `flat-timing-selftest`,
`flat-timing-skew-selftest`, `ir-breakdown-selftest`, `ir-breakdown-power-selftest`). Flat timing also reports the clock insertion
delay and skew at each level's port registers, and holds the skew to the
30 ps that the port budgets allow for.
doc/checks.rst describes them.

## Tools

The project needs these installed tools, and installs nothing else but pytest:

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts (in `$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
  Yosys with read_slang, Verilator 5, Icarus Verilog and KLayout.
- rumur, for `make model` only (`apt-get install rumur`).
- Python 3 with pytest.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification's structure, derived sizes and margins, floorplan and clocking |
| doc/interface.rst | ports, registers, resets and behaviour at the ports |
| doc/design_review.rst | review cases with their fixes and covering runs |
| doc/budgets.rst | outline, partition sizes, spine and strip, port budgets |
| doc/protocol_model.rst | what the Murphi models check and leave out |
| doc/checks.rst | the project's own checks and their known weaknesses |
| doc/integration.rst | hand-off views, clocks and insertion delay, resets, scan, bump map, ingest pins and open items for chip integration |
| doc/ingest_pin_order.rst | every ingest pin with its layer and position, generated from the routed top |
| runs/README.rst | run table and run records |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, SRAM and clock-gate models |
| model/ | Python reference model |
| murphi/ | protocol and pipeline models |
| flow/ | ORFS configurations, hooks, constraints by mode, floorplan script and outline |
| signoff/ | sign-off configurations, the specification's limits, `signoff/pending` |
| designs/ | design descriptions for sign-off, written by scripts/design_files.py |
| runs/ | run table, run records and layout pictures |
| tests/ | model tests and the own checks' inputs |
