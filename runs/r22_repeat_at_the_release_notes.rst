Repeat of the whole flow after the release notes
================================================

``make signoff SIGNOFF_FLAGS="--record --release" FLOW_THREADS=8`` ran in a
fresh clone of commit ``3eb7849`` beside the project checkout, with an empty
``build/``. That commit differs from run r21's ``d471b0e`` only in the README,
the run records, the pictures and the documents; the RTL, flow, constraints and
sign-off configuration are the same. The aim was a release run at a commit
whose README already recorded r21.

What happened
-------------

The sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command does not take ``--record`` and ``--release`` in one run, so a
release is two steps on one build (the README says so now). The rest of the
target ran: the own checks on the final netlist and the hand-off views passed,
as in r21. The target's exit was therefore 2, and this is not a signed-off
run. ``signoff run signoff/bte.toml`` was then run by hand on the same build,
without flags:

::

    PASS  drc          3 of 3 items passed, 1754 s
    PASS  record       16 of 16 items passed (figures against r21's runs/signoff.csv)
    SIGNOFF PASS bte: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.112 ns at the slow corner, hold +0.070 ns at the fast corner, clock
slew 98.2 ps, port registers within 0.303 ns of the mean, IR drop 0.52 / 0.87 /
1.11%, DRC 0, LVS clean, 70.34 mW, 55,590 cells (895,626 um2). The layout of
r22 therefore also signs off, but not from one ``make signoff``, and it is not
the release.

The flow did not repeat r21 exactly
-----------------------------------

Up to routing the run repeated r21 byte for byte (the tree netlist and the
routed timing report are equal). The ECO's logs are equal up to its
legalization after the repair, which then moved the cells differently from
identical preceding logs (total displacement 2,062.5 um against r21's
2,153.2 um), and the layouts diverged from there: the detailed router began
its incremental pass with 266 violations against r21's 148, and the
finished layout has 168,627 components against 168,620. The ECO counted the
same misses before and after (11 before, 0 after, 187 cells and 156 nets in
round 1), and the result stays within a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Figure after the ECO
     - r21
     - r22
   * - setup, slow corner (ns)
     - +0.118
     - +0.112
   * - hold, fast corner (ns)
     - +0.072
     - +0.070
   * - hold, slow corner (ns)
     - +0.210
     - +0.215

The cause of the difference in the legalization was not found, and no run
was made to look for it. Stage times
were shorter than r21's (routing 2,071 s, ECO 835 s), since the machine was
less loaded. Release 1.0 stays at r21's commit.
