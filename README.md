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

![Placed top: the L outline with the empty notch at the top left, four channel partitions (green), the top core's trigger log SRAMs (blue) and the TopMetal2 straps](doc/layout_dwarka_tqa.png)

The picture is the placed top of run r12_top_third_route (`make pictures`,
which also draws the routed channel of r11 in doc/layout_tqa_channel.png).

## Status

The design is **not signed off**. The channel partition is routed to GDS and
its sign-off run (r11_channel_final) fails on one item, a fast-corner hold
miss of 18 ps at an SRAM data pin, which stands in `signoff/pending`; every
other check passes, DRC and LVS among them. The top has its scan chains,
clock tree and a global route that converged to one overflow
(r12_top_third_route), but that step then failed to legalise one repair
buffer, so the top has no routed layout, GDS or sign-off run yet. Channel
figures come from commit d315f51, top figures from d5fe295, bench figures
from the current commit.

| Target | Limit | Channel | Top | Run |
|---|---|---|---|---|
| Qualified crossings per slot and channel | at least 137.5 M/s | 137.51 M/s | | bench `workload` |
| Samples to trigger | at most 22 clocks, fixed | 21 clocks | | bench `workload` |
| Setup, derated, slow / typical / fast | met in every mode | +0.106 / +0.640 / +0.911 ns | not routed; -1.936 ns after the tree at `scan_out[2]`, a path that sign-off's `func` holds constant | r11, r12 |
| Hold, slow / typical / fast | met in every mode | +0.082 / +0.035 / **-0.018 ns** | +0.063 / - / +0.047 ns after the tree | r11, r12 |
| Hold buffers | under 8% of cell area | 3.23% | 4.01% after the tree | r11, r12 |
| Static IR drop | 1.0% a level, per rail | 0.095% VDD, 0.092% VSS | not measured | r11 |
| Grid current density | LEF DCCURRENTDENSITY | Metal1 at 23.7%, vias at 3.1% | not measured | r11 |
| Maximum transition | 1.0 ns data, 0.5 ns clock | met; clock pins 0.242 ns worst (slow) | not measured | r11 |
| SRAM clock slew | 0.15 ns | under 0.15 ns on the final layout at every corner (clock-slew check), 0.076 ns after the tree | 0.049 ns after the tree | r11, r12 |
| Clock trunks on Metal4/Metal5 at double width | every trunk | **13 of 285** trunk nets carry Metal2-3 wire past the report's allowance | 451 trunk nets on the rule, not routed | r11, r12 |
| Flat timing across the levels | met | **fast hold -0.042 ns** at the same SRAM pin (own check, 24 ps worse than sign-off) | not run | r11 |
| Scan shift through every chain | exact | | pass on the netlist after the tree with the routed channels: 12,398 / 2,078 / 619 flops, R2 pattern included | r12 |
| Utilization at floorplan | 52% | 51.7% | | r11 |
| Plain channels | under 40 um | 15.0 to 15.4 um | 15.0 to 30.2 um | r11, r12 |
| DRC, LVS, antennas | clean | clean | no GDS yet | r11 |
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
lockup latches at both levels and the scan shift simulation, the channel's
clock tree, routing, GDS and views for the top, the top's clock tree, the
project's own checks (clock trunks, clock slew, flat timing, hold-buffer
area, IR drop, current density, utilization and channels, four-state reset,
scan shift), each with a failing case, and `make signoff`.

What is open, with its cause:

* The channel's hold miss of 18 ps at `u_ring/u_ram/u_ram_lo/A_DIN[15]`
  (fast corner): the flow's hold repair met it at its estimate only. A hold
  ECO stage on the routed database is the planned fix.
* The top's routing: global routing needs about 50 rounds, since some 130
  nets join the logic gap under `u_ch3` to the spine and must go round
  `u_ch3` (the channels' SRAM bands block Metal2 to Metal4), and the repair
  after it left one buffer that the legaliser could not place (r12). The
  top's detailed routing, GDS, sign-off, own checks and hand-off views follow.
* The clock trunk report fails on 13 short trunk nets that the detailed
  router took on Metal2 and Metal3.
* Flat timing reads the channel's hold miss 24 ps worse than sign-off on the
  same netlist and SPEF; the difference in derating the clock network is not
  understood yet.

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
  free, so its repair chases a false miss of about 1.9 ns at `scan_out[2]`.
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
`abstract-routed-tqa_channel`, `layout-checks-LEVEL` and the single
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
