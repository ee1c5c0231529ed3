Runs
====

Each row is one run of the flow on the whole block, at the commit named. Up to
run r09, slack is at the slow corner with placement parasitics, 5% derates and
0.26 ns of setup uncertainty, before the clock tree (ideal clocks); r07 and r09
give it after the tree, with propagated clocks. From r10 on, slack is the
routed one, extracted with the kit's rules (slow corner at 1.12 times the
capacitance); r12's and later ones come from the sign-off run. Hold is the worse of the fast
and slow corners. Overflow is global routing's. The DRC count is the sign-off
KLayout decks' markers. Each run's record (``rNN_*.rst``) gives the tool's own
lines, the diagnosis and the fix that followed. ``signoff.csv`` holds the
figures of the latest whole sign-off run at the committed flow, written by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
     - Record
   * - r01
     - ``888b52f``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 33,578
     - 579,685
     - n/a
     - first synthesis and the lane count
   * - r02
     - ``888b52f``
     - detailed placement
     - -5.260
     - -1,832.9
     - +0.031
     - 9,324
     - not run
     - 45,209
     - about 650,000
     - 52.9%
     - first placement
   * - r03
     - ``76ae125``
     - detailed placement
     - -1.440
     - -161.7
     - +0.033
     - not read
     - not run
     - not counted
     - 794,223 before repair
     - 52.1%
     - timing fixes in the RTL
   * - r04
     - ``443a3c1``
     - detailed placement
     - -0.865
     - -61.9
     - +0.030
     - not read
     - not run
     - not counted
     - not counted
     - 52.1%
     - ingress in the west block
   * - r05
     - ``443a3c1``
     - detailed placement
     - -0.605
     - -3.58
     - +0.030
     - not read
     - not run
     - 52,914
     - 847,938
     - 52.1%
     - west block scaled as one cloud
   * - r06
     - ``943e576``
     - detailed placement
     - -0.040
     - -0.040
     - +0.033
     - not read
     - not run
     - 52,925
     - 848,161
     - 52.1%
     - repair after legalization
   * - r07
     - ``943e576``
     - global route (failed)
     - -0.256 after the tree
     - -0.402
     - +0.021
     - 7,898
     - not run
     - not counted
     - not counted
     - 52.1%
     - first clock tree and global route
   * - r08
     - ``1ac10d3``
     - detailed placement
     - +0.008
     - 0.000
     - +0.033
     - 0
     - not run
     - not counted
     - not counted
     - 52.1%
     - west block spread by rank
   * - r09
     - ``95a0a24``
     - global route
     - +0.002 after the tree
     - 0.000
     - +0.030
     - 0
     - not run
     - not counted
     - not counted
     - 52.1%
     - clock tree on the closed placement
   * - r10
     - trial, see record
     - GDS and sign-off
     - not valid (161 clock nets unannotated)
     - not valid
     - not valid
     - 0
     - 45 (NW.b)
     - not counted
     - not counted
     - 52.1%
     - first routed trial
   * - r11
     - ``80db7e0``
     - detailed route, ECO trial
     - -2.768 routed; -1.692 after one ECO round
     - -32.577
     - -0.124
     - 0
     - not run
     - not counted
     - not counted
     - 52.2%
     - first make signoff
   * - r12
     - ``c2ed204``
     - GDS and whole sign-off
     - -0.317
     - -3.959
     - -0.017
     - 0
     - 0
     - 55,814
     - 894,592
     - 52.2%
     - first whole sign-off
   * - r13
     - ``10e712e``, ECO at ``0ab70fa``
     - GDS and whole sign-off
     - -0.308
     - -1.333
     - -0.065
     - 0
     - 0
     - 55,899
     - 899,605
     - 52.2%
     - electrical margin and the ECO's best round
   * - r14
     - ``d73b806``
     - one ``make signoff`` from a clean checkout
     - -0.101
     - -0.101
     - +0.047
     - 0
     - 0
     - 55,535
     - 895,911
     - 52.2%
     - one make signoff
   * - r15
     - ``3d6a63f``
     - stopped in routing
     - not read
     - not read
     - not read
     - not read
     - not run
     - not counted
     - not counted
     - 52.2%
     - stopped once the supply fault of flow buffers was found; see r16
   * - r16
     - ``d67e9a6``
     - one ``make signoff`` from a clean checkout
     - -0.075
     - -0.075
     - +0.040
     - 0
     - 0
     - 55,807
     - 898,358
     - 52.2%
     - rail vias, weak drivers and the supplies of flow buffers
   * - r17
     - ``229317a``
     - routing, resumed once; the ECO stopped (``EST-0104``)
     - -0.701
     - -3.784
     - -0.025
     - 0
     - not run
     - n/a
     - n/a
     - 52.2%
     - estimates fitted to extraction, repair at global route
   * - r18
     - ``c910bd3``
     - resumed at routing (``e10650a``); whole sign-off
     - +0.093
     - 0
     - +0.082
     - 0
     - 0
     - 56,121
     - 904,030
     - 52.2%
     - estimates fitted to extraction, repair at global route
   * - r19
     - ``e10650a``
     - stopped in detailed placement, once r17 showed three faults; see r20
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - n/a
     - none
   * - r20
     - ``0f4f9b0``
     - one ``make signoff`` from a clean checkout
     - +0.135
     - 0
     - -0.018
     - 0
     - 0
     - 55,604
     - 895,746
     - 52.2%
     - one make signoff after the closure fixes
   * - r21
     - ``d471b0e``
     - one ``make signoff`` from a clean checkout: ``SIGNOFF PASS``
     - +0.118
     - 0
     - +0.072
     - 0
     - 0
     - 55,599
     - 895,675
     - 52.2%
     - sign-off pass at the ECO's constraint-order fix
   * - r22
     - ``3eb7849``
     - ``make signoff`` with ``--record --release``: the sign-off step refused the pair; sign-off by hand on its build: ``SIGNOFF PASS``
     - +0.112
     - 0
     - +0.070
     - 0
     - 0
     - 55,590
     - 895,626
     - 52.2%
     - repeat of the whole flow after the release notes
   * - r23
     - ``6d1673c``
     - one ``make signoff`` from a clean checkout: ``SIGNOFF PASS``
     - +0.117
     - 0
     - +0.070
     - 0
     - 0
     - 55,597
     - 895,664
     - 52.2%
     - repeatable ECO legalization (the third result of the old order)
   * - r24
     - ``be3d9a8``
     - one ``make signoff`` from a clean checkout: ``SIGNOFF PASS``
     - +0.117
     - 0
     - +0.069
     - 0
     - 0
     - 55,593
     - 895,642
     - 52.2%
     - repeatable ECO legalization (the fix)
   * - r25
     - ``f33e00c``
     - ``make signoff``: release 1.0.1 ``SIGNOFF PASS``; the ECO stopped at the patched synthesis and ran by hand at ``53df687``: release 1.1 ``SIGNOFF PASS``
     - +0.040
     - 0
     - +0.069
     - 0
     - 0
     - 55,726
     - 897,879
     - 52.2%
     - release 1.1, the WEAK counter by ECO (figures of release 1.1; release 1.0.1 as r24)
   * - r26
     - ``2df9ac4``
     - one ``make signoff`` from a clean checkout: release 1.0.1 and release 1.1 ``SIGNOFF PASS``, then both ``--release`` passes
     - +0.040
     - 0
     - +0.069
     - 0
     - 0
     - 55,726
     - 897,879
     - 52.2%
     - release 1.1 in one run (figures of release 1.1; every stage as r25)
   * - r27
     - ``5cca975``
     - one ``make signoff`` with the stronger testbench: release 1.0.1 and release 1.1 ``SIGNOFF PASS``, then both ``--release`` passes
     - +0.040
     - 0
     - +0.069
     - 0
     - 0
     - 55,726
     - 897,879
     - 52.2%
     - release 1.1.1, the testbench (figures of release 1.1; every stage as r26)
   * - r28
     - ``7fc4f5c`` (flow), ``f70775e`` (sign-off steps)
     - release 1.2 laid out afresh: ``SIGNOFF PASS``, tap check, own checks and views passed
     - +0.008
     - 0
     - +0.011
     - 0
     - 0
     - 55,764
     - 898,371
     - 52.2%
     - release 1.2: empty buffer first, tap pads, UPF of the flat netlist
   * - r29
     - ``1664e84`` to ``7b1ed3c`` (flow), ``31dfea2`` (hand-off)
     - release 1.3: diodes at the SRAMs and the antenna ECO; ``SIGNOFF PASS``, tap check, own checks, GDS antenna check and views passed
     - +0.177
     - 0
     - +0.009
     - 0
     - 0
     - 58,591
     - 913,886
     - 52.2%
     - release 1.3: antenna diodes at the SRAMs, the strict antenna deck on the GDS

Utilization is counted on the placed scan netlist before repair, as the
specification defines it. Cells and cell area are after repair and exclude
the twelve SRAMs. Runs r04 and r05 used flow changes that were committed
together with r06.
