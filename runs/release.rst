Release 1.0
===========

Release 1.0 is the frozen RTL of commit 7bc8f31 built with the flow of the
third pass and signed off in run signoff-3. The figures below are that run's
(commit 1841acb). The commit that declares the release changes documents and
records only.

What was run
------------

================== ================================= ============ ========
run                where                             verdict      time
================== ================================= ============ ========
record (signoff-3) clean clone of 1841acb, empty     SIGNOFF PASS 3 h 8 min
                   build folder
release            the same build                    SIGNOFF PASS 26 min
================== ================================= ============ ========

The record run is ``make signoff SIGNOFF_ARGS=--record``, and the release
run is ``signoff run signoff/fowler_dnr.toml --release --out
build/signoff_release``, which judges the same flow folder and leaves the
record's sign-off folder in place. It started while the record run's last
project scripts were running, and shared its last twelve minutes with a CI
rehearsal on the same machine.

Both ran with an empty ``HOME`` on a 15-core machine, the flow pinned at
eight threads. The make's steps, from its ``time:`` lines:

================ ======== ================ ========
step             seconds  step             seconds
================ ======== ================ ========
synthesis        250      sign-off         1,326
floorplan        26       views            482
grid             178      reset simulation 174
scan             16       floorplan check  11
placement        524      scan simulation  114
clock trees      877      targets          141
global route     1,183    broadcast report 157
detailed route   2,683
ECO              3,039
final            34
================ ======== ================ ========

The ECO stage added 164 hold buffers, found no slew, port or clock-pin repair
and no SLVT swap to make, and routed the block again in 2,469 s with no
violation.

Sign-off
--------

``SIGNOFF PASS fowler_dnr: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record run wrote 22 figures to
``runs/signoff.csv``. The release run on the same build
gave ``SIGNOFF PASS fowler_dnr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 1,565 s, its ``record`` check finding all 24
recorded figures within 2%, and nothing open.

============================== =========================================
figure                         signoff-3
============================== =========================================
setup at SS                    +24.3 ps
hold at FF, TT, SS             +3.5, +8.8, +4.8 ps
clock-pin slew at TT           47.7 ps (limit 60)
port skew at SS                ``clk`` 25.5 ps (limit 47.1)
worst slew, FF                 0.233 ns (limit 0.32)
IR drop at SS                  VDD 2.10%, VSS 1.63% (estimates)
power at SS, workload          81.3 mW (estimate)
routing                        0 violations, 0 opens, 446,047 um
cells                          89,666 synthesised, 98,187 placed
coverage                       99.9% lines, 99.4% branches
mutants                        27 of 30, 19 of 20 in control
============================== =========================================

The project's own checks in the same make all passed:
``scripts/check_targets.tcl`` (``clk`` insertion 316.5 ps latest against
350, skew 52.8 ps against 80, ``ctrl_clk`` 278.4 ps against 420,
utilisation 58.3%, SLVT 4.0% against 32%), the four-state reset simulation,
the floorplan check, the shift simulation of all 16 chains on the final
database, and the stall and broadcast report. ``make views`` built every
hand-off view and read each one back.

The layout picture ``runs/final.png`` is the final stage's picture
(``flow/picture.tcl``) of this run, scaled to 1000 pixels wide with
ImageMagick.

What is open
------------

No check is open and ``signoff/pending`` is empty. These weaknesses stand:

* Hold at FF is +3.5 ps, less than the 4 to 6 ps by which flat timing at a
  chip top has been seen to be worse than a block alone. The integration
  notes give the paths.
* The worst clock-pin slew is 47.7 ps against 60.
* The ECO stage's full reroute costs 41 minutes; its pass-through and retry
  branches have not run in a build.
* Four mutants survive, each analysed in the verification plan.
