Sign-off pass: one make signoff at the ECO's constraint-order fix
=================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a fresh clone of
commit ``d471b0e`` beside the project checkout, with an empty ``build/``, so
that the lock was compared. The commit carries everything of run r20 (record
``r20_one_make_signoff_after_closure_fixes``) and one fix: the ECO and the
clock report read the interface constraints again after each extraction, so
that the port budgets count from the same reference register as sign-off's
(``ddcd17f``). The pending list was empty. The target ended with exit 0 after
2 hours 30 minutes::

    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the final netlist and the hand-off views followed in the
same target, and both passed. ``runs/signoff.csv`` is this run's.

Same flow as run r20 up to the ECO
----------------------------------

The flow repeats exactly at a fixed thread count. The detailed-placement and
tree netlists of r21 are byte for byte those of r20, and so is the routed
stage's timing report: setup -0.026 ns after repair at global route, -0.173 ns
routed and extracted (findings C1, C3 and C4 as in r20's record).

The ECO (C2, C6, and the hold miss of r20)
------------------------------------------

Reading the interface constraints after the extraction, the ECO saw r20's
hold miss on the ``scan_in[7]`` port path before its first round::

    before the ECO  slow max -0.173 ns, fast min -0.013 ns, slew 5, capacitance 1
                    misses {setup 2} {hold 1} {slew 5} {capacitance 1} {sram_clock 2} {port_clock 0}
    round 1         53 SRAM clock trim buffers, 1 weak driver buffered,
                    187 cells added, resized or moved, 156 nets routed again
                    slow max +0.118 ns, fast min +0.072 ns, slew 0, capacitance 0
                    misses {setup 0} {hold 0} {slew 0} {capacitance 0} {sram_clock 0} {port_clock 0}
    eco.odb keeps round 1 (eco 1,652 s)

In r20 the same round counted {hold 0} before and after, since it timed the
port path from another reference register and read it at +0.071 ns.

Sign-off
--------

::

    PASS  lock, design, size, placement, structure, antenna, bench, grid, parasitics,
          electrical (28/28), corners, slack (60/60), equiv, crossings, macros, coverage,
          clocks (24/24), constrained, exceptions, sdc, gatesim, mutants, power, routing,
          rtl, ir, lvs, drc (2,125 s)
    N/A   rebuilt, frozen, levels, faults, record (14 figures written to runs/signoff.csv)
    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup path, slow corner, functional mode (the trellis loop)::

    Startpoint: u_sw.u_est.u_trellis.final_metrics[98]$_DFF_P_
    Endpoint: u_sw.u_est.u_trellis.final_metrics[85]$_DFF_P_
         1   18.7655    0.1341    0.2253    2.3911 ^ u_sw.u_est.u_trellis.u_loop_gate.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0513    0.0086    3.1483 ^ u_sw.u_est.u_trellis.final_metrics[98]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     5  144.8589    0.4648    0.4573    3.9668 ^ fanout8314/X (sg13g2_buf_2)
     1   23.6847    0.5400    0.5463    7.1851 ^ u_sw.u_est.u_trellis._12077_/Y (sg13g2_a221oi_1)
                                             0.1178   slack (MET)

Worst hold path, fast corner, functional mode (a burst-buffer write register
into its SRAM, behind two hold buffers)::

    Startpoint: u_sw.u_pool.u_buf[6].write_data_q[2]$_DFF_P_
    Endpoint: u_sw.u_pool.u_buf[6].u_macro
                        0.0358    0.0013    1.3550 ^ u_sw.u_pool.u_buf[6].write_data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1    4.8937    0.0269    0.2422    1.7280 ^ hold12537/X (sg13g2_dlygate4sd3_1)
     1    6.4706    0.0306    0.2435    1.9715 ^ hold11936/X (sg13g2_dlygate4sd3_1)
                        0.0408    0.0004    1.9719 ^ u_sw.u_pool.u_buf[6].u_macro/A_DIN[2] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                             0.0724   slack (MET)

The own checks on the final netlist (``make own-checks
NETLIST=build/flow/final.v``, called by the target) and the abstract check::

    PASS isolation: 0 unclamped nets leave u_sw, 0 clamp enables not from the sequencer's isolate register, 0 switched-supply outputs reach other supplies (build/flow/final.v)
    PASS xsim_reset pwr_good=0: no output X at any edge from reset to 14051 ns
    PASS xsim_power power_down: burst 2 after power-up matches the reference, no X on 824 always-on bits or the outputs at any edge from the fall of pwr_good on
    PASS xsim_power power_loss: burst 2 after power-up matches the reference, no X on 824 always-on bits or the outputs at any edge from the fall of pwr_good on
    PASS scan_shift: 10 chains of 45 to 778 flops shift 878 bits through exactly their traced length
    PASS sram_skew: 0 faults, 0 of 24 rows over 0.200 ns, worst 0.115 ns, 12 SRAMs (build/flow/final_sram_skew.txt)
    PASS abstract: 0 faults, 3 supply pins with 15 taps, 178 signal pins against 178 ports of bte, 178 in the pin order (build/handoff/bte.lef)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r20
     - r21
   * - verdict
     - FAIL
     - FAIL
     - PASS
   * - setup, slow corner (ns)
     - -0.075
     - +0.135
     - +0.118
   * - hold, fast corner (ns)
     - +0.040
     - -0.018 (1 endpoint)
     - +0.072
   * - slew / capacitance misses
     - 20 / 4
     - 0 / 0
     - 0 / 0
   * - clock slew, typical corner (ps)
     - 187.8
     - 98.2
     - 98.2
   * - worst SRAM against its read registers (ns)
     - 0.219
     - 0.115
     - 0.115
   * - port registers from the mean, slow (ns)
     - 0.323
     - 0.299
     - 0.303
   * - static IR drop VDD / VDD_SW / VSS
     - 0.59 / 0.86 / 1.14%
     - 0.52 / 0.87 / 1.11%
     - 0.52 / 0.87 / 1.11%
   * - power on the workload (mW)
     - 70.70
     - 70.35
     - 70.34
   * - placed cells / cell area (um2)
     - 55,807 / 898,358
     - 55,604 / 895,746
     - 55,599 / 895,675
   * - wire (m)
     - 3.44
     - 3.44
     - 3.44
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Stage times of r21 at 8 threads: synthesis 55 s, placement 140 s, detail
732 s, tree 988 s, routing 2,888 s (repair at global route included), ECO
1,652 s, finishing 92 s, clock report 74 s; sign-off 2,125 s up to its last
check (DRC). The whole target took 2 hours 30 minutes.

Release bars on the same build
------------------------------

``signoff run signoff/bte.toml --release --out build/signoff/release`` then ran
in the same clone on r21's build, in 9 minutes 50 seconds::

    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bte: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the command leaves out the kit's extra DRC
rules; the run without ``--release`` above had run them (862 rules, 0
markers). The goals are the die area (3,621,709 um2, at most 3,622,000) and
the workload's 530 cycles per burst (at most 560).

Skipped, waived or left out
---------------------------

These are the sign-off command's own notes on this run, and what the project
did not run:

- DRC and LVS treat the twelve SRAMs as black boxes (the kit's macros), and
  DRC did not check density. The router's checker skips some LEF58_ENCLOSURE
  rules.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0
  and leave the ten ``scan_out`` ports out; scan shift is covered by the own
  scan-shift simulation of the final netlist, scan capture by nothing.
- Crossings: structure only; the shift mode was not searched, and
  ``rst_core_n`` is listed with a reason and not verified.
- Mutants: 29 of 30 caught; 14 were set aside by the command's rule. The
  survivor (branch-word slot 1 in a collector) cannot be observed, since the
  trellis reads only slots 0 and 2.
- Power: activity from a run without cell delays, so glitch power is left
  out. Static IR with ideal supplies at the five taps of each rail, at the
  workload's power; 1.25 times full load was not run as such. Static drop is
  linear in the currents, so it scales to 0.65 / 1.08 / 1.38% against 2%.
- Slow and fast corners use the kit's nominal extraction rules with the
  capacitance times 1.12 and 0.88.
- ``pwr_dn_ready``, ``pwr_good``, ``rst_core_n`` and ``rst_host_n`` are timed
  by a maximum delay alone, with no port budget.
- The trellis loop keeps +0.118 ns at the slow corner; its cells were not
  grouped beside the branch-metric SRAMs and its RTL is unchanged.
