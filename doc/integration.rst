=======================
Koyukuk-TEX Integration
=======================

Design
======

``tex_top`` is the per-well trace extractor of the readout chip, hardened as
one block in IHP SG13G2 at 135 MHz. It holds the four stripe partitions
``u_stripe_0`` to ``u_stripe_3`` (``tex_stripe``) in one row and the two
trace FIFO memories in its south strip, 18 SRAMs in all. The parent sees its
ports, its supply taps and the views listed under Hand-off views. The
behaviour at the ports is given in Koyukuk-TEX Interface and the function in
Koyukuk-TEX Specification. Each measured figure names the run that gave it;
the run records are kept with the implementation.

Outline
=======

The origin is the south-west corner of the die, and every coordinate is in
um from it. The sizes follow from the routed partition (925.92 x 1,202.04
um), as derived in Koyukuk-TEX Specification, section Top outline.

.. table:: Outline

   ============  ==============================================================
   Item          Extent
   ============  ==============================================================
   Die           (0, 0) to (4,921.92, 1,640.52), 8.07 mm\ :sup:`2`
   Core          (30.24, 30.24) to (4,891.68, 1,610.28), inside the supply ring
   Partitions    R0 at x = 1,051.2, 2,016.0, 2,980.8 and 3,945.6, y = 287.28
   Channels      three of 38.88 um without rows, the centre one from x = 2,941.92
                 to 2,980.8
   West column   x = 30.24 to 1,051.2: AHB bridge, TAP, BIST controller and
                 configuration registers
   South strip   y = 30.24 to 287.28, trace FIFO memories (MX) at x = 2,218.08
                 and 3,001.44 on the core's south edge
   North strip   y = 1,489.32 to 1,610.28
   ============  ==============================================================

Pins
====

The sides are those of Koyukuk-TEX Specification, section Floorplan. The
flow places each group within the range below, along x on the north and
south edges and along y on the west edge, and the LEF abstract gives the
exact positions. North and south pins are on the vertical layers Metal2 and
Metal4, which the 128 ``fcb_out`` pins need to fit between the trace FIFO
memories, and west pins are on Metal3. No signal wire of the block lies above
Metal5.

.. table:: Pin groups

   =====  ===================================================  ====================
   Side   Ports                                                Range (um)
   =====  ===================================================  ====================
   north  ``clk``, ``rst_n``                                   2,851.36 to 2,876.36
   north  ``fcb_in``, about the centre channel                 2,886.36 to 3,036.36
   north  ``pix_data``, ``pix_valid``, ``pix_ready``           2,261.36 to 2,761.36
   south  ``fcb_out``, between the trace FIFO memories         2,927.36 to 2,995.36
   south  ``trc_data``, ``trc_valid``, ``trc_ready``           3,724.27 to 3,884.27
   west   AHB-Lite, ``hclk`` and ``hresetn`` included          730.24 to 1,430.24
   west   ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,      530.24 to 650.24
          ``tdo_en``
   west   ``scan_en``, ``scan_mode``, ``scan_in``,             130.24 to 430.24
          ``scan_out``
   =====  ===================================================  ====================

The external delays are 3.3 ns on the pixel bus, 3.0 ns on the trace bus,
10 ns on AHB-Lite and 20 ns on JTAG, each way (Koyukuk-TEX Specification,
section Port budgets). The pass-through's are given below.

Supply
======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its grid is a
TopMetal1 and TopMetal2 core ring of 10.5 um wires 5 um apart, ``VDD`` outer
and ``VSS`` inner, TopMetal1 straps at a 36 um pitch in the strips and west
column, one 16.42 um ``VDD`` and one ``VSS`` TopMetal1 strap in each channel
and a ``VSS`` strap east of the last partition, and TopMetal2 straps 16 um wide at a 50 um pitch for each
rail across the whole core, which reach the partitions' TopMetal1 pins through
TopVia2. Each rail is fed at six TopMetal2 taps on the ring, at 1/6, 1/2 and
5/6 of the die width on the south (S1 to S3) and north (N1 to N3) sides. A
tap lies on the middle of its rail's ring wire: ``VDD`` at y = 6.49 (south)
and 1,634.03 um (north), ``VSS`` at y = 21.99 and 1,618.53 um. The block's
drop figures hold only when the parent connects all twelve. The ring's outer
wires lie 1.24 um inside the die edge, and the kit asks 5 um of space beside a
TopMetal2 line over 5 um wide along a run of more than 50 um (TM2.bR), so
the parent's TopMetal2 beside the block must keep that distance from them.

.. table:: Supply taps on TopMetal2

   ===  ========  ==============
   Tap  x (um)    Side
   ===  ========  ==============
   S1   820.32    south
   S2   2,460.96  south
   S3   4,101.6   south
   N1   820.32    north
   N2   2,460.96  north
   N3   4,101.6   north
   ===  ========  ==============

At the power virus the block draws 254.78 mW (run 134), 212.3 mA a rail, with
the SRAM accesses that the workload does not make added as Koyukuk-TEX
Specification, section SRAM duty and power virus, derives. The current of
each tap below is the current that leaves its source square in sign-off's
solution (``scripts/tap_currents.py`` on run 134), which sums to the rail's
current. The parent sizes its feed for 1.25 times these currents.

.. table:: Tap currents at the power virus (run 134)

   ===  ===========  ===========
   Tap  VDD (mA)     VSS (mA)
   ===  ===========  ===========
   S1   34.09        34.02
   S2   32.51        28.92
   S3   29.97        30.48
   N1   37.03        38.35
   N2   38.62        38.25
   N3   40.10        42.30
   ===  ===========  ===========

Drop left to the parent
-----------------------

The drop budget is 2% of 1.2 V (24 mV) per rail at 1.25 times the
power-virus power, and static drop adds across the levels and scales with
current. The block takes the top level's drop from the taps to the
partitions' pins and the partition's drop from its pins to its cells, with
limits of 1.2% and 0.4% at the simulated power (Koyukuk-TEX Specification,
section IR drop). The parent may add, at 1.25 times the power:

.. code-block:: text

   VDD   24 mV - 1.25 x (10.75 mV + 0.90 mV) = 9.4 mV
   VSS   24 mV - 1.25 x (10.63 mV + 0.88 mV) = 9.6 mV

The figures are from the sign-off of both levels in run 134. Both
levels are within their shares. The two worst drops
need not lie in one place, so their sum keeps the parent's figure on the safe
side. The block's two limits make up the whole
24 mV, so a block at its limits would leave the parent nothing.

Clocks
======

``clk`` (135 MHz) enters at the north centre, and ``hclk`` (50 MHz) and
``tck`` (20 MHz) on the west side. They are asynchronous to each other in
``func`` and ``mbist``. In ``shift`` the constraints time ``clk`` and
``hclk`` as two 40 ns clocks (25 MHz) in phase, and ``tck`` is timed at 50
ns in every mode (Koyukuk-TEX Specification, sections Clocks and Modes).
``clk`` goes from a root buffer beside its pin through trunks with repeaters
to a root for each region: the west column, the north strip west and east of
centre, the south strip in thirds, the trace FIFO memories and each
partition's clock pin. ``hclk`` and ``tck`` have small trees in the west
column (Koyukuk-TEX Specification, section Clock tree).

.. table:: Arrival after the clock pin

   ===============================  ======  ==================
   Figure                           Corner  Value
   ===============================  ======  ==================
   ``clk`` mean register arrival    slow    3.289 ns (run 134)
   ``clk`` mean register arrival    fast    1.453 ns (run 134)
   ``clk`` insertion delay, flat    slow    3.462 ns (run 134)
   ``clk`` insertion delay, flat    fast    1.598 ns (run 134)
   ``clk`` skew, flat               slow    0.697 ns (run 134)
   ``clk`` skew, flat               fast    0.351 ns (run 134)
   ``hclk`` mean register arrival   slow    0.529 ns (run 134)
   ``hclk`` mean register arrival   fast    0.221 ns (run 134)
   ``tck`` mean register arrival    slow    0.857 ns (run 134)
   ``tck`` mean register arrival    fast    0.364 ns (run 134)
   ===============================  ======  ==================

The mean register arrivals are those of the top's port registers, from its sign-off run.
The flat figures cover every register and SRAM clock pin of the top and the
four partitions, against limits of 5.1 ns for the insertion delay and 0.7 ns
for the skew (Koyukuk-TEX Timing, section Clock skew and insertion delay).
The skew limit is the block's own, from its ``clk`` pin to its sinks, and
the parent has no share in it. The block meets both, with 0.003 ns of margin
on the skew at the slow corner. There the partitions' clock pins arrive 1.559
to 1.638 ns after the ``clk`` pin, each partition's sinks spread over 0.577 ns
after it, and the top's own registers spread over 0.540 ns (run 134).

Every port budget counts from the mean arrival of its clock at the block's
registers, and the hand-off SDC carries that reference. The parent's
registers on the pixel, trace and pass-through buses must therefore receive
``clk`` at the block's mean register arrival after the ``clk`` pin, and
those on AHB-Lite and JTAG likewise for ``hclk`` and ``tck``. An offset is
taken from the parent's own external delay: a parent register that launches
late adds to an input delay, and one that captures early adds to an output
delay. The budgets set the minimum external delay to 0 ns each way, so an
offset the other way must be covered by the hold margin of the register
that receives the data.

Resets
======

Every reset is active low and asserts asynchronously. A reset of one domain
leaves the others running, and no port accepts a transfer while the logic
behind it is in reset. The reasons for the minimum lengths are given in
Koyukuk-TEX Specification, section Resets.

.. table:: Resets

   ===========  =================  =====================================================
   Reset        Minimum low time   Release and effect
   ===========  =================  =====================================================
   ``rst_n``    100 ns (13 clk     At any time, through a two-flop synchronizer in each
                and 5 hclk         domain. ``pix_ready`` and ``trc_valid`` are low,
                cycles)            ``RUN`` is 0 and a running BIST is aborted. The
                                   pixel bus stays closed until software sets ``RUN``.
   ``hresetn``  100 ns             In step with ``hclk``, at most 3 ns after a rising
                                   edge, as AHB-Lite requires. ``hreadyout`` is high
                                   and ``hresp`` OKAY while it is low, and the clk data
                                   path and BIST go on.
   ``trst_n``   2 tck cycles       At any time. The TAP is in Test-Logic-Reset with
                (100 ns)           IDCODE selected and ignores ``tms`` at the first two
                                   rising ``tck`` edges after the release.
   ===========  =================  =====================================================

After ``rst_n`` or ``hresetn`` every AHB access gets ERROR until both sides
of the bridge are up (Koyukuk-TEX Interface, section Resets). Each reset
reaches its synchronizers and flip-flops through a buffer tree of its own,
which the flow builds after global placement and keeps out of timing repair.
The paths from ``rst_n`` and ``trst_n`` are bounded at 7 ns, and ``hresetn``
is timed as an ``hclk`` input with its 3 ns. In scan mode the synchronizers
are bypassed and the tester drives every reset directly.

Pass-through
============

``fcb_in`` in cycle ``c`` appears on ``fcb_out`` in cycle ``c+2``, through
exactly two ``clk`` register stages and no other logic. The stages have no
reset, so ``rst_n``, ``RUN`` and BIST do not affect them. The first stage
sits in the north strip at ``fcb_in`` and the second in the south strip at
``fcb_out``, and the path between them crosses the row, about 1.35 mm,
through the centre channel in one cycle.

.. table:: Pass-through budgets

   ==================  ========================  ==============  ==============================
   Port                Pins                      External delay  Budget inside
   ==================  ========================  ==============  ==============================
   ``fcb_in[127:0]``   north, centre channel     3.7 ns          7.407 - 3.7 - 0.222 = 3.485 ns
   ``fcb_out[127:0]``  south, between the SRAMs  4.1 ns          7.407 - 4.1 - 0.222 = 3.085 ns
   ==================  ========================  ==============  ==============================

In ``shift`` the two stages are scan flip-flops on the top's chains, so
``fcb_out`` carries no frame-capture data then.

Scan
====

Every flip-flop but the TAP's is a mux-D scan flip-flop, and the clock gates
are test-enabled. In ``func`` and ``mbist`` the parent holds ``scan_en``,
``scan_mode`` and ``scan_in`` at 0. ``scan_mode`` makes every reset
synchronizer pass its raw reset.

.. table:: Scan chains

   ======  ========  =============================================  ======================
   Chain   Clock     Path                                           Length
   ======  ========  =============================================  ======================
   0 to 3  ``clk``   ``scan_in[k]``, chain ``k`` of ``u_stripe_0``  2,888 each
                     to ``u_stripe_3``, ``scan_out[k]``, with no
                     flip-flop of the top
   4 to 6  ``clk``   the top's own ``clk`` flip-flops               1,325 each
   7       ``hclk``  the top's ``hclk`` flip-flops                  98
   ======  ========  =============================================  ======================

The lengths are those of the routed netlists signed off in run 134, which the
scan shift simulation of that run shifted through every chain, 15,625
flip-flops in 3,188 cycles at 40 ns (Koyukuk-TEX Verification, section Scan
shift simulation).

To shift, the tester sets ``scan_en`` and ``scan_mode`` to 1, holds
``rst_n`` and ``hresetn`` at 1, holds ``trst_n`` and ``tck`` at 0 so that
the TAP stays in reset, and runs ``clk`` and ``hclk`` in phase as under
Clocks. The shift constraints give a quarter of the period, 10 ns, each way
on every port: ``scan_in`` may change up to 10 ns after a rising edge, and
``scan_out`` is stable from 10 ns before each rising edge until that edge.

Memory BIST
===========

The memory BIST is started and read through the JTAG TAP, and the block has
no boundary scan. The TAP follows the IEEE 1149.1 state machine, except that
it stays in Test-Logic-Reset at the first two rising ``tck`` edges after
``trst_n`` rises, where ``tms`` must be high. Its 4-bit instruction register
captures 0001. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck``, ``tdo`` changes on the falling edge, data shifts least significant
bit first, and ``tdo_en`` is high in Shift-IR and Shift-DR.

.. table:: TAP instructions

   =====  ============  ======  ==============================================================
   Code   Instruction   Length  Data register
   =====  ============  ======  ==============================================================
   0001   IDCODE        32      captures 0x17E50001, selected by Test-Logic-Reset
   0010   MBIST_START   1       Update-DR with 1 raises the start request, with 0 lowers it
   0011   MBIST_STATUS  20      [0] busy, [1] done, [19:2] the fail report in the order of
                                BIST_FAIL[17:0]
   other  BYPASS        1       captures 0
   =====  ============  ======  ==============================================================

A test runs as follows (Koyukuk-TEX Specification, section Memory BIST and
JTAG):

#. Update MBIST_START with 1. BIST starts a few ``clk`` cycles later, once
   any configuration access in progress has finished.
#. ``RUN`` falls, ``pix_ready`` and ``trc_valid`` fall two cycles later, and
   the traffic in flight is lost. AHB accesses to CONTROL, COEF and MAP get
   ERROR until done.
#. March C- runs over all 18 memories at ``clk`` speed, and done rises about
   2,575 ``clk`` cycles (19 us) after ``RUN`` falls.
#. Shift MBIST_STATUS until done is 1. Report bit ``2+n`` is BIST_FAIL bit
   ``n``: bits ``4s`` to ``4s+3`` are the row buffer, the two coefficient
   memories and the region map of stripe ``s``, and bits 16 and 17 the trace
   FIFO memories (Koyukuk-TEX Interface, section Registers).
#. Update MBIST_START with 0, since the next start needs a rising edge.
#. Every memory now holds zeros. Software reloads the coefficients and maps
   over AHB-Lite and sets ``RUN``.

``rst_n`` aborts a running BIST, and ``trst_n`` and ``hresetn`` leave it
running. The ``mbist`` mode times the SRAMs' BIST pins at 135 MHz.

Hand-off views
==============

``make STRIPE_ABSTRACT_SOURCE=6_final handoff``, the step that ``make
signoff`` runs after the top's whole sign-off run, writes the views to
``build/handoff/``. Without that setting the top is built on the placed
partition's views that the landing checks use, and its views are not for
integration. The SPEF files are copied from the top's sign-off folder, which
every sign-off run empties first, so the hand-off must follow the whole run
that it reports.

.. table:: Hand-off views in ``build/handoff/``

   ==========  ===========================  ==================================================
   View        Files                        Contents
   ==========  ===========================  ==================================================
   GDS         ``tex_top.gds``              layout of the routed top, with the partitions' and
                                            the SRAMs' GDS merged
   netlist     ``tex_top.v``                gate netlist of the routed top, with
                                            ``u_stripe_0`` to ``u_stripe_3`` as instances of
                                            ``tex_stripe``
   LEF         ``tex_top.lef``              abstract from ``flow/abstract.tcl``: outline,
                                            signal pins, ``VDD`` and ``VSS`` pins on TopMetal1
                                            and TopMetal2, and every layer that the block uses
                                            obstructed over the whole outline
   Liberty     ``tex_top_slow.lib``,        timing models from ``flow/abstract.tcl``, one
               ``tex_top_typ.lib``,         corner a session, at 1.08 V and 125 C, 1.2 V and
               ``tex_top_fast.lib``         25 C, 1.32 V and -40 C (the SRAMs' fast view at
                                            -55 C). The clock pins are driven ideally, so the
                                            block's clock tree is inside the arcs
   SPEF        ``tex_top_slow.spef``,       the top's own nets at each corner, from the top's
               ``tex_top_typ.spef``,        sign-off extraction
               ``tex_top_fast.spef``
   SDC         ``tex_top_func.sdc``,        one self-contained SDC a mode with the port
               ``tex_top_shift.sdc``,       budgets' reference pins, from
               ``tex_top_mbist.sdc``        ``flow/handoff_sdc.tcl`` on the routed database
   partition   ``tex_stripe.gds``,          the partition's layout, netlist, LEF abstract and
               ``tex_stripe.v``,            timing views at the three corners, as the top was
               ``tex_stripe.lef``,          built and signed off with them
               ``tex_stripe_*.lib``
   ==========  ===========================  ==================================================

The views of release 1.4 were built by the steps of ``make signoff`` in one
folder. The partition's flow and repair ran at commit ``2513e84`` (run 131)
and the top's at commit ``60cd51a`` (run 133). ``make signoff`` at commit
``536b16c`` then signed off both levels, ran the own checks and handed off
the views (run 134), with the SPEF of the top's sign-off run. The folder's
``build/handoff/MANIFEST`` reads ``commit 536b16c..., with uncommitted
changes`` (the recorded figures and these notes) and ``run 134``, and gives
each file's SHA-256. The figures in these notes are release 1.4's, from run
134 on those databases, where no other run is named.

Antenna values of the LEF abstract
----------------------------------

Each signal pin of ``tex_top.lef`` gives the antenna areas of the cells
that its net reaches at the top level, in LEF 5.8 statements on the pin's own
layer. ``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``, is the sum of the
gate areas of every cell and SRAM input on the net, and ``ANTENNADIFFAREA``
the sum of the diffusion areas of its driver and its ``sg13g2_antennanp``
diodes. ``flow/top/lef_antenna.py`` adds them to the abstract once it is
written, from the repaired routed database and the cell values that it
holds from the flow's LEF files, and ``tests/lef_antenna.py`` then compares
every signal pin with the routed DEF and the kit's own LEF files in the same
make step. The partition's own abstract, which the top's flow reads, is
written without antenna values as before.

A partition pin on a port's net adds nothing to the sums, since the
partition's abstract gives no antenna areas, and the step's log names every
cell pin without antenna areas that it meets. No port net of run 134 reaches
a partition pin, and its log names none. Every input but ``clk``, ``hclk``
and ``tck`` has an ``sg13g2_antennanp`` diode fixed beside its pin, so 487 of
the 490 signal pins carry a diffusion area. The nine inputs that reach no
other cell (``hburst``, ``hprot``, ``hmastlock`` and ``htrans[0]``) carry the
diode's diffusion and no gate area. The LEF of release 1.1 was written before
this step and has none. The values below are those of release 1.4's
hand-off LEF (run 134).

.. table:: Antenna values of some pins (run 134)

   =================  ======  ========================  ========================  ================================
   Pin                Layer   Gate area (um\ :sup:`2`)  Diffusion (um\ :sup:`2`)  Cells on the net
   =================  ======  ========================  ========================  ================================
   ``clk``            Metal2  1.4508                                              ``sg13g2_buf_16``
   ``hclk``, ``tck``  Metal3  1.4508                                              ``sg13g2_buf_16``
   ``pix_data[0]``    Metal2  0.1092                    2.0154                    ``sg13g2_dlygate4sd3_1``, a diode
   ``hresetn``        Metal3  0.1807                    2.0154                    ``sg13g2_buf_1``, a diode
   ``scan_in[0]``     Metal3  0.7254                    2.0154                    ``sg13g2_buf_8``, a diode
   ``scan_out[0]``    Metal3                            2.8272                    ``sg13g2_buf_8``
   ``trc_data[0]``    Metal2                            0.7086                    ``sg13g2_buf_1``
   =================  ======  ========================  ========================  ================================

The kit's cumulative antenna ratio on Metal1 to TopMetal2 is 200 for a net
without diffusion, and rises from 3,200 at 0.16 um\ :sup:`2` of diffusion.
On the three clock inputs, which have no diode, the parent may therefore add
metal of up to 200 times the gate area, summed over the layers up to the one
being etched, before the net needs a diode of its own: 290 um\ :sup:`2` on
each. Every other pin has at least 0.7068 um\ :sup:`2` of diffusion in run
126, so the diffusion ratio of 3,200 or more applies to it. The block's own
wire from the pin to its cells counts in the same sum but is not given in
the LEF (it has no ``ANTENNAPARTIALMETALAREA``) and has not been measured pin
by pin, so the parent must leave room for it. The pin diodes stand on the
free site nearest each pin. On ``hresetn`` the diode stands 30 um and the
input buffer about 270 um from the pin (run 130's DEF).

Not checked
===========

- Sign-off's antenna check runs the kit's deck, which counts a diode or a
  driver that only a higher metal joins. The block's own run of that deck
  with protection counted only from the etched layer down
  (``scripts/strict_antenna.py``) marks no gate at either level of release
  1.4 (run 134), where release 1.1 had 4 in the partition and 20 in the top
  (run 97).
- Sign-off's DRC runs the kit's deck, whose wide-line spacing rules (M1.e,
  M1.f, Mn.e, Mn.f and TM2.bR) never fire, since it measures each metal
  against its own wide part with shielding on. The block's own check
  (``scripts/wide_spacing.py``) finds no place at either level of release
  1.4 (run 134).
- The flat ``clk`` skew is met with 0.003 ns of margin at the slow corner.
- The hand-off views in ``build/handoff`` come from whichever databases
  ``make handoff`` last built; the tap currents and drops above are those of
  run 134.
- Sign-off judges static drop only. The current density in the taps, the
  ring and the straps is an estimate (Koyukuk-TEX Specification, section IR
  drop) and is not checked.
- The Liberty views are not compared with the layout's timing. They are
  written from the flow's extraction and its constraints (``scan_mode`` held
  at 0, ``scan_en`` free), while the SPEF comes from the sign-off
  extraction. The flow's extraction is nominal and is read with the
  corner's wire capacitance, 1.12 times nominal at the slow corner and 0.88
  times at the fast, as sign-off reads its own.
- The hand-off holds no SPEF of ``tex_stripe``, so a flat timing in the
  parent needs the partition's sign-off extraction.
- Only scan shift is constrained and simulated. No capture cycle is timed
  and no test patterns are delivered.
- The top's DRC runs the kit's main rules without the extra rules.
- The clock offset and hold between the parent's interface registers and
  the block's are the parent's to check. The block times its ports against
  outside registers clocked at its own mean arrival.
