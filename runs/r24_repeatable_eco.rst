Repeatable ECO legalization
===========================

Runs r21 and r22, and a third whole run r23 from a clean checkout of
``6d1673c``, matched byte for byte through routing: every stage's database up
to ``route.odb`` had the same SHA-256. The ECO's logs were then equal up to its
legalization after the first repair, which gave three results (total
displacement 2,153.2, 2,062.5 and 2,068.8 um), so the three layouts differ.
All three signed off with figures within a few picoseconds of each other
(r23: setup +0.117 ns, hold +0.070 ns, 55,597 cells, 895,664 um2, 70.34 mW),
so release 1.0 repeated within its figures but not as a layout.

Cause
-----

The placement going into the legalization already differed. Its "original
HPWL" was 3,064,205.4 um in r21 and 3,064,401.0 um in r22, from equal logs,
so something that no report prints had placed cells differently.

``sram_read_registers`` in ``flow/open.tcl`` returned the read registers of an
SRAM through ``lsort -unique`` on database handles. A handle's text holds the
object's address low byte first (``_08e788f085550000_p_odb__dbInst``), so the
sort ordered registers by the low bytes of their addresses. The SRAM clock
trim groups early read registers by leaf net in that order and places each
trim buffer at the first pin of its group, so the buffers of the ECO's round
started at other places whenever the heap was laid out differently.
Commit ``be3d9a8`` returns the registers in the order of their names. It is a
fix of release 1.0's flow; no other line changed.

Evidence
--------

The flow's ECO was run on r21's ``route.odb`` at 4 threads, once at
``6d1673c`` (old order) and once at ``be3d9a8`` (name order), up to the
locking before legalization, where the database and a DEF were written. A
"heap shift" run made a few small Tcl allocations before reading the
database, which moves later heap addresses.

.. list-table::
   :header-rows: 1

   * - Runs
     - DEF before legalization (SHA-256, first 16 digits)
   * - ``6d1673c``, six plain runs
     - ``1a53cb6b6e539e05`` in all six
   * - ``6d1673c``, heap shift of 10 allocations
     - ``783b135971797b6a``
   * - ``be3d9a8``, two plain runs and the heap shift
     - ``dde88976d3e4a29d`` in all three

On this machine the old order did not change between plain runs, since
address randomization moves only bits 12 and up, which kept the relative
order. Any change in the allocations before the database was read (1, 10, 100
or 1,000 small strings) gave one of three other orders. The two old results
differ in 29 trim buffers (``clktrim*``) and 36 clock leaf nets and nothing
else; the old and the new order differ in 41 of the round's 53 trim buffers.

The legalization itself repeats. From the ``be3d9a8`` database before
legalization, ``detailed_placement`` ran in two OpenROAD sessions and twice
in one session (every instance's place, orientation and status restored in
between): total displacement 2,069.7 um, maximum 56.6 um, legalized HPWL
3,065,928.7 um, and the same DEF (``632721b73954b1fd``) all four times. Two
whole runs of ``flow/eco.tcl`` at ``be3d9a8`` from r21's ``route.odb`` gave
the same ``eco.odb`` (``16a53585e331b76d``) and DEF (``347e12937e0b0ec2``),
with identical timing reports.

Not covered: these runs used 4 threads, and the whole runs use 8. The
repeats are few (two new-order ECO runs, six old-order runs).

Run r24
-------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a fresh clone of
``be3d9a8`` beside the project checkout (lock compared), with an empty
``build/``, in 1 h 54 min. Every stage's database up to ``route.odb``
(``cd45b6814837f20b``) equals r21's, and its ``eco.odb`` (``16a53585e331b76d``)
equals the two 4-thread ECO runs above, so the ECO now repeats at 4 and at 8
threads. Its legalization moved the cells by 2,069.7 um in total, as above.

::

    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed, 1708 s
    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.0)
     - r24
   * - setup, slow corner (ns)
     - +0.118
     - +0.117
   * - hold, fast corner (ns)
     - +0.072
     - +0.069
   * - cells, cell area (um2)
     - 55,599, 895,675
     - 55,593, 895,642
   * - power on the workload (mW)
     - 70.34
     - 70.34
   * - clock slew, typical (ps)
     - 98.2
     - 98.6
   * - static IR drop, VSS
     - 1.11%
     - 1.107%
   * - port registers from the mean (ns)
     - 0.303
     - 0.302

The own checks on its final netlist (isolation, four-state reset and power
cycle, scan shift of 878 bits, SRAM clocks within 0.115 ns) and the hand-off
views with the abstract check passed in the same target. The run's
``--record`` was not kept, since run r25 rebuilds the same layout and records
it with release 1.1.

Release 1.0.1
-------------

The rebuilt layout now differs from r21's from the ECO on, so it is signed off
again with release 1.0's configuration and released as 1.0.1, in the same
whole run that applies release 1.1's ECO to it. ``make signoff`` writes each
stage's database and DEF digests to ``build/flow/stage_digests.txt`` (``make
stage-digests``), and the run records give them, so that a rebuild can be
compared with the run.
