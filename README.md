# Cornerstone-DSE

Cornerstone-DSE is the degraded-scan engine of an analytics SSD controller. It
takes 4 KiB database pages from the flash back end on a 256-bit AXI4-Stream at
one beat per cycle, rebuilds the page of a failed die from the other 15 pages of
its stripe, tests every 64-byte row against eight programmable predicates
combined by a truth table, and returns the matching rows to the host DMA in page
order. It is built in ASAP7 at 1.125 GHz as an L-shaped top level, `dse_top`
(554 x 418 um), with two hardened partitions: `dse_lane`, placed four times, and
`dse_rebuild`.

![dse_top after placement](runs/dse_top_place.png)

**Status: not signed off.** The RTL, testbench, constraints and floorplan are
complete, and every level has been placed on the L floorplan with setup met at
SS in both modes. Clock trees, routing, GDS and the whole `signoff run` of each
level have not been done, and the RTL is not frozen. Open items stand in
`signoff/pending`. Figures below come from the commits that added the run
records under runs/ and from `signoff run --only bench` on the RTL of this
commit.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| ingest throughput, degraded stripes (die 0 failed) | at least 1.0 beat/cycle | 1.000 | bench `test=workload` |
| ingest-to-slot latency, lanes 0 to 3 | at most 6 cycles | 6, 6, 6, 6 | bench `test=workload` |
| bench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` |
| mutants caught (default draw) | 85% of 30, 70% of 20 | pass, 28 of 30 over all modules | `signoff run --only mutants` |
| setup WNS at SS, func, placed (lane, rebuild, top) | >= -45 ps at this stage | +122.7, +191.4, -0.01 ps | runs 02 and 04 |
| setup WNS at SS, shift, placed | >= -45 ps at this stage | +5,774, +5,788, +591 ps | runs 02 and 04 |
| placed utilization (lane, rebuild) | 52% when routed | 50.5%, 49.8% | run 02 |
| top global route overflow | 0 | 0 (spine at most 83% of tracks) | run 05 |
| SLVT share (lane, rebuild, top) | at most 28% | 7.5%, 0%, 1.8% | runs 02 and 04 |
| synthesized cells (lane, rebuild, top's own) | 22,000, 18,000, 12,000 estimated | 22,498, 18,224, 34,657 | run 01, and the CI synthesis of this commit for the top |
| setup and hold at SS and FF, routed, extracted | slack >= 0 | not run | |
| static IR drop | 1% partition, 2% top | not run | |
| flat timing across both levels | slack >= 0 | not run | |

Every timing figure rests on the typical-only SRAM model, so it is an
estimate. The top's placement (run 04) was made before each hub unit got its
own registered copy of the core reset. Its one failing path, the reset gate on
`result_tvalid`, was closed in that run by keeping the reset synchronizer near
its pin.

## Running it

The test command, which CI runs on every landing:

    make test

It runs the reference model's tests, `signoff run signoff/dse_top.toml --only
lock,design,bench,mutants`, the flow of `dse_lane` through placement with its
constraint and floorplan checks, and `signoff run --early` on every level (the
lane on its placement, the rebuild partition and the top on their synthesized
netlists, the top against port-only stubs of the partitions). It takes about
20 minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make model` | Murphi checks of the ordering protocol and the rebuild loop (outside CI) |
| `make lane-place rebuild-place top-place top-grt` | the implementation flow through the top's global route |
| `make fourstate` | four-state Icarus reset simulation of the top |
| `make scan-flush LEVEL=dse_lane` | shifts a pattern through every chain of a level |
| `make vt-mix` | SLVT share of each level |
| `make flat-timing` | timing of the top with the partitions' netlists and parasitics |

Each own check has a self-test target that must see it fail on a bad input
(`make fourstate-selftest`, `vt-mix-selftest`, `scan-flush-selftest`).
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
| doc/checks.rst | the project's own checks |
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
