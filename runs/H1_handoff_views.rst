H1: hand-off views of both levels and their read-back
=====================================================

``make handoff`` and then ``make handoff-readback`` at commit 266c595, from an empty
``build/handoff``, on the routed databases of C9 in the build folder (the tile's written at
13:32, the top's at 13:34) and on the layouts that the sign-off configurations name (the
tile's GDS written at 16:28, the top's merged GDS at 14:34). The views took 1 min 54 s on
4 threads, with 1.7 GB in the largest session, and a second call with nothing changed took
2.5 s. Most of
the time went to the top's three timing models (about 20 s each) and to the copy and cell
check of its GDS (about 25 s). The read-back took 3 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``dfe_lane`` (bytes)
     - ``dfe_cluster`` (bytes)
   * - ``LEVEL.gds``
     - 57,379,858
     - 258,477,242
   * - ``LEVEL.lef``
     - 117,989
     - 1,348,917
   * - ``LEVEL.v``
     - 4,695,385
     - 4,451,538
   * - ``LEVEL_pg.v``
     - 5,758,027
     - 5,655,990
   * - ``LEVEL.spef``
     - 48,141,391
     - 74,107,923
   * - ``LEVEL_ss.lib``
     - 1,930,275
     - 22,019,182
   * - ``LEVEL_tt.lib``
     - 1,940,054
     - 22,146,879
   * - ``LEVEL_ff.lib``
     - 1,990,966
     - 22,143,581
   * - ``LEVEL_func.sdc``
     - 343,340
     - 3,971,756
   * - ``LEVEL_shift.sdc``
     - 343,341
     - 3,970,663
   * - ``LEVEL_ss_arrival.txt``, ``_tt_``, ``_ff_``
     - 13 each
     - 26 each

The manifests hold the checksums. The models' headers give SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. The mean clock arrivals at the registers were:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``dfe_lane`` ``clk``
     - 177.6
     - 134.0
     - 109.6
   * - ``dfe_cluster`` ``clk``
     - 692.7
     - 529.2
     - 435.7
   * - ``dfe_cluster`` ``pclk``
     - 88.8
     - 66.0
     - 52.8

The checks of the target passed on both levels. For the top, the layout, abstract and
constraint checks gave::

    top cell dfe_cluster, 238 cells, die (0,0;1030.608,187.38)
    dfe_lane: 13 placed, 13 in the netlist, drawn on 34 layers
    fakeram7_256x32: 13 placed, 13 in the netlist, drawn on 0 layers
    supply VDD: 309 shapes on M9
    supply VSS: 309 shapes on M9
    obstructions: M1, M2, M3, M4, M5, M6, M7, M8, M9
    2 clocks, 6746 inputs, 1725 outputs

The last line was given by the func and the shift file alike, each read alone at SS. The
tile's files gave 1 clock, 564 inputs and 202 outputs, and its obstructions end on M5.

Beyond the target's own checks, the views were compared once with the files that the
layout flow already had. The tile's abstract and its three models are byte for byte those
in ``build/abstract_lane``, with which the top was built. Both netlists without supply pins
and both SPEF files equal the routed levels' own final files. The func SDC of each level
equals the level's own final SDC once the library name is taken off its driving cells.

Read-back of the top
--------------------

A wrapper module with the top's ports, taken from the hand-off netlist, instances
``dfe_cluster`` once. Each session reads the technology LEF, the RVT cell LEF, the top's
abstract, the RVT buffer library and the top's model of one corner, and nothing else.
``clk`` is constrained at 1204.7 ps and ``pclk`` at 5 ns with 36 ps of setup and 8 ps of
hold uncertainty and no derate, since the model holds its own. The port budgets of the
specification (480 ps into ``ffe_``, 540 ps out of ``fec_``, 2 ns on ``apb_``, 0 ps
minimum, ``BUFx2_ASAP7_75t_R`` drivers, 4 fF loads) count from virtual copies of the
clocks. Each session times them twice, with the copies at the clock edge and with them at
the mean arrival of the corner's arrival file::

    ss edge: setup wns -347.1 tns -454546.1, hold wns -587.7 tns -3683774.7
    ss arrival: setup wns 180.6 tns 0.0, hold wns 47.8 tns 0.0
    ff edge: setup wns 40.4 tns 0.0, hold wns -398.9 tns -2578065.4
    ff arrival: setup wns 442.7 tns 0.0, hold wns 16.9 tns 0.0

.. list-table::
   :header-rows: 1

   * - At the mean arrival
     - SS setup (ps)
     - FF hold (ps)
   * - ``ffe_data`` inputs
     - 180.6 (``ffe_data[999]``)
     - 36.8 (``ffe_data[5515]``)
   * - ``fec_symbols`` outputs
     - 345.6 (``fec_symbols[1441]``)
     - 61.8 (``fec_symbols[382]``)
   * - ``apb_`` inputs
     - 2543.2 (``apb_paddr[9]``)
     - 16.9 (``apb_pwdata[29]``)
   * - ``apb_`` outputs
     - 2777.7 (``apb_prdata[7]``)
     - 56.1 (``apb_pslverr``)

At the clock edge, the inputs' hold and the outputs' setup miss by about the insertion
delay, as expected of a model whose budgets count from the mean arrival. At the mean
arrival nothing misses. The top's own final report gives a hold slack of 15.1 ps at FF
from ``ffe_data`` into the tiles' pins, where the read-back gives 36.8 ps. A scratch
session of the top, with its constraints and extraction at one corner, showed the cause.
The port delays count from a reference register, which the constraints time at its early
arrival for hold and at its late arrival for setup, while the wrapper takes the mean
arrival of all registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference early (ps)
     - Mean (ps)
     - Reference late (ps)
   * - SS
     - 638.2
     - 692.7
     - 730.8
   * - FF
     - 409.6
     - 435.7
     - 468.4

At FF the inputs' hold is launched 26.1 ps earlier in the top's own timing, which leaves
4.4 ps between the two figures. The reconvergence credit that the top's own timing gets
and the wrapper does not is a likely cause, but it was not checked.

No port path of the top passes through an SRAM. The same scratch session at SS found no
timed path from an input or to an output through any of the 975 SRAM pins, so none of the
figures above rests on the SRAM's typical view. The top's internal timing at SS and FF does
rest on it, and is an estimate.

Not checked
-----------

- The TT models and the tile's models were not read back. The tile's models are the views
  with which the top was built and timed.
- The models were not compared with the levels' own timing arc by arc. Only the port
  slacks above were compared, at SS and FF.
- The read-back keeps no early and late spread on the clock arrival, so its port slacks
  can read better than the top's own timing by as much as that spread (54.5 ps at SS and
  32.7 ps at FF).
- The model writer leaves out exceptions given with ``-to`` (the false paths to
  ``scan_out`` in func and the bounds between ``clk`` and ``pclk``), so the func models
  keep arcs to ``scan_out`` that the func constraints declare false. The wrapper times no
  scan port.
- The written SDC files were read on the routed levels at SS only. No timing run was made
  with them.
- The GDS copies were checked for their top cell and blocks only. Their design rules and
  layout against netlist are the sign-off's checks, and no sign-off ran in this record.
- The netlists were not simulated or proven equal to the RTL here.
- There is one SPEF for each level, since the kit's extraction rules hold one process
  corner.
