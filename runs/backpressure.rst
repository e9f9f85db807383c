Random backpressure runs
========================

The requirements ask for a run under random backpressure that stays bit-exact
and neither loses nor repeats a pixel. The bench makes two such runs,
``+test=backpressure +seed=1`` and ``+seed=2``, on the ``backpressure`` case
(two frames of 256 x 24 with strong noise). Both ports are random:
``m_axis_tready`` runs in segments of single stalls, bursts, toggling and long
stalls, and ``s_axis_tvalid`` has gaps. Every output beat is compared with the
model. Apart from that comparison the bench counts the handshakes at both
ports and fails the run if either count differs from the model's. It also
counts the cycles with ``m_axis_tready`` low while output beats are still
owed, and the longest run of such cycles.

RTL
---

The figures below are from the sign-off run ``signoff run
signoff/fowler_dnr.toml --only bench,coverage,mutants`` of 2026-12-20 on
commit a27258d, with the testbench of the commit that adds this note before
it was committed. Both runs passed. The first six rows are the ``FIGURE``
lines (``backpressure_*``), and the last three come from the line each run
prints at its end.

=============================================== ========== ==========
figure                                          seed 1     seed 2
=============================================== ========== ==========
pixels taken at ``s_axis``                      12,288     12,288
pixels in the case                              12,288     12,288
pixels delivered at ``m_axis``                  11,520     11,520
pixels in the model's output                    11,520     11,520
cycles with ``m_axis_tready`` low               50.26 %    49.06 %
longest stall (cycles)                          447        408
falls of ``m_axis_tready``                      4,662      4,675
gaps in ``s_axis_tvalid``                       1,919      2,164
cycles from the first to the last input pixel   27,612     26,302
=============================================== ========== ==========

Each run also passed its phase check: ``m_axis_tready`` fell, a one-cycle
stall started and an input gap started at each of the 40 column phases. The
count check was seen to fail once, on a copy of the testbench that expected
one output pixel more::

   BENCH FAIL 12288 pixels in and 11520 out, the model has 12288 and 11520 (cycle 37207)

The stall figures have no limit of their own. The bench does not see the
SRAM pins, so the stalls after a read rest on the memory schedules, as
Fowler-DNR verification explains under Testbench runs.

Netlists
--------

The sign-off's ``gatesim`` check repeats both runs on the synthesised and the
final netlist, each from three random register starts and from all ones. In
the recorded run signoff-3 (commit 1841acb) all 16 of these runs passed, and
every one printed the RTL's figures:

=============================================== ========== ==========
figure, each netlist and each start             seed 1     seed 2
=============================================== ========== ==========
pixels taken at ``s_axis``                      12,288     12,288
pixels in the case                              12,288     12,288
pixels delivered at ``m_axis``                  11,520     11,520
pixels in the model's output                    11,520     11,520
cycles with ``m_axis_tready`` low               50.26 %    49.06 %
longest stall (cycles)                          447        408
=============================================== ========== ==========

The RTL runs of the same sign-off (``bench``) gave the same six figures. The
figures agree because the bench drives both ports from its own seeded
generators and the design answers in the same cycles on every netlist.

In the third-pass side build (flow files of commit 382aacd, sign-off not
recorded) the final netlist's runs had failed on one pixel, from the
scan-output fault that ``runs/third_pass.rst`` describes. The fixed flow no
longer makes that fault.
