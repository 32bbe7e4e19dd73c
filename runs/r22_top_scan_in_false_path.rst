r22: paths from the scan inputs false in func, on r20's layout
================================================================

Flat timing of r20's top failed with the kit's Liberty (0.1.4) on one path:
slow setup in ``func`` of -0.048 ns from the ``scan_in[0]`` port into the
scan data pin of ``u_ch0/u_detector/last_setting_q[1]``. The path crosses the
top through five buffers, drives 0.51 pF into ``u_ch0/scan_in[0]`` and then
the channel's hold delay cell behind the pin (1.41 ns). Buffers at every long
channel input had already taken it from -0.124 ns (r17) to -0.048 ns.

The path carries nothing in ``func``. The scan input reaches the first
flop's ``SCD`` pin, which ``scan_en`` = 0 leaves unselected, and the top's
constraints had given it half a period only because the scan pins are timed
in that mode. A new proof, ``tests/scan/func_scan_in.sh``, reads both
levels' released netlists with the cells' Liberty functions, ties
``scan_en`` and ``test_mode`` to 0, folds the constants and removes every
cell whose output is unused. No load is left on any ``scan_in`` bit:

::

    FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 (14945 registers kept)

Its failing case (``make test-check-func-scan-in``) ties the top's
``scan_en`` buffer high, and the proof then finds ``scan_in`` at three used
cells, among them ``u_ch0/u_detector/last_setting_q[1]``. With the proof
behind it, ``constraints/dwarka_tqa.func.sdc`` makes the paths from
``scan_in[*]`` false in ``func`` (commit dd05c73). The flow's own
constraints, which leave ``scan_en`` free, skip the line and keep the paths
for hold repair, so no stage of the flow changes.

Sign-off's crossing check then took the scan inputs as asynchronous inputs
with no scheme (``fail unlisted/func: 3 crossings with no [[crossing]]
entry: scan_in[0] (asynchronous) to u_ch0.scan_in[0] (clk_core), ...``).
They are listed as scheme ``other`` in ``func`` with the proof as reason
(commit 1f63c25). The timing figures were recorded again with
``signoff run --only timing --record``.

Results
-------

Everything was read on r20's layout (the top of commit 999103b with the
channel of r18), with commit 1f63c25's constraints and sign-off
configuration. Sign-off ran with the release bars (``signoff run
signoff/dwarka_tqa.toml --release``, output ``build/signoff_r22``):
``SIGNOFF PASS dwarka_tqa: 31 passed``.

===========================================  ==========  ==========
Figure                                       r20         r22
===========================================  ==========  ==========
Sign-off setup, slow ``func``                +0.173 ns   +0.399 ns
Sign-off setup, fast ``func``                +2.048 ns   +2.992 ns
Sign-off hold, fast                          +0.076 ns   +0.076 ns
Sign-off exceptions (excepted endpoints)     25 (480)    26 (483)
Flat timing, slow ``func`` setup, 0.1.4      -0.048 ns   +0.250 ns
Flat timing, slow ``func`` setup, 0.1.3      +0.036 ns   +0.399 ns
Flat timing, fast hold, 0.1.4 / 0.1.3        +0.020 /    +0.020 /
                                             +0.043 ns   +0.043 ns
Coupling check, whole top, slow ``func``     -0.048 ->   +0.250 ->
setup without -> with the coupling           -0.062 ns   +0.250 ns
===========================================  ==========  ==========

Flat timing (``make check-flat-timing-dwarka_tqa``) now passes on all
sixteen scenes. Its new worst slow ``func`` setup paths end at
``u_ch1/u_former/wr_data[0]`` (0.1.4) and at
``u_earliest/t6_after_pos_q[2]`` (0.1.3). Shift mode is unchanged (slow
setup +2.130 ns at ``scan_out[2]``).

The coupling check still fails on the same three channel nets over its 25%
noise screen; only its whole-top timing line moved.

Not run or not changed
----------------------

* The layout is r20's, as built in the working build folder. A first
  release run from a clean checkout of commit 86885d6, which predates this
  change, was cut off with its machine in the top's ECO and left no record.
  Release 1.0 was then built from commit a8e3078, which holds it (run
  r23_release_1_0).
* The top's timing ECO reads the ``func`` constraints, so a new ECO run
  no longer sees the paths from ``scan_in`` in ``func``. Their hold is
  then judged by sign-off's ``shift`` mode only. No new ECO was run here;
  release 1.0's ECO is the first with the change.
* The channel's own ``func`` constraints keep its scan inputs timed; the
  channel passes flat timing on both revisions and was not changed.
