==========
ECO stage
==========

A later change of the RTL is mapped onto the routed database of the head release by the ECO stage
(``flow/eco_patch.tcl``, ``flow/eco_route.tcl`` and ``flow/eco_timing.tcl``, make targets in
``eco.mk``). With ``ECO_METAL_ONLY=1`` every new cell of the patch takes a free spare cell of the same
master, and only the nets of the change are routed again. The made-up change in ``trial/`` shows the
spares at work on any routed database of the head's RTL.

Spare choice
============

The layout holds 30 groups of ten spare cells (``spare_NN_K``). Each new cell first takes the free spare
of its master nearest to its first place, the middle of the placed pins that it joins, and the cells then
trade spares where the half-perimeter of their nets shrinks. A new register also counts the way from its
spare to the nearest register on a leaf of its clock.

Every choice is then checked before it is kept, the cells whose nets stand worst first. A spare farther
than the reach from the middle of the pins that it joins, with the other cells on their spares, is
refused at once. For any other spare the nets that the
cell joins get wires from the places of their pins: a net of the database keeps its extracted wires and
gains a stub from its nearest old pin to each new one, and a new net is a star from its driver, with the
signal wire's resistance and capacitance of the flow. A new register joins the clock leaf nearest to its
spare for the while. The timer then gives the worst setup slack at the slow corner and the worst hold
slack at the fast corner of the paths through the driver of each such net. The spare is kept where every
one of them meets its floor:

.. list-table::
   :header-rows: 1

   * - standing of the net before the patch
     - floor
   * - at or above the margin, or a new net that reaches no old pin
     - the route stage's margin (``route_setup_margin``, ``route_hold_margin``)
   * - below the margin
     - the lower of that standing and the net's slack with the cell's own wires at no cost, less
       ``eco_spare_tolerance``

The standing of a net of the database is its own slack before the patch joins it. A new net stands as
the register inputs that it reaches through the patch's gates, so that the patch's own paths are judged
against the path that they replace. The slack with the cell's wires at no cost already carries the load
of the new pins and the delay of the patch's gates, so where a path missed before the change, the
tolerance bounds only what the spare's place adds to it.

Where a spare misses, the cell tries its next spare, in order of the wire that it adds. Where none is
left, the stage stops with the cell's name, the count of spares beyond the reach and the worst miss of
every spare that it timed. Each timed choice is listed in ``eco/spare_check.rpt`` of the ECO's output
folder, and a net that is kept below the margin is named in the log.

Reach
=====

The reach, ``eco_spare_reach`` in ``flow/settings.tcl``, is the farthest that a spare may stand from the
middle of the pins that it joins, the distance that the trial's report gives. It is set from what a wire
costs at the grade on the weakest spare output, NAND2x1 at the slow corner, with the flow's signal wire
of 32.3 ohm and 0.173 fF per um:

.. list-table::
   :header-rows: 1

   * - term
     - per um of wire
   * - the driver's delay, 6.4 ps per fF
     - 1.1 ps
   * - the load's delay from the driver's transition, 14.2 ps per fF at 0.36 ps per ps
     - 0.9 ps
   * - the wire's own delay, r c L / 2
     - 0.0028 ps times L

A wire of L um thus costs about 2.0 L + 0.0028 L² ps. The reach lets one wire take 15% of the core_clk
cycle, 101.7 ps, which it does at 48 um. That is a third more than the 36 um between neighbouring spare
groups (30 groups over the core of 233.8 by 166.9 um). Each group holds one gate of each master, so a
patch with a second or third gate of one master needs the next groups: at a reach of 30 um one of the
trial's three NAND2x1 finds no spare. Whether a net can afford the wire is left to the timing check.

The tolerance of 2.0 ps is the cost of about one um of that wire.

Settings
========

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - meaning
   * - ``ECO_METAL_ONLY``
     - 1
     - new cells take spares; 0 places, sizes and repairs them
   * - ``ECO_SPARE_REACH``
     - ``eco_spare_reach``
     - reach of a spare in um
   * - ``ECO_SETUP_MARGIN``
     - ``route_setup_margin``
     - setup floor of the spare check in ps
