Whole sign-off of the release candidate
=======================================

Run 026 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a7b0861, at eight threads.
It rebuilt the block from the RTL with the open-point fixes (53,410 cells) through the stock flow, with four clk_link, three clk_cmd and one clk_reg scan chain, and ran the whole sign-off and the project's own checks on the routed layout.
The sign-off ended SIGNOFF PASS, and the project's clock report failed insertion at ss.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS gunnera_sas: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   func   ss_100C_1v60  insertion  clk_link             4.516   3.5  FAIL u_rx_dispatch0.g_cdb\[1\].cdb_dword\[12\]$_DFF_PP0_
   clock report: 6 failed

``lock`` is not applicable in a clone under ``/var/cache``, which has no locked copy beside it; ``signoff run --only lock`` in the project's own checkout compares the limits, and passed.
The ``record`` check wrote 20 figures to ``runs/signoff.csv``.

.. list-table:: Figures against run 023 (``runs/021_second_signoff.rst``)
   :header-rows: 1

   * - figure
     - run 023
     - run 026
   * - netlist cells
     - 53,310
     - 53,410
   * - cell area (um²)
     - 846,848
     - 876,528
   * - setup WNS at ss, func (ns)
     - +1.111
     - +0.922
   * - worst hold (ns)
     - +0.060
     - +0.061
   * - slew misses at ss
     - none
     - none
   * - workload stall cycles
     - 116
     - 0, with the first XFER_RDY after 64 cycles
   * - coverage, lines and branches
     - 99.06%, 98.37%
     - 99.14%, 98.59%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - clock insertion at ss (ns)
     - 4.42 to 4.45
     - 4.48 to 4.52
   * - skew within, across crossings at ss (ns)
     - 0.35, 0.31
     - 0.43, 0.30
   * - IR drop
     - 0.31%
     - 0.30%
   * - workload power at tt (mW)
     - 94.5
     - 93.5
   * - longest scan chain
     - 3,568
     - 2,379

The cell area grew by 29,680 um² (3.5%), which this run does not break down, and the worst setup path is now a link-engine path (``u_link1.nexus_select[1]`` to ``u_tx_buffer1.fetch_pointer[4]``).
Insertion at ss moved by 0.06 ns with the new netlist, and stays in ``signoff/pending`` (``runs/022_clock_redesign.rst`` gives the third attempt and what limits it).
This layout has no slew miss, but the flow has no guard that makes that so on every layout (``runs/023_routed_repair.rst``).
The scan shift simulation and the four-state reset check ran after the sign-off, with the results that the README gives.
