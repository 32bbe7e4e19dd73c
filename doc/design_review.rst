Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The first table holds the findings against the original plan, the second
the cases raised by a later reading of the plan, and the third the findings
against this project's own specification (the plan and the interface). The
next two hold the findings against the changes after placement and against
the wider gap and the clock regions, and the last two those against the
floorplans that followed release 1.4.

The fifth column names the bench run (``+test=NAME``), the check (a make
target) or the flow run that shows the fix, or that shows the finding still
open, and the last column what the finding still lacks. Every bench run named
here passes in the sign-off of release 1.0 (run r23) at both levels.

Findings against the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - R1
     - ``rst_ro_n`` pulsed alone in the workload: the write pointer's binary and
       Gray registers release one edge apart, the reader sees a ring 255 full
       and streams stale words.
     - serious
     - Each ring side takes its own reset asynchronously and the other side's
       through a synchronizer as a synchronous clear; neither side moves until
       both are out of reset.
     - ``resets``, ``sweep``
     - nothing
   * - R2
     - In shift the reset retiming flops are scan flops; a 0 shifted through
       them resets every channel and destroys the chains.
     - serious
     - ``test_mode`` bypass after the last retiming flop, at each channel's
       reset inputs and at the top's own reset tree.
     - ``make scan-shift`` on the netlists of release 1.0, run r23 (passes
       with 12,398, 2,078 and 619 flops, every reset synchronizer and
       retiming flop shifted to 0); failing case ``make test-scan-shift``
     - nothing
   * - R3
     - A toggle copy of the configuration: after two commits a core reset alone
       makes no copy, and the channel runs on defaults.
     - serious
     - Four-phase request and acknowledge; the core asks for a fresh copy after
       every core reset; a ring reset alone leaves the working copy.
     - ``reset_config``
     - nothing
   * - R4
     - Only the earliest qualified edge per word reached the top, so A on one
       channel and two B edges on another gave a late trigger on the wrong edge.
     - serious
     - Every slot's edge goes to the top on ``qual_*``; T4 keeps carried and
       current edges; T5 to T7 select.
     - ``sequence``
     - nothing
   * - R5
     - Dropped overflow crossings left the qualifier on the wrong side, so the
       next width was measured across the overflow word.
     - serious
     - The end-of-word sides travel with the word; on an overflow word C11
       loads them, clears the start times and restarts the timeout.
     - ``overflow``
     - nothing
   * - R6
     - A two-threshold detector interpolating at L placed a slow crossing 0.54
       sample off or out of range.
     - serious
     - Superseded by case S1 below: each crossing is placed at the threshold
       that switched the detector, which always lies between the two samples.
     - ``slope``
     - nothing
   * - R7
     - The stage budget of 5.8 ns ignored the scan flop and clock-path derate;
       C11 would miss by about 0.3 ns.
     - serious
     - Budgets restated (5.5 ns a stage, 5.3 ns across the boundary, 5.0 ns in
       C11 and T7).
     - sign-off setup at the slow corner, derated, on release 1.0 (run
       r23): +0.091 ns in the channel and +0.377 ns at the top
     - nothing
   * - m1
     - After a core reset the previous sample restarts at 0, so an input held
       above both levels gives false rises.
     - minor
     - The first valid word primes the detector and gives no candidates.
     - ``reset_config``
     - nothing
   * - m2
     - Two close levels crossed in one interval tie at the same position; a
       fixed order is wrong for one direction.
     - minor
     - Ties go lower level first when rising, upper level first when falling.
     - ``slope``
     - nothing
   * - m3
     - A level change between C2 and C6 mixes two settings in one division.
     - minor
     - Configuration captured once per word at C2 and carried with the word.
     - ``live``
     - nothing
   * - m4
     - ``u_ch3`` at R0 put its sample pins 1.4 mm from the notch corner.
     - minor
     - ``u_ch3`` mirrored about Y.
     - floorplan check of the top (``make place-check-dwarka_tqa``), which
       holds each partition's orientation; passed in runs r05 and r08
     - no run of the floorplan check on release 1.0 (run r23) is recorded
   * - m5
     - SRAM input hold is up to 1.4 ns at the slow corner, not 1.0 ns.
     - minor
     - Clock slew at SRAM pins held to 0.15 ns; two delay cells budgeted per
       switching SRAM input.
     - own clock-slew check (0.15 ns at SRAM clock pins) and hold-area
       check, both passing on release 1.0 (run r23: 3.44% hold cells in the
       channel, 4.57% at the top)
     - nothing
   * - m6
     - The size ceiling (1.5 x 30,000) does not protect a floorplan that holds
       about 17,000 cells.
     - minor
     - None in the limits: the partition size and outline are derived from the
       first synthesized area at 52% utilization.
     - channel floorplan check (``make place-check-tqa_channel``, in CI)
       and ``make check-channels-tqa_channel``, which passes on release 1.0
       (run r23)
     - nothing
   * - m7
     - Two partitions and the spine left no core margin, and stock halos did not
       fit beside two SRAMs.
     - minor
     - Margins and halos set by the floorplan script; outline derived from the
       first synthesis.
     - first floorplans (run r02); the floorplan check holds the SRAM
       spacing and keep-outs
     - nothing

Cases from a second reading of the plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - S1
     - L = 100, h = 8, a peak to 104 between L and L + h: the plan fired a rise
       at L but could never fire the fall, so the next pulse measured far too
       long.
     - serious
     - One side bit per level. A rise fires above L + h and a fall below L - h,
       each placed at the threshold it crossed, so directions always alternate.
     - ``slope``
     - nothing
   * - S2
     - Holdoff ends at position 100 with B edges at 50 and 150: T6 forwarded only
       the earliest B (50), T7 rejected it and the edge at 150 was lost.
     - serious
     - The holdoff end is registered and T5 removes earlier edges before any
       selection. The holdoff is at least 3 words so the end is known in time.
     - ``sequence``
     - nothing
   * - S3
     - A reset of one domain changed ring flops asynchronously under a running
       domain, and a ring reset could clear the configuration registers at the
       edge that copies them.
     - serious
     - The other domain's reset enters each side through a synchronizer as a
       synchronous clear. The configuration registers clear synchronously, and
       only once the commit handshake is idle.
     - ``resets``, ``sweep``, ``reset_config``
     - nothing
   * - S4
     - A live level change left the carried side of the old level, so a rise
       fired with a zero denominator and a false start time.
     - serious
     - A word whose levels or hysteresis differ from the previous word's primes
       the detector and gives no candidates; C11 clears its start times.
     - ``live``
     - nothing

Findings against this specification
-----------------------------------

The same kind of reading was repeated on the plan and the interface once
they were written. Every fix below is in those documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - P1
     - ``TIMEOUT`` = 4096 gives a value of 2^20, one bit too wide for the field.
     - serious
     - The value saturates at 2^20 - 1 like every duration.
     - no bench run sets ``TIMEOUT`` to 4096 or more, so the saturating
       branch is not reached
     - a bench case
   * - P2
     - ``TIMEOUT`` = 1 with a width-level crossing in the firing word after or
       before the firing position: three readings gave three results.
     - serious
     - The timeout fires at p0 in the first word at least T words after w0
       (w0 + T while T stands), unless a width-level crossing of that word
       lies before p0.
     - ``limits``, ``overflow``; ``live`` lowers T below the words counted
     - nothing
   * - P3
     - A noisy overflow word on the other level hid a timeout for good.
     - serious
     - The timeout also fires in overflow words, with their crossings at
       P = 32 i.
     - ``overflow``
     - nothing
   * - P4
     - A commit that moves the width level kept the old level's start time and
       measured a pulse 226 units too long.
     - serious
     - A change of ``MODE`` primes the word like a level change.
     - no directed case yet; the mode changes between the phases of ``limits`` prime words
     - a directed case in which a commit moves the width level while a
       start time is held
   * - P5
     - A start time older than 2^24 words wrapped to a short duration.
     - serious
     - Each start time and the A edge keep saturating ages.
     - not covered: needs 2^24 words, beyond a bench run
     - a run of 2^24 words, or a proof of the saturating ages
   * - P6
     - The other qualified slots of a written word could be counted in that word
       or in the next one.
     - serious
     - They count in the written word's own ``lost`` field.
     - ``workload``
     - nothing
   * - P7
     - With two A edges before B, the log could report either.
     - serious
     - The A edge that armed the sequence is reported; further A edges are
       ignored while waiting.
     - ``sequence``
     - nothing
   * - P8
     - The copy after a core reset and a commit during a long core reset were
       undefined at the ring.
     - serious
     - The copy runs as an ordinary commit; a commit waits while the core is in
       reset.
     - ``reset_config``
     - nothing
   * - P9
     - Sticky clear and snapshot in one commit could be ordered either way.
     - serious
     - Snapshot first, then clear; bit 1 acts only with bit 0.
     - ``ring``
     - nothing
   * - P10
     - Top settings switched stage by stage, so one commit could pair an old
       ``A_EN`` with a new ``SEQ``.
     - serious
     - Top settings captured at T3 and carried with each word.
     - ``sequence``
     - nothing
   * - P11
     - The trigger's cycle was not stated at the ports, and a deskew carry makes
       the latency 22 from the edge's own samples.
     - serious
     - Trigger timing stated in deskewed time; 22 clocks after a carry still
       meets the limit.
     - ``sequence``, ``workload`` (21 clocks in the sign-off of release 1.0,
       run r23)
     - nothing
   * - P12
     - On overflow, rank by level put a later lower-level fall ahead of an
       earlier upper-level fall.
     - minor
     - Within one sample the candidates rank in time order.
     - ``overflow``
     - nothing
   * - P13
     - ``LEVEL_HI`` = 0xFC with h = 4 gave R = 255, which no sample exceeds.
     - minor
     - Thresholds clamp to 254 and 1.
     - ``slope`` (levels 0x00 and 0xFF)
     - nothing

Findings against the changes after placement
--------------------------------------------

The earliest-edge selection (T5 and T6) and the floorplan changed after the
first placement (runs r04 and r05), and the same kind of reading was repeated
on those parts of the plan. No case broke the new selection: ties, equal A and
B positions, deskew carries, a holdoff ending mid-word and A-only mode all
follow the state table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - F1
     - The 75.6 um gap between ``u_ch3`` and ``u_ch2`` holds no rows and no
       top logic, so it is a plain channel over the 40 um limit. A plain
       channel can't carry channel 2's 214 wires: even at full track use they
       need 51 um.
     - serious
     - Rows in the gap, fenced to channel 2's own top stages, so that it is a
       logic channel like the spine (run r08_top_logic_gap: 3 overflows).
     - runs r08 (3 overflows), r16, r20 and r23, release 1.0 (global route
       clean); ``make check-channels-dwarka_tqa`` fails on r23 (G3)
     - the gap's west 810.7 um is still a plain channel 113.4 um wide
       (G3)
   * - F2
     - The gap's width was chosen from a trial route that still had 183
       overflows.
     - minor
     - With channel 2's stages fenced in the gap, the trial route has 3
       overflows left, on Metal5 in the gap west of ``u_ch2``'s first pins
       (run r08_top_logic_gap). They stay open until the top is routed.
     - global route of runs r16, r20 and r23 (release 1.0), with no
       overflow left
     - nothing
   * - F3
     - The plan called the 4.80 um margin one site; it is ten.
     - minor
     - Text corrected.
     - text only
     - nothing
   * - F4
     - The 52% utilization did not say which area it is measured on; after
       rounding to rows it reads 51.5% on the logic band and 49.1% on the core
       less the SRAMs.
     - minor
     - The plan states the measure and both figures.
     - channel floorplan check; ``make check-channels-tqa_channel`` passes
       on release 1.0 (run r23, 51.7% placed)
     - nothing

Findings against the wider gap and the clock regions
----------------------------------------------------

The gap under ``u_ch3`` grew to 113.4 um with a 650 um fence, and the top's
clock sinks were split into four regions with a buffer each (runs r15 and
r16). The same kind of reading was repeated on these two parts of the plan,
with the placed and clock-tree databases of an earlier top run to work
cases on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - G1
     - The partitions' and SRAMs' clock pins stayed on each clock's own net,
       so that tree was built as before: ``clknet_1_1_2_clk_ro`` ran from
       the top core at (2,205, 418) um to ``u_ch1/clk_ro`` on ``u_ch1``'s
       north edge, across ``u_ch1``.
     - serious
     - Macro clock pins join the region that they face; the clock's own net
       drives only the region buffers and the few sinks of small regions.
     - sign-off ``clocks`` on runs r16, r20 and r23 (release 1.0)
     - nothing
   * - G2
     - A clock net that feeds both region buffers and partition clock pins
       counts as a leaf, so it gets no trunk rule and the trunk report skips
       it.
     - serious
     - With G1 the clock's own net feeds no macro pin. The trunk report is
       run on r16.
     - clock trunk report on runs r16, r17, r20 and r23 (release 1.0)
     - the trunk report itself still fails on Metal2 and Metal3 wire past
       its allowance, on 2 of 285 channel trunks and 11 of 561 top trunks
       of release 1.0 (run r23)
   * - G3
     - West of the fence the gap is 810.7 um long and 113.4 um wide with no
       rows and no logic (91,936 um2, against 27,289 um2 at 75.6 um), which
       is a plain channel over the 40 um limit in all but name. The
       floorplan check counts the fence's rows for the whole gap and passes.
     - serious
     - Open. The channel check now judges each stretch of a channel by what
       its rows hold and fails here, and also on the spine's east end, where
       rows without logic run over 598 um (x 2,512.8 to 3,130.6 um on
       release 1.0). Three floorplans were
       tried at global route (run r19): a plain 37.8 um gap with channel 2's
       stages beside its mouth and both channels' stages in the gap did not
       converge; the third (``u_ch3`` mirrored about X, both channels'
       stages in a 151.2 um gap, spine 102.06 um) left about 20 overflows at
       the spine's mouth and took the trunk rule off two clock nets, where
       the present floorplan routes clean. Its review rejected it: the
       spine's mouth runs at 111% of its tracks, channel 3's T4 to T5 path
       keeps 0.174 ns, one of three VDD straps misses the log SRAMs, a plain
       stretch stays at the gap's west end and the spine's grows to 936 um.
       A fourth floorplan (run r28, branch ``g3-column``) puts each
       partition's pins on its short edge beside a central logic column,
       with the spine and the gap as 30.24 um plain channels. The channel
       check passes on both, but T5 to T6 missed by 2.1 ns after the repair
       at global route and four trunk rules were lost at the gap's mouth, so
       it had no review and was not taken on. Runs r51 to r53 follow in the
       last two tables: the floorplan of r53, now in the flow, passes the
       channel check at placement and has no release yet.
     - ``make check-channels-dwarka_tqa``, which fails on releases 1.0 to
       1.4 and passes on run r53's placement; runs r19, r28 and r51 to r53
     - a floorplan that keeps every plain stretch under 40 um and routes
       as the present one does
   * - G4
     - The records did not show that the 75.6 um gap fails once the fence
       bug is fixed and the regions are in place.
     - minor
     - Run r15 now gives variant c's timing at global route (20 setup
       misses, 8 hold misses) against none at 113.4 um.
     - runs r15 and r16
     - nothing

Findings against the turned partitions
--------------------------------------

The floorplan of run r51 turned ``u_ch0`` by 180 degrees and mirrored
``u_ch3`` about X, so that two partitions faced the spine and the gap from
their two ends, with each channel's deskew, event skid and T2 in a fence
beside its pins and T1 in a fence at the notch's corner. One reader with
the requirements and the plan worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - F1
     - Channel 0's edges run from T4 at the spine's east end to T5 in the
       top core, at least 1,675 um through the spine and the vertical
       channel, in two stages (T4 to T5, T5 to T6) that keep no share for
       wire. Channel 3's run from the gap's west end at least 1,305 um.
     - serious
     - The floorplan was not taken on. Its first global route overflowed
       on the same nets, on the narrow way past the SRAMs' east ends, and
       no later form converged (run r51).
     - run r51
     - nothing
   * - F2
     - The strip between ``u_ch3`` and the notch (1,460.64 x 102.06 um) and
       the one between the notch and ``u_ch0`` hold no registers, 5.0% of
       the L, and the plan does not name them.
     - minor
     - Not taken on with the floorplan. Requirement 7 bounds channels
       between partitions; both strips face the ADC capture block. In the
       floorplan of run r53 the strip under the notch holds T1, T2 and
       channel 3's stages as in release 1.4.
     - run r53
     - nothing
   * - F3
     - T1's fence lies in none of the plan's clock regions, and the plan
       gives no figure for its skew to T2.
     - minor
     - Not taken on with the floorplan. The floorplan of run r53 has no T1
       fence; its T1 registers join the spine's region as before.
     - run r53
     - nothing
   * - F4
     - The channel boundary budget (4.4 + 0.9 ns of logic and 0.25 ns of
       skew) needs 5.55 ns of underated logic where a stage gives 5.476 ns.
     - minor
     - Open. The budget holds in every release's flat timing, which reads
       the real skew; the plan's sum is not corrected yet.
     - ``make check-flat-timing-dwarka_tqa`` on each release
     - the plan's budget sum

Findings against the plain gap and the wide vertical channel
------------------------------------------------------------

The floorplan of run r53 makes the gap a plain channel of 37.8 um, widens
the vertical channel to 327.84 um in the same area, fences channel 2's
stages beside the gap's mouth and moves the ring and test pins, with the
ring's first node, to the spine's east end. One reader with the
requirements and the plan worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 17 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Still lacks
   * - D1
     - The 37.8 um gap has 180 horizontal tracks on Metal3 and Metal5 for
       ``u_ch2``'s 214 wires and three double-width clock trunks (217
       tracks).
     - serious
     - Open. The router takes the rest on the Metal5 tracks that the
       channel's abstract leaves free over the partitions, but global
       routing ended with 17 overflows, most of them at the gap's mouth,
       and took the trunk rule off four clock nets (run r53).
     - run r53
     - a route of the gap's mouth without overflow and with every trunk
       rule kept
   * - D2
     - The plan's clock regions still name the gap under ``u_ch3``, which
       now has no rows, and channel 2's fence lies in none of the regions.
     - minor
     - The plan names the regions that the tree script forms: channel 2's
       fence joins the top core's region, and ``u_ch2``'s three clock pins,
       under the eight sinks of a region, stay on each clock's own net.
     - run r53 (tree step's log)
     - nothing
   * - D3
     - The boundary budget sum exceeds a stage by 0.05 ns, as F4.
     - minor
     - Open, as F4.
     - ``make check-flat-timing-dwarka_tqa``
     - the plan's budget sum

