First whole sign-off: GDS and a verdict in all three modes
==========================================================

The flow of commit ``c2ed204`` ran from an empty build folder to GDS (stages
through the clock tree ran at ``8a4dc46``, whose scripts for those stages are
the same; finishing stopped once on fill that spanned the switched region's two
boxes and ran again with the fix of ``f4839b2``). Then ``signoff run
signoff/bte.toml --record`` judged it in the func, sleep and shift modes, and
the project's own checks ran on the final netlist.

Flow, 8 threads::

    synth 39 s, place 129 s, detail 373 s, cts 1171 s, route 2310 s, eco 2694 s, finish 117 s, gds 7 s
    detail  slow max worst 0.006 ns; fast min worst 0.031 ns
    route   global route overflow 0, 4.44 m of wire; detailed route 0 violations after two antenna rounds
    route   slow max worst -1.179 ns, total negative -40.112 ns (extracted, scan control ports aside)
            fast min worst -0.124 ns; slew misses 255, capacitance misses 148
            port registers up to 0.410 ns before the mean clock arrival; SRAM clocks within 0.151 ns
    eco     round 1: 38 port clock buffers, 463 cells, 584 nets rerouted
            slow max worst -0.025 ns (TNS -0.034); fast min worst -0.034 ns; slew 86, capacitance 47
    eco     round 2: 81 cells, 58 nets rerouted
            slow max worst -0.317 ns (TNS -3.959); fast min worst +0.018 ns; slew 77, capacitance 32
    final   55,814 cells (894,592 um2) and 113,035 fill cells; placement clean, 0 antennas, 0 router markers

Sign-off: ``SIGNOFF FAIL``. Every failing item but four classes was a row of
``signoff/pending`` written before routing existed, under which nothing failed
any more (the rows were then removed). Passed: lock, design, size, bench,
structure, placement, antenna, grid, crossings, macros, equiv, rtl, gatesim,
coverage (99.63% lines, 99.05% branches), mutants (29 of 30, 20 of 20),
parasitics, corners, constrained, exceptions, sdc, power (70.25 mW on the
workload at the typical corner), routing (0 opens, 0 shorts, 0 violations),
drc (862 KLayout rules, 0 markers, density not checked) and lvs (SRAMs as black
boxes). The misses, by class:

- Timing (slack): setup -0.317 ns at the slow corner, 24 endpoints, TNS
  -3.959 ns; hold -0.017 ns at the fast corner, 3 endpoints (``scan_in[6]`` to a
  scan data pin). The ECO's first round had stood at -0.025 ns and -0.034 ns;
  the second fixed hold and lost setup on rerouted nets.
- Electrical: 77 pins over the slew limit at the slow corner (worst 5.87 ns
  against 2.507 ns on a 510 um one-load net driven by an ``o21ai_1``), 32 over
  the capacitance limit (worst 395.7 fF), and a clock root buffer with 16 loads
  against 8. The ECO's ``repair_design`` ran without estimated parasitics
  (EST-0027) and left these.
- Clocks: one clock pin at 183.5 ps of slew at the typical corner (limit 150 ps).
  Port registers lie within 0.250 ns of the mean at the slow corner (limit
  0.5 ns) and every SRAM's clock within 0.2 ns of its read registers.
- IR drop: VDD 2.62%, VDD_SW 1.616%, VSS 1.620% (limit 1.6%). The worst VDD
  point is a clock buffer near the top of the west block, fed from the five
  VDD taps on the always-on strip.

Own checks on ``build/flow/final.v``: isolation 0 unclamped nets; four-state
reset simulation without an unknown output (``pwr_good`` high and low);
four-state power cycle and loss of ``pwr_good`` with the first burst after
power-up matching the reference and no unknown on 824 always-on bits or the
outputs; scan shift of 878 bits through all ten chains.

What followed: the ECO keeps its best round (``8ed334e``), clock buffers over
the fanout limit are split (``0ab70fa``), and electrical repair before routing
keeps a 40% margin (``10e712e``).
