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

![The whole block from the top's GDS with the four channels merged, run r17 (SRAMs in blue)](runs/r17_block_gds.png)

## Mainline: marker path and reference window repaired (run r32, not signed off)

The mainline (commit 124c068 and later) repairs four faults of the RTL. The
time reference now judges a pulse by the count it replaces, so the window
reaches `REF_WINDOW` cycles either side of the expected wrap and a reference
locks with a window of 0. The delay line keeps every unread marked address
(a valid bit and an offset for each aligned block of 16 addresses, held in
write order, and a lapped entry), the channel carries two markers in flight
with a `mu` each, and a marker follows its sample's lock and output
conditions. Every marker at least 16 periods from the last now leaves with
its sample at every delay and delay step. Each fault has a bench test that
fails on the earlier RTL (top runs `ref_window_zero`, `ref_window_edges`,
`marker_spacing`, `relock_marker`; channel runs `marker_constant`,
`marker_long`, `marker_step_down`, `marker_drop`), and the channel run
`marker_lapped` fails on a store that drops either of two unread markers in
one block.

The marker store cost the channel its utilization target in r28 to r30.
Commit 43cda92 takes it back: the half-band history registers lose an
enable that their clock gate already gave them, and the marker store is
kept in write order, so that only its newest entry needs load logic. Commit
220a936 reads the estimator's capture clocks again after global routing,
where two trunk nets of the top's register tree detoured round the spine
and made carrier 0's captures late. Commit 9f78287 makes the timing ECO
read the extracted parasitics before its constraints, baf13d4 gives the
top's ECO result a second antenna pass for the cells that the timing stage
adds, and b202d14 makes the clock check take each scheduled register back
by its planned offset, as the insertion target says.

Run r32, `make signoff VARIANT=r32 SIGNOFF_OUT=build/signoff/r32` on a clean
clone of commit d84cdd6, laid out both levels again without a stop and is
the mainline's last complete run (record `runs/r32_mainline_layout.rst`).
The design is **not signed off**: the channel misses release 1.2's own
cell-area goal, so both levels read SIGNOFF OPEN whole and FAIL under
`--release`, and `signoff/pending` lists that miss and the top's `levels`
item that follows from it. Every other sign-off item and every own check in
`make signoff` passed.

| Item | r31 (220a936) | r32 (d84cdd6) | Target |
|---|---|---|---|
| Channel sign-off, whole / `--release` | OPEN / FAIL on `goals` only | OPEN / FAIL on `goals` only (cell area 475,966 um2 against release 1.1's 463,601) | PASS |
| Top sign-off, whole / `--release` | OPEN / FAIL on `levels` only | OPEN / FAIL on `levels` only (the channel's verdict) | PASS |
| Channel setup / hold | +0.089 / +0.040 ns | +0.089 / +0.040 ns | no violation (+0.050 / +0.020 ns kept) |
| Top setup / hold | +0.042 / +0.031 ns | +0.120 / +0.028 ns | no violation (+0.050 / +0.020 ns kept) |
| Flat setup / hold (fast, func / shift) | +0.042 / +0.031 / +0.033 ns | +0.094 / +0.028 / +0.031 ns | no violation (+0.050 / +0.020 ns kept) |
| Channel utilization, routed | 53.6% | 53.6% | 52% (band 50 to 54%) |
| Channel skew, slow / fast | 0.526 / 0.223 ns | 0.526 / 0.223 ns | 0.6 ns |
| Block skew, slow / fast | 0.679 / 0.300 ns | 0.683 / 0.301 ns | 0.8 ns |
| Channel insertion, slow, without scheduled offsets | 2.714 ns with them (check before b202d14) | 2.512 ns | 2.7 ns |
| Channel clock pins matched, slow | 0.089 ns | 0.089 ns | within 0.150 ns |
| Estimator capture offsets, slow / fast | +0.086 / -0.060 ns | +0.087 / -0.059 ns | within 0.150 ns of plan |
| Block power, typical corner | 124.54 mW (channel 26.315 mW) | 124.54 mW (channel 26.315 mW) | at most 173.0 mW |
| Stricter antenna deck | one gate at 200.1 (limit 200) | no marker | no marker |
| Scan flush, four-state run | passed | passed | pass |
| Hand-off set and its check | made; 12 sessions passed | made; `make check-handoff` passed its 12 sessions | made, check passes |
| Kit's full DRC, density aside (report) | not run | channel 1,536 markers, all `metal1_pin_Offgrid` inside the kit's SRAMs; top 6,144, the same kind, all inside the SRAMs (`runs/r32_drc_extra_channel.rst`, `runs/r32_drc_extra_top.rst`) | for chip integration |

With the channel's goal listed in `signoff/pending`, both levels read SIGNOFF
OPEN in r32's whole runs; under `--release`, where pending rows do not
stand, they fail on the same items. The density of r32's block GDS is in
`runs/r32_density.rst` (13 rules below their limits without fill, as
before). The back-off ECO's scripts and patch (`eco/out_shift.patch`, `make
eco-source` to `make eco-top`) are outside the build and CI and run at
commit ee8af0b, release 1.1.

![The whole block from the top's GDS with the four channels merged, run r32 (SRAMs in blue)](runs/r32_block_gds.png)

## Release 1.2 (in progress, not signed off)

The mainline is release 1.2's: release 1.1's composite back-off
(`OUT_SHIFT` in `CONTROL` bits 25:24) is in the RTL, model, bench and
specifications, and the RTL and flow add the power recovery of the plan
(*Turracher-MCC design specification*, sections *Power*, *Gates* and *Spare
cells*): clock trees of `sg13g2_buf_4` under an `sg13g2_buf_8` root, clock
gates on the half-bands, the NCO's request fields, the mixer and the top's
configuration, transfer, estimator and loop registers, and spare cells at
both levels. Release 1.2 is **not signed off**: no clean `make signoff` run
of it has passed yet, and `signoff/pending` lists what is open.

| Item | Release 1.1 (r17) | r24 (top failed) | r26 (top failed) | Target |
|---|---|---|---|---|
| Block power, typical corner, bench workload | 192.5 mW | 121.82 mW | 122.51 mW | at most 173.0 mW |
| Channel power | 40.50 mW | 25.775 mW | 25.778 mW | at most 30.0 mW (plan 27.7) |
| Top's own power | 30.52 mW | 18.72 mW | 19.40 mW | plan 21.4 mW |
| Channel cell area | 463,601 um2 | 453,497 um2 | 453,524 um2 | at most 463,601 um2 |
| Top cell area | 368,936 um2 | 357,408 um2 | 355,798 um2 | at most 368,936 um2 |
| Channel setup / hold | +0.166 / +0.049 ns | +0.061 / +0.038 ns | +0.041 / +0.038 ns | +0.050 / +0.020 ns |
| Top setup / hold | +0.076 / +0.055 ns | +0.098 / +0.030 ns | +0.192 / +0.029 ns | +0.050 / +0.020 ns |
| Channel sign-off, whole / `--release` | PASS / PASS | PASS / PASS | PASS / PASS | PASS |
| Top sign-off, whole / `--release` | PASS / PASS | FAIL / FAIL (antenna, clocks) | FAIL / FAIL (electrical) | PASS |
| Spare cells | none | 22 clusters of 14 in the channel (308 cells), 12 at the top (168) | as r24 | about 1% a level |

Power is sign-off's `power_mw` at the typical corner on the bench's
workload; the block's figure counts each channel with its own run's power.
r19 (commit b1d2c11) failed on the spare cells' clock pins and supplies and
on 37 gated clock pins over the 150 ps clock slew limit (record
`runs/r19_first_gated_run.rst`); r23 stopped in the top's antenna ECO
(record `runs/r23_release_1_2_attempt.rst`). r24 (commit 60d7599) ran
`make signoff` to its end: the channel passed whole and under `--release`,
and the top failed on an antenna net that its ECO had rerouted, on 241 ps of
clock slew at gated leaves whose driver sat up to 620 um from its registers,
and in the own checks on the stricter antenna deck and the block's clock
skew (1.53 ns), from a slew buffer that had put the channels' trunk behind
the top's delay stages (record `runs/r24_release_1_2_attempt.rst`). r26
(commit f995f02) carries the fixes: the top's clocks and antenna items
passed, and the top's sign-off failed only on the slew of one net, an
`sg13g2_o21ai_1` driving 897 um that the timing ECO could not size up, and
the channel's setup fell to +0.041 ns, under the +0.050 ns target, when the
antenna ECO ran after the timing ECO (record
`runs/r26_release_1_2_attempt.rst`). Commit 79aaa29 runs the antenna ECO
ahead of the timing ECO at both levels and lets the timing ECO buffer a
driver with no stronger size, and 364787a lets the top's shift-mode hold
repair keep 0.06 ns, for r26's flat shift hold of +0.006 ns; both are in
the mainline's runs r28 to r32, of which the section above gives r31 and r32. The power breakdown of release 1.1 that the
plan is built on is record `runs/r18_power_breakdown.rst`. Releases 1.1 and 1.0 are rebuilt from their
own commits:

```
git checkout ee8af0b && make signoff VARIANT=r17 SIGNOFF_OUT=build/signoff/r17   # release 1.1
git checkout 193df97 && make signoff VARIANT=r14 SIGNOFF_OUT=build/signoff/r14   # release 1.0
```

Release 1.2 is built and signed off with `make signoff VARIANT=rNN
SIGNOFF_OUT=build/signoff/rNN` on a clean clone of the mainline.

The last signed-off release is **1.1**. Release 1.1 adds a
programmable back-off of the composite output, `OUT_SHIFT` in `CONTROL`
bits 25:24, made as a functional ECO on release 1.0's routed top. Run r17,
`make signoff VARIANT=r17` on a clean clone of commit ee8af0b, rebuilt
release 1.0's databases, ran the ECO on its routed top, and gave SIGNOFF
PASS for `mcc_channel` and for the ECO's top (`signoff/mcc_top_eco.toml`),
both whole and under `signoff run --release`. Every check of the project's
own passed on the ECO's database, every hold slack kept at least
+0.020 ns, and `make check-handoff` read the new views back within
0.05 ps of sign-off. `signoff/pending` was empty at that release. The run took
1 hour 40 minutes (record: `runs/r17_release_1_1.rst`).

The run before it, r16 (commit 6fb3759), passed every sign-off and own check
but left flat shift-mode hold at +0.018 ns, under the +0.020 ns kept in every
mode and corner (record: `runs/r16_release_1_1.rst`). r17 adds the level's
own timing ECO stage on the back-off top, whose shift-mode hold repair added
one buffer.

## Release 1.1

| Item | Value |
|---|---|
| Release | 1.1: composite back-off (`OUT_SHIFT`), a functional ECO on release 1.0 |
| Commit | ee8af0b |
| Run | r17, `make signoff VARIANT=r17 SIGNOFF_OUT=build/signoff/r17` on a clean clone, exit status 0 |
| Databases | channel `r17_eco` (release 1.0's, rebuilt), top `r17_eco_backoff_eco` (the ECO on release 1.0's top `r17_eco`, then its timing ECO stage) |
| The change | `eco/out_shift.patch` at ee8af0b (RTL, model, bench, specifications), applied by `make eco-source` to a copy in `build/eco/src`; the plan in the *Composite back-off ECO* document (`doc/eco_out_shift.rst`) |
| Interface specification | `doc/interface.rst`, section *Composite back-off*, since the patch was folded into the mainline |
| ECO | `make eco-top`: synthesis of the patched copy, `flow/scripts/eco_cones.py`, `flow/scripts/functional_eco.tcl`, the level's timing ECO stage and antenna ECO, and the views |
| Sign-off | `signoff/mcc_top_eco.toml` (same locked limits, `[frozen]` on release 1.0's top, the ECO's own goals); the channel's is release 1.0's |
| Hand-off set | `build/handoff/`, listed with checksums in `runs/r17_handoff_manifest.tsv` |
| Skew schedule | `runs/r17_skew_schedule.rst` |
| Integration notes | `doc/integration.rst`, section *Release 1.1* |

The ECO copied 1,303 cells of changed cones, 8 new flops and 8 ties from a
synthesis of the patched RTL into the routed top, and removed the 829 cells
of the old cones that then drove nothing; the timing ECO stage added one
hold buffer and the antenna step 4 diodes. Sign-off's frozen check found
1,578 cells added, 829 removed, none moved or resized, 3,212 nets rerouted,
and ports, pins, pin order and outline unchanged. Its equivalence check
proved the routed top equal to the patched netlist, and its `rtl` check
passed against the patched RTL. Six trials on r14's top came first (record
`runs/t15_eco_trials.rst`).

## Release 1.0

Release 1.0 was signed off by run r14, `make signoff VARIANT=r14` on a clean
clone of commit 193df97: SIGNOFF PASS for `mcc_channel` and `mcc_top`, both
whole and under `--release`, every own check passed, in 2 hours 11 minutes
(record: `runs/r14_release_1_0.rst`).

| Item | Value |
|---|---|
| Release | 1.0 |
| Commit | 193df97 |
| Run | r14, `make signoff VARIANT=r14 SIGNOFF_OUT=build/signoff/r14` on a clean clone, exit status 0 |
| Databases | variant `r14_eco` of both levels |
| Hand-off set | `build/handoff/`, 31 files, listed with checksums in `runs/r14_handoff_manifest.tsv` |
| Skew schedule | `runs/r14_skew_schedule.rst` (generated by `make skew-schedule`) |
| Sign-off figures | `runs/signoff.csv` (recorded by r14's whole runs) |
| Integration notes | `doc/integration.rst` |

Commits after 193df97 up to 100ba78 touch no RTL, bench, constraint, flow
step or sign-off configuration: they add the run record, the density and
full-DRC report targets for chip integration, and these documents. Release
1.1's commits add the ECO, its targets and its sign-off configuration, and
change one script of release 1.0: the antenna ECO names its diodes by a
prefix, so that the back-off ECO's own antenna step gives new names. With
the prefix at its default the names are as before, and r17 rebuilt release
1.0's top identical to r14's (the same routed DEF, by checksum), as r16 did. Between r13 and
r14 the top's ECO gained its antenna step (26 diodes, on the inputs of the
13 cells with a gate that the stricter deck puts at 180 or more), and `make
signoff` stopped running more than 14 threads at once.

RTL freeze: the RTL was frozen at commit 64b31c3. Since then five changes
were made, each with its reason in its commit: the Farrow's clock gates open
while the channel's reset clear is low (347547c, da89874: gate-level runs
from a random start failed, then the channel's power), the estimator ends
each frame's marker interval once (70ebb96: the runs `boundary_pulse` and
`boundary_target` failed), a delay-line read in flight when the lock drops
gives no shift (69bfe0d: the channel bench's `relock_next` failed), and the
interval check compares with registers only (4d60a81: run r11 missed setup
by 0.48 ns at global route). The outline is fixed with the freeze: channel
1,253.28 x 952.56 um, die 2,970.72 x 1,980.72 um (5,884,165 um2), as the
specification derives in its floorplan section.

## Targets and results

Every figure is from run r17, release 1.1 (records in `runs/`). Its
sign-off runs read the variants `r17_eco` (the channel, release 1.0's
database rebuilt) and `r17_eco_backoff_eco` (the top after the back-off ECO
and its timing ECO stage).
Release 1.0's figures, from run r14, are in `runs/r14_release_1_0.rst`.

| Target | Limit | Result | Source in r17 |
|---|---|---|---|
| Throughput | 1 composite sample per cycle | 1.0 | ECO top sign-off, bench `test=workload` |
| Latency beyond delay and group delay | at most 31 cycles, equal for every carrier | 30, all four carriers | ECO top sign-off, bench `test=latency` |
| Setup, slow corner, 5% OCV | no violation | channel +0.166 ns, top +0.076 ns, flat +0.076 ns (func), +5.034 ns (shift) | sign-off; flat from `make check-flat-timing` |
| Hold, every mode, slow and fast corners | no violation, with at least +0.020 ns kept as margin | channel +0.049 ns, top +0.055 ns (func and shift, fast), flat +0.048 ns (func, fast), +0.048 ns (shift, fast) | sign-off; `make check-flat-timing` |
| Read-back of `CONTROL` (release 1.0's worst path, +0.055 ns) | at least +0.055 ns | +0.162 ns at worst (`s_axil_araddr[4]` to `s_axil_rdata[27]`) | ECO top sign-off, `clk_cfg` group |
| Partition utilization | 52% (routed) | 52.2% (limit band 50 to 54%) | `make check-floorplan-routed` |
| Plain channels | at most 40 um | 37.80 um, both | `make check-floorplan-routed` |
| Skew within a partition / across the block | 0.6 ns / 0.8 ns | 0.177 / 0.354 ns (slow), 0.081 / 0.107 ns (fast) | `make check-clocks` |
| Insertion delay from partition pin / block root | 2.7 ns / 5.1 ns | 1.876 ns (from the top buffer at the pin, an upper bound) / 3.300 ns (`clk_core`, slow) | `make check-clocks` |
| Partition clock pins matched | within 150 ps | 9 ps slow, 5 ps fast | `make check-clocks` |
| Scheduled offsets | within 150 ps of plan | worst 99 ps (SRAM `A_CLK`, fast) | `make check-clocks`, skew schedule |
| Hold buffers | under 8% of cell area per level | channel 0.37%, top 1.06% | `make check-hold-share` |
| Static IR drop | 3% per rail (2% channel, 1% top) | channel 0.141%, top 0.522% with the straps fed at their west and east ends (192.5 mW with four channels) | sign-off |
| Coverage | 90% lines and branches | channel 98.4% / 97.1%, top 98.6% / 98.0% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | channel 28 / 17 (its own bench), top 28 / 16 | sign-off under `--release` |
| Antennas, stricter deck | no marker | none, after the ECO's own antenna step put 4 diodes on 4 cells flagged at 180 or more | `make check-antenna` |
| ECO: cells added, removed | at most 1,650 and 1,319 (from the patch's 1,319 cells) | 1,578 added, 829 removed | ECO top sign-off, `frozen` and goals |
| ECO: release cells moved or resized | none | none | ECO top sign-off, `frozen` and goals |
| ECO: nets rerouted | at most 3,957 | 3,212 | ECO top sign-off, `frozen` and goals |
| Cells | about 84,000 planned | 140,758 synthesized: 31,037 per channel, 16,610 at the top (HB1 19 taps, ABC buffers included) | sign-off |

## What is closed and what is open

Release 1.1 (r17): the back-off passes its bench runs against the patched
model, written from the patched interface specification, and the ECO's top
passes sign-off whole and at the release bars with release 1.0's limits and
margins. The bench does not time a change of `ENABLE` mid-traffic against
the model, because the model does not follow a channel's relock.

Closed in r12 to r14: both levels pass at the release bars with the
channel's own bench as its design's bench; every level, mode and corner has
at least +0.025 ns of hold slack at sign-off and in the flat check; the
marker interval boundary and the per-period `mu` changes each have a
bench run; the channel takes 27.5 mW on the top-level bench's workload again
(32.2 mW in r10, 27.5 mW measured on r12's channel), with the Farrow's clock
gates open only during its reset; the hand-off set, its check and the
stricter antenna check run in `make signoff`, and the stricter deck finds no
marker in the block's GDS.

Open, and listed in the integration notes and the design review: scan
capture is not a signed-off mode; `clk_core` and `clk_cfg` must be balanced
at their pins by the chip; the loop's proportional term (`KP`) is never
compared with the model by value; a table write met by a scan-mode reset
with the clocks stopped gets no AXI response. The block carries no fill, and
its own shapes are below every minimum density of the kit (global Metal1
26.0%, Metal2 to Metal5 6.7 to 15.7% against 35%, Activ 32.5% against 35%;
`make density-report` on r14's GDS, kept as `runs/r14_density.rst`), so the
chip's fill must cover the block. Sign-off leaves out the kit's extra DRC
rules, as at a release of over 10,000 cells. The kit's `run_drc.py` with
those rules (`make drc-extra` on r14's GDS of each level, kept as
`runs/r14_drc_extra_channel.rst` and `runs/r14_drc_extra_top.rst`) found
no marker but those of `metal1_pin_Offgrid`, 1,536 in the channel and 6,144
in the top, all inside the kit's SRAM macros, whose Metal1 pin shapes lie
off the 5 nm grid.

## The project's own checks

Each was seen to fail once on a bad input; run r07's record gives the input
and the failure for those added in the first full pass.

| Check | What it holds | Seen failing on |
|---|---|---|
| `model/selftest.py` | the model against the filter, Farrow and NCO properties | an expected delay one sample off |
| `flow/check_floorplan.tcl` | placed utilization band (48.1 to 51.9%), SRAM orientation and halos, pin edge, routing layers, scan flops, every scan chain traced from `scan_out` to `scan_in` | the unstitched CI channel of ce3773b (chains through tie cells), 54.7% utilization; r30's placed channel, 53.3% |
| `make ci-place` checks | unconstrained endpoints, SDC names that match nothing, macro legality, supply connection | 1,112 floating scan pins on a stand-in; a port name that does not exist in the shift SDC |
| `make check-scan` | a pattern flushed through all 20 chains of the final netlists, every scan flop on a chain | a channel netlist with one flop cut out of each chain (12,467 of 12,471) |
| `make check-xprop` | Icarus four-state run: `out_valid` and the AXI control outputs known after reset | no reset applied (`s_axil_bvalid` unknown in 400 of 400 cycles) |
| `make check-flat-timing` | setup and hold across the hierarchy, both modes, slow and fast | a missing SPEF; a top without its clock tree (-35.2 ns) |
| `make check-clocks` | skew, insertion delays (a scheduled register taken back by its planned offset), channel pin match, every scheduled pin against its column, clk_cfg against clk_core | the schedule tolerance tightened to 50 ps (14 failures); r31 with the channel insertion limit at 2.5 ns |
| `make check-floorplan-routed` | routed channel utilization, plain channel widths | the placed channel (47.0%) |
| `make check-hold-share` | hold-buffer share of cell area per level | the limit tightened to 0.1% |
| `make skew-schedule` | the skew schedule report for chip integration: every scheduled pin by name, planned against achieved offset at the slow and fast corner, per-level skew and insertion, hold-buffer share; fails on a pin outside 150 ps, a pin missing or extra against the RTL's registers | a 1 ps tolerance (18 figures); a wrong plan; a missing register |
| `make check-antenna` | the kit's antenna deck with a diode counted only by its own area, on the top's GDS with the channels merged; fails on any marker, a deck edit that does not apply or a missing report | r12's GDS (30 markers, three nets into SRAM inputs in each channel) |
| `make worst-paths` | a report, not a gate: each level's worst setup and hold path at global route (the flow's own timing on its globally routed database), on the routed database before the timing ECO stage and at sign-off; fails on a missing report or log line | a flow log without its hold line |
| `make check-handoff` | the hand-off set read in a fresh OpenSTA session per level, mode and corner: no unmatched constraint name, no unannotated net, no Liberty view missing arcs, worst setup and hold within 5 ps of sign-off's | the top's typical view without the channel's arcs (before the top read the channel's typical view) |
| `make eco-source` case comparison | every case file of the patched copy written again, unchanged, by the patched model | a case file with one word changed |
| `make eco-except-check` | the cells that the ECO removed are exactly those that `signoff/mcc_top_eco.toml` excepts from frozen placement | the configuration with one removed cell left out of its list |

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
--early` on the placed channel and on the top's synthesized netlist. CI
(`.ci/run`) installs what these use and calls it; `make ci` runs
`.ci/checks`, which counts the eight steps and fails if any fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | the self-checking top-level testbench (twelve runs, ten of them chaining further tests), the bench of `mcc_channel` at its own ports (twelve runs, five chaining a second test), and the scan shift and four-state netlist benches |
| `checks/` | the project's own checks of the netlists and the routed design |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated vectors of the bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | release 1.1's change, as a patch against release 1.0's RTL, model, bench and specifications |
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
| `make channel-eco` | `make channel-antenna-eco` on the routed channel, then the timing ECO against sign-off's parasitics, into the variant `CHANNEL_VARIANT_eco` |
| `make channel-abstract`, `make top-abstract` | LEF and timing views, one corner a session |
| `make signoff` | `make levels`, sign-off of both levels whole and under `--release`, the own checks and the hand-off set with its check (`VARIANT=` names the build) |
| `make handoff` | GDS (the top with the channels merged), LEF, Liberty per corner, netlists, SPEF per corner, stand-alone SDC per mode and corner, and the skew schedule of both levels into `build/handoff/`, with `MANIFEST.tsv` |
| `make top-eco` | the same on the routed top, into `TOP_VARIANT_eco`, then a second `make top-antenna-eco` on that variant for the cells that the timing ECO added |
| `make top-antenna-eco`, `make channel-antenna-eco` | the kit's antenna deck, a diode counted only by its own area and the limit lowered by 10%, on the routed level's GDS (the top's with the channels merged); a diode on each signal input of each flagged cell (for a gate inside a channel, on the top's side of the channel pins that feed it; for a spare flop, on its clock net), the nets routed again, the router's own diode repair, then the final report and GDS; up to two rounds |
| `make check-scan`, `make check-xprop`, `make check-static` | the project's own checks |
| `make skew-schedule` | the skew schedule report, `build/checks/static/skew_schedule.rst` |
| `make check-handoff` | the hand-off set in a fresh OpenSTA session against sign-off |
| `make check-antenna` | the stricter antenna check of the hand-off GDS |
| `make density-report` | the kit's density deck on the hand-off GDS: how far the block's own shapes are from each density rule, for the chip's fill (a report, not a sign-off item) |
| `make drc-extra` | the kit's full DRC, main and extra rules (density aside), on one level's hand-off GDS (`DRC_EXTRA_LEVEL=`): the markers of each rule and those inside the kit's SRAMs (a report, not a sign-off item) |
| `make worst-paths` | each level's worst setup and hold path at global route, routed before the timing ECO stage and at sign-off, into `build/checks/worst_paths/` (after `make signoff` with the same `VARIANT` and `SIGNOFF_OUT`) |
| `make spare-list` | the spare cells of both routed levels by cluster, kind and location, into `build/checks/spares/` |
| `make power-breakdown` | power by unit and group of both levels from sign-off's power step, into `build/checks/power/` |
| `make block-picture` | the picture of the whole block from the top's GDS |
| `make levels` | both levels from a clean build to GDS through their ECO stages, with their views |
| `make eco-source` | for a functional ECO after tapeout (`ECO_PATCH_FILE=` names the patch in `eco/`): the patched copy of the checkout in `build/eco/src`, its cases and `build/eco/design.json` |
| `make eco-synth`, `make eco-cones` | the patched top through the flow's synthesis; the changed cones and their cell count (`build/eco/cones.txt`) |
| `make top-functional-eco` | the back-off ECO on release 1.0's routed top (`ECO_RELEASE=`), then the final report and GDS |
| `make eco-top` | all of the above, then `make top-eco` on the result (the level's timing ECO stage and antenna ECO, variant `ECO_RELEASE_NAME_eco`, after the patch's name) and the views of the ECO's top |
| `make eco-except` | the `[frozen]` except list of the ECO's configuration, from the cells that the ECO removed |
| `make ci` | the CI checks |
