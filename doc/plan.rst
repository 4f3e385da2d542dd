=========================
Koyukuk-TEX Specification
=========================

Design
======

Koyukuk-TEX is the per-well trace extractor of a zero-mode-waveguide
sequencing readout chip. It turns raw pixels into four dye amplitudes per
well per frame for up to 480,000 wells at 100 frames/s. It is one hardened
block in IHP SG13G2, clocked at 135 MHz (7.407 ns), of about 81,000 cells and
18 SRAMs.

Each well images onto a 2x2 pixel patch. Its amplitudes are a weighted
least-squares solve over the 4x4 pixel window around it, applied as a
precomputed 4x16 block of 12-bit coefficients on 10-bit pixels, so a well
costs 64 multiply-accumulates. The frame is 512 wells wide and is cut into
four stripes of 128 wells. The top level ``tex_top`` holds four copies of one
hardened stripe partition ``tex_stripe`` (instances ``u_stripe_0`` to
``u_stripe_3``, west to east), which compute in lockstep and exchange partial
sums for the wells on their common edges.

.. list-table:: Sizes
   :header-rows: 1

   * - Level
     - Cells (planned)
     - SRAMs
   * - ``tex_stripe``, each of four
     - 17,000 (estimate)
     - row buffer ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two coefficient
       memories ``RM_IHPSG13_1P_256x48_c2_bm_bist``, region map
       ``RM_IHPSG13_1P_256x16_c2_bm_bist``
   * - ``tex_top`` own logic
     - 13,000 (estimate)
     - trace FIFO, two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - Block
     - about 81,000
     - 18

The measured cell counts come from the first synthesis and are given in the
run records.

Data flow
=========

Pixels enter on a 40-bit valid/ready bus that carries one 10-bit pixel for
each stripe in every beat. The top's pixel distributor registers the beat at
the pins, holds it in a four-beat skid queue, since ``pix_ready`` is itself
registered, and sends it through an equal-depth pipeline to all four stripes
at once. It keeps one
credit counter per stripe and sends a beat only when every counter is above
zero, so a beat goes to all four stripes or to none.

In a stripe the pixel intake puts beats into a 16-entry input FIFO, returning
one credit per entry freed. A pending-column buffer collects the arriving row
pair. The row buffer holds the three pixel rows above the arriving pair, one
word per pixel column (three 10-bit rows and two spare bits). It is read once
per column per pass into a window register, and the column is written back
with the new rows after that read. The lane control steps through the pass
schedule, reading both coefficient memories and, once a well, the region map.
The lanes (``LANES`` multipliers of 12x10 bits, then column sums for two dyes)
feed the well accumulator, which holds the four sums of the well in progress,
and the edge bank, which holds the boundary wells 0 and 127. Finished wells
are rounded, saturated and sent to the top as one 64-bit result word.

The top's trace merge takes the four stripes' results in well order through
per-stripe pipelines and writes them to the trace FIFO, which drives the
64-bit trace bus. Where the FIFO fills, a hold signal reaches all four
stripes in the same cycle and their lanes stall together.

The AHB-Lite bridge on ``hclk`` carries configuration accesses to the clk
domain, where the configuration bus reaches the stripes' configuration
targets and the control registers. The JTAG TAP on ``tck`` starts the memory
BIST controller, which tests all 18 SRAMs through their BIST pins. The
frame-capture pass-through bus ``fcb_in`` to ``fcb_out`` shares the block's
clock and channels but not its function.

Pixel order
===========

The pixel array of a frame of ``K`` well rows (1 to 2,048) is ``2K`` rows of
1,024 columns. Stripe ``s`` owns pixel columns ``256s`` to ``256s+255``.
Pixels arrive in row pairs ``(2k, 2k+1)``. Within a pair they arrive column by
column in the order 255, 0, 1, ..., 254, the even row's pixel first. Beat
``b`` of a frame is therefore pair ``k = b / 512`` and, with ``m = b % 512``,
pixel row ``2k + m % 2`` at column 255 if ``m / 2 = 0`` and column ``m/2 - 1``
otherwise (integer division). ``pix_data[10s+9:10s]`` is stripe ``s``'s pixel
at that row and column. A frame is ``512K`` beats.

Column 255 comes first so that the partial sum a stripe owes its east
neighbour's well 0 can leave at the start of the pass, when that neighbour
computes its well 0.

Well ``(i, j)`` of stripe ``s`` has global well column ``J = 128s + j``. Its
window pixel ``(r, c)``, with ``r`` and ``c`` from 0 to 3, is pixel row
``2i-1+r`` and pixel column ``2J-1+c``. A window pixel outside the array
reads as zero.

Pass schedule
=============

The pass that takes pair ``k`` completes well row ``k-1``. Its work is a fixed
stream of 2,048 units. A unit is four products, one coefficient word (four
window rows) of one dye at one window column against four pixels.

.. list-table:: Units of one pass, in order
   :header-rows: 1

   * - Group
     - Work
     - Units
   * - 1
     - partial sum for the east neighbour's well 0 (pixel column 255),
       partial sum for the west neighbour's well 127 (pixel column 0), well
       127 at window column 2 (pixel column 255)
     - 12
   * - 2
     - well 0 at window columns 1 to 3
     - 12
   * - 3
     - wells 1 to 126 in order, window columns 0 to 3
     - 2,016
   * - 4
     - well 127 at window columns 0 and 1
     - 8
   * - total
     -
     - 2,048

The order of units inside a group is not visible at the ports.
A stripe thus computes 126
inner wells of 64 products, two boundary wells of 48 own products and two
partial sums of 16 products, 8,192 products in all.

The lanes take ``LANES`` products in every lane cycle, so a pass takes
``P = ceil(8192 / LANES)`` cycles. At 8 lanes a cycle is exactly one window
column against two dyes, one word from each coefficient memory. At 6 or 7 a
unit can be split across two cycles, so the current and next word of each
coefficient memory are staged, and the well accumulator can close one well
and open the next in the same cycle. At full input rate the passes of a frame
run back to back with no idle cycle between them. The measured pass lengths
are exactly 1,024, 1,171 and 1,366 cycles at 8, 7 and 6 lanes, and the run
records give them.

.. list-table:: Throughput and frame time
   :header-rows: 1

   * - ``LANES``
     - Cycles per pass
     - Wells per cycle, block
     - Wells/s at 135 MHz
     - Wells per 1,000 cycles
     - Frame time, ``K`` = 938
   * - 8
     - 1,024
     - 0.500
     - 67.5 M
     - 500.0
     - 7.12 ms
   * - 7
     - 1,171
     - 0.437
     - 59.0 M
     - 437.2
     - 8.14 ms (estimate)
   * - 6
     - 1,366
     - 0.375
     - 50.6 M
     - 374.8
     - 9.50 ms (estimate)

A stripe completes ``128 / P`` wells a cycle, ``LANES/64`` up to rounding,
and the block four times that. 480,000 wells at 100 frames/s need 48 M
wells/s, 355.6 per 1,000 cycles, and every legal ``LANES`` meets it. At full
input and output rate the frame time is ``K`` passes plus at most 512 cycles
for the next frame's first pair (see Frame handling), for ``K = 938`` (938
rows of 512 wells cover 480,000 wells), inside the 10 ms of a frame. Pixels
are taken at ``512 / P`` beats a cycle, ``LANES/16`` up to rounding.

``LANES`` is a parameter of ``tex_pkg`` (8 unless the define ``TEX_LANES`` is
given) and is set to 8. The first synthesis gave about 16,100 generic cells
per partition at 8 lanes, 20,400 at 7 and 18,400 at 6, and 8 lanes is both
the fastest and the nearest to the 17,000-cell estimate. The run records give
these counts.

Arithmetic
==========

Pixels are 10-bit unsigned and coefficients 12-bit signed, so a product is
22-bit signed. Every sum is exact:

* a partial sum of 16 products (one window column, four rows) fits 26-bit
  signed, since 16 x 2,095,104 is below 2\ :sup:`25`,
* a well sum ``S_d`` of 64 products fits 28-bit signed, since
  64 x 2,095,104 is below 2\ :sup:`27`.

The amplitude of dye ``d`` is formed with the shift ``h = OUT_SHIFT`` (0 to
15) as

.. code-block:: text

   A_d = sat16(S_d)                            if h = 0
   A_d = sat16((S_d + 2^(h-1)) >>> h)          if h > 0

where ``>>>`` is an arithmetic shift, so ties round towards positive
infinity, and ``sat16`` clamps to -32,768 to 32,767. The rounding addition
cannot overflow 28 bits, because the largest sum (134,021,184) plus 2\
:sup:`14` is below 2\ :sup:`27`. The result word carries ``A_d`` in bits
``[16d+15:16d]`` in two's complement, on ``res_data`` and ``trc_data``
alike.

The coefficient memory ``m`` (0 or 1) holds dyes ``m`` and ``m+2``. Its word
``block x 8 + p x 4 + c`` holds dye ``d = m + 2p`` at window column ``c``,
with the coefficient of window row ``r`` in bits ``[12r+11:12r]``. The region
map word ``(i / 32) x 4 + (j / 32)`` gives, for the 32x32-well tile holding
well ``(i, j)``, the own block in bits ``[4:0]``, the west block in ``[9:5]``,
the east block in ``[14:10]`` and a spare bit ``[15]`` that is stored and
read back only. The own block computes the tile's own window columns. The
west block field of tile column 0 is the block with which the stripe computes
the partial sum it sends west (its pixel column 0), and the east block field
of tile column 3 the block for the partial sum it sends east (its pixel
column 255). Software writes these equal to the neighbour's own block. The
model computes exactly what the hardware does, so an inconsistent map still
gives bit-exact results.

Frame handling
==============

After a frame's last beat the stripes run a flush pass from the row buffer,
with the even row reading as zero, without waiting for input, so the frame's
last well row leaves at once. The next accepted beat is beat 0 of the next
frame. Its first pair only fills the row buffer. The intake starts writing it
once the flush pass has read its columns, since a column is written back only
after its last read, and then takes one beat a cycle, so the fill lasts at
most 512 cycles. A frame of ``K`` well rows at full input and output rate
therefore takes ``K`` lane passes and the fill, about ``K + 0.5`` passes at 8
lanes. Run 124 measured frames of 3 and 9 well rows back to back at 1,024 x
``K`` + 487 cycles at 8 lanes and 1,366 x ``K`` + 476 at 6 lanes, from each
frame's last trace to the next. From its first beat to its last trace, a
single frame after idle input took 1,024 x ``K`` + 544 cycles at 8 lanes and
1,366 x ``K`` + 545 at 6.

The ``RUN`` bit of the control register holds the whole clk data path in
reset while it is 0: the stripes' data path, the pixel distributor, the trace
merge and the trace FIFO. ``pix_ready`` and ``trc_valid`` are then low. The
configuration registers, the stripes' configuration targets, the memories'
contents, the BIST controller and the TAP are not affected. ``RUN`` is cleared
by ``rst_n`` and by a BIST start and is set or cleared by software. The first
beat accepted after ``RUN`` rises is beat 0 of a frame, so the pixel source
and the block agree on framing after every reset and BIST. The frame height
and output shift may be written only while ``RUN`` is 0.

Edge bank and links
===================

Each stripe's edge bank holds the boundary wells. The west entry holds well
0. Two east entries hold well 127, chosen by a bit that toggles at the start
of every pass, flush passes included, so a pass can deposit well 127's early
part while the previous pass's well 127 still waits to leave. Each entry
holds four 28-bit sums.

An entry takes two kinds of update, each of two dyes a beat (dyes 0 and 1,
then 2 and 3):

* the stripe's own part, which the well accumulator deposits as one two-beat
  update in consecutive cycles (well 0's columns 1 to 3, well 127's column 2
  early in the pass, well 127's columns 0 and 1 at its end),
* the neighbour's partial sum, two beats from the link.

An entry's read, add and write-back close in one cycle, so back-to-back
updates of one well never stall. When the lanes and a link beat update the
same entry in one cycle the lanes win and the link beat waits in a two-entry
holding queue. A lane update lasts two cycles, so a link beat waits at most
two cycles and the queue never holds more than two beats. A partial sum thus
reaches the receiving entry within 4 cycles of leaving the sender's output
register: one cycle into the receiver's input register, at most two cycles
in the queue, and one cycle for the add. Assertions in the edge bank check
the bound and that the queue never overflows in every simulation.

Each link (``lkw_*`` toward the west, ``lke_*`` toward the east) carries one
partial sum per pass in each direction, two beats of two 26-bit dyes,
registered at both ends. The link format is given in Koyukuk-TEX Interface,
section Stripe partition. The end stripes have straps (``strap_west_edge`` on
stripe 0, ``strap_east_edge`` on stripe 3) that make the missing neighbour's
part zero and ignore that link's input.

In ``tex_top`` a link beat never meets a lane deposit, at any legal
``LANES``, because the four stripes compute in lockstep and a close reaches
the edge bank a fixed number of cycles later in every stripe. The lane
control orders group 1 as the partial sum for the east neighbour, well 127's
column-2 part and the partial sum for the west neighbour. On the east side
the neighbour's partial sum therefore closes 16 products, at least two
cycles, after the column-2 part, and it then passes the neighbour's output
register and the receiver's input register, so its first beat is in the
input register three cycles after the deposit's second beat. The two
closes fall on lane cycles 3 and 5 of a pass at 8 lanes, 4 and 6 at 7 lanes,
and 5 and 7 at 6 lanes, so the margin is three cycles at each. The other
deposits are further away: the previous pass's rest of well 127 closes 48
products before that partial sum, and on the west side well 0's own part
closes 80 products after the west neighbour's partial sum. A stall stops the
lane control of all four stripes in the same cycle and only lengthens these
gaps, since the stages behind it do not stall. The holding queue is
therefore not used in the top at 6, 7 or 8 lanes. The top bench was run at 6
and 7 lanes, built as ``tests/bench.sh -l`` builds it with Verilator's line
coverage added, on its workload, stalls, frames, vectors and edges tests: all
passed, and in no stripe did a line of the queue that needs a waiting beat
run. The queue is exercised by the edge bank test (Koyukuk-TEX Verification,
section Edge bank test).

Well order
==========

Traces leave in the order of the pixel bus: well row ``i`` from 0 to ``K-1``,
within a row well column ``j`` from 0 to 127, and within a column stripe
``s`` from 0 to 3. Each stripe produces its wells in that order (well 0 from
the west entry a few cycles into the pass, wells 1 to 126 from the
accumulator, well 127 from an east entry at the end of the pass), and the
trace merge takes one result from each stripe in turn. The merge only
absorbs latency differences between the stripes. A raster order across the
whole row would need a 384-entry reorder buffer, which the two 256-word
memories do not give.

Trace FIFO
==========

The trace FIFO is two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side, 256
entries of 64 bits (memory 0 bits 31 to 0, memory 1 bits 63 to 32), written
through port B and read through port A. An output skid lets ``trc_valid``
stay high in every cycle. At the full result rate of 0.5 traces a cycle the
FIFO absorbs up to 512 cycles of ``trc_ready`` low. The trace merge writes a
result only while it holds a credit for a free FIFO entry. It keeps a queue
of 8 results for each stripe and raises ``res_hold`` to all four stripes when
any queue holds 3, which leaves room for the results already on the way (one
each in the hold register, the stripe's input register and its result
register) and the two that a stripe may still send after it sees
``res_hold``, so no result is ever lost.

Registers
=========

Configuration uses word accesses over AHB-Lite to the identity, control,
frame height, output shift, status and BIST registers, and to windows onto
the coefficient memories and region maps. The map, the reset values and the
response to each access are given in Koyukuk-TEX Interface, section
Registers. Every access crosses the bridge and is performed in the clk
domain. A coefficient write goes to all four stripes, and a coefficient or
map access takes one lane cycle from all four stripes together, which keeps
them in lockstep. A coefficient or map write that completes after the last
trace of a frame has left and before the first beat of the next frame is
accepted applies to the whole next frame, so loads are made between frames
or with ``RUN`` at 0. A write while a frame is computed takes effect for the
lane reads after it, within the bounds of Koyukuk-TEX Interface, section
Where requests meet.

The bridge carries one access at a time through a four-phase request and
acknowledge handshake over two-flop synchronizers. ``hreadyout`` stays low
until the clk side has performed the access, so an OKAY response means the
access was performed exactly once, and a read can never overtake the write
before it. On the clk side the configuration bus acknowledges a COEF or MAP
access once every selected stripe has returned its completion, which comes
back through two registers, one beside the stripe and one in the west column
(section Top).

Memory BIST and JTAG
====================

The JTAG TAP has a 4-bit instruction register and follows the IEEE 1149.1
state machine, except at the first two rising ``tck`` edges after ``trst_n``
rises (Koyukuk-TEX Interface, section JTAG). Besides BYPASS and IDCODE it has
MBIST_START, a one-bit register whose update raises or lowers the BIST start
request, and MBIST_STATUS, which captures busy, done and the fail report. The
block has no boundary scan. The codes and data registers are given in
Koyukuk-TEX Interface, section JTAG.

The clk side starts BIST on a rising edge of the synchronized start request.
A request that is already high when ``rst_n`` ends is not an edge, and an
edge while BIST is pending or busy is ignored. From the edge on, BIST is
pending until any configuration access in progress has finished. The
sequence is then:

#. ``RUN`` falls, holding the data path, dropping ``pix_ready`` and every
   functional memory enable. Busy rises, done falls and the fail flags clear.
#. Two cycles later ``bist_enable`` rises, and two cycles after that the
   first operation is issued.
#. March C- runs over all 18 memories in parallel:
   ``w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), r0``. That is
   10 x 256 = 2,560 operations a memory, one a cycle.
#. ``bist_enable`` falls 12 cycles after the last operation, once every
   compare has reached the fail flags.
#. Two cycles later busy falls, done rises and the fail flags are copied
   into the report that MBIST_STATUS reads, which keeps them until the next
   run finishes.

BIST takes about 2,575 clk cycles (19 us) from the fall of ``RUN`` to
done. The two cycles on each side of a ``bist_enable`` change keep every
access out of the cycle before and after the change, which the SRAM
datasheet forbids. Two-port memories are written through port B's BIST pins
and read through port A's. Each stripe compares the word read with the data
background in every bit at its capture register and keeps a sticky fail flag
per memory, and the top does the same for the two trace FIFO memories.
Traffic in flight is lost, and every memory ends holding zeros, so the
coefficients and the map are reloaded after BIST before software sets
``RUN``. ``rst_n`` aborts a running BIST (busy, done and the fail flags
clear). ``trst_n`` and ``hresetn`` leave it running.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Runs
   * - ``clk``
     - 7.407 ns (135 MHz)
     - stripes, pixel and trace buses, pass-through, configuration bus, BIST
   * - ``hclk``
     - 20 ns (50 MHz)
     - AHB-Lite side of the bridge
   * - ``tck``
     - 50 ns (20 MHz)
     - JTAG TAP

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. The crossings are the bridge's request
and acknowledge, with the address, data and response held steady while they
cross, the reset state passed between the bridge's two sides, and the TAP's
start request and the BIST status, with the report held while done is seen.
Every control signal among them passes the two-flop synchronizer wrapper
``tex_sync``. The TAP takes busy and done only when two successive samples
agree, so it sees idle, busy and done one at a time. Clock gating uses only
the wrapper ``tex_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``).

Resets
======

Every reset is active low and asserts asynchronously. The flip-flops of each
domain take their reset through a two-flop synchronizer (``tex_reset_sync``)
on their own clock, so they are released two edges after the reset rises.
The one exception is the AHB response state machine (``hreadyout``,
``hresp``, ``hrdata``), which takes ``hresetn`` directly, because AMBA
requires ``HRESETn`` to be released synchronously to ``HCLK``. The bridge's
handshake flip-flops and synchronizers take the synchronized resets. A reset
of one domain leaves the other domains running, and no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``rst_n``
     - 100 ns (thirteen clk and five hclk cycles at the nominal clocks)
     - Clears the clk domain: ``RUN`` and every register, a running BIST
       aborted. Memories keep their contents. ``pix_ready`` and
       ``trc_valid`` low. The pass-through is not reset. The bridge's request is cleared
       through the copy on hclk, and AHB accesses get ERROR until both bridge
       sides are out of reset.
   * - ``hresetn``
     - 100 ns
     - Clears the AHB side of the bridge. The clk side drops the access in
       progress through the copy on clk unless it has already started it, so
       an access cut by ``hresetn`` may or may not have been performed, and
       no other access is. The clk data path, the registers and BIST keep
       running.
   * - ``trst_n``
     - 2 tck cycles (100 ns)
     - TAP to Test-Logic-Reset, instruction IDCODE, start request low. A
       running BIST continues.

``hreadyout`` is high and ``hresp`` OKAY while ``hresetn`` is low. From the
first rising ``hclk`` edge at which ``hresetn`` is high, every transfer is
answered, with ERROR until both bridge sides are up.

Assertion clears the domain's flip-flops at once, except the pass-through and
the registers that the other side of a crossing, or a memory during a
configuration access, samples while a reset can cut it: the bridge's request
and response fields, the BIST report, and the stripes' configuration request
and memory access registers. They have no reset, so that a reset cannot change
them while they are sampled. ``rst_n`` and ``hresetn`` also assert at once
their copies in the other domain (``rst_n`` synchronized to hclk and
``hresetn`` to clk). Like every synchronized reset, a copy stays low until two
edges of its own clock after the reset rises. Each bridge side learns whether
the other is up through a two-flop synchronizer that samples the other side's
copy, so it sees the other side go down for at least one edge however short
the reset was. The clk side then drops an access that it has not started, and
the hclk side ends the access as Koyukuk-TEX Interface, section AHB-Lite,
gives. The clk side's request synchronizer resets high, so a request left over
from before a reset is never taken as a new one. No pipeline or handshake
therefore has to drain while a reset is low, and the minimum length only has
to carry the reset through its tree to every flip-flop that it resets with
recovery and removal met. 100 ns, five hclk and thirteen clk periods, leaves
wide margin for that. ``trst_n`` reaches only the TAP, whose flip-flops clear
at once, and 2 tck cycles give the same margin.

At the top each reset is distributed by a buffer tree of its own, built by
the flow after global placement and kept out of timing repair: from each
reset port to its synchronizers, from each synchronizer to its domain's
flip-flops, and from the partitions' synchronizers to the partitions' reset
pins. Each buffer drives at most 8 loads within 600 um, and a lone load
further away gets a repeater halfway. ``scan_mode``, which selects every
synchronizer's reset source, gets a port buffer and a tree of the same kind.
The functional recovery paths start at the synchronizers and have one clk
period. In scan shift the synchronizers are bypassed, and ``rst_n`` must
reach every flip-flop that it resets, the partitions' included, within its
7 ns bound.
Since the partitions' synchronizers take the clk reset through their bypass,
the post-route repair gives each of their inputs a repeater chain of its own
from the clk reset's source, in place of the full depth of that tree
(runs/015). Inside the partition the flow builds the same kind of tree for
each reset source after global placement, but from ``sg13g2_buf_16`` cells
above the leaves and behind a ``sg13g2_buf_16`` root, with the bypass input
taken from the source net ahead of the tree (runs/016). At placement the
bypassed reset then took 1.86 ns from the partition's ``rst_n`` pin to its
last flip-flop, against 3.89 ns behind the general repair's buffering, by the
placement's estimates (run 73, runs/015).

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - clk 7.407 ns, hclk 20 ns, tck 50 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - clk and hclk 40 ns (25 MHz), tck 50 ns
     - ``scan_en`` 1, ``scan_mode`` 1
   * - ``mbist``
     - as ``func``
     - ``scan_en`` 0, ``scan_mode`` 0, the BIST enable 1

Scan uses mux-D scan flip-flops and the test-enabled clock gates. In scan mode
each reset synchronizer passes its raw reset, so the tester controls every
asynchronous reset. Each partition has four chains (``scan_in[3:0]`` to
``scan_out[3:0]``). The top has eight: chains 0 to 3 run through the
partitions' chains of the same number from ``u_stripe_0`` to ``u_stripe_3``,
chains 4 to 6 hold the top's own clk flip-flops and chain 7 its hclk
flip-flops. The TAP's flip-flops are not scanned. In ``mbist`` the SRAMs'
BIST pins are timed at 135 MHz.

Floorplan
=========

Partition
---------

The partition outline is about 1:1.3 (wide to tall) at a starting
utilization of 52%, with its size derived under Derivations. The IHP SRAMs
have every signal pin on one long edge (Metal2) and their supply pins upright
on Metal4, and each blocks Metal2 to Metal4, so no signal crosses one
upright. The row buffer sits R0 at the north-west corner with its pins facing
south. The two coefficient memories stack on the west side with their pin
edges facing each other, the upper one R0 right under the row buffer (a
channel of about 84 um between them) and the lower one mirrored (MX), and
the lanes fill the 590 um band between them, where the 96
coefficient bits of both memories fan out. The channel carries the row buffer's nets east and keeps four rows
next to the row buffer for its capture registers and hold buffers; the rest
of it takes no cells, since logic there would reach the band only round the
upper memory. The pixel intake, configuration and BIST logic fill the east
column beside both memories, open to the band.
The region map sits beside the lower coefficient memory, next to the lane
control. The edge bank sits at the band's west and east ends beside the link
pins, and the result path runs south under the lower coefficient memory to
the result pins.

.. list-table:: Partition pins
   :header-rows: 1

   * - Side
     - Ports
   * - north
     - ``pix_*``, ``cfg_*``, ``bist_*``, ``scan_*``, ``strap_*``, ``clk``,
       ``rst_n``
   * - south
     - ``res_*``
   * - west
     - ``lkw_*``
   * - east
     - ``lke_*``

Every partition port is registered inside the partition next to its pin, so
every top path between partitions is register to register. The partition's
grid is Metal5 horizontal straps, which also cross the macros' Metal4 supply
pins, and TopMetal1 vertical straps, which form the block's supply pins,
over Metal1 rails. Signals use Metal1 to Metal5.

Top
---

The four partitions sit in one row, all R0, so each east link pin faces the
neighbour's west pin across a channel. The partitions block every signal
layer, so a top net that crosses the row passes through a channel. The
pass-through bus and the clock trunk to the south strip cross in the centre
channel, between ``u_stripe_1`` and ``u_stripe_2``; other nets between the
strips cross in any channel or in the west column. Each channel between
partitions is 38.88 um wide, within the specification's 40 um, and none
holds a row, so that no cell, rail or rail via takes its tracks. Its width
and its track budget are derived in section Top outline.
A north strip holds the pixel
distributor, the pass-through's first stage and the broadcast buses to the
partitions. A south strip holds the result pipelines, the trace merge, the
two trace FIFO memories on either side of the centre channel (mirrored, pins
facing north onto the merge) and the pass-through's second stage. A west
column holds the AHB bridge, the TAP, the BIST controller and the
configuration registers, and is sized to bring the outline to about 3:1.
Buses from the west column to the partitions cross up to about 3.7 mm and
are registered in the north strip where the distance needs it, with equal
depth to all four partitions. The configuration return (``cfg_done`` and
``cfg_rdata``) is registered in the configuration stage beside each
partition, next to its source, and again in the west column before any logic.
From the stages of ``u_stripe_2`` and ``u_stripe_3`` it crosses about 3 mm,
which leaves no time in the same cycle for selecting the completion and read
data, so the crossing is register to register and the selection follows one
cycle later.

.. list-table:: Top pins
   :header-rows: 1

   * - Side
     - Ports
   * - north, west of centre
     - ``pix_data``, ``pix_valid``, ``pix_ready``
   * - north, centre
     - ``clk``, ``rst_n``, ``fcb_in`` at the centre channel
   * - south, centre
     - ``fcb_out`` at the centre channel
   * - south, east of the east trace FIFO memory
     - ``trc_data``, ``trc_valid``, ``trc_ready``, since the memory blocks the
       vertical layers
   * - west
     - AHB-Lite (``h*``), JTAG (``tck``, ``tms``, ``tdi``, ``tdo``,
       ``tdo_en``, ``trst_n``), ``scan_*``

The top's grid is a TopMetal1 and TopMetal2 core ring, TopMetal1 straps in
the strips and column at a 36 um pitch (each strap's via stacks to the Metal1
rails take vertical tracks from Metal2 to Metal5), one wide ``VDD`` and one
wide ``VSS`` TopMetal1 strap in each channel and a ``VSS`` strap east of the
last partition, from ring to ring, and TopMetal2 straps over everything,
joined to the partitions' TopMetal1 pins by TopVia2. Over the partitions the
TopMetal2 straps alone carry the current across the row, so they are 16 um wide at a 50 um pitch for each pair of rails, which
keeps TopMetal2 at 64% of the die against the kit's 70% density limit. Each rail has six
TopMetal2 taps on the ring at 1/6, 1/2 and 5/6 of the width, three north and
three south, which are the top's power sources. The lanes draw the densest
current beside SRAMs that block Metal1 to Metal4, and the inner partitions
sit farthest from the taps, so the IR runs and their fixes start there.

Clock tree
==========

``clk`` enters at the north centre. Its sinks are split into regions: the
west column, the north strip west and east of the centre, the south strip in
thirds, the trace FIFO memories' clock pins, and each partition's clock pin.
A root buffer beside the port drives a trunk to a root for each region, with
repeaters at most 800 um apart. The trunk to the south strip runs unbuffered
down the centre channel to one buffer at its south end, which drives the
roots of the three south regions and of the memories. The tree builder grows
a tree below each strip and column root, so that no tree crosses the row (a
tree built over the whole core crossed it 68 times, runs/008), and no region
spans more than about 1.3 mm. Buffers then go before the roots until each
region's mean arrival at the slow corner meets the latest one. A partition's
registers are taken at its clock pin plus the midpoint of its view's clock
tree paths, and the memories' pins 0.275 ns early (below). The roots are
found by the regions' sinks, not by name. On the extracted route the regions
no longer meet, so the post-route repair measures them again on the sign-off
extraction. It brings the partitions to within 0.07 ns of their common mean,
and every other region to between 0.47 ns before that mean and 0.07 ns after
it, since a partition's sinks reach 0.49 ns before that mean (runs/015). It
then resizes the balance buffers before any partition more than 0.02 ns from
the partitions' new mean, since each partition's sinks spread over 0.63 ns
after its pin and the pins must arrive within about 0.05 ns of each other for
the skew limit (runs/022).

Every SRAM's data is captured in a register at its pins with no logic before
it. The register loads through a clock gate, so no enable multiplexer stands
before its D pin. Every SRAM input needs much more hold than a flip-flop gives at the
slow corner. The SRAM clock pins therefore receive the clock 0.2 to 0.3 ns
before the mean register arrival. In the partition each SRAM's clock pins
have a buffer of their own in front of them, fed from the nearest tree
buffer 0.3 to 0.45 ns early, so that a distant branch does not slow their
edge (runs/016). At the top the trace FIFO memories have a root of their
own that the balance sets 0.275 ns early.
The SRAM clock never arrives later than its capture register's. The SRAM
clock pins are kept off the register tree while that tree is built, and hold
buffers cover the rest of the hold requirement.

.. list-table:: Clock targets (slow corner, measured flat across the hierarchy)
   :header-rows: 1

   * - Item
     - Target
     - Limit
   * - SRAM clock advance over the mean register arrival
     - 0.2 to 0.3 ns
     -
   * - register skew inside a partition
     - 0.25 ns
     -
   * - partition clock pins and top registers
     - 0.1 ns
     -
   * - skew, SRAM clock pins included
     - 0.65 ns
     - 0.7 ns
   * - insertion delay, top to partition pin
     - 2.6 ns
     -
   * - insertion delay inside a partition
     - 2.2 ns
     -
   * - insertion delay, flat
     - 4.8 ns
     - 5.1 ns

``hclk`` and ``tck`` enter on the west side and have small trees in the west
column. The measured skew and insertion delay are given in the run records.

Derivations
===========

Partition area
--------------

.. list-table:: Macro area per partition (LEF sizes)
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 1
     - 96,267
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 2
     - 141,700
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 1
     - 28,127
   * - total
     -
     -
     - 266,094

The core area at the starting utilization ``U = 0.52`` (cells and macros
over the core) is

.. code-block:: text

   A_core = (N x a + A_hold + A_macro) / U
   width  = sqrt(A_core / 1.3),  height = 1.3 x width

with ``N`` the cell count, ``a`` the mean cell area and ``A_hold`` the hold
buffers at the SRAM inputs. Until the first synthesis the figures are
estimates: ``N`` = 17,000, and ``a`` = 16.7 um\ :sup:`2` for one cell in
eight a scan flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um\ :sup:`2`) and the rest
averaging 10 um\ :sup:`2`. ``A_hold`` allows two ``sg13g2_dlygate4sd3_1``
(16.3 um\ :sup:`2`) on each of about 400 SRAM input pins with a hold check,
13,000 um\ :sup:`2`. This gives ``A_core`` = 1,082,700 um\ :sup:`2`, about 913
x 1,186 um (estimate). The row buffer (703 um) and an upper coefficient
memory with the region map beside it (833 um) fit the width, and the macros'
heights (137 + 2 x 119 um) leave about 810 um for the lane band, intake and
result path. The measured cell count and the outline that follows from it
are given in the run records.

Top outline
-----------

The global router divides the die into gcells of 15 tracks of the 0.48 um
pitch, 7.2 um square, and takes no track from a gcell that a partition
touches. Each partition therefore starts on a gcell edge. A partition is
925.92 um wide, 128.6 gcells, so its east edge lies 4.32 um into a gcell and
the 2.88 um after it hold no usable track. A channel of that part gcell and
five whole gcells is 2.88 + 36 = 38.88 um wide, within the 40 um limit, and
gives the router 75 tracks on each vertical layer (Metal2 and Metal4), 150 in
all, which the global router keeps whole over the row's height. The centre
channel must carry the 128 pass-through bits and the clock trunk, 129 nets,
which leaves 21 tracks for other nets crossing the row there.

With partitions of width ``w`` and height ``h``, the row is ``4w`` plus three
38.88 um channels. The north strip is 121 um. The south strip is 257 um: the
trace FIFO memories (137 um tall) on the core's south edge, 80 um apart
about the centre channel for the pass-through's output pins, and a 120 um
band above them. The core ring takes 30.24 um on each side. Then

.. code-block:: text

   row width   = 4w + 3 x 38.88
   die height  = h + 121 + 257 + 2 x 30.24
   die width   = 3 x die height
   row start   = the last gcell edge that leaves at least 20 um east of the row
   west column = row start - 30.24

With the routed partition (``w`` = 925.92, ``h`` = 1,202.04 um) the row is
3,820.32 um, the die 4,921.92 x 1,640.52 um (8.07 mm\ :sup:`2`), the row
starts at 1,051.2 um and the west column is 1,020.96 um wide. The west column
absorbs any change of the partition's size.

SRAM access and hold
--------------------

Read from the slow Liberty files (1.08 V, 125 C), at a clock slew of 8 to
107 ps:

.. list-table:: SRAM clock to output, slow corner
   :header-rows: 1

   * - Macro
     - Load 0.8 to 10 fF
     - Load 64 fF (maximum)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 5.15 to 5.32 ns
     - 5.43 ns
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 5.15 to 5.33 ns
     - 5.43 ns
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4.88 to 5.06 ns
     - 5.17 ns

The capture register sits at the macro pins, so its load stays near 10 fF.
With the 5% late derate the read path leaves 7.407 - 0.222 - 1.05 x 5.33 =
1.59 ns for the wire, the register's setup and any clock arriving later at
the register than at the SRAM.

.. list-table:: SRAM input hold, clock slew 8 ps and 107 ps
   :header-rows: 1

   * - Pins
     - Slow
     - Fast
   * - ``ADDR``
     - 0.85, 0.94 ns
     - 0.34, 0.39 ns
   * - ``DIN`` of 256x48
     - 1.08, 1.11 ns
     - 0.42, 0.43 ns
   * - ``DIN`` of 256x32
     - 1.03, 1.07 ns
     - 0.40, 0.41 ns
   * - ``DIN`` of 256x16
     - 0.74, 0.77 ns
     - 0.30, 0.31 ns
   * - ``MEN``, ``WEN``, ``REN``
     - 0.42, 0.51 ns
     - 0.19, 0.24 ns

The mask pins ``BM`` need as much as ``DIN`` but are tied high, since every
write is a full word. ``DLY`` is tied to 1. A launching ``sg13g2_dfrbpq_1``
gives 0.29 ns from clock to output at the slow corner and 0.14 ns at the fast
one. With the 5% early derate, 50 ps of hold uncertainty and the SRAM clock
0.2 ns early, the delay to add at the slow corner is

.. code-block:: text

   d = t_hold + 0.05 - 0.95 x 0.29 - 0.2

which is 0.69 ns on ``DIN`` of 256x48, 0.52 ns on ``ADDR`` and 0.08 ns on the
enables. One ``sg13g2_dlygate4sd3_1`` gives 0.58 to 0.71 ns there, so an
input needs one or two such cells. At the fast corner the same cells give
about half their slow delay, which still covers the smaller fast requirement
(about 0.25 ns on ``DIN`` of 256x48, with the SRAM clock's advance halved as
well), so the slow corner sets the count. The SRAM
inputs' setup times are negative, so the added delay costs no setup.

Port budgets
------------

Each budget is the time left from the clock at the port's register (mean
arrival) to the pin, after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Budget inside
   * - ``pix_data``, ``pix_valid``, ``pix_ready``
     - clk
     - 3.3 ns
     - 7.407 - 3.3 - 0.222 = 3.885 ns
   * - ``trc_data``, ``trc_valid``, ``trc_ready``
     - clk
     - 3.0 ns
     - 7.407 - 3.0 - 0.222 = 4.185 ns
   * - ``fcb_in``
     - clk
     - 3.7 ns
     - 7.407 - 3.7 - 0.222 = 3.485 ns
   * - ``fcb_out``
     - clk
     - 4.1 ns
     - 7.407 - 4.1 - 0.222 = 3.085 ns
   * - AHB-Lite inputs and outputs
     - hclk
     - 10 ns
     - 20 - 10 - 0.6 = 9.4 ns
   * - ``tms``, ``tdi``
     - tck
     - 20 ns
     - 50 - 20 - 1.5 = 28.5 ns
   * - ``tdo``, ``tdo_en`` (launched on the falling edge)
     - tck
     - 20 ns
     - 25 - 20 - 1.5 = 3.5 ns
   * - ``scan_*`` in ``shift``
     - clk, hclk
     - 10 ns (25%)
     - 40 - 10 - 1.2 = 28.8 ns

Each port has its register next to the pin. The pass-through's first stage
sits in the north strip at ``fcb_in`` and its second in the south strip at
``fcb_out``, so the path between them crosses about 1.35 mm of the row
through the centre channel in one cycle, with 7.185 ns less the registers'
own delays. Stall, hold and credit signals reach the four partitions through
equal pipeline depth.

IR drop
-------

Static drop adds across the levels and scales with current. The limit is 2%
of 1.2 V (24 mV) at 1.25 times the power-virus power. It is split as 1.5%
for the top (to the partitions' TopMetal1 pins) and 0.5% for the partition
(from its pins to its cells), so at the simulated virus power the limits are
1.5 / 1.25 = 1.2% (14.4 mV) for the top and 0.5 / 1.25 = 0.4% (4.8 mV) for
the partition. The measured drops are given in the run records. The fixes at
the top, each judged by sign-off's drop at the windowed power virus, were:

.. list-table:: Grid fixes at the top (worst drop at the power virus)
   :header-rows: 1

   * - Fix
     - VSS before
     - VSS after
     - VDD after
     - Setup WNS after
     - Record
   * - TopMetal2 straps 10 to 16 um wide
     - about 1.44% (run 33's 1.009% scaled to the windowed power, an estimate)
     - 1.2552%
     - 1.094%
     - -0.805 ns
     - runs/011, run 48
   * - wide TopMetal1 straps in the channels and east margin
     - 1.2552%
     - 0.956%
     - 0.848%
     - -0.105 ns
     - runs/012, runs 50 and 52
   * - east margin strap stopped 1.64 um short of the ring side
     - 0.956%
     - 0.856%
     - 0.848%
     - +0.123 ns
     - runs/013, runs 56 and 58

The straps' setup figures come from whole rebuilds with other changes
(runs/012 and runs/013, the last with the post-route repair), so the setup
column is not the effect of the straps alone.

Current density
~~~~~~~~~~~~~~~

The top's grid must also stay within the kit's DC current-density limits at
1.25 times the power-virus power. The limits are those of the SG13G2 Process
Specification, section Maximum Current Densities, which gives them for 11
years of operation at 105 C and gives no derating to 125 C, so the figures
below are compared with the 105 C limits. The technology LEF carries the same
values as ``DCCURRENTDENSITY AVERAGE``, with the cut layers' limits per via
given as bare numbers and without the specification's limits for narrow
wires. Sign-off does not check current density.

The figures come from sign-off's static solution of the top in run 134, at
the windowed power virus of 254.78 mW (212.3 mA a rail), with every current
multiplied by 1.25. ``scripts/current_density.py`` takes each resistor of that
solution, finds the wire of the routed top that holds it and divides its
current by the wire's width. For a via array it adds up the currents of the
array's resistors and divides the sum by its cut count. This gives the mean
current of a cut, because the solver joins an array's cuts to nearby nodes and
not one by one. The tap currents come from ``scripts/tap_currents.py`` on the
same run, and each was divided by hand by the 10.5 um of the ring wire that
the tap lies on. A tap is a square on that wire and has no via of its own. The
power rests on the typical Liberty files and on the SRAM power of section SRAM
duty and power virus, so every figure is an estimate.

.. list-table:: Current density at 1.25 times the power virus (run 134, estimates)
   :header-rows: 1

   * - Conductor, worst place
     - Layer and width
     - Current
     - Density
     - Limit at 105 C
     - Of the limit
   * - supply tap, ``VSS`` N3
     - TopMetal2, 10.5 um
     - 52.88 mA
     - 5.04 mA/um
     - 16 mA/um
     - 31.5%
   * - core ring, north and south sides, ``VDD`` beside N3
     - TopMetal2, 10.5 um
     - 25.98 mA
     - 2.47 mA/um
     - 16 mA/um
     - 15.5%
   * - core ring, west and east sides, ``VDD`` east
     - TopMetal1, 10.5 um
     - 13.66 mA
     - 1.30 mA/um
     - 15 mA/um
     - 8.7%
   * - straps across the core
     - TopMetal2, 16 um
     - 13.09 mA
     - 0.82 mA/um
     - 16 mA/um
     - 5.1%
   * - straps in the strips and west column, ``VSS`` under N3
     - TopMetal1, 2.5 um
     - 5.62 mA
     - 2.25 mA/um
     - 15 mA/um
     - 15.0%
   * - channel straps, ``VSS``
     - TopMetal1, 16.42 um
     - 27.38 mA
     - 1.67 mA/um
     - 15 mA/um
     - 11.1%
   * - east margin strap, ``VSS``
     - TopMetal1, 19.32 um
     - 24.54 mA
     - 1.27 mA/um
     - 15 mA/um
     - 8.5%
   * - straps over the trace FIFO memories
     - Metal5, 3 um
     - 0.44 mA
     - 0.15 mA/um
     - 2 mA/um
     - 7.3%
   * - cell rails, ``VSS`` in the north strip
     - Metal1, 0.44 um
     - 0.205 mA
     - 0.47 mA/um
     - 1 mA/um
     - 46.6%
   * - strap to ring, ``VSS`` under N3
     - TopVia2, 5 cuts
     - 5.65 mA
     - 1.13 mA a cut
     - 10 mA a via
     - 11.3%
   * - strap to trace FIFO strap
     - TopVia1, 6 cuts
     - 0.77 mA
     - 0.13 mA a cut
     - 1.4 mA a via
     - 9.2%
   * - strap to cell rail, ``VSS``
     - Via1 to Via4, 6 cuts each
     - 0.106 mA
     - 0.018 mA a cut
     - 0.4 mA a via
     - 4.4%

The worst figure is a Metal1 rail at 46.6% of its limit, so every wire and via
of the top stays within a limit derated to 125 C by a factor of up to 2.15. Of
the taps, ring and straps the worst is the tap at 31.5%, and the parent's feed
to a tap needs at least 3.31 um of TopMetal2 to carry its 52.88 mA within the
limit. The supply pins of the cells, memories and partitions, which the
solver also models, stay below the rails. The worst is a cell pin at 36.7% of
the 0.36 mA that the specification allows a Metal1 wire narrower than
0.36 um.

A via's figure is its array's mean, and the cuts need not share the current
evenly. On Via1 to Via4 and TopVia1 even the largest array's whole current is
below the limit of one cut (0.387 mA in a 54-cut Via4 array under a trace FIFO
memory's supply pin), so no share can exceed it. The largest TopVia2 array,
64 cuts where a channel strap crosses a TopMetal2 strap, carries 16.39 mA,
which would reach the limit only if fewer than two of its cuts carried it.

The partition's own sign-off solution in run 95, by the same script, gives at
most 23.2% of the limit, on a Metal1 rail. Its TopMetal1 straps are the
sources there and carry no solved current, and in the top's solution, where
they are the partitions' pins, they reach 0.98 mA/um (6.5%).

SRAM duty and power virus
-------------------------

The power virus runs all 32 lanes on random data, accesses every port of
every SRAM in every cycle, and holds the links and the output at full rate.
The workload run reaches full rate but makes only the accesses that the
function needs. Its first part loads the coefficients and the region map
with the lanes idle, so power and drop are measured over the frames in which
every lane is busy: from the first to the last trace of the measured well
rows, which the run prints as ``power_from_ns`` and ``power_to_ns``. The IR runs therefore add, per macro instance as
``[power] macro_mw``, the power of the accesses that the function does not
make:

.. code-block:: text

   macro_mw = f x (1 - duty) x (E_clock + E_pins)

with ``f`` = 135 MHz, ``E_clock`` the clock pin's internal energy in the
access's state (``MEN``, and ``REN`` for a read or ``WEN`` for a write) and
``E_pins`` the energy of random address and data (half the bits toggling, at
the mean of the rise and fall energies). The energies are those of the
typical Liberty files (1.2 V, 25 C), which the power check uses by default,
so the figures are estimates.

.. list-table:: Duty at 8 lanes and power added per macro (typical corner)
   :header-rows: 1

   * - Macro instance
     - Port, access
     - Duty
     - ``E_clock`` + ``E_pins`` (pJ)
     - Added (mW)
   * - row buffer
     - A, read
     - 1/4 (256 of 1,024 cycles)
     - 26.006 + 0.029
     - 2.64
   * - row buffer
     - B, write
     - 1/4
     - 33.450 + 1.365
     - 3.52
   * - coefficient memory 0 and 1
     - read
     - 1 (every cycle)
     - 37.820 + 0.027
     - 0
   * - region map
     - read
     - 1/8 (once a well)
     - 14.192 + 0.032
     - 1.68
   * - trace FIFO memory 0 and 1
     - A, read
     - 1/2 (result rate)
     - 26.006 + 0.029
     - 1.76
   * - trace FIFO memory 0 and 1
     - B, write
     - 1/2
     - 33.450 + 1.365
     - 2.35

For the partition's configuration this gives ``macro_mw`` of 6.16 mW for
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (the row buffer), 1.68 mW for
``RM_IHPSG13_1P_256x16_c2_bm_bist`` and none for
``RM_IHPSG13_1P_256x48_c2_bm_bist``. For the top's configuration it gives 4.11
mW for each ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (the trace FIFO), while the
partitions come in with their own runs' power. The same macro carries
different figures at the two levels because its duty differs. In all, the
virus adds 7.84 mW per partition and 39.6 mW for the block.

At other lane counts the duties follow from the pass length ``P``: row buffer
``256/P`` on each port, coefficient memories ``1024/P``, region map
``LANES/64`` and trace FIFO ``512/P`` on each port. The figures are then
recomputed with the same formula.
