# Turracher-MCC

Turracher-MCC is the four-carrier downlink delay-alignment and combiner block
of a distributed antenna remote unit, in IHP SG13G2 at 122.88 MHz. Four
carriers arrive interleaved on one 32-bit sample port at 30.72 MS/s each.
Every carrier runs through its own channel partition: a 1,024-sample delay
line in two SRAMs, a cubic Farrow fractional delay, two half-band
interpolators to 122.88 MS/s and an NCO mixer. The top sums the four into one
composite sample per cycle, and a timing estimator with a shared
proportional-integral loop steers each carrier's delay against the fronthaul
time reference. The block is one top, `mcc_top`, holding four copies of one
hardened partition, `mcc_channel`, with 12 SRAM macros in all.

![The whole block from the top's GDS with the four channels merged, run r10 (SRAMs in blue)](runs/r10_block_gds.png)

The design is **signed off**: `make signoff VARIANT=r10`, run on a clean clone
(run r10), rebuilt both levels to GDS, passed each routed level through the
ECO stage, and gave SIGNOFF PASS for `mcc_channel` and for `mcc_top`, and
every check of the project's own passed. The list of open items,
`signoff/pending`, is empty. At a release (`signoff run --release`) the
channel's mutant bar would count the top-level bench alone, which catches 25
of the 30 drawn channel mutants, one short; the design review lists it.

RTL freeze: the RTL was frozen at commit 64b31c3. Since then one change was
made, with its reason in the commit: the Farrow's clock gates stay open while
the channel is unlocked (347547c), because the gate-level runs from a random
start failed. The outline is fixed with the freeze: channel 1,253.28 x 952.56
um, die 2,970.72 x 1,980.72 um (5,884,165 um2), as the specification derives
in its floorplan section.

## Targets and results

Figures name the run that made them (records in `runs/`). r10 is
`make signoff VARIANT=r10` on a clean clone of commit f15601f, with the ECO
script of 18e5418 taken in before its first ECO step. Its sign-off runs read
the variant `r10_eco` of both levels.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 composite sample per cycle | 1.0 | r10 sign-off, bench `test=workload` |
| Latency beyond delay and group delay | at most 31 cycles, equal for every carrier | 30, all four carriers | r10 sign-off, bench `test=latency` |
| Setup, slow corner, 5% OCV | no violation | channel +0.366 ns, top +0.196 ns, flat +0.196 ns (func), +5.078 ns (shift) | r10 |
| Hold, slow and fast corners | no violation | channel +0.051 ns, top +0.004 ns (shift, fast), flat +0.066 ns (func, fast), +0.018 ns (shift, fast) | r10 |
| Partition utilization | 52% (routed) | 51.9% (limit band 50 to 54%) | r10 (`make check-floorplan-routed`) |
| Plain channels | at most 40 um | 37.80 um, both | r10 |
| Skew within a partition / across the block | 0.6 ns / 0.8 ns | 0.264 / 0.403 ns (slow), 0.110 / 0.142 ns (fast) | r10 (`make check-clocks`) |
| Insertion delay from partition pin / block root | 2.7 ns / 5.1 ns | 1.797 ns (from the top buffer at the pin, an upper bound) / 3.226 ns (slow) | r10 (`make check-clocks`) |
| Partition clock pins matched | within 150 ps | 30 ps slow, 14 ps fast | r10 (`make check-clocks`) |
| Scheduled offsets | within 150 ps of plan | worst 82 ps (SRAM `A_CLK`, fast) | r10 (`make check-clocks`) |
| Hold buffers | under 8% of cell area per level | channel 0.42%, top 0.81% | r10 (`make check-hold-share`) |
| Static IR drop | 3% per rail (2% channel, 1% top) | channel 0.093%, top 0.168% (157.5 mW with four channels) | r10 sign-off |
| Coverage | 90% lines and branches | channel 98.4% / 97.1%, top 98.6% / 97.9% | r10 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | channel 27 / 14 (with the partition bench), top 26 / 15 | r10 sign-off |
| Cells | about 84,000 planned | 138,870 synthesized: 30,905 per channel, 15,250 at the top (HB1 19 taps, ABC buffers included) | r10 sign-off |

## The project's own checks

Each was seen to fail once on a bad input; run r07's record gives the input
and the failure for those added in the first full pass.

| Check | What it holds | Seen failing on |
|---|---|---|
| `model/selftest.py` | the model against the filter, Farrow and NCO properties | an expected delay one sample off |
| `flow/check_floorplan.tcl` | placed utilization band, SRAM orientation and halos, pin edge, routing layers, scan flops, every scan chain traced from `scan_out` to `scan_in` | the unstitched CI channel of ce3773b (chains through tie cells), 54.7% utilization |
| `make ci-place` checks | unconstrained endpoints, SDC names that match nothing, macro legality, supply connection | 1,112 floating scan pins on a stand-in; a port name that does not exist in the shift SDC |
| `make check-scan` | a pattern flushed through all 20 chains of the final netlists, every scan flop on a chain | a channel netlist with one flop cut out of each chain (12,467 of 12,471) |
| `make check-xprop` | Icarus four-state run: `out_valid` and the AXI control outputs known after reset | no reset applied (`s_axil_bvalid` unknown in 400 of 400 cycles) |
| `make check-flat-timing` | setup and hold across the hierarchy, both modes, slow and fast | a missing SPEF; a top without its clock tree (-35.2 ns) |
| `make check-clocks` | skew, insertion delays, channel pin match, every scheduled pin against its column, clk_cfg against clk_core | the schedule tolerance tightened to 50 ps (14 failures) |
| `make check-floorplan-routed` | routed channel utilization, plain channel widths | the placed channel (47.0%) |
| `make check-hold-share` | hold-buffer share of cell area per level | the limit tightened to 0.1% |
| `make skew-schedule` | the skew schedule report for chip integration: every scheduled pin by name, planned against achieved offset at the slow and fast corner, per-level skew and insertion, hold-buffer share; fails on a pin outside 150 ps, a pin missing or extra against the RTL's registers | a 1 ps tolerance (18 figures); a wrong plan; a missing register |
| `make check-handoff` | the hand-off set read in a fresh OpenSTA session per level, mode and corner: no unmatched constraint name, no unannotated net, no Liberty view missing arcs, worst setup and hold within 5 ps of sign-off's | the top's typical view without the channel's arcs (before the top read the channel's typical view) |

## Required tools

The project uses the tools installed on the build machine: the sign-off
command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Test command

```
make ci
```

runs the model self-test, `signoff run signoff/mcc_top.toml --only
lock,design,bench,mutants,coverage`, `signoff run signoff/mcc_channel.toml
--only lock,design,bench` (the channel's own bench, twelve runs, is its
design's bench), the channel through global placement with its own checks
(unconstrained endpoints, constraints that match nothing, macro legality,
unconnected supplies), the floorplan and scan rule check, and `signoff run
--early` on the placed channel and on the top's synthesized netlist.
CI (`.ci/run`) installs what these use and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | the self-checking top-level testbench (twelve runs, three of them chaining a second test), the bench of `mcc_channel` at its own ports (twelve runs), and the scan shift and four-state netlist benches |
| `checks/` | the project's own checks of the netlists and the routed design |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated vectors of the bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and the project's hooks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Make targets

| Target | Does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make channel-place`, `make top-place` | the flow through placement |
| `make channel-final`, `make top-final` | the flow to GDS |
| `make channel-eco` | timing ECO on the routed channel against sign-off's parasitics, into the variant `CHANNEL_VARIANT_eco` |
| `make channel-abstract`, `make top-abstract` | LEF and timing views, one corner a session |
| `make signoff` | every level from a clean build to GDS through its ECO stage, sign-off of both levels whole and under `--release`, the own checks and the hand-off set with its check (`VARIANT=` names the build) |
| `make handoff` | GDS (the top with the channels merged), LEF, Liberty per corner, netlists, SPEF per corner, stand-alone SDC per mode and corner, and the skew schedule of both levels into `build/handoff/`, with `MANIFEST.tsv` |
| `make top-eco` | the same ECO on the routed top, into `TOP_VARIANT_eco` |
| `make check-scan`, `make check-xprop`, `make check-static` | the project's own checks |
| `make skew-schedule` | the skew schedule report, `build/checks/static/skew_schedule.rst` |
| `make check-handoff` | the hand-off set in a fresh OpenSTA session against sign-off |
| `make block-picture` | the picture of the whole block from the top's GDS |
| `make ci` | the CI checks |
