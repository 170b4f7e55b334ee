Long-wire slew: a wire cut, a wider margin, and a repair on routed wires
=========================================================================

``runs/020_long_wires.rst`` found a slew miss that the layout's timer did not see (0.19 against 0.755 ns at the end of a 1,159 um net), and a wire length limit of 800 um made it worse.
This round tried to guard against such misses in the flow, on the netlist with the open-point fixes (53,410 cells).

Wire cut and half the slew limit (run 025)
------------------------------------------

Commit b6faca6 cut every net at 700 um in every repair and kept half of the slew limit in hand (``-slew_margin 50``).
Its whole ``make signoff`` in a fresh clone was stopped after 22 groups, once these had failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf49613/A 0.9479 ns (at most 0.75), load_slew47605/X 0.9314 ns (at most 0.75)
   FAIL  slack        43 of 45 items passed
           fail hold/func/ff_n40C_1v95: -0.006134 ns (at least 0), bm_rd_data[51] to u_resp_router.in_data[51]$_DFF_PP0_/D
           fail hold/shift/ff_n40C_1v95: -0.031731 ns (at least 0), bm_rd_data[51] to u_resp_router.in_data[51]$_DFF_PP0_/D

``load_slew47605`` is a ``buf_4`` that the ECO put 185 um from its load, an antenna buffer under the key macros.
The router took that net down to y = 690 um and back to get round the crowded channel under ``u_key_lo``, and the antenna repair then split it again, both after the last repair that saw it.
The limits of the repairs do not reach a net that is routed after them, so neither the cut nor the margin could help, and both cost a hold miss on an input.
A trial with the cut alone at a margin of 25% (six threads, commit b6faca6's settings otherwise) had failed in the same way, at 0.761 ns.
The other 20 groups that had run passed, among them bench (15 of 15), coverage, gatesim, equiv, crossings, routing, antenna, grid, ir, clocks and sdc.

Repair on the routed wires
--------------------------

The ECO stage of run 025 was run again from its routed database with one more step before the fill: the layout tool's own repair on routed wires, which extracts each round with the kit's maximum rules, the rules that sign-off uses at ss, routes its changes and undoes a round that made things worse.
It reported 1,343 pins over half the slew limit on those rules and repaired them, yet sign-off's slack and electrical checks of the new layout gave the same misses as before:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf49613/A 0.9479 ns (at most 0.75), load_slew47605/X 0.9314 ns (at most 0.75)
   FAIL  slack        43 of 45 items passed
           fail hold/func/ff_n40C_1v95: -0.006137 ns (at least 0), bm_rd_data[51] to u_resp_router.in_data[51]$_DFF_PP0_/D

The layout tool does not see these pins over the limit even on the kit's maximum extraction, so a repair of its own cannot reach them.
Its reading of slew at a driver whose long route detours differs from sign-off's by a factor of two to three, and no margin that the rest of the design can afford covers that.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - layout
     - slew misses at ss
     - worst hold (ns)
   * - run 025, cut at 700 um, margin 50%
     - 4 pins, 0.948 ns
     - -0.032
   * - the same, with the repair on routed wires
     - 4 pins, 0.948 ns
     - -0.032
   * - stock repairs (margin 25%), no cut, same netlist (flow at eight threads, slack and electrical only)
     - none
     - +0.061

Two more trials came after the whole sign-off of the release candidate (run 026, ``runs/025_release_signoff.rst``).
On run 025's final layout, giving the driver of every net routed longer than 600 um the largest size of its cell family (743 drivers), then legalizing and routing the changes, cleared all four misses, and sign-off's electrical check passed (19 of 19 items), while the hold miss on ``bm_rd_data[51]`` stayed.
The same step in the flow's ECO stage, on the layout of run 026's configuration (1,462 drivers), broke what had passed: 13 pins over the limit, the worst at 0.788 ns at the input of a repair buffer, because each larger driver loads the cell before it more.

.. list-table::
   :header-rows: 1

   * - layout
     - slew misses at ss, before and after the upsizing
   * - run 025
     - 4 pins, 0.948 ns, then none
   * - run 026's configuration, flow at eight threads
     - none, then 13 pins, 0.788 ns

None of the four guards worked on every layout: the cut (here and in ``runs/020_long_wires.rst``), a wider margin, a repair on routed wires and larger drivers of long routes.
A guard that would hold would size each long route's driver against sign-off's reading of both its own load and the stage before it, which the layout tool's timer cannot give, or keep every route near its placed length, which the router does not promise.
The flow keeps the stock repairs, whose layout of the same netlist passed, and the whole sign-off of the release commit (``runs/025_release_signoff.rst``) shows the electrical check of its own layout.
A miss of this kind can still come back on another layout, because what decides it is where the router detours a net after the last repair, and that stays open.
The trials ran by hand at six threads, and their layouts were not taken to the other checks.
