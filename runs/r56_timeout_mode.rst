r56: both levels with the timeout mend across a change of MODE
==============================================================

Commit 2aba594 changes ``rtl/tqa_timeout.sv``: the timeout keeps the
``MODE`` in force at its restart and falls due only under that ``MODE``,
and a saturated count no longer disarms it. Before it, a commit of another
``MODE`` in an ``smp_valid`` 0 gap let the old restart fire, in the gap or
in the first word under the new ``MODE``. Commit 427a0c8 adds the model's
rule and three cases to the ``live`` run; the old RTL fails them at both
levels::

    ERROR at 63644328 ns: unexpected trigger at segment 2 edge 1140: trig_valid 1 pos 18 chan 1
    ERROR at 63681628 ns: source 1: word 00045a1225800f00 matches nothing the model expects (segment 2, after line 85)
    ERROR at 66967632 ns: unexpected trigger at segment 2 edge 1597: trig_valid 1 pos 18 chan 0
    ERROR at 67011628 ns: source 0: word 0006231225800f00 matches nothing the model expects (segment 0, after line 80)

A scratch variant that disarms the timeout on any change of ``MODE`` fails
the third case (``missing trigger at segment 2 edge 2582 (pos 18 chan
0)``). The mended RTL passes the bench, coverage and mutants at both
levels.

Build
-----

A clean clone of 2aba594 with ``build/`` under /var/cache, built from
empty by ``make eco-tqa_channel abstract-routed-tqa_channel eco-dwarka_tqa
views-dwarka_tqa`` (09:28 to about 11:10 UTC for the channel; the top
ended before 14:23), four threads for the channel and eight for the top.
The clone was then moved to 427a0c8, whose flow and RTL files are the
same. The channel's ECO::

    eco_hold.tcl: 7 buffers removed on sample port paths
    [INFO RSZ-0032] Inserted 45 hold buffers.
    eco_hold.tcl: 10 buffers at SRAM inputs
    eco_hold.tcl: worst min at fast: -0.010 ns at u_ring/u_ram/u_ram_hi/B_ADDR[1]
    [INFO RSZ-0051] Resized 68 instances: 68 up, 0 up match, 0 down, 0 VT
    eco_hold.tcl: worst min at fast: 0.048 ns at u_setting/g_stage[10].data_q[38]$_DFF_PN1_/SCD
    antenna_pins.tcl: round 3 read 42315 gate pins, 0 at or over 90% of the limit
    trunk_reroute.tcl: round 1: 3 trunk nets, 8351 blockages
    trunk_reroute.tcl: round 2: 0 trunk nets, 0 blockages

Sign-off
--------

The channel, a ``--record --only`` run of every check but drc, then the
release bars::

    SIGNOFF PARTIAL tqa_channel (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, the same way::

    SIGNOFF FAIL dwarka_tqa (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record; not run: drc
    SIGNOFF FAIL dwarka_tqa (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults
    fail slew/func/typ_1p20V_25C: 168.82 ps (at most 150), g_deskew[0].u_deskew/t3_valid_q[3]$_DFF_PN0_/CLK; 2 of 3310 pins over

The failing net is ``clknet_3_7_0_clk_core_spine13327_regs``, an
``sg13g2_buf_16`` with six flops of ``g_deskew[0].u_deskew``. Its cause
was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel r55
     - Channel r56
     - Top r55
     - Top r56
   * - Setup, slow / typical / fast (ns)
     - +0.145 / +0.622 / +0.895
     - +0.082 / +0.576 / +0.858
     - +0.512 / +2.603 / +3.126
     - +0.647 / +2.531 / +2.944
   * - Hold, slow / typical / fast (ns)
     - +0.223 / +0.129 / +0.055
     - +0.148 / +0.092 / +0.047
     - +0.253 / +0.170 / +0.077
     - +0.298 / +0.167 / +0.088
   * - IR drop VDD / VSS
     - 0.105% / 0.126%
     - 0.124% / 0.108%
     - 0.175% / 0.168%
     - 0.189% / 0.162%
   * - Cell area (um2), wire (um), power (mW)
     - 365,691, 1,008,030, 28.88
     - 364,872, 968,133, 29.04
     - 473,118, 2,322,010, 163.11
     - 476,190, 2,338,900, 164.3
   * - Clock slew at typical
     - met
     - met
     - met
     - **168.82 ps** (limit 150)

Own checks
----------

On the channel's release outputs, ``make -k layout-checks-tqa_channel``
(14:27 UTC on)::

    clock_trunks tqa_channel: PASS, 315 trunks, 0 failing
    clock_slew tqa_channel: PASS
    flat_timing tqa_channel: PASS
    hold_area tqa_channel: PASS, 13514 um2 of hold cells is 3.70% of 364872 um2 cell area (budget 8%)
    ir_drop build/signoff/tqa_channel/ir: PASS
    current_density tqa_channel: PASS
    channels tqa_channel: PASS
    antenna_strict tqa_channel: PASS, 0 items at 0 gate shapes (31 rules read)

Flat timing on the kit's Liberty: slow setup +0.039 ns
(``u_input/u_gate/u_gate/GATE``), fast hold +0.023 ns
(``u_ring/u_ram/u_ram_lo/B_ADDR[1]``).

Not run
-------

The top's own checks (layout checks, scan shift, X check, scan port
proofs, coupling) and their failing cases, the hand-off and its readings,
and the kit's extra DRC decks were not run on r56. The failing
cases of the own checks were not run again.

runs/r56_dwarka_tqa.png is the top of r56, drawn by
scripts/layout_picture.py from its database; the channel's picture is the
same byte for byte as doc/layout_tqa_channel.png.
