First synthesis and the choice of KERNEL_SETS
=============================================

The first synthesis of the whole chip was run at six, eight and ten kernel
sets, at the slow corner with the platform LEFs (no wire-load model),
registers kept and the functional constraints. Counts are of standard cells
without the 13 macros and 64 pads; buffers and ties are the synthesis tool's
own.

.. list-table::
   :header-rows: 1

   * - ``KERNEL_SETS``
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - ``dsr_coef_table`` logic cells
   * - 6
     - 49,173
     - 2,253
     - 2
     - 46,918
     - 3,371
   * - 8
     - 50,812
     - 2,226
     - 2
     - 48,584
     - 4,253
   * - 10
     - 53,138
     - 2,639
     - 2
     - 50,497
     - 5,409

The table costs only about 430 logic cells a set, because each coefficient
is a bank of flops behind its own clock gate. The count is dominated by the
filter and the analyzer, which do not depend on the number of sets:

.. list-table::
   :header-rows: 1

   * - Unit (six sets)
     - Logic cells
     - Plan
   * - ``dsr_filter``
     - 13,522
     - 18,000 with the table
   * - ``dsr_analyzer``, ``dsr_tile_accum``, ``dsr_classifier``
     - 11,322
     - 6,000
   * - ``dsr_coef_table``
     - 3,371
     -
   * - ``dsr_video_in``
     - 3,244
     - 600
   * - ``dsr_window``
     - 2,320
     - 1,500
   * - ``dsr_rescreen``
     - 2,259
     - 1,500
   * - ``dsr_regs``, ``dsr_spi``
     - 2,490
     - 1,200
   * - ``dsr_edge``
     - 1,707
     - 900
   * - line ports and SRAM wrappers
     - 4,450
     - 2,500

Six sets is the setting nearest the planned 32,000 cells, so ``KERNEL_SETS``
is 6. Even there the count is 46,900 logic cells, 47% over the estimate.
Nothing was added or cut to move it. The cell area is 0.84 mm2 before scan,
inside the plan's 0.9 to 1.1 mm2 after scan and repair, because most of the
extra cells are small gates of the multipliers and adder trees (the kit has
no full adder).

The unit figures come from the trial runs at each setting. The figures of
the current netlist are printed by ``make synth`` into
``build/synth/reports/units.txt``.
