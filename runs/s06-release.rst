============================================================
s06 and s07: make signoff from a clean checkout, and release
============================================================

s06 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 915e7e9, with an empty
build folder: synthesis, every layout stage with the ECO stage, fill and GDS, the whole sign-off run, the
project's own checks on the routed database and the clock script. Its routed DEF is identical to that of
r08 (the same sha256), since the flow runs at a fixed thread count.

.. image:: ../doc/pimd_layout.png
   :width: 480
   :alt: routed layout of s06 and s07, release 1.0

.. code-block:: text

   SIGNOFF PASS pimd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   VT_SHARE PASS
   UTILIZATION PASS
   CROSSINGS PASS
   SCAN_SHIFT PASS
   RESET_X PASS
   own checks: 5 passed, 0 failed
   CLOCKS PASS

The ECO stage found nothing to mend and wrote the routed database unchanged. The figures went to
``runs/signoff.csv`` (unchanged from s05, which ran on the same database).

s07 is the release run of the sign-off command, ``signoff run signoff/pimd.toml --release``, on the
database of s06 in the same checkout. A release run cannot record; it compares its figures with the
record of s06.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of s06: setup +16.7 ps (func, SS), hold +29.0 ps (func, FF) and +28.8 ps (shift,
FF), IR drop 1.34% (VDD) and 1.15% (VSS), worst slew 0.215 ns, power 86.1 mW, coverage 98.5% of lines
and 97.5% of branches, mutants 30 of 30 and 18 of 20.

``make handoff`` and ``make crossing_doc RUN=s07`` then ran on that database; the views and their
read-back are listed in ``doc/integration.rst`` and the crossing report is ``doc/crossings.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - s05
     - s06
   * - setup slack, func, SS (ps)
     - +16.7
     - +16.7
   * - hold slack, func and shift, FF (ps)
     - +29.0, +28.8
     - +29.0, +28.8
   * - IR drop, VDD and VSS
     - 1.34%, 1.15%
     - 1.34%, 1.15%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - utilization, own check
     - 55.9% (r08)
     - 55.88%
   * - checks passed
     - 26 (2 failed on stale pending rows)
     - 28
