Integration notes
=================

Dwarka-TQA is delivered as one hard block, ``dwarka_tqa``, with its four
channel partitions inside. These notes are for the owner of the chip's top
level. Ports and registers are in ``interface.rst``; the floorplan, clocks and
budgets in ``plan.rst``.

Outline and pins
----------------

The block is an L in a bounding box of 3,140.16 x 1,886.22 um. The notch at
the northwest corner (1,470.24 x 559.44 um) is left empty for the ADC capture
block: no cell, wire or strap of this block enters it.

=====================  =================================================================
Edge                   Pins, in order
=====================  =================================================================
Notch, east edge       from the inner corner upward, on Metal3 at 1.26 um: ``clk_core``,
                       ``rst_core_n``, ``smp1_valid``, ``smp1_data[0..63]``,
                       ``smp0_valid``, ``smp0_data[0..63]``
Notch, south edge      from 5.28 um west of the inner corner westward, on Metal4 at
                       1.44 um: ``smp2_valid``, ``smp2_data[0..63]``, ``smp3_valid``,
                       ``smp3_data[0..63]``
South edge             from 300 um east of the column boundary eastward, on Metal4 at
                       1.44 um: ``trig_valid``, ``trig_chan``, ``trig_pos``,
                       ``clk_ro``, ``rst_ro_n``, ``ro_valid``, ``ro_ready``,
                       ``ro_src``, ``ro_data``
East edge              from 200 um above the south row upward, on Metal3 at 1.26 um:
                       ``clk_ring``, ``rst_ring_n``, the ring ports, ``test_mode``,
                       ``scan_en``, ``scan_in``, ``scan_out``
=====================  =================================================================

Buses are in ascending bit order. The sample pins stand on the notch's edges,
inside the bounding box.

Supplies
--------

``VDD`` and ``VSS`` are the TopMetal2 straps (4.0 um, in pairs every 50.4 um),
which are the block's supply pins. ``VDDARRAY`` of the SRAMs is joined to
``VDD`` inside the block. The block's own static drop is budgeted at 1.0% per
rail; the chip grid must keep its share within the rest of the 2%.

Timing
------

The constraints are ``constraints/dwarka_tqa.func.sdc`` and
``constraints/dwarka_tqa.shift.sdc``. Both source ``flow/grade.tcl``, which
sets the long-life grade from the installed kit: late cell derate 1.1235 (5%
OCV with 7% end-of-life aging), early 0.95, nets 5% both ways, maximum
transition 1.0 ns on data and 0.5 ns on clocks. Port budgets count from the
mean clock arrival at the block's registers:

===============  ==========  =============================
Ports            Clock       Budget
===============  ==========  =============================
``smpN_*``       clk_core    input 2.6 ns
``trig_*``       clk_core    output 3.3 ns
``ro_*``         clk_ro      5.0 ns both ways
``ring_*``       clk_ring    16 ns both ways
every port       shift       16 ns
===============  ==========  =============================

Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load. The three clocks are asynchronous; every crossing inside the block
is synchronized, and the three resets are asserted asynchronously and released
inside the block.

Hand-off views
--------------

``make gds-dwarka_tqa`` builds each level from its sources to GDS, and
``make signoff`` then runs the sign-off command and the project's own checks
at both levels. The channel's release is the flow variant ``eco`` of its
routed database, in which a hold ECO against sign-off's own extraction has
been made (``make eco-tqa_channel``); its views (LEF, one Liberty file per
corner written in a session of its own, netlist, SPEF) are written to that
variant's results under ``routed``, and its GDS is the one that the top
places four times. The channel's LEF obstructs Metal1 to Metal3 whole
and Metal4 and Metal5 by the channel's own shapes, so the top routes over
the channels on their free upper tracks; the top's wires there are not part
of the channel's timing views. The top's own hand-off views (abstract LEF and
Liberty of ``dwarka_tqa``) are not written yet.
