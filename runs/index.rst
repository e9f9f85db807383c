Runs
====

Each row is one run of the flow at the commit given (the clock-tree and
global-route runs in ``build/cts``, from a copy of the place-2 database). The
first synthesis read the range filter from the work tree before it was
committed in 9d6b00c. WNS and
TNS are setup at SS with 5% derates and 28 ps of uncertainty, with ideal
clocks before the tree. Hold is the worst at FF; cts-1's figures are before
repair, and it ran an earlier version of ``flow/cts.tcl`` than the one
committed. Blank cells were not measured.

========= ======= ============ ======== ========== ========= ======== === ============= ===============
run       commit  stage        WNS (ps) TNS (ps)   hold (ps) overflow DRC cell area     record
========= ======= ============ ======== ========== ========= ======== === ============= ===============
synth-1   fb93868 synthesis                                               118,069 cells synth_first.rst
place-1   9d6b00c placement    -258     -1,256,494                        20,120 um2    place_first.rst
synth-2   8205d0f synthesis                                               92,594 cells  synth_first.rst
place-2   64bdd35 placement    +54      0                                 17,215 um2    place_first.rst
cts-1     d024af2 clock tree   -22                 -332                                 cts_first.rst
cts-3     d024af2 clock tree   +14.6    0          +4.2                   18,240 um2    cts_first.rst
grt-1     d024af2 global route -38.5    -240       -37.1     0            18,240 um2    cts_first.rst
route-1   cdec232 detail route                               0        0                 first_pass.rst
synth-3   7bc8f31 synthesis                                               92,594 cells  first_pass.rst
place-3   cdec232 placement    +34.2    0                                 17,224 um2    first_pass.rst
cts-4     cdec232 clock tree   +2.8     0          +4.2                   18,608 um2    cts_clones.rst
cts-5     59070bc clock tree   +12.9    0          +3.7                   18,481 um2    cts_clones.rst
grt-2     59070bc global route +5.3     0          +3.1      0                          first_pass.rst
route-2   59070bc detail route                               0        0                 first_pass.rst
signoff-1 35e0b21 sign-off     +27.5               -4.2               113 18,368 um2    first_pass.rst
synth-4   7bedd4d synthesis                                               92,538 cells  second_pass.rst
place-4   1472c58 placement    +47.8    0                                 17,240 um2    second_pass.rst
cts-6     1472c58 clock tree   +11.3    0          +4.5                   18,508 um2    second_pass.rst
grt-3     e1f05e8 global route +6.9     0          +5.0      0                          second_pass.rst
route-3   e1f05e8 detail route                               0        0                 second_pass.rst
signoff-2 e1f05e8 sign-off     +0.4                -4.1               0   18,399 um2    second_pass.rst
place-5   382aacd placement    +13.3    0                                 17,176 um2    third_pass.rst
cts-7     382aacd clock tree   +9.6     0          +4.9                   18,437 um2    third_pass.rst
grt-4     382aacd global route +14.8    0          +5.0      0                          third_pass.rst
route-4   382aacd detail route                               0        0                 third_pass.rst
eco-1     382aacd ECO          +31.2               -6.8               0                 third_pass.rst
place-6   3badd4a placement    +10.4    0                                 17,176 um2    third_pass.rst
cts-8     3badd4a clock tree   +15.9    0          +4.4                   18,440 um2    third_pass.rst
grt-5     3badd4a global route +15.1                                                    third_pass.rst
grt-6     ad0b586 global route +15.1    0          +5.0      0                          third_pass.rst
place-7   1841acb placement    +10.4    0                                 17,176 um2    third_pass.rst
cts-9     1841acb clock tree   +15.9    0          +4.4                   18,440 um2    third_pass.rst
grt-7     1841acb global route +15.1    0          +5.0      0                          third_pass.rst
route-5   1841acb detail route                               0        0                 third_pass.rst
eco-2     1841acb ECO          +30.6               -7.5               0                 third_pass.rst
signoff-3 1841acb sign-off     +24.3               +3.5               0   18,337 um2    third_pass.rst
eco-3     466b800 ECO                                                                     release_1_1.rst
eco-4     466b800 ECO                                                                     release_1_1.rst
eco-5     466b800 ECO                                                                     release_1_1.rst
eco-6     02ec351 ECO          +29.9               +5.0               0                 release_1_1.rst
eco-7     04e4fae ECO                                                                     release_1_1.rst
place-8   02ec351 placement    +10.4    0                                 17,176 um2    release_1_1.rst
cts-10    02ec351 clock tree   +15.9    0          +4.4                   18,440 um2    release_1_1.rst
grt-8     02ec351 global route +15.1    0          +5.0      0                          release_1_1.rst
route-6   02ec351 detail route                               0        0                 release_1_1.rst
place-9   04e4fae placement    +10.4    0                                 17,176 um2    release_1_1.rst
cts-11    04e4fae clock tree   +15.9    0          +4.4                   18,440 um2    release_1_1.rst
grt-9     04e4fae global route +15.1    0          +5.0      0                          release_1_1.rst
route-7   04e4fae detail route                               0        0                 release_1_1.rst
eco-8     04e4fae ECO          +35.7               +8.0               0                 release_1_1.rst
eco-9     04e4fae ECO          +35.7               +8.0               0                 release_1_1.rst
signoff-5 04e4fae sign-off     +35.7               +11.6              0   18,954 um2    release_1_1.rst
eco-10    1f4934c ECO          +29.9               -3.1               0                 release_1_1.rst
========= ======= ============ ======== ========== ========= ======== === ============= ===============

route-1 is a rehearsal on a copy of the cts-3 database in ``build/cts``, with
the global and detailed routing scripts of commit cdec232; its fill step
failed and it wrote no database. synth-3 is the frozen RTL. place-3 to
route-2 are the main build (``make final``). signoff-1 is the recorded
``make signoff`` of that layout, with extracted parasitics (WNS at SS, hold at
FF, DRC markers that stock blocks do not have, cells and macros in the area).

synth-4 to signoff-2 are the second pass, one ``make final`` from synthesis
(with the flow files of the commits given, which change no stage before the
one named) and ``make signoff SIGNOFF_ARGS=--record``. place-4 and cts-6 ran
the flow of commit 1472c58 before it was committed; grt-3 is the stage of
commit e1f05e8, which also ran once from the same tree database in a side
folder with four threads and gave the same repair counts and slacks.

place-5 to eco-1 are the side build of the third pass (``build/flow3``), with
the flow files of commit 382aacd, some of them before they were committed.
eco-1's figures are the ECO stage's own, on its extraction before its edits
(hold at FF with the SS extraction); it added 142 hold buffers and routed the
block again with no violation. The sign-off of that build was not recorded;
it found the scan-output fault of ``runs/third_pass.rst``.

place-6 to grt-5 are the clean-clone run of commit 3badd4a (``make signoff
SIGNOFF_ARGS=--record``); a side build of the same commit gave the same
placement. grt-5's setup figure is after setup repair; its hold repair, with
a margin of 15 ps, stopped at the buffer cap (RSZ-0060) and the run ended
there.
grt-6 is the side build ``build/flow4`` of the fixed flow from the same
placement and tree (cts-8's figures repeated there exactly), with the hold
margin back at 5 ps.

place-7 to signoff-3 are the recorded run of the third pass: ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 1841acb, whose flow files
are those of ad0b586. Its placement, tree and global route repeated place-6,
cts-8 and grt-6 exactly. eco-2's figures are taken before its edits, as
eco-1's; it added 164 hold buffers and routed the block again with no
violation. signoff-3 gave SIGNOFF PASS.
The release run, ``signoff run --release`` on the same build, gave SIGNOFF
PASS with every recorded figure within 2% (release record "Release 1.0").

eco-3 to eco-7 are the trials of release 1.1's ECO stage, each on a copy of a
routed database of release 1.0's flow ("Release 1.1"). eco-3 to eco-5 routed
incrementally and did not finish: eco-3 had 2.4 million violations after its
first pass, eco-4 922,649 by 30% of its first pass, and eco-5 304 after its
second pass before it stopped on DRT-1231. eco-6 routed in full; its figures are those of its preview
sign-off (``signoff run --only slack,frozen,goals``), after routing. eco-7, a
second pass on eco-6's database with the ECO stage of commit 04e4fae before
it was committed, was cut off by a machine stop during its detailed route.

place-8 to route-6 are the first clean-clone run of release 1.1 (signoff-4,
commit 02ec351), cut off by a machine stop in its ECO stage; its placement,
tree and global-route reports were those of place-7, cts-9 and grt-7, and
its routed database, written as DEF, differed from release 1.0's only by the
six renamed ``ctrl_clk_balance`` nets.

place-9 to signoff-5 are the recorded run of release 1.1: ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 04e4fae with an empty
build folder and an empty ``HOME``. Its placement, tree and global-route
reports give place-7's, cts-9's and grt-7's figures. eco-8 is the ECO
stage's first pass and eco-9 its second; their figures are the stage's own
extraction after routing (eco-9 passed eco-8's database through).

eco-10 is the first pass's retry branch, run once by ``scripts/eco_branches.sh``
(``ECO_BRANCHES=retry ECO_BRANCH_ROUTE=full``, eight threads) on a copy of
signoff-5's routed database with a hold window of -4 ps, so its hold figure
is that of a test, not of a build. Its figures are the stage's own
extraction after routing.
