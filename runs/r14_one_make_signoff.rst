One make signoff from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a fresh clone
of commit ``d73b806``, with an empty ``build/``. It rebuilt every stage from
synthesis to GDS, ran the whole sign-off in the three modes and then the own
checks on the final netlist, in 2 hours 48 minutes. The flow differs from run
r13's in the clock fanout split after the tree and an ECO hold margin of
0.08 ns.

Flow, 8 threads::

    detail 698 s, cts 1079 s, route 2384 s, eco 2692 s, finish 87 s
    cts     CLOCK FANOUT clkbuf_0_u_sw.u_est.u_bm\[3\].pin_clk had 16 loads, 8 moved to clksplit_54424
    route   slow max worst -0.912 ns, total negative -18.264 ns; fast min worst -0.166 ns
            slew misses 77, capacitance misses 13; port registers up to 0.418 ns early
    eco     round 1: 467 cells added, resized or moved, 503 nets routed again
            slow max worst -0.651 ns (TNS -0.789); fast min worst +0.048 ns; slew 69, capacitance 15
    eco     round 2: 27 cells, 29 nets, kept
            slow max worst -0.101 ns (TNS -0.101); fast min worst +0.081 ns; slew 69, capacitance 13
    final   55,535 cells (895,911 um2), 3.44 m of wire, 0 router violations, 0 antennas

Sign-off::

    SIGNOFF FAIL bte (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row bte:record: remove the row
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  lvs          11 of 11 items passed, 875 s

The verdict is complete in all three modes. It fails only because the record
row on ``signoff/pending`` no longer failed: with ``--record`` the figures
were written to ``runs/signoff.csv`` and not compared (power 70.293 mW,
against 70.246 mW from run r12). The four open classes stay on
``signoff/pending``. The lock check was not applicable in the clone, which
has no locked limits beside it. DRC (862 rules, 0 markers), LVS, routing,
antennas, equivalence, gate-level simulation, crossings and power pass.

.. list-table::
   :header-rows: 1

   * - Item
     - r13
     - r14
   * - setup, slow corner
     - -0.308 ns, 5 endpoints
     - -0.101 ns, 1 endpoint (trellis ``final_metrics[43]`` to ``final_metrics[85]``)
   * - hold, fast corner
     - -0.065 ns, 12 endpoints
     - +0.047 ns (passes)
   * - slew, capacitance (slow corner)
     - 60, 11 pins over
     - 69, 13 pins over (worst 4.28 ns on an egress net, 375.9 fF on ``er_carrier[0]``)
   * - clock slew, typical corner
     - 176.8 ps on 1 pin
     - 217.3 ps on 2 pins (``u_sw.u_est.u_feed.slot[105]``)
   * - static IR drop VDD, VDD_SW, VSS
     - 2.87%, 1.75%, 1.81%
     - 2.51%, 1.89%, 1.62%
   * - power on the workload
     - 71.71 mW
     - 70.29 mW

The ECO hold margin of 0.08 ns closed hold at sign-off. The own checks of
commit ``d73b806`` passed on the final netlist (isolation, four-state reset and
power cycle, scan shift of 878 bits through the ten chains).

Two checks added after the run were tried on its final layout by hand. The
isolation check with each cell's supply (commit ``d67e9a6``) fails it: 38
inputs of VDD cells sit on nets driven from VDD_SW, all of them repair buffers
on the way to a clamp (``wire8846`` from ``u_bm[1].din_q[59]`` to the scan
clamp, for one). The clock report of the finished layout (commit ``e7cef5f``)
reads SRAM ``u_buf[2]`` 0.292 ns from its read registers at the slow corner,
over the 0.2 ns of the specification; the tree stage had left every SRAM
within 0.101 ns. Port registers lie within 0.297 ns of the mean.

The drop, the isolation fault, the slews past SRAM rows and one clock
register on a trunk net are the subjects of run r16.
