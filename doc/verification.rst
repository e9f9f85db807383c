Fowler-DNR verification
=======================

The design is checked against the Python model, which implements the
arithmetic of the specification, and against the interface specification at
its ports. The top-level testbench was written from the two specifications
alone, without reading the RTL.

Model and test cases
--------------------

``model/dnr_model.py`` is the frame model and ``model/dnr_stream.py`` the
frame rules of the input stream. ``python3 model/test_model.py`` runs the
model's own checks (the reciprocal table, flat frames, a hand-worked filter
window, saturation, every stream rule). ``python3 model/gen_cases.py`` writes
the cases in ``tests/cases/``, each with a ``notes.txt`` that says what it
holds:

================ ======================================================= ========================
case             frames                                                  purpose
================ ======================================================= ========================
``workload``     3 x 256 x 32, back to back                               throughput, power
``backpressure`` 2 x 256 x 24, strong noise, short coarse shifts           random stalls
``widths``       256, 208 and 256 wide, 24 lines                          width change
``small``        24 x 24 twice, then 28 x 28                              smallest frame
``tall``         24 x 8188                                                tallest frame
``errors``       3 x 64 x 24 with a short line, a long line, stray        frame errors
                 pixels and an early ``tuser``
``saturate``     128 x 24 with extremes and zero tables                   saturation, zero weights
``gaps``         25 x 128 x 24, the input idle for 0 to 17 row periods    gaps between frames
                 between them, and six gaps that end inside a blank row
``strays``       3 x 128 x 24, a core reset before row 10 of the first    pixels outside a frame
                 frame with the rest of it sent without ``tuser``, and a
                 25th row after the second
``narrow``       W 24 (written as 16), 24, 32, 32, 40, 36, 124, 128,     narrow lines
                 128, 132, 24 lines, back to back
================ ======================================================= ========================

A line ``4nnn`` of ``input.hex`` holds ``s_axis_tvalid`` low for ``nnn``
cycles (hex), and a line ``2nnn`` holds ``rst_n`` low for ``nnn`` cycles while
the beats go on. The stream model drops the open frame at a core reset.

Testbench runs
--------------

``tb/fowler_dnr_tb.sv`` has twelve runs (``design.json``). Every run compares
the output beats bit for bit with the case, checks the AXI4-Stream rules at
both ports, and ends on ``BENCH PASS`` or ``BENCH FAIL``.

=========================== ====================================================================
run                         what it checks beyond the output data
=========================== ====================================================================
``workload``                one pixel a cycle across frame boundaries (``FIGURE input_pixels``
                            and ``input_cycles``)
``backpressure`` (two       random ``m_axis_tready`` (single stalls, bursts, long stalls,
seeds)                      toggling) and ``s_axis_tvalid`` gaps, in every phase of a column;
                            pixels taken and delivered equal the model's counts (``FIGURE
                            backpressure_*``, with the share of cycles with ``tready`` low and
                            the longest stall)
``widths,gaps``             the wait for a frame of another width; frames after idle gaps, where a
                            frame that meets a blank row waits at most ``P - 1`` cycles and every
                            output line starts in its row
``small,saturate,narrow``   the 128-cycle row period, saturation of every stage, zero weight sums,
                            and widths 24 to 40 and around 128 back to back, first unstalled under
                            the ``tready`` and latency rules, then with random stalls
``tall``                    the largest ``H``
``errors,strays``           the frame errors, ``STATUS``, W1C and ``irq``; after a core reset in
                            mid-frame and after a frame of ``H + 1`` rows, pixels between frames
                            are taken within a row period and make no output
``reset_core``              core reset mid-frame, idle and during a stall; no handshake while in
                            reset; ``s_axis_tready`` back in the cycle the specification gives
``reset_ctrl``              control reset mid-transaction and mid-frame; the frame in flight
                            finishes with its captured settings
``registers``               every register, every ``wstrb`` pattern, tables, unmapped addresses
``patterns,waiting``        ``m_axis_tready`` repeating 1,1,0 and 1,1,1,0 (256 wide) and 1,1,0 and
                            1,0 (24 and 28 wide), one-cycle drops at every column of a 256-pixel
                            row, and a receiver that raises ``tready`` 1 to 6 cycles after it sees
                            ``tvalid`` and drops it after 1 to 12 beats, at each line end and when
                            ``tvalid`` falls
``concurrent``              register traffic during frames, clamping of ``WIDTH`` and ``HEIGHT``
=========================== ====================================================================

While an output beat waits (``m_axis_tvalid`` high, ``m_axis_tready`` low),
at most two input beats are taken. A run fails when no stream handshake
happens for 4096 cycles while beats are owed, or no handshake on any port for
20,000 cycles. On the RTL of commit b922f1e the ``waiting`` test fails: no
stream handshake for 4096 cycles, at input beat 2 of 1936. The other new tests
pass on both RTLs.

The ``backpressure`` runs and the ``patterns`` test are what puts a cycle
without an advance right after an SRAM read (R5 in the design review) and
after two reads of one macro on successive advances (R14). The pipeline stands
still in the cycle after an edge that refused a waiting output beat, when
``ready_q`` is low, and in any cycle without an input pixel or a blank column
to take (Stall and broadcast in the specification). The memory schedules place
every read at a fixed input column modulo ``P``. The fine and ``G1`` lines
read on even columns, the level-1 pairs at ``4q + 36`` and the row-major
streams at ``8w`` plus an offset, among them ``u_cdiff_line`` at ``8w + 61``
to ``8w + 63`` and one ``u_lap_delay`` macro at ``8w + 53`` and ``8w + 54``,
which are the successive reads of R14. Every read position thus repeats with
a period of 2, 4 or 8 columns. A ``backpressure`` run fails unless
``m_axis_tready`` falls, a one-cycle stall starts and an input gap starts at
each of 40 column phases, a multiple of 8, so stalls and gaps come right after
reads at every position of the schedules. The phase is that of the column at
the input port, which leads the pipeline's column by the zero to two beats in
the input buffer, and the bench does not see the macros, so this rests on the
schedules and not on a count at the macro pins. Whenever a beat waits, the
``patterns`` test stalls after every two or three advances under 1,1,0 and
1,1,1,0 on the 256-wide case and after every advance under 1,0, over whole
frames, and it drops ``m_axis_tready`` for one cycle at each of the 256
columns of a row.

Every delay in the testbench is a constant, and a run fails if
``+period_ns`` is more than 1% away from its 0.942 ns. While the delays were
held in variables, Verilator allowed for ``#0`` and evaluated most of the
design in its active region. It also resumes a process blocked in ``wait()``
on each pass of that region, so the waits that last a whole stream are event
controls. In ``signoff run --only bench,coverage,mutants`` of 2026-12-20 the
twelve runs took 42.1 s (27.1 s in ``tall``) on commit 95e38d8 with the
machine nearly idle, and 30.6 s (19.1 s in ``tall``) on commit a27258d with
constant delays, at a load average of about 12. The wall time follows the load, so the two bench
programs were also run side by side on every entry on the same day: 39.0 s
against 26.5 s in all, and 23.1 s against 17.1 s for ``tall``. In the recorded
run signoff-3 the twelve runs took 20.6 s of simulator CPU time, 12.6 s of it
in ``tall``, and in run signoff-5 (release 1.1, the same RTL and bench, with
the record's flow running beside it) 29.4 s.

Three checks of these runs have not yet been seen to fail on a bad input: no
output frame before its input frame, the one-row limit on taking a pixel
between frames, and the ``P - 1`` wait of a frame after an idle input. The
input fill rule was seen to fail on a copy of the RTL whose front ready copy
was forced to 1. The pixel counts of the ``backpressure`` runs were seen to
fail on a copy of the testbench that expected one output pixel more, and the
period check on ``+period_ns=1.5``.

Coverage and mutants
--------------------

In runs signoff-3 and signoff-5 the coverage check reached 99.9% of the RTL's lines (954 of
955) and 99.4% of its branches (486 of 489), with no exclusion. The line not
reached is line 144 of ``dnr_normalize``, and the branches are at lines 144
and 149 of ``dnr_normalize`` and line 240 of ``dnr_stream_in``. CI runs the
same check. The mutant check of runs signoff-3 and signoff-5 caught 27 of 30 mutants over
all modules (90%), with two more proved equivalent and one set aside, and 19
of 20 in control logic (95%). Earlier runs gave the same figures:
``signoff run --only coverage`` at commit 66c7e96, ``signoff run --only
mutants`` at commit 7561628, and the run of 2026-12-20 on commit a27258d with
constant delays in the testbench. Four mutants survive in run signoff-3, the
same four as in those runs:

====================================================== ==================================================
survivor                                               analysis
====================================================== ==================================================
clock inverted at the gate of one ``TABLE0`` entry     A table write strobe lasts a ``ctrl_clk`` cycle,
                                                       two ``clk`` edges, so an entry loaded on the
                                                       falling edge holds the same value. No test at the
                                                       ports can see it.
``u_laplacian1``: the shift enable inverted            The ``G1`` sample at its input is held for two
                                                       advances, so loading it on the other advance of
                                                       the pair gives the same delay line.
``u_lap_delay``: a bit of the ring's upper wrap stuck  ``ring14`` with an offset of -1 never exceeds 13,
                                                       so that branch is unreachable.
``u_stream_in``: bit 3 of ``row_top_q`` inverted       The count of rows above stops at 7 instead of
                                                       15, and no stage tells apart counts of 4 and
                                                       more. No test at the ports can see it.
====================================================== ==================================================

The inverted bit 3 of ``row_top_q`` is read inverted everywhere, its own hold
path included, so the bit toggles on every advance that loads nothing. The
register is clocked only on advances and a row slot has ``P`` of them, a
multiple of four, so the count sampled into the row history at column 0 is
still correct. The saturation test at the end of a row reads the count with
bit 3 flipped and fires at 7, so rows 8 and later of a frame and the blank
rows after it carry 7 instead of 8 to 15. A frame start writes 0 whatever the
register holds, and after a reset the input stage waits at column 0 for the
next frame start, so the reset value reaches no row. A window reaches at most
two level-1 rows or one level-2 row above its own row, which is four input
rows. The stages test the count only for 0, for 2, for ``top / 2 = 0`` and
``top / 4 = 0``, and the level-1 reduce clamp uses ``top / 2`` only below 2.
All of these are the same for every count of 4 and more. In a simulation of
the mutant the row history differed only in those entries, and every output
port in every cycle of all twelve runs matched the design's, including
``m_axis_tuser`` and ``m_axis_tdata`` while ``m_axis_tvalid`` is low.

A survivor of this draw, bit 12 of ``u_stream_out.head_q`` stuck at 1, set
``FRAME_DONE`` on every output beat. The ``concurrent`` run now clears
``FRAME_DONE`` at line 4 of frame 1 and reads ``STATUS`` after four more
output beats. It fails on that mutant with "STATUS reads 00000800 in the
middle of frame 1 (line 4) after FRAME_DONE was cleared", and run signoff-3
caught it there. A fifth survivor of an earlier draw, a carry-save bit of a
coarse weight unit's square, was caught once the ``backpressure`` case carried
strong noise and short coarse shifts.

Other checks
------------

- ``scripts/reset_sim.sh``: a four-state simulation in Icarus of the RTL
  mapped to Yosys generic gates, with every register starting unknown. Both
  resets are held for 32 cycles, and the script fails if any control output
  is unknown after that. It passed in the makes of runs signoff-3 and
  signoff-5. It was seen
  to fail on a copy of ``dnr_csr`` with one register left without reset. A
  wrapper copy with ``read_q`` left without reset still passed, because that
  register reaches only data.
- ``scripts/scan_sim.sh``: writes the netlist of a database, traces each
  chain from ``scan_in[n]`` to ``scan_out[n]``, and shifts a random pattern
  through all 16 chains in Verilator with ``scan_en`` high, cell models built
  from Liberty. Every bit must come out after exactly the chain's length with
  the chain's polarity (each SDFH inverts). On the placed database of run
  place-2, on the final database of the first pass (``make signoff`` at
  commit 35e0b21) and on the final databases of runs signoff-3 and
  signoff-5 all 16 chains pass. In run signoff-3 fifteen ``clk`` chains hold 715 or 716 flops and
  the ``ctrl_clk`` chain 195. It was seen to fail on a copy with one flop's
  scan enable tied low, one with a chain cut and rejoined, and one with a
  cell that has no model. It proves connection, order and polarity, not hold.
- ``scripts/check_floorplan.tcl``: holds the placed database to the floorplan
  and scan targets. It passed all 58 of its checks on the placed databases of
  runs signoff-3 and signoff-5. It was seen to fail on a database with one macro flipped,
  one pin moved and one chain cut.
- ``scripts/check_targets.tcl``: insertion delay and skew of each clock at
  SS over every register and macro clock pin, the utilisation of the core and
  the SLVT share of cells, each against its target. A missed target must
  stand in ``signoff/pending`` under its own key, and a key there must name a
  missed target. On the final databases of runs signoff-3 and signoff-5
  every target was met and ``signoff/pending`` was empty. It was seen to fail on a placed
  database (no clock tree) and on the global-route database of run grt-2
  while the skew row still stood in the pending list after the skew had been
  met.
- ``scripts/hold_counts.py``: reads the sign-off's timing facts of a run
  and prints, for each mode and corner, the worst hold slack and the number
  of endpoints under 4, 6 and 10 ps. It judges nothing (the sign-off's
  ``slack`` check and its goal on ``hold_slack_ns`` do). It was seen to fail
  on a missing folder and on a slack line whose figure is not a number.
- ``scripts/clock_arrivals.py``: reads the sign-off's timing facts of a run
  (the arrival at each register clock pin in functional mode) and the
  Liberty models of ``make views``, and prints for each corner the earliest,
  mean and latest register arrival of each clock and the models' minimum and
  maximum clock tree paths, for the integration notes. It judges nothing. It
  was seen to fail on a missing folder, on an arrival that is not a number,
  on a corner without ``ctrl_clk`` sinks and on a Liberty model without a
  maximum clock tree path.
- ``scripts/report_ports.tcl``: times the hand-off views of a build (netlist,
  SPEF and functional view SDC of one corner, with that corner's Liberty) and
  prints the worst slacks at the ports and across the two clocks for the
  integration notes, with the worst of all endpoints. It judges nothing; on
  the views of run signoff-5 its worst setup and hold of all endpoints equal
  the sign-off's at each corner. It was seen to stop on a missing view and on
  an unknown corner.
- ``scripts/eco_branches.sh`` (``make eco-branches``): runs the ECO stage's
  pass-through and retry branches, each on a copy of a routed database, with
  the second pass's incremental route, and judges each from its summary and
  log. On a copy of run signoff-5's routed database both
  passed (pass-through in 215 s; retry in 3,366 s, with the injected stop's
  net routed again in the second attempt), and each branch's checker was
  seen to fail on the other branch's folder ("Release 1.1"). With
  ``ECO_BRANCH_ROUTE=full`` it ran the first pass's retry once (run eco-10:
  every wire taken up again, a fresh global route and a clean second
  detailed route; 3,111 s at eight threads; PASS). Its ``fallback`` branch
  runs the Makefile's second-pass rule with ``OPENROAD=false`` in a scratch
  flow folder and checks that the first pass's database stands byte for byte
  and that the summary says SECOND PASS FAILED; it passed once on a copy of
  signoff-5's first-pass database, and its checker was seen to fail on a
  folder with another database, on one with another summary and on a folder
  without make's output. The rule's time-out has not been run. ``make
  eco-branches`` at commit d6c1d5b ran all three branches together on
  signoff-5's routed database and each passed (3,152 s).

Known weaknesses
----------------

- No run places an event on the two ``clk`` edges at which a ``STATUS``
  clear acts (the first ``ctrl_clk`` edge at which the write's response can be
  taken, and the ``clk`` edge before it), so "set wins" and the clear of an
  event one cycle earlier are not tested.
- The ``s_axis_tready`` rules are checked only on unstalled streams, and not
  in the ``errors`` run. The pixel taken at a row end while an early
  ``tuser``'s pixel is held, and the blank-row boundaries moved by output
  stalls, are therefore not checked; those runs check the output data against
  the model.
- The tables are written only between frames in the bench; a write during a
  frame is specified as leaving that frame's output unspecified and is not
  checked.
- Gate-level simulation has no delays (cell models from Liberty), so it
  shows the function of the netlists and not their timing. In run signoff-3
  all twelve runs passed on the synthesised and the final netlist, each from
  three random starts and from all ones.
- The equivalence checks of run signoff-5 compare the netlists only with
  ``scan_en`` at 0 and leave out ``scan_out``, which ``scripts/scan_sim.sh``
  covers. In the comparison of the final netlist with the RTL (the ``rtl``
  check), 76 of 33,810 compare points (75 in run signoff-3: register bits of
  both normalisers, the two vertical reduces and one CSR read bit) rest on 64
  random runs of 20,000 cycles and not on a proof.
