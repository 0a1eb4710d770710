Spare cells and the metal revision
==================================

Every layout of Funchal-TRE (``base``, ``eco`` and ``funchal_tre_1ghz``)
carries spare cells, so that a late change of the function can be made in the
wiring layers alone. The revision ``metal`` is the first such change. It is
made on the routed database of ``eco``, the revision that the chip takes, and
is signed off as ``funchal_tre-metal``.

Spare cells
-----------

Module
~~~~~~

The spare cells are placed in modules of 32 RVT cells. A module holds the
functions that a late change most often needs. The choice follows the mix of
the synthesized netlist of the frozen RTL (73,325 cells, of which 22,400 are
flip-flops and 13,867 inverters), where inverters, two-input gates and the
AND-OR and OR-AND families carry most of the logic. Two- and three-input NAND
and NOR are the general gates from which any small function is built.

.. list-table:: One module
   :header-rows: 1

   * - Cell
     - Count
     - Function, and why it is there
   * - ``INVx2``
     - 4
     - inverter, the most frequent cell of the netlist (19%)
   * - ``BUFx2``
     - 2
     - buffer, for a long new net
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - general two-input gates
   * - ``NAND3x1``, ``NOR3x1``
     - 2 each
     - wide decodes and compares
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - a term added to or taken from an existing signal
   * - ``AO21x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``
     - 2, 1, 1, 1
     - the AND-OR and OR-AND families, a third of the netlist
   * - ``XOR2x1``
     - 1
     - a compare or parity (the kit's RVT set has no two-input multiplexer)
   * - ``SDFHx1``
     - 1
     - a flip-flop of the design's own kind, a scan flip-flop with QN alone
   * - ``TIELOx1``
     - 5
     - ties, each for at most 12 of the module's 59 input pins

A module takes 3.16 um2. Its cells stand in runs of at most 3 um in adjacent
rows, so that it covers about 3 x 2 um. The module recipe is ``SPARE_MODULE``
in ``flow/config.mk``.

Instances are named ``spare_K_FUNCTION_I`` (module K, function such as
``nand3``, index I) and ties ``spare_K_tie_I``. A tie's net is
``spare_K_low_I``, because a netlist cannot give a cell and a net one name.
Every input, the flip-flop's clock, data, scan input and scan enable included,
is tied low inside its module, and every output is left open. A spare cell
therefore never switches, and a spare flip-flop is on no clock net and no
scan chain.

Grid
~~~~

The modules stand on a centred square lattice of 44 um pitch, the points of
two square grids of 44 um offset by half a pitch in both directions. Every
place of such a lattice lies within 22 um of a point by Manhattan distance.
A point that falls on a macro moves to the nearest row within 22 um, which
puts four modules into each of the four channels between the tower banks and
more beside the band's ends. Every row is then sampled every 2 um in both
directions, and a sample farther than 25 um from every module gets a module of
its own. The 5 um that remain to the bound of 30 um cover the 2 um sampling
step and the module's own size.

On the frozen floorplan this gives 92 modules: 48 on the lattice, 23 moved off
the macros and 21 added for reach. 58 lie in the south strip, 16 in the
channels and 18 at the ends of the tower band, four of them beside
``tre_registers`` and ``tre_apb`` at the middle of the west edge (``make
spares`` prints the module list). The modules take 2,944 cells and 291 um2,
1.94% of the base's standard-cell area in run r16, within the target of 1 to
3%.

A spare flip-flop's clock is tied, so that it never loads the tree. A later
change that takes one joins its clock pin to the nearest ``clk`` leaf net in
metal, lists that net in its sign-off configuration's ``except`` with the
reason, and leaves the flip-flop off the scan chains.

The three-engine derivative ``funchal_tre_e3`` takes another rule for its
spare flip-flops (``SPARE_FLOP_CLOCK = leaf`` in ``flow/config_e3.mk``). Each
spare flip-flop's clock pin is placed on the ``clk`` net at the floorplan, and
the tree builder hangs it on an ungated leaf net with the root's polarity, as
it does any register. Its data, scan input and scan enable stay tied low and
its output stays open. A later change can then take the register in metal
without touching the clock tree. The spare flip-flops stay off the scan
chains all the same, because a spare that is taken later then leaves the
chains and their test patterns as they are, and an unused spare holds a tied
value behind an open output, which scan could not test.

Stages
~~~~~~

The modules are inserted at the end of the floorplan, after the taps and the
power grid and before global placement (``flow/spare_cells.tcl``), on free
sites clear of the taps. Every spare cell is fixed and marked dont-touch, and
so are the tie nets. Global and detailed placement treat them as obstacles.
Buffer removal, repair and resizing skip dont-touch cells. Scan stitching
skips ``spare_*`` flip-flops, and the clock tree never sees them, because
their clock pins are tied. On the derivative, the mark is lifted from a spare
flip-flop only while the clock root step moves its clock pin to the root
buffer's net, since a dont-touch cell's pins cannot be reconnected, and the
tree builder then connects it to a leaf as it does any sink. The eco stage
locks only placed cells, so the fixed spares stay where they are, and fill
goes around them. ``make spares`` holds every final layout to these rules and
to the floorplan's spare cells. Under the derivative's rule it fails a spare
flip-flop whose clock pin is open, tied, behind a clock gate, inverted, or on
the port's own net once the tree is built.

Effect on the layout
~~~~~~~~~~~~~~~~~~~~

The spares add 0.4 points of utilization to the core (291 um2 of 77,176 um2).
Their tie nets are short and stay inside their module, and they tie 5,428
input pins. They leak but do not switch, so they add no
dynamic power and a few microwatts of leakage, which the IR drop analysis
includes. In run r16 every placed cell of base, eco, metal and the 1 GHz grade
lies within 25.95 um of a module, and the spares take 1.88% of the grade's
standard-cell area. On the derivative the clock pins of the spare flip-flops
load the tree and switch with the clock, and a few leaf buffers of the tree
drive spare flip-flops alone.

Revision metal
--------------

Function
~~~~~~~~

The revision changes two registers of :doc:`interface`:

- ``ID`` reads 0x5452_4502, whose version byte goes from 1 to 2.
- A ``PENDING_CAP`` value of 0 acts as 448, as a value above 448 does. A
  context then has no cap below the engine's node count. The register still
  reads back the value written, 0.

The reference model takes the revision as an option, and the testbench takes
``+revision=metal``. The revision's RTL is the frozen RTL with a patch
(``eco/metal/rtl.patch``) that make applies to copies of ``rtl/tre_apb.sv`` and
``rtl/tre_registers.sv`` in ``build/metal/rtl``. Its design file,
``eco/metal/design.json``, names the copies in place of the two frozen files,
so ``base``, ``eco`` and ``funchal_tre_1ghz`` keep their RTL and netlists.

Finding the change
~~~~~~~~~~~~~~~~~~

``make metal-diff`` compares each patched module with its frozen copy, signal
by signal and register by register, and requires exactly the signals of
``eco/metal/differences.txt`` to differ. They are the next-state functions of
five registers: ``apb_prdata[0]`` and ``apb_prdata[1]`` in ``tre_apb`` (through
the two low bits of its local read data), and ``pending_cap[6]`` to
``pending_cap[8]`` in ``tre_registers``. The patched RTL is also synthesized
as the frozen RTL is, for sign-off, and the eco's final netlist compared with
it fails at ``apb_prdata[0]``, where the equivalence checker stops. Each new
function is written as the old data input of its register combined with one
new term, so that the old logic stays in use and no cell leaves the function:

- ``id_read`` is a read of word 0 in its setup cycle: ``apb_psel`` with
  ``apb_pready`` and ``waiting_q`` low, ``apb_pwrite`` low and
  ``apb_paddr[11:2]`` zero. The old data input of bit 0 is then 1, unless the
  APB reset holds it at 0, and that of bit 1 is 0. So bit 0 becomes
  ``old0 & !id_read`` and bit 1 becomes ``old1 | (id_read & old0)``.
- ``cap_zero`` is ``cap_q`` equal to 0. The cap that the engines see is the
  registered ``min(cap_q, 448)``, which is 0 then, and 448 has bits 8 to 6
  set. So each of those bits becomes ``old | cap_zero``. In reset the old
  input of these bits is already 1.

.. list-table:: Spare gates of the change
   :header-rows: 1

   * - Net driven
     - Gate
     - Inputs
   * - ``metal_id_zero_low``, ``_middle``, ``_high``
     - 3 x NOR3
     - ``apb_pwrite`` and ``apb_paddr[2]`` to ``[9]``
   * - ``metal_id_top``
     - OR2
     - ``apb_paddr[10]``, ``apb_paddr[11]``
   * - ``metal_id_start_n``
     - NAND3
     - ``apb_psel``, QN of ``apb_pready``, QN of ``waiting_q``
   * - ``metal_id_word_n``
     - NAND3
     - the three zero terms
   * - ``metal_id_read``
     - NOR3
     - ``id_start_n``, ``id_word_n``, ``id_top``
   * - ``metal_id_read_n``
     - INV
     - ``id_read``
   * - ``metal_prdata0``, to the D pin of ``apb_prdata[0]``
     - AND2
     - old data input of bit 0, ``id_read_n``
   * - ``metal_prdata1``, to the D pin of ``apb_prdata[1]``
     - AO21
     - ``id_read`` and old data input of bit 0, or old data input of bit 1
   * - ``metal_cap_low_n``, ``_middle_n``, ``_high_n``
     - 3 x NAND3
     - QN of ``cap_q[0]`` to ``cap_q[8]``
   * - ``metal_cap_zero``
     - NOR3
     - the three NAND3 outputs
   * - ``metal_cap6`` to ``metal_cap8``, to the D pins of ``pending_cap[6:8]``
     - 3 x OR2
     - old data input of each bit, ``cap_zero``

The change takes 17 spare gates: 5 NOR3, 5 NAND3, 4 OR2, one inverter, one
AND2 and one AO21.

Making the change
~~~~~~~~~~~~~~~~~

``eco/metal/metal.tcl`` runs on the eco's final database. It finds the five
registers and the input nets by query, and each gate takes the free spare of
its function nearest the drivers of its inputs and, for the last gate of a
change, the register that it feeds. Each input pin leaves its tie net for the
signal, each output gets a new net, and each of the five data pins leaves its
old net for the new one. The nets whose connections changed (the new nets, the
signals that gained a load, the old data nets and the tie nets that lost
pins) lose their wires and are routed again, by the global and then the
detailed router, while every other net is held as a special net so that the
router leaves its wires as they are. A design rule check of the whole layout
follows, then the final report and the GDS.

No cell, filler or tap changes master or place, the clock tree, pins and
outline are those of ``eco``, and the supply on M8 and M9 is untouched. The
stage prints each spare used with its place and its distance from the logic
that it joins, every net connected or disconnected, the wire added and the
slack of the changed paths, and ``make metal-wires`` holds the layout to
exactly those nets.

Timing
~~~~~~

The ``ID`` terms lie on ``pclk`` paths that start at the APB inputs, which
leave 4.7 ns after the 5 ns input budget and 300 ps of uncertainty. The cap
terms lie on ``clk`` paths from ``cap_q`` to ``pending_cap``, three gates and
up to about 60 um of wire long. ``cap_q`` changes only on an APB write, and the new cap
takes effect two core cycles after the write lands, as any other value does.

Verification
~~~~~~~~~~~~

The revision has its own hand-off views and its own sign-off configuration, ``funchal_tre-metal``, at the
eco's port budgets. Its ``equiv`` check compares the final netlist with the
patched RTL's synthesized netlist, and its ``rtl`` check with the patched RTL.
Its ``[frozen]`` table starts from the eco's final DEF and keeps the base
layers (every cell and fill in place), placement, clock tree, ports, pins, pin
order and outline, and the layers V7 to M9. The testbench runs every run of
release 1.2 with ``+revision=metal`` and five runs of its own (``id``,
``cap_zero``, ``cap_readback``, ``cap_changes`` and ``cap_limit``). ``make
metal-cases`` runs those five on the revision's RTL, where they must pass, and
on the frozen RTL and the eco's final netlist, where each must fail its own
check, and ``make metal-cases METAL_CASES_GATE=pass`` runs them on the metal
netlist, where they must pass. The gate-level scan shift and reset simulations
and ``make spares``, which holds the 17 used spares to a rule of their own, run
on the metal layout too.
