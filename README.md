# Dwarka-TQA

Dwarka-TQA is the four-channel trigger qualifier of a digital phosphor
oscilloscope ASIC, in IHP SG13G2 at 137.5 MHz. Each channel takes eight 8-bit
samples per clock, finds level crossings with hysteresis, places them to 1/32
sample, qualifies edge, pulse width, glitch, runt, window, slew and timeout
triggers and logs qualified events in SRAM. The top deskews the channels,
picks the earliest qualifying edge, runs the A-then-B sequencer and holdoff,
drives the trigger and serves one readout port for all five logs. The channel
partition `tqa_channel` is hardened once and placed four times in the top
`dwarka_tqa`. The flow is OpenROAD-flow-scripts with the project's own hooks.

![Release 1.6 of the top: the L outline with the empty notch at the top left, four channel partitions (green), the top core's trigger log SRAMs (blue), the top's filled rows (grey) and the TopMetal2 straps](doc/layout_dwarka_tqa.png)

The picture is the top of release 1.6 (run r58_release_1_6, drawn by
scripts/layout_picture.py from its database; doc/layout_tqa_channel.png is
the channel of release 1.6, run r56, drawn the same way and equal byte for
byte to the picture of releases 1.1 to 1.5).

## Release 1.6

Release 1.6 is commit ab0376e for both levels (runs r56 to r58). It
carries the timeout mend across a change of `MODE` (`tqa_timeout` falls due
only under the `MODE` in force at its restart; commit 2aba594), and two
changes of the top's ECO: a buffer for clock sinks over 0.15 ns of slow
slew and a diode at every partition output buffer (commit 9d88d60), and
blockages that keep the top's Metal2 and Metal3 off the track beside a
channel wire at the edge of the channel's lower-layer obstruction (commit
ab0376e). Below, "Changes after release 1.5" gives the detail. The channel
is run r56's build from empty at 2aba594, whose channel files equal
ab0376e's. The top is r56's base variant with its ECO, route and views
redone at ab0376e (run r58, runs/r58_release_1_6.rst). Both levels say
**SIGNOFF PASS** with the release bars (`signoff run --release` at
ab0376e): 30 checks passed at the channel and 31 at the top, DRC, LVS and
record among them, with the die_area goals. The design is **not signed off
as a whole**: the own plain-channel check fails at the top, as in every
release (review finding G3, in signoff/pending), and the hand-off's clock
insertion reading misses its budget by 1 ps (below). Every other own check
passes at both levels: the strict antenna check passes at the top again,
and the coupling check passes at the top after run r57 had failed it. The
figures below come from runs r56 (channel) and r58 (top). Both levels'
rows of runs/signoff.csv come from their `--record` runs: the channel's
from r56 and the top's from r58.

| Target | Limit | Channel (r56) | Top (r58) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.082 / +0.576 / +0.858 ns | +0.449 / +2.507 / +2.944 ns |
| Hold, slow / typical / fast | met in every mode | +0.148 / +0.092 / +0.047 ns | +0.319 / +0.182 / +0.094 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.039 ns, fast hold +0.023 ns | slow setup +0.294 ns, fast hold +0.020 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.082 ns, +0.047 ns | +0.449 ns, +0.044 ns |
| Hold buffers | under 8% of cell area | 3.70% | 4.83% |
| Static IR drop | 1.0% a level, per rail | 0.124% VDD, 0.108% VSS | 0.197% VDD, 0.161% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met | met, Metal1 at 33.2% |
| Clock slew at the typical corner (sign-off) | 150 ps | met | 88.2 ps (r56: 168.82 ps) |
| Clock slew, slow (own check) | 0.5 ns; SRAM clock pins 0.15 ns | met | met, worst 0.389 ns |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 315 | **pass**, 0 of 576 |
| Scan shift through every chain | exact | | pass on the released netlists |
| Four-state reset (X check) | no unknown after reset | | pass |
| Plain channels | under 40 um | pass | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 497.3 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean |
| Strict antenna check | ratio 200 | **pass**, 0 items | **pass**, 0 items |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 11.4 um (`u_ch1/smp_data[3]`), largest added fraction 16.7%; with the coupling, a path's setup moves by 16.7 ps and hold by 2.0 ps at most, and the worst slacks not at all (r57: **failed**, 25.3% at `u_ch1/smp_data[12]`) |
| Cell area, wire length, power | | 364,872 um2, 968,133 um, 29.04 mW | 476,995 um2, 2,342,863 um, 164.30 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.24% and 98.05%; 29 of 30 and 16 of 20 | 99.48% and 98.37%; 30 of 30 and 20 of 20 |

The flat timing figures are the worst of both modes, slow setup and fast
hold; the top's include every channel copy. The own checks of both levels
ran on the release's databases and on the sign-off outputs of the release
runs at ab0376e, and each check's failing case was caught again
(`test-layout-checks`, `test-scan-shift`, `test-xcheck`,
`test-check-func-scan-out`, `test-check-func-scan-in`,
`test-check-coupling`). The hand-off of release 1.6 (`make handoff` at
commit 0e3a049, whose flow files equal ab0376e's) holds 22 files, and
both sign-off reports in it name their inputs unchanged. Its readings
(`make -k handoff-readings`): layout, Liberty and flat timing (25 lines
the same as the release's) pass. The port margins differ from sign-off's
in 43 of 72 port groups (29 agree), since the views carry no derate. The
clock insertion reading **fails** at the fast corner: `clk_ro` reads 0.835
to 1.071 ns against the integration notes' 1.07 ns budget. Each reading
failed once on its bad input (`make -k test-handoff`). The kit's extra DRC
decks were not run on release 1.6.

## Release 1.5

Release 1.5 is commit d933a6a for both levels (run r55_release_1_5). It
carries the timeout mend (`tqa_timeout` falls due once at least `TIMEOUT`
words have passed since its restart), the interface's and plan's twelve
stated behaviours, and a changed channel ECO: it routes the clock trunks
over the allowance again, as the top's route step does, and reads timing
on its own global route, where it sizes for setup and repairs hold once
more (below, "Changes after release 1.4"). The channel and the top were
built again, the channel from its base variant (equal in content to run
r54's build from synthesis) and the top from its synthesized database.
Both levels say **SIGNOFF PASS** with the release bars (`signoff run
--release`, run r55): 30 checks passed at the channel and 31 at the top,
DRC, LVS and record among them, with the die_area goals. The design is
**not signed off as a whole**: two own checks fail at the top. Plain
channels (review finding G3) stand in signoff/pending as in every release.
The strict antenna check, which passed in release 1.4, finds one gate over
its limit: the input of the partition output buffer
`partition_out_buffer14301` behind `u_ch0/evt_data[3]`, three gate shapes
at a cumulative ratio of 220.9 on Metal4 to TopMetal2 (limit 200). The
top's ECO gives a diode only to a top gate on a channel output net more
than 20 um from the channel's pin; this buffer, which the ECO puts beside
the pin before that step, stands 25.4 um from it in the release, so the
legaliser moved it after the diode step (read from the script, not traced
in a run). Every other own check passes at both levels, among them clock
trunks (0 of 312 and 0 of 566) and flat timing on both Liberty revisions.
The figures below are run r55's, from commit d933a6a's build, and both
levels' rows of runs/signoff.csv come from their `--record` runs.

| Target | Limit | Channel (r55) | Top (r55) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.145 / +0.622 / +0.895 ns | +0.512 / +2.603 / +3.126 ns |
| Hold, slow / typical / fast | met in every mode | +0.223 / +0.129 / +0.055 ns | +0.253 / +0.170 / +0.077 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.104 ns, fast hold +0.025 ns | slow setup +0.200 ns, fast hold +0.025 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.144 ns, +0.055 ns | +0.366 ns, +0.055 ns |
| Hold buffers | under 8% of cell area | 3.86% | 4.29% |
| Static IR drop | 1.0% a level, per rail | 0.105% VDD, 0.126% VSS | 0.175% VDD, 0.168% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.3% | met, Metal1 at 41.1% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met; data worst 0.573 ns at an SRAM input (its limit 0.595 ns), clock worst 0.230 ns (slow) | met; data worst 0.869 ns, clock worst 0.393 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 312 | **pass**, 0 of 566 |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Four-state reset (X check) | no unknown after reset | | pass |
| Utilization at floorplan | 52% | 51.6% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 446.4 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean |
| Strict antenna check | ratio 200 | **pass** | **fails**: one gate, three shapes at 220.9 (`partition_out_buffer14301/A`, behind `u_ch0/evt_data[3]`) |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 2.3 um; no net with 1 fF or more of coupling over the screen; with the coupling, a path's setup moves by 18.7 ps and hold by 4.0 ps at most, and the worst slacks not at all |
| Cell area, wire length, power | | 365,691 um2, 1,008,030 um, 28.88 mW | 473,118 um2, 2,322,010 um, 163.11 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.23% and 98.05%; 29 of 30 and 16 of 20 | 99.48% and 98.37%; 30 of 30 and 20 of 20 |

The flat timing figures are the worst of both modes, slow setup and fast
hold; the top's include every channel copy. The own checks ran on run
r55's sign-off outputs and databases, and each check's failing case was
caught again (`test-layout-checks`, `test-scan-shift`, `test-xcheck`,
`test-check-func-scan-out`, `test-check-func-scan-in`,
`test-check-coupling`). The kit's extra DRC decks were not run on release
1.5 (they took 6,531 s on release 1.4's top). The hand-off of release 1.5
(`make handoff` at commit afd47bb, whose flow files equal d933a6a's) holds
22 files; runs/r55_release_1_5.rst records its readings: layout, Liberty,
flat timing (25 lines the same) and clock insertion pass, with `clk_ro` at
0.809 to 1.062 ns at the fast corner against its 1.07 ns budget; the port
margins differ from sign-off's in 44 of 72 port groups (28 agree), since
the views carry no derate.

## Floorplan trials after release 1.4

Three trials after release 1.4 looked for a top floorplan whose channels
between partitions all meet the plain-channel limit (review finding G3).
The last of them (run r53, flow files of commit d1cb8ef) made the gap under
`u_ch3` a plain 37.8 um channel, widened the vertical channel to 327.84 um
within the same area and put the ring node in the spine's east end. It
passed the channel check at placement, but its global route ended with 17
overflows at the gap's mouth, the router took the trunk rule off five clock
nets, and it was not routed further. Two trials before it turned `u_ch0` by
180 degrees and did not converge at global route (runs r51 and r52). The
top's floorplan and flow settings are back to those of release 1.4
(commit f61e0b0), and release 1.5 is built on them, so G3 stays in
signoff/pending with the figures of release 1.5. runs/r51_trial_turned_partitions.rst to
runs/r53_trial_plain_gap_ring_node.rst record the trials, and
doc/design_review.rst holds the findings of one reading of each changed
floorplan (F1 to F4, D1 to D3).

## Release 1.4

Release 1.4 is commit cd00ce3 for both levels (run r50_release_1_4). It
changes two flow files against release 1.3: the top's ECO places the load
buffer of each short two-pin clock trunk link by the true distance between
the pins, mirroring a cell where that brings its pin nearer, and
`flow/antenna_pins.tcl` puts a repeated antenna diode under its gate's own
Metal2 run. It was built in a clean clone of cd00ce3 whose `build/` was a
copy of release 1.3's. The changed antenna script made the channel's route
step run again; its database, netlist and views came out byte for byte
equal to release 1.1's, so the channel is the same design as in releases
1.1 to 1.3. Both levels say **SIGNOFF PASS** with the release bars
(`signoff run --release`, run r50): 30 checks passed at the channel and
31 at the top, DRC, LVS and record among them, with the die_area goals.
The top's figures in runs/signoff.csv come from a `--record` run of every
check but drc (run r50); the channel's are r37's. The design is **not
signed off as a whole**: one own check fails, plain channels at the top
(review finding G3), which stands in signoff/pending. Every other own
check passes at both levels, clock trunks among them (0 of 285 and 0 of
612) for the first time. The figures below are run r50's, from commit
cd00ce3's build.

| Target | Limit | Channel (r32, r37, r50) | Top (r50) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.105 / +0.622 / +0.911 ns | +0.596 / +2.191 / +2.931 ns |
| Hold, slow / typical / fast | met in every mode | +0.215 / +0.131 / +0.054 ns | +0.308 / +0.180 / +0.074 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.050 ns, fast hold +0.022 ns | slow setup +0.327 ns, fast hold +0.024 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.105 ns, +0.054 ns | +0.541 ns, +0.036 ns |
| Hold buffers | under 8% of cell area | 3.43% | 5.43% |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | 0.222% VDD, 0.165% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.6% | met, Metal1 at 43.3% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met | met; data worst 0.893 ns, clock worst 0.352 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 285 | **pass**, 0 of 612 |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Four-state reset (X check) | no unknown after reset | | pass |
| Utilization at floorplan | 52% | 51.7% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 379.7 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean; the kit's extra DRC decks pass too (862 rules, run r50); density not checked |
| Strict antenna check | ratio 200 | **pass** | **pass** |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 14.3 um; no net coupled over the screen; with the coupling, a path's setup moves by 13.1 ps and hold by 1.5 ps at most, and the worst slacks by 0.2 ps at most |
| Cell area, wire length, power | | 361,612 um2, 991,905 um, 28.24 mW | 485,737 um2, 2,510,698 um, 162.56 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed in r50 | passed in r50 |

The flat timing figures are the worst of both modes, slow setup and fast
hold; the top's include every channel copy. The channel's own checks were
run again on r50's sign-off outputs and pass as in r32 to r47. The kit's
extra DRC decks (sign-off's drc check alone, 6,531 s) pass on release
1.4's top with no violation. The hand-off of release 1.4 (`make handoff` at
commit 4f40522, whose flow files equal cd00ce3's) holds the same 22 kinds
of files as release 1.0's below; runs/r50_release_1_4.rst records its
readings: layout, Liberty, flat timing (25 lines the same) and clock
insertion pass, with `clk_ro` at 0.794 to 1.070 ns at the fast corner,
equal to its 1.07 ns budget with no margin; the port margins differ from
sign-off's in 42 of 72 port groups (30 agree), since the views carry no
derate.

## Release 1.3

Release 1.3 is commit 46b333a for the top (run r47_release_1_3) with the
channel of release 1.1 (commit 42b3750, run r32_release_1_1). 46b333a
changes only the top's ECO, which now puts the load buffer of each short
two-pin clock trunk link within 7 um of its driver where the free sites
leave it further, releasing the ordinary cells there to the legaliser. It
was built in a clean clone of 46b333a whose `build/` was a copy of release
1.2's, so the channel and the top's base, whose inputs are equal in
content, were taken as built; the top's ECO, route step, fill, final
report, GDS and views were redone. Both levels say **SIGNOFF PASS** with
the release bars (`signoff run --release`, run r47): 30 checks passed at
the channel and 31 at the top, DRC, LVS and record among them, with the
die_area goals. The top's figures in runs/signoff.csv come from a
`--record` run of every check but drc; the channel's are r37's. The design
is **not signed off as a whole**: two of the top's own checks fail, clock
trunks (2 of 612, was 6) and plain channels (review finding G3). Every
other own check passes at both levels. Each miss stands in signoff/pending.
Until release 1.4 the main branch's flow files equalled 46b333a's
(commit 2ca5e11 put back the ECO after trial r48).

| Target | Limit | Channel (r32, r37, r47) | Top (r47) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.105 / +0.622 / +0.911 ns | +0.564 / +2.188 / +2.927 ns |
| Hold, slow / typical / fast | met in every mode | +0.215 / +0.131 / +0.054 ns | +0.297 / +0.166 / +0.089 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.050 ns, fast hold +0.022 ns | slow setup +0.329 ns, fast hold +0.029 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.105 ns, +0.054 ns | +0.541 ns, +0.036 ns |
| Hold buffers | under 8% of cell area | 3.43% | 5.41% |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | 0.198% VDD, 0.174% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.6% | met, Metal1 at 38.5% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met | met; data worst 0.936 ns, clock worst 0.356 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 285 | **2 of 612** nets carry Metal2-3 wire past the allowance (10.1 and 19.1 um against 10 um) |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Four-state reset (X check) | no unknown after reset | | pass |
| Utilization at floorplan | 52% | 51.7% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 379.7 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean; the kit's extra DRC decks pass too (862 rules, run r47); density not checked |
| Strict antenna check | ratio 200 | **pass** | **pass** |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 1.8 um; no net coupled over the screen; with the coupling, a path's setup moves by 15.9 ps and hold by 3.5 ps at most, and the worst slacks not at all |
| Cell area, wire length, power | | 361,612 um2, 991,905 um, 28.24 mW | 485,771 um2, 2,512,014 um, 162.58 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed in r47 | passed in r47 |

The flat timing figures are the worst of both modes, slow setup and fast
hold; the top's include every channel copy. The channel's own checks were
run again on r47's sign-off outputs and pass as in r32, r37 and r44. The
hand-off of release 1.3 (`make handoff` at commit d179555, whose flow
files equal 46b333a's) holds the same kinds of files as release 1.0's
below; runs/r47_release_1_3.rst records the readings of the views:
layout, Liberty, flat timing (25 lines the same) and the new clock
insertion reading (`clk_ro` 0.793 to 1.061 ns at the fast corner, budget
1.07 ns) pass; the port margins differ from sign-off's in 42 of 72 port
groups (30 agree), since the views carry no derate.

## Release 1.2

Release 1.2 is commit 44a6307 for the top (run r44_release_1_2) with the
channel of release 1.1 (commit 42b3750, run r32_release_1_1). 44a6307
changes only the top's route step, which now routes the clock trunks that
miss the trunk report's allowance again after its antenna rounds. It was
built in a clean clone of 44a6307 whose `build/` was a copy of release
1.1's, so the channel, the top's base and the top's ECO, whose inputs are
equal in content, were taken as built; the route step, fill, final report,
GDS and views were redone. Both levels say **SIGNOFF PASS** with the
release bars (`signoff run --release`, run r44): 30 checks passed at the
channel and 31 at the top, DRC, LVS and record among them, with the
die_area goals. The top's figures in runs/signoff.csv were renewed by a
`--record` run of every check but drc (only the power's last digit moved);
the channel's are r37's. The design is **not signed off as a whole**: two
of the top's own checks fail, clock trunks (6 of 612, was 11) and plain
channels (review finding G3). Every other own check passes at both levels.
Each miss stands in signoff/pending.

| Target | Limit | Channel (r32, r37, r44) | Top (r44) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.105 / +0.622 / +0.911 ns | +0.527 / +2.168 / +2.918 ns |
| Hold, slow / typical / fast | met in every mode | +0.215 / +0.131 / +0.054 ns | +0.296 / +0.179 / +0.091 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.050 ns, fast hold +0.022 ns | slow setup +0.328 ns, fast hold +0.026 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.105 ns, +0.054 ns | +0.527 ns, +0.050 ns |
| Hold buffers | under 8% of cell area | 3.43% | 5.43% |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | 0.232% VDD, 0.138% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.6% | met, Metal1 at 35.2% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met | met; data worst 0.922 ns, clock worst 0.355 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 285 | **6 of 612** nets carry Metal2-3 wire past the allowance (10.1 to 13.0 um against 10 um) |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Four-state reset (X check) | no unknown after reset | | pass |
| Utilization at floorplan | 52% | 51.7% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 379.7 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean; the kit's extra DRC decks pass too (862 rules, run r44 and, on release 1.1, r43); density not checked |
| Strict antenna check | ratio 200 | **pass** | **pass** |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 10.3 um; no net coupled over the screen; with the coupling, a path's setup moves by 12.1 ps and hold by 4.3 ps at most, and the worst slacks not at all |
| Cell area, wire length, power | | 361,612 um2, 991,905 um, 28.24 mW | 486,125 um2, 2,502,296 um, 162.56 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed in r44 | passed in r44 |

Every figure of the top but the trunks equals release 1.1's to the digit
shown: the rerouted trunk nets moved no reported slack, slew, area or
drop. The channel's own checks were run again on r44's sign-off outputs
and pass as in r32 and r37. The hand-off of release 1.2 (`make handoff`
at 44a6307, 22 files, 246.9 MB) holds the same kinds of files as release
1.0's below; doc/integration.rst's generated tables are unchanged from
release 1.1, and runs/r44_release_1_2.rst records the readings of the
views: layout, Liberty and flat timing (25 lines the same) pass; the port
margins differ from sign-off's in 40 of 72 port groups (32 agree), since
the views carry no derate, as in releases 1.0 and 1.1.

## Release 1.1

Release 1.1 is commit ec80d79 for the top (run r37_release_1_1) with the
channel of commit 42b3750 (run r32_release_1_1), whose stages'
inputs ec80d79 leaves equal in content, so they were not redone. Both were built in one clean clone with `build/` linked to an
empty folder: r32 built the channel and the top's base, and r37 the top's
ECO and every later step of commit ec80d79, reusing the stages whose inputs
were equal in content. Both levels say **SIGNOFF PASS** with the release
bars (`signoff run --release`, run r37): 30 checks passed at the channel
and 31 at the top, DRC, LVS and record among them, with the
die_area goals. The figures in runs/signoff.csv are those of r37: the
channel's from a whole `--record` run, the top's from a `--record` run of
every check but drc, since the kit's extra DRC decks that a plain run adds
had not ended after 97 minutes (the record says which). The design is
**not signed off as a whole**: two of the top's own checks fail, clock
trunks (11 of 612) and plain channels (review finding G3). Every other own
check passes at both levels. Each miss stands in signoff/pending.

| Target | Limit | Channel (r32, r37) | Top (r37) |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.105 / +0.622 / +0.911 ns | +0.527 / +2.168 / +2.918 ns |
| Hold, slow / typical / fast | met in every mode | +0.215 / +0.131 / +0.054 ns | +0.296 / +0.179 / +0.091 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.050 ns, fast hold +0.022 ns | slow setup +0.328 ns, fast hold +0.026 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.105 ns, +0.054 ns | +0.527 ns, +0.050 ns |
| Hold buffers | under 8% of cell area | 3.43% | 5.43% |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | 0.232% VDD, 0.138% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.6% | met, Metal1 at 35.2% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met | met; data worst 0.922 ns, clock worst 0.355 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **pass**, 0 of 285 | **11 of 612** nets carry Metal2-3 wire past the allowance |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Four-state reset (X check) | no unknown after reset | | pass |
| Utilization at floorplan | 52% | 51.7% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 379.7 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean |
| Strict antenna check | ratio 200 | **pass** | **pass** |
| Coupling to the other level's wires | 25% noise screen | | **pass**: longest channel wire beside a top wire 10.3 um; no net coupled over the screen; with the coupling, a path's setup moves by 12.1 ps and hold by 4.3 ps at most, and the worst slacks not at all |
| Cell area, wire length, power | | 361,612 um2, 991,905 um, 28.24 mW | 486,125 um2, 2,502,296 um, 162.56 mW |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed in r37 | passed in r37 |

The flat timing figures are the worst of both modes, slow setup and fast
hold; the top's include every channel copy. The channel's own checks were
run again on r37's sign-off outputs and pass as in r32.

What changed from release 1.0 is listed under "Changes after release 1.0".
The hand-off of release 1.1 (`make handoff`, at commit 0fca61b) holds the
same kinds of files as release 1.0's below; doc/integration.rst carries
its generated tables, and runs/r37_handoff.rst records how each view was
read back: layout, Liberty and flat timing pass; the port margins differ
from sign-off's because the views carry no derate, as in release 1.0.

## Release 1.0

Release 1.0 is commit a8e3078. It was built by one `make signoff` from a
clean checkout with `build/` linked to an empty folder (run
r23_release_1_0, 3 h 13 min). Both levels say **SIGNOFF PASS** with the
sign-off command's release bars (`signoff run --release`): 30 checks passed
at the channel and 31 at the top, DRC and LVS among them, with the
die_area goals. The design is **not signed off as a whole**, because four
of the project's own checks fail on that run: clock trunks (both levels),
plain channels (top), strict antennas (both levels) and the coupling
screen. Each stands in signoff/pending with its figure and cause. Every
figure below is from r23, unless the row names another run.

| Target | Limit | Channel | Top |
|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | |
| Setup, derated, slow / typical / fast | met in every mode | +0.091 / +0.625 / +0.914 ns | +0.377 / +2.382 / +2.989 ns |
| Hold, slow / typical / fast | met in every mode | +0.238 / +0.117 / +0.039 ns | +0.300 / +0.175 / +0.073 ns |
| Flat timing, Liberty 0.1.4 (kit) | met, both modes | slow setup +0.024 ns, fast hold +0.016 ns | slow setup +0.232 ns, fast hold +0.019 ns |
| Flat timing, Liberty 0.1.3 (platform) | met, both modes | +0.091 ns, +0.039 ns | +0.377 ns, +0.041 ns |
| Hold buffers | under 8% of cell area | 3.44% | 4.57% |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | 0.239% VDD, 0.178% VSS |
| Grid current density | LEF DCCURRENTDENSITY | met, Metal1 at 23.4% | met, Metal1 at 39.3% |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met | met; clock worst 0.378 ns (slow) |
| SRAM clock slew | 0.15 ns | met at every corner | met at every corner |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **2 of 285** nets carry Metal2-3 wire past the allowance | **11 of 561** |
| Scan shift through every chain | exact | | pass on the released netlists: 12,398 / 2,078 / 619 flops |
| Utilization at floorplan | 52% | 51.7% | |
| Plain channels | under 40 um | 15.0 to 15.4 um | **fails**: the gap under `u_ch3` (113.4 um, west 810.7 um without rows) and the spine's east end (139.86 um, 598 um of rows without logic) |
| DRC, LVS, router antennas | clean | clean | clean |
| Strict antenna check | ratio 200 | **1 gate** at 200.5 | **1 top gate** at 235.0 (a log SRAM's `B_ADDR[0]`), and the channel's gate again |
| Coupling to the other level's wires | 25% noise screen | | **3 channel nets** over the screen (27.1%, 27.2%, 100.3%); setup moves by 63.6 ps at most, the top's worst paths not at all |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 |
| Coverage | 90% lines and branches | 99.2% and 98.0% | 99.5% and 98.4% |
| Mutants | 26 of 30, 14 of 20 | 29 and 16; the five survivors proved equal in func (`make equiv`) | 30 and 20 |

The flat timing figures are the worst of both modes, slow setup and fast
hold. Bench, coverage and mutant figures are sign-off's own from r23.

**RTL freeze** is declared. The last changes were the `test_mode` bypass of
the reset synchronizers (review finding R2), which the scan shift called
for. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The outline is 3,140.16 x 1,924.02 um
(6.042 mm2) with the notch of 1,470.24 x 559.44 um; the channel partition is
1,460.64 x 551.88 um, which 52% utilization of its logic band gives (51.7%
placed).

The hand-off (`make handoff`, built from the release) holds the top's GDS
with the four channels in it, its abstract LEF with the notch left free,
its Liberty views at slow, typical and fast (each written in a session of
its own), the final netlists and the SPEF of both levels at each
extraction corner, the SDC of both modes, the grade script, the clock trunk
report and the pin order, with a manifest of sizes, checksums and the
commit. doc/integration.rst is the integration notes, with tables
generated from the release. runs/handoff_views.rst records how each view
was read back by its tool.

Known risks of release 1.0:

* The Liberty views carry none of the grade's derates, and their `clk_ro`
  clock tree arcs at typical and fast leave out the channels' own
  insertion. The integration notes give the port margins and the true
  insertion range to budget with.
* The coupling of top wires over the channels is screened, not analysed for
  noise. Three channel nets are coupled by more than a quarter of their
  capacitance.
* One log SRAM address pin of the top and one channel gate exceed the
  strict antenna ratio, which the kit's own deck passes.
* Clock trunks carry short Metal2 and Metal3 runs off the trunk layers.
* The plain stretches of review finding G3 stand in the floorplan.

## Changes after release 1.5

In the commits of release 1.6:

* Timeout mode across a change of `MODE`: `tqa_timeout` stores the 6-bit
  `MODE` in force at each restart, and the timeout falls due only while
  that `MODE` stands (commit 2aba594). Before it, a commit of another
  `MODE` while `smp_valid` was 0 let the old restart fire, in the gap or in
  the first word under the new `MODE`, measured from the old width level.
  The priming word of the new `MODE` restarts the timeout, and a `MODE`
  that is changed and changed back before any valid word leaves it armed,
  since a saturated count no longer disarms. The plan's timeout paragraph
  states the rule.
* The model keeps the `MODE` at each restart, and the `live` run gains a
  segment after all three resets with three cases: a commit of another
  `MODE` in an `smp_valid` 0 gap of channels 1 and 0, where no event may
  follow, and two commits in one gap of channel 0 that change its `MODE`
  and change it back, where its timeout must still fire `TIMEOUT` words
  after the restart (commit 427a0c8). The earlier RTL fails the run at
  both levels; a variant that disarms on any change of `MODE` fails the
  third case. The other ten runs' generated files are unchanged.
* The top's ECO gives a clock sink over 0.15 ns of slow slew on the base's
  extraction a buffer of its own (0.2 ns before), the channels' clock pins
  excepted, and a diode to every partition output buffer, wherever the
  legaliser puts it (commit 9d88d60). Run r56's top failed sign-off's
  typical clock slew at two far flops of `g_deskew[0].u_deskew` (168.82
  ps, limit 150), which read 0.171 ns slow on the base; release 1.5's top
  failed the strict antenna check at a partition output buffer without a
  diode.
* The top's ECO keeps its Metal2 and Metal3 off the track beside a channel
  wire at the edge of the channel's lower-layer obstruction, which leaves a
  band of 4.655 um along the channel's west and east edges and 3.56 um
  along its south edge (`flow/dwarka_tqa/edge_blocks.py`, commit ab0376e).
  In run r57 a top wire ran 61.3 um on Metal2 beside `u_ch1/smp_data[12]`
  there, and the coupling check read 25.3% of the net's capacitance (limit
  25%). The script finds the three shapes of that net and writes twelve
  blockages, three in each copy.

## Changes after release 1.4

In the commits of release 1.5:

* Timeout mode: `tqa_timeout` falls due once at least `TIMEOUT` words have
  passed since its restart, where it compared the count for equality, so a
  commit that lowers `TIMEOUT` below the words already counted gives its
  event in the first word under the new setting (commit b48ca61). No other
  compare of a running count against a setting that a commit can lower was
  found in the RTL: the holdoff count is loaded when the trigger fires, and
  the width limits are compared with a finished measurement.
* The model follows, and the `live` run ends with each channel's timeout
  restarted at P = 11 and lowered after 800 words to 100, 1, 0 and 400
  words. The bench checks up to eight live commits a run (one before), each
  within its own range of triggers and readout words; the other runs'
  generated files are unchanged. On the earlier RTL the run fails at both
  levels (`live commit 1 matched none of 155 outcomes: 0 triggers and 0
  words seen`, and commits 2 to 4 the same).
* The plan and the interface state twelve behaviours that they had left
  open, each read against the RTL (commit 2eff423). Where the first wording
  was not exact, the documents say what the RTL does: `CTRL.busy` after a
  core reset, the old words that still come out after a core reset, and the
  snapshot that a commit in flight takes through a ring reset.
* The channel's hold ECO (`flow/tqa_channel/eco_hold.tcl`) reads the
  flow's SDC again on the built tree and the extraction, so that the port
  budgets count from the mean clock arrival as in sign-off. It removes the
  hold buffer before a sample flop that has under 0.2 ns of setup and over
  0.1 ns of hold (40 in run r54), and a leftover hold endpoint's delay cell
  becomes a plain buffer where setup falls under 0.2 ns with it. The new
  channel's first build (run r54) had missed setup at two sample flops by
  up to 0.043 ns in sign-off.
* The channel's ECO reads timing once more on its own global route, after
  the repairs and before the trunk guides are cut, and there sizes up
  cells on paths under 0.15 ns of setup (within their footprints, in the
  functional mode) and repairs hold again, incrementally (commits 3888ed5
  and d933a6a). In run r54 the ECO's route had taken a 30-stage path to
  `u_former/wr_data[32]` from +0.079 to -0.061 ns of setup at the kit's
  slow corner, and the buffers that it puts at SRAM inputs had left
  `u_ram_hi/B_ADDR[1]` at -0.020 ns of hold at the kit's fast corner; the
  repairs before the global route saw neither.
* The channel's route step routes again, as the top's does, the clock
  trunks that run off Metal4 and Metal5 beyond the trunk report's
  allowance (`flow/route_post.tcl`, `flow/trunk_reroute.tcl` and
  `flow/trunk_blocks.py`, moved from `flow/dwarka_tqa`; commit be4223f).
  Run r54 had left three of the channel's 312 trunks 43.6 to 55.6 um off
  those layers.
* The top's flow files are back to release 1.4's (commit f61e0b0), since
  the floorplan of trial r53 was not routed; only the three trunk files
  moved.

No ECO script or metal patch of release 1.4 became unused: the new RTL was
built by the flow from synthesis at both levels, and every ECO step of the
flow runs on it.

## Changes after release 1.3

In commit cd00ce3 (release 1.4):

* The top's ECO places each short two-pin trunk link's load buffer by the
  true distance between the pins, may mirror a cell about its vertical
  axis where that brings its pin nearer, and may release the buffers of
  links not placed yet (commit 979b0fe, trial r48's placement). It left no
  link between 7.7 and 25 um on release 1.2's base.
* `flow/antenna_pins.tcl`: a gate pin whose net already holds one of the
  route step's diodes and is still over the margin gets its next diode
  under its own Metal2 run, at the free place nearest to the pin, where a
  Via1 joins it. Beside the gate the router had joined each diode by a
  Metal3 wire above that run, so no diode protected it and trial r48's
  route step stopped (trial r49). In release 1.4 the one such pin
  (`u_regs/_670_/A1`) went under the margin in the second round.

After release 1.4's build:

* `scripts/handoff/collect.py` reads a passing clock trunk report with its
  counts (`PASS, 612 trunks, 0 failing`); it had taken only a bare `PASS`,
  which no check prints, so the first hand-off of release 1.4 stopped.
  `test-handoff-trunk-verdict` (part of `test-handoff`) gives it a report
  without a verdict and sees the hand-off stop.

## Changes after release 1.2

In commit 46b333a (the top of release 1.3):

* The top's ECO measures each short two-pin trunk link's pin distance.
  Where the free sites leave it over 7 um, the load buffer takes the
  nearest spot within two rows that brings it within 7 um, and the
  ordinary cells that stand there (not a clock driver, a trunk cell or a
  kept cell) are released to the legaliser (`flow/dwarka_tqa/eco.tcl`,
  "Short trunk links"). In release 1.2 every link under 7.9 um passed and
  the five failing links stood 8.4 to 10.4 um apart; release 1.3 has 2 of
  612 misses, both in the `clk_ring` delay chain at the west end of its
  rows (run r47).

After release 1.3's build:

* `make handoff-clock-insertion` (part of `handoff-readings`) reads each
  clock's insertion flat on the hand-off at the fast and slow corners
  (`scripts/handoff/clock_insertion.tcl`) and holds `clk_ro` at the fast
  corner to the integration notes' budget; its failing case is
  `test-handoff-clock-insertion`. Release 1.2 read 0.807 to 1.083 ns and
  release 1.3 0.793 to 1.061 ns, so the budget went from 1.04 ns, 43 ps
  short for release 1.2, to 1.07 ns (doc/integration.rst, "Clocks").
* Tried and not kept: placing short links by the true pin distance, with
  cells mirrored about their vertical axis and the chain's own buffers
  released (trial r48, commit 254820e, undone by 2ca5e11). Its placement
  left no link between 7.7 and 25 um, but the route step stopped: a gate
  that its diodes did not protect, since the router joined them to the net
  above the gate's Metal2 run, stayed over `flow/antenna_pins.tcl`'s 90%
  margin (185.5 against a limit of 200).

## Changes after release 1.1

In commit 44a6307 (the top of release 1.2):

* After its antenna rounds, the top's route step finds the trunk nets over
  the trunk report's allowance (`trunk_blocks.py`, which imports the
  report's measures), takes their wires and routes them again, for at most
  two rounds (`trunk_reroute.tcl`, sourced by `route_post.tcl`; the three
  stood in `flow/dwarka_tqa` until release 1.5 moved them to `flow/`).
  Release 1.1's eleven misses came from
  the first detailed route itself (trial r41, second part), and the rounds
  left six (run r44). The script also makes routing blockages on the free
  Metal2 and Metal3 track stretches round those nets, but the router reads
  the design once a session and did not see them (run r45); the rounds are
  plain reroutes, and the comments say so from commit 3c5579f on.
* `scripts/checks/clock_trunks.py` runs its check only as a script, so
  that its measures can be imported; its output and its failing case are
  unchanged.

Also after release 1.1:

* The kit's extra DRC decks ran on release 1.1's top (run r43, sign-off's
  drc check alone without the release bars): 862 rules, no violation.
* Tried and not kept: rerouting the missing trunks in a session of its own
  with the blockages (trials r40 and r41). On a database loaded afresh the
  router marks the trunks' own Metal5 jogs as same-net spacings and routes
  those trunks and their neighbours again, which gave up to 83 misses.
  Raising the signal layers to Metal4 inside the route step's session
  (trial r45) changed nothing, for the same reason as the blockages.
  Taking every trunk's wire and routing all 613 again with blockages round
  them in a session of its own (trial r46) did not converge.

## Changes after release 1.0

In channel release 1.1 (commit 42b3750):

* The ECOs' detailed route puts an `sg13g2_antennanp` at each gate pin
  whose router antenna ratio plus its pin's own metal reaches 90% of the
  limit (`flow/antenna_pins.tcl`), and routes again. The strict antenna
  check passes at the channel of r32.
* The channel LEF's Metal4 obstructions are 0.075 um wider on each side,
  away from its pins (`flow/abstract_lef.py`), to keep the top's router off
  the tracks beside the channel's wires.
* Each clock trunk's Metal4 and Metal5 guides are one routing cell wider on
  either side (`flow/trunk_guides.tcl`). The channel's trunk check passes
  (0 of 285 in r24, attempt A of r29 and r32).
* The channel's hold ECO puts a buffer beside each SRAM input that a delay
  cell drives from over 100 um, or whose slew is within 10% of the SRAM's
  limit. Attempt A (r29) failed sign-off on such a pin
  (`u_ring/u_ram/u_ram_lo/A_DIN[19]`, 0.5962 ns against 0.5952 ns).

At the top of release 1.1, first in commit 42b3750, whose top failed
sign-off in r32:

* The top's ECO holds the cells of the clock trunks in place, cuts each
  trunk pin's lower guides round its end that faces the net's nearest other
  pin, puts the load buffer of each short two-pin trunk link on the free
  sites nearest its driver, and puts two diodes beside each clock port's
  far trunk gate before the route. After the flow's antenna repair,
  `flow/antenna_pins.tcl` cuts the guides of any trunk that the repair
  rerouted again and routes it anew. On r25's base, trial r31 (eco6) had 7
  of 572 top misses, all two-pin links of 10.0 to 13.7 um; the top of r32
  has 14 of 612 (eight trees and six links).
* The top's ECO repaired slew and load once more after its last
  legalisation. That cured attempt A's miss, but in r32 a repeater
  legalised 690 um from its load failed at 1.023 ns. Commit ec80d79
  replaces that repair (below).
* The flow's and the ECO's incremental global routes leave overflow to the
  detailed router, as the first route does: the first build of r32 stopped
  in the top base's incremental route with GRT-0116.
* The coupling check's cross-check compares the rules' coupling with the
  extractor's coupling rather than with its whole addition, which the
  neighbour's shielding of the net's fringe lowers. On attempt A's layouts
  the check then passes (`u_ch2`: 5.38 fF against the rules' 5.76 fF).

Then, in commit ec80d79 (the top of release 1.1):

* The top's ECO reads the routes at global route by wire figures fitted to
  sign-off's extraction of its base (`flow/layer_rc.py`, "Wire figures" in
  the plan) instead of the platform's, which give Metal5 less than half
  the capacitance that the extraction reads there. On the platform's
  figures the ECO read every slow setup path at +0.259 ns or more where
  flat timing with Liberty 0.1.4 then read -0.100 ns (r32).
* After the incremental route has ended, the ECO sizes up the driver of
  each net with a pin over 0.6 ns of estimated slew, one drive step a
  round, and adds no cell. On the platform's figures this missed the same
  repeater (1.047 ns, trial r35); with the fitted figures sign-off's slew
  and flat timing at both revisions pass (trial r36, then r37).

Also after commit 42b3750:

* The Makefile's `signoff` target no longer runs its sign-off commands
  under `make -n` (commit e161855).
* `test-check-func-scan-in` plants its fault whichever order the netlist
  writer gives the scan enable buffers' pins (commit 49f78dc); as committed
  at 42b3750 it could not plant it on r32's top netlist.
* Tried and not kept: alternating the top ECO's last slew repair with
  legalisation until a repair changes nothing (trial r33 on r32's base).
  The second round changed no cell, and the same chain failed at 1.023 ns:
  the repair inside the incremental global route does not see the nets
  that the legaliser lengthened. Repairing on the new routes in rounds
  (trial r34) found 63 to 66 nets over the margin in every round, and the
  legaliser moved each round's new repeaters 200 to 276 um off the
  partitions, so it did not converge.
* Tried and not kept: keeping a trunk pin's lower guides only round its
  facing end (trial r38); the detailed route stopped with DRT-0218 on 92
  trunk nets whose guides no longer joined.

## Open

Release 1.6 says SIGNOFF PASS at both levels. One own check fails at its
top, plain channels, and two readings of its hand-off fail, clock
insertion and port margins; all three stand in signoff/pending with their
figures, causes and attempts.

* Plain channels (review finding G3): in every release the gap under
  `u_ch3` is 113.4 um wide with no rows in its west 810.7 um, and the
  spine's east end holds rows without logic over 379.7 um in r32, r37,
  r44, r47 and r50, over 446.4 um in r55 and over 497.3 um in r58 (598 um
  in release 1.0). Four floorplans were tried at
  global route in runs r19, r21 and r28, and two more in runs r51 and r52.
  Another (run r53, above) passed the channel check at placement but
  ended its global route with 17 overflows, most of them where `u_ch2`'s
  214 wires leave the gap (review finding D1), and the router took the
  trunk rule off five clock nets. It was not routed further, and the flow
  keeps the floorplan of releases 1.0 to 1.6.
* Hand-off of release 1.6: the Liberty views' port margins differ from
  sign-off's in 43 of 72 port groups, since the views carry no derate (44
  in release 1.5, 42 in release 1.4).
* Hand-off of release 1.6: `clk_ro`'s insertion at the fast corner reads
  0.835 to 1.071 ns, 1 ps over the integration notes' 1.07 ns budget, so
  the clock insertion reading fails (release 1.5: 1.062 ns, release 1.4:
  1.070 ns). Neither the top's tree nor the budget was changed; the notes
  say that a chip taking release 1.6 must allow 1.071 ns.
* The top's ECO of run r58 reads -0.107 ns of setup at `u_ch3/scan_in[0]`
  (the channel view's scan input) after its repair at global route (-0.005
  ns in r56, -0.560 ns in release 1.5); sign-off (+0.449 ns at the slow
  corner) and flat timing pass. Not traced.
* The sign-off is not complete until one build gives SIGNOFF PASS at both
  levels and every own check passes.

Weaknesses known from reading the RTL and from the reviews, not yet covered:

* The top's own logic is 19,554 cells at floorplan (17,787 at synthesis),
  against the specification's estimate of 10,000. Most of the excess is
  2,569 tie cells on the reset pins of flops the RTL leaves unreset and the
  parallel B compares of T6 (4,413 cells of `tqa_earliest` at synthesis).
  The plan's "Size" gives the count by module.
* Start-time ages beyond 2^24 words (review P5) are not reached by any bench
  run. No bench run sets `TIMEOUT` to 4096 or more, so the saturation of
  the timeout's value (review P1) is not reached, and no directed case
  moves the width level by a commit while a start time is held (review
  P4). The `live` run's case of a `MODE` changed and changed back fires
  its timeout after the gap; a timeout that falls due while the other
  `MODE` stands, and so fires in the word where its own `MODE` returns
  inside the gap, is not checked, since the model does not decide a
  timeout due in a word with `smp_valid` 0.
* Five channel mutants survive the mutant check (17, 92, 99, 102 and 104
  of its draw). No input brings them to the ports in func, and `make
  equiv` proves each equal to the channel there. Mutants 17, 99 and 104
  lose a reset whose flops the minimum reset length flushes, 92 reloads the
  event ring's spare buffer while it is empty, and 102 reloads an output of
  an empty slot. Each proof keeps only the instances that absorb the
  change, starts from zeros and takes the resets as the specification
  allows them. The proof of 104 also needs a clk_core rise between any two
  clk_ring rises, which the clock periods give. Shift is not proved, and
  with the clock gates open 102 reaches further. The sign-off command takes
  no proof, so its count stays as it is. Mutant 19 inverts the bypass of
  the commit handshake's core-side reset synchronizer; the sweep run kills
  it.
* The flow times the scan outputs at the functional clocks with `scan_en`
  free, so its repair chases a false miss of about 2 ns at `scan_out[2]`.
  The top's ECO times with the `func` constraints instead, in which the
  paths from `scan_in` are false (proved by `make check-func-scan-in`);
  their hold is judged by sign-off's `shift` mode.
* The channel's hold ECO cuts every lower trunk guide that holds a pin, and
  the top's keeps guides over more than one routing cell whole.
* The top's worst data slew is 0.869 ns in release 1.5 (limit 1 ns) at
  `g_deskew[3].u_deskew/place12376/A`; 0.893 ns in release 1.4 at
  `g_evt[1].u_skid/_1092_/B`; 0.936 ns in release 1.3 at
  `antenna_diode_190/A`, on a net that a channel output drives
  (`u_ch1/evt_data[62]`), and 0.922 ns in release 1.2. The ECO cannot size a channel's output cell;
  32 pins stand over its 0.6 ns sizing target behind drivers that it may
  not size (channel outputs, kept and fixed cells).
* The flow's own steps and the channel's ECO still read the platform's
  wire figures; only the top's ECO reads the fitted ones.
* `flow/antenna_pins.tcl` still leaves a first diode's joint to the
  router, which may join it above the gate's own run (trial r48); only a
  repeated diode goes under the run, and where no place under the run is
  free it goes beside the gate again, so the script can still stop the
  route step. Its walk over a net's wire repeats, in Tcl, the wire-path
  walk that five Python scripts hold (`flow/layer_rc.py`,
  `flow/trunk_blocks.py`, `scripts/checks/clock_trunks.py`,
  `scripts/checks/coupling.py`, `tests/checks/neighbour_wire.py`), since
  the route step's hooks run in Tcl. `flow/dwarka_tqa/edge_blocks.py`
  holds a sixth copy of that walk in Python.
* The top ECO's inputs (Makefile) count the channel's routed database in
  the same content stamp as the ECO's scripts. A make that parses before
  that database exists prints a `cat` error and stamps the scripts alone;
  if the same make then builds the channel and the top's ECO, the next
  make finds the stamp changed and runs the top's ECO again once. A stamp
  of its own for the database, as the channel's LEF has, would avoid it.
  It was not changed after release 1.6, since the change itself would make
  the release build's ECO stale.
* The top's edge blockages (`flow/dwarka_tqa/edge_blocks.py`) cover only
  channel wires within 1 um of the channel's Metal1 to Metal3 obstruction;
  the band of 4.655 um (west and east) and 3.56 um (south) that the
  channel's LEF leaves open stays a routing resource for the top, and the
  coupling check is what finds a long run there.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the proofs of the
surviving channel mutants (`equiv`), the channel through placement with its
checks (scan chains stitched), the early sign-off of both levels and the
failing cases of the mutant proofs, floorplan and four-state checks. Other
targets: `synth`, `floorplan`, `place`, `place-check`, `cts`, `grt`, `route`,
`final`, `gds` (each as `-tqa_channel` or `-dwarka_tqa`),
`eco-tqa_channel`, `eco-dwarka_tqa`, `abstract-routed-tqa_channel`, `views-dwarka_tqa`,
`layout-checks-LEVEL` and the single
`check-*-LEVEL` targets, `check-coupling`, `check-func-scan-out`,
`scan-shift`, `xcheck`, their `test-*` failing cases, `pictures`, and the
hand-off targets `integration-tables`, `handoff` and `handoff-readings`. `make signoff` builds both levels from their sources to GDS,
runs `signoff run` at each level and every own check with its failing case,
and fails if any of them fails; it runs outside CI and takes hours. Its
sign-off runs carry the release bars; a release whose figures moved first
writes them with `make signoff SIGNOFF_FLAGS=--record` (sign-off refuses
both flags in one run). Run without the release bars, sign-off adds the
kit's extra DRC decks, which at the top had not ended after 97 minutes (run
r37); the top's figures were renewed there by a `--record --only` run of
every check but drc, and DRC judged by the release run. Link
`build/` to a folder outside the checkout before a long run. Stages are redone
when the content of their sources changes.

Tools that must be installed: the `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface, the review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking bench and its generated cases |
| `tests/` | the four-state check, the scan shift simulation, the mutant proofs (`tests/equiv/`) and the checks' failing cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hooks and the grade script |
| `scripts/` | the floorplan check, the layout picture and the own layout checks (`scripts/checks/`) |
| `signoff/` | the locked limits, the sign-off configurations and the open items |
| `runs/` | the run table and the record of each run |
