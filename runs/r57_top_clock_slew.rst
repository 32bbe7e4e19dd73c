r57: the top's ECO with a buffer for far clock sinks and diodes at partition output buffers
========================================================================================

Run r56's top failed sign-off's clock slew at the typical corner: 168.82
ps (limit 150 ps) at ``g_deskew[0].u_deskew/t3_valid_q[3]`` and ``[2]``.
Read from r56's databases with OpenSTA on sign-off's extractions: the net
``clknet_3_7_0_clk_core_spine13327_regs`` runs from its ``sg13g2_buf_16``
at (1611, 1198) um to flops at x 1566 and 1756 um and to those two at
x 2341 um, 730 um away. On the base variant's extraction, which the top's
ECO reads, their slow slew was 0.171 ns, under the ECO's 0.2 ns bar for a
buffer of their own; after the ECO's routing it was 0.213 ns slow. The
release 1.5 top's strict antenna miss (``partition_out_buffer14301``, no
diode) came from the ECO's rule that gives a diode only to gates more than
20 um from the channel's pin, read before the legaliser placed the buffer
(signoff/pending of release 1.5).

Commit 9d88d60 changes ``flow/dwarka_tqa/eco.tcl``: a clock sink over
0.15 ns of slow slew on the base's extraction gets a buffer beside it, the
channels' clock pins excepted (0.178 to 0.187 ns on r56's base, 0.14 ns or
less typical at sign-off); and every partition output buffer gets a diode,
wherever it stands.

Build
-----

r56's build (clone at 9d88d60, ``build/`` under /var/cache), with the
channel kept and the top's ECO, route and views redone by ``make
eco-dwarka_tqa views-dwarka_tqa`` (16:16 to 17:08 UTC, eight threads).
The ECO::

    eco.tcl: clock buffer for 2 pins of clknet_3_7_0_clk_core_spine13327_regs at 2352.437 1283.055
    eco.tcl: 1 clock buffers
    eco.tcl: 158 buffers at partition outputs, 163 at inputs
    eco.tcl: 733 diodes at gates behind partition outputs
    eco.tcl: after repair at global route, slow max: -0.107 ns at u_ch3/scan_in[0]
    eco.tcl: after repair at global route, fast min: 0.080 ns at u_smp2/t1_data_q[4]$_DFF_P_/D

r56's ECO gave 575 diodes behind partition outputs and no clock buffer.
Detailed routing ended with 0 violations, the trunk reroute's second round
with 0 trunk nets, and the router's antenna check with 0 nets.

Sign-off
--------

A ``--record --only`` run of every check but drc, then the release bars::

    SIGNOFF PARTIAL dwarka_tqa (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults

Clock slew at the typical corner: 88.205 ps at
``g_deskew[0].u_deskew/t3_valid_q[0]``, 0 of 3310 pins over. Setup +0.449 /
+2.507 / +2.944 ns and hold +0.319 / +0.182 / +0.094 ns (slow / typical /
fast); IR drop 0.197% VDD, 0.161% VSS; cell area 476,995 um2, wire
2,342,856 um, power 164.30 mW. The channel (r56's build) passed sign-off
with the release bars again at 9d88d60, 30 checks.

Own checks
----------

On the top's release outputs: clock trunks pass (576 trunks, 0 failing),
clock slew passes, flat timing passes on both Liberty revisions (kit: slow
setup +0.294 ns, fast hold +0.020 ns; platform: +0.449 ns, +0.044 ns), hold
cells are 4.83% of the cell area, IR drop and current density pass, the
strict antenna check passes (0 items), scan shift passes on every chain,
the X check and both scan port proofs pass. Plain channels fail as in every
release (G3). The coupling check **fails**::

    longest run beside a top wire: u_ch1/smp_data[12], 61.3 um
    FAIL u_ch1/smp_data[12]: 5.28 fF coupled to the other level, 25.3% of its 20.8 fF, over 25%
    slow func setup, worst on a top net: -58.2 ps at u_arbiter/_0586_ (1.524 -> 1.466 ns, setup loads)

With the coupling the worst slacks did not move. Read from the databases:
the top net ``u_arbiter/_0586_`` runs on Metal2 at x 1674.14 to 1674.34 um
for 125 um, 0.28 um beside the channel's Metal2 wire of ``smp_data[12]``
(x 1674.62 to 1674.82 um in u_ch1), in the 4.655 um band along the
channel's west edge that the channel's LEF leaves without an obstruction on
Metal1 to Metal3. Every failing case of the own checks was caught
(``test-layout-checks``, ``test-xcheck``, ``test-check-func-scan-out``,
``test-check-func-scan-in``, ``test-scan-shift``, ``test-check-coupling``).

r57 is not a release: its coupling miss led to run r58. The hand-off and
the kit's extra DRC decks were not run on it. Its databases in its clone
were overwritten after these readings, when a ``make integration-tables``
there started the next ECO (stopped); run r58 began from a copy of its
build made before that, and its sign-off outputs are the ones read above.
