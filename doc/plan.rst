Dwarka-TQA plan
===============

Dwarka-TQA qualifies triggers for four oscilloscope channels in IHP SG13G2.
Each channel takes eight 8-bit samples per core clock (1.1 GS/s at 137.5 MHz),
finds crossings of two levels with hysteresis, places each crossing to 1/32
sample, measures pulses against programmed limits and logs qualified events.
The top deskews the channels, picks the earliest qualifying edge, runs the
A-then-B sequencer and holdoff, drives the trigger and serves one readout port
for five logs. Ports, registers and word formats are in the interface
document (Dwarka-TQA interface).

The block has two levels. ``tqa_channel`` is hardened once and placed four
times (``u_ch0`` to ``u_ch3``). The top ``dwarka_tqa`` holds the sample ports,
the trigger path, the trigger log, the readout arbiter and its own ring node.
The channel takes no parameter override. Its number arrives on ``chan_id``.

Clocks and modes
----------------

============  =========  ==========================================================
Clock         Period     Domain
============  =========  ==========================================================
``clk_core``  7.272 ns   samples, detection, qualification, trigger, ring writes
``clk_ro``    10.0 ns    ring reads, arbiter, readout port
``clk_ring``  40.0 ns    register ring and configuration registers
============  =========  ==========================================================

The clocks are asynchronous to each other. Every crossing goes through a
two-flop synchronizer (``tqa_sync``), a Gray-coded pointer or a four-phase
handshake whose data are held while the request is up.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` all three clocks run at 40 ns, ``test_mode`` and ``scan_en`` are 1,
every clock gate is open and every reset is bypassed at its point of use.

In ``func`` each chain's scan ports are budgeted at half a period of the
chain's clock on each side (3.6 ns on ``clk_core``, 5.0 ns on ``clk_ro``, 20
ns on ``clk_ring``). At the top the paths from ``scan_in`` are false in
``func``, because with ``scan_en`` and ``test_mode`` at 0 no scan input
reaches a register, a macro or an output. ``make check-func-scan-in``
proves this on the released netlists of both levels, and its failing case
(``make test-check-func-scan-in``) ties the top's ``scan_en`` buffer high
and must be caught. The top's ``func`` sign-off also holds the four
channels' ``scan_out`` pins at 0, which their timing views can't derive,
and ``make check-func-scan-out`` proves that constant on the channel's
netlist. The channel's own ``func`` constraints keep its scan inputs timed.
Placement, the clock tree and repair read the ``func`` constraints with
``test_mode`` and ``scan_en`` left free, so the scan paths still get hold
repair there. The top's timing ECO reads the ``func`` constraints as
sign-off does. The false path was added after run r20 and first timed on
r20's layout in run r22. Release 1.0 (run r23) is built with it. There the
proof passes on the released netlists, its failing case is caught, and flat
timing passes in every scene at both levels.

Channel pipeline
----------------

One word enters per clock when ``smp_valid`` is 1. Every stage is one register
stage on ``clk_core``. A word with ``smp_valid`` 0 carries nothing: the
detector state and the previous sample hold, and no stage below produces a
crossing for it. A timeout can still fire in it.

=====  =====================  ===========================================================
Stage  Unit                   Work
=====  =====================  ===========================================================
T1     ``tqa_sample_port``    capture ``smpN_data`` and ``smpN_valid`` at the top
T2     ``tqa_sample_port``    repeat the word toward the channel
C1     ``tqa_chan_input``     register the word
C2     ``tqa_detector``       capture the configuration for the word; compare each sample
                              with the rising and falling thresholds of both levels
C3     ``tqa_detector``       side state of each level over the eight samples; 16
                              candidates; numerators and denominators
C4     ``tqa_compactor``      rank the candidates (prefix count saturating at ``SLOTS``)
C5     ``tqa_compactor``      steer up to ``SLOTS`` candidates into slots, flag overflow
C6-C8  ``tqa_interp_div``     5-bit quotient, two bits in C6, two in C7, one in C8
C9     ``tqa_sorter``         first half of the sort by position
C10    ``tqa_sorter``         second half of the sort
C11    ``tqa_qualifier``      the state loop over the ordered crossings; start times
C12    ``tqa_measure``        durations by subtraction
C13    ``tqa_measure``,       compare with the limits; timeout; ``qual_*`` and the
       ``tqa_timeout``        event word registered
T3     ``tqa_deskew``         add the channel's deskew to each position
T4     ``tqa_deskew``         align to the deskewed word: carried and current edges
T5     ``tqa_earliest``       remove edges before the holdoff end; first A edge of each
                              channel enabled in ``A_EN``; B edges masked by ``B_EN``
T6     ``tqa_earliest``       earliest A among the channels; first B edge of each
                              channel after the earliest A, and first B overall
T7     ``tqa_sequencer``      the A-then-B and holdoff loop
T8     ``tqa_trigger_out``    register ``trig_*``
=====  =====================  ===========================================================

The word captured at edge n by T1 gives its trigger on ``trig_*`` after edge
n + 20, and the receiver takes it at edge n + 21: samples to trigger is 21 core
clocks, fixed in deskewed time, against the specification's limit of 22. A
deskew carry puts the edge into the next word, so its trigger comes one clock
later, 22 clocks after its own samples, which still meets the limit.

Detection
~~~~~~~~~

Each channel has two levels, lower ``LEVEL_LO`` (level 0) and upper ``LEVEL_HI``
(level 1), and one hysteresis ``HYST`` (h). Each level k has a side bit, high or
low, and two thresholds::

    rise threshold  R = min(L + h, 254)
    fall threshold  F = max(L - h, 1)

A level's side goes high at sample i when it was low and the sample is above R,
and low when it was high and the sample is below F. A sample in between keeps
the side. Each change is a crossing of that level at sample i, rising or
falling. A crossing is always between sample i - 1 and sample i, and the
threshold that it crossed (R for a rise, F for a fall) lies in that interval,
so the crossing is placed at that threshold and the interpolation is always in
range. Directions of one level always alternate.

The position is P = 32 i + q with::

    rising:   q = floor(32 (R - s[i-1]) / (s[i] - s[i-1]))
    falling:  q = floor(32 (s[i-1] - F) / (s[i-1] - s[i]))

where s[-1] is sample 7 of the previous valid word. q lies in 0 to 31.

The clamps keep every level able to switch both ways (a sample of 255 is above
254, a sample of 0 below 1).

A word primes the detector, and gives no candidates, when it is the first
valid word after a core reset, or when its ``LEVEL_LO``, ``LEVEL_HI``, ``HYST``
or ``MODE`` differs from the previous valid word's. Priming sets each side from
sample 0 (high if s[0] >= L) and then follows samples 1 to 7 by the rule above
without reporting them. The carried state is then consistent with the levels
in force, so a level change never gives a crossing.

Compaction, division and sorting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 candidates of a word are ranked by sample, and within one sample in
time order: lower level first when the crossings rise, upper level first when
they fall (both crossings of one sample interval have the same direction). The first ``SLOTS`` take
slots 0 to ``SLOTS`` - 1 in this order. More than ``SLOTS`` candidates is an
overflow: the rest are dropped, never carried to the next word, and the word is
marked. At ``SLOTS`` = 4 a slot serves one crossing per clock, which is 137.5
million crossings per second per slot and channel.

Each slot carries the numerator and denominator to ``tqa_interp_div``, a
restoring divider that yields q over three stages. ``tqa_sorter`` then sorts
the slots by P. Equal positions are ordered lower level first for rising
crossings and upper level first for falling ones. Empty slots go last.

Qualification
~~~~~~~~~~~~~

``tqa_qualifier`` (C11) steps through the ordered crossings of a word in one
cycle. It keeps:

* the width level's side and its last crossing time (the width start),
* whether the signal is inside the band (lower side high, upper side low), the
  time it entered and the side it entered from,
* the time of the last width-level crossing for the timeout.

Times are a word number and a position. For each slot it selects the start time
that the mode measures from and whether the crossing completes a measurement;
``tqa_measure`` subtracts at C12 and compares at C13. Only selection happens in
the loop. A start time that is unset (after reset, priming or an overflow word)
makes the measurement invalid, so nothing qualifies. A start time older than
4,096 words gives the saturated duration.

On an overflow word C11 loads the detector's end-of-word sides from C3, which
travel with the word, and clears every start time. In that word only the edge
mode qualifies. The timeout restarts at P = 32 i of the last width-level
crossing detected in the word (its fraction taken as 0), and continues if there
was none. On a priming word the sides are loaded in the same way, the start
times are cleared, and the timeout restarts at P = 0 of that word. A change
of ``MODE`` primes the word as well, so a new width level never measures from
the old level's start time.

Each start time keeps an age in words that saturates at 4,096, so a duration
saturates correctly also after the 24-bit word number wraps.

``tqa_timeout`` counts words since the timeout's restart at (w0, p0). In the
first word in which at least ``TIMEOUT`` words have passed since the restart,
it qualifies one timeout event at position p0, in slot 0, unless a
width-level crossing of that word lies before p0 (P < p0), and only if the
width level is on the side that the enables select. A commit that lowers
``TIMEOUT`` below the words already counted therefore gives the event in the
first word under the new setting. It fires once for each restart; the word's
own crossings then restart it as usual. In timeout mode no
crossing qualifies, so slot 0 is free. The timeout also fires in an overflow
word; there every width-level crossing of the word counts at P = 32 i. It
fires in a word with ``smp_valid`` 0 as well. A timeout fires only under the
``MODE`` in force at its restart, and under any other ``MODE`` it is not due.
After a change of ``MODE``, the priming word restarts it. A ``MODE`` that is
changed and changed back before any valid word brings no priming word, so the
timeout is still armed and falls due under its own ``MODE`` as before. A
timeout due in a priming word does not fire, and that word restarts it.

Configuration is captured for each word at C2. The levels, hysteresis, mode and
limits travel with the word to C13, so a commit never mixes two settings in one
crossing.

Event ring
~~~~~~~~~~

C13 forms at most one event word per clock (Dwarka-TQA interface, section
Event word). The ring is two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side
behind ``tqa_ram_256x64``: 256 words of 64 bits. Port A writes on
``clk_core``, port B reads on ``clk_ro``. Pointers are 9 bits and cross as
Gray codes through two-flop synchronizers. A word is read only after its write
pointer has been seen in ``clk_ro``, and a slot is rewritten only after its
read has been seen in ``clk_core``, so the ports never meet on one address.
Read data go straight into a flop on ``clk_ro``.

Each channel's stream passes a two-entry skid buffer on each side of the
channel boundary, so no ready path crosses it combinationally.

Top
~~~

``tqa_deskew`` adds ``DESKEWn`` to the position of each qualified edge. A sum
of 256 or more belongs to the next word: it is held one clock and joins that
word's edges. Carried edges always lie before the current word's edges, so a
channel presents up to 2 x ``SLOTS`` edges in time order. The earliest
qualified edge of a channel is therefore its first one present, a priority pick
with no comparator, and only the pick between the four channels needs
comparators.

``tqa_earliest`` removes edges before the holdoff end and registers each
channel's first A edge (T5). At T6 it picks the earliest of those A edges and,
in parallel, each channel's first B edge strictly after it: a B edge is after
the earliest A edge exactly when it is after the first A edge of some channel,
so the B compares do not wait for the pick among channels (run r04). The pick
of B between the channels is made in the T7 cycle ahead of the sequencer loop.
Ties between channels go to the lower channel.

The registered holdoff end has one copy for each channel, kept apart in
synthesis, because a single register drove 32 compares through 2.2 ns of
buffers.

``tqa_sequencer`` (T7) holds one of three states:

============  ==========================================================
State         In each word
============  ==========================================================
armed         with ``SEQ`` A-then-B: an A edge and a B after it trigger at
              that B; an A alone moves to waiting. Otherwise an A edge
              triggers.
waiting       any B edge triggers at the earliest B.
holdoff       nothing, until the word of the holdoff end, which is then
              treated as armed with the earlier edges already removed.
============  ==========================================================

A trigger at time t sets the holdoff end to t + ``HOLDOFF`` words, at the same
position, and enters holdoff. In waiting, further A edges are ignored, and the
trigger log reports the A edge that armed the sequence.

The top's settings (``SEQ``, ``A_EN``, ``B_EN``, ``HOLDOFF``, ``DESKEWn``) are
captured for each word at T3 and travel with it to T7, as the channel's do.
``HOLDOFF`` is at least 3 words, so T5 knows the end before the first word that
it can cut. Clearing ``SEQ`` bit 1 returns the sequencer to armed and stops
triggers. Clearing bit 0 while the sequencer waits for B also returns it to
armed, and the A edge that it held is dropped.

Resets
------

Each domain has its own active-low reset. The top synchronizes each reset once
(asynchronous assertion, release through two flops) and sends the released
reset to its own flops and to the four channels through two more retiming
flops, so every channel leaves reset in the same cycle. The ``test_mode`` bypass
sits after the last retiming flop, at each channel's reset inputs and at the
top's own reset tree, so scan shifting through the synchronizer and retiming
flops never resets the logic.

Every port ignores transfers while the logic behind it is in reset. The first
edge at which a port takes a transfer is the fifth rising edge of its clock
after its reset input rises.

==============  ================  =================================================================
Reset           Minimum length    What it does alone
==============  ================  =================================================================
``rst_core_n``  16 ``clk_core``   Clears the channel pipelines, qualifier and timeout state, the
                cycles            deskew, sequencer and holdoff, the word counters and the core's
                                  working copy of the configuration (the copy then reads as the
                                  reset values), and empties all five rings. It also clears the
                                  lost counts not yet written, so the first event word and log word
                                  written after it count only what was lost after the reset. The
                                  core asks for a fresh copy at release, so the programmed values
                                  return within one commit time. A ring's own read buffer is
                                  emptied when the reset reaches its read side, at the third rising
                                  edge of ``clk_ro`` after ``rst_core_n`` falls. Words that have
                                  left a ring by then are still delivered, oldest first. With
                                  ``ro_ready`` at 0 these are at most four words of each channel,
                                  in its skid buffers, and two words of any source in the readout
                                  port. While words are taken, the words that each ring hands on
                                  before its read buffer is emptied come out as well.
``rst_ro_n``    16 ``clk_ro``     Clears the readout port, arbiter, skid buffers and every ring's
                cycles            read side, and empties all five rings. Qualification and triggers
                                  go on; words that find a ring in reset are dropped and counted.
                                  Words that a reset empties from a ring, its skid buffers or the
                                  readout port are not counted.
``rst_ring_n``  16 ``clk_ring``   Returns the ring registers to their reset values and clears the
                cycles            ring nodes. The core's working copy is unchanged until the next
                                  commit. A commit in flight completes, with its snapshot, before
                                  the registers clear. Otherwise the status snapshots keep their
                                  values.
==============  ================  =================================================================

Each ring takes the reset of its own side's domain asynchronously, and the
other side's reset through a two-flop synchronizer as a synchronous clear.
Neither side moves until both sides are out of reset. So a running domain never
sees a flop that it samples change outside its own clock edges.

The four-phase handshake of the configuration copy is reset only when both
``rst_core_n`` and ``rst_ring_n`` are low. A ring reset alone lets a request in
flight finish, and then clears the registers.

Memories
--------

All ten SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um,
pins on the bottom edge, supply pins on Metal4). The BIST inputs are tied off,
``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks, and the bit mask
is all ones. Clock to data out is 5.32 ns at the slow corner, about 6.0 ns
derated, so read data go straight into a ``clk_ro`` flop and never reach the
core clock. Input hold is up to 1.4 ns at the slow corner, so the clock tree
holds slew at the SRAM clock pins to 0.15 ns and the flops that drive SRAM
inputs sit beside the pins.

Budgets
-------

A core stage has 7.272 ns. The setup uncertainty takes 0.22 ns, the launching
``sg13g2_sdfrbpq_1`` about 0.45 ns (clock to Q, derated) and its setup about
0.35 ns. The clock-path derate costs about 0.1 ns on the part of the tree that
launch and capture do not share. That leaves about 6.15 ns of derated logic,
which is 5.5 ns of underated delay at the late derate of 1.1235. A path that
crosses the channel boundary also carries the port wire and buffer, so we
budget 5.3 ns for it. The two loops (C11 and T7) cannot be pipelined and are
sized to 5.0 ns, which keeps 0.5 ns for the placement and the clock tree.

=========================  ==============================================
Item                       Budget
=========================  ==============================================
Core stage                 5.5 ns underated logic
Channel boundary           5.3 ns: 4.4 ns at the top (wire, repeaters and
                           the deskew adder), 0.9 ns inside the channel,
                           with 0.25 ns kept for skew between the trees
C11 and T7 loops           5.0 ns
Samples to trigger         21 clocks, 22 at most
Hold buffers               under 8% of cell area at each level
Static IR drop             1.0% in the channel and 1.0% at the top, per
                           rail, because the drops add
=========================  ==============================================

Each switching SRAM input may need two delay cells for the SRAM's input hold
time. A channel has 2 x 52 such inputs, so 208 ``sg13g2_dlygate4sd3_1`` (16.3
um2 each) take about 3,400 um2, or 1.2% of the channel's logic area, against
the 8% budget.

Liberty revisions
-----------------

Two revisions of the standard-cell Liberty are on the machine: the kit's own
files (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4) and the flow
platform's copy (``platforms/ihp-sg13g2/lib``, revision 0.1.3). Their tables
differ by some tens of picoseconds: on the r13 channel one port-fed hold path
read -0.037 ns with 0.1.4 and +0.001 ns with 0.1.3. The block ships for 15
years on the kit as installed, and sign-off's timing reads the platform's
copy, so the block must meet timing on both. Each step reads them as below.
Flat timing and the clock-slew check name the file in each session's log.

==========================================  ========================  =============================================
Step                                        Revision                  Why
==========================================  ========================  =============================================
Synthesis, placement, tree, global and      0.1.4                     the kit as shipped; one corner pair keeps the
detailed route (ORFS, ``flow/common.mk``)                             flow's repair within its run time
Channel hold ECO, top ECO                   0.1.4 and 0.1.3 as four   repair against both at once, so that neither
(``eco_hold.tcl``, ``eco.tcl``)             corners of one session    reading is left short
Channel and top timing views                0.1.4                     written from the ECO's database, one corner a
(``flow/abstract.tcl``)                                               session
Sign-off (``signoff run``)                  0.1.3                     the command's own choice of file
Flat timing, clock slew (own checks)        0.1.4 and 0.1.3, one      each revision judged on its own
                                            session each
Clock trunk report (own check)              0.1.4                     reads only which pins are clock pins
Coupling check (own check)                  0.1.4                     flat timing of the top with and without the
                                                                      coupling, slow and fast
Scan-input and scan-output proofs           0.1.4, typical            read only the cells' logic functions
(own checks)
==========================================  ========================  =============================================

Wire figures
------------

Between sign-off's extractions, each repair reads its nets by per-micron
wire figures. The platform's figures (``setRC.tcl``) give Metal5 0.086 fF/um,
Metal2 2.5 ohm/um and a via 2 ohm. Fitted by least squares to sign-off's
extraction of the top's base (12,520 signal nets over 20 um, run r36), the
slow corner reads 0.185 fF/um on Metal5, 0.207 on Metal4, about 0.19 on
Metal2 and Metal3, 0.44 ohm/um on every layer and 20 ohm a via; the fast
corner 0.88 of the typical capacitance, the slow 1.12. The top's ECO fits
these figures to its own base's extraction (``flow/layer_rc.py``) and gives
each scene its corner's, so that its repair at global route and its slew
sizing read long nets over the partitions as sign-off will. On the
platform's figures, that repair read every slow setup path at +0.259 ns or
more where flat timing later read -0.100 ns, and a repeater's 1.047 ns of
slew as under 0.6 ns (runs r32 and r35). The flow's own steps and the
channel's ECO keep the platform's figures.

The channel's ECO repairs hold on sign-off's extraction of its base and
then removes every signal wire and routes the block globally again. That
route moves paths: in run r54 a 30-stage path to ``u_former/wr_data[32]``
went from +0.079 to -0.061 ns of setup at the kit's slow corner, a few ps
a stage, and the buffers put at SRAM inputs after the hold repair took
load off nets that still fed the other SRAM, which left
``u_ram_hi/B_ADDR[1]`` at -0.020 ns of hold at the kit's fast corner. So
the ECO reads timing again on its own global route, sizes up cells on paths
under 0.15 ns of setup there (within their footprints, in the functional
mode) and repairs hold once more, before the detailed route. In run r55
that found 90 endpoints under the setup margin, made 39 resizes and added 2
hold buffers (38 cells new or resized), and flat timing read +0.104 ns of
slow setup and +0.025 ns of fast hold on the kit's Liberty.

Size
----

``SLOTS`` moves the size most. The first synthesis at ``SLOTS`` = 4 (run
r01) gave 15,414 cells in the channel, counting every flop as its scan twin and
the tie cells that placement adds, with 2,947 flops and 293,321 um2 of cell
area. That is the nearest of 3, 4 and 5 to the planned 15,000, so ``SLOTS``
stays at 4.

The channel is derived from that area:

* The two SRAMs sit side by side along the south edge with 15 um between
  them and to each side, so the core is 2 x 702.83 + 3 x 15 = 1,451.04 um wide
  on the site grid (0.48 um).
* The SRAM band is 136.97 + 15 = 151.97 um high.
* The logic band above it holds 293,321 um2 at 52%, which is 388.7 um, and the
  core is rounded up to whole rows: 544.32 um. Utilization is measured as cell
  area over the area of the rows above the SRAM band, which after the rounding
  reads 51.5% (the floorplan check allows 3 points either way). Over the whole
  core less the SRAMs it reads 49.1%.
* With margins of 4.80 um and 3.78 um (ten sites and one row) the partition is
  1,460.64 x 551.88 um.

The top's bounding box is then two partition columns, the vertical channel and
the margins wide (2 x 1,460.64 + 199.68 + 2 x 9.60 = 3,140.16 um), and three
partition rows, the spine, the logic channel under ``u_ch3`` and the margins
high (3 x 551.88 + 139.86 + 113.40 + 2 x 7.56 = 1,924.02 um). In the east
column the top core takes the extra 83.16 um, so that its SRAMs stay one plain
channel below ``u_ch1``.

The top's own logic is planned at 19,554 cells, not the 10,000 of the first
estimate. It is the count at floorplan, as the size script reports it.
Synthesis gives 17,787 standard cells besides the four partitions and the two
SRAMs. The floorplan removes its 1,305 buffers and replaces its 29 shared tie
cells with one tie cell for each constant pin, 3,101 in all. With four
channels of 15,213 cells at floorplan the block holds about 80,400 cells,
against the specification's estimate of about 70,000.

Two things make up most of the excess:

* Tie cells for flops without a reset. Every flop of the kit has a reset pin,
  so each of the 2,569 flops that the RTL leaves without a reset takes a tie
  cell on ``RESET_B``. The other 532 tie cells hold the unused pins of the log
  SRAMs (508), the partitions' ``chan_id`` (8) and 16 other constants.
* The parallel B compares of T6. Each of the 32 B edges is compared with the
  first A edge of every channel, which makes 128 8-bit compares, 96 more than
  a compare with the earliest A edge alone (run r04). In the synthesized
  ``tqa_earliest``, 4,413 cells feed only the registers of the first B edge
  after A, and 668 more also feed T6's other two picks.

The rest of ``tqa_earliest`` is T5 (1,748 cells: the holdoff cut and the first
A edge of each channel), T6's pick of the earliest A edge and of the first B
edge (609), the picks among the channels in the T7 cycle (445), 542 flops and
27 other cells. By module:

===========================  ============  ===========  =========  =========
Module                       Work          Synthesized  Floorplan  Reset tie
                                                                   cells
===========================  ============  ===========  =========  =========
``u_earliest``               T5, T6        8,452        8,029      440
``g_evt[0..3].u_skid``       event skids   3,068        3,380      512
``g_deskew[0..3].u_deskew``  T3, T4        1,588        2,276      720
``u_log``                    trigger log   851          1,445      128
``u_regs``                   registers     826          858        59
``u_ro_port``                readout skid  804          884        134
``u_arbiter``                readout       692          628        0
``u_sequencer``              T7            599          579        0
``u_smp0`` to ``u_smp3``     T1, T2        532          1,040      512
``u_trigger_out``            T8            125          186        64
``u_reset``                  resets        41           34         0
top level                                  209          215        0
Total                                      17,787       19,554     2,569
===========================  ============  ===========  =========  =========

The counts by module are read by instance path from the top's synthesized
and floorplan databases of run r17, and were not read again since. Release
1.0 (run r23) synthesized the top again and gives the same totals. Its
sign-off counts 17,787 synthesized cells, and its floorplan step removes
1,305 buffers, inserts 3,101 tie cells and reports 19,554 cells.
``u_log``'s floorplan count holds the 508 tie
cells of the SRAM pins. The split of ``tqa_earliest`` follows each cell of its
synthesized netlist forward to the registers that it feeds.

Floorplan
---------

The top outline is an L in a bounding box of 3,140.16 x 1,924.02 um. The
notch (1,470.24 x 559.44 um) at the northwest corner is left to the ADC capture
block: it holds no cell, wire or strap, which the absence of rows, an
obstruction on every routing layer and the grid script keep. A placement
blockage there is left out on purpose, because the global placer counted it as
fixed area inside the fence of the logic gap and did not converge. Five cells of the
size of a partition tile the rest:

=======  =====================================  =====================================
Row      West column                            East column
=======  =====================================  =====================================
North    notch                                  ``u_ch0``, mirrored about X, pins south
Middle   ``u_ch3``, mirrored about Y, pins      ``u_ch1``, R0, pins north
         north at the east end
South    ``u_ch2``, mirrored about Y, pins      top core: trigger log SRAMs along the
         north at the east end                  north edge, sequencer, arbiter, ring node
=======  =====================================  =====================================

* ``smp0`` and ``smp1`` enter on the notch's east edge near the inner corner,
  ``smp2`` and ``smp3`` on its south edge. ``clk_core`` and ``rst_core_n``
  enter at the corner.
* The spine (139.86 um) runs between the north and middle rows and carries
  stages T1 and T2 and the buses of channels 0, 1 and 3. Its east end holds
  rows but no logic, so it is a plain channel there, over the
  specification's 40 um limit (runs r19 and r20). On release 1.0 (run r23)
  these rows run over 598 um between x 2,512.8 and 3,130.6 um.
* The vertical channel (199.68 um) runs between the columns below the notch and
  carries channel 2's sample bus and every partition's outputs to the top core.
  The first trial global route sized it (r02): at 140 um it overflowed by
  11,918.
* The gap between ``u_ch3`` and ``u_ch2`` (113.4 um) is a logic channel at its
  east end. ``u_ch2`` is mirrored, so all its 214 pins face this gap. Its east
  650 um hold rows fenced to channel 2's own top stages (the deskew stage and
  the top-side event skid buffer, with their repeaters), so channel 2's buses
  are registered there before they turn into the vertical channel. The west
  part has no rows, because open rows drew unrelated top logic along the whole
  gap. The trial global route sized it (4,423 overflows at 30.24 um in run
  r05_top_bus_channel, 183 at 75.6 um without rows, 3 with the fence in run
  r08_top_logic_gap). With the routed channel's LEF, 75.6 um overflowed at the
  gap's mouth, and the 1,100 um fence that it needed left channel 2's event
  skid short of setup on ``clk_ro`` (run r15). At 113.4 um the fence holds the
  same logic in 650 um and global routing ends clean (run r16, and again in
  release 1.0, run r23). The west 810.7 um of the gap is therefore a plain
  channel 113.4 um wide, which misses the 40 um limit (review finding G3).
  ``make check-channels-dwarka_tqa`` fails on it and on the spine's east end
  (runs r19 and r20, and release 1.0 in run r23). Three other floorplans
  were taken to global route in run r19, and none converged as this one
  does. A later floorplan with a plain 37.8 um gap, a 327.84 um vertical
  channel and the ring node in the spine's east end passed the channel
  check at placement but ended global routing with 17 overflows and was
  not routed further (runs r51 to r53, flow files of commit d1cb8ef).
* The plain channel between ``u_ch1`` and the top core's SRAMs, with no top
  logic and no buses, is 30.24 um.
* Trigger and readout pins, with ``clk_ro`` and ``rst_ro_n``, are on the
  south edge. Ring and test pins, with ``clk_ring`` and ``rst_ring_n``, are
  on the east edge.

In a channel, the signal pins are packed at the west end of the north edge in
the order samples, ``qual_*``, event stream, ring and scan (1.44 um pitch, 9.6
um between groups), so that in every copy the pins sit near the L's inner
corner. Data flows west to east along the logic band, and event writes drop
south to the SRAM pins.

Routing over the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes over the four channel instances on the Metal4 and Metal5
tracks that the channel's abstract leaves free. Each level is extracted
alone, so the capacitance between a top wire and the channel's wires beside,
under and over it is in neither SPEF. Release 1.0 does not keep the top's
wires a track away. We measure the coupling instead, since its effect is
small against the slack of the paths involved. ``make check-coupling``
extracts each channel instance again with the top's wires over it, with
sign-off's OpenRCX rules, and adds the difference to the nets of both levels
in a flat timing of the top (kit Liberty, slow and fast, both modes). The coupled part counts twice
for setup and not at all for hold. The rules give a neighbour on the next
track 0.084 fF/um on Metal4 and 0.119 fF/um on Metal5, and nothing from the
second track on except grounded fringe.

On release 1.0 (run r23) the check reads:

=======================================  ==========================================
Channel nets gaining capacitance         510, 142 of them by 0.1 fF or more
On the track beside a top wire           15 nets (33 within two pitches)
Longest run beside a top wire            176.2 um, ``u_ch3/u_input/net6218``
Largest added capacitance                18.88 fF, ``u_ch1/u_input/net6218``
Worst setup change on a channel net      -62.8 ps slow (5.586 to 5.523 ns),
                                         -20.9 ps fast
Worst setup change on a top net          -63.6 ps slow (``chan_scan[8]`` in
                                         ``shift``), -25.2 ps fast
Worst hold change                        -2.8 ps slow (a channel net), -1.1 ps
                                         fast (a top net)
Whole top, slow ``func`` setup (0.1.4)   +0.232 ns without and with
=======================================  ==========================================

On r20 the whole top missed by -0.048 ns (-0.062 ns with the coupling), on
the path from ``scan_in[0]`` into the scan data pin of
``u_ch0/u_detector/last_setting_q[1]``. Release 1.0's ``func`` constraints
declare the paths from the scan inputs false (see Clocks and modes), so that
miss is gone. The coupling moves none of the top's worst paths, and flat
timing passes in every scene at both levels.

A net coupled to the other level by more than a quarter of its capacitance
needs a noise analysis, which has not been made. On release 1.0 three
channel nets are over that screen: ``net2115`` in ``u_ch1`` and ``u_ch3``
(the input buffer of ``smp_data[0]``, 27.1% and 27.2%) and
``u_ch1/u_detector/_1065_`` (1.28 fF on a 1.3 fF net, 100.3%).

After release 1.0 the channel LEF's Metal4 obstructions were made 0.075 um
wider on each side, away from the channel's pins (``flow/abstract_lef.py``),
so that the top's router keeps off the Metal4 tracks beside the channel's
wires, where the three nets are coupled. No release has been built with it
yet.

Power
-----

* Channel: Metal1 followpins; Metal5 horizontal straps 1.8 um wide in pairs
  every 37.8 um, each pair between two rails, which also cross the SRAMs'
  Metal4 supply pins; TopMetal1 vertical straps 2.2 um wide every 75.6 um, which
  are the partition's supply pins. Each Metal5 pitch leaves about 75 of its 90
  tracks for signals and the clock trunks.
* Top: TopMetal2 horizontal straps 4.0 um wide in pairs every 50.4 um over the
  whole block except the notch, joined to each partition's TopMetal1 pins, and
  TopMetal1 vertical straps in the top's own regions, one on the vertical
  channel's centre line. The top's SRAMs are fed by via stacks to their Metal4
  pins.
* ``VDDARRAY`` is joined to ``VDD``.
* The 2% static drop per rail is shared as 1.0% in the channel and 1.0% at the
  top, because the drops add.

Clock structure
---------------

Clock trunks, from the root to the level above the leaf buffers, run on Metal4
and Metal5 under a non-default rule of 0.40 um width and 0.42 um spacing
(twice the minimum). The Metal5 strap pitch above leaves the trunk tracks.
Leaf clusters hold at most 8 sinks because of the library's fanout limit. The
tree holds slew at the SRAM clock pins to 0.15 ns. At the top, the
``clk_core`` root sits at the notch's inner corner and feeds T1 first, and the
top tree is balanced against the channels' insertion delay as their timing
views give it. Each top clock's register and clock gate sinks are split into
four regions (the spine, the gap under ``u_ch3``, the vertical channel beside
the middle row and the top core), each with a buffer of its own at its
sinks' centre, so that no branch of the tree crosses a partition. The
partitions' and SRAMs' clock pins join the region that they face. Clock
gates are ``sg13g2_slgcp_1`` behind ``tqa_clock_gate``, one for each
pipeline group enabled by a valid bit (38 in a channel, 23 at the top).

In each level's ECO, after global routing, a trunk's Metal2 and Metal3
guides that hold a pin are cut to 1 um round their pins
(``flow/trunk_guides.tcl``), so that the detailed router can't join two
neighbouring pins below the trunk layers, and each trunk's Metal4 and Metal5
guides are one routing cell wider on either side. The top keeps guides that
span more than one routing cell whole, because cutting them stopped its
detailed router (run r20), and cuts a pin's lower guides round the end that
faces the net's nearest other pin. The channel's trunks passed in
releases 1.1 to 1.4 (0 of 285); release 1.5's first build (run r54) left 3
of its 312 over the allowance, and from release 1.5 on the channel's route
step routes them again as the top's does (below): 2 nets, then none, and
0 of 312 (run r55). At the top the detailed router still joins some trunk
pins on Metal2 and Metal3 where those are free, since the guides' layers do
not bind its costs: 11 of 612 top trunks in release 1.1 (run r37). From
release 1.2 on, the top's route step routes the trunks over the report's
allowance again after its antenna rounds (``flow/trunk_reroute.tcl``),
which left 6 of 612 (run r44): five two-pin links between neighbouring
buffers with 10.1 to 12.4 um off Metal4 and Metal5, and one link with a 13.0
um Metal3 run at its far pin. The blockages that were meant to keep Metal2
and Metal3 from those nets are not read by the router in that session (run
r45), so the rounds are plain reroutes; a session that reads them afresh
also marks and reroutes the trunks' own Metal5 jogs (trial r41).
From release 1.3 on, the top's ECO puts the load buffer of each short
two-pin trunk link within 7 um of its driver's output where the free sites
leave it further, releasing the ordinary cells that stand there to the
legaliser, since every link under 7.9 um had passed in release 1.2 and its
failing links stood 8.4 to 10.4 um apart; this left 2 of 612 (run r47),
both links of the ``clk_ring`` delay chain that the tree builder stacked at
the west end of its rows. From release 1.4 on, that placement counts the
true distance between the pins, may mirror a cell about its vertical axis
where that brings its pin nearer, and may release the buffers of links not
placed yet; and ``flow/antenna_pins.tcl`` puts a repeated diode under the
gate's own Metal2 run, where the router had joined the diodes beside the
gate above that run and the route step stopped (trials r48 and r49). Both
levels' trunks pass in release 1.4 (0 of 285 and 0 of 612, run r50); the
top's route step rerouted 5 trunk nets, then 1, then none. In release 1.5
both pass again (0 of 312 and 0 of 566, run r55); each level's route step
rerouted 2 trunk nets, then none.

Verification
------------

The reference model (``model/``) and the case generator were written from this
specification, and the self-checking bench (``tb/``) apart from the RTL. The bench runs on the top with the channels as RTL. Its
twelve runs are listed in the design review against the cases they cover;
the workload run fills every slot of every channel and prints ``FIGURE
slot_mcps`` and ``FIGURE latency_cycles``. In the sign-off of release 1.0
(run r23) every run passes at both levels, and the workload reads 137.514
million crossings per second per slot and 21 clocks of latency.
