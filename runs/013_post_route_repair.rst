Post-route repair on sign-off's parasitics, top signed off
==========================================================

This record covers runs 54 to 62: flat timing on run 52 (run 54), trials of a post-route repair
stage on run 51's route (run 55), the top rebuilt with the east margin strap kept off the ring
(run 56, commit ``2be4736``), the repair stage on it (run 57, commit ``7e56617``), its whole
sign-off run (run 58), the own checks on it (run 59), the release bars at both levels (run
60) and two clean-checkout runs of ``make signoff`` that had not ended (runs 61 and 62). Both levels now end
``SIGNOFF PASS``. The flat clock skew and one flat shift-mode path still miss their targets.

Causes read on run 52
---------------------

Every hold miss of run 52 was the same in all three modes. At the pixel inputs the budget counts
from a register at the mean clock arrival (2.94 ns at the slow corner), while the capturing
registers of the pixel distributor sit at 3.63 ns: 0.36 ns of that is their region's later
tree, and the rest is the 5% derate on 3 ns of unshared clock path. The flow repaired hold on
global-route estimates, which do not see that gap. The configuration bus's scan path had the
same cause between the west column's registers.

Eleven of the 14 antenna nets were ``fcb_in`` ports. The pass-through's first stage stands in an
exclusive fence by its ports (``flow/top/regions.tcl``), and the cells that repair adds join no
fence. The input buffers and hold delay cells of those paths were therefore legalized west of
the fence, up to 250 um from their register, in rows filled to 80%. The fence itself was 20 to
30% full. Each port's wire ran west to its delay cell and back, and the diodes that antenna
repair added stood 60 to 120 um from the gate and joined the net only on Metal5::

   Net: fcb_in[90]
     Pin:   hold18320/A (sg13g2_dlygate4sd3_1)
       Layer: Metal3  Cumulative area ratio:  357.37  Required ratio:  200.00 (VIOLATED)
       Layer: Metal5  Cumulative area ratio:  435.55  Required ratio: 201540.00

The other three were 2,000 um nets across the partition row into ``sg13g2_buf_8`` gates.

The five JTAG clock pins over 150 ps hung on a leaf buffer that the tree builder had placed at an
H-tree point 1,100 um from them (``clkbuf_4_10_0_tck``, 199 fF of wire on six pins). The
setup miss in the trace merge is a chain of weak gates on long wires (``nand3_1`` with 0.38 ns
edges at the slow corner).

The repair stage
----------------

``flow/top/eco.tcl`` is now the stage ``make top-eco``. It reads the routed top with sign-off's
own extraction at the slow, typical and fast corners, made by a run of sign-off's parasitics
check alone (``make top-eco-parasitics``), and re-reads the constraints so that the port budgets
count from the extracted tree. It then

#. moves each clock leaf buffer with a register pin over 150 ps at the slow corner, with its
   dummy loads, to the centre of its registers (three ``tck`` leaves);
#. moves the buffers and delay cells between an input port and a fenced register into that
   fence, at the point nearest the port, when the port lies within 60 um of the fence;
#. widens the buffer gates that still break the antenna rule, or puts a buffer in front of
   another gate, sized from the worst layer's ratio;
#. repairs setup to the flow's 0.2 ns margin and hold to 0.05 ns at the three corners, with the
   reset trees and the input ports' own nets held;
#. routes every changed net again, extracts the routed top with the flow's rules, repairs hold
   and antennas once more and routes those changes.

On run 56 the second round found nothing to do, and the stage took 8 minutes on 12 threads.

Trials on run 51 (run 55)
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - buffers in front of the antenna gates, beside them
     - 14 antenna nets after the route; the buffers were legalized up to 85 um away
   * - 2
     - a buffer at each port instead, the port's diodes removed
     - 11 nets; the buffers were legalized 253 um away, out of the fence. The router's antenna
       repair then crashed (signal 11 in ``RepairAntennas::setDiodeLoc``)
   * - 3
     - diodes removed before the incremental route
     - the same crash; the stage no longer calls the router's antenna repair
   * - 4
     - port paths moved into the fence
     - 0 antenna nets after the first route; the script was changed while the trial ran, and
       one net was left open, so its timing was not used
   * - 5
     - all of the above, with a second round
     - sign-off's timing, antenna and routing checks passed: setup +0.112 ns, hold +0.037 ns

On run 56 the first version of the stage crashed the resizer during setup repair (signal 11 in
``Resizer::stitchTrees``, from buffer removal), so setup repair now skips buffer removal. A
second version moved a scan chain's port buffer and wire buffers from the west edge into the
south fence, since that chain enters a pass-through register; its ``scan_in[5]`` net then broke
the antenna rule at 4.33 times the ratio. Chains now move only when their port lies by the
fence. Run 57 is the third version, which is the committed one apart from a check that stops
the stage on an antenna report line it cannot read (seen to fail on a report with one ratio
replaced by text).

Run 56 and its repair
---------------------

Run 56 rebuilt the top from its floorplan with the east margin strap stopping 1.64 um short of
the ring side. Detailed routing took 1 h 49 min on 8 threads and left the Metal2 short between
``VSS`` and ``net15326`` at (2732.5, 1580.0) that run 51 left, and 14 antenna nets. Run 57
repaired it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 56 (sign-off's parasitics, read by the stage)
     - Run 58 (sign-off)
   * - setup, slow
     - -0.110 ns, 5 endpoints
     - +0.123 ns (trace merge)
   * - hold, worst corner
     - -0.240 ns
     - +0.049 ns (fast, ``fcb_in[7]``)
   * - antenna nets
     - 14
     - 0
   * - clock slew, typical
     - 163 ps (run 52)
     - 97.1 ps
   * - router's check
     - 1 Metal2 short
     - 0
   * - DRC, kit's main rules
     - TV2.b 296, M2.b 1 (run 52)
     - clean
   * - static drop, VSS
     - 0.956% (run 52)
     - 0.856% (10.27 mV at ``u_stripe_2``)
   * - static drop, VDD
     - 0.848% (run 52)
     - 0.848% (10.17 mV at ``u_stripe_3``)
   * - power at the power virus
     - 256.34 mW (run 52)
     - 256.07 mW
   * - cell area
     - 500,564 um2
     - 501,030 um2

The stage moved 399 cells into the pass-through's fences and three ``tck`` leaves, widened two
wire buffers to ``sg13g2_buf_16``, resized 8 cells and swapped pins on 3 for setup, and added 23
hold buffers::

   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Run 58 ran with ``--record``. Its drop map is ``runs/tex_top_drop_run58.png`` and its layout
picture ``runs/tex_top_routed_run58.png``. The taps carry 28.9 to 42.8 mA, 213.4 mA a rail
(``scripts/tap_currents.py``). At 1.25 times the power the top's and the partition's drops sum to
1.27% on VSS and 1.15% on VDD, against 2%.

Own checks (runs 54 and 59)
---------------------------

Flat timing takes the partition from run 43 in both runs. The scan shift through every chain
passed on run 57's netlist (15,605 flip-flops), and the top's floorplan check passed on run 56's
placed database (channels 38.88 um, die 8,074,508 um2 at 3.000).

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Run 54 (on run 52)
     - Run 59 (on run 58)
   * - setup, func, slow
     - -0.105 ns
     - +0.120 ns
   * - hold, slow and fast
     - -0.215 and -0.139 ns
     - +0.082 and +0.030 ns
   * - setup, shift, slow
     - -0.985 ns, 4,661 endpoints
     - -0.948 ns, 4,404 endpoints
   * - ``clk`` skew, slow
     - 0.937 ns
     - 0.929 ns (limit 0.7)
   * - ``clk`` insertion, slow
     - 3.633 ns
     - 3.621 ns (limit 5.1)
   * - ``clk`` skew, fast
     - 0.383 ns
     - 0.385 ns

The shift-mode misses are ``rst_n`` against its 7 ns limit. With ``scan_mode`` high the reset
enters each partition through its bypass multiplexer and a chain of ``sg13g2_buf_1`` cells that
the partition's repair built: 3.4 ns of the 7.64 ns path lie inside the partition, against a
required time of 6.69 ns. The partition's own sign-off times that
path from its ``rst_n`` pin and passes, and the top's sign-off sees only the partition's view, so
only flat timing shows it. The fix lies in the partition's reset distribution and was not made.

The skew miss has two parts. The partitions' clock pins arrive 1.479 ns (``u_stripe_3``) to
1.821 ns (``u_stripe_0``) after the clock port, 0.34 ns apart, although the regions met within
0.132 ns on the global route of run 51. Inside a partition the sinks spread over 0.587 ns, the
SRAMs' early branch included. The top's own registers spread over 0.814 ns: the south strip's
trace merge arrives near 2.9 ns and the north strip and the west column near 3.6 ns, with
the derate on the late side. Meeting 0.7 ns needs both the regions and the partition pins matched
on extracted wires; the repair stage does not move the clock tree beyond the ``tck`` leaves.

Release bars (run 60)
---------------------

``signoff run --release`` ends ``SIGNOFF PASS`` at both levels: on the partition's databases of
run 43 with 30 checks passed, and on run 57 with 31, the record check among them, which
compares run 58's recorded figures::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tex_top: 31 passed; not applicable: frozen, rebuilt, faults

make signoff from a clean checkout (runs 61 and 62)
---------------------------------------------------

Run 61 cloned commit ``a4b12ec`` into an empty folder and started ``make signoff
STRIPE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6``. After 47 minutes the partition ended ``SIGNOFF
PASS`` with run 43's figures to the last digit (setup +0.18195 ns, hold +0.029702 ns, 47.323 mW)
and its record check passed. It was stopped in the top's placement, once the repair stage's
recipe was found to write no ``6_final.sdc`` (below), and run 62 started the same command on a
clean clone of ``e42932a``, which adds that copy. Run 62 had not ended when this record was
written, so no clean-checkout run of the top, the own checks or the hand-off is in it.

Not checked or not met
----------------------

- Flat ``clk`` skew (0.929 ns) and flat shift-mode ``rst_n`` timing (-0.948 ns) miss.
- ``make signoff`` from a clean checkout has not run whole with the repair stage (run 61
  was stopped and run 62 had not ended), and the hand-off views were not built from run 57.
  The repair stage's recipe at ``a4b12ec`` wrote no ``6_final.sdc``, which the views read. The
  recipe now copies it, and the fast view was written from run 57 with it.
- The hold repair in the routing stage still leaves the pass-through's hold cells outside its
  fence; the repair stage mends this after routing, and the flow stage was not changed.
- The stage's second round repairs hold on the flow's nominal extraction, which reads about
  0.3 ns better for setup than sign-off's slow corner on the trace merge path, so setup is not
  repaired there.
- The stricter antenna deck was not run on the top's GDS, and the partitions' inputs have no
  antenna values, as before.
