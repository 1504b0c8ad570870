Run 1: first full-size synthesis and the choice of BMU_COUNT
============================================================

We synthesized the whole ``hull_eq`` RTL flat on the approved cell list
(``flow/synth.tcl``, ABC delay target 9 ns, ss_100C_1v60 Liberty) at
BMU_COUNT 8, the planned value, and at 4. The RTL was commit 27ea419 with the
reworked branch-metric array. Only synthesis ran; nothing was placed.

======================  ==========  ==========  ===========
BMU_COUNT               Cells       Flip-flops  Area (um2)
======================  ==========  ==========  ===========
8                       51,791      not read    598,000
4                       41,476      6,724       488,000
======================  ==========  ==========  ===========

The counts include the wrappers' pin inverters and ties, and no scan, clock
tree or repair buffers. The specification's estimate is about 38,000 cells,
and BMU_COUNT may be 4, 8 or 16. At 4 the count is 3,500 over the estimate and
at 8 it is 13,800 over, so we set BMU_COUNT to 4. The burst interval at 4 is
the tightest of the three (1,600 cycles allowed), which the workload run
measures.

Lines from the reports (``synth_cells.rpt``)::

    BMU_COUNT 8:    51791 5.98E+05 cells
    BMU_COUNT 4:    41476 4.88E+05 cells

What weighs most at 4 is the whitener, whose eight pipelined products per
sample pair are not yet shared across the four cycles of a trellis step, and
the combiner's result registers with their hold multiplexers (3,989 mux2
cells in the whole netlist). Sharing the whitener's multipliers is the next
RTL change.
