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

![Routed channel partition, run r07](runs/r07_channel_routed.png)

The design is **not signed off**. Both levels go to GDS from a clean build
(`make signoff VARIANT=r07`, run r07; the top rebuilt with wider repair
margins in run r08). The channel's sign-off run is OPEN: every check passes,
DRC and LVS among them, except one setup endpoint 4 ps short at the slow
corner and the mutant bar, both listed. The top's run (r08) passes timing in
every mode and corner, DRC, LVS, routing, IR drop, clocks, the bench,
coverage and mutants; its gate-level runs from a random start fail, with the
cause found in the channel's delay line. Every open item is in
`signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit 64b31c3 (`rtl/` has not changed
since). From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The outline is fixed with it: channel
1,253.28 x 952.56 um, die 2,970.72 x 1,980.72 um (5,884,165 um2), as the
specification derives in its floorplan section.

## Targets and results

Figures name the run that made them (records in `runs/`). r07 is
`make signoff VARIANT=r07` on commit bad815e; r08 is the top rebuilt on
commit 9ccc97a with r07's channel.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 composite sample per cycle | 1.0 | r07 sign-off, bench `test=workload` |
| Latency beyond delay and group delay | at most 31 cycles, equal for every carrier | 30, all four carriers | r07 sign-off, bench `test=latency` |
| Setup, slow corner, 5% OCV | no violation | channel -0.004 ns (1 endpoint, r07); top +0.049 ns (r08); flat -0.004 ns (the channel's endpoint, r07 with r08) | r07, r08 |
| Hold, slow and fast corners | no violation | channel +0.038 ns (r07); top +0.017 ns (r08); flat func +0.052 ns (r07 with r08) | r07, r08 |
| Partition utilization | 52% (routed) | 52.3% | r07 (`make check-floorplan-routed`) |
| Plain channels | at most 40 um | 37.80 um, both | r07 |
| Skew within a partition / across the block | 0.6 ns / 0.8 ns | 0.203 / 0.415 ns (slow), 0.085 / 0.128 ns (fast) | r08 (`make check-clocks`) |
| Insertion delay from partition pin / block root | 2.7 ns / 5.1 ns | 1.788 ns (from the top buffer at the pin, an upper bound) / 3.180 ns (slow) | r08 (`make check-clocks`) |
| Partition clock pins matched | within 150 ps | 26 ps slow, 15 ps fast | r08 (`make check-clocks`) |
| Scheduled offsets | within 150 ps of plan | worst 93 ps (SRAM `A_CLK`, fast) | r07 (`make check-clocks`) |
| Hold buffers | under 8% of cell area per level | channel 0.39% (r07), top 0.78% (r08) | `make check-hold-share` |
| Static IR drop | 3% per rail (2% channel, 1% top) | channel 0.119%, top 0.149% (137.6 mW with four channels) | r07 sign-off |
| Coverage | 90% lines and branches | 98.6% lines, 97.9% branches | r07 sign-off |
| Cells | about 84,000 planned | 139,314 synthesized: 31,016 per channel, 15,250 at the top (HB1 19 taps, ABC buffers included) | r04 |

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
lock,design,bench,mutants,coverage`, the channel's bench runs (the partition
bench among them), the channel through global placement with its
own checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), the floorplan and scan rule check,
`signoff run --early` on the placed channel and on the top's synthesized
netlist. CI (`.ci/run`) installs what these use and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | the self-checking top-level testbench (twelve runs), the partition bench of `mcc_channel` at its own ports (three runs), and the scan shift and four-state netlist benches |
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
| `make signoff` | every level from a clean build to GDS, both sign-off runs and the own checks (`VARIANT=` names the build) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make check-scan`, `make check-xprop`, `make check-static` | the project's own checks |
| `make ci` | the CI checks |
