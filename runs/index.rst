Runs
====

Each row is one run of the flow in ``build/flow`` at the commit given. The
first synthesis read the range filter from the work tree before it was
committed in 9d6b00c. WNS and
TNS are setup at SS with ideal clocks before the tree, 5% derates and 28 ps of
uncertainty. Hold, overflow and DRC are measured from global routing on, so a
placement run leaves them blank.

======= ======= ========= ======== ========== ==== ======== === ============= ===============
run     commit  stage     WNS (ps) TNS (ps)   hold overflow DRC cell area     record
======= ======= ========= ======== ========== ==== ======== === ============= ===============
synth-1 fb93868 synthesis                                       118,069 cells synth_first.rst
place-1 9d6b00c placement -258     -1,256,494                   20,120 um2    place_first.rst
synth-2 8205d0f synthesis                                       92,594 cells  synth_first.rst
place-2 64bdd35 placement +54      0                            17,215 um2    place_first.rst
======= ======= ========= ======== ========== ==== ======== === ============= ===============
