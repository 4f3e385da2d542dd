=========================
Koyukuk-TEX Design Review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault that such a case showed, with the fix now in Koyukuk-TEX
Specification and the bench or flow run that covers it. Rows R9 and C1 to C3
come from a second reading of the plan after the first fixes, row V1
from verification of the RTL, and rows L1 and L2 from a reading of the
routed levels and their sign-off configurations. Bench tests are
named as in the testbench (workload, frames, stalls, config, map_write,
reset_clk, reset_ahb, reset_cut, reset_min, reset_hold, bist, bist_fault,
bist_status, jtag, vectors, edges).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 6 lanes a step of one column against two dyes (8 products) takes 2
       cycles, so a pass took 2,048 cycles and the block gave 33.75 M wells/s
       against the 48 M needed. The 1,024-cycle pass held only at 8 lanes.
     - serious
     - A pass is a fixed stream of 2,048 four-product units at ``LANES``
       products a cycle, ``ceil(8192/LANES)`` cycles. Coefficient words are
       staged (current and next) and the well accumulator closes one well and
       opens the next in one cycle.
     - workload (throughput figures at ``LANES`` = 8) and the workload and
       vectors runs at 6 and 7 lanes of ``tests/lanes.sh``
   * - R2
     - One frame, then ``pix_valid`` low: the last well row was computed only
       during the next frame's first pair, so 512 wells never left, and a
       coefficient load between frames changed the old frame's last row.
     - serious
     - A flush pass with a zero even row follows each frame's last pair
       without waiting for input, and the next frame's first pair only fills the
       row buffer. A frame takes ``K`` passes and that fill, about ``K + 0.5``
       passes at 8 lanes.
     - frames (single frame then idle, one-row frame, load between frames),
       config (loads between frames and during a frame)
   * - R3
     - Odd frame height: the last pair and the next frame's pair 0 both used
       east entry 0, so one row's well 127 was added into the previous row's.
       With ``K`` = 1 every pass used entry 0.
     - serious
     - The east entry is chosen by a bit that toggles on every pass, flush
       passes included.
     - frames (heights 1, 5 and 3 back to back, with ``trc_ready`` low near
       well 127)
   * - R4
     - The plan claimed every SRAM is accessed every cycle, but at 8 lanes
       the row buffer ports run at 1 in 4, the region map once a well and the
       trace FIFO ports at 1 in 2, so the IR runs saw about 29 to 43 mW less
       than the customer's virus.
     - moderate
     - Every port's duty is given, and the IR runs add the missing access
       power per macro as ``macro_mw``, derived from the Liberty energies.
     - power and IR runs at both levels
   * - R5
     - ``hresetn`` alone with writes posted in the bridge's Gray-coded FIFO:
       the write pointer went to 0, the clk side saw stale entries and
       replayed old writes into the coefficient memories. ``rst_n`` alone
       repeated done writes the other way.
     - serious
     - Either reset clears both sides of the bridge, which answers ERROR
       until both are out of reset. The posted-write FIFO was then removed
       (C2).
     - reset_clk, reset_ahb, reset_min
   * - R6
     - BIST started from the TAP while frames flow: ``BIST_EN`` changed while
       the lanes read the coefficient memories in the cycle before and after,
       which the SRAM datasheet forbids, and March patterns left on
       ``trc_data`` as traces.
     - serious
     - A BIST start first holds the data path in reset, and ``bist_enable`` rises
       two cycles later and falls two cycles before release. Traffic in
       flight is lost and the memories are reloaded.
     - bist (start in mid-traffic, no trace during BIST, pass reported,
       correct traces after reload), bist_fault (a stuck-at bit in every
       SRAM model, all 18 fail flags reported)
   * - R7
     - Stripe 1 at the start of a pass: the lanes updated the west entry in
       six consecutive cycles and won each time, so the link's second beat
       found the one holding register full and was lost, and the path grew
       past 4 cycles.
     - serious
     - The well accumulator deposits a boundary well's own part as one
       two-beat update, and a link beat waits at most two cycles in a
       two-entry queue: input register, two waits and the add make 4 cycles.
     - assertions in the edge bank (latency and queue overflow) in every
       run. In lockstep a link beat never meets a lane update on one entry,
       so no bench run fills the queue; the edge bank test (row V1)
       exercises the collision
   * - R8
     - SRAM input hold at the slow corner is up to 1.11 ns on data and 0.94
       ns on address against 0.29 ns of flip-flop clock to output, up to 0.9
       ns short on some 400 inputs per partition if the SRAM clock is not
       early.
     - moderate
     - Mask pins tied high. The SRAM clock branch is taken early (0.2 to 0.3
       ns) within the 0.7 ns skew limit, hold buffers cover the rest, and the
       partition area allows for them.
     - hold at the slow and fast corners in every mode at both levels, and the
       flat skew script, which counts the SRAM clock pins
   * - R9
     - A well sum of 64 products of 22 bits reaches 134,086,656 in magnitude,
       which the plan's 26-bit well sums overflow for large coefficients and
       bright pixels.
     - serious
     - Well sums and edge-bank entries are 28-bit. Only the 16-product partial
       sums on the links stay 26-bit, which they fit.
     - edges (extreme coefficients and full-scale pixels)
   * - C1
     - After BIST, or after ``rst_n`` alone, a stalled pixel source resumed in
       mid-frame while the block started a new frame, and every later frame
       was misaligned.
     - serious
     - The ``RUN`` bit holds the data path and ``pix_ready`` low until
       software sets it, and the first beat after that starts a frame.
     - bist, reset_clk
   * - C2
     - A lone reset could lose or replay an AHB write that the posted-write
       FIFO had already answered with OKAY.
     - serious
     - A four-phase handshake carries one access at a time. OKAY comes only
       after the clk side has performed the access, and ERROR if a reset or
       BIST prevents it.
     - reset_clk, reset_ahb, reset_min
   * - C3
     - A read could overtake the write before it through separate
       synchronizers and return the old value.
     - moderate
     - One access at a time through one ordered path.
     - config (write then read of one address back to back)
   * - V1
     - The edge bank's arbitration was never exercised. In the top the
       stripes run in lockstep, so every link beat reaches its side at least
       three cycles from a lane deposit, no bench run puts a beat in the
       holding queue, and the queue's code is excluded from coverage. A
       fault in the lanes' priority, the queue or the 4-cycle bound would
       go unseen by every bench run.
     - moderate
     - A unit test drives the edge bank alone, moves each neighbour's
       partial sum across the lanes' deposits on the west entry and both
       east entries, and checks every sum, the bound and the queue depth.
     - ``tests/edge_bank.sh`` in CI
   * - L1
     - Power and static drop were averaged over the whole workload run, whose
       first 232,000 ns of 360,522 ns load coefficients with the lanes idle.
       The figures (29.5 mW and 0.064% for the partition, 177.1 mW and
       1.009% for the top) understated the power virus.
     - serious
     - Both sign-off configurations measure power and drop over the busy
       frames (``power_from_ns`` to ``power_to_ns``, which the workload
       prints). The partition draws 47.32 mW there and the top 253.91 mW.
     - power and IR in the whole sign-off runs 43 (partition) and 46 (top)
   * - L2
     - The centre channel was 80 um wide, against the specification's 40 um
       between partitions, and the miss was listed nowhere. The global router
       takes no track from a gcell that a partition touches, and a 40 um
       channel off the gcell grid had kept too few tracks.
     - serious
     - Every partition starts on a gcell edge and each channel is the part
       gcell after a partition and five whole gcells, 38.88 um with no rows,
       so the router keeps 150 vertical tracks in it (Koyukuk-TEX
       Specification, section Top outline).
     - ``scripts/check_floorplan_top.tcl`` in ``make checks``, seen to fail on
       the 80 um channel; routed in run 44 with 0 router violations
