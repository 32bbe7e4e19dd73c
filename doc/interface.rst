Dwarka-TQA interface
====================

Dwarka-TQA has two levels. The top, ``dwarka_tqa``, holds four copies of the
channel partition ``tqa_channel`` (``u_ch0`` to ``u_ch3``). Everything a user
or an integrator sees at the ports and registers is given here. The function
behind it is in the plan (Dwarka-TQA plan).

``SLOTS`` is the number of crossing slots per clock, set in ``tqa_pkg``. It is 4.
All buses are little-endian: bit 0 is the least significant.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.272 ns)
   * - ``clk_ro``
     - in
     - 1
     -
     - readout clock, 100 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz
   * - ``rst_core_n``, ``rst_ro_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - active-low reset of each clock domain
   * - ``smpN_data`` (N = 0 to 3)
     - in
     - 64
     - ``clk_core``
     - eight 8-bit unsigned samples of channel N; sample i in bits 8i+7 to 8i, sample 0 first in time
   * - ``smpN_valid``
     - in
     - 1
     - ``clk_core``
     - ``smpN_data`` holds a word in this cycle
   * - ``trig_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle trigger pulse
   * - ``trig_pos``
     - out
     - 8
     - ``clk_core``
     - position of the trigger edge inside its word, in 1/32 sample
   * - ``trig_chan``
     - out
     - 2
     - ``clk_core``
     - channel of the trigger edge
   * - ``ro_data``
     - out
     - 64
     - ``clk_ro``
     - readout word
   * - ``ro_src``
     - out
     - 3
     - ``clk_ro``
     - source of the word: 0 to 3 channel event rings, 4 the trigger log
   * - ``ro_valid``
     - out
     - 1
     - ``clk_ro``
     - ``ro_data`` and ``ro_src`` hold a word
   * - ``ro_ready``
     - in
     - 1
     - ``clk_ro``
     - the receiver takes the word; a word moves in a cycle in which ``ro_valid`` and ``ro_ready`` are both 1
   * - ``ring_in``, ``ring_in_sync``
     - in
     - 8, 1
     - ``clk_ring``
     - register ring byte and frame start
   * - ``ring_out``, ``ring_out_sync``
     - out
     - 8, 1
     - ``clk_ring``
     - register ring byte and frame start, after the last node
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the ``shift`` mode: reset bypass and clock gates open
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - shift clocks
     - scan chains through the ``clk_core`` flops (bit 0), the ``clk_ro``
       flops (bit 1) and the ``clk_ring`` flops (bit 2), of 12,398, 2,078 and
       619 flops (release 1.0, run r23). ``scan_out`` is 0 while ``scan_en``
       is 0. While ``scan_en`` and ``test_mode`` are 0, no ``scan_in`` bit reaches a
       register, a macro or an output, so the top's ``func`` constraints make
       the paths from ``scan_in`` false (Dwarka-TQA plan, section Clocks and
       modes).

Channel ports
-------------

``tqa_channel`` has ``clk_core``, ``clk_ro``, ``clk_ring``, ``test_mode``,
``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]`` as at the top, and:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rst_core_n``, ``rst_ro_n``, ``rst_ring_n``
     - in
     - 1 each
     - own domain
     - resets from the top's retiming flops: asserted asynchronously, released on a clock edge of their own domain
   * - ``chan_id``
     - in
     - 2
     - static
     - channel number; the channel answers ring frames for node ``chan_id`` + 1
   * - ``smp_data``, ``smp_valid``
     - in
     - 64, 1
     - ``clk_core``
     - sample word from the top's sample port (stage T2)
   * - ``qual_valid``
     - out
     - ``SLOTS``
     - ``clk_core``
     - slot s holds a qualified edge
   * - ``qual_pos``
     - out
     - 8 x ``SLOTS``
     - ``clk_core``
     - slot s in bits 8s+7 to 8s: position P of the edge in its word
   * - ``qual_kind``
     - out
     - 3 x ``SLOTS``
     - ``clk_core``
     - slot s in bits 3s+2 to 3s: kind of the edge (below)
   * - ``qual_overflow``
     - out
     - 1
     - ``clk_core``
     - the word of these slots had more crossings than ``SLOTS``
   * - ``evt_data``, ``evt_valid``
     - out
     - 64, 1
     - ``clk_ro``
     - event word stream of the channel's ring
   * - ``evt_ready``
     - in
     - 1
     - ``clk_ro``
     - the top takes ``evt_data``
   * - ``ring_in``, ``ring_in_sync``, ``ring_out``, ``ring_out_sync``
     - in, out
     - 8, 1
     - ``clk_ring``
     - register ring segment

The ``qual_*`` outputs are registered at stage C13 and are valid in every cycle.
Slots are in time order: a valid slot s has a position no smaller than any valid
slot below it. Bits of an invalid slot are 0.

Positions and times
-------------------

Word numbers count core clock cycles. A sample word captured by the top's sample
port at the n-th rising edge of ``clk_core`` after ``rst_core_n`` rises has the
word number w = n - 5 (modulo 2^24). Words captured at edges 1 to 4 are ignored.
All four channels and the top use the same numbering.

A position P (8 bits) places an edge inside word w. Its time, in samples since
sample 0 of word 0, is::

    t = 8 w - 1 + P / 32

so P counts 1/32 sample from the last sample of the previous word. P = 32 i + q
for an edge between sample i - 1 and sample i of word w (sample -1 is sample 7
of the previous word), with q the 5-bit interpolated fraction.

A trigger for an edge in deskewed word w (time 8 w - 1 + ``trig_pos`` / 32
samples, deskew included) drives ``trig_valid`` high for one cycle after
rising edge n + 20 of ``clk_core``, where n = w + 5 is the edge at which word w
was captured. A channel's deskewed position is P + ``DESKEWn``; a sum of 256 or
more moves the edge into word w + 1 with position P + ``DESKEWn`` - 256.

A duration is a 20-bit count of 1/32 sample. Durations of 2^20 - 1 or more read
as 2^20 - 1.

Edge kind (``qual_kind``, event word, trigger log):

=====  ===========================================================
Bit    Meaning
=====  ===========================================================
2      1 for a timeout event (bits 1 and 0 then give the state that
       timed out: bit 1 is 1 for high, bit 0 is the width level)
1      direction of the crossing that completed the event: 1 rising
0      level of that crossing: 0 lower, 1 upper
=====  ===========================================================

Event word (channel rings, ``ro_src`` 0 to 3)
---------------------------------------------

=======  ======  ===============================================================
Bits     Field   Meaning
=======  ======  ===============================================================
63:40    word    word number of the word that holds the edge (before deskew)
39:32    pos     position P of the edge
31:12    value   measured duration; 0 in edge mode; the timeout in 1/32 sample
                 (``TIMEOUT`` x 256, saturating at 2^20 - 1) for a timeout event
11:9     mode    the channel's mode when the word was qualified; 0 marks a word
                 written only to report an overflow, with no edge
8:6      kind    edge kind
5        ovf     the word had more crossings than ``SLOTS``
4:0      lost    qualified edges and overflow reports not written since the last
                 written word or the last core reset, including the other slots
                 of this word (saturates at 31)
=======  ======  ===============================================================

Only one event word per clock enters a ring. When several slots qualify in one
word, the lowest slot (the earliest edge) is written and the others count as
lost. An overflow word with no qualified edge writes a word with mode 0 and
pos 0, value 0, kind 0. A word that finds its ring full, or the ring in reset,
is dropped and counts as lost.

Trigger log word (``ro_src`` 4)
-------------------------------

=======  =======  ===========================================================
Bits     Field    Meaning
=======  =======  ===========================================================
63:40    word     deskewed word number of the trigger edge
39:32    pos      ``trig_pos``
31:30    chan     ``trig_chan``
29:27    kind     edge kind of the trigger edge
26       seq      1 if the trigger completed an A-then-B sequence
25:24    a_chan   channel of the A edge (equals ``chan`` when ``seq`` is 0)
23:16    a_pos    deskewed position of the A edge (equals ``pos`` when ``seq`` is 0)
15:4     a_age    words from the A edge's word to the trigger's word, counted
                  by a saturating counter (4095 at most); 0 when ``seq`` is 0
3:0      lost     triggers not logged since the last logged one or the last core
                  reset (saturates at 15)
=======  =======  ===========================================================

The A edge is the one that armed the sequence. Further A edges while the
sequencer waits for B are ignored. Every trigger writes one log word. A full log or a log in reset drops the word
and counts it as lost.

Readout order
-------------

Each ring delivers its words in the order in which they were written. The
arbiter serves one word per transfer, round robin over the five sources: after
a word of source k, the sources are tried in the order k + 1, k + 2, and so on
(modulo 5), and the first with a word ready is passed to the readout port. The
port holds two words, so the next word is chosen when it enters the port, which
can be while the word before it is still presented. After ``rst_ro_n`` the
search starts at source 0. Once ``ro_valid`` is 1, ``ro_data`` and ``ro_src``
hold until the transfer. ``ro_ready`` may be 1 at any time, also when
``ro_valid`` is 0.

Register ring
-------------

The ring runs on ``clk_ring``. Bytes pass through six stages: the top node,
channels 0 to 3, and an output register, so ``ring_out`` repeats ``ring_in``
six cycles later, with any changes made by the nodes. A frame is four bytes;
``ring_in_sync`` is 1 with the first byte and 0 with the others. Frames may
follow each other without a gap. A byte with ``ring_in_sync`` 0 that is not part
of a frame passes unchanged.

=====  ===========================================================
Byte   Content
=====  ===========================================================
0      header: bit 7 write (1) or read (0), bits 2 to 0 node number
       (0 the top, 1 to 4 channels 0 to 3; 5 to 7 answer nowhere),
       bits 6 to 3 are 0 and pass unchanged
1      register address
2      write data, or the read data that the node puts in
3      status: bit 0 is set by the node that served the frame
=====  ===========================================================

A node serves a frame whose header names it: a read puts the register into
byte 2 and sets status bit 0; a write updates the register and sets status
bit 0, unless the register is held (below), in which case nothing changes and
bit 0 stays as it came. The host sends status 0. Any other frame passes
unchanged. A write takes effect with the frame's status byte, so a frame that
``rst_ring_n`` cuts before that byte changes nothing. An address that is not in
the map reads 0 and takes no write, and still sets status bit 0. A write to a
read-only register changes nothing and sets status bit 0. In every node, bits
that a register does not have read 0, and a write ignores them.

Configuration and commit
------------------------

Registers are written in ``clk_ring``. The logic in ``clk_core`` works with a
copy, taken by a commit: writing 1 to ``CTRL.commit`` starts a four-phase
request and acknowledge between ``clk_ring`` and ``clk_core``. While it runs
(``CTRL.busy`` is 1), ``CTRL``, every configuration register and the status
registers are held. Writes to them are not taken and leave status bit 0 clear.
``ID`` and addresses outside the map are not held. At the core's copy the
status registers are snapshotted, so a read of a status register returns its
value at the last commit. A read of a status register during a commit is not
served and leaves status bit 0 clear. A commit takes at most 12 ``clk_ring``
cycles while the core is out of reset. ``CTRL.busy`` rises at the third rising
edge of ``clk_ring`` after ``rst_core_n`` falls, or at the fourth if its
synchronizer resolves late, and stays 1 until the copy that follows the reset
has finished, so writes from then on are held. If a commit had already been
copied when the reset came, ``busy`` is 0 for one ``clk_ring`` cycle after the
reset before that copy starts. A commit taken before ``busy`` rose waits until
the core leaves reset, and that copy serves it. The snapshot is taken
first, then the sticky bits are cleared if ``CTRL`` bit 1 was written together
with bit 0; bit 1 written alone does nothing.

After every core reset the core asks for a fresh copy. It runs as an ordinary
commit: ``CTRL.busy`` is 1 at the ring, writes are held, and the snapshot is
taken (the status then reads as after reset).

A configuration change reaches the channel's words in the first word processed
at stage C2 after the copy, and the top's settings in the first word that
reaches T3 after the copy. Both travel with the word through the pipeline, so
every word is processed under one setting. The copy cycle is not visible at
the ports: which word is the first under new settings is free within the
commit. A commit that changes nothing changes no
behaviour, so a commit can be used only to take a status snapshot.

Channel registers (nodes 1 to 4)
--------------------------------

Multi-byte fields are split little-endian over consecutive addresses.

=======  ============  =====  ========  =================================================
Addr     Name          Bits   Reset     Meaning
=======  ============  =====  ========  =================================================
0x00     CTRL          1:0    0         write: bit 0 commit, bit 1 clear the sticky status
                                        bits at the copy; read: bit 0 busy
0x01     MODE          5:0    0         bits 2:0 mode, bit 3 positive enable, bit 4
                                        negative enable, bit 5 width level (0 lower,
                                        1 upper)
0x02     LEVEL_LO      7:0    0x60      lower level
0x03     LEVEL_HI      7:0    0xA0      upper level
0x04     HYST          7:0    0x04      hysteresis h of both levels
0x05     LIMIT_MIN     19:0   0         three bytes, 0x05 to 0x07
0x08     LIMIT_MAX     19:0   0xFFFFF   three bytes, 0x08 to 0x0A
0x0B     TIMEOUT       15:0   0x0100    two bytes, in words (core cycles); 0 acts as 1
0x10     STATUS        1:0    0         snapshot: bit 0 overflow seen, bit 1 event lost
0x11     QUAL_COUNT    23:0   0         snapshot, three bytes 0x11 to 0x13: qualified
                                        edges since core reset, modulo 2^24
0x14     LOST_COUNT    15:0   0         snapshot, two bytes 0x14 to 0x15: lost events,
                                        saturating
0x1F     ID            7:0    0x10+id   0x10 plus ``chan_id``
=======  ============  =====  ========  =================================================

Modes (``MODE`` bits 2:0). Positive and negative enables select which polarity
qualifies:

====  ========  ==============================================  ==========================
Code  Mode      Qualifies when                                  Positive / negative
====  ========  ==============================================  ==========================
0     off       never
1     edge      the width level is crossed                      rising / falling crossing
2     width     a pulse on the width level ends, with           high pulse (ends falling) /
                LIMIT_MIN <= width <= LIMIT_MAX                 low pulse (ends rising)
3     glitch    a pulse on the width level ends, with           as width
                width < LIMIT_MAX
4     runt      the signal leaves the band between the levels   high runt (entered and left
                on the side it entered from, after a time in    at the lower level) / low
                the band with LIMIT_MIN <= time <= LIMIT_MAX    runt (at the upper level)
5     window    the signal leaves the band, after a time in     leaves upward / downward
                the band with LIMIT_MIN <= time <= LIMIT_MAX
6     slew      the signal leaves the band on the far side      rising (lower then upper) /
                from where it entered, with LIMIT_MIN <=        falling (upper then lower)
                time <= LIMIT_MAX
7     timeout   the width level has not been crossed for        stays high / stays low
                ``TIMEOUT`` words
====  ========  ==============================================  ==========================

Top registers (node 0)
----------------------

=======  ============  =====  ========  =================================================
Addr     Name          Bits   Reset     Meaning
=======  ============  =====  ========  =================================================
0x00     CTRL          1:0    0         as in a channel
0x01     SEQ           1:0    0         bit 0 A-then-B (0: trigger on A), bit 1 armed
0x02     A_EN          3:0    0         channels whose qualified edges are A events
0x03     B_EN          3:0    0         channels whose qualified edges are B events
0x04     HOLDOFF       15:0   3         two bytes, in words; values below 3 act as 3
0x06     DESKEW0..3    7:0    0         one byte a channel, 0x06 to 0x09, in 1/256 word
0x10     STATUS        0      0         snapshot: bit 0 a trigger log word was lost
0x11     TRIG_COUNT    23:0   0         snapshot, three bytes: triggers since core reset
0x1F     ID            7:0    0x01
=======  ============  =====  ========  =================================================

Change ``DESKEWn`` only while channel n is off in ``A_EN`` and ``B_EN``: edges
carried across the change may otherwise be selected out of order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write and ring read of one register
     - Frames are served in ring order. A read in a later frame returns the new value.
   * - Register write against its use
     - The core uses its copy. A write changes behaviour only after the next commit.
   * - Write or commit during a commit
     - A write to a held register is not taken, and status bit 0 stays clear,
       so the host repeats the frame. Writes to ``ID`` and to addresses outside
       the map are served as usual.
   * - Commit against a core reset
     - The core asks for a copy after every core reset, and copies on the next
       rising request. A commit in flight completes.
   * - Several slots qualify in one word
     - All go to the top on ``qual_*``. The ring gets the earliest, and the rest
       count as lost.
   * - Edges at the same position
     - Two crossings of one word at equal position are ordered by level: lower
       first on rising edges, upper first on falling edges. Among channels, the
       lower channel number wins.
   * - A and B in one word
     - A B edge strictly later than the earliest A edge of the word completes the
       sequence in that word. A B edge at or before it does not.
   * - Holdoff ending inside a word
     - Edges before the holdoff end are removed before A and B are selected;
       an edge at the end itself is taken.
   * - Several rings with words
     - Round robin, as above.
   * - Ring full
     - New words are dropped and counted in ``lost`` of the next written word.
   * - Reset during a transfer
     - See the plan's reset section; each reset clears its own domain and empties
       every ring that the domain writes or reads.
