Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Each finding below has the case
that fails, its severity, the fix, and the test or run that covers it. R12 came
from the same kind of review of a later change to the pipeline.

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
     - Memory schedules in the specification; bench run ``workload``
       (throughput figure).
   * - R2
     - Stripes at W = 256 followed by one at W = 208. The deep stages still
       need the old frame's tail while the narrow frame's rows enter, and the
       ``L0`` ring is overwritten before it is read.
     - high
     - A frame of another width waits with ``s_axis_tready`` low while blank
       rows of the old width drain the old frame.
     - Bench run ``widths`` (256, 208, 256), bit-exact.
   * - R3
     - Core reset while idle, during a stall or at power-up: every clock gate
       is closed, so gated registers keep stale state.
     - high
     - Every clock-gate enable is ``advance | reset_active``.
     - Bench run ``reset_core`` (idle, stall, mid-frame).
   * - R4
     - ``rst_n`` is registered on entry, so ``s_axis_tready`` stays high for
       a cycle after the reset is sampled and a pixel is lost; on AXI4-Lite a
       write is erased and its response never comes.
     - high
     - Every handshake output is gated by the reset entry register. The
       interface specification gives the cycle in which each port accepts
       again.
     - Bench runs ``reset_core`` and ``reset_ctrl``.
   * - R5
     - A read in cycle t and a stall in t+1. The macro's output is valid only
       in t+1, so a register frozen with the pipeline loses the word.
     - high
     - The wrapper loads its read-data register on the edge after every read,
       whatever ``advance`` is. Our macro models drive X without ``ce``.
     - Bench runs ``backpressure`` (stalls in every phase of the column
       period).
   * - R6
     - A full filter for each level: the level-1 filter is busy 25% of the
       time and the level-2 filter 6%.
     - medium
     - One filter for ``L0`` and one shared by ``L1`` and ``G2`` in fixed
       slots.
     - Cell count by module at the first synthesis (run record of the first
       synthesis).
   * - R7
     - ``L1'(4)`` needs ``G2'(3)``, ready after input row 23, not 21.
     - medium
     - ``L1'(j)`` and ``G1'(j)`` at ``2j + 15``.
     - Row latency table; bench run ``workload`` bit-exact.
   * - R8
     - H = 64 and a ``tuser`` at row 10: three frames in flight. A ``tlast``
       at column 100 of 256 shifts every row boundary.
     - medium
     - Early frames are completed with zero rows, short lines padded, long
       lines cut, each with a sticky status bit.
     - Bench run ``errors``.
   * - R9
     - With ``scan_en`` held at 1 in the flow, no edge passes a clock gate, so
       shift hold is not repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free; sign-off's modes hold it.
     - Shift-mode hold in the sign-off run and the scan shift simulation,
       neither run yet; the flow's own timing bounds ``scan_en`` by the shift
       budget (run place-1).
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
     - Bench runs ``small`` and ``tall`` (W = 24, 28), bit-exact.
