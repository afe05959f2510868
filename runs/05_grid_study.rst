===========================================
05: power-grid study against the IR target
===========================================

Run 04 missed the static IR limit by five times (15.1% on VDD against 3%).
We rebuilt the grid on a copy of run 04's routed database, with the signal
routing left as it was, and ran the sign-off tool's own IR analysis on each
variant: the same layer resistances, the same per-instance power from the
workload (184 mW, 165 mW of it the macros) and a source at both ends of every
M9 strap. With the current grid this gave exactly run 04's figures (15.09% and
15.28%), so the comparison holds. Each variant took about 3.5 minutes.

Most of the drop runs north to south along M9, which the tool rates at 0.401
ohm a square, from the feeds at the edges to mid-height. The rest is the via
stack at each feed. The worst node is in the channel between lane 1's columns
2 and 3.

.. list-table::
   :header-rows: 1

   * - variant
     - change against run 04's grid
     - VDD drop
     - VSS drop
     - M5 / M6 / M7 taken
   * - base
     - none
     - 15.09%
     - 15.28%
     - 5.3 / 9.8 / 8.9%
   * - base, macros at 2 and 1 mW
     - none
     - 5.20%
     - 5.18%
     - 5.3 / 9.8 / 8.9%
   * - M5 and M6 wider
     - M5 0.216 um at 2.7 um, M6 0.544 um
     - 13.63%
     - 13.61%
     - 12.1 / 18.6 / 8.9%
   * - M7 denser
     - M7 0.544 um at 5.4 um
     - 12.75%
     - 12.90%
     - 5.3 / 9.8 / 17.7%
   * - M8 and M9
     - M8 2.0 um at 6.0 um, M9 0.48 um at 1.12 um
     - 3.89%
     - 3.94%
     - 5.3 / 9.8 / 9.1%
   * - M8 and M9, macros at 2 and 1 mW
     - as above
     - 1.80%
     - 1.83%
     - 5.3 / 9.8 / 9.1%
   * - all of the above and a macro grid at 1.08 um
     - M8, M9, M5, M6, M7 and the macro grid together
     - 2.88%
     - 2.77%
     - 14.7 / 18.6 / 18.1%

M9 straps wider than 2 um break the deck's M9.W.5 rule and M8 is capped at
2 um by the technology LEF, so M9 becomes many narrow straps (under 0.5 um
wide, the LEF allows 0.08 um spacing). The last row meets the limit by 0.12
points and takes twice the M5 to M7 tracks of run 04's grid. Its power-grid
stage ran clean on the floorplan database (``check_power_grid`` passed, every
macro has its M4 vias) and gives 814 feed points.

The last row's straps, as ``add_pdn_stripe`` options (the via connects stay
as they are):

.. code-block:: text

   core   M5 -width 0.216 -spacing 0.072 -pitch 2.7  -offset 0.3
   core   M6 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 0.513
   core   M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.35
   core   M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
   core   M9 -width 0.48  -spacing 0.08  -pitch 1.12 -offset 0.5
   macros M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3

Not checked: whether the signals still route with 15 to 18% of M5 to M7
taken, the DRC of the new straps (M8 at its maximum width), and whether the
chip grid lands on every M9 strap end as the analysis assumes. The grid change
is not in the flow yet, because it needs a whole routing run to judge.
