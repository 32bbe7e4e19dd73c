r54: release build of commit 0d51b5a
=====================================

The timeout mend (``tqa_timeout`` falls due once at least ``TIMEOUT`` words
have passed since its restart) built into both levels with the flow files
of commit 0d51b5a: the top's are release 1.4's, the channel's hold ECO
changed (below). Four threads for the channel and eight for the top.

First build
-----------

A first build in the main checkout (22:27 to 00:44 UTC on 2026-12-28, the
channel's hold ECO of release 1.4) gave a channel that missed setup in
sign-off::

    FAIL  slack        35 of 36 items passed, 439 s
            fail setup/func/slow_1p08V_125C: -0.043182 ns (at least 0), smp_data[41] to u_input/out_samples[41]$_DFF_P_/D; 2 of 6033 endpoints miss, by 0.05053 ns in all

Both misses are sample flops fed straight from their ports (the second is
``u_input/out_samples[7]``, -0.0074 ns). At ``out_samples[41]`` the ECO's
leftover step had put a delay cell (``sg13g2_dlygate4sd1_1``, 0.331 ns at
the slow corner) behind the flow's two hold buffers, since the ECO read
0.307 ns of setup there before it. At ``out_samples[7]`` the base flow's
four hold buffers had left 0.06 ns on the base's extraction, and the ECO's
route took 0.08 ns more. Both flops keep 0.17 to 0.21 ns of hold at the
fast corner, so the window allows a smaller delay. A probe of the final
database with sign-off's extraction read the same misses (-0.051 and
-0.016 ns) and, with the delay cell swapped for ``sg13g2_buf_1``, 0.116 ns
more setup and 0.050 ns less fast hold at ``out_samples[41]``.

The top of this first build, signed off with the release bars against
that channel, passed every check but ``levels`` (the channel's verdict)
and ``record`` (cell area, wire length and excepted endpoints moved).

Channel hold ECO
----------------

``flow/tqa_channel/eco_hold.tcl`` changed in three ways (commits a9cd8b2,
8940470 and 0d51b5a):

* It reads the flow's SDC again on the built tree and sign-off's
  extraction, so that the port budgets count from the registers' mean
  clock arrival (0.085 ns later at ``clk_core`` than the flow's written
  SDC).
* A sample flop with under 0.2 ns of setup and over 0.1 ns of hold loses
  the hold buffer that drives it (40 flops). One ``remove_buffers`` call
  with the list removed none, and timing after the removals crashed the
  timer (signal 11 in ``sta::Search::isEndpoint``) until the extraction
  was read again, so the buffers go one at a time and the extraction is
  read afterwards.
* A leftover hold endpoint's delay cell becomes a plain buffer where setup
  falls under 0.2 ns with it.

Release build
-------------

A clean clone of 0d51b5a with an empty ``build/`` (a link under
/var/cache) ran ``make eco-tqa_channel abstract-routed-tqa_channel
eco-dwarka_tqa views-dwarka_tqa`` from 02:45 UTC. A build of the same
commit that had started at 00:58 was lost with its machine at 02:40,
after the channel's sign-off and during the top's route step; its channel
figures below are equal to this build's. The channel (synthesis to views,
02:45 to 03:45)::

    eco_hold.tcl: slack before the ECO
    eco_hold.tcl: worst min at fast: -0.039 ns at u_ring/u_ram/u_ram_lo/A_DIN[21]
    eco_hold.tcl: worst max at slow: -1.002 ns at scan_out[0]
    eco_hold.tcl: u_input/hold_port_2368152 goes before u_input/out_samples[7]$_DFF_P_/D, setup 0.002 ns, hold 0.132 ns
    eco_hold.tcl: 40 buffers removed on sample port paths
    [INFO RSZ-0032] Inserted 38 hold buffers.
    eco_hold.tcl: 15 buffers at SRAM inputs
    eco_hold.tcl: slack after the ECO at global route
    eco_hold.tcl: worst min at fast: -0.007 ns at u_ring/u_ram/u_ram_hi/B_ADDR[1]
    antenna_pins.tcl: 5 diodes in 1 rounds

The ``scan_out[0]`` figure is the flow's SDC with the scan ports free,
which sign-off does not time that way. The channel's sign-off, first a
``--record --only`` run of every check but drc, which wrote the channel's
rows of ``runs/signoff.csv``, then the release bars::

    SIGNOFF PARTIAL tqa_channel (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Channel, worst of both modes by corner: setup +0.108 / +0.624 / +0.896 ns
and hold +0.128 / +0.050 / +0.003 ns (slow / typical / fast); cell area
365,467 um2, wire 1,007,050 um, power 28.877 mW.

Own checks of the channel
-------------------------

``make -k layout-checks-tqa_channel`` on the release run's outputs
(04:17 to 04:25)::

    clock_trunks tqa_channel: FAIL, 312 trunks, 3 failing
    clock_slew tqa_channel: PASS
    FAIL slow func kit setup: WNS -0.061 ns, TNS -0.061 ns, worst at u_former/wr_data[32]$_SDFF_PN0_/D
    FAIL fast func kit hold: WNS -0.020 ns, TNS -0.025 ns, worst at u_ring/u_ram/u_ram_hi/B_ADDR[1]
    FAIL fast shift kit hold: WNS -0.020 ns, TNS -0.025 ns, worst at u_ring/u_ram/u_ram_hi/B_ADDR[1]
    flat_timing tqa_channel: FAIL
    hold_area tqa_channel: PASS, 14071 um2 of hold cells is 3.85% of 365467 um2 cell area (budget 8%)
    ir_drop build/signoff/tqa_channel/ir: PASS
    current_density tqa_channel: PASS
    channels tqa_channel: PASS
    antenna_strict tqa_channel: PASS, 0 items at 0 gate shapes (31 rules read)

The failing trunks::

    FAIL clknet_2_3_0_u_measure\/g_slot\[3\].slot_gclk: Metal2 0.8, Metal3 54.7, Metal4 75.6 um; ... has 55.6 um off Metal4 and Metal5, over 15.0 um of stubs for 3 pins
    FAIL clknet_2_0_0_u_measure\/g_slot\[1\].slot_gclk: Metal2 10.6, Metal3 33.0, Metal4 2.1 um; ... has 43.6 um off Metal4 and Metal5, over 15.0 um of stubs for 3 pins
    FAIL clknet_3_3_0_u_detector\/c2_gclk: Metal2 14.3, Metal3 33.1, Metal4 46.6, Metal5 11.5 um; ... has 47.3 um off Metal4 and Metal5, over 25.0 um of stubs for 5 pins

The flat timing on the platform's Liberty passes in every scene.

Two of them miss, and both misses come from the ECO's route:

* Flat timing on the kit's Liberty, slow setup: the path from
  ``u_measure/g_slot[2].duration_q[1]`` to ``u_former/wr_data[32]`` (30
  stages) has +0.079 ns on sign-off's extraction of the base variant and
  -0.061 ns on that of the release: the ECO removes every signal wire and
  routes again, and the new route gives the path 0.148 ns more arrival,
  a few ps a stage. The ECO did not see it: it repairs only hold.
* Flat timing on the kit's Liberty, fast hold, at
  ``u_ring/u_ram/u_ram_hi/B_ADDR[1]``: the ECO puts a buffer at 15 SRAM
  inputs after its hold repair, among them ``u_ram_lo/B_ADDR[1]``. That
  takes the load of ``u_ram_lo``'s pin off the net that still feeds
  ``u_ram_hi``'s, which then switches earlier; the repairs saw that net
  with its base extraction and found no miss, and the ECO's global route
  read -0.007 ns there at the kit's fast corner.
* Clock trunks: three of the 312 trunk nets run 43.6 to 55.6 um off Metal4
  and Metal5, against 15 to 25 um of stub allowance, where the channel's
  route step, unlike the top's, does not route such trunks again.

Top
---

The top of this build went from synthesis (03:47) through its base
variant's final report and was stopped at 04:58, before its GDS merge and
ECO, once the channel of run r55 (the changed ECO) had passed the clock
trunk and flat timing checks on its record run's outputs: the release was then built on that channel, and this build's top
was not signed off.
