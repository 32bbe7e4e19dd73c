r29: two release attempts after release 1.0, neither signed off
================================================================

Two clean clones ran ``make signoff`` on 2026-12-25 and 26, each with
``build/`` linked to an empty folder: attempt A at commit 8c7d1b2 (the diode
rule, the wider Metal4 obstructions and the wider trunk guides) from 22:43
UTC, and attempt B at commit 440a857 (A and the top's trunk fixes of run
r27) from 23:38 UTC. Channel stages ran at four threads and the top's at
eight, beside other runs on the same machine. Attempt A ran to its end.
Attempt B built the same channel as A (its netlist has the same checksum)
and was stopped in its top's ECO detailed route at 02:12, once A's
sign-off had failed on that channel.

Sign-off of attempt A
---------------------

::

    SIGNOFF FAIL tqa_channel (not signed off): 29 passed; failed: electrical
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring/u_ram/u_ram_lo/A_DIN[19] 0.5962 ns (at most 0.5952)
    SIGNOFF FAIL dwarka_tqa (not signed off): 28 passed; failed: electrical, levels, record
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_deskew[0].u_deskew/wire14522/A 1.198 ns (at most 1), g_deskew[0].u_deskew/wire14987/X 1.194 ns (at most 1)
    FAIL  record       15 of 17 items passed
            fail excepted_endpoints: 479, recorded as 483 (within 0.02)
            fail wire_length_um: 2.4184e+06, recorded as 2.3374e+06 (within 4.67e+04)

The top's ``levels`` item fails because the channel's report does. Every
other item passed at both levels, DRC and LVS among them.

* The channel's A_DIN[19] is driven by ``hold7473``, a
  ``sg13g2_dlygate4sd3_1`` that the hold ECO put 236 um from the SRAM pin.
  The ECO read the new net without parasitics, and the full route that
  follows gave it 0.5962 ns at the SRAM, 1 ps over the SRAM's Liberty limit.
* At the top, ``wire14987`` (``sg13g2_buf_1``) drives 696 um to
  ``wire14522``. Repeaters that the ECO's repair at global route puts over a
  partition are moved onto the nearest row, 166 to 344 um in this run, so
  the chain's spacing no longer holds.
* ``record`` compares with runs/signoff.csv, which holds release 1.0's
  figures. A new layout needs a run with ``--record``.

==================================  ==============  ==============
Figure (sign-off, attempt A)        Channel         Top
==================================  ==============  ==============
Setup, slow / typical / fast        +0.092 /        +0.397 /
                                    +0.615 /        +2.389 /
                                    +0.908 ns       +2.925 ns
Hold, slow / typical / fast         +0.243 /        +0.198 /
                                    +0.117 /        +0.116 /
                                    +0.040 ns       +0.058 ns
Cell area                           361,316 um2     473,270 um2
Wire length                         991,662 um      2,418,445 um
==================================  ==============  ==============

Own checks of attempt A
-----------------------

=========================  ============================  ============================
Check                      Channel                       Top
=========================  ============================  ============================
Clock trunks               PASS, 0 of 285                FAIL, 7 of 572
Flat timing, 16 scenes     PASS, slow setup +0.025 ns    PASS, slow setup +0.258 ns
                           (0.1.4), fast hold +0.017 ns  (0.1.4), fast hold +0.016 ns
Hold-buffer area           PASS, 3.44%                   PASS, 4.29%
Channels                   PASS                          FAIL, 3 stretches (G3)
Strict antennas            PASS, 0 items                 PASS, 0 items
Coupling screen            FAIL (see below)
Scan shift                                               PASS, 3 chains
=========================  ============================  ============================

The top's trunk misses are ``clk_ro`` (18.6 um off the trunk layers, two
diodes from the flow's antenna repair after the detailed route),
``g_deskew[1].u_deskew/t3_clk`` (27.5 um), ``clknet_0_clk_core`` (40.8 um
of Metal3), ``clknet_1_1_1_u_smp2/t2_clk`` (22.3 um) and three two-pin
links of 10.5 to 11.8 um.

The coupling check's largest added fraction is 22.1%
(``u_ch1/u_detector/_0330_``), under the 25% screen, but the check fails
its own cross-check on ``u_ch2``: the extractor adds 4.32 fF beside top
wires where the design rules' coupling gives 5.76 fF. Most of it is on
``u_ch2/smp_data[39]``, beside a top wire for 41.7 um (2.3 um at most in
trial r25). That run was not traced further.

``runs/r29_dwarka_tqa.png`` is attempt A's top, drawn by
``scripts/layout_picture.py`` from its final database. The floorplan is
release 1.0's.

Not run: the hand-off and its readings. Attempt B reached no sign-off.
