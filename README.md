# Cornerstone-DSE

Cornerstone-DSE is the degraded-scan engine of an analytics SSD controller. It
takes 4 KiB database pages from the flash back end on a 256-bit AXI4-Stream at
one beat per cycle, rebuilds the page of a failed die from the other 15 pages of
its stripe, tests every 64-byte row against eight programmable predicates
combined by a truth table, and returns the matching rows to the host DMA in page
order. It is built in ASAP7 at 1.125 GHz as an L-shaped top level, `dse_top`
(554 x 418 um), with two hardened partitions: `dse_lane`, placed four times, and
`dse_rebuild`.

![dse_top after routing, run 32](runs/dse_top_route.png)

**Status: not signed off; the top is open only in ir ('tool:'). RTL
frozen.** The RTL is that of commit `27d9c72`, with four faults at the
top's ports mended. Its layout is run 32 (record in runs/32-long-nets.rst):
the partitions of run 29 and the top of run 31 from its global route, with
the ECO's long-net step (commit `87c84f2`) and a new detailed route.
Figures here come from run 32 unless they name another run.

- `dse_lane` and `dse_rebuild`: **SIGNOFF PASS** in run 31. Their layouts
  are run 29's, signed off again because their sign-off runs the top's
  bench on the mended RTL; run 32 did not change them.
- `dse_top`: run 32's whole sign-off, drc included, reads `SIGNOFF OPEN
  dse_top (not signed off): 28 passed; open: ir; not applicable: lock,
  frozen, antenna, rebuilt, record`.
  - ir (open, 'tool:', in `signoff/pending`): 2.39% (VDD) and 2.33% (VSS)
    against 2% at the lanes' terminals, as in runs 29 and 31, tried again
    with signoff 1.6d; the analysis takes each lane's whole current in on
    one line. `make ir-breakdown` stands in and holds the top's own cells
    to 0.93% and 1.38%.
  - slack: setup +10.9 ps at SS, hold +6.9 ps at FF.
  - electrical: no pin over the slew limit; the worst data pin reads
    247.3 ps at SS against 320 ps. Run 31's two pins over it (352.6 and
    324.0 ps on the repeater chain from the merge into the result stage)
    are gone, since the ECO buffers every signal net longer than 140 um.
  - Every other check passes: drc (471 of 2,352 windows), bench and
    gate-level simulation of the routed netlist (the 12 bench runs, with
    the abort race in `stripes`), coverage, mutants, power, clocks (worst
    register clock pin 43.0 ps at TT), routing and LVS.
- Own checks (`make checks`, run 32): flat timing passes (func setup +15.9
  ps at SS, hold +2.0 ps at FF) and port-register skew is at most 29.4 ps
  at SS. The four-state reset simulation, the scan flush of every chain (4,
  4 and 6), Vt mix, utilization and channel widths pass.

**Release 1.0: commit `45a5ca1`, not signed off**, from run 24 (record in
runs/24-release-1.0.rst): both partitions passed, and the top was open in
slack (setup -34.1 ps at SS), clocks (89.0 ps of clock slew at TT) and ir.
Its hand-off views (`make handoff`) come from run 24's routed database.
Run 26 (a run by hand of commit `110179a`, record in
runs/26-clock-centring.rst) took the commits after the release that close
those slack and clock misses through sign-off; run 29 is the first clean
run with them.

**Four faults mended.** Commit `1fd5bbf` changes the top's RTL
(`dse_tracker`, `dse_apb_regs`) to mend three faults at its ports (bench
runs `core_reset`, `map_change` and `settings_midstripe`), and commit
`27d9c72` (`dse_apb_regs`) mends a fourth, a COMMIT with ABORT lost behind
the acknowledgement of the load that it replaces (the abort race, which the
bench run `stripes` ends with). Each run fails before its mend and passes
after it, and all pass in the sign-off of runs 31 and 32 on the RTL and on
the routed netlist. The mends were laid out by new runs of the flow (runs
29 and 31, and run 32 from run 31's global route), not by an ECO of a
routed database. The route stage of `flow/scripts/eco.tcl`
(`DSE_ECO_STAGE=route`, an ECO of the routed database) is not used by
`make`; it was run on run 29's routed top at commit `2296e50` and stopped
(runs/29-fault-mends.rst). Run 27, the clean `make signoff` of the RTL
before the mends, was not finished: its folder was lost with the machine
that ran it (runs/27-clean-signoff.rst).

The outline is frozen with the *Cornerstone-DSE interface* ("Freeze"): a die
of 554 x 418 um with the notch from (332, 209), lanes of 158 x 150 um and a
rebuild partition of 102 x 179 um. Seven RTL changes were made after freeze.
The last two (commits `1fd5bbf` and `27d9c72`) mend four faults at the ports
of `dse_top`, each shown by a bench run that failed before it: the merge now
starts at the restart stripe after `rst_core_n` whatever the class of its
first page, a commit with ABORT is taken while another commit's load waits,
a stripe takes the generation in force when its opening page's first beat is
taken, and the load request stays low for four `clk_apb` cycles after a
commit write, so that an acknowledgement of a withdrawn request is never
taken for the new one's. The other five were each made for a miss in a report, and none changes a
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
| bench runs on RTL | all pass | 12 of 12 runs (16 of 16 items) | run 32 (sign-off's bench) |
| bench runs on the routed netlist | all pass | 24 of 24 (12 runs on the synthesized and on the routed netlist) | run 32 (sign-off's gatesim) |
| coverage of the top's RTL, lines and branches | 90% | 98.8%, 98.0% | run 32 |
| mutants caught, default draw (top) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two equivalent, see doc/checks.rst) | run 32, CI |
| mutants caught, `--seed 2` (top) | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | `signoff run --only mutants --seed 2` |
| mutants caught (lane, rebuild) | 26 of 30, 14 of 20 | 30/30 20/20, 27/30 18/20 | run 31 |
| setup slack at SS, func (lane, rebuild, top) | >= 0 | +48.9, +149.7, +10.9 ps | runs 31, 31, 32 |
| hold slack at FF, func (lane, rebuild, top) | >= 0 | +2.0, +5.8, +6.9 ps | runs 31, 31, 32 |
| clock slew at TT, register clock pins (top) | at most 60 ps | 43.0 ps; the partitions pass | run 32 |
| data slew, every pin (top) | at most 320 ps | 247.3 ps at SS (`u_merge.g_record[2].values_q[30]`); the partitions pass | run 32 |
| static IR drop (lane, rebuild) | at most 1% | 0.41%, 0.50% | run 31 |
| static IR drop at the top, bumps of the integration notes | at most 2% | 2.39% VDD, 2.33% VSS at the lanes' terminals (open, `tool:`), 0.93% and 1.38% at the top's own cells | run 32, `make ir-breakdown` stands in |
| routed utilization (lane, rebuild) | 52% | 53.1%, 52.7% | run 32, `make utilization` |
| router faults (lane, rebuild, top) | 0 | 0, 0, 0 | runs 31, 31, 32 |
| DRC markers beyond a stock block (lane, rebuild, top on sampled windows) | 0 | 0, 0, 0 | runs 31, 31, 32 |
| power at TT on the workload (lane, rebuild, whole top) | - | 85.3, 68.5, 431.9 mW | runs 31, 31, 32 |
| scan flush of every chain (lane, rebuild, top) | all chains | 4 of 4, 4 of 4, 6 of 6 | run 32, `make scan-flush` |
| flat timing, func setup at SS / hold at FF | >= 0 | +15.9 / +2.0 ps (shift: +226.9 / +2.0 ps) | run 32, `make flat-timing` (the flow's SPEF) |
| port-register skew, flat at SS (top clk_core and clk_apb, lane copies, rebuild copy) | at most 30 ps | 20.9, 21.2, 29.4, 27.4 ps (at most 22.6 ps at FF) | run 32, `make flat-timing` |
| synthesized cells (lane, rebuild, top's own) | 22,000, 18,000, 35,000 planned | 22,486, 18,216, 33,676 | runs 12, 18 (buffers and ties aside) |

Every timing figure rests on the typical-only SRAM model, so it is an
estimate. The top's DRC passes on the deck's sampled windows (471 of 2,352
in run 32).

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
| `make lane-final rebuild-final top-final` | each level from synthesis to GDS; the top takes an ECO with sign-off's constraints between global and detailed routing, for clock slew, data slew, nets longer than 140 um, setup and hold (`flow/scripts/eco.tcl`) |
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
