a28, b16, c14, g11 and w13: every level from an empty build folder
===================================================================

Run a28 is ``make signoff`` at commit ``4ef3da5`` in a clean clone beside the locked files, with ``build`` a link to
an empty folder. It started at 21:21:06 on 2026-12-28 and ended at 00:46:55 with exit status 0 (3 hours 26 minutes on
15 cores), with no lane or step failed. The stage scripts are those of run a27, so the run shows which final
databases this commit rebuilds bit for bit.

Databases
---------

First eight hex digits of the sha1 of each final database:

.. list-table::
   :header-rows: 1

   * - Level
     - a27 (a26 for A, C and the derivative's stages)
     - a28
   * - A
     - ``f81343ca``
     - ``f81343ca``
   * - B
     - ``22bbc669``
     - ``22bbc669``
   * - C
     - ``adb282b4``
     - ``adb282b4``
   * - grade
     - ``69a70d7b``
     - ``69a70d7b``
   * - derivative
     - ``34e0980b``
     - ``16cb4d99``

Every stage database of A, C and the grade, floorplan to final, equals a26's and a27's. The derivative's floorplan
and power grid are equal, and its placement is the first to differ. The placement logs differ in one line, the wire
length after ``optimize_mirroring``::

    a26  [INFO DPL-0022] HPWL after           2227501.5 u
    a28  [INFO DPL-0022] HPWL after           2227500.8 u

The derivative's place stage was run three more times on a28's floorplan and power grid at 7 threads, twice under
``setarch -R`` (address-space randomization off) and once without it. All three gave a28's placed database
(``d1bc46b3``), so the change is occasional and not tied to the address layout of one run. OpenROAD's change "dpl:
make optimize_mirroring deterministic" describes the cause, nets of equal wire length sorted in heap-address order,
and the installed 26Q2 build does not carry it.

Results
-------

A's, B's, C's and the grade's sign-off figures equal a27's (``a27_b15_c13_g10_w12_signoff.rst``). The derivative's
new database:

.. list-table::
   :header-rows: 1

   * - Figure
     - w12 (a27)
     - w13 (a28)
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
   * - setup at slow, ``func`` / ``shift``
     - +0.186 / +1.068 ns
     - +0.199 / +1.069 ns
   * - hold at fast, ``func`` / ``shift``
     - +0.047 / +0.061 ns
     - +0.055 / +0.062 ns
   * - own extraction, slow setup / fast hold; offset register
     - +0.032 / +0.021 ns; 1.301 ns
     - +0.034 / +0.028 ns; 1.268 ns
   * - SRAM clock advance, slow
     - 0.855 ns
     - 0.850 ns
   * - SRAM-input hold, fast: FIFO data, line data, address, enables
     - +0.071, +0.021, +0.052, +0.222 ns
     - +0.065, +0.028, +0.047, +0.221 ns
   * - power on the workload
     - 46.7 mW
     - 46.7 mW

All five levels read SIGNOFF OPEN with only the density ``tool:`` rows of ``drc`` open (A 28 passed, B, C and the
grade 29, the derivative 28), and ``make density-check`` passes over the L on every level. Revision B's layer XOR finds
no difference on 13 layers and its netlist latency check passes. C's drop-in check against A passes 22 of 22 items
(largest move -0.078 ns), and the listings of the grade and the derivative pass 26 of 26. Every own check, the
derivative's four-state check and reset-window bench, the SBY proofs of ``make release-formal`` and every level's
hand-off views passed. ``runs/signoff.csv`` holds this run's figures.

Pictures
--------

* ``w13_final.png``: the derivative's routed layout. A's picture ``a27_final.png`` shows the same database as a28.

What was not done
-----------------

* The derivative's flow was not made repeatable. Its placement keeps ``optimize_mirroring``, since leaving it out
  changes the layout and needs a new run.
* The grade's and B's databases are now shown to rebuild on this machine and install at 15 cores. No build on
  another machine was made.
