Mutants of the top level
========================

``signoff run signoff/tex_top.toml --only mutants -j 4`` draws 30 mutants over
all modules and 20 in control logic and runs every bench run against each.

First run
---------

::

   FAIL  mutants      0 of 2 items passed, 831 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent, 1 set aside)
         fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The survivors fell into three groups. The bench never made BIST find a
failing memory, so a sticky fail flag stuck at 0, one stripe's BIST read
stuck at 0 and a wrong March element order all passed. The bench drove
``hready`` high in every cycle, so an address phase taken while another
slave held the bus went unnoticed. Frames were at most 33 rows, so the upper
bits of the intake's pair count and of the lane control's map row were never
used.

Fix
---

The bench now uses its own behavioural models of the three SRAMs; with
``+sram_fault`` each instance has one stuck-at bit at an address derived from
its path, and the ``bist_fault`` run expects all 18 flags in MBIST_STATUS and
BIST_FAIL. ``hready`` is the AND of ``hreadyout`` and a modelled second
slave's ready with 0 to 5 wait states. The ``edges`` run uses a 130-row frame
whose tile rows 0, 2 and 4 name different blocks.

.. list-table::
   :header-rows: 1

   * - Run
     - General
     - Control
     - Time
   * - first
     - 22 of 30
     - 13 of 20
     - 831 s
   * - after the new tests
     - 26 of 30 (bar 26)
     - 15 of 20 (bar 14)
     - 689 s
   * - after the capture registers moved behind clock gates
     - 26 of 30
     - 15 of 20
     - 937 s (3 cores)

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
   * - ``res_data`` of a stripe's result register never reset
     - the top reads it only with ``res_valid``
   * - row buffer write clock inverted
     - address and data are held across both edges
   * - second stage of the hclk copy of ``rst_n`` stuck at 1
     - the bridge also checks the clk side's state through its own
       synchronizer
   * - ``lkw_out_valid`` and ``lkw_out_beat`` never reset
     - the clock runs through every reset and reloads them before any
       receiver leaves reset
   * - intake row-buffer write enable inverted
     - not shown at the ports; the held column is written again with the
       same data (not confirmed by reading the RTL)
   * - intake queue entry 2 loaded without a valid beat
     - not shown at the ports; not explained
   * - BIST count matching its drain state in every state
     - within the 25-cycle resolution of the duration check
   * - strap of stripe 2's west entry stuck
     - in lockstep the link beat always arrives before it is needed

The general bar is met with no margin.

Partition
---------

``signoff run signoff/tex_stripe.toml --only lock,design,bench,mutants -j 3``
draws its mutants from the stripe's RTL alone and tests them through the
top's bench in all four instances. It passed both bars, 26 of 30 and 16 of
20 (497 s), with eight
survivors: four registers that are never reset but always written before
use (``u_result.hold``, ``u_config.cfg_rdata``, ``u_edge_bank.queue_valid``,
``u_intake.valid_q``), the configuration target's BIST gate stuck open (the
top already refuses memory accesses during BIST), one strap input of the
edge bank stuck, and two in the link holding queue and the deposit count,
which the lockstep stripes never reach.
