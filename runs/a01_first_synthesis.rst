a01: first synthesis and the choice of RICE_K_COUNT
===================================================

The first flat synthesis of the whole block (``make synth``, Yosys with the flow's ABC script for 7.142 ns) came
out well above the planned 32,000 cells. ``RICE_K_COUNT`` sets how many Rice parameters each lane's cost unit and
encoder try, so we synthesized it at the bottom of its range and one value either side of the planned 8.

.. list-table::
   :header-rows: 1

   * - RICE_K_COUNT
     - Logic cells (no buffers or ties)
     - Flops
     - Standard-cell area (um2)
   * - 6
     - 43,316
     - 6,939
     - 650,498
   * - 7
     - 44,614
     - 6,979
     - 662,053
   * - 8
     - 45,588
     - 7,019
     - 671,833

From ``synth_report.txt``::

    cells                             43318
    logic cells (no buffers, ties)      43316
    buffers and ties                      2
    flops                              6939
    SRAM macros                           8
    standard-cell area               650513 um2
    flops per lane               980 980 980 980
    lane register names not in all four lanes          0

Each step of K adds about 1,150 cells, almost all in ``lane_cost`` (one more accumulator and comparator per lane).
K = 6 comes nearest 32,000, so the top now defaults to 6 and the test cases are generated at 6. The block is still
35% over the planned size with K at its floor. The unit estimates from the RTL point at the encoder (about 3,400
cells a lane, its two Rice coders and two window shifts) and the prefetch rings (about 1,600 cells a lane) as the
bulk. We neither pad the design nor cut its function, so the figure stands as the first synthesis gave it. The
specification's ceiling of 64,000 cells is met.

On the sparse workload frames the choice costs nothing, since bit-shuffled and Rice ``k = 0`` carry them. On the
bright and dense cases the model gives the same coded size at K = 6 as at K = 8 (every block there is
bit-shuffled), 54.86 and 70.00 coded bits per clock at both values.
