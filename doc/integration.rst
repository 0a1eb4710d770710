Integration notes
=================

Funchal-TRE is placed four times on the chip, once per 400GbE port. Each
instance is the same hardened block, with its own clocks and resets from the
top.

Revisions
---------

Three revisions share one outline and clock tree structure:
``base``, ``eco``, which moves the through bus's south exit and tightens the
descriptor budgets, and ``metal``, which is ``eco`` with two register changes
made in M1 to M7 alone (:doc:`metal`). Software tells ``metal`` from the others
by its ``ID``, 0x5452_4502 against 0x5452_4501. The chip takes ``metal`` where
it would have taken ``eco``. Its cells, fill, clock tree, pins and M8 and M9
supply are those of ``eco``, so only its netlist, SPEF, timing models and GDS
differ.

Port budgets
------------

The port budgets, the pin map and the timing figures of each revision are
given in :doc:`handoff`. The eco revision leaves the block a smaller share of
the period on the descriptor and release ports. The base layout meets the eco
budgets already, so the eco changes no internal timing.

Clocks and resets
-----------------

``clk`` runs at 830 MHz (1 GHz in the speed grade ``funchal_tre_1ghz``) and
``pclk`` at 100 MHz, asynchronous to each other.
In scan shift both run at 100 MHz. ``rst_n`` and ``presetn`` may be asserted
at any time and independently, and are synchronized inside the block.
``pclk`` must run while ``rst_n`` is low and until ``STATUS`` bit 0 reads 1,
power-up included. After a core reset during which it did not, core register
accesses may be held with ``apb_pready`` low until a core reset during which it
runs.
``desc_in_ready``, ``rel_out_valid`` and ``through_out_valid`` fall
asynchronously, up to 1.2 ns (1.0 ns in the 1 GHz grade) after ``rst_n``
falls. Their receivers (the descriptor source and sink and the packet buffer's
through-bus input) must be reset with ``rst_n``, or take one unknown sample at
that moment. The behaviour of each reset alone is given in :doc:`interface`.

Power
-----

The block takes VDD and VSS on its M9 straps, which are its supply pins. The
top's grid must land on them. The static IR drop limit of 3% per rail is
shared between the block and the top. The top's own drop must stay within
what the block leaves:

.. list-table:: Static IR drop left to the top
   :header-rows: 1

   * - Configuration
     - ``VDD``
     - ``VSS``
   * - ``base``, ``eco``, ``metal``
     - 1.21%
     - 0.83%
   * - ``funchal_tre_1ghz``
     - 0.85%
     - 0.40%
   * - ``funchal_tre_e3``
     - 1.49%
     - 1.73%

The straps' positions and the block's power and drop are given in
:doc:`handoff`.

Hand-off views
--------------

Each revision is delivered as a routed database (ODB and DEF) with GDS, LEF
abstract, Liberty timing models for the slow and fast corners (each written in
a session with that corner alone), the final netlist, SPEF and the SDC of each
mode. The SDC of the functional mode holds ``scan_en`` and ``test_mode`` at 0,
as sign-off times it. The abstract, the models and the SDCs are kept in the
repository under ``views/``, and sign-off requires every rebuild to equal
them. The abstract's blockages and the derates that the models expect at the
top are given in :doc:`handoff`.
