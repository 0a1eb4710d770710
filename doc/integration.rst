Integration notes
=================

Funchal-TRE is placed four times on the chip, once per 400GbE port. Each
instance is the same hardened block, with its own clocks and resets from the
top.

Port budgets
------------

A budget is the share of the port clock's period that the top may spend
outside the block, counted from the mean clock arrival at the block's
registers. The block meets the eco budgets in the base layout already, so the
eco changes no internal timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Base
     - Eco
   * - ``desc_in_*``
     - west
     - 40%
     - 50%
   * - ``rel_out_*``
     - east
     - 45%
     - 55%
   * - ``through_in_*``
     - north, centred
     - 50%
     - 50%
   * - ``through_out_*``
     - south, centred (eco: from the west end of the eastern third)
     - 50%
     - 50%
   * - ``apb_*``
     - west
     - 50% of ``pclk``
     - 50% of ``pclk``
   * - ``scan_*``, ``test_mode``
     - west
     - 50% in shift
     - 50% in shift

The through-bus pins alternate between M5 and M7. ``clk`` enters on the north
edge beside the bus pins, and ``pclk``, ``presetn`` and ``rst_n`` on the west
edge.

Clocks and resets
-----------------

``clk`` runs at 830 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
In scan shift both run at 100 MHz. ``rst_n`` and ``presetn`` may be asserted
at any time and independently, and are synchronized inside the block. The
behaviour of each reset alone is given in :doc:`interface`.

Power
-----

The block takes VDD and VSS on its M9 straps, which are its supply pins. The
top's grid must land on them. The block's own static IR drop limit is 3% per
rail, and the top must count its own drop on top of that.

Hand-off views
--------------

Each revision is delivered as a routed database with GDS, LEF abstract,
Liberty timing models for the slow and fast corners (each written in a session
with that corner alone), the final netlist, SPEF and the SDC of each mode.
