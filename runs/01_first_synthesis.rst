.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst : first synthesis and the heap depth
.. ----------------------------------------------------------------------------

=====================================
Run 01: first synthesis of the lane
=====================================

The lane was synthesized at both allowed heap depths with ``make lane-synth``
(``LANE_PARAMETERS=LEVELS=5`` and ``LEVELS=6``, results in separate build
folders) on the RTL of commit 2bfde7b, with the kit's macros as black boxes.
The script maps flops to cells that have a scan twin and maps logic for delay
at the slow corner.

Cells by unit are below, from ``synth_stat.txt`` of each run.

===================  ============  ============
unit                 LEVELS = 6    LEVELS = 5
===================  ============  ============
``u_heap_rise``      22,322        17,642
``u_heap_fall``      22,473        17,532
``u_ingress``        6,999         6,873
``u_regs``           2,027         2,018
``u_release``        1,514         1,514
``u_gen_rise``       286           286
``u_gen_fall``       280           287
lane, all cells      55,906        46,157
macros               10            6
===================  ============  ============

Both counts lie well above the plan's 26,000 cells a lane. Six levels also
exceed the 52,000-cell ceiling of the specification. ``LEVELS`` was therefore
set to 5, the nearer depth, and the plan's size was corrected to the count
(design specification, section 1.1). This closes finding R9 of the review
record. A lane now holds 341 orders a side and six macros, and the block 48.

The heap dominates because the flop levels and the row and pending registers
of the memory levels are wide (64 to 256 bits) and every select compares
44-bit keys in six comparators. ASAP7's cells are small, so each comparator
and multiplexer bit costs several cells. The count was not reduced by an area
mapping, because the heap's loops need the delay mapping to meet 900 MHz.
