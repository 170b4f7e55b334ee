Clock tree structure, second round
==================================

Clock insertion at ss_100C_1v60 was 4.32 to 4.36 ns on the routed layout of ``runs/017_current_rtl_route.rst``, against the specification's 3.5 ns.
This round looked for the cause in the tree of the frozen RTL and tried the tree builder's options, an own tree and a routing rule.
Every candidate was judged at the clock tree stage on placement estimates at ss with the 5% late derate, and the promising ones were routed and measured with ``scripts/clock_report.tcl``.
The stage scripts ran by hand at four threads in a separate build folder, so their layouts differ in detail from the flow's at eight threads.

Where the time goes
-------------------

The latest clk_cmd register of the stock tree sits behind a functional clock gate:

.. code-block:: text

   clk_link pin, pin buffer, 830 um to the root            0.40 ns
   clk_cmd divider gate, moved 600 um west by the tree     0.9 to 1.1 ns
   seven clkbuf_8/16 levels to the functional gate         3.58 ns
   functional gate and one buffer to the register          4.28 ns

The tree builder aims at a 163 ps slew at the registers, which gives 1,678 leaf buffers for 13,748 sinks.
Its upper levels drive two to five loads each and zig-zag across the die (one path runs through x = 1091, 971, 1019, 633, 773 and 1035 um), and every branch is padded up to the gated clk_cmd branch, with up to four buffers stacked at one spot.
Each level costs 0.3 to 0.48 ns at ss, and paths are 11 to 14 cells deep.

A floor for this floorplan follows from the same figures: about 0.5 ns to the die centre, 0.35 ns for the trunk buffer or divider gate, at least six levels of the largest inverter at 0.25 to 0.3 ns to span 3.3 by 1.7 mm, 0.35 to 0.45 ns for the leaf buffer or gate, and 0.3 to 0.5 ns of balancing against the slowest branch, or 3.8 to 3.9 ns with the derate.
The clock slew limit of 150 ps at tt also caps each leaf at about 0.08 pF and each gate at about 0.05 pF.

Candidates
----------

.. list-table:: Insertion at ss on placement estimates (latest register, derated)
   :header-rows: 1

   * - candidate
     - cmd / link / reg (ns)
     - skew (ns)
     - cells on a path
     - tree cells
   * - flow as it stands
     - 4.22 / 4.23 / 4.18
     - 0.28
     - 11 to 14
     - 2,418
   * - tree slew bound 0.28 ns
     - 4.97 / 4.97 / 4.97
     - 0.27
     - 12 to 18
     - 1,534
   * - the same, every gate ``sdlclkp_4``
     - 4.74 / 4.75 / 4.70
     - 0.41
     - 10 to 15
     - 1,407
   * - tree slew bound 0.12 ns
     - 4.72 / 4.71 / 4.72
     - 0.20
     - 15 to 19
     - 3,742
   * - buffers at most 800 um apart
     - 4.27 / 4.31 / 4.22
     - 0.32
     - 11 to 14
     - 2,400
   * - inverters only
     - 4.35 / 4.32 / 4.25
     - 0.35
     - 11 to 24
     - 3,394
   * - clock gates cloned by the tree builder (853 copies)
     - 4.48 / 4.43 / 4.44
     - 0.27
     - 11 to 16
     - 2,140
   * - gates ``sdlclkp_4`` and held in place
     - 4.22 / 4.22 / 4.18
     - 0.30
     - 11 to 15
     - 2,629
   * - the same, gates at the centre of their registers
     - 4.60 / 4.61 / 4.55
     - 0.24
     - 11 to 16
     - 2,127
   * - ``clkbuf_16`` and ``clkinv_16`` only
     - 4.49 / 4.47 / 4.46
     - 0.24
     - 12 to 16
     - 2,282
   * - ``clkbuf_16`` only
     - 5.70 / 5.67 / 5.65
     - 0.17
     - 14 to 19
     - 2,560
   * - own tree, the same number of cells on every path, no gate copies
     - 4.9 to 6.5
     - 1.1 to 2.6
     - 10 to 12
     - 1,800 to 2,800
   * - own H-tree, gates hung from levels 3 to 5
     - 4.6 to 5.7
     - 1.4 to 2.6
     - 8 to 10
     - 1,700 to 2,300
   * - own tree, one gate copy beside each group of a gate's registers, balanced by delay buffers
     - 3.95 / 3.93 / 3.88
     - 0.30
     - 8 inverter levels
     - 2,404 and 1,968 gate copies
   * - the same without gate copies
     - 6.69 / 6.67 / 6.52
     - 0.36
     - 6 inverter levels
     -

The own tree without gate copies was the first idea: clusters of registers behind leaf buffers, joined level by level to the die centre, with each gate hung where its subtree's depth matched.
Gated groups are spread by placement (each ``u_nexus_table`` entry's 89 registers over 800 by 800 um), so a single gate had to drive a whole subtree, and ``sdlclkp`` cells are weak (about 3.9 ns/pF at ss).
With a gate copy beside each group of its registers the own tree came to 3.82 to 3.88 ns when routed, the best figure of the round, with skew of 0.44 ns within domains and 0.45 ns across crossings.
It was not taken into the flow, because three equivalence runs of its netlist ended without an answer after 900 to 1,800 s, unable to pair about 2,000 registers behind the gate copies with the RTL's, and eight registers behind one copy reached 153 ps of slew at tt against 150 ps.

Routed
------

.. list-table:: Routed insertion and skew at ss, from the clock report (both modes alike)
   :header-rows: 1

   * - candidate
     - insertion cmd / link / reg (ns)
     - skew within, across (ns)
     - result
   * - flow as it stands (run 019)
     - 4.32 / 4.36 / 4.35
     - 0.42, 0.30
     - insertion fails
   * - tree nets with double spacing (``-apply_ndr full``)
     - 4.17 / 4.15 / 4.19
     - 0.43, 0.37
     - insertion fails, taken into the flow
   * - own tree with gate copies
     - 3.88 / 3.82 / 3.82
     - 0.44, 0.45
     - insertion fails, equivalence undecided
   * - gates ``sdlclkp_4`` held in place
     - 4.72 / 4.67 / 4.80
     -
     - worse

Double spacing on the tree's nets cut their coupling capacitance and took about 0.17 ns off every clock, with no router violation and no GRT-0183, which had been the reason for building the tree without the rule.
The flow now builds the tree with it.
The layout after that change is measured in ``runs/021_second_signoff.rst``.

With this floorplan no candidate reaches 3.5 ns, and the estimate of the floor says why: the die is 3.36 mm wide, and the divided domains' registers are spread from x = 51 to 2604 um, so every path crosses six or more inverter levels before its gate and leaf.
Reaching the limit would take a smaller spread of the divided domains, nearer the die centre as the plan intended, or a shorter clock path to the centre.
Both change the floorplan or the placement constraints, and neither was tried here.
