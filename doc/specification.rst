Bunyonyi-BTE specification
==========================

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. The channelizer delivers up to six interleaved
carriers on one ingress stream. The bank holds each 512-symbol burst in one of
eight burst buffers, estimates the burst's fractional timing, carrier phase and
metric from its 32-symbol unique word (UW), and streams the burst to the
detector once its estimate is ready, with the estimate record on a second
channel. The hub ASIC holds four banks.

The block is flat, in IHP SG13G2, with a 115 MHz core clock (8.695 ns). The
estimator, the buffers and all twelve SRAMs sit on a switched supply
(``VDD_SW``) that the board drops when the carrier plan leaves the bank idle.
The register port, carrier table, ingress handshake, power sequencer, clamps and
port registers stay on ``VDD``.

Everything seen at the ports and registers is specified in the interface
specification. This document is the plan: arithmetic, pipeline, memories,
internal interfaces, clocking, power, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Job
   * - Register port
     - ``bte_host_port``
     - VDD, ``clk_host``
     - 4-phase request/acknowledge front end and its crossing into ``clk_core``
   * - Register file and carrier table
     - ``bte_regs``
     - VDD
     - configuration, counters, power request and status
   * - Power sequencer
     - ``bte_power_seq``
     - VDD
     - drain, clamp, clock stop, power-down-ready, restart
   * - Ingress handshake
     - ``bte_ingress``
     - VDD
     - skid buffer, carrier and delimiter rules, buffer allocation
   * - Port registers
     - ``bte_out_port``
     - VDD
     - egress and estimate output registers behind the clamps
   * - Clamps
     - ``bte_clamp``
     - VDD
     - one AND (clamp 0) or OR (clamp 1) cell per net leaving ``u_sw``
   * - Buffer pool
     - ``bte_buffer_pool``
     - VDD_SW
     - eight buffers, write port, UW window reads, egress reads and ordering
   * - Estimator
     - ``bte_estimator``
     - VDD_SW
     - sample feed, lanes, collector, branch-metric SRAMs, trellis, picker

The always-on units are instantiated in ``u_aon`` (``bte_aon``) and the switched
units in ``u_sw`` (``bte_sw``). ``u_sw`` contains ``u_pool`` and ``u_est``.

Data format
-----------

One ingress beat carries one symbol as two complex samples at two samples per
symbol. Samples are two's complement, 8 bits per component.

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - Content
   * - 7:0
     - I of sample 2m
   * - 15:8
     - Q of sample 2m
   * - 23:16
     - I of sample 2m+1
   * - 31:24
     - Q of sample 2m+1

Beat m of a burst is word m of its buffer and symbol m of the burst. Sample
index i runs from 0 to 1023 over the burst, so word m holds samples x(2m) and
x(2m+1). The UW is symbols 0 to 31, and the UW window that the estimator reads
is words 0 to 33.

Signal model
------------

The return link uses quaternary CPM with modulation index h = 1/4 and a 2RC
frequency pulse (L = 2). The symbols are a = 2c - 3 for the symbol code c in
0 to 3, so a is one of -3, -1, +1 and +3. Each symbol advances the carrier
phase by a times pi/4, so the phase state takes eight values, s times pi/4 for
s in 0 to 7.

The quaternary signal is the product of two binary CPM components of indices h
and 2h (Laurent decomposition in the product form). Their symbols are the bits
of a = alpha0 + 2 alpha1, where alpha0 is -1 for even c and +1 for odd c, and
alpha1 is -1 for c = 0 and 1 and +1 for c = 2 and 3. For a binary component of
index g, with phase pulse q(t) of the 2RC frequency pulse and T = 1,

* S_g(t) = sin(2 pi g q(t)) / sin(pi g) for 0 <= t < 2,
  S_g(t) = S_g(4 - t) for 2 <= t < 4, and 0 elsewhere,
* the principal pulse is P_g(t) = S_g(t) S_g(t + 1), which is non-zero for
  0 <= t < 3.

The lanes use the two principal pulses of the quaternary signal:

    g0(t) = P_1/4(t) P_1/2(t)

    g1(t) = P_1/4(t) P_1/2(t + 1)

g0 is non-zero for 0 <= t < 3 and g1 for 0 <= t < 2. Their peaks are 0.840
and 0.385, and g1 carries about a sixth of the energy of g0. Symbol n
contributes g0(t - n) with the pseudo-symbol exp(j pi s_n / 4), where s_n is
the state after symbol n, and g1(t - n) with that pseudo-symbol turned by
-alpha1 quarter turns. The mirror term g1(2 - t + n) completes the
decomposition. Its pseudo-symbol is turned by eighth turns, so the lanes omit
it.

The estimator is data-aided. The trellis follows every symbol hypothesis, but a
hypothesis that differs from the UW's symbol pays a fixed penalty. At the right
offset the UW path then collects the whole matched energy, and at a wrong
offset no path does.

Coefficients
------------

Each lane holds two real coefficient tables, ``C0[k][t]`` from g0 and
``C1[k][t]`` from g1, for the 16 fractional timing offsets k (0 to 15) and
the six taps t (0 to 5). Tap t of offset k samples the pulse at

    tau(k, t) = t / 2 + k / 16,

in symbol periods, and the coefficient is round(127 g(tau) / max g), rounded
half away from zero to a signed 8-bit value, where max g is the peak of the
table's own pulse. Taps 4 and 5 of ``C1`` are 0 for every offset. Offset k
matches a burst whose symbols start k/16 of a symbol early. The tables are
generated by ``model/gen_coefficients.py`` into ``rtl/bte_coeff_pkg.sv``, and
the reference model uses the same tables.

Lane arithmetic
---------------

For offset k and UW symbol n (0 to 31), a lane forms two complex matched
outputs over the six samples x(2n) to x(2n+5), which lie in words n to n+2:

    z0(k, n) = sum over t of C0[k][t] x(2n + t)

    z1(k, n) = sum over t of C1[k][t] x(2n + t)

Each product is 8 by 8 bits signed, and the sums are exact (19 bits per
component). The I and Q parts are summed separately.

The branch word holds one complex value w(c) for each symbol hypothesis code c
(0 to 3). The second pulse's term is weighted by 1/8, the energy ratio of g1
to g0 rounded to a power of two, and turned by alpha1 quarter turns of the
hypothesis:

    q(c) = 3 for c = 0 and 1, and q(c) = 1 for c = 2 and 3

    v(c) = z0 + j^q(c) (z1 >>> 3)

The shift acts on each component of z1. The rotation j^q is exact: q = 1
gives (-Q, I) and q = 3 gives (Q, -I). Each component of v is then rounded
and saturated to 8 bits:

    w = sat8((v + 128) >>> 8)

where ``>>>`` is an arithmetic shift and sat8 limits to -128 to 127.
Full-scale input saturates w. Note that w(0) equals w(1) and w(2) equals w(3),
and that w does not depend on the UW.

The 64-bit branch word packs w(c) at bits 16c+7 to 16c (I) and 16c+15 to 16c+8
(Q).

Trellis arithmetic
------------------

Leaving state s under code c leads to state s' = (s + 2c + 5) mod 8, that is,
s plus a. The predecessors of state s' are (s' - 2c + 3) mod 8 for c = 0 to 3.
The branch metric for leaving state s under hypothesis c is the projection
R(s', w(c)) of w(c) on the phase of the destination state s', less a penalty
of 64 when c is not the code u_n of UW symbol n:

    lambda(s, c) = R(s', w(c)) - 64 for c /= u_n, and R(s', w(c)) for c = u_n

.. list-table::
   :header-rows: 1

   * - s'
     - R(s', w)
   * - 0
     - I
   * - 1
     - D(I + Q)
   * - 2
     - Q
   * - 3
     - D(Q - I)
   * - 4
     - -I
   * - 5
     - -D(I + Q)
   * - 6
     - -Q
   * - 7
     - D(I - Q)

where D(x) = (181 x + 128) >>> 8 for the 9-bit sum x, so that D scales by
1/sqrt(2). R lies within plus or minus 181, and lambda within -245 to 181
(9-bit signed). Note that -D(I + Q) is the negation of the rounded value, not
D of the negated sum.

State metrics M are 14-bit signed. One trellis step is

    M_next(s') = max over c of ( M(s' - 2c + 3) + lambda(s' - 2c + 3, c) )

and a tie goes to the lowest c.

Each offset starts with M = 0 in states 0 and 1 and M = -4096 in the six other
states. State 0 is the UW's known starting state and state 1 is that state
rotated by pi/4. Because every symbol changes the state's parity, the two start
states reach all eight final states, so every carrier phase can be reported.
After the first step every state has a predecessor in state 0 or 1. A
candidate from an excluded state is at most -3,915 while one from state 0 or 1
is at least -245, so -4096 never survives a step. The trellis then steps 32
times, once for each UW symbol. A path metric stays within -7,840 (32 times
-245) and 5,792 (32 times 181), so 14-bit metrics never wrap and need no
normalization.

Peak picker
-----------

For each offset k the picker takes the best final metric M_k over the eight
states and its state s_k, with a tie going to the lowest state. The burst's
estimate is the offset k* with the largest M_k, with a tie going to the lowest
offset. The UW's reference final state is

    r = (2 (c_0 + c_1 + ... + c_31)) mod 8

which is the sum of the UW symbols a_n modulo 8. The estimate record is:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``est_timing``
     - k*
   * - ``est_phase``
     - (s_k* - r) mod 8, the carrier rotation in steps of pi/4
   * - ``est_metric``
     - M_k* sign-extended to 16 bits
   * - ``est_flags[0]``
     - 1 when M_k* is less than the signed ``THRESHOLD`` register
   * - ``est_flags[1]``
     - 1 when k* is 0 or 15, so the true peak may lie outside the searched range
   * - ``est_carrier``
     - the burst's carrier tag

The reference model ``model/bte_model.py`` computes this record for a burst
from its 34 UW window words and the UW pattern, bit-exact to the RTL.

On the clean and noisy bursts of ``tests/cases`` (made by
``model/gen_vectors.py`` at an amplitude of 90), ``est_phase`` is the carrier
rotation rounded to the nearest step, and ``est_timing`` equals the true offset
or reads one sixteenth of a symbol late, because the omitted mirror term leaves
the matched filter slightly asymmetric. A clean burst scores about 2,400 and
noise alone about 420.

Estimator pipeline
------------------

``LANES`` correlator lanes (8, see the lane count below) each take one offset
per pass. Lane L works on offset k = 8p + L in pass p, so two passes cover the
16 offsets. In a pass the sample feed broadcasts one complex sample per cycle,
x(2n + t) in cycle t of symbol step n, and every lane multiplies it by its own
two coefficients. A symbol step is therefore six cycles, and a pass is 32 steps
(192 cycles). The feed reads one buffer word per step and keeps a three-word
window with one word of prefetch. The broadcast is registered every two lanes. Each lane pair also registers the
feed's tap and pass counters one cycle ahead of the sample, and its lanes take
their coefficients and the start of each step from these copies, so no control
signal reaches the lanes unregistered.

Each lane hands its branch word for (k, n) to one of two collector chains. Even
offsets go to branch-metric SRAM 0 of the write side and odd offsets to SRAM 1,
at address (k div 2) x 32 + n. Side 0 is ``u_bm[0]`` and ``u_bm[1]``, side 1 is
``u_bm[2]`` and ``u_bm[3]``. A chain carries four lanes' words in six cycles,
so each SRAM takes at most one write a cycle.

The trellis reads the other side, one branch word a cycle, offsets 0 to 15 in
order and symbols 0 to 31 within each. It steps once a cycle and hands each
offset's eight final metrics to the picker from the metric registers, which
hold them during the next offset's first step. That first step starts from the
initial metrics, so each state takes the branch metric of its one predecessor
in state 0 or 1, reached by code (s + 3) div 2 mod 4. The branch metrics are
computed in two pipeline stages ahead of the loop, the first forming I + Q,
Q - I, I - Q, -I and -Q and the second the scaling and the penalty.

In the loop the four candidate sums and all six pairwise comparisons are formed
side by side, and the last select is decoded from the comparisons. A
comparison is the sign of a four-operand sum taken modulo 2^11. This is exact
because all states of one parity share their four predecessors, so their
metrics lie within 426 of each other from the first step on, and the
candidates of one state within 852, well inside the 1,024 that an 11-bit
difference resolves.

Correlation of burst N+1 overlaps the trellis of burst N through the ping-pong.
A correlation is two passes plus fill and drain (448 cycles), and a trellis run
is 512 steps plus pipeline and picking (at most 560 cycles). The sides swap
when both are done, so the estimator delivers one estimate every 560 cycles or
better while it has work.

Bursts are estimated in the order in which their UW windows complete, which
need not be the order of their start beats.

Lane count
----------

The throughput goal is one burst per 560 cycles. Passes take 192 cycles each,
so 6 lanes (three passes, 640 cycles) miss it, 7 lanes also need three passes,
and 8 to 12 lanes need two. ``LANES`` is 8, the fewest lanes that meet the
goal. The first synthesis counted 33,578 cells at 8 lanes, 2,136 of them in
each lane. Six lanes would have given about 29,300, which is nearer the
31,000 placed cells first estimated, but only one burst per 640 cycles. We kept
the goal of 560 cycles, and with it 8 lanes. The first synthesis's cell counts
per unit are in the run records.

Burst buffers
-------------

Each of the eight buffers (``u_buf[0..7]``, 512 words of 32 bits) holds one
burst from its start beat until its last beat has left on egress. A buffer
whose burst is closed and streaming may take a new burst before the old one has
left, but only when no buffer is empty. The new burst's writes then follow the
old burst's reads: a write to word a is allowed only while the old burst's read
pointer is past a + 2, and ingress stalls otherwise. Sharing keeps ingress
moving while the detector drains bursts, so the estimator and not the buffer
pool sets the rate in the six-carrier case (see the review table). A shared
buffer is taken last because the new burst's writes, and with them
``in_ready``, then wait on the detector.

A buffer is single-port. Per cycle it takes one ingress write, one UW window
read for the feed, or one egress read. Ingress writes win, then feed reads. A
read that meets a write at the buffer's pins retries in the next cycle, and the
egress round-robin skips a blocked buffer so that it loses no slot. A write
reaches the SRAM two edges after its command, through a pending register, so
that reads are arbitrated against a registered write. Reads are registered at
the SRAM pins before any logic, and the egress and feed multiplexers follow
the read registers.

A burst's UW window is complete when its 34th beat is written. A burst that
closes with fewer than 34 beats is dropped and its buffer freed at once.

Egress and estimate order
-------------------------

A burst becomes eligible for egress when its estimate is ready and every
earlier burst of its carrier has sent its last beat. Eligible bursts are
announced one at a time on the estimate channel, and the pool offers the next
record only after the previous announced burst's first beat has been taken by
the always-on port registers. These hold a first beat (``out_sob``) until its
record has left on ``est_``. Records therefore leave in ``out_sob`` order and
ahead of their first beats. The port registers hold two first beats at most,
and one more announced burst can have its first beat still in the pool. This
gives the bound on records taken ahead of ``out_sob`` beats in the interface
specification (Estimate and egress).

Among eligible bursts the lowest buffer is announced first. Announced bursts
stream beat by beat in round-robin order, with up to four reads in flight so
that egress sustains one beat a cycle. A burst that is still arriving is
streamed up to its newest beat but one. The newest beat is
held until another beat or a close arrives, so that it can carry the right
``out_eob`` and ``out_trunc``. Carriers of different rates never wait for each
other's ends.

Internal interfaces
-------------------

The always-on side drives the switched side with write and close commands and
reads back buffer status, egress beats and estimate records through clamps.
All signals are on ``clk_core``. Every signal leaving ``u_sw`` comes from a
register that takes the switched domain's synchronous reset, except data fields
whose valid is reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``wr_valid``, ``wr_buffer``, ``wr_data``
     - to ``u_sw``
     - write one beat at the buffer's write pointer
   * - ``wr_first``, ``wr_carrier``
     - to ``u_sw``
     - the beat opens a new burst of this carrier at word 0
   * - ``wr_last``
     - to ``u_sw``
     - the beat closes the burst normally
   * - ``close_valid``, ``close_buffer``
     - to ``u_sw``
     - close the open burst of this buffer as truncated, without data
   * - ``uw_pattern``, ``threshold``
     - to ``u_sw``
     - configuration, static while bursts are in estimation
   * - ``buf_free[7:0]``
     - from ``u_sw``, clamp 0
     - the buffer can take a first beat in this cycle
   * - ``buf_write_ok[7:0]``
     - from ``u_sw``, clamp 0
     - the buffer can take a write of its open burst in this cycle
   * - ``buf_busy[7:0]``
     - from ``u_sw``, clamp 0
     - the buffer holds at least one burst
   * - ``eg_*``
     - from ``u_sw``, clamp 0
     - egress beats, valid/ready, ``eg_ready`` registered in ``u_aon``
   * - ``er_*``
     - from ``u_sw``, clamp 0
     - estimate records, valid/ready, ``er_ready`` registered in ``u_aon``
   * - ``sw_scan_out[7:0]``
     - from ``u_sw``, clamp 0
     - switched scan chain outputs

Rules of the command interface:

* The commands leave ``u_aon`` from registers, one cycle after the ingress
  decision, and the status is registered in ``u_aon`` behind its clamps before
  any use, so that no path runs from one domain's logic through the other's.
* A command that reaches ``u_sw`` in cycle c is reflected in ``buf_free``,
  ``buf_write_ok`` and ``buf_busy`` from cycle c+2, and in the ingress
  decision from cycle c+3. The ingress side therefore masks every buffer that
  has an open burst, and every buffer for which it decided a first write in
  any of the four previous cycles, from its allocation.
* ``wr_valid`` and ``close_valid`` never name the same buffer in one cycle.
* A write never goes past word 511. The ingress side closes a burst that
  receives a 513th beat and drops that beat.
* A close, or a write with ``wr_last``, of a burst with fewer than 34 beats
  drops the burst.
* ``buf_write_ok[b]`` is 1 when buffer b has no older burst still leaving, or
  when that burst's read pointer exceeds the new burst's write pointer by more
  than six. The ingress side sees the bit up to four cycles late and may
  decide one write a cycle meanwhile, so the margin keeps every such write
  behind the older burst's reads.
  ``buf_free[b]`` is 1 when b has no newest burst and either no older burst or
  one whose read pointer is past word 2.
* A burst takes a buffer whose older burst is closed and has been announced
  only when no buffer is empty. An empty buffer has ``buf_free`` set and
  ``buf_busy`` clear and is not masked as above. The newer burst is announced
  only after the older one has been read out completely.
* ``buf_busy[b]`` falls when the last beat is read from the SRAM. Up to four
  beats may then still sit in the egress pipeline, so the sequencer counts
  bursts in flight at the ports instead.
* Every status bit is 0 from the second cycle of ``sw_rst_n`` to the second
  cycle after its release.

Inside ``u_sw``, the pool and the estimator meet on three channels:

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Rule
   * - job
     - ``job_valid``, ``job_ready``, ``job_buffer[2:0]``
     - the oldest burst whose UW window is complete and whose estimation has
       not started; taken when the estimator starts its correlation
   * - feed read
     - ``feed_req``, ``feed_grant``, ``feed_buffer[2:0]``, ``feed_addr[5:0]``,
       ``feed_rvalid``, ``feed_rdata[31:0]``
     - a request is held until granted; data returns with ``feed_rvalid`` in
       request order, three cycles after the grant. At most four words are
       held or requested, and each pass reads words 0 to 33 again
   * - result
     - ``result_valid``, ``result_buffer[2:0]``, ``result_timing``,
       ``result_phase``, ``result_metric[15:0]``, ``result_flags[1:0]``
     - one cycle pulse when a burst's estimate is ready; always accepted

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Role
   * - ``u_sw.u_pool.u_buf[0..7]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8
     - burst buffers
   * - ``u_sw.u_est.u_bm[0..3]``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - branch metrics, ping-pong

Each macro is reached through a wrapper (``bte_sram_512x32``,
``bte_sram_256x64``) whose inner instance is ``u_macro``. ``A_BM`` is tied high
(whole-word writes), ``A_DLY`` is tied high as the datasheet asks, and the BIST
inputs are tied off with ``A_BIST_EN`` low. Every driven pin comes from a
register, and the read data is registered by flops at the pins. At the slow
corner the clock-to-output is 6.4 ns (512x32) and 5.2 ns (256x64) of the
8.695 ns period, so no logic and no long wire may come before the read
register. Inputs need about 0.9 ns of hold at the slow corner, which the flow
meets with one delay cell on each driven pin.

Clocks and resets
-----------------

``clk_core`` (115 MHz) clocks everything except the register port's front end,
which runs on ``clk_host`` (25 MHz, asynchronous). The switched domain's clock
passes one always-on clock gate (``u_aon.u_sw_gate``) that the sequencer
controls, and lanes, trellis and SRAM enables have their own gates inside
``u_sw``. Every clock gate's test enable is ``scan_en``.

``rst_core_n`` and ``rst_host_n`` are asserted asynchronously and released
through reset synchronizers, which ``test_mode`` bypasses so that scan shift
resets nothing. The switched domain has no asynchronous reset. The sequencer's synchronous
reset ``sw_rst_n`` is registered once inside ``u_sw``, by one flop in each of
the pool, the eight buffer states, the estimator, the sample feed, the trellis
and the picker, and every other switched register takes one of these copies.
The domain therefore enters and leaves reset one cycle after ``sw_rst_n``, sees
16 edges of reset in a restart, and leaves reset one cycle before the clamps
are released.

The crossings are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - host request (level)
     - ``clk_core``
     - two-flop synchronizer
   * - held address, write data, write enable
     - ``clk_core``
     - qualified by the synchronized request
   * - core acknowledge (level)
     - ``clk_host``
     - two-flop synchronizer
   * - held read data
     - ``clk_host``
     - qualified by the synchronized acknowledge
   * - ``pwr_good``
     - ``clk_core``
     - two-flop synchronizer

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk_core`` period (8.695 ns) with ``set_false_path -hold``. The held
registers take no reset and load only while no access is in flight, so a reset
on one side never changes data that the other side is sampling.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk_core`` 8.695 ns, ``clk_host`` 40 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``sleep``
     - as ``func``
     - as ``func``, and the sequencer's ``isolate`` register = 1
   * - ``shift``
     - both clocks 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Power domains
-------------

The switched domain (``VDD_SW``) holds ``u_sw``: the buffer pool, the estimator
and all twelve SRAMs. The always-on domain (``VDD``) holds ``u_aon``. The
configuration lives in ``u_aon``, so nothing needs rewriting after power-up.
``flow/bte.upf`` states both domains, their supplies, their power states and
the isolation strategy, whose signal is the clamp enable ``u_aon.clamp_enable``
(below). The netlist is flat, so the hand-off's UPF adds to ``PD_SW`` every
instance that the layout powers from ``VDD_SW``, by name, and maps the strategy
to the 100 clamp instances with the net that each isolates, so that no tool
inserts isolation cells of its own (``flow/handoff_upf.py``).
``tests/check_upf.py`` reads it back against the delivered netlist and fails
on an element, signal or instance that matches nothing, on a switched instance
left out of ``PD_SW`` and on a net that leaves ``PD_SW`` without a listed clamp.

Every net that leaves ``u_sw`` passes a clamp cell in ``u_aon``. The clamp
enable (``clamp_enable``) is the sequencer's ``isolate`` register, gated off by
``test_mode`` so that scan can observe the switched chains. Every always-on register behind a
clamp takes the core reset and loads only when its channel's valid is set, so
an unknown value in ``u_sw`` never reaches an always-on flop or an output.

The sequencer's states and the port-level behaviour of power-down, power-up and
loss of ``pwr_good`` are given in the interface specification.

Floorplan
---------

The core is a 2:1 rectangle with its long edge south. Its size is derived in
``flow/settings.tcl`` and ``flow/floorplan.tcl`` from a utilization of 53%,
counted as the standard-cell area of the scan netlist plus the SRAM area over
the core area, before the clock tree and repair. The SRAMs take 1.01 mm2. The
first full synthesis gave a core of 2,540 by 1,270 um, and the timing fixes
that followed grew it to about 2,630 by 1,315 um (see the run records). The
outline is fixed at RTL freeze.

.. figure:: floorplan.png

   Floorplan of run r29's finished layout, without its routing. Always-on
   cells are cyan, switched cells blue, burst buffers yellow and branch-metric
   SRAMs magenta. The pin groups sit on the south and west edges.

.. list-table::
   :header-rows: 1

   * - Area
     - Place
     - Content
   * - always-on strip
     - south edge, full width, 60.48 um (16 rows)
     - port registers, clamps, buffer status registers, port buffers
   * - always-on west block
     - west edge above the strip, 250 by 450 um
     - register port, register file, sequencer, ingress, reset synchronizers,
       switched clock gate
   * - burst buffers
     - two rows of four above the strip, east of the west block
     - lower row MX with pins up, upper row R0 with pins down, facing a 90 um
       channel that holds the pool's registers and the egress multiplexer
   * - branch-metric SRAMs
     - north edge, pairs inset 200 um from the west and east edges
     - side 0 west, side 1 east, each pair MX below R0 around a 100 um channel
       with its read registers
   * - lanes, trellis and picker
     - the band between the buffer rows and the branch-metric pairs, and
       between and beside the pairs
     - placed by the tool with a target density of 0.6

The west block is larger than the first plan's 180 by 400 um because the
ingress moved into it. In the strip its decision logic was spread along 2.6 mm
of edge and missed setup by 1.4 ns on wire alone. The west block keeps it
compact, next to the register file and the sequencer that it talks to and
within about 300 um of the ingress pins.

Every SRAM has a 20 um halo, lies on the manufacturing grid and is flush with
a row. Rows stop 2.88 um short of the boundary where the two power regions
meet side by side, so that the ``VDD`` and ``VDD_SW`` rails never touch.

Pins follow ``flow/pin_order.csv``. The south edge holds ingress, estimate and
egress, west to east, each bus in ascending bit order, on Metal2 at a 3.84 um
pitch. The ingress group is centred in the gap between the west block and the
buffer rows, where ingress rises to the buffer channel, and the egress group
in the gap east of the rows, where egress descends. The estimate group is
centred on the edge. The west edge holds test, power control, clocks and the
register port, on Metal3 at a 5.04 um pitch, beside the west block.

The power grid uses Metal5 and TopMetal1 only. ``VDD_SW`` covers the switched
region, ``VDD`` the always-on L and ``VSS`` both. Metal5 straps cross every
SRAM's Metal4 supply pins. Each rail has five TopMetal1 taps, which sign-off
takes as the supply sources. Signals route on Metal1 to Metal5.

Budgets
-------

* Register to register at the slow corner: 8.695 ns less 0.26 ns of
  uncertainty leaves 8.435 ns, and a 5% late derate on cells and nets leaves
  about 8.0 ns for clock-to-output, logic, wire and setup. The RTL is written
  for about 5 ns of logic, because placement on this die stretched the first
  netlist's paths by about 1.6 times.
* SRAM reads: after 6.4 ns of clock-to-output (512x32, slow corner) about
  1.3 ns remain, so the read register sits at the macro's pins with no logic
  in front. The SRAM clock must arrive within 0.2 ns of its read flops' clock.
* Ports: ingress has 3.1 ns outside, which leaves about 5.3 ns from the pin to
  its register. Egress and estimate have 3.9 ns outside, which leaves about
  4.5 ns from the last register through clamp and buffer to the pin. Every
  port is registered right behind its pin buffer.
* IR drop: 2% at 1.25 times full-load power is 1.6% at the workload's
  full-load power, since static drop scales with current. The workload is six
  carriers with back-to-back bursts.
* Cells: the first estimate was 31,000 placed cells, and the sign-off ceiling
  of 62,000 is twice that. The finished layout holds 58,591, counted below.

The cell count is that of run r29's final netlist (commit ``7b1ed3c``), taken
by master and by the name prefix that each flow step gives its cells
(``flow/count_cells.py``). Tie cells, the clock tree, antenna diodes and all
buffers are placed cells and count.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic gates, with the clamps and 13 clock gates
     - 34,627
   * - flops, every one a scan flop
     - 5,976
   * - tie cells
     - 6,888
   * - clock tree buffers
     - 1,424
   * - repair buffers
     - 4,752
   * - hold buffers
     - 1,556
   * - port buffers
     - 176
   * - antenna diodes at the SRAMs
     - 2,842
   * - other antenna diodes
     - 350
   * - total (913,886 um2)
     - 58,591

* Logic and flops (40,603) are run r29's synthesized netlist less its 1,350
  ABC buffers and 2 ties. They were 33,578 at the first synthesis, and the RTL
  changes made since are described in the run records.
* 5,174 tie-high cells hold the reset pins of the flops that take no reset
  high, 2 hold constant flop inputs, and 1,712 set the SRAMs' ``A_BM``,
  ``A_DLY`` and BIST inputs.
* The clock tree counts every buffer that the tree builder and the flow's
  clock steps insert (names ``clkbuf_``, ``clkroot``, ``clkpad``, ``clkport``,
  ``clksram_``, ``clksplit_``, ``clkgate_``, ``clkspan_``, ``clktrim`` and
  ``clktrunk``).
* Repair buffers are 4,748 from design and timing repair (fanout, wire, slew,
  capacitance and rebuffering) and 4 that the ECO put beside weak drivers.
  Hold buffers are the delay cells of hold repair, and port buffers the input
  and output buffers.
* Antenna diodes at the SRAMs are the flow's diodes in front of the SRAM
  inputs and beside the gates that SRAM outputs drive (2,760 from the route
  stage, 82 from the ECO). The other antenna diodes are the router's antenna
  repair and the antenna ECO's 5 diodes from the GDS check.
* Fill is counted apart. 111,228 fill cells (1,190,535 um2) close the rows,
  and no tap or decap cells are placed.

Test
----

Full scan with ten chains, each inside one domain and one clock: chains 0 to 7
in the switched domain, chain 8 in the always-on ``clk_core`` logic and chain 9
on ``clk_host``. The scan ports stand in the RTL with their outputs tied low
until the flow stitches the chains. The switched chains' outputs pass clamps.
No chain ends on a synchronizer's first stage.

Testbench
---------

The top-level testbench ``bte_tb`` drives every port from the interface
specification and checks every output against a model of it. Each run is one
``+test=`` value of ``design.json``. Every run checks the following throughout:

* Every estimate record taken on ``est_`` is compared field by field with the
  reference model's record for the vector that its burst carried, with
  ``est_flags[0]`` recomputed from the ``THRESHOLD`` in force. Every burst
  that opens carries a vector, so a record without one fails the run.
* Every ``out_`` beat is compared with the word written, in order, with
  ``out_sob``, ``out_eob`` and ``out_trunc`` where the ingress rules put them,
  and records leave in the order of the ``out_sob`` beats.
* Valid signals hold their fields until taken, ``pwr_dn_ready`` excludes
  ``in_ready``, ``est_valid`` and ``out_valid``, and nothing moves for 6,000
  cycles with bursts in flight only where a test allows it.
* ``in_ready`` rises exactly 22 cycles after the first ``clk_core`` edge that
  samples ``rst_core_n`` high with ``pwr_good`` high, exactly 20 cycles after
  the first edge that samples ``pwr_good`` high after a reset with the rail
  low, and exactly 18 cycles after ``pwr_dn_ready`` falls. When the 22-cycle
  and the 20-cycle rule both apply, ``in_ready`` rises at the later of the two.
  ``pwr_dn_ready`` falls exactly 2 cycles after the first edge that samples
  ``pwr_good`` high after a rail cycle with ``power_on`` at 1. These follow from the two-flop
  synchronizers, one edge into ``RESTART`` and its 18 cycles.
* The host monitor checks the four-phase handshake and that ``host_rdata``
  changes only with a new ``host_ack``.
* At idle points the counters, ``STATUS``, ``BUFFER_STATUS`` and
  ``CARRIER_STATE_c`` are read and compared with the model, and
  ``CARRIER_STATE_c`` must read 0 for a carrier with no open burst.

Each run ends with a line that counts the records checked and the vectors they
came from.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Traffic and checks of its own
   * - ``workload``
     - Six carriers in aligned slots, 30 whole bursts with ``in_valid`` held
       high. Prints ``FIGURE burst_cycles`` (mean interval between records,
       at most 560) and gives the activity for power.
   * - ``single``
     - One carrier at full rate, then eight closed bursts that must stream one
       beat a cycle. Then every vector once, on carriers 0 to 5 in turn with
       lengths from the UW window to 512 beats, the vectors of three other UW
       patterns (``UW_0`` to ``UW_3`` written while ``BUFFER_STATUS`` is 0),
       and ``THRESHOLD`` at the metric less one, the metric and the metric
       plus one for the smallest, median and largest metric of the set.
   * - ``staggered``
     - Six carriers in staggered slots with short and whole bursts.
   * - ``slow_fast``
     - A slow carrier must not hold back a fast one's bursts.
   * - ``stalls``
     - Random ``est_ready`` and ``out_ready``, long stalls of each, eight
       buffers held so that a ninth start waits, every buffer reused behind a
       slow detector, five bursts of one carrier behind a stalled egress, a
       third record behind a full estimate port, and open bursts streamed
       while they are open. After a reset for each case, a 200-beat burst of
       carrier 1 that starts while a burst leaves buffer 0 slowly, with
       ``out_ready`` high one cycle in ten or with its record held on
       ``est_``, must open in buffer 1 (``CARRIER_STATE_1`` 0x0013,
       ``BUFFER_STATUS`` 0x0003) and go in within 260 cycles. With every
       buffer held, two start beats must take buffers 1 and 2, the lowest
       buffers whose bursts are leaving.
   * - ``malformed``
     - Short and long bursts, unknown and disabled carriers, beats with no
       open burst, start beats on open bursts (short bursts of every carrier
       closed by a start), enable cleared on an open burst, then a power-down.
   * - ``core_reset``
     - ``rst_core_n`` in mid-traffic with an access waiting, every register
       after it, an access in the first host cycle after it, and 31 short
       resets swept across the acknowledge of a ``THRESHOLD`` write: a write
       completed before the reset must not be carried out again.
   * - ``host_reset``
     - ``rst_host_n`` at four points of a ``DRAIN_LIMIT`` write, as a short
       pulse and over several host cycles, each followed by an access in the
       first host cycle after it.
   * - ``power``
     - Drain with traffic and a drain limit of 0x40, power-up before and
       after ``pwr_good`` returns, a request in the cycle after
       ``pwr_dn_ready``, ``power_on`` back to 1 in ``DRAIN``, drain limits of
       3 and 0x100 with the close within 16 cycles of limit x 16, loss of
       ``pwr_good`` in a drain, in mid-traffic at three points and with
       records waiting on ``est_`` (no record may show after it).
   * - ``registers``
     - Reset values with the rail low, read-write patterns, writes to
       read-only and unmapped addresses, every counter's event, clear,
       clear and read in the cycle of an event and saturation, enables
       cleared against beats and set against starts, every enable cleared
       together with open bursts on the carriers below a streaming one, and
       ``CARRIER_STATE`` with open bursts.
   * - ``random``
     - Mixed traffic from seven sources with random lengths, gaps, tags,
       readies and thresholds, with counters and ``STATUS`` read during it.
       Runs with seeds 1 and 2.

Release 1.1's testbench adds the ``WEAK`` counter to the ``registers`` run
(event, clear, read and clear in the cycle of an event) and a saturation run
on the RTL alone, through a wrapper that presets the counter.
