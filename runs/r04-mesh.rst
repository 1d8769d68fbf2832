===============================================
r04 to r07: a denser power mesh against routing
===============================================

After s03 the power mesh was tightened (commit b379992): M7 straps every 10.8 um instead of 21.6, the
M8 and M9 mesh every 21.6 um instead of 43.2, and M6 straps over the macros joined to M7.

r04 ran that grid on the netlist of s03. The power and IR checks of the sign-off, on their own, gave:

.. code-block:: text

   Average IR drop  : 2.19e-03 V
   Worstcase IR drop: 6.14e-02 V
   Percentage drop  : 8.78 %

The average drop on VDD fell from 15 mV to 2.2 mV, but the worst point, at the supply pins of a Gram
store register file (u_gram[1]), did not move, so that point is set by the macro's own connection and
not by the mesh. core_clk setup after routing fell from +28.6 ps to +2.6 ps.

r05 ran the same grid on the netlist after the solver's write-range fix. After the clock tree core_clk
had +30.0 ps, but global routing left it at -504.7 ps and the final repair at -84.8 ps: with twice the
M7 straps the detours of the north band's nets grew past what repair could take back.

r06 returned M7 to a 21.6 um pitch and kept the M8 and M9 mesh at 21.6 um and the M6 straps over the
macros. Global routing then left core_clk at -349.2 ps and detailed routing stopped with 32 violations
(``detailed route left 32 violations``): the M6 straps over the macros take the tracks that the capture
buses use to leave the pin channels.

r07 returns to the grid of s03 on the new netlist. It routes with no violation, and core_clk ends at
-3.8 ps of setup by the flow's own timing after routing, which the sign-off run s04 measured as met. The
IR drop stays open, with the finding of r04 that the worst point is the register files' own supply
connection.

.. list-table::
   :header-rows: 1

   * - run
     - M7 pitch (um)
     - M8/M9 pitch (um)
     - M6 over macros
     - core_clk setup after routing, SS (ps)
     - average VDD drop (mV)
     - worst VDD drop
   * - r03
     - 21.6
     - 43.2
     - no
     - +28.6
     - 15.2
     - 8.9%
   * - r04
     - 10.8
     - 21.6
     - yes
     - +2.6
     - 2.2
     - 8.8%
   * - r05
     - 10.8
     - 21.6
     - yes
     - -84.8
     - not run
     - not run
   * - r06
     - 21.6
     - 21.6
     - yes
     - routing stopped, 32 violations
     - not run
     - not run
   * - r07
     - 21.6
     - 43.2
     - no
     - -3.8
     - see s04
     - 8.9%
