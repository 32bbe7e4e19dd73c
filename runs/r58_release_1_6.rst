r58: release 1.6, the top's ECO with edge blockages over the channels
=====================================================================

Run r57's top failed the coupling check: the top net ``u_arbiter/_0586_``
ran 125 um on Metal2, 0.28 um beside the channel's Metal2 wire of
``smp_data[12]`` in ``u_ch1``, in the band along the channel's west edge
that the channel's LEF leaves open on Metal1 to Metal3 (its obstruction
there spans x 4.655 to 1455.9 um and y 3.56 to 551.88 um of the 1460.64 by
551.88 um outline). Commit ab0376e adds ``flow/dwarka_tqa/edge_blocks.py``,
which the top's ECO runs before its global route: each channel wire shape
on Metal2 or Metal3 within 1 um of that obstruction's edge gets a blockage
at the top, widened by 0.075 um on each side, so that the next track lies
0.205 um from it (spacing 0.21 um). The Makefile gives the ECO the
channel's routed database and counts it and the script among the ECO's
inputs.

Build
-----

A copy of run r57's build (before r57's databases were overwritten),
clone at ab0376e with ``build/`` under /var/cache, ``make eco-dwarka_tqa
views-dwarka_tqa`` (17:53 to 18:52 UTC, eight threads; the channel kept
from run r56). The ECO::

    edge_blocks: 3 channel wire shapes on 1 nets at the obstruction's edge, 12 blockages in 4 copies
    eco.tcl: clock buffer for 2 pins of clknet_3_7_0_clk_core_spine13327_regs at 2352.437 1283.055
    eco.tcl: 733 diodes at gates behind partition outputs
    eco.tcl: after repair at global route, slow max: -0.107 ns at u_ch3/scan_in[0]
    eco.tcl: after repair at global route, fast min: 0.080 ns at u_smp2/t1_data_q[4]$_DFF_P_/D

Detailed routing took 48:49 and ended with 0 violations; the trunk
reroute's second round found 0 trunk nets and the router's antenna check 0
nets. Read from the routed database, no top wire on Metal2 or Metal3 runs
beside the channel's ``smp_data[12]`` in ``u_ch1`` any more.

Sign-off
--------

The top, a ``--record --only`` run of every check but drc, then the
release bars; the channel's release run in the same clone::

    SIGNOFF PARTIAL dwarka_tqa (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top: setup +0.449 / +2.507 / +2.944 ns and hold +0.319 / +0.182 /
+0.094 ns (slow / typical / fast), clock slew at the typical corner 88.205
ps (0 of 3310 pins over), IR drop 0.197% VDD and 0.161% VSS, cell area
476,995 um2, wire 2,342,863 um, power 164.30 mW; coverage 99.48% of lines
and 98.37% of branches, mutants 30 of 30 and 20 of 20. The channel's
figures are r56's (runs/r56_timeout_mode.rst).

Own checks
----------

On both levels' release outputs (``make -k`` of each target)::

    clock_trunks dwarka_tqa: PASS, 576 trunks, 0 failing
    hold_area dwarka_tqa: PASS, 23050 um2 of hold cells is 4.83% of 476995 um2 cell area (budget 8%)
    channels dwarka_tqa: FAIL
    antenna_strict dwarka_tqa: PASS, 0 items at 0 gate shapes (31 rules read)
    scan shift of dwarka_tqa: PASS
    FUNC SCAN OUT PASS: scan_out[2:0] is 0 for scan_en = 0 and test_mode = 0 in build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/eco/6_final.v
    FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 (14969 registers kept) in build/flow/dwarka_tqa/results/ihp-sg13g2/dwarka_tqa/eco/6_final.v
    clock_slew dwarka_tqa: PASS
    flat_timing dwarka_tqa: PASS
    ir_drop build/signoff/dwarka_tqa/ir: PASS
    current_density dwarka_tqa: PASS
    longest run beside a top wire: u_ch1/smp_data[3], 11.4 um
    largest added fraction: u_ch1/u_input/net7910, 16.7%
    coupling dwarka_tqa: PASS
    XCHECK PASS
    clock_trunks tqa_channel: PASS, 315 trunks, 0 failing
    clock_slew tqa_channel: PASS
    flat_timing tqa_channel: PASS
    hold_area tqa_channel: PASS, 13514 um2 of hold cells is 3.70% of 364872 um2 cell area (budget 8%)
    ir_drop build/signoff/tqa_channel/ir: PASS
    current_density tqa_channel: PASS
    channels tqa_channel: PASS
    antenna_strict tqa_channel: PASS, 0 items at 0 gate shapes (31 rules read)

The top's plain channels fail as in every release (signoff/pending, key
``channels``): the spine's east end, 139.86 um wide, has 29 rows without
logic over 497.28 um, and the gap under ``u_ch3``, 113.40 um wide, has no
rows over 810.72 um. Flat timing at the top: kit slow setup +0.294 ns and
fast hold +0.020 ns, platform +0.449 ns and +0.044 ns; at the channel, kit
+0.039 ns and +0.023 ns, platform +0.082 ns and +0.047 ns. With the
coupling, a path's setup moved by 16.7 ps and hold by 2.0 ps at most, and
no worst slack moved. Every failing case was caught: ``test-layout-checks``
(all eight), ``test-xcheck``, ``test-check-func-scan-out``,
``test-check-func-scan-in``, ``test-scan-shift``, ``test-check-coupling``.
