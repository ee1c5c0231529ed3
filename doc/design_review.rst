Design review
=============

The plan was reviewed in two rounds, from the requirements and the plan alone,
and each finding below is given with its failing case. The second round
(S1 to S5) came after the fixes of the first. The last column names the bench
run (``+test=...``), own script or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six aligned carriers end their bursts together. With whole-burst egress
       only two buffers are free at the next slot, and the rate falls to about
       850 cycles a burst.
     - serious
     - Egress streams a burst once its estimate is ready and follows its
       write pointer. A start beat that finds no buffer waits for one
       (interface specification, Ingress rules).
     - ``workload`` (``burst_cycles``), ``staggered``
   * - R2
     - A slow carrier is estimated first and a fast carrier's complete bursts
       queue behind it in estimate order, fill the buffers and stop ingress.
     - serious
     - Nothing waits for a burst's end. Each buffer keeps its own record,
       sent ahead of its first beat.
     - ``slow_fast``
   * - R3
     - Clearing a carrier's enable with its burst open leaves the buffer held
       for ever, so a power-down never completes.
     - serious
     - Clearing an enable closes the open burst as truncated, and the drain
       has a programmable limit.
     - ``malformed``
   * - R4
     - ``pwr_good`` falls and always-on registers capture unknowns from
       ``u_sw`` before the synchronized clamp closes.
     - serious
     - Clamps within three cycles of the sampling edge, always-on burst state
       and port registers cleared, lost bursts counted, and ``pwr_good`` must
       fall 100 ns before the rail leaves its range.
     - ``power``, four-state power-cycle script
   * - R5
     - A power-up request just after ``pwr_dn_ready`` restarts the domain on a
       falling rail.
     - serious
     - ``pwr_dn_ready`` stays high until the restart, which needs
       ``pwr_good`` seen low and then high. After ``rst_core_n`` it needs
       ``pwr_good`` high only, and a drop that the reset meets ends as a loss of
       ``pwr_good``.
     - ``power``
   * - R6
     - After power-up the picker and SRAM read registers hold unknowns that
       the clamps pass to always-on port registers.
     - serious
     - Always-on registers behind clamps load only on their channel's valid,
       and every ``u_sw`` register driving a valid or status net has the
       synchronous reset.
     - four-state power-cycle script on the final netlist
   * - R7
     - The rule "nearest 31,000 cells" picks 7 lanes (three passes) or adds
       lanes that gain nothing.
     - serious
     - ``LANES`` is 6 or 8 to 12. 8 is chosen, the fewest that meet
       560 cycles.
     - first synthesis cell counts in the run records
   * - R8
     - Modulo metrics narrower than 14 bits wrap across offsets, so a strong
       offset can lose to a weak one.
     - moderate
     - 14-bit signed metrics from zero, with no wrap and no normalization.
     - strong-UW vector in every run that checks records
   * - R9
     - A host or core reset clears held crossing data while the other side
       samples it.
     - moderate
     - Held registers take no reset and load only while no access is in
       flight.
     - ``core_reset``, ``host_reset``
   * - R10
     - In shift, a 0 passing a reset synchronizer clears the always-on flops,
       and local clock gates stop their chain segments.
     - moderate
     - Reset synchronizers bypassed in ``test_mode``, every clock gate's test
       enable from ``scan_en``.
     - scan shift simulation of the final netlist
   * - R11
     - Six carriers with long bursts give one estimate per about 567 cycles,
       so the figure measures the ingress and not the design.
     - moderate
     - The figure is taken with ``in_valid`` held high and the detector
       always ready.
     - ``workload``
   * - R12
     - The fanout limit of 8 leaves no shared clock leaf for an SRAM, the read
       path keeps only about 1.3 ns, and the inputs need hold.
     - moderate
     - SRAM clock within 0.2 ns of its read flops, reported per SRAM, and one
       delay cell per driven pin counted in the budget.
     - placed and routed timing, per-SRAM skew report
   * - R13
     - The lane band alone would hold the lanes at 67% density.
     - moderate
     - Lanes also use the area between and beside the branch-metric pairs.
     - first placement's density map and layout picture
   * - S1
     - With ``out_ready`` held low, two bursts of one carrier are both
       announced and then interleave on ``out_`` under one tag, so the
       detector cannot separate them.
     - serious
     - A burst is eligible only when every earlier burst of its carrier has
       sent its last beat, and records leave one at a time in ``out_sob``
       order.
     - ``stalls``
   * - S2
     - In the six-carrier case only two buffers are free at each slot start,
       the sixth start beat blocks ingress, and the rate settles near 600
       cycles a burst.
     - serious
     - When no buffer is empty, a buffer whose burst is closed and streaming
       takes the next burst, with the new writes held behind the old burst's
       read pointer.
     - ``workload`` (``burst_cycles``)
   * - S3
     - Egress catches up with an open burst, then the burst is closed as
       truncated with no stored beat left to carry ``out_eob``.
     - serious
     - The newest beat of an open burst is held back until another beat or a
       close arrives, and ``out_trunc`` marks a truncated last beat.
     - ``malformed``
   * - S4
     - Starting every offset from state 0 alone reaches only even final
       states, so half the carrier phases cannot be reported.
     - serious
     - Each offset starts with metric 0 in states 0 and 1, so both parities
       survive and ``est_phase`` takes all eight values.
     - rotated vectors (all eight phases) in every run that checks records
   * - S5
     - Software writes the power-up request after ``pwr_good`` has risen, and
       the domain never starts.
     - serious
     - The sequencer records that ``pwr_good`` was low and serves the request
       whenever that record is set and ``pwr_good`` is high.
     - ``power``
