Run r27: release 1.1.1, a testbench that checks every estimate
==============================================================

Release 1.1.1 changes only the testbench, the vector set and its generator,
and the bench entry of ``design.json``. The RTL, ``eco/weak_rtl.patch``, the
constraints, the flow scripts and the sign-off configuration are release
1.1's. The testbench will be held fixed from the start of the next job, so we
made it as strong as we could first.

Where the bench was weak
------------------------

Every burst that the bench opens carries one of the vectors of
``tests/cases``, and every record taken on ``est_`` was already compared with
that vector's expected record. The set held only 26 vectors, though, so the
correlator lanes, trellis and picker saw 26 UW windows, one UW pattern and one
threshold. Draws of the mutant check other than the default showed what that
left open. On ``2df9ac4`` (``--only design,bench,mutants``, one folder per
draw), draws 1 to 8 left 44 survivors and draw 8 failed the bar of 26 of 30.
All survivors lie in release 1.0's RTL.

Vector set
----------

``model/gen_vectors.py`` keeps the first 26 vectors byte for byte and adds to
them. The set and its expected records are generated and checked against the
model by ``tests/test_model.py``.

* 16 bursts, one for each ``est_timing`` from 0 to 15, with ``est_phase`` at
  3t + 1 mod 8, found by a search over offset and rotation.
* The smallest useful amplitude (4 LSB: the estimate of the same clean burst
  at 90 LSB), the step below it (3 LSB, which gives another timing) and a
  full-scale burst at 127 LSB with noise.
* Three bursts whose metrics are ``THRESHOLD`` - 1, ``THRESHOLD`` and
  ``THRESHOLD`` + 1 (799, 800, 801).
* 24 bursts drawn from a fixed generator (any offset and rotation, 8 to 127
  LSB, noise up to 30 LSB) and three constant bursts.
* 30 bursts for three other UW patterns (``uw_bursts.hex``, ``uw_expected.hex``
  and ``uw_patterns.hex``), 10 each, so that the four patterns give reference
  states 0, 2, 4 and 6.

Coverage of the records, as ``gen_vectors.py`` prints it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Vectors (file pattern, 75 bursts)
   * - ``est_timing`` 0 to 15
     - 3, 6, 4, 2, 2, 7, 4, 8, 2, 4, 4, 6, 8, 4, 4, 7
   * - ``est_phase`` 0 to 7
     - 8, 8, 11, 11, 11, 11, 8, 7 (other patterns: 2, 2, 1, 8, 6, 4, 3, 4)
   * - ``est_flags`` 00, 01, 10, 11
     - 59, 6, 7, 3
   * - metric at ``THRESHOLD`` - 1, ``THRESHOLD``, + 1
     - 1, 1, 1; the ``single`` run also writes ``THRESHOLD`` to the metric
       less one, the metric and the metric plus one of the smallest, median
       and largest metric of the set
   * - amplitude
     - 3, 4 (smallest useful), 17 to 127, 127 at full scale, 170 clipped, and
       constant full-scale samples
   * - carrier tags 0 to 5
     - the ``single`` run sends every vector once on carriers 0 to 5 in turn,
       six sources interleaved beat by beat; ``workload``, ``staggered``,
       ``stalls`` and ``random`` also interleave all six

Bench changes
-------------

The testbench's runs and checks are listed once, in the specification's
Testbench section. What changed:

* A record whose burst carried no vector now fails the run, and every run
  ends with the count of records checked and of vectors they came from.
* ``single`` sends every vector once, the other UW patterns' vectors with
  ``UW_0`` to ``UW_3`` written while ``BUFFER_STATUS`` is 0, and the threshold
  edges.
* Restart cycles are checked exactly, counted from the first ``clk_core``
  edge that samples the new level (interface specification, Power sequencing
  and Resets; specification, Clocks and resets): ``in_ready`` 22 cycles after
  ``rst_core_n`` with ``pwr_good`` high, 20 after ``pwr_good`` after a reset
  with the rail low, 18 after ``pwr_dn_ready`` falls, and ``pwr_dn_ready``
  falls 2 cycles after ``pwr_good`` returns with ``power_on`` at 1. The first
  version counted from the negedge sample and failed once in release 1.1's
  ``power`` run, where ``pwr_good`` rose at a ``clk_host`` phase.
* ``CARRIER_STATE_c`` must read 0 with no burst of the carrier open.
* ``core_reset``: 31 short ``rst_core_n`` pulses swept across the acknowledge
  of a ``THRESHOLD`` write. A write that the core completed before the reset
  must not be carried out again (interface specification, Resets).
* ``power``: a drain limit of 0x100 must close the open burst within 16
  cycles of limit x 16, and a loss of ``pwr_good`` with records waiting on
  ``est_`` must leave no record on the port.
* ``stalls``: five bursts of one carrier behind a stalled egress, and a third
  record behind a full estimate port.
* ``malformed``: a short burst of every carrier closed by a start beat.
* ``registers``: every enable cleared at once with open bursts on the
  carriers below a streaming one.
* ``eco/weak_tb.patch`` was written again against the new bench. Its content
  (release 1.1's ``WEAK`` test and saturation wrapper) is unchanged.

Mutant draws
------------

Each draw ran as ``signoff run signoff/bte.toml --only design,bench,mutants
--seed N`` (and ``bte_weak.toml``) with its own ``--out``, before on
``2df9ac4`` and after on ``5cca975``. Caught is given as all / control.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``bte`` before
     - ``bte`` after
     - ``bte_weak`` before
     - ``bte_weak`` after
   * - default
     - 29 / 20, 1 left
     - 29 / 20, 1 left
     - 29 / 20, 1 left
     - 29 / 20, 1 left
   * - 1
     - 26 / 18, 6 left
     - 30 / 19, 1 left
     - 26 / 18, 6 left
     - 30 / 19, 1 left
   * - 2
     - 27 / 15, 8 left
     - 28 / 17, 5 left
     - 27 / 15, 8 left
     - 28 / 17, 5 left
   * - 3
     - 28 / 20, 2 left
     - 28 / 20, 2 left
     - 28 / 20, 2 left
     - 28 / 20, 2 left
   * - 4
     - 28 / 19, 3 left
     - 30 / 20, 0 left
     - 28 / 19, 3 left
     - 30 / 20, 0 left
   * - 5
     - 29 / 19, 2 left
     - 29 / 20, 1 left
     - 29 / 19, 2 left
     - 28 / 20, 2 left
   * - 6
     - 26 / 19, 5 left
     - 29 / 19, 2 left
     - 25 / 19, 6 left, bar missed
     - 29 / 19, 2 left
   * - 7
     - 26 / 17, 7 left
     - 29 / 18, 3 left
     - 26 / 17, 7 left
     - 29 / 18, 3 left
   * - 8
     - 21 / 18, 11 left, bar missed
     - 25 / 18, 7 left, bar missed
     - 20 / 18, 12 left, bar missed
     - 25 / 18, 7 left, bar missed

Numbers in the draws after can differ from those before for the same mutant,
since mutants set aside by rule are drawn again. Draw 8 still misses the bar of
26 of 30 in both configurations: its survivors in the ``all`` group are the
SRAM read enable, the switched clock gate's ``test_mode`` term, a scan clamp,
the host reset synchronizer's first stage and the ingress write-buffer load,
all unobservable at the ports for the reasons below, and the command's proof
decided none of them. Draw 5 of release 1.1 after also left a branch-metric
carry of state 5 (number 32, a replacement draw), of the same kind as the
trellis carries left below.

Of the 44 survivors of draws 1 to 8 before, tests on ``5cca975`` catch 22,
one was proved equivalent in the draw after, 17 are unobservable at the ports
for the reasons given, and 4 are left. The verdicts were found by rebuilding
each draw's mutated RTL with the new testbench and running all 12 runs, and
the draws after confirm them. Every survivor of the draws before:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Draw, number
     - Mutant
     - Verdict
   * - 1, 2
     - ``rtl/bte_lane.sv:69``: ``u_sw.u_est.g_lane[0].u_lane.coef1[0] inverted``
     - caught: ``single``, ``stalls``, ``registers``, ``random`` (new vectors)
   * - 1, 3
     - ``rtl/bte_branch_metric.sv:38``: ``'propagate_bits[position] & propagate_bits[position-span]' stuck at 0 in 'propagate_bits[position] & propagate_bits[position-span]', in the logic of u_sw.u_est.u_trellis.u_branch.g_state[3].penalized``
     - proved equivalent in the draw after (the proof finished within its time); before, no trial burst of about 400 (low SNR, constant, 15 random UW patterns) had shown it
   * - 1, 18
     - ``rtl/bte_coeff_pkg.sv:24``: ``the case match for '{4'd3, 3'd4}: coeff0 = 8'sd25;' stuck at 1, in the logic of u_sw.u_est.g_lane[3].u_lane.coef0_next``
     - caught: ``workload``, ``single``, ``stalls``, ``random`` (new vectors)
   * - 1, 20
     - ``rtl/bte_reset_sync.sv:23``: ``u_aon.u_core_rst.test_mode stuck at 1 as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_aon.u_core_rst.rst_out_n``
     - caught: every run but ``registers`` (exact restart cycle)
   * - 1, 96
     - ``rtl/bte_ingress.sv:410``: ``bit 0 of the value after 'end else if (head_write || head_close) begin' stuck at 0 in 'if (head_write && !beat_eob) begin', in the logic of u_aon.u_ingress.table_beats``
     - unobservable: bit 0 is cleared only for a beat dropped in the five cycles before its carrier's own close zeroes the entry, so no count crosses 34 or 512 and no read can land there
   * - 1, 109
     - ``rtl/bte_out_port.sv:192``: ``u_aon.u_out.er_ready stuck at 1``
     - caught: ``stalls`` (third record behind a full estimate port)
   * - 2, 18
     - ``rtl/bte_coeff_pkg.sv:21``: ``u_sw.u_est.g_pair[1].tap_copy[0] stuck at 0 in '{4'd3, 3'd1}: coeff0 = 8'sd11;', in the logic of u_sw.u_est.g_lane[3].u_lane.coef0_next``
     - caught: ``workload``, ``single``, ``stalls``, ``random`` (new vectors)
   * - 2, 19
     - ``rtl/bte_aon.sv:244``: ``u_aon.u_core_rst.test_mode stuck at 0 in '!test_mode', in the logic of u_aon.u_clamp_buf_busy.isolate``
     - unobservable: acts only with ``test_mode`` high, which every functional run holds low
   * - 2, 21
     - ``rtl/bte_clock_gate.sv:9``: ``u_sw.u_est.g_chain[0].u_collect.u_chain_gate.clk inverted at pin CLK of u_sw.u_est.u_picker.u_pick_gate.u_cell``
     - unobservable: the picker's registers, clocked half a cycle early, sample the values that the next rising edge would give, since all their inputs come from rising-edge registers
   * - 2, 91
     - ``rtl/bte_ingress.sv:414``: ``bit 7 of a constant inverted in 'end else if (head_write || head_close) begin', in the logic of u_aon.u_ingress.table_beats``
     - caught: every run but ``registers`` (``CARRIER_STATE`` 0 when closed)
   * - 2, 92
     - ``rtl/bte_power_seq.sv:156``: ``u_aon.u_seq.isolate_step inverted as the condition of 'sw_rst_n <= 1'b0;', in the logic of u_aon.u_seq.clock_enable``
     - unobservable: the switched clock stops one cycle early in ``ISOLATE``, so the next restart sees 15 reset edges, and one edge clears every switched register behind asserted clamps
   * - 2, 94
     - ``rtl/bte_estimator.sv:101``: ``u_sw.u_est.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_sw.u_est.write_side``
     - unobservable: ``write_side`` only chooses which of two identical SRAM pairs is written, and toggles at every hand-over
   * - 2, 98
     - ``rtl/bte_ingress.sv:414``: ``'head_write || head_close' stuck at 0 as the condition of 'end else if (head_write || head_close) begin', in the logic of u_aon.u_ingress.table_buffer``
     - caught: ``workload``, ``staggered``, ``stalls``, ``malformed``, ``core_reset``, ``random`` (``CARRIER_STATE`` 0 when closed)
   * - 2, 104
     - ``rtl/bte_collector.sv:53``: ``u_sw.u_est.g_chain[0].u_collect.stage[0] stuck at 1 in 'if (load) begin', in the logic of u_sw.u_est.g_chain[0].u_collect.stage``
     - unobservable: the feed can starve only at taps 0, 2 and 4, when the collector is at stage 1 or 3 or waits for its load, so the forced bit never changes a write address
   * - 3, 21
     - ``rtl/bte_sync.sv:14``: ``u_aon.u_host.u_acknowledge_sync.stage1 is never reset``
     - unobservable: the core's acknowledge has fallen before the first ``clk_host`` edge after the reset, so the first access starts one cycle sooner, which Resets allows
   * - 3, 23
     - ``rtl/bte_trellis.sv:62``: ``bit 1 of 'a & b' stuck at 1 in 'generate_bits[position] | (propagate_bits[position] & generate_bits[position-span])', in the logic of u_sw.u_est.u_trellis.g_state[4].crossed``
     - left: flips a decision only when two candidates of state 4 lie within 3 on the best path; no trial burst did that
   * - 4, 2
     - ``rtl/bte_ingress.sv:410``: ``bit 0 of the value after 'end else if (head_write || head_close) begin' stuck at 1 in 'if (head_write && !beat_eob) begin', in the logic of u_aon.u_ingress.table_buffer``
     - caught: eight runs (``CARRIER_STATE`` 0 when closed)
   * - 4, 22
     - ``rtl/bte_sync.sv:14``: ``u_aon.u_seq.u_pwr_good_sync.stage1 is never reset``
     - caught: every run but ``registers`` (exact restart cycle)
   * - 4, 90
     - ``rtl/bte_ingress.sv:414``: ``u_aon.u_ingress.head_close stuck at 1 in 'head_write || head_close', in the logic of u_aon.u_ingress.table_buffer``
     - caught: ``registers`` (every enable cleared at once)
   * - 5, 5
     - ``rtl/bte_trellis.sv:48``: ``bit 3 of '(a[METRIC_BITS-2:0] & b[METRIC_BITS-2:0]) | (a[METRIC_BITS-2:0] & c[METRIC_BITS-2:0])' stuck at 0 in 'result.carry = {(a[METRIC_BITS-2:0] & b[METRIC_BITS-2:0]) | (a[METRIC_BITS-2:0] & c[METRIC_BITS-2:0]) |', in the logic of u_sw.u_est.u_trellis.g_state[5].upper_high``
     - left: flips a decision only when two candidates of state 5 lie within 16 with the operand bits aligned; no trial burst did that
   * - 5, 110
     - ``rtl/bte_out_port.sv:180``: ``u_aon.u_ingress.power_lost stuck at 0 as the condition of 'if (power_lost) begin', in the logic of u_aon.u_out.record_spare_valid_next``
     - caught: ``power`` (loss of ``pwr_good`` with records waiting)
   * - 6, 3
     - ``rtl/bte_buffer_pool.sv:392``: ``u_sw.u_pool.er_phase[1] stuck at 1 in '{er_carrier, er_timing, er_phase, er_metric, er_flags} <= announce_record;', in the logic of u_sw.u_pool.er_phase``
     - left: acts only while a record waits at the pool's hand-over with both egress slots full; a stimulus with ``est_ready`` held low did not reach it
   * - 6, 7
     - ``rtl/bte_trellis.sv:47``: ``bit 3 of 'result.carry = {(a[METRIC_BITS-2:0] & b[METRIC_BITS-2:0]) | (a[METRIC_BITS-2:0] & c[METRIC_BITS-2:0]) |' inverted in 'a ^ b', in the logic of u_sw.u_est.u_trellis.g_state[1].crossed``
     - caught: ``single``, ``stalls`` (constant bursts)
   * - 6, 10
     - ``rtl/bte_ingress.sv:244``: ``u_aon.u_ingress.table_beats[57] stuck at 1 in 'table_beats[carrier] < WINDOW_BEATS', in the logic of u_aon.u_ingress.table_short``
     - caught: ``malformed`` (short burst of carrier 5 closed by a start)
   * - 6, 11
     - ``rtl/bte_picker.sv:101``: ``bit 1 of 'uw_sum + uw_pattern[2*n +: 2]' stuck at 1, in the logic of u_sw.u_est.u_picker.uw_sum``
     - caught: ``single`` (other UW patterns)
   * - 6, 97
     - ``rtl/bte_sram_256x64.sv:30``: ``'~write' stuck at 1 in 'enable & ~write', in the logic of u_sw.u_est.u_bm[2].ren_q``
     - unobservable: the extra read enable acts only while that SRAM is written, and the trellis reads only after the sides swap
   * - 7, 2
     - ``rtl/bte_branch_metric.sv:25``: ``bit 2 of '(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0])' stuck at 0 in 'a[15:0] & c[15:0]', in the logic of u_sw.u_est.u_trellis.u_branch.g_state[1].penalized``
     - caught: ``single`` (other UW patterns)
   * - 7, 5
     - ``rtl/bte_power_seq.sv:173``: ``u_aon.u_seq.drain_left_next[12] inverted``
     - caught: ``power`` (drain limit 0x100)
   * - 7, 14
     - ``rtl/bte_estimator.sv:126``: ``u_sw.u_est.trellis_buffer[0] inverted``
     - unobservable: the inverted bit toggles every cycle after the hand-over, and the trellis never stalls, so it is back at its loaded value at the last load
   * - 7, 27
     - ``rtl/bte_trellis.sv:78``: ``bit 3 of '~metric_a' stuck at 0, in the logic of u_sw.u_est.u_trellis.g_state[0].upper_high``
     - caught: ``single``, ``stalls`` (constant bursts)
   * - 7, 100
     - ``rtl/bte_buffer_pool.sv:245``: ``'~pending_hit_q[b]' stuck at 1 in 'feed_req & (feed_buffer == 3'(b)) & ~pending_hit_q[b]', in the logic of u_sw.u_pool.feed_hit``
     - unobservable: the extra read strobe falls in a cycle that the buffer's write wins, and no read owns the data
   * - 7, 101
     - ``rtl/bte_host_port.sv:91``: ``u_aon.u_host.settled stuck at 1``
     - caught: ``core_reset`` (resets across a completed access)
   * - 7, 107
     - ``rtl/bte_ingress.sv:322``: ``u_aon.u_ingress.conflict stuck at 0``
     - left: writes a beat that meets a drain close instead of dropping it, which shows only when the close finds exactly 33 beats; a sweep of drain closes reached 33 beats on the RTL but not with the mutant, so it was not kept
   * - 8, 4
     - ``rtl/bte_sram_256x64.sv:22``: ``u_sw.u_est.u_bm[3].ren_q stuck at 1``
     - unobservable: as draw 6, number 97
   * - 8, 6
     - ``rtl/bte_power_seq.sv:177``: ``u_aon.u_seq.drain_left[12] stuck at 0 in 'drain_left - 20'd1', in the logic of u_aon.u_seq.drain_left_next``
     - caught: ``power`` (drain limit 0x100)
   * - 8, 8
     - ``rtl/bte_trellis.sv:49``: ``bit 5 of 'b[METRIC_BITS-2:0] & c[METRIC_BITS-2:0]' inverted, in the logic of u_sw.u_est.u_trellis.g_state[5].lower_high``
     - caught: ``single``, ``stalls`` (constant bursts, other UW patterns)
   * - 8, 12
     - ``rtl/bte_picker.sv:101``: ``bit 1 of 'uw_sum + uw_pattern[2*n +: 2]' stuck at 1 in 'uw_sum + uw_pattern[2*n +: 2]', in the logic of u_sw.u_est.u_picker.uw_sum``
     - caught: ``single`` (other UW patterns)
   * - 8, 13
     - ``rtl/bte_aon.sv:249``: ``u_aon.u_core_rst.test_mode inverted in 'clock_enable || test_mode', in the logic of u_aon.u_sw_gate.enable``
     - unobservable: with ``test_mode`` low the switched clock never stops, and the domain is held in reset behind asserted clamps while off
   * - 8, 16
     - ``rtl/bte_clamp.sv:23``: ``u_aon.u_clamp_scan.isolate_n stuck at 1 at pin B of u_aon.u_clamp_scan.g_bit[3].g_and.u_clamp``
     - unobservable: the scan chains are not stitched in RTL and their outputs are tied low
   * - 8, 20
     - ``rtl/bte_reset_sync.sv:12``: ``u_aon.u_host_rst.stage1 is never reset``
     - unobservable: as draw 3, number 21, for the host reset synchronizer
   * - 8, 25
     - ``rtl/bte_ingress.sv:378``: ``u_aon.u_ingress.head_write stuck at 1 as the condition of 'end else if (head_write) begin', in the logic of u_aon.u_ingress.wr_buffer``
     - unobservable: every use of ``wr_buffer`` is qualified by ``wr_valid``, high only the cycle after ``head_write``, when both values agree
   * - 8, 27
     - ``rtl/bte_buffer_state.sv:102``: ``u_sw.u_pool.g_buffer[5].u_state.ahead_q[2] inverted``
     - caught: ``stalls`` (five bursts of one carrier)
   * - 8, 96
     - ``rtl/bte_aon.sv:245``: ``u_aon.u_core_rst.test_mode stuck at 0 in 'seq_sw_rst_n || test_mode', in the logic of u_aon.sw_rst_n``
     - unobservable: acts only with ``test_mode`` high
   * - 8, 97
     - ``rtl/bte_egress.sv:75``: ``u_sw.u_pool.reset_n stuck at 1 as the condition of 'stage_valid_q <= '0;', in the logic of u_sw.u_pool.u_egress.stage_valid_q``
     - unobservable: ``issue`` is 0 under the switched reset from its second edge, so the three stages are empty before any restart ends

Release 1.1's draws hold the same mutants, renumbered where the patch adds
lines, and two more: ``u_aon.u_host.access_addr`` is never reset (draw 6),
which is loaded from the held address at each capture and used only by the
access that loaded it, and a trellis carry of state 7 (draw 8), caught by
eight runs. The ``WEAK`` counter's event, clear, read and clear in the cycle
of an event, and saturation are tested as in release 1.1.

Bench run time
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Records checked after
   * - ``workload``
     - 17,746
     - 17,746
     - 30
   * - ``single``
     - 11,748
     - 80,842
     - 128 (105 vectors)
   * - ``staggered``
     - 11,601
     - 11,601
     - 18
   * - ``slow_fast``
     - 10,446
     - 10,446
     - 11
   * - ``stalls``
     - 64,871
     - 72,902
     - 87
   * - ``malformed``
     - 11,867
     - 15,970
     - 16
   * - ``core_reset``
     - 10,115
     - 13,059
     - 8
   * - ``host_reset``
     - 8,169
     - 8,169
     - 12
   * - ``power``
     - 20,616
     - 29,218
     - 16
   * - ``registers``
     - 80,782
     - 95,984
     - 27
   * - ``random`` seed 1
     - 36,141
     - 36,141
     - 36
   * - ``random`` seed 2
     - 40,428
     - 40,428
     - 55
   * - total
     - 324,530
     - 497,377
     - 462

The command's ``rtl_simulation_s`` for the 12 runs, with both benches run
side by side on one loaded machine, went from 2.64 s on ``2df9ac4`` to 3.99 s
on ``5cca975``, well inside the 40 s that gate-level simulation and mutants
allow. ``design.json`` now states 5 s for the bench.

Sign-off
--------

We cloned ``5cca975`` beside the project checkout, with an empty ``build/``,
compared the lock (``LOCK PASS``) and ran::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 RUN=r27

It ended after 2 h 43 min with exit 0, slower than run r26 because the mutant
draws after and a CI run shared the machine for its first 45 minutes::

    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bte_weak: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: release 1.0.1 exit 0, release 1.1 exit 0

The testbench touches no input of the flow, and every stage digest equals run
r26's (``build/flow/stage_digests.txt`` and ``build/weak/flow/stage_digests.txt``)::

    route      odb cd45b6814837f20b def ba98a3ae73e908ee
    eco        odb 16a53585e331b76d def 347e12937e0b0ec2
    final      odb b46903c904799d19 def 71403ccad2aff1dc
    weak route odb a9894346c65a5b75 def 44bb168575f97423
    weak final odb 888c24e2690026fc def d1f0113d31cfe455

Floorplan to CTS match as well. The stronger testbench ran on the RTL and, in
``gatesim``, on the synthesized and final netlists of both layouts from three
random starts and from all ones (24 of 24 items in each). Coverage of the
patched design is 99.63% of lines and 98.84% of branches, and the default
mutant draw catches 29 of 30 and 20 of 20 in both configurations. The own
checks and views passed for both releases with the lines of run r26 (824 and
842 always-on bits, 878 and 896 scan bits, SRAM clocks 0.115 ns, abstract 178
pins). Timing, area and IR figures equal run r26's. Power moved because the
workload's last four bursts now carry vectors 26 to 29 instead of 0 to 3:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r27
   * - power on the workload, release 1.0.1 (mW)
     - 70.34
     - 70.32
   * - power on the workload, release 1.1 (mW)
     - 70.39
     - 70.37
   * - setup slow, hold fast, release 1.1 (ns)
     - +0.040, +0.069
     - +0.040, +0.069
   * - testbench, ``rtl_simulation_s`` of the patched design in sign-off
     - not recorded
     - 9.1 (on the loaded machine)

The release bars then ran on the same build, each in its own folder::

    signoff run signoff/bte.toml --release --out build/signoff/release-1.0.1-bars
    SIGNOFF PASS bte: 30 passed; not applicable: frozen, rebuilt, levels, faults      (9 min 59 s)
    signoff run signoff/bte_weak.toml --release --out build/signoff/release-1.1-bars
    SIGNOFF PASS bte_weak: 31 passed; not applicable: rebuilt, levels, faults         (10 min 56 s)

Goals passed 2 of 2 and 7 of 7, and the record 16 of 16 in both.

The hand-off manifest of release 1.1.1 is
``runs/release_1.1.1_r27_manifest.txt`` (commit ``5cca975``; it marks
``runs/signoff.csv`` as rewritten by ``--record``). Against run r26's views of
both layouts, only the GDS and the three SPEF files differ, by their time
stamps.

What failed or went unchecked
-----------------------------

* Five survivors are left without a test: three adder carries in the trellis
  and branch metrics (draw 3 number 23, draw 5 number 5, and release 1.1's
  draw 5 number 32 after), which need two candidates within a few steps of
  each other on the best path; the pool's record hold path (draw 6 number 3);
  and the beat that meets a drain close at exactly 33 beats (draw 7 number
  107). Draw 8 misses the bar of 26 of 30 with unobservable survivors. None
  of these is in the default draw, which sign-off and CI use.
* No run raises ``test_mode``. The clamps' transparency, the switched clock
  gate and the reset bypass in test mode are exercised only by the scan shift
  test on the final netlist, and the reset synchronizer's bypass branch stays
  uncovered (99.63% of lines, 99.05% of branches on ``5cca975``).
* The five bursts of one carrier and the third record behind a full estimate
  port reach their states through the released RTL's cycle timing. The bench
  checks order and values there, but not that the state was reached; a
  temporary probe showed it for the third record only.
* The exact restart checks count from the first ``clk_core`` edge that
  samples the new level, so they assume that no input changes on a
  ``clk_core`` edge.
* The record of run r26 said that only the vector bursts' records were
  compared. Every burst already carried one of the 26 vectors, so every
  record was compared; the weakness was the size of the set.
* No new test found a fault in the released RTL, so ``tb/pending`` is not
  used.
