======
Timing
======

Flat timing
===========

The sign-off tool times ``tex_top`` with each partition as its Liberty
abstract, so its slack leaves out the paths inside the partitions and takes
the partitions' clock latency from the view. The flat run times the whole
block as built. The top's final netlist and the partition's final netlist are
linked so that ``u_stripe_0`` to ``u_stripe_3`` each hold a full copy of
``tex_stripe``. The top's SPEF is read once and the partition's SPEF once for
each instance (``read_spef -path u_stripe_N``). Each mode and corner is one
OpenSTA session with the mode's top SDC, propagated clocks and the SDC's 5%
derates.

.. list-table:: Inputs of one session
   :header-rows: 1

   * - Input
     - slow corner
     - fast corner
   * - standard cells
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
   * - SRAMs (the kit's views)
     - ``*_slow_1p08V_125C``
     - ``*_fast_1p32V_m55C``
   * - parasitics, each level
     - max RC extraction, ``parasitics/slow*.spef``
     - min RC extraction, ``parasitics/fast*.spef``
   * - netlists
     - ``layout/final.v`` of each level
     - as slow
   * - constraints
     - ``constraints/tex_top/MODE.sdc``
     - as slow

The SDC takes its port budgets from the mean clock arrival at the registers.
In the flat session that mean covers the partitions' registers too, so the
reference pin can differ from the one of the top's sign-off run. The
parasitics are read before the SDC, for that mean, and again after it,
because OpenSTA times a port load set after ``read_spef`` wrongly until the
SPEF is read again.

Running
-------

``scripts/flat_timing.sh`` runs after the sign-off runs of both levels. By
default it reads their folders ``build/signoff/tex_top`` and
``build/signoff/tex_stripe``, times the three modes at both corners in six
sessions, two at a time, and measures the clock tree in the two ``func``
sessions (next section). It writes the summary to ``build/flat/summary.txt``
and each session's reports to ``build/flat/MODE-CORNER/``. It exits with 0
only when every session ran and met its limits.

.. list-table:: Options
   :header-rows: 1

   * - Option
     - Effect
   * - ``--top DIR``, ``--stripe DIR``
     - sign-off folders of the two levels
   * - ``--netlists TOP STRIPE``
     - netlists in place of ``layout/final.v``
   * - ``--spef CORNER TOP STRIPE``
     - SPEF files of one corner in place of ``parasitics/CORNER*.spef``
   * - ``--estimate TOP_ODB STRIPE_ODB``
     - development: netlists and wire estimates written from two placed
       databases, one set for both corners
   * - ``--no-parasitics``
     - development: pin loads alone
   * - ``--modes``, ``--corners``
     - a subset, as a quoted list
   * - ``--unannotated N``
     - bound on driven nets without parasitics (10)
   * - ``--out DIR``
     - output folder in place of ``build/flat``

A development run prints its kind of parasitics on every summary line and
states that it is not the routed layout's extraction.

A session fails, and with it the run, when

- a netlist, SPEF, Liberty or SDC file is missing,
- linking prints a warning, which is how a missing module or a pin of the
  top's stripe instances that ``tex_stripe`` lacks shows,
- a leaf instance has no Liberty cell, the top does not hold four
  ``tex_stripe`` instances, or an input pin of one is unconnected,
- more driven nets lack parasitics than the bound, or ``read_spef`` warns
  more often than that (a driver whose net has no load, such as an SRAM's
  unused ``B_DOUT``, is counted apart and does not count),
- OpenSTA stops with an error,
- any setup, hold, recovery or removal slack is below 0.

Reports
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - mode, corner, parasitics, setup WNS and TNS, violating setup
       endpoints, hold WNS and TNS, violating hold endpoints, SDC warnings,
       result
   * - ``MODE-CORNER/sta.log``
     - link and annotation checks, and the ten worst paths across a
       partition boundary, into an SRAM and out of an SRAM, for setup and
       for hold
   * - ``MODE-CORNER/setup.rpt``, ``hold.rpt``
     - the ten worst paths of each path group
   * - ``MODE-CORNER/boundary_*.rpt``, ``sram_in_*.rpt``, ``sram_out_*.rpt``
     - the paths of the tables in full
   * - ``MODE-CORNER/electrical.rpt``
     - slew, capacitance, fanout and pulse-width violations

A path crosses a partition boundary when it passes a pin of a stripe
instance. Its row names the level of its start and end (``top``,
``u_stripe_N``), so paths between neighbouring stripes show as
``u_stripe_0 -> u_stripe_1``.

Development runs
----------------

No routed layout has been timed flat yet. The scripts ran on the top after
placement (no clock tree, top chains not stitched) with the partition after
scan stitching, once with ``--estimate`` and once with ``--no-parasitics``,
and with ``--estimate`` on a partition database after its clock tree. Each
linked without a warning. Every instance held the partition's 21,115 cells
(stitched netlist) with all 452 pins connected, and no driven net with a load
lacked parasitics (205 drivers without a load, 797 with the clock-tree
database). The slack and clock figures of these runs are not results,
because the top's ``clk`` net had no tree and drove some 3,900 sinks
straight from the port, which put every arrival tens of nanoseconds late.
Six sessions took 307 s on two cores with estimated parasitics and 204 s
without.

Clock skew and insertion delay
==============================

The limits are 0.7 ns of ``clk`` skew and 5.1 ns of insertion delay, measured
flat across the hierarchy from the ``clk`` port. The sinks are every
register clock pin that ``clk`` reaches, in the top and in all four
partitions, and every SRAM clock pin (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``,
``B_BIST_CLK``) of the 18 SRAMs. Clock gates are part of the tree, not
sinks, and the registers of ``hclk`` and ``tck`` are left out.

``scripts/clock_tree.tcl`` measures the tree in the ``func`` session of each
corner, with the same netlists, parasitics and propagated clocks. A sink's
arrival is the midpoint of its early and late arrival of the rising edge of
``clk``, less the arrival at the port. With the SDC's equal early and late
derates the midpoint is the arrival without on-chip variation. Skew is the
latest arrival less the earliest, and insertion delay the latest arrival.
``report_clock_skew`` is not used, because it gives the worst difference
between launching and capturing clock pins of timed paths, with derates and
reconvergence credit, and not the spread of arrivals that the limit bounds.

.. list-table:: Clock report (``build/flat/func-CORNER/clock.rpt``)
   :header-rows: 1

   * - Figure
     - Meaning
   * - count, min, max, mean, spread
     - over all sinks, and over the registers alone
   * - earliest, latest
     - the sinks with the smallest and the largest arrival
   * - per level
     - for the top and each partition: sinks, min, max and spread, and the
       mean and spread of its registers alone
   * - partition clk pins
     - arrival at the first cell input on the partition's ``clk`` net,
       against the mean register arrival of the block and of the top, and
       the partition's latest sink after it
   * - SRAM clock pins
     - arrival, against the mean register arrival of the block and of its
       own level, and whether it is 0.2 to 0.3 ns early, as the Clock tree
       section of the Koyukuk-TEX Specification plans

OpenSTA gives a hierarchical pin no arrival of its own, so a partition's
clock pin is taken at the first cell input behind it. The SRAM window is
reported and not judged. The run fails when the skew over all sinks or the
insertion delay exceeds its limit or ``clk`` misses an SRAM clock pin, and
it prints the whole report first. The summary adds one line for each corner
with the sink counts, the arrivals, the skew with and without the SRAMs, the
insertion delay and the result.
