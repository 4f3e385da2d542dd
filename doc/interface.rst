=====================
Koyukuk-TEX Interface
=====================

``tex_top`` takes pixels on a 40-bit valid/ready bus and gives traces on a
64-bit valid/ready bus, both on ``clk``. It passes the frame-capture bus
through, is configured over AHB-Lite on ``hclk`` and starts its memory BIST
over JTAG on ``tck``. The function, the arithmetic and the pixel and trace
order are given in Koyukuk-TEX Specification, sections Pixel order,
Arithmetic and Well order.

Ports
=====

Ports are listed in their declaration order. Every output comes from a
register. Scan ports are used only in the ``shift`` mode and are held at 0
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - block clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``pix_data``
     - in
     - 40
     - clk
     - one pixel per stripe, stripe ``s`` in ``[10s+9:10s]``
   * - ``pix_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``pix_ready``
     - out
     - 1
     - clk
     - the block takes the beat offered
   * - ``trc_data``
     - out
     - 64
     - clk
     - one trace, amplitude ``A_d`` in ``[16d+15:16d]``
   * - ``trc_valid``
     - out
     - 1
     - clk
     - a trace is offered
   * - ``trc_ready``
     - in
     - 1
     - clk
     - the receiver takes the trace offered
   * - ``fcb_in``
     - in
     - 128
     - clk
     - frame-capture pass-through input
   * - ``fcb_out``
     - out
     - 128
     - clk
     - ``fcb_in`` delayed by exactly two clk cycles
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - hclk
     - 1 write, 0 read
   * - ``hsize``
     - in
     - 3
     - hclk
     - must be 2 (word)
   * - ``hburst``
     - in
     - 3
     - hclk
     - not used
   * - ``hprot``
     - in
     - 4
     - hclk
     - not used
   * - ``hmastlock``
     - in
     - 1
     - hclk
     - not used
   * - ``hready``
     - in
     - 1
     - hclk
     - bus ready, qualifies the address phase
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data, valid with an OKAY response to a read
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - low during wait states
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, up to 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - tck
     - test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - tck
     - test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - test data out, changes on the falling edge
   * - ``tdo_en``
     - out
     - 1
     - tck
     - high in Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - clk, hclk
     - scan chain inputs (chain 7 on hclk)
   * - ``scan_out``
     - out
     - 8
     - clk, hclk
     - scan chain outputs

Pixel bus
=========

A beat is transferred at a rising edge of ``clk`` at which ``pix_valid`` and
``pix_ready`` are both high. The block places no other rule on the source,
which may raise and drop ``pix_valid`` freely. ``pix_ready`` comes from a
register and does not depend on ``pix_valid`` in the same cycle. Behind the
input register a four-beat skid queue takes the beats that arrive while
``pix_ready`` falls, and ``pix_ready`` may fall in any cycle for flow
control.

``pix_ready`` is low while the clk domain is in reset and while ``RUN`` is 0
(a BIST start clears it). It falls two cycles after ``RUN`` clears and rises
two cycles after ``RUN`` is set. The first beat transferred after
``RUN`` rises is beat 0 of a frame, whatever was transferred before. Beats
then count through the frame of ``512K`` beats, with ``K`` from
``FRAME_ROWS``, and the beat after a frame's last is beat 0 of the next. A
frame's last well row leaves without further input.

Trace bus
=========

A trace is transferred at a rising edge of ``clk`` at which ``trc_valid`` and
``trc_ready`` are both high. Once ``trc_valid`` is high, it and ``trc_data``
hold until the transfer. ``trc_valid`` can be high in every cycle. It is low
while the clk domain is in reset and falls two cycles after ``RUN`` clears,
which BIST also does. Traces leave in well order, row by row, well column by
column, and stripe 0 to 3 within a column, starting with well (0, 0) of
stripe 0 of each frame.

Pass-through
============

``fcb_in`` in cycle ``c`` appears on ``fcb_out`` in cycle ``c+2``. The two
stages have no reset, because the bus belongs to the frame-capture block,
so ``rst_n``, ``RUN`` and BIST do not affect it.

Registers
=========

Registers are 32 bits in the clk domain and are reached over AHB-Lite with
word accesses only. Unlisted bits read as 0 and ignore writes. The reset
values are those after ``rst_n``. ``hresetn`` does not change the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x54455801
     - block identity
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] ``RUN``
   * - 0x0008
     - FRAME_ROWS
     - RW
     - 0
     - [10:0] ``K - 1``, frame height in well rows less one
   * - 0x000C
     - OUT_SHIFT
     - RW
     - 0
     - [3:0] shift ``h``
   * - 0x0010
     - STATUS
     - RO
     - 0
     - [0] ``RUN``, [1] BIST busy, [2] BIST done, [3] any bit of BIST_FAIL
   * - 0x0014
     - BIST_FAIL
     - RO
     - 0
     - sticky fail flag per memory, live: bit ``4s`` row buffer, ``4s+1``
       coefficient memory 0, ``4s+2`` coefficient memory 1, ``4s+3`` region
       map of stripe ``s``, bit 16 trace FIFO memory 0 (trace bits 31:0),
       bit 17 trace FIFO memory 1 (trace bits 63:32)
   * - 0x0018
     - COEF_HIGH
     - RW
     - 0
     - [15:0] bits 47:32 of a coefficient word
   * - 0x1000 + ``m`` x 0x400 + ``a`` x 4
     - COEF ``m`` word ``a``
     - RW
     - none
     - coefficient memory ``m`` (0, 1), word ``a`` (0 to 255)
   * - 0x2000 + ``s`` x 0x400 + ``a`` x 4
     - MAP ``s`` word ``a``
     - RW
     - none
     - [15:0] region map of stripe ``s`` (0 to 3), word ``a`` (0 to 255)

A COEF write stores ``{COEF_HIGH[15:0], hwdata}`` in word ``a`` of memory
``m`` of all four stripes, and COEF_HIGH keeps its value. A COEF read returns
bits 31:0 of stripe 0's word and loads its bits 47:32 into COEF_HIGH, so a
read between a COEF_HIGH write and the COEF write that uses it changes the
upper bits written. A MAP write stores ``hwdata[15:0]`` in stripe ``s`` only,
and a MAP read returns the word in bits 15:0. The memories are not reset and
keep their contents through every reset. After a completed BIST every memory
holds zeros, and after an aborted one part of the March pattern.

FRAME_ROWS and OUT_SHIFT may be written only while ``RUN`` is 0, and are used
from the first beat after ``RUN`` rises. Clearing ``RUN`` holds the data path
in reset, and the traffic in flight is lost.

BIST_FAIL and STATUS bit 3 show the fail flags as they are. They clear when
BIST starts, rise during the March test as mismatches are found and then stay
until the next start or ``rst_n``. MBIST_STATUS over JTAG shows instead the
report taken when BIST finishes (see JTAG).

AHB-Lite
========

A transfer starts with an address phase at a rising edge of ``hclk`` with
``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ. IDLE and BUSY transfers
get a zero-wait OKAY and do nothing. Every NONSEQ or SEQ transfer is one
independent access. Bursts are served beat by beat, and ``hburst``,
``hprot`` and ``hmastlock`` are not used.

In the data phase ``hreadyout`` stays low until the clk side has performed the
access. The access then ends with one of two responses:

* OKAY: ``hreadyout`` high and ``hresp`` 0 for one cycle, with ``hrdata``
  valid for a read. The access was performed exactly once.
* ERROR: ``hresp`` 1 with ``hreadyout`` low for one cycle, then ``hresp`` 1
  with ``hreadyout`` high for one cycle.

The clk side raises the acknowledge 1 ``clk`` cycle after it takes the
synchronized request for a register access or a refused one, and 10 cycles
after it for a COEF or MAP access that is performed. The wait states depend on
the phase of the synchronizers between ``hclk`` and ``clk``, and a master or
bench must accept any number. At the nominal clocks they are:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Access
     - Wait states
     - Response
   * - register, performed or refused in the clk domain
     - about 6
     - OKAY or ERROR
   * - COEF or MAP, performed
     - 9 to 10
     - OKAY
   * - wrong size or alignment, or a bridge side already seen down
     - none before the ERROR response
     - ERROR
   * - ``rst_n`` asserted in the two ``hclk`` cycles before the address
       phase or during the access
     - up to 3 after the address phase or the assertion, whichever is later
     - ERROR, or OKAY for an access already performed (below)
   * - IDLE or BUSY
     - 0
     - OKAY

An access gets ERROR in these cases and, unless a reset cut it (below), is
then not performed:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Decided
   * - ``hsize`` is not 2 or ``haddr[1:0]`` is not 0
     - on hclk, at once
   * - either bridge side is not up: while ``rst_n`` is low, at the first
       four rising ``hclk`` edges at which ``hresetn`` is high, and up to 5
       ``hclk`` cycles, or 6 ``clk`` plus 3 ``hclk`` cycles, after ``rst_n``
       rises
     - on hclk, at once or during the wait
   * - the address is not in the register table (including 0x001C)
     - on clk
   * - a write to ID, STATUS or BIST_FAIL
     - on clk
   * - a write to FRAME_ROWS or OUT_SHIFT while ``RUN`` is 1
     - on clk
   * - a read or write of CONTROL, COEF or MAP while BIST is pending or busy
     - on clk

An access cut by ``rst_n`` ends with ERROR, unless the clk side had performed
it before the reset reached the bridge; it may then end with OKAY, with valid
read data. An access cut by ``hresetn`` ends with the OKAY that the reset
forces (section Resets). A COEF or MAP write cut by either reset may or may
not have been performed, and no other word is written, so one that gets
ERROR is to be written again. A register write that gets ERROR changes
nothing. Accesses are performed in the order of their address phases, one at
a time, so a read can never overtake the write before it.

JTAG
====

The TAP follows the IEEE 1149.1 state machine on ``tck``, except that it stays
in Test-Logic-Reset at the first two rising ``tck`` edges after ``trst_n``
rises, where ``tms`` must be high. ``tms`` and ``tdi`` are sampled on the
rising edge and ``tdo`` changes on the falling edge. Data and instructions
shift least significant bit first. The instruction register has 4 bits and
captures 0001. Test-Logic-Reset, entered by ``trst_n`` or by five ``tck``
cycles with ``tms`` high, selects IDCODE and lowers the BIST start request.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - captures 0x17E50001
   * - 0010
     - MBIST_START
     - 1
     - Update-DR with 1 raises the start request, with 0 lowers it.
       Capture-DR loads the request's present value
   * - 0011
     - MBIST_STATUS
     - 20
     - captures [0] busy, [1] done, [19:2] the fail report in the order of
       BIST_FAIL[17:0]. Update-DR has no effect
   * - every other code
     - BYPASS
     - 1
     - captures 0

The fail report in MBIST_STATUS is a copy of the fail flags taken when BIST
finishes, and is kept through ``rst_n`` until the next run finishes. It reads
as zero unless done is 1, and a capture shows idle, busy or done, one at a
time. AHB BIST_FAIL shows the live flags instead, so the two differ while
BIST runs.

BIST starts at a rising edge of the start request as seen in the clk domain,
a few ``clk`` cycles after Update-DR. A request that is already high when
``rst_n`` ends is not an edge, and an edge while BIST is pending or busy is
ignored, so the request is lowered before BIST is started again. BIST is
pending from the edge until any configuration access in progress has
finished, and then runs as below. The sequence is given in Koyukuk-TEX
Specification, section Memory BIST and JTAG.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Time
   * - ``RUN`` cleared, busy 1, done 0, fail flags cleared
     - when pending ends
   * - ``pix_ready`` and ``trc_valid`` low
     - two cycles after ``RUN`` clears
   * - busy 0, done 1, report taken
     - about 2,575 clk cycles after ``RUN`` clears
   * - memories
     - all hold zeros at done

Resets
======

Every reset asserts asynchronously. ``rst_n`` and ``trst_n`` may also be
released at any time, and each domain takes their release through a two-flop
synchronizer. ``hresetn`` is released in step with ``hclk``, as AHB-Lite
requires of its reset, at most 3 ns after a rising ``hclk`` edge. The bridge's
AHB response registers take it directly, and the clk side takes it through a
synchronizer. In scan mode every reset is driven directly by the tester. The reasons for the minimum
lengths are given in Koyukuk-TEX Specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Seen at the ports
   * - ``rst_n``
     - 100 ns
     - ``pix_ready`` and ``trc_valid`` low, ``RUN`` 0,
       registers at their reset values, BIST aborted (busy, done and fail
       flags 0, so MBIST_STATUS reads the report as 0). AHB accesses get
       ERROR until both bridge sides are up.
       After the reset the pixel bus stays closed until software sets
       ``RUN``
   * - ``hresetn``
     - 100 ns
     - ``hreadyout`` high and ``hresp`` OKAY while low. Pixel, trace,
       pass-through, registers and BIST go on. An access cut by ``hresetn``
       may or may not have been performed, and no other access is. Accesses
       get ERROR until both bridge sides are up
   * - ``trst_n``
     - 2 tck cycles
     - TAP in Test-Logic-Reset, IDCODE selected, start request low. A running
       BIST goes on. The TAP ignores ``tms`` at the first two rising ``tck``
       edges after ``trst_n`` rises

From the first rising ``hclk`` edge at which ``hresetn`` is high, every
NONSEQ or SEQ transfer to the block is answered, with ERROR until both
bridge sides are up and normally after that.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - COEF or MAP write that completes with OKAY after the last trace of a
       frame has left and before the first beat of the next frame is
       accepted
     - The new word applies to the whole next frame.
   * - COEF or MAP access while a frame is computed
     - The access takes one lane cycle from all four stripes in the same
       cycle and never waits for the lanes. A read returns the stored word. A
       write takes effect for the lane reads after it. The lane control reads
       the map word of a well or partial sum up to four wells or partial sums
       ahead of the lanes, well 127's two parts counting as two, but a frame's
       first map word only after the frame's first beat is accepted, so a
       write answered after that beat may miss part of well row 0. It reads a
       coefficient word 2 cycles before its first products at 8 lanes and 3
       cycles before at 6 and 7. The wells computed around a write may
       therefore mix old and new values: each unit (one dye at one window
       column of one well or partial sum) uses the old or the new coefficient
       word entirely, and each well the old or the new map word, since well
       127's columns 0 and 1 at the end of the pass use the map word read for
       its column 2 at the start.
   * - Link beat and lane update on one edge-bank entry in one cycle
     - The lanes win and the link beat waits in the two-entry holding queue.
       The partial sum reaches the entry within 4 cycles of leaving the
       sender's output register, the queue never overflows, and the final sum
       is the same in every order. Assertions in the edge bank check both.
       In ``tex_top`` the stripes run in lockstep and the case never arises,
       at any ``LANES`` (Koyukuk-TEX Specification, section Edge bank and
       links).
   * - Row-buffer read and write of one column
     - Never in one cycle. A column is written back only after its last read
       in the pass, so every pass reads the three rows above its pair.
   * - Trace FIFO full
     - The stripes are held and stall together, and so in time does the
       pixel bus. No trace is lost, duplicated or reordered, whatever the
       pattern of ``trc_ready``.
   * - Trace FIFO empty
     - ``trc_valid`` is low.
   * - AHB access during ``rst_n``, ``hresetn`` or the synchronizer cycles
       after either
     - An address phase while ``rst_n`` is low or in those cycles gets
       ERROR, as above, and none is taken while ``hresetn`` is low. An access
       cut by a reset ends as section AHB-Lite gives. No access is performed
       twice.
   * - Pixel beat offered during ``rst_n``, with ``RUN`` 0 or during BIST
     - Not taken (``pix_ready`` low).
   * - BIST started in mid-traffic
     - ``RUN`` falls once pending ends, and the pixels and traces in flight,
       the trace FIFO included, are lost. The memories are overwritten and
       end holding zeros. Accesses to COEF, MAP and CONTROL get ERROR until
       done, while the other registers stay accessible. Software reloads
       coefficients and maps and sets ``RUN``, and the next beat is beat 0 of
       a frame.
   * - Start request raised while BIST is pending or busy
     - Ignored.
   * - ``rst_n`` during BIST
     - BIST is aborted (busy and done 0) and the memories hold part of the
       March pattern.
   * - Write followed at once by a read of the same address
     - The read returns the value written.
   * - COEF read between a COEF_HIGH write and a COEF write
     - The read loads COEF_HIGH, and the write uses the loaded bits.
   * - ``RUN`` cleared by software in mid-frame
     - ``pix_ready`` and ``trc_valid`` fall two cycles later and traffic in
       flight is lost. The next beat after ``RUN`` rises is beat 0 of a
       frame.

Stripe partition
================

This section is for integration. Every input of ``tex_stripe`` is registered
next to its pin, and every output comes from a register. Every port is on
``clk``. "Seen" means as registered at the stripe's input. Ports are listed
in their declaration order.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, already synchronized in the top (asynchronous assertion,
       synchronous release)
   * - ``pix_data``
     - in
     - 10
     - this stripe's pixel of the beat
   * - ``pix_valid``
     - in
     - 1
     - one beat
   * - ``pix_credit``
     - out
     - 1
     - one pulse per intake FIFO entry freed
   * - ``res_data``
     - out
     - 64
     - one result word, same layout as ``trc_data``
   * - ``res_valid``
     - out
     - 1
     - one result this cycle
   * - ``res_hold``
     - in
     - 1
     - while seen high, no new result leaves and the lanes stall
   * - ``lkw_in_valid``, ``lkw_in_beat``, ``lkw_in_data[51:0]``
     - in
     -
     - link beat from the west neighbour's ``lke_out``
   * - ``lkw_out_valid``, ``lkw_out_beat``, ``lkw_out_data[51:0]``
     - out
     -
     - partial sum for the west neighbour's well 127
   * - ``lke_in_valid``, ``lke_in_beat``, ``lke_in_data[51:0]``
     - in
     -
     - link beat from the east neighbour's ``lkw_out``
   * - ``lke_out_valid``, ``lke_out_beat``, ``lke_out_data[51:0]``
     - out
     -
     - partial sum for the east neighbour's well 0
   * - ``cfg_valid``
     - in
     - 1
     - a configuration access, seen by all four stripes in the same cycle
   * - ``cfg_select``
     - in
     - 1
     - this stripe performs the access (the others only give up the lane
       cycle)
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_memory``
     - in
     - 2
     - 0 coefficient memory 0, 1 coefficient memory 1, 2 region map
   * - ``cfg_addr``
     - in
     - 8
     - word address
   * - ``cfg_wdata``
     - in
     - 48
     - write data (map in bits 15:0)
   * - ``cfg_done``
     - out
     - 1
     - pulses when a selected access has been performed in the memory
   * - ``cfg_rdata``
     - out
     - 48
     - read data, valid with ``cfg_done`` of a read (map in bits 15:0, upper
       bits 0)
   * - ``cfg_run``
     - in
     - 1
     - ``RUN``, whose 0 holds the data path in reset but not the
       configuration target
   * - ``cfg_frame_rows``
     - in
     - 11
     - ``K - 1``, static while ``cfg_run`` is 1
   * - ``cfg_shift``
     - in
     - 4
     - ``OUT_SHIFT``, static while ``cfg_run`` is 1
   * - ``bist_enable``
     - in
     - 1
     - drives every SRAM's ``A_BIST_EN`` and ``B_BIST_EN``
   * - ``bist_write``
     - in
     - 1
     - BIST write at ``bist_addr``, every bit ``bist_data``
   * - ``bist_read``
     - in
     - 1
     - BIST read at ``bist_addr``
   * - ``bist_addr``
     - in
     - 8
     - BIST word address
   * - ``bist_data``
     - in
     - 1
     - data background, written or expected
   * - ``bist_compare``
     - in
     - 1
     - with ``bist_read``, compare every bit of the word read with
       ``bist_data``
   * - ``bist_clear``
     - in
     - 1
     - clears the sticky fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky: [0] row buffer, [1] coefficient memory 0, [2] coefficient
       memory 1, [3] region map
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``strap_west_edge``
     - in
     - 1
     - 1 on stripe 0: the west neighbour's part is zero and ``lkw_in`` is
       ignored
   * - ``strap_east_edge``
     - in
     - 1
     - 1 on stripe 3: the east neighbour's part is zero and ``lke_in`` is
       ignored

Pixel credits
-------------

The intake FIFO holds ``tex_pkg::INTAKE_DEPTH`` = 16 beats. The top's credit
counter for each stripe starts at 16, falls by one for each beat sent and
rises by one for each ``pix_credit`` seen. The top sends a beat (with
``pix_valid``) to all four stripes in the same cycle, and only when all four
counters are above zero.

Results
-------

A stripe sends at most one result a cycle, in well order (well columns 0 to
127 of a row, rows in order). The stripe registers ``res_hold`` at its pin
and stalls its lanes while the registered copy is high. If ``res_hold`` is
high at the pin in cycle ``c``, ``res_valid`` may still be high in cycle
``c+1`` and is low from ``c+2`` until ``res_hold`` falls, and results leave
again from two cycles after it falls. That is within the
``tex_pkg::RESULT_SKID`` = 2 further results that the top allows once the
stripe has seen ``res_hold``.

The top raises ``res_hold`` to all four stripes in the same cycle, from one
register, when any of its per-stripe merge queues holds 3 of its 8 results.
It merges the stripes' results round-robin, stripe 0 to 3, for each well
column.

Links
-----

A partial sum is two beats in consecutive cycles: beat 0 (``beat`` = 0) holds
dyes 0 and 1 and beat 1 dyes 2 and 3, the lower dye in ``data[25:0]`` and the
upper in ``data[51:26]``, each 26-bit signed. Each stripe sends exactly one
partial sum per pass in each direction. The end stripes may send on their
outer side, since the straps make the receiver ignore it. A partial sum reaches
the receiving entry within 4 cycles of leaving the sender's output register.

Run
---

``cfg_run``, ``cfg_frame_rows`` and ``cfg_shift`` are registered at the pins.
If ``cfg_run`` is low at the pin in cycle ``c``, the data path is held in
reset from cycle ``c+2``: ``pix_credit`` and ``res_valid`` are low, incoming
beats are dropped and the intake waits for beat 0 of a frame. If it is high
in cycle ``c``, the data path is released in cycle ``c+2``. The configuration
target, the fail flags and the memories are not affected.

Configuration
-------------

``cfg_valid`` is a one-cycle pulse with the other ``cfg_*`` fields, and it is
never high in two consecutive cycles (an assertion in the stripe checks
this). Every stripe gives up one lane cycle for it, whether selected or not,
so all four stay in lockstep. Coefficient writes select all four stripes,
coefficient reads stripe 0, and map accesses the one stripe addressed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - At a stripe, for ``cfg_valid`` high at its pin in cycle ``c``
   * - ``c+1``
     - the lanes issue no memory read for the next cycle
   * - ``c+2``
     - the access is at the memory pins
   * - ``c+5``
     - ``cfg_done`` pulses for one cycle in a selected stripe, with
       ``cfg_rdata`` for a read, which then holds until the next read

A selected request is answered with ``cfg_done`` even when it is not
performed, which happens for ``cfg_memory`` = 3 and while ``bist_enable`` is
high at the pin in cycle ``c``, ``c-1`` or ``c-2``. A read then returns the
last word that a configuration read took from that memory (the region map
for ``cfg_memory`` = 3). The access never
waits for the lanes and is never refused. ``cfg_run`` at 0 does not affect
it. ``rst_n`` ends it at the next ``clk`` edge without ``cfg_done``. The
request and memory access registers have no reset, so a write at the memory
pins then may or may not have been performed, and no other word is written.

BIST
----

The top's controller drives the ``bist_*`` bus identically to all four
stripes and to its own two trace FIFO memories. ``bist_enable`` is high for
at least two cycles before the first ``bist_write`` or ``bist_read`` and
stays high for two cycles after the last. Writes use port B's BIST pins of a
two-port memory and reads port A's, and a single-port memory uses its one port
for both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At the stripe pins in cycle ``c``
     - Effect
   * - ``bist_enable`` rises or falls
     - the memories' ``BIST_EN`` follows in cycle ``c+3``. The functional
       memory enables are low at the memory pins from cycle ``c+2`` after a
       rise and return in cycle ``c+4`` after a fall
   * - ``bist_write`` or ``bist_read``
     - performed at the memory pins in cycle ``c+3``
   * - ``bist_read`` with ``bist_compare``
     - a mismatch sets the memory's ``bist_fail`` bit in cycle ``c+6``
   * - ``bist_clear``
     - ``bist_fail`` is 0 from cycle ``c+2``

The fail flags are sticky and are cleared only by ``bist_clear`` and
``rst_n``.

Scan
----

Stripe chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Top chain
``k`` (0 to 3) runs from the top's ``scan_in[k]`` through chain ``k`` of
``u_stripe_0`` to ``u_stripe_3`` to the top's ``scan_out[k]``. The flow
stitches the chains, and the RTL ties unstitched scan outputs to 0.
