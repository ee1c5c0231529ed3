Run r26: releases 1.0.1 and 1.1 in one make signoff
====================================================

Run r25 signed off release 1.1's ECO, but its steps after release 1.0.1 ran by
hand after two faults of the Makefile (``53df687``, ``a29ce2a``). Run r26 is
the whole target at ``2df9ac4``, which holds both fixes and no other change to
RTL, flow, constraints or configuration.

The run
-------

We cloned ``2df9ac4`` beside the project checkout, with an empty ``build/``,
compared the lock (``LOCK PASS``) and ran::

    make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 RUN=r26

It ended after 2 h 31 min with exit 0::

    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bte_weak: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: release 1.0.1 exit 0, release 1.1 exit 0

The base flow took 81 minutes (routing 35, the flow's ECO 19). Release 1.0.1's
sign-off, own checks and hand-off views then ran beside the release 1.1 ECO
(``weak`` 9.8 minutes, ``weak_repair`` 7.3, the flow's ECO 0.5, finishing,
GDS and clock report 2), and release 1.1's sign-off followed in 31 minutes,
most of it DRC.

Every stage repeated runs r24 and r25, on another machine of the same kind.
``build/flow/stage_digests.txt`` and ``build/weak/flow/stage_digests.txt``:

::

    floorplan odb 9904349bc796c48d def 460f927be38f4a35
    scan      odb 908dbf5b507f1889 def a156a90dce39b4b3
    pdn       odb c70aad580a4bcb14 def 358082da89a58a81
    place     odb b288a2555121848a def 2c9332d572069a32
    detail    odb a279e96ff7157960 def b1425254f62d3bfe
    cts       odb a04dccf147709f24 def 55855d8d448b9691
    route     odb cd45b6814837f20b def ba98a3ae73e908ee
    eco       odb 16a53585e331b76d def 347e12937e0b0ec2
    final     odb b46903c904799d19 def 71403ccad2aff1dc

    weak route odb a9894346c65a5b75 def 44bb168575f97423
    weak eco   odb a9894346c65a5b75 def 44bb168575f97423
    weak final odb 888c24e2690026fc def d1f0113d31cfe455

So the ECO's logs, placement, leaves and repair are run r25's (its record
gives them): 114 cells placed with every start cell locked (total
displacement 3,476.7 um), three new leaf buffers, chain 8 of 796 flops, 16
repair buffers, and no round of the flow's ECO.

Results
-------

``--record`` wrote the same ``runs/signoff.csv`` as run r25, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0.1
     - Release 1.1
   * - setup, slow / typical / fast (ns)
     - +0.117 / +2.083 / +3.029
     - +0.040 / +2.103 / +3.040
   * - hold, fast / typical / slow (ns)
     - +0.069 / +0.124 / +0.215
     - +0.069 / +0.124 / +0.215
   * - cells, cell area (um2)
     - 55,593, 895,642
     - 55,726, 897,879
   * - power on the workload (mW)
     - 70.34
     - 70.39
   * - static IR drop, VDD / VDD_SW / VSS
     - 0.521 / 0.866 / 1.107%
     - 0.522 / 0.865 / 1.116%
   * - clock slew, typical (ps)
     - 98.6
     - 98.6
   * - port registers from the mean (ns)
     - 0.302
     - 0.302
   * - wire length (m)
     - 3.436
     - 3.455
   * - frozen: cells added, removed, resized, moved
     - n/a
     - 133, 0, 0, 0 (goals 258, 0, 0, 0)
   * - frozen: nets routed again
     - n/a
     - 253 (goal 516)

Release 1.1's worst setup path is the patch's own, from ``weak_event``
through the counter's next value to ``held_rdata[10]``. The frozen check
found no change of ports, pins, pin order, outline or placement, and 21
changes of the clock tree, all excepted (18 new sinks, three leaf buffers).

The own checks passed on both final netlists:

::

    PASS isolation: 0 unclamped nets leave u_sw, ... (build/weak/flow/final.v)
    PASS xsim_power power_down: burst 2 after power-up matches the reference, no X on 842 always-on bits ...
    PASS scan_shift: 10 chains of 45 to 796 flops shift 896 bits through exactly their traced length
    PASS sram_skew: 0 faults, 0 of 24 rows over 0.200 ns, worst 0.115 ns, 12 SRAMs
    PASS abstract: 0 faults, 3 supply pins with 15 taps, 178 signal pins against 178 ports of bte, ...

Release 1.0.1's gave the same lines with 824 always-on bits and 878 scan bits
through chains of 45 to 778 flops.

The release bars then ran on the same build, each in its own folder:

::

    signoff run signoff/bte.toml --release --out build/signoff/release-1.0.1
    SIGNOFF PASS bte: 30 passed; not applicable: frozen, rebuilt, levels, faults      (9 min 40 s)
    signoff run signoff/bte_weak.toml --release --out build/signoff/release-1.1
    SIGNOFF PASS bte_weak: 31 passed; not applicable: rebuilt, levels, faults         (10 min 19 s)

Goals passed 2 of 2 and 7 of 7, and the record 16 of 16 in both.

Hand-off
--------

The manifests are ``runs/release_1.0.1_r26_manifest.txt`` and
``runs/release_1.1_r26_manifest.txt`` (commit ``2df9ac4``, tree clean). Against
run r25's views, every file has the same size and digest except the GDS and
the three SPEF files, whose sizes match and which carry the time of writing
(the GDS library header and the SPEF ``*DATE`` line). The README names
these manifests in place of r25's.

What failed or went unchecked
-----------------------------

* Nothing failed. The target runs release 1.1's sign-off only after release
  1.0.1's has ended, so it waits about 15 minutes that the two could share.
* The weaknesses of run r25's record stand: the setup margin of +0.040 ns on
  the patch's path, a new leaf buffer with one load, the hold repair's
  RSZ-0064 under its own margin, and the unchecked items of the integration
  notes.
* The run was not repeated at another thread count.
* Mutant draws other than the default were run again on ``2df9ac4`` with
  ``--only design,bench,mutants``: ``--seed 2`` caught 27 of 30 and 15 of
  20 (8 survivors), ``--seed 3`` 28 and 20 (2), ``--seed 4`` 28 and 20 (2,
  where run r25's record counts 3). The survivors lie in release 1.0's RTL:
  ingress table fields that leave a non-zero ``CARRIER_STATE`` word after a
  burst closes, a collector stage that acts only under a stall in mid-write,
  the acknowledge and ``pwr_good`` synchronizers after a reset, a coefficient
  compare and a trellis bit (the bench checks estimate records only for the
  vector bursts), the estimator's write-side reset, the isolate step, a clock
  gate's clock and ``test_mode`` at a clamp. No test answers them yet; the
  bench's 12 runs take 2.9 s, so there is room for the checks.
