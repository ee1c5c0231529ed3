First routed trial and its sign-off
===================================

A trial placement (the west block 350 um wide and spread in bands of equal
cell area, a variant of ``flow/place.tcl`` that was not committed) was taken
through the clock tree with the SRAM clock trim, routing, finishing and GDS,
with the scripts that commit ``2b8cd24`` then landed, and the whole sign-off
was run on it. Its purpose was to find what stands between the flow and a
clean layout; its slack figures do not carry over, for the reason below.

Clock tree, placement parasitics::

    slow max worst 0.004 ns, total negative 0.000 ns
    fast min worst 0.031 ns, total negative 0.000 ns
    worst 0.099 ns, limit 0.200 ns          (SRAM clock against its read registers)
    clk_core slow mean 3.971 ns  port registers 240 at -0.236 to +0.193 ns from the mean

Detailed routing converged in seven passes (11,343, 2,246, 1,615, 33, 6, 6,
0 violations); antenna repair after routing inserted diodes on 106 nets, and
the second route ended with no violation and no antenna.

Sign-off, ``SIGNOFF FAIL``, with these failing items by class:

- Netlist (rtl, structure, equiv, crossings, gatesim, power, ir): Yosys could
  not read the final netlist, ``Cannot add cell \clkpad12478 because a signal
  with the same name was already created``. The tree's inserted buffers and
  their nets shared names, so 161 clock nets also had no parasitics
  (parasitics), which made the slack (setup -3.285 ns), clocks (port registers
  0.69 ns from the mean) and electrical (slew up to 7.5 ns) figures
  meaningless. Fixed in ``2b8cd24``: inserted nets are named apart.
- Supply (routing, lvs, grid): VDD shorted to VDD_SW on Metal1 at
  (32.16, 525.42) um. The west block's 119 rows ended it on a VDD rail, which
  the switched row above shares. Fixed in ``80db7e0``: 120 rows, and the
  floorplan refuses an odd boundary; the floorplan check holds every region
  edge to a VSS rail (``a92538a``).
- DRC: 45 N-well notches (NW.b, 0.62 um) along x = 380.16 um, where the
  region edge lay off the site grid and left a 0.48 um gap between cells.
  Fixed in ``8a4dc46``: the west block is a whole number of sites wide.
- Electrical: branch-word registers of the collectors and the branch-metric
  read registers drive up to 524 fF at the slow corner (limit 300 fF). Open
  until the next run shows whether it stays.
- Clocks: one clock pin at 152 ps of slew at the typical corner (limit
  150 ps). Open.

Passed: lock, design, size, placement, antenna, bench, corners, macros,
coverage, constrained, exceptions, sdc, mutants (one survivor, a branch-word
bit of slot 1, which the trellis never reads).
