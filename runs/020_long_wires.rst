Wire length limit against a slew miss
=====================================

The whole sign-off of the frozen RTL (``runs/019_signoff_freeze.rst``) failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_tag_state.tags_in_use[8]$_DFF_PP0_/D 0.7554 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_tag_state.tags_in_use[8]$_DFF_PP0_/D 0.7554 ns (at most 0.75)

The pin is the only load of a net that a repair ``buf_6`` drives over 1,159 um of routed wire (0.23 pF, placed 897 um apart).
The layout tool's timer gives that pin 0.13 ns of slew on the flow's extraction, 0.19 ns on the kit's maximum rules, and 0.19 ns on sign-off's own SPEF of the same layout.
The gap is therefore in how the two timers carry slew along a resistive wire, not in the extraction, and no slew margin of the flow's repair can close a factor of four.

The trial limited every net to 800 um (``repair_design -max_wire_length 800`` in placement, the clock tree stage, routing and the ECO), because 385 routed nets were longer than that and the failing net was one of them.
Repair then inserted 1,090 buffers at placement and 279 after global routing, and sign-off of the trial's layout (``--only slack,electrical``) was worse:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew34305/A 1.104 ns (at most 0.75), ANTENNA_36/DIODE 1.104 ns
   FAIL  slack        43 of 45 items passed
           fail hold/func/ff_n40C_1v95: -0.009744 ns (at least 0), pt_in[143] to u_pt_west.data_out[143]$_DFF_P_/D
           fail hold/shift/ff_n40C_1v95: -0.027674 ns (at least 0), pt_in[143] to u_pt_west.data_out[143]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - trial
   * - slew misses at ss
     - 1 pin, 0.755 ns
     - 5 pins, 1.104 ns
   * - setup WNS at ss, func (ns)
     - +1.171
     - +0.522
   * - worst hold (ns)
     - +0.014
     - -0.028
   * - placed cell area (um²)
     - 847,280
     - 852,400

The limit was dropped, and the flow was not changed.
The slew miss stays listed in ``signoff/pending`` for the layout on which it occurs, because the layout tool cannot see it.
The trial ran at eight threads in a separate build folder from the committed settings plus the limit.
