Run r28: release 1.2, three fixes laid out afresh
=================================================

Release 1.2 is release 1.1's function, with three faults of the released block
mended, laid out once from the RTL in one flow instead of by ECO. The ``WEAK``
patch of release 1.1 was applied to ``rtl/`` and ``tb/`` (``8ccf0a2``), so the
ECO's patches and scripts are no longer part of the build.

Faults and fixes
----------------

* Buffer allocation (``e59d891``). A start beat took the lowest-numbered buffer
  whose burst was closed, announced and read past word 2, ahead of every empty
  buffer above it, so a new burst went behind a leaving burst and its writes,
  with ``in_ready`` for every carrier, followed the detector's reads. It now
  takes the lowest-numbered empty buffer (``buf_free`` and not ``buf_busy``,
  both registered behind the clamps) and a shared one only when no buffer is
  empty. The new allocation tests in the ``stalls`` run (``5b2163d``) failed on
  ``8ccf0a2`` with 9 errors (``CARRIER_STATE_1`` read 0011 for 0013, 200 beats
  took 1,842 cycles, 4 of 200 beats went in within 3,000 cycles with a record
  waiting) and pass on ``e59d891`` (200 cycles). The workload stays at 530
  cycles a burst.
* Supply taps (``7fc4f5c``). A tap was a 2.2 um square of its strap and admitted
  one TopVia2. Each tap now has a 5.9 um TopMetal1 pad, which admits 3 x 3
  cuts, and the abstract's supply ports are the pads. ``make check-taps``
  (``c9cb7c3``, ``f0ed5af``) reads sign-off's IR-drop report.
* UPF (``970ec71``). The released UPF named ``u_sw`` and ``u_aon/u_seq/isolate``,
  which the flat netlist lacks, and asked for new AND cells. ``flow/bte.upf``
  now names ``u_aon.clamp_enable``, and the hand-off adds the flat netlist's
  switched instances and the 100 clamp instances with ``-instance``.
  ``tests/check_upf.py`` reads it back against the delivered netlist.

The tap check on release 1.0.1's layout, rebuilt from ``e273599`` with
sign-off's ``power`` and ``ir`` checks only and the released abstract, gave 12
misses::

    FAIL VSS tap at 270.640 931.160: 13.21 mA on the workload, 1 TopVia2 on 2.20 x 2.20 um, 16.51 mA a cut at 1.25 times, 29.05 mV across the cuts
    FAIL VSS drop: 13.30 mV in the block and 29.05 mV across the worst tap's cuts, 3.53% of 1.2 V against 1.6%
    FAIL VDD_SW drop: 10.40 mV in the block and 25.12 mV across the worst tap's cuts, 2.96% of 1.2 V against 1.6%

The cut limit is taken as the lower of two readings of the kit's
``DCCURRENTDENSITY AVERAGE 10``: 10 mA a cut, or 10 mA a square micron of the
0.81 um2 cut (8.1 mA). The UPF check on the released file (against release
1.0.1's placed netlist) failed with ``element u_sw matches no instance``,
``isolation signal u_aon/u_seq/isolate matches no net``, ``use_interface_cell
clamp_and asks for new isolation cells`` and ``no -instance``.

The run
-------

The flow ran stage by stage at ``7fc4f5c`` in a fresh clone with an empty
``build/`` at 8 threads (``make FLOW_BUILD=build/flow pdn``, then ``gds
clock-report``). The machine was shared with a rebuild of release 1.0.1 and
two CI runs, and the flow took 3 h 25 min (routing 95 min, the ECO 62 min
against 35 and 19 in run r26). The clone was then moved to ``c9cb7c3`` and
``f0ed5af``, whose changes to ``flow/`` are ``flow/bte.upf`` and
``flow/handoff_upf.py`` only, neither read by a stage (``make -n`` found
nothing to rebuild), and ran ``make signoff-design SIGNOFF_FLAGS=--record
RUN=r28``. Its stage digests are in the clone's ``build/flow/stage_digests.txt``
(route ``7db91fefea62eece``, eco ``917b9a63e306bad9``, final
``a8643f57f6462290``). No whole ``make signoff`` from a clean checkout was run
for release 1.2.

``make signoff-design`` gave::

    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release 1.2: sign-off 0, taps 2, own checks 0, views 2

Sign-off passed in all three modes, the tap check itself passed and the own
checks passed. Two faults of the new checks failed the target: the tap check's
self-test shrank the ``DIRECTION`` line of each supply pin as well as its
ports, and the UPF check counted antenna diodes on 30 switched nets (buffer
status and egress) as loads outside ``PD_SW``. ``f70775e`` mends both (a load
without an output passes nothing on, as in the isolation check). ``make
check-taps`` and ``make handoff`` then ran again at ``f70775e`` on the same
build and passed.

``signoff run signoff/bte.toml --release --out build/signoff/release`` on the
same build gave ``SIGNOFF PASS bte: 30 passed; not applicable: frozen,
rebuilt, levels, faults``.

ECO rounds (``build/flow/eco_timing.txt``)::

    fast min worst -0.018 ns, total negative -0.018 ns before the ECO
    misses {setup 0} {hold 1} {slew 0} {capacitance 3} {sram_clock 0} {port_clock 0} before the ECO
    slow max worst 0.002 ns, total negative 0.000 ns after round 1
    misses {setup 0} {hold 0} {slew 0} {capacitance 0} {sram_clock 0} {port_clock 0} after round 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r26)
     - Release 1.2 (r28)
   * - setup, slow corner
     - +0.040 ns
     - +0.008 ns
   * - hold, fast / typical / slow
     - +0.069 / +0.124 / +0.215 ns
     - +0.011 / +0.077 / +0.144 ns
   * - cells, cell area
     - 55,726, 897,879 um2
     - 55,764, 898,371 um2
   * - power on the workload
     - 70.39 mW
     - 69.95 mW
   * - static IR drop VDD / VDD_SW / VSS
     - 0.52 / 0.86 / 1.116%
     - 0.52 / 0.87 / 1.115% (6.23, 10.40, 13.38 mV)
   * - with the worst tap's cuts
     - not checked (one cut: 0.89 / 2.96 / 3.53% on release 1.0.1)
     - 0.56 / 1.10 / 1.39%
   * - worst tap current, workload
     - 13.2 mA on one cut
     - 13.24 mA on nine cuts, 1.84 mA a cut at 1.25 times
   * - clock slew, port registers
     - 98.6 ps, 0.302 ns
     - 111.6 ps, 0.291 ns
   * - SRAM clock against read registers
     - 0.115 ns
     - 0.098 ns
   * - burst cycles on the workload
     - 530
     - 530
   * - mutants (default draw), coverage
     - 29/30, 20/20; 99.63%, 98.84%
     - 29/30, 20/20; 99.64%, 98.84%

The setup margin of +0.008 ns at the slow corner is small. It passes sign-off,
but any change of the layout must be expected to need repair.

Not done or not checked
-----------------------

* No whole ``make signoff`` from a clean checkout at the final commit.
* The tap check's self-test fails through its current balance (ports of the
  strap's width hold only part of the nodes that sign-off feeds), not through
  the cut count. The cut count failed on release 1.0.1's layout above.
* TopVia2 current is judged against ``DCCURRENTDENSITY`` only; the chip's
  TopMetal2 and its own drop are the chip's.
* Other mutant draws were not repeated on the new RTL.
