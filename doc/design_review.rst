Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Each finding below has the case
that fails, its severity, the fix, and the test or run that covers it. R12 came
from the same kind of review of a later change to the pipeline, and R13 to
R17 from a second reading of the plan. Each of those was tested on the design
as it then stood (commit b922f1e).

Every bench run named below passed on the RTL and on the synthesised and final
netlists in the recorded run signoff-3 (sign-off ``bench`` and ``gatesim``,
the netlists from three random starts and from all ones), as it had in the
earlier run signoff-2. The unrecorded sign-off of the side build of the third
pass is no evidence for any row, because its final netlist carried the
scan-output fault described in the run record of the third pass. The flow of
run signoff-3 carries the fix, and its equivalence check proved every
register of the final netlist equal to the synthesised one.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - W = 256, odd input row 31. A level-1 column has two cycles of
       ``u_l1_line``'s 64-bit port but needs about 111 bits read and 50
       written, so the input would fall to 0.8 pixel a cycle.
     - high
     - ``u_l1_line`` holds only the ``G1`` rows, one column a word. ``L1`` x3
       and ``G1'`` x2 take the 64 spare words of the fine delay macros. Every
       macro has a word layout and a schedule for each kind of row.
     - Memory schedules in the specification; bench run ``workload`` in run
       signoff-3 (24,576 input pixels in 24,576 cycles).
   * - R2
     - Stripes at W = 256 followed by one at W = 208. The deep stages still
       need the old frame's tail while the narrow frame's rows enter, and the
       ``L0`` ring is overwritten before it is read.
     - high
     - A frame of another width waits with its first two pixels in the input
       buffer; ``s_axis_tready`` is then low while blank rows of the old width
       drain the old frame.
     - Bench run ``widths,gaps`` (256, 208, 256), bit-exact, on the RTL and
       on both netlists in run signoff-3, as in runs signoff-1 and signoff-2.
   * - R3
     - Core reset while idle, during a stall or at power-up: every clock gate
       is closed, so gated registers keep stale state.
     - high
     - Every clock-gate enable is ``advance | reset_active``.
     - Bench run ``reset_core`` (idle, stall, mid-frame) in run signoff-3;
       ``scripts/reset_sim.sh`` (four-state) in the make of run signoff-3.
   * - R4
     - ``rst_n`` is registered on entry, so ``s_axis_tready`` stays high for
       a cycle after the reset is sampled and a pixel is lost; on AXI4-Lite a
       write is erased and its response never comes.
     - high
     - Every handshake output is gated by the reset entry register. The
       interface specification gives the cycle in which each port accepts
       again.
     - Bench runs ``reset_core`` and ``reset_ctrl`` in run signoff-3.
   * - R5
     - A read in cycle t and a stall in t+1. The macro's output is valid only
       in t+1, so a register frozen with the pipeline loses the word.
     - high
     - The wrapper loads its read-data register on the edge after every read,
       whatever ``advance`` is. Our macro models drive X without ``ce``.
     - Bench runs ``backpressure`` (stalls in every phase of the column
       period) and ``patterns,waiting`` in run signoff-3.
   * - R6
     - A full filter for each level: the level-1 filter is busy 25% of the
       time and the level-2 filter 6%.
     - medium
     - One filter for ``L0`` and one shared by ``L1`` and ``G2`` in fixed
       slots.
     - Cell count by module at the first synthesis (run synth-2, in the run
       record of the first synthesis).
   * - R7
     - ``L1'(4)`` needs ``G2'(3)``, ready after input row 23, not 21.
     - medium
     - ``L1'(j)`` and ``G1'(j)`` at ``2j + 15``.
     - Row latency table; bench run ``workload`` bit-exact in run signoff-3.
   * - R8
     - H = 64 and a ``tuser`` at row 10: three frames in flight. A ``tlast``
       at column 100 of 256 shifts every row boundary.
     - medium
     - Early frames are completed with zero rows, short lines padded, long
       lines cut, each with a sticky status bit.
     - Bench run ``errors,strays`` (test ``errors``) in run signoff-3.
   * - R9
     - With ``scan_en`` held at 1 in the flow, no edge passes a clock gate, so
       shift hold is not repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free; sign-off's modes hold it.
     - Shift-mode hold in run signoff-3: worst +3.5 ps at FF and +4.8 ps at
       SS, on the same paths as in ``func`` and on no shift path. The earlier
       runs missed hold on ``func`` paths alone (signoff-1: -4.2 ps on
       ``rst_n``; signoff-2: -4.1 ps into the delay line macro).
       ``scripts/scan_sim.sh`` passed through all 16 chains of the final
       database in the make of run signoff-3, as in the first and second
       passes. Release 1.1 (run signoff-5): shift-mode hold +11.6 ps at FF,
       +20.5 ps at TT and +26.3 ps at SS, equal to ``func``, and the scan
       simulation passed again on its final database.
   * - R10
     - At three levels an output pixel reaches about 17 raw columns to each
       side, past the 8-column apron, so adjacent stripes can differ at the
       seam.
     - medium
     - None in the design: the apron and the depth are the specification's.
       The reach and its effect are stated.
     - ``model/seams.py`` (figure in the integration notes).
   * - R11
     - LEVELS = 2 keeps an idle delay macro.
     - medium
     - LEVELS = 2 also drops ``u_lap_delay1``. The design stays at three
       levels.
     - Nothing while LEVELS = 3.
   * - R12
     - W = 24. The coarse path's column lag (several tens of cycles) exceeds a
       24-cycle row, so a line buffer's writer overtakes its reader.
     - high
     - Rows take at least 128 cycles: blank columns with ``s_axis_tready``
       low pad narrow rows. Stripes of 128 pixels and more run at one pixel a
       cycle.
     - Bench runs ``small,saturate,narrow`` (test ``small``, W = 24, 28) and
       ``tall``, bit-exact in run signoff-3.
   * - R13
     - A receiver that holds ``m_axis_tready`` low until it sees
       ``m_axis_tvalid``. With ``ready_q`` loaded from ``tready`` alone, the
       empty output buffer never fills and both streams wait for ever.
     - high
     - ``ready_q`` loads ``m_axis_tready | ~m_axis_tvalid``, so the pipeline
       runs while no beat waits. Two buffer entries still cover the beat in
       flight (commit 7bc8f31).
     - Bench run ``patterns,waiting`` (test ``waiting``): a hang on b922f1e,
       bit-exact after the fix and in run signoff-3.
   * - R14
     - Two reads of one macro on successive advances, then a stall. A read
       register that ignores the stall would load the second word over the
       first before the pipeline takes it.
     - medium
     - None needed. Reads are issued only on an advance and consumed on the
       next one, and the wrapper shows the macro's output in the cycle after
       the read and its held copy after that.
     - Bench run ``patterns,waiting`` (test ``patterns``): fixed ``tready``
       patterns 1,1,0, 1,1,1,0 and 1,0, and single drops at every column;
       passes on both RTLs and in run signoff-3.
   * - R15
     - Frames of one width with idle gaps of 1 to 17 rows between them, so
       the level-1 and level-2 rows of the two frames fall in rows of
       different parity.
     - medium
     - None needed. The level-1 words are read, modified and written back
       field by field, with ring tags that count only frame rows, so rows of
       the two frames never share a write.
     - Bench run ``widths,gaps`` (test ``gaps``): 25 frames, gaps of 0 to 17
       row periods and six that end inside a blank row; passes on both RTLs
       and in run signoff-3.
   * - R16
     - After a core reset in mid-frame the upstream goes on with the rest of
       the frame without ``tuser``; a frame may also carry ``H + 1`` rows.
     - medium
     - The interface now states that the block is between frames after a
       core reset, and that such pixels are taken within ``P - 1`` cycles
       without stalls and discarded, with no ``STATUS`` bit. The design
       already behaved so.
     - Bench run ``errors,strays`` (test ``strays``); passes on both RTLs and
       in run signoff-3.
   * - R17
     - W = 24: the ``L0`` ring of 14 rows is overwritten before the fine
       filter reads it, if a row lasts 24 cycles.
     - high
     - Covered by R12: rows last at least 128 cycles. The specification now
       derives each ring's margin between its last read and the write that
       replaces it (``P - 1`` cycles for ``L0``).
     - Bench run ``small,saturate,narrow`` (test ``narrow``): widths 24 to
       40 and around 128, back to back, with and without stalls, in run
       signoff-3.
