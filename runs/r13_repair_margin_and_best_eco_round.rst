Electrical margin before routing, and the ECO's best round
==========================================================

``make gds`` in a build folder of its own ran synthesis to routing with the
scripts of commit ``10e712e``: electrical repair before routing with a 40%
margin on the Liberty slew and capacitance limits, and no repair of paths that
start at ``scan_en`` or ``test_mode``. Its ECO and finishing ran with the
scripts of ``0ab70fa`` (best ECO round, clock buffers over the fanout limit
split in the ECO, fill split at the switched region's boxes); the clock-tree
stage had run before that commit, so the tree itself was not split there.
Sign-off then ran on it without ``--record``; the own checks ran on its final
netlist.

Flow, 8 threads::

    detail 726 s (4,663 buffers in repair, 4,442 in run r12), cts 1104 s, route 2514 s, eco 2533 s
    cts     slow max worst 0.023 ns; port registers -0.210 to +0.273 ns from the mean
    route   4.44 m of wire, no overflow, 0 violations after three antenna rounds
    route   slow max worst -1.886 ns, total negative -71.606 ns; fast min worst -0.158 ns
            slew misses 120, capacitance misses 16
            port registers up to 1.075 ns before the mean clock arrival (slow mean 4.976 ns, 4.525 ns in r12)
    eco     round 1: 1 clock buffer split, 150 port clock buffers, 558 cells, 479 nets rerouted
            slow max worst -0.616 ns (TNS -2.737); fast min worst -0.029 ns; slew 62, capacitance 17
            port registers up to 0.640 ns early
    eco     round 2: 99 port clock buffers, 166 cells, 123 nets rerouted, kept
            slow max worst -0.308 ns (TNS -1.333); fast min worst +0.010 ns; slew 60, capacitance 12
            port registers up to 0.298 ns early
    final   55,899 cells (899,605 um2), placement clean, 0 antennas, 0 router markers

Routing moved the slow-corner mean clock arrival 0.45 ns later than in run
r12 from a tree of the same quality, and left port registers up to 1.075 ns
early; the ECO's port clock trim brought them within 0.3 ns in two rounds.

Sign-off: ``SIGNOFF FAIL`` through the record check alone (power 71.714 mW
against 70.246 mW recorded from run r12, 2.1% with 2% allowed); the four open
classes below were on ``signoff/pending``. DRC (0 markers), LVS, routing,
antennas, equivalence, gate-level simulation, crossings and power pass. The own
checks pass on its final netlist (isolation 0, four-state reset and power cycle,
scan shift of 878 bits).

Sign-off against run r12:

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r13
   * - setup, slow corner
     - -0.317 ns, 24 endpoints, TNS -3.959 ns
     - -0.308 ns, 5 endpoints, TNS -1.333 ns
   * - hold, fast corner
     - -0.017 ns, 3 endpoints
     - -0.065 ns, 12 endpoints (``in_data[30]`` to the ingress)
   * - slew, capacitance, fanout (slow corner)
     - 77, 32, 1 pins over
     - 60, 11, 0 pins over
   * - clock slew, typical corner
     - 183.5 ps on 1 pin
     - 176.8 ps on the same pin
   * - static IR drop VDD, VDD_SW, VSS
     - 2.62%, 1.616%, 1.620%
     - 2.87%, 1.75%, 1.81%
   * - port registers from the mean, slow corner
     - 0.250 ns
     - within 0.5 ns (passes)

The flow read hold 0.075 ns better than sign-off on the input-port paths
(+0.010 ns against -0.065 ns), after 0.035 ns in run r12; the committed ECO
hold margin is now 0.08 ns. The 40% electrical margin stays in the committed
flow. Neither change has been through a whole run yet.
