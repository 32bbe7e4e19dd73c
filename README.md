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

![Release 1.0 of the top: the L outline with the empty notch at the top left, four channel partitions (green), the top core's trigger log SRAMs (blue), the top's filled rows (grey) and the TopMetal2 straps](doc/layout_dwarka_tqa.png)

The picture is the top of release 1.0 (run r23_release_1_0, drawn by
scripts/layout_picture.py from its database; doc/layout_tqa_channel.png is
the channel of the same run).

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

## Changes after release 1.0

* The ECOs' detailed route now puts an `sg13g2_antennanp` at each gate pin
  whose router antenna ratio plus its pin's own metal reaches 90% of the
  limit (`flow/antenna_pins.tcl`), and routes again. In trial run r25 it
  added 5 diodes on the channel, the release's failing hold cell among
  them, and 26 at the top, each level routed to zero violations, and the
  strict check passes at both levels.
* The channel LEF's Metal4 obstructions are 0.075 um wider on each side,
  away from its pins (`flow/abstract_lef.py`), so that the top's router
  keeps off the Metal4 tracks beside the channel's wires, where the three
  coupled nets of the screen lie. In trial run r25, with the top rebuilt
  from synthesis on the new views, the coupling check passes (the longest
  channel run beside a top wire fell from 176.2 to 2.3 um). That top has
  less setup margin in flat timing (+0.048 ns slow with the kit's
  Liberty, against +0.232 ns) and 18 trunk misses of 572.
* Each clock trunk's Metal4 and Metal5 guides are one routing cell wider on
  either side (`flow/trunk_guides.tcl`). The channel's two failing trunks
  were pushed off their one-cell-wide Metal5 guide where supply via pads
  and other trunks filled the row. A trial reroute (run r24) of release
  1.0's channel ECO with the wider guides passed the trunk check (0 of
  285) with no routing violations. At the top (run r26, on r25's top) it
  left 17 of 572 misses, mostly Metal2 runs of the trees in the vertical
  channel and two-pin links of the delay chains, which need a fix of their
  own.

## Open

Each item stands in signoff/pending with its figure and cause.

* Clock trunks: 2 of 285 channel trunk nets and 11 of 561 top trunk nets
  carry Metal2 and Metal3 wire past the report's allowance. Cutting the
  trunks' lower guides to their pins (flow/trunk_guides.tcl) removed the
  short links between neighbouring tree buffers that made most of the
  earlier misses (14 and 56). Left are Metal3 runs that the global router
  itself drew off the trunk layers round the gaps, which the top keeps
  because cutting them stopped the detailed router (run r20), two-pin links
  of 10.1 to 12.8 um against 10 um of stubs, two Metal2 and Metal3 links of
  about 21 um, and in the channel two Metal3 runs of 46 and 53 um outside
  any guide.
* Plain channels (review finding G3): the gap under `u_ch3` is 113.4 um
  wide with no rows in its west 810.7 um, and the spine's east end holds
  rows without logic over 598 um. Three floorplans were tried at global
  route (runs r19 and r21); none routed as the present one does, and the
  review of the best of them rejected it.
* Strict antenna check: on release 1.0 one channel gate at a ratio of 200.5
  (limit 200), which the top's check reports again in the channel cell, and
  one top gate at 235.0, a log SRAM's `B_ADDR[0]`. With the diode rule
  above, trial run r25 passes the check at both levels; no release has it
  yet.
* Coupling over the channels: three channel nets are coupled to top wires
  by more than a quarter of their capacitance (`net2115` of `u_ch1` and
  `u_ch3` at 27%, `u_ch1/u_detector/_1065_`), and no noise analysis has
  been made. The timing effect is small (setup 63.6 ps at most on a net,
  hold 2.8 ps). With the wider Metal4 obstructions above, trial run r25
  passes the screen; no release has them yet.
* The sign-off is not complete until one `make signoff` gives SIGNOFF PASS
  at both levels and every own check passes.

Weaknesses known from reading the RTL and from the reviews, not yet covered:

* The top's own logic is 19,554 cells at floorplan (17,787 at synthesis),
  against the specification's estimate of 10,000. Most of the excess is
  2,569 tie cells on the reset pins of flops the RTL leaves unreset and the
  parallel B compares of T6 (4,413 cells of `tqa_earliest` at synthesis).
  The plan's "Size" gives the count by module.
* Start-time ages beyond 2^24 words (review P5) are not reached by any bench
  run.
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
| `tests/` | the four-state check, the scan shift simulation, the mutant proofs (`tests/equiv/`) and the checks' failing cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hooks and the grade script |
| `scripts/` | the floorplan check, the layout picture and the own layout checks (`scripts/checks/`) |
| `signoff/` | the locked limits, the sign-off configurations and the open items |
| `runs/` | the run table and the record of each run |
