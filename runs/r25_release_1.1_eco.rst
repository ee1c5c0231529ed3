Release 1.1: the WEAK counter by ECO
====================================

Release 1.1 adds the counter ``WEAK`` at 0x16 (interface specification,
Registers). Release 1.0's RTL and scripts are unchanged apart from the fix of
the released flow in ``be3d9a8`` (run r24's record), so ``make`` rebuilds
release 1.0's layout, and the change is a patch and an ECO on that layout.

The patch
---------

``eco/weak_rtl.patch`` registers the event beside ``record_event`` in the
output port (``weak_event``, a record taken with ``est_flags[0]`` set) and
adds the counter to ``bte_regs`` with its own clear strobe and read. A first
version grew the counter array to seven elements. Its synthesis renamed every
counter register: the array flattens with element 0 at the top bits, so the
new element took ``counter[0..15]`` and the 96 old bits moved up by 16. The
counter therefore stands beside the array, and the patched synthesis has
exactly 18 registers more than release 1.0's, with every old register name
kept (41,923 cells against 41,794).

``eco/weak_tb.patch`` adds the testbench's ``WEAK`` test (written from the
interface specification): the count of flagged records against the vectors'
flags at three thresholds, the unmapped neighbours, a clear and a read swept
across the cycle of a record, power-down and power-up, and first-cycle
accesses after ``rst_host_n`` and ``rst_core_n``. The sign-off command takes
twelve bench runs at most, so the test runs inside the ``registers`` run.
Saturation needs 65,535 records, so a wrapper of the bench on the RTL presets
the counter to 0xFFF9 (``make weak-saturation``, in CI); the sign-off
command's benches may not reach inside the design, and without the wrapper
the run fails. On the unpatched RTL the new test fails (first error ``WEAK at
the median metric: register 0x16 read 0000, expected 000b``). Three hand
mutants of ``bte_regs`` fail it too: no saturation (``WEAK saturated:
register 0x16 read 0005, expected ffff``), a clear that loses the event, and a
read of the counter instead of its next value (both ``cleared with a record
taken 5 (6) cycles into the access returned 0, then read 0``). The default
draw of the sign-off command's mutants has one mutant in the patch (the
clear's address compare), which the ``registers`` run catches. Three other
draws (``--seed`` 2, 3 and 4) passed the bars but left 8, 2 and 3 survivors,
none in the patch: the first stage of two synchronizers left without reset,
fields of the ingress table (four), a trellis bit, the estimator's write-side
reset, a collector stage, a coefficient compare, ``test_mode`` at a clamp's
enable, a clock gate's clock and the sequencer's isolate step. They lie in
release 1.0's RTL and were not answered with tests in this release.

The ECO
-------

``flow/weak_patch.py`` compared the patched synthesis with release 1.0's final
netlist and found 18 new registers and 16 changed nets, the bits of
``u_aon.read_data``. Copying the changed nets' cones would have rebuilt the
whole read multiplexer (446 cells), so the read path takes one
``sg13g2_a21o_1`` per bit after release 1.0's multiplexer, which reads 0 at
0x16, with a two-cell decode of the address. The registers' data cones are
78 cells of the patched synthesis. ``flow/weak.tcl`` then added the 114
cells, legalized them with every start cell locked, hung the registers on the
always-on tree, stitched them into chain 8, routed the changed nets and
extracted. ``flow/weak_repair.tcl`` repaired the patch alone.

Trials on run r21's layout
--------------------------

The ECO was developed on r21's final database (4 threads). What went wrong on
the way:

* Cells started at the mean place of all cells on their nets spread over
  1,800 um, since the event's cone pulled the counter towards the output port.
  They now start at their unit's cells (112 cells of ``u_regs`` within
  105 x 113 um, the 2 of ``u_out`` beside the port).
* Registers hung on leaves chosen before legalization ended on leaves of up
  to 218 um after it, and the flow's ECO then cut 7 leaves and split 3 clock
  buffers, which changes the start design's tree. Leaves are now chosen after
  legalization, within 120 um (four fifths of the flow's 150 um cut).
* Repair on global-route parasitics read hold 0.58 ns low on start paths (146
  endpoints), because the global route reads the clock late.
* With the start cells dont_touch, ``insert_buffer`` stops with RSZ-3006 at a
  dont_touch load, which the flow's clock trims use. The repair now holds the
  start design's nets instead and gives any start cell that the resizer sizes
  its own cell back.

The trial's repair found 25 setup endpoints (worst -1.284 ns), 9 slew and 2
capacitance misses on the event's 1.8 mm net, and left none after 16 buffers
(setup +0.037 ns at the slow corner on the flow's extraction). The flow's ECO
then found nothing to do. ``signoff run`` with the trial's files passed 30
checks, DRC and LVS among them, and failed only ``record``, which had no row
for the configuration yet; ``frozen`` passed with the 18 new sinks and 3 new leaf
buffers excepted: cells added 133, removed 0, resized 0, moved 0, nets
routed again 247.

Run r25
-------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 RUN=r25`` ran in a fresh
clone of ``f33e00c`` beside the project checkout (lock compared), with an
empty ``build/``. Release 1.0's rebuild repeated run r24 exactly: every
stage's database matches, up to ``eco.odb`` (``16a53585e331b76d``) and
``final.odb`` (``b46903c904799d19``). ``build/flow/stage_digests.txt``:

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

Release 1.0.1, the rebuilt layout, was signed off with ``signoff/bte.toml``
in the same target (``make signoff-1.0``): ``SIGNOFF PASS bte: 29 passed``,
the own checks passed and the hand-off views were written (their manifest,
``runs/release_1.0.1_r25_manifest.txt``, names commit ``53df687``, since the
clone was brought up to it before that step; the views come from the layout
built at ``f33e00c``).

The ECO part of the target stopped at once. The rule for the patched
synthesis called a sub-make with ``FLOW_BUILD=build/weak/synth``, which found
the same rule again for its own ``synth.v`` and asked for the sources under
``build/weak/src`` twice over::

    make[3]: *** No rule to make target 'build/weak/src/build/weak/src/rtl/bte_pkg.sv', needed by 'build/weak/src/design.json'.  Stop.

The target therefore ended with exit 2 after 1 h 51 min. ``53df687`` runs
Yosys directly, and the rest of release 1.1 was run by hand in the same clone
at that commit, on r25's build: ``make weak``, ``make stage-digests`` of the
patched stages, and ``make signoff-1.1 SIGNOFF_FLAGS=--record RUN=r25``. Its
hand-off step stopped in ``flow/handoff.tcl``, which reads the power taps
beside the database (``couldn't open "build/weak/flow/power_sources.toml"``);
``a29ce2a`` copies them into the ECO's folder, and the hand-off was run again
after the same copy by hand. Release 1.1 is therefore signed off on r25's
build, but not yet by one ``make signoff``.

The ECO on r25's layout
-----------------------

``flow/weak.tcl`` removed 113,021 fill cells and added 114 cells, legalized
with every start cell locked (total displacement 3,476.7 um, at most
98.7 um). The 112 cells of ``u_regs`` lie within x 147.6 to 252.7 um and
y 342.1 to 455.5 um, beside the register block in the west block, and the two
of ``u_out`` beside the output port. Two registers took existing leaves
(``clkspan_54500``, 2 loads, and ``clknet_leaf_51_clk_core_regs``, 8 loads);
the other 16 hang on three new leaf buffers from the parents of nearby leaves,
with 8, 7 and 1 loads over 96.3, 58.4 and 26.7 um. The 18 registers sit in
chain 8 between ``u_aon.u_regs.counter[66]`` and ``counter[42]``, which now
has 796 flops; 153 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Flow's extraction, slow corner
     - Before the repair
     - After the repair
   * - setup (ns), endpoints missed
     - -1.387, 28
     - +0.040, 0
   * - hold, fast corner (ns)
     - +0.069
     - +0.069
   * - slew, capacitance misses
     - 9, 2
     - 0, 0

The repair's ``repair_design`` inserted 16 buffers on 9 nets of the patch
(the event's net among them) and sized 2 cells, which were start cells and got
their own cells back. After it no setup endpoint missed on the estimates, and
the hold repair found 9 endpoints under its 0.08 ns margin that it could not
mend with the start nets held (RSZ-0064); at extraction hold was +0.069 ns,
as before the patch. The flow's ECO then found no miss
of any class (``ECO not needed``), so its clock trims did not run.
``build/weak/flow/stage_digests.txt``: route and eco ``a9894346c65a5b75``
(DEF ``44bb168575f97423``), final ``888c24e2690026fc`` (DEF
``d1f0113d31cfe455``).

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 170 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1736 s
    SIGNOFF PASS bte_weak: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r25)
     - Release 1.1 (r25)
   * - setup, slow corner (ns)
     - +0.117 (trellis loop)
     - +0.040 (``weak_event`` to ``held_rdata[10]``)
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
     - 0.52 / 0.87 / 1.107%
     - 0.52 / 0.86 / 1.116%
   * - clock slew, typical (ps)
     - 98.6
     - 98.6
   * - port registers from the mean (ns)
     - 0.302
     - 0.302
   * - frozen: cells added, removed, resized, moved
     - n/a
     - 133, 0, 0, 0 (goals 258, 0, 0, 0)
   * - frozen: nets routed again
     - n/a
     - 253 (goal 516)

The frozen check found no change of ports, pins, pin order, outline or start
placement, and 21 clock-tree changes, all excepted: the 18 new sinks and the
three new leaf buffers. The own checks on release 1.1's final netlist passed:
isolation (0 unclamped nets), four-state reset, four-state power-down and loss
of ``pwr_good`` (842 always-on bits), scan shift of 896 bits through ten
chains of 45 to 796 flops, and SRAM clocks within 0.115 ns. The hand-off
views passed the abstract check (178 signal pins, 15 taps) and its self-test;
their manifest is ``runs/release_1.1_r25_manifest.txt``. ``runs/signoff.csv``
holds both releases' records from this run.

The release bars were then run on the same build, each in its own folder:
``signoff run signoff/bte.toml --release`` gave ``SIGNOFF PASS bte: 30
passed`` (goals 2 of 2, record 16 of 16) and ``signoff run
signoff/bte_weak.toml --release`` gave ``SIGNOFF PASS bte_weak: 31 passed``
(goals 7 of 7, record 16 of 16).

What failed or went unchecked
-----------------------------

* The single ``make signoff`` stopped at the patched synthesis (above);
  release 1.1's steps ran by hand on the same build, so the release still
  needs one whole run from a clean checkout.
* The new worst setup path is the patch's own, +0.040 ns at the slow corner
  from ``weak_event`` through the counter's next value and the read term to
  ``held_rdata``; the trellis loop keeps +0.117 ns.
* The greedy choice of leaves gave one new leaf buffer a single load.
* The read path does not take the patched synthesis's multiplexer cells
  (above); equivalence with the patched synthesis passed.
* The manifests mark ``runs/signoff.csv`` as differing from the commit, which
  the run's ``--record`` had rewritten.
