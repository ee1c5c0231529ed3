Rail vias, weak drivers and the supplies of flow buffers
========================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a fresh clone
of commit ``d67e9a6``, with an empty ``build/``. Four causes found in runs r13
and r14 were fixed for it.

Static IR drop. The voltage maps of run r13 showed two rails without via
stacks: the VSS rail on the strip's top edge under the west block (21.7 mV,
where its neighbours read 14 mV) and the VDD_SW rail just above the upper
buffer SRAMs' halo (21 mV against 7 mV one row higher). The grid generator
leaves out the stack where a rail meets a strap on a region's edge or an SRAM
halo's edge, and puts none under the strap bridges. ``flow/pdn.tcl`` now copies
a generated stack onto each such crossing (23 on VDD_SW, 24 on VSS). The five
VDD taps all stood on the strip, 430 um below the west block's top (34.4 mV);
each rail's taps are now spread by strap length, which puts two VDD taps in
the west block. On run r13's routed layout with the stacks added by hand,
sign-off's IR check read VDD 0.69%, VDD_SW 0.90% and VSS 1.23%.

Supplies of flow buffers. Repair buffers on the way from a switched register
to its clamp joined the always-on group, because their only load, the clamp,
is always-on. Their inputs float while VDD_SW is off. The isolation check
followed such buffers by name and passed them. ``assign_domains`` now counts a
clamp's data input as the switched side, and the check reads every cell's
power net from the layout (``final.supplies``). On the final layouts of runs
r13 and r14 it reports 38 such inputs each.

Weak drivers. A nand4_1 in the buffer channel drove an egress net across the
upper SRAM row, where no repeater can stand: 4.4 ns of slew and 4.1 ns of
delay on run r13's worst setup path. The resizer in the ECO left such nets
over their limits (``makeBufferedNet failed``). The ECO now puts a
``sg13g2_buf_8`` beside each driver whose routed net stays over a slew or
capacitance limit after ``repair_design``. Tried on run r13's routed database,
one round took the slew misses from 120 to 2 (62 in run r13's own round).

Registers on trunk clock nets. The tree builder hung a few registers on nets
that also feed leaf buffers, one of them 330 um from its driver across an SRAM
row (177 to 217 ps of clock slew at the typical corner). Such registers,
farther than the buffer distance of 200 um from their driver, now move to the
nearest leaf buffer with room, after the tree and in each ECO round.

Flow, 8 threads::

    pdn     STRAP BRIDGES 42; RAIL VIAS VDD 0, VDD_SW 23, VSS 24
    detail 770 s, cts 1023 s, route 3065 s
    cts     11 registers moved off trunk nets; SRAMs within 0.107 ns of their read registers
    route   slow max worst -1.344 ns, total negative -24.971 ns; fast min worst -0.138 ns
            slew misses 78, capacitance misses 7; port registers up to 0.573 ns early
            SRAMs within 0.231 ns of their read registers
    eco     round 1: 52 port clock buffers, 38 weak drivers buffered, 552 cells, 519 nets routed again
            slow max worst -0.366 ns (TNS -0.532); fast min worst +0.045 ns; slew 1, capacitance 5
    eco     round 2: 1 port clock buffer, 4 weak drivers buffered, 51 cells, 58 nets routed again, kept
            slow max worst -0.075 ns (TNS -0.075); fast min worst +0.075 ns; slew 20, capacitance 4
    eco 2909 s, finish 110 s; the whole target took 3 hours 13 minutes
    final   55,807 cells (898,358 um2), 3.44 m of wire, 0 router violations, 0 antennas

Sign-off::

    SIGNOFF FAIL bte (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row bte:ir: remove the row
    fail pending/*: nothing fails under the pending row bte:record: remove the row
    drop/VDD pass 0.59042 % (at most 1.6), 7.09 mV at clkpad12745 (1078.8, 71.312)
    drop/VDD_SW pass 0.85608 % (at most 1.6), 10.3 mV at clkbuf_4_14_0_sw_clk_regs (1653.56, 1213.83)
    drop/VSS pass 1.1378 % (at most 1.6), 13.7 mV at clkbuf_leaf_7_clk_core_regs (85.324, 75.223)
    PASS  drc          3 of 3 items passed, 2621 s
    PASS  lvs          11 of 11 items passed, 819 s

The verdict is complete in all three modes. Static IR drop passes on every rail,
so the IR row leaves ``signoff/pending``, and so does the record row, since
``--record`` writes the figures without comparing them. Slack, clocks and
electrical stay open. DRC (862 rules, 0 markers), LVS, routing, antennas,
equivalence, gate-level simulation, crossings and power (70.70 mW) pass. The
own checks pass on the final netlist: the isolation check with supplies finds
0 of 51,177 VDD_SW cells driving an input on another supply other than a
clamp's, and the reset, power-cycle and scan-shift simulations pass.

.. list-table::
   :header-rows: 1

   * - Item
     - r14
     - r16
   * - setup, slow corner
     - -0.101 ns, 1 endpoint
     - -0.075 ns, 1 endpoint (trellis ``final_metrics[98]`` to ``final_metrics[85]``)
   * - hold, fast corner
     - +0.047 ns
     - +0.040 ns
   * - slew, capacitance (slow corner)
     - 69, 13 pins over
     - 20, 4 pins over (one write-data net with its diodes; ``fanout13665`` at 408 fF)
   * - clock slew, typical corner
     - 217.3 ps on 2 pins
     - 187.8 ps on 4 pins (``u_trellis.u_branch.g_value[1].reverse[4]``)
   * - static IR drop VDD, VDD_SW, VSS
     - 2.51%, 1.89%, 1.62%
     - 0.59%, 0.86%, 1.14%
   * - VDD_SW outputs into other supplies (own check)
     - 38
     - 0
   * - SRAM clock against its read registers (own report)
     - 0.292 ns, ``u_buf[2]``
     - 0.219 ns, ``u_buf[2]``, and 0.203 ns, ``u_buf[6]``
   * - port registers from the mean, slow corner
     - 0.297 ns
     - 0.323 ns
   * - power on the workload
     - 70.29 mW
     - 70.70 mW

The SRAM and port figures come from ``flow/clock_report.tcl`` (commit
``e7cef5f``), run by hand on this run's final layout, since the target of the
run's commit did not yet call it.

What is left, and its likely cause:

* The ECO's second round was kept on total negative slack alone, and took the
  slew misses from 1 to 20. Its ``repair_design`` sizes the nets that it
  creates without parasitics (``EST-0027``), so a ``sg13g2_buf_1`` fanout
  buffer came to drive a write-data net along all eight buffer SRAMs. The
  round's score should count electrical misses too, and new nets need
  estimated parasitics before the weak-driver pass.
* The one setup miss is the trellis loop, whose clock gate hangs on a leaf of
  the switched tree loaded with 393 fF (0.63 ns of slew at the slow corner).
* Four registers that the tree builder or the trunk rule placed on long leaf
  nets keep 150 to 188 ps of clock slew at the typical corner.
* Routing moves the SRAM clocks against their read registers past 0.2 ns
  (0.107 ns after the tree, 0.231 ns after routing); the ECO trims port
  registers' clocks but not the SRAMs'.
* The clock gate of the switched domain drives 201 fF to its root buffer,
  with 1.27 ns of slew at the slow corner. No check fails on it.
