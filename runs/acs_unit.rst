ACS unit timing
===============

The add-compare-select loop was timed on its own before the rest of the engine was written. The unit under test holds ``mlse_branch_metric``, ``mlse_acs`` and ``mlse_survivor`` behind registered inputs (samples, table banks and step flags), with the mode as a port. Each version was synthesized alone at SS (0.63 V, 100 C) with the LVT and SLVT libraries, a 1176 ps clock and 28 ps setup uncertainty, then placed alone at 52% utilization, repaired and timed at SS with a 5% late derate and ideal clocks. Case analysis on the mode port gave one figure per mode, reduced mode first. A second build of each version at a shorter clock (650 ps or 900 ps) measured how much of the period the loop really needs, because synthesis trades unused slack for area and so every build lands close to its own clock.

Runs
----

========  =========  =======  ================================  ================================
Run       Clock      Cells    Synthesis slack (ps)              Placed slack (ps)
                              reduced / full / DFE-aided        reduced / full / DFE-aided
========  =========  =======  ================================  ================================
acs-1     1176 ps    4,884    2.4 / 20.4 / 301.8                129.5 / 135.8 / 352.5
acs-1f    650 ps     5,582    not recorded                      -12.0 / -7.3 / 19.3
acs-2     1176 ps    5,017    17.3 / 48.0 / 232.1               131.3 / 132.2 / 242.6
acs-2f    650 ps     5,453    not recorded                      22.8 / 23.9 / 37.6
acs-3     1176 ps    5,658    -32.0 / -33.4 / 24.1              51.8 / 50.1 / 171.2
acs-3f    900 ps     6,840    -14.1 / -21.9 / -10.2             45.6 / 45.1 / 60.8
========  =========  =======  ================================  ================================

The cell counts of acs-1 and acs-2 include 384 registers that hold the 64 branch metrics at the unit's inputs. Those of acs-3 include the 320 table flip-flops and the sample register, because that version forms the branch metrics inside the loop's cycle. The synthesis slack is the synthesis report's, whose wires are estimated from cell area alone.

Cause and fix
-------------

The first version (acs-1) picked each slot's branch metric out of 64 registered metrics with a binary tag and previous symbol, added it to the path metric and then compared the candidate sums. It met the period after placement in every mode, but at 650 ps it missed by 12 ps in reduced mode, from ``u_acs.tag[1]`` to ``u_survivor.g_slot[0].slot_path[127]``. The decoder of the tag and the previous symbol drove 96 loads in front of the pick.

The second version (acs-2) keeps the pick selects as one-hot registers and compares two candidates as the sign of the path metric gap plus the branch metric difference, so the add is no longer in front of the compare. At 650 ps it met by 23 ps in every mode.

An engine built around acs-2 came to 9,115 cells with 1,721 flip-flops, of which the 64 branch metrics, their registers and the pick took some 3,800 cells. Five such engines and the tile logic come to about 48,000 cells, which is the tile's cell limit. The third version (acs-3) therefore forms only the survivor-independent differences y - E[s][a] (16 of them) ahead, and at the end of each step picks y - E[t][a] by the new tag and T[c] by the new previous symbol for each slot, subtracts and saturates, and registers the 16 branch metrics that the next step uses. The engine came to 6,774 cells with 1,401 flip-flops and the tile to 36,358 cells with 8,025 flip-flops. The loop is about 230 ps longer than in acs-2 and still meets 900 ps after placement.

Final path (acs-3, reduced mode, placed)::

   Startpoint: first_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_acs.picked[32]$_DFF_P_
          1077.8   data arrival time
          1129.5   data required time
            51.8   slack (MET)

The path runs from the step-0 flag through the candidate add, the compare, the rank logic, the new tag and previous symbol, the pick, the 10-bit subtract and the saturation into a branch metric register.

Not checked
-----------

The synthesis report of acs-3 shows -32 ps in reduced mode and -33 ps in full mode at 1176 ps. It rests on area-based wire estimates, and placement with repair meets in every mode, so no further change was made, but the tile's own synthesis and placement must confirm the loop. The runs used ideal clocks, with no clock tree, routing or extraction. Hold and the fast corner were not timed. The unit was placed alone, so wire lengths inside a full tile may be longer.
