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

![Routed top: the L outline with the empty notch at the top left, four channel partitions (green), the top core's trigger log SRAMs (blue), the top's filled rows (grey) and the TopMetal2 straps](doc/layout_dwarka_tqa.png)

The picture is the routed top of run r14_top_first_route (`make pictures`,
which also draws the channel of r13 in doc/layout_tqa_channel.png).

## Status

The design is **not signed off**. The channel partition is: its sign-off
run on the hold ECO's layout (r13_channel_hold_eco) says SIGNOFF PASS, with
every check passed, DRC and LVS among them. The top is not: it was routed to GDS for the first time (r14_top_first_route), with the r11 channel inside, and its sign-off run fails on the checks that finished (its DRC did not). The top was placed and routed against the placed channel's LEF, so its wires short to the channel's own (lvs: 42 shorts); that fault is fixed in the flow and the top must be built again. Its timing misses come from routes and clock nets that go round `u_ch3` from the logic gap (see what is open).
Channel figures come from commit f900af8 (run r13), top figures from
b2bcc65 with the tree of d5fe295 (run r14), bench figures from the current commit.

| Target | Limit | Channel | Top | Run |
|---|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | | bench `workload` |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | | bench `workload` |
| Setup, derated, slow / typical / fast | met in every mode | +0.157 / +0.637 / +0.906 ns | **-3.596 ns** (slow, 220 endpoints, channel 2 event skid in the gap); recovery **-1.221 ns** | r13, r14 |
| Hold, slow / typical / fast | met in every mode | +0.076 / +0.029 / +0.001 ns | **-0.044 ns** fast, 3 endpoints at the log SRAM | r13, r14 |
| Hold buffers | under 8% of cell area | 3.33% | **-0.044 ns** fast, 3 endpoints at the log SRAMAREA | r13, r14 |
| Static IR drop | 1.0% a level, per rail | 0.095% | 0.198% VDD, 0.135% VSS | r13, r14 |
| Grid current density | LEF DCCURRENTDENSITY | met | met; Metal1 at 25.4% | r13, r14 |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met (sign-off `electrical`, own clock-slew check) | **128 data pins over** (slow, worst 4.1 ns); clock pins **1.55 ns** worst | r13, r14 |
| SRAM clock slew | 0.15 ns | met (own clock-slew check, every corner) | not met where the clock slew fails (own check, every scene) | r13, r14 |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **14 of 285** trunk nets carry Metal2-3 wire past the report's allowance | **41 of 451** | r13, r14 |
| Flat timing across the levels | met | **fast hold -0.037 ns** at `u_input/out_samples[18]` with the kit's Liberty 0.1.4; +0.001 ns with the 0.1.3 file that sign-off reads | **slow setup -3.762 ns**, **fast hold -0.071 ns** (with the r11 channel) | r13, r14 |
| Scan shift through every chain | exact | | pass on the final netlist with the r11 channels: 12,398 / 2,078 / 619 flops, R2 pattern included | r14 |
| Utilization at floorplan | 52% | 51.7% | | r11 |
| Plain channels | under 40 um | 15.0 to 15.4 um | 15.0 to 30.2 um | r11, r12 |
| DRC, LVS, antennas | clean | clean | **LVS fails** (42 shorts); antennas pass; DRC not judged (its run did not finish) | r13, r14 |
| Bench on RTL | all runs pass | 12 of 12 | 12 of 12 | `make ci` |
| Coverage | 90% lines and branches | 99.2% and 98.0% | 99.5% and 98.4% | `make ci` |
| Mutants | 26 of 30, 14 of 20 | 28 and 16 | 30 and 20 | `make ci` |

**RTL freeze** is declared at this release. The last changes were the
`test_mode` bypass of the reset synchronizers (review finding R2), which the
scan shift called for. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The outline is
3,140.16 x 1,886.22 um (5.923 mm2) with the notch of 1,470.24 x 559.44 um;
the channel partition is 1,460.64 x 551.88 um, which 52% utilization of its
logic band gives (51.7% placed).

What is closed: the specification and interface (doc/), the review table,
the reference model, the bench, the RTL of both levels (frozen), constraints
by mode with the grade script, the floorplans and grids, scan chains with
lockup latches at both levels and the scan shift simulation, the channel
partition (signed off, r13), its hold ECO stage on the routed database
(`make eco-tqa_channel`) and its views for the top, the top's flow through
GDS, the top's hand-off views (`make views-dwarka_tqa`, written by the same
script as the channel's; not yet run on a valid top layout), the project's
own checks (clock trunks, clock slew, flat timing, hold-buffer area, IR
drop, current density, utilization and channels, four-state reset, scan
shift), each with a failing case, and `make signoff`.

What is open, with its cause:

* The top must be built again from its synthesized database. Up to r14 the
  top's database held the placed channel's LEF, which has none of the
  channel's routed wires, so the top's wires short to them (sign-off lvs: 42
  shorts and 522 wires touching the channel's Metal2 and Metal4; macros: the
  LEF differs). The flow now makes the top's database with the routed
  channel's views (commit 1955ac5). A run on them was started at the end of
  this release and was ended by the stop in its first global route: with
  the channel's real Metal4 and Metal5 obstructions those layers have 16%
  fewer tracks, the router dropped the trunk rule on eight clock nets, and
  701 gcells still overflowed after 70 rounds. It wrote no result.
* The top's timing: setup -3.6 ns, recovery -1.2 ns, 128 data pins and the
  clock pins of the gap over their slew limits (r14). The logic gap under
  `u_ch3` joins the spine only round `u_ch3`, through the vertical channel;
  the tree builder clusters clock sinks across the channels by straight
  distance, so some clock nets go that way too and channel 2's event skid
  is clocked 2.2 ns late. Global routing takes 50 to 100 rounds for the
  same reason. A floorplan that keeps the gap's logic and its clock within
  reach of the vertical channel, or buffers at the crossing, is the next
  step; neither is tried yet.
* The top's hold: 3 endpoints at the log SRAM's data pins, -0.044 ns at the
  fast corner (r14).
* The clock trunk report fails on 14 of 285 channel trunk nets and 41 of 451
  top trunk nets: short nets that the detailed router took on Metal2 and
  Metal3 past the report's allowance.
* Flat timing fails on the channel by 37 ps of fast hold at
  `u_input/out_samples[18]`, fed from the port `smp_data[18]`, where the
  hold ECO could not add delay without costing setup against the port's 5.6
  ns budget. Sign-off passes it with +0.001 ns. The difference is the
  Liberty: sign-off's timing reads the flow platform's copy of the standard
  cells (revision 0.1.3), the flow and the check the kit's own (0.1.4); flat
  timing with the 0.1.3 file equals sign-off (r13).

Weaknesses known from reading the RTL and from the reviews, not yet covered:

* The top's own logic is 19,533 cells at floorplan, against the plan's 10,000
  (run r04), mostly tie cells and the parallel B compares of T6.
* Start-time ages beyond 2^24 words (review P5) are not reached by any bench
  run.
* Six channel mutants survive (17, 19, 92, 99, 102, 104). Each was examined
  against the specification and found unobservable at the ports in
  functional mode; 19 (the synchronizer bypass inverted) acts only in shift,
  where the RTL has no chains, and the scan shift's R2 pattern is the test
  that covers that behaviour on the netlist.
* The flow times the scan outputs at the functional clocks with `scan_en`
  free, so its repair chases a false miss of about 2 ns at `scan_out[2]`.
* The channel's LEF gives its pins no antenna figures, so a long top wire
  into a channel input is not judged against the channel's input gate by
  the top's antenna repair; sign-off's antenna check does not see it either,
  and no stricter deck has been run on the top's GDS.
* The top's wires over the channels (Metal4 and Metal5) are not part of the
  channel's timing views, and no crosstalk analysis is run.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the channel through
placement with its checks (scan chains stitched), the early sign-off of both
levels and the failing cases of the floorplan and four-state checks. Other
targets: `synth`, `floorplan`, `place`, `place-check`, `cts`, `grt`, `route`,
`final`, `gds` (each as `-tqa_channel` or `-dwarka_tqa`),
`eco-tqa_channel`, `abstract-routed-tqa_channel`, `views-dwarka_tqa`,
`layout-checks-LEVEL` and the single
`check-*-LEVEL` targets, `scan-shift`, `xcheck`, their `test-*` failing cases,
and `pictures`. `make signoff` builds both levels from their sources to GDS,
runs `signoff run` at each level and every own check with its failing case,
and fails if any of them fails; it runs outside CI and takes hours. Link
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
| `tests/` | the four-state check, the scan shift simulation and the checks' failing cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hooks and the grade script |
| `scripts/` | the floorplan check, the layout picture and the own layout checks (`scripts/checks/`) |
| `signoff/` | the locked limits, the sign-off configurations and the open items |
| `runs/` | the run table and the record of each run |
