Release 1.1
===========

Release 1.1 is release 1.0's layout with a new ECO stage: hold buffers that
leave at least 6 ps of hold slack at every corner and mode, so that the chip
can time two instances of the block flat at its top. The RTL, the bench, the
floorplan, the grid, placement, the clock trees and the global and detailed
routing that the ECO stage starts from are release 1.0's. The figures below are those of run signoff-5
(commit 04e4fae) unless a row names another run; the commits after it change
documents and records only.

Why
---

Release 1.0 left +3.5 ps of hold at FF, with 6 endpoints under 4 ps and 373
under 6 ps. The sign-off command's notes on closing (``signoff help
closing``, section "asap7, at 20,000 cells and more") record hold inside a
block reading 4 to 6 ps worse in flat timing at a top than in the block
alone, and advise leaving that margin in the block. The project's sign-off
configuration now carries a goal on ``hold_slack_ns`` of at least 0.006 ns,
which the sign-off judges, and a ``[frozen]`` section with the routed
database before the ECO (``build/flow/route.odb``) as its start, keeping
``placement``, ``pins``, ``outline`` and ``logic``.

What was run
------------

============================ ================================= ============ ===========
run                          where                             verdict      time
============================ ================================= ============ ===========
record (signoff-5)           clean clone of 04e4fae, empty     SIGNOFF PASS 3 h 23 min
                             build folder, empty ``HOME``
release                      the same build                    SIGNOFF PASS 25 min
branch test                  copy of signoff-5's routed        both PASS    56 min
                             database
CI rehearsal                 clean clone of 04e4fae, empty     pass         32 min
                             ``HOME``
============================ ================================= ============ ===========

The record run is ``make signoff SIGNOFF_ARGS=--record``; the release run is
``signoff run signoff/fowler_dnr.toml --release --out build/signoff_release``
on the same flow folder, from the working checkout, whose flow, constraints,
RTL, bench and configuration are those of 04e4fae. The branch test and the
CI rehearsal ran on the same machine beside them, the branch test during
the record's ECO stage and the rehearsal during the release run. The
machine has 15 cores; the flow is pinned at eight threads.

An earlier clean-clone run of commit 02ec351 (signoff-4) was cut off by a
machine stop in its ECO stage. Its placement, tree and global-route
reports were release 1.0's, and its routed database, written as DEF,
differed from release 1.0's only by the six renamed ``ctrl_clk_balance``
nets.

The make's steps in signoff-5, from its ``time:`` lines:

================ ======== ================ ========
step             seconds  step             seconds
================ ======== ================ ========
synthesis        185      sign-off         1,861
floorplan        21       views            760
grid             115      reset simulation 229
scan             15       floorplan check  13
placement        397      scan simulation  122
clock trees      579      targets          139
global route     981      broadcast report 140
detailed route   2,564
ECO, first pass  3,798
ECO, second pass 216
final            28
================ ======== ================ ========

The endpoints that 1.0 left short
---------------------------------

In run signoff-3, 373 endpoints were under 6 ps of hold at FF in functional
mode (from its timing facts, ``scripts/hold_counts.py``):

========================================= =========
endpoint, launched from                   endpoints
========================================= =========
scan-data pin (SI), a ``clk`` flop        320
scan-data pin (SI), a ``scan_in`` port    2
data pin (D), a ``clk`` flop              35
data pin (D), a ``ctrl_clk`` flop         5
data pin (D), an input port               6
macro data or address pin, a ``clk`` flop 5
========================================= =========

By unit: ``u_lap_delay`` 96, ``u_filter_coarse`` 63, ``u_filter_fine`` 58,
``u_stream_in`` 37, ``u_fine_window`` 27, ``u_remosaic`` 26,
``u_level_window`` 23, and 43 over ten smaller units. Every one of them had
more than 30 ps of setup at SS (the 2,976 under 10 ps had at least 136 ps in
the ECO stage's own timing).

Why the tree left them short: the global-route stage repairs hold to 5 ps of
margin on global-route estimates (its report: worst hold +5.00 ps in
signoff-3, signoff-4 and signoff-5), and the extracted wires of the routed block read
less delay. At the start of the ECO stage the same database read -7.5 ps. The
scan chain's short hops between neighbouring flops make most of the list. The
cause lies upstream of the ECO stage, in stages that this release may not
change, so the ECO stage's rule restores the margin once the wires are real.
In release 1.0 the stage's window was 3 ps at FF only, and 102 of its 164
buffers went to ``u_lap_delay1``'s inputs, placed by their drivers.

The ECO stage's rule
--------------------

``flow/eco.tcl``, section HOLD:

* every endpoint under the window of hold slack at FF or SS, on the stage's
  extraction of the routed database, gets a BUFx2 between its net and its
  pin, placed at the pin (by its load), so that the driver's wire keeps its
  length and the new net is a few microns;
* after all of them are in, each is timed again; one still under 12 ps gets
  a second BUFx2 in series, and so on up to three;
* a buffer stays only where the endpoint keeps at least 10 ps of setup at SS
  (the project's aim) with it: the delay is judged against the setup that
  the endpoint has, not against 1.0's fixed bar of 30 ps; an endpoint whose
  setup can't pay is listed in ``eco_hold_left.txt`` with its figures.

The kit's HB hold cells stay out, as in every stage (``set_dont_use`` on
``*xp*``, for their pin access). After the edits the stage's own timing uses
the routed wires for every net that the edits left alone and no wire for the
new and split nets, so the figures that it prints before routing are a guide
only; the figures that count are those after routing and extraction.

The window, in three attempts:

============ ========================================= ====================================
run          rule                                      result
============ ========================================= ====================================
eco-6        window 8 ps, target 12 ps, one pass,      hold +5.0 ps at FF in the preview
             full route (commit 02ec351)               sign-off of its build; 5 endpoints
                                                       under 6 ps, none of them buffered
eco-7        a second pass on eco-6's database,        cut off by a machine stop during its
             window 7 ps, incremental route, one site  detailed route; no result
             of padding beside each new cell
signoff-5    first pass window 14 ps, full route;      hold +7.95 ps after the first pass in the
                                                       stage's own extracted timing; the second
                                                       pass found nothing under 7 ps and passed
                                                       through
             second pass as eco-7 (commit 04e4fae)
============ ========================================= ====================================

eco-6 buffered 2,156 endpoints with 2,413 BUFx2 and its route converged
(violations 15,643, 1,468, 664, 22, 0). In its preview sign-off (``signoff
run --only slack,frozen,goals`` on its folder) hold was +5.0 ps at FF, +11.5
at TT and +15.7 at SS, and setup +29.9 ps at SS; ``[frozen]`` passed with
2,413 cells added and none moved. Every endpoint that it had buffered ended
above 6 ps. The 5 under 6 ps were endpoints that its window had left alone:
the full reroute had moved their hold by up to -7.5 ps (one endpoint in a
hundred moved by more than -1.7 ps), for example
``u_stream_in.g_entry[1].entry_q[2]/D``, fed from the ``s_axis_tdata[2]``
port, from 11.9 to 5.0 ps. The window therefore became 14 ps (the goal of
6 ps and the largest move seen, 7.5 ps, rounded up), and a second pass,
which routes only its own nets and so moves nothing else, mends what the
first pass's reroute still brings under 7 ps.

In signoff-5 the first pass (run eco-8) read the routed database at -7.53 ps
of hold and +30.64 ps of setup, found 8,313 endpoints under 14 ps at FF or
SS and added 8,633 BUFx2: one on each endpoint, a second on 287 and a third
on 33. Five endpoints stayed under 12 ps after three buffers and are listed
in ``eco_hold_left.txt``: the three reset entry registers ``rst_q``,
``rst_in_q`` and ``rst_out_q`` (4.9, 1.7 and 5.0 ps before routing, each with
about 284 ps of setup) and two bits of the input skid entries (10.5 and
10.6 ps). Their figures before routing have no wire on the new nets; in the
sign-off's timing of the routed block they read 45.0 to 52.1 ps at FF and
74.6 to 90.1 ps at SS, so the pre-route reading understated the three
buffers' wires across the die by some 40 ps there. No port, slew or
clock-pin buffer and no SLVT swap was needed. It routed every net again
(106,580 nets, 97,882 of them with wires before) in 3,398 s, with 15,869,
1,385, 644, 5, 1, 1 and 0 violations after the router's passes, and the
stage took 3,774 s. Its own extraction after routing read +7.95 ps of hold
and +35.73 ps of setup, with no endpoint under 6 ps at FF or SS and one
under 10 ps at FF.

The second pass (run eco-9) found no endpoint under 7 ps, and took the
pass-through branch in the build: "no cell new or moved: the routed wires
pass through unchanged; 0 nets rerouted", in 197 s (216 s in the make,
with its own extraction of 73 s).

Routing the ECO: incremental attempts
-------------------------------------

The release's aim was to route only the nets whose pins the edits changed, in
20 minutes or less. Three attempts on a copy of release 1.0's routed
database (with the route stage's net renaming applied) missed it; the build
routes in full, as release 1.0 did, and the incremental route stays in the
stage as ``ECO_ROUTE=incremental``.

============ ==================================== ================================
run          what changed                         result
============ ==================================== ================================
eco-3        incremental global route around the  first pass 2,365,654 violations;
             edits, the changed nets' wires taken 4,026 nets reported unconnected;
             up; extraction in the same session   the router crashed at 1,189 s
eco-4        as eco-3, and the guides of every    922,649 violations by 30% of the
             net that keeps its wires taken off   first pass; stopped by hand
eco-5        as eco-3, with the extraction in a   first pass 2,120 violations,
             session of its own                   second 304; the third stopped on
                                                  DRT-1231 at 1,864 s
============ ==================================== ================================

Each ran at eight threads beside other work, and each added 2,413 or 2,414
hold buffers on 2,156 or 2,157 endpoints and routed 4,560 or 4,562 nets.

* eco-3 repeated what release 1.0's comment recorded of an earlier attempt
  (2.4 million violations after the first pass). The nets reported
  unconnected included nets that the edits never touched, such as
  ``advance_coarse``.
* eco-4 tested the guides as the cause and was wrong: the violations came as
  before.
* Two probes of the detailed router alone, first pass only, found the cause.
  On release 1.0's routed database as written (probe drt-1) the router found
  no violation (pin access 8 minutes, first pass 9.5 minutes, 1,286 s in
  all). On eco-4's edited database (probe drt-2) it found 2,031,889 by 90%
  of the first pass and 4,023 nets unconnected. Written as DEF, an untouched
  net such as ``advance_coarse`` had 51 segments and vias in release 1.0's
  database and a single path of vias in eco-4's: the extraction of the
  routed database in the ECO session (``extract_parasitics``) reorders the
  wires that it reads, and the router then takes the untouched nets for
  broken.
* eco-5 extracted in a session of its own (``flow/eco_extract.tcl``), and
  its first two passes were clean in the ordinary way. But each of the
  router's first three passes in incremental mode sweeps every worker of the
  block (8 to 10 minutes each, after 8 minutes of pin access), so an
  incremental route costs as much as a full one on this block; and the third
  pass stopped on DRT-1231 at ``u_filter_fine.u_normalize.centre_s7[2]``'s
  scan-enable pin, a pin that the edits never touched, of a flop beside a
  new buffer. The retry would have routed again for as long.

So the first pass routes in full (``ECO_ROUTE=full``, the default), which
1.0's stage proved, and the miss stands: the first pass of signoff-5 routed for 3,398 s
(the stage 3,774 s), and the branch test's incremental route of 28 nets took
2,968 s, against the aim of 20
minutes, and every wire is routed again in the first pass. What limits it is
the detailed router's incremental mode on this block (three whole-block
passes and a whole-block pin access, about 35 minutes before any repair) and
new cells beside flops taking the access points of their untouched pins. The
second pass routes incrementally, with one free site on each side of every
new cell at legalisation so that its neighbours keep their access points.


Branch tests
------------

``scripts/eco_branches.sh`` (``make eco-branches``) ran both branches on a
copy of signoff-5's routed database, each in a folder of its own, at four
threads each and beside the record run's first ECO pass, with the second
pass's incremental route:

* pass-through (window -1000 ps): 0 endpoints, no cell new or moved, "no
  cell new or moved: the routed wires pass through unchanged; 0 nets
  rerouted", 215 s. PASS.
* retry (window -4 ps, ``ECO_FAULT=retry``): 8 endpoints, 20 BUFx2, 28 nets
  of the edits. The injected stop named ``eco_hold_buffer_111790/A``; its
  net ``net8721`` lost its wires, the incremental global route ran again,
  and the second attempt's detailed route ended with 22, 5, 5 and 0
  violations. Routing took 2,968 s, the run 3,366 s. PASS.

Each checker was also seen to fail: ``--check retry`` on the pass-through
folder ("the injected stop is not in the log") and ``--check pass-through``
on the retry folder ("the summary does not say that the wires passed
through"). The build itself took the pass-through branch in its second
pass (above).

Later, on the same copy of signoff-5's routed database, the script ran the
first pass's retry (run eco-10, ``ECO_BRANCHES=retry ECO_BRANCH_ROUTE=full``,
eight threads, with ``flow/eco.tcl`` of commit 04e4fae): 8 endpoints under
-4 ps, 20 BUFx2; the injected stop named ``eco_hold_buffer_111790/A`` and
its net ``net8721``; every wire was taken up again, the whole block got a
fresh global route, and the second attempt's detailed route ended with
15,879, 1,491, 595, 9 and 0 violations. Routing took 2,785 s, the stage
3,085 s and the run 3,111 s. ``--check retry`` gave PASS. Its hold after
routing, -3.1 ps worst on the stage's extraction (225 endpoints under 4 ps),
is that of the -4 ps test window, which buffered only 8 endpoints.

The same script's new ``fallback`` branch runs the Makefile's second-pass
rule with make itself, in a scratch flow folder that holds only a copy of a
database as the first pass's result, with ``OPENROAD=false`` so that the
stage's command exits 1 at once. On a copy of signoff-5's first-pass
database the rule put that database in place byte for byte, wrote "SECOND
PASS FAILED (exit 1, logs/eco2.log): the first pass's database stands" as
its summary and said so in make's output: PASS, in 2 s. Its checker was seen
to fail on a folder whose ``eco2/eco.odb`` is another database, on one whose
summary does not say SECOND PASS FAILED, and on the build's own flow folder
(no ``make.out``). The time-out (``timeout 3600``) ends in the same branch
with exit status 124; it was not run.

``make eco-branches`` at commit d6c1d5b then ran all three branches of the
new script together on the same routed database (four threads for each ECO
run): pass-through PASS in 256 s; retry PASS in 3,149 s (the same injected
stop on ``eco_hold_buffer_111790/A``, an incremental route of 28 nets in 2
attempts, routing 2,739 s); fallback PASS. The make took 3,152 s.

The retry branch's detailed route, for 28 nets, took 49 minutes at four
threads: the router's pin access and first passes sweep the whole block
whatever the size of the change, as in eco-5.

Outline and floorplan
---------------------

``flow/floorplan.tcl`` now takes the frozen die and core as numbers (223.452
x 148.770 um, core 219.132 x 144.450 um), prints the utilisation that the
netlist gives in them (54.0% in signoff-4) and stops if it is over 54.5%. It
was seen to stop once: a copy of the synthesised netlist with 1,000 extra
BUFx24 cells needed 55.4% and the stage ended with "the netlist no longer
fits", writing no database. The floorplan of signoff-4 written as DEF is
byte for byte the same as release 1.0's.

The route stage now renames a net that carries an instance's name (the six
``ctrl_clk_balance`` nets), after detailed routing, as the final stage did:
the sign-off writes the ``[frozen]`` start as a netlist, and Yosys refused
the routed database with those names. The wires are untouched.

Sign-off
--------

``SIGNOFF PASS fowler_dnr: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record``. ``lock`` was not applicable in the clean
clone, which had no locked limits beside it; the release run, from the
working checkout, compared them and passed. ``goals`` judged the hold goal
(``hold_slack_ns`` 0.011618, at least 0.006) and ``frozen`` passed its four
keeps (placement, pins, outline, logic: 0 changes each) with 8,633 cells
added, 0 removed, 0 resized, 0 moved and 62,078 nets rerouted. The record
run wrote 22 figures to ``runs/signoff.csv``. The release run on the same build
gave ``SIGNOFF PASS fowler_dnr: 30 passed; not applicable: antenna, rebuilt,
levels, faults`` in 1,515 s, with ``lock`` compared, ``goals`` and
``frozen`` judged again, its ``record`` check finding all 24 recorded
figures within 2%, and nothing open.

============================== ========================== ==========================
figure                         signoff-5 (1.1)            signoff-3 (1.0)
============================== ========================== ==========================
setup at SS                    +35.7 ps                   +24.3 ps
hold at FF, TT, SS             +11.6, +20.5, +26.3 ps     +3.5, +8.8, +4.8 ps
hold endpoints under 4, 6,     0, 0, 0                    6, 373, 2,976
10 ps at FF
clock-pin slew at TT           46.7 ps (limit 60)         47.7 ps
port skew at SS                ``clk`` 27.1 ps (limit     ``clk`` 25.5 ps
                               47.1)
worst slew                     0.265 ns at SS (limit      0.233 ns
                               0.32)
IR drop at SS                  VDD 2.10%, VSS 1.63%       the same
                               (estimates)
power at SS, workload          82.3 mW (estimate)         81.3 mW
routing                        0 violations, 0 opens,     0, 0, 446,047 um
                               452,491 um
cells                          89,666 synthesised,        89,666, 98,187
                               106,656 placed
utilisation, routed            60.3%                      58.3%
coverage                       99.9% lines, 99.4%         the same
                               branches
mutants                        27 of 30, 19 of 20 in      the same
                               control
RTL equivalence on random      76 of 33,810 points        75
cycles only
============================== ========================== ==========================

Hold, every mode and corner, from the sign-off's timing facts
(``scripts/hold_counts.py``; 23,414 endpoints in each):

====== ====== ============ ========= ========= ==========
mode   corner worst hold   under 4   under 6   under 10
====== ====== ============ ========= ========= ==========
func   FF     +11.6 ps     0         0         0
func   TT     +20.5 ps     0         0         0
func   SS     +26.3 ps     0         0         0
shift  FF     +11.6 ps     0         0         0
shift  TT     +20.5 ps     0         0         0
shift  SS     +26.3 ps     0         0         0
====== ====== ============ ========= ========= ==========

The worst hold endpoint is a data input of the fine line macro
``u_fine_window.u_fine_line1`` (``wd_in[39]``, +11.6 ps at FF, an estimate);
the worst register endpoint is a scan-data pin in ``u_remosaic`` at
+11.8 ps.

The project's own checks in the same make all passed:
``scripts/check_targets.tcl`` (``clk`` insertion 317.5 ps latest against
350, skew 54.7 ps against 80, ``ctrl_clk`` 279.6 ps against 420,
utilisation 54.0% at synthesis and 60.3% routed, SLVT 3.7% against 32%), the
four-state reset simulation, the floorplan check (58 of 58), the shift
simulation of all 16 chains on the final database, and the stall and
broadcast report (advance trees 2 to 3 deep, worst +119.6 ps; worst of all
trees the coarse reciprocal at +47.9 ps, +44.3 in signoff-3). ``make views``
built every hand-off view and read each one back.

The layout picture ``runs/final.png`` is the final stage's picture
(``flow/picture.tcl``) of this run, scaled to 1000 pixels wide with
ImageMagick.

Excerpts
--------

The first ECO pass's summary (``build/flow/reports/eco_summary.txt``)::

    port buffers 0, slew buffers 0, clock-pin buffers 0, hold buffers 8633, SLVT swaps 0
    8633 cells new, moved or resized; full route of 106580 nets (eco_rerouted.txt) in 1 attempts; routing 3398 s
    hold endpoints after routing, extracted: ff: under 4 ps 0, under 6 ps 0, under 10 ps 1; ss: under 4 ps 0, under 6 ps 0, under 10 ps 0
    stage time 3774 s

The second pass's (``build/flow/eco2/reports/eco_summary.txt``)::

    port buffers 0, slew buffers 0, clock-pin buffers 0, hold buffers 0, SLVT swaps 0
    no cell new or moved: the routed wires pass through unchanged; 0 nets rerouted
    stage time 197 s

The record run's sign-off, and the release run's::

    PASS  slack        36 of 36 items passed, 810 s
    PASS  frozen       4 of 4 items passed, 918 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fowler_dnr: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 542 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fowler_dnr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The stage's own extraction after routing counted one FF endpoint under
10 ps; the sign-off's extraction found none (worst +11.6 ps).

What is open
------------

No check is open and ``signoff/pending`` is empty. These stand:

* Missed aim: an ECO that routes only the nets that it touches, in 20
  minutes or less. Three attempts (eco-3 to eco-5) missed it; the first
  pass routes every wire again (3,398 s in signoff-5), and the second pass's
  incremental route, seen in the branch test, took 2,968 s for 28 nets at
  four threads. What limits it: the detailed router's pin access and first
  passes sweep the whole block in incremental mode, and new cells beside
  flops can take the access points of untouched pins (DRT-1231 in eco-5).
* The full reroute moved some figures against release 1.0, every target
  still met: ``clk`` insertion 317.5 against 316.5 ps, skew 54.7 against
  52.8 ps, ``clk`` port skew 27.1 against 25.5 ps, worst signal slew 0.265
  against 0.233 ns, power 82.3 against 81.3 mW.
* The second pass's fallback on a time-out (``timeout 3600``) has not run;
  its fallback on a stage that exits non-zero ran once in the branch test.
* The bench's twelve runs took 29.4 s of simulation in signoff-5, against
  an aim of 30 s.
* Four mutants survive, each analysed in the verification plan.

Measured on the same build after the record was first written: the
integration notes' clock arrivals at each corner and the Liberty models'
clock tree paths, which were still release 1.0's, now come from signoff-5's
sign-off folder and views (``scripts/clock_arrivals.py``), as do its
crossing and port slacks (``scripts/report_ports.tcl``) and view SDC
references. At SS the ``clk`` registers arrive at 245.9 / 275.0 / 299.6 ps
(earliest / mean / latest; release 1.0: 246.7 / 275.8 / 298.1 ps).

Also after the record: the first pass's retry (every wire taken up again
after DRT-1231) and the second pass's fallback on a failing stage were each
seen to work once in the branch test (run eco-10 and the ``fallback``
branch, "Branch tests").

Documents after the record: the interface specification and the
specification were corrected in nine places where their text was false or
left the behaviour open (``s_axis_tready`` in the blank rows after a frame,
the lag of an output line, ``FRAME_DONE``, when ``IDLE`` rises, the settings
of a held first pixel, a ``tuser`` after a long last line, the length of a
reset, the reciprocal index, and the edges at which a ``STATUS`` clear acts).
The design's behaviour was kept: the RTL, constraints and layout are those of
commit 04e4fae. The cycle figures were read from a probe simulation of the
RTL with Verilator (``m_axis_tready`` held high, widths 256, 200, 128, 96, 64
and 24, height 24) that is not part of the repository or of any check.

A second correction of the interface specification followed. It states that
after an early ``tuser`` one more pixel can be taken while the held pixel
waits, in the cycle after each row end of the zero completion, and that the
blank-row schedule and the ``P - 1`` wait hold without stalls, each stalled
cycle moving every later row boundary by one. The same probe method gave the
figures: widths 256, 200 and 96, height 24, an early ``tuser`` after five
rows and ten pixels with the next pixel offered at once or 1,000 cycles later;
and a width of 256 with ``m_axis_tready`` low for 300 and then 37 cycles in the
blank rows, where each later boundary came that many cycles later and a stray
pixel waited 325 cycles. The row for a frame of another width was also split
across two table rows by a second line in its first column; it is one row now.
The RTL, constraints and layout are still those of commit 04e4fae.
