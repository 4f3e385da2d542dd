TopMetal2 ring spacing
======================

Release 1.3's top broke the kit's recommended TopMetal2 rule TM2.bR at two places, which
sign-off's DRC did not show. Commits ``656f675`` and ``60cd51a`` space the core ring's wires for
the rule, ``105ee49`` and ``2513e84`` add an own check of the kit's wide-line spacing rules, and
runs 131 to 134 build and sign off the block with the new ring. This record gives the cause, the
mend, the check and the runs.

Cause
-----

TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um along a parallel run of more
than 50 um. The core ring's TopMetal2 sides were two 12 um wires 2 um apart along the whole die
width, south and north. The technology LEF gives TopMetal2 only its plain spacing of 2 um, so
neither the grid generator nor the router knew the rule.

Sign-off's DRC runs the kit's deck, which measures each metal against the wide part of the same
metal with shielding on. The line's own shape then hides its neighbour, and the deck's wide-line
rules never fire: M1.e, M1.f, Mn.e and Mn.f as well as TM2.bR. Run on two 12 um TopMetal2 lines
2 um apart along 100 um, and on pairs under the Metal1, Metal3 and Metal5 rules, the kit's deck
with its Metal1, Metal2 to Metal5 and TopMetal2 tables reported no marker.

Mend
----

The ring is now 10.5 um wires 5 um apart, 3 um off the core, so its outer edge stays 1.24 um
inside the die and every TopMetal2 strap stays where it was, 5 um from the inner ring wire. The
supply taps of ``signoff/tex_top.toml`` move to the middle of the new wires.

The first try (run 132, ``656f675``) kept 11 um wires and moved the ring to 2 um off the core. The
inner wire then came within 4 um of the first TopMetal2 ``VSS`` strap, and a session of the grid
generator on the floorplan showed that it left that strap out of the south strip. The run itself
stopped in the grid step, since ``flow/top/channel_straps.tcl`` copied the ring's TopVia2 array by
a name that holds the ring's width. The channel straps now copy a core strap's crossing, and their
arrays are the same 8 x 8 and 8 x 5 cuts as before.

.. list-table:: The ring before and after
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 130)
     - Release 1.4 (run 134)
   * - ring wires, width and space
     - 12 um, 2 um
     - 10.5 um, 5 um
   * - ``VDD`` and ``VSS`` tap y, south
     - 7.24 and 21.24 um
     - 6.49 and 21.99 um
   * - TM2.bR places, ``scripts/wide_spacing.py``
     - 2 (on run 133's GDS with this ring drawn in)
     - 0
   * - top static drop, VSS and VDD
     - 0.851% and 0.843%
     - 0.886% and 0.896%
   * - tap currents
     - 28.7 to 42.6 mA
     - 28.9 to 42.3 mA
   * - top setup and hold
     - +0.216 and +0.057 ns
     - +0.216 and +0.057 ns
   * - flat clk skew, slow
     - 0.697 ns
     - 0.697 ns

The narrower ring costs the top 0.035 to 0.053 points of drop. The summed drop at 1.25 times the
power, top and partition, is 1.20% on VSS and 1.21% on VDD against 2%. The plan's current
density figures were taken again on run 134; the worst tap is at 31.5% of its limit on the 10.5 um
wire.

Check
-----

``scripts/wide_spacing.drc`` measures the kit's wide-line spacing rules, with the values of the
kit's rule table, without shielding, and ``scripts/wide_spacing.py`` fails on any place it finds.
``tests/wide_spacing.sh`` draws a pair under and at each family's space and is one of the landing
checks; with shielding put back into a copy of the check it failed. A copy of run 133's GDS with
the TopMetal2 ring redrawn as in release 1.3 gave::

   TM2.bR: 2 places (4 edge pairs)
     TM2.bR at (2460.96, 14.24) in tex_top
     TM2.bR at (2460.96, 1626.28) in tex_top

On run 134's databases ``make checks`` gave ``wide_spacing: 0 places in tex_top`` and
``wide_spacing: 0 places in tex_stripe``, with every rule checked. On 3 threads the check took
2 minutes 18 s on run 133's top GDS before repair and 38 s on the partition's.

Runs
----

Run 131 built the partition at ``2513e84``, whose partition sources and flow are release 1.3's,
through its repair stage. A sign-off of it outside the record gave every recorded figure of run
129 to the last digit. Run 133 built the top at ``60cd51a`` through its repair stage, which
found by name and mended the two gates that the stricter antenna deck had marked in run 126. Run
134 was ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=134`` at ``536b16c`` in the same
folder, with 12 cores for each sign-off run, and ended with status 0 after 70 minutes::

   SIGNOFF PASS tex_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   slow  extracted   15527    48    2.765    3.462    3.157    0.697    0.568     3.462  PASS
   FLAT PASS
   strict_antenna: 0 gates marked, 0 over a ratio of 200

Setup, power, cell area, wire length, the flat clock tree and every own check's figures equal
run 130's, and the top's recorded hold moved from 0.057021 to 0.057022 ns, so the new ring did
not reach what timing sees. The routes themselves were not compared.

Not done or not known
---------------------

* Sign-off's DRC still cannot show a wide-line spacing miss. The own check stands in for it at
  both levels; it runs in ``make checks``, not inside sign-off.
* The check covers the wide-line rules of Metal1 to Metal5 and TopMetal2. TopMetal1 has no such
  rule in the kit's table. The kit's other recommended rules concern pads, MIM capacitors and
  bipolar transistors, which the block does not hold, and were not run.
* The parent's TopMetal2 beside the block must keep 5 um from the ring's outer wires (Koyukuk-TEX
  Integration, section Supply); the block cannot check that.
* The global route of run 133 ended with an overflow of 2, one on Metal3 and one on Metal5, and
  the detailed route with 0 violations. Release 1.3's record gives no overflow to compare.
* The grid step warns 175 times (PDN-0110) that it placed no TopVia2 where the TopMetal2 ``VSS``
  strap at y = 282.24 to 298.24 um overlaps the partitions' TopMetal1 pins by 0.25 um. A session
  of the grid generator with release 1.3's ring gave the same 175 warnings, so they are not new;
  the strap reaches those pins through the straps above it, and the drop figures include that.
* The check's drawn cases hold line pairs only; a notch inside one shape was not drawn.
