First make signoff: routing and the routed slack
================================================

``make signoff`` at commit ``80db7e0`` (the west block 120 rows high, still
250 um wide) ran synthesis to routing. Finishing then stopped, since its script
had meanwhile been changed to start from the ECO stage, which this make did not
know yet; the routed database served to write and try that stage.

Detailed routing converged after three antenna rounds (pre-route diodes, 177
diodes after the first route, 24 after the second); global route had no
overflow (4.43 m of wire). Extracted with the kit's rules (slow corner at 1.12
times the capacitance)::

    slow max worst -2.768 ns, total negative -32.577 ns
    fast min worst -0.124 ns from registers
    slew misses 227, capacitance misses 149
    port registers of clk_core up to 0.543 ns before the mean clock arrival

The worst path ran through ``u_sw.u_pool.u_egress._503_`` (``sg13g2_nand4_1``)
driving 0.365 pF at 6.48 ns of slew. Long nets (pins spread over 200 to 1,200 um)
were driven by single-strength gates, and their routed capacitance came out up
to 1.6 times the placement estimate (0.143 pF on a 500 um two-pin net); over
107 sampled nets of all lengths the ratio was 1.09. Hold repair had also padded
the reset bypass from ``test_mode`` with five delay cells, which sign-off never
times, since every mode holds the port.

One round of the new ECO stage (``flow/eco.tcl``, commit ``c2ed204``) on this
database: 48 + 32 + 1 leaf buffers for early port registers, 146 buffers for
slew and capacitance, 213 hold buffers, 507 cells and 576 nets rerouted::

    slow max worst -1.692 ns, total negative -25.583 ns after round 1
    fast min worst -0.015 ns, total negative -0.165 ns after round 1
    slew misses 77, capacitance misses 47 after round 1
    port registers of clk_core up to 0.276 ns before the mean clock arrival

What followed: the ECO stage with port clock trim and up to two rounds
(``c2ed204``), and, for the run after r12, electrical repair with a 40% margin
before routing and no repair of paths from ``scan_en`` and ``test_mode``
(``10e712e``).
