Release 1.2 sign-off
====================

Runs 040 and 041 are the whole sign-off of release 1.2, commit 46e0ae9, which is the first functional ECO (``runs/030_functional_eco_1.rst``) on release 1.1.
Run 041 repeated run 040 on a new machine, because run 040's release check was stopped before its verdict (Release check, below), and ended SIGNOFF PASS for both configurations and for the release check.
In run 040 a fresh clone of the commit, beside the locked limits, ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/gunnera_sas_eco1.toml --release --out build/signoff/eco1_release
   make eco1-views
   make eco1-handoff

``make signoff`` rebuilt the released layout, made the ECO on it and signed off both configurations, each followed by the project's own scripts on its layout.
The flow took 6 minutes from the clone to the released GDS and the ECO 4 minutes from the patched copy to its GDS, at eight threads.
The release's sign-off took about 75 minutes and the ECO's about 77, most of each in DRC (4,214 s and 4,738 s).

The rebuilt released layout is the release's, byte for byte:

.. code-block:: text

   22259e684ed2bed2acfe5993a3045d81  build/flow/final/gunnera_sas.def
   9af5c931c4f6e08489751121be1894a1  build/eco1/final/gunnera_sas.def

The first sum is the one that a clean clone of commit e4d2ff4 gave for release 1.1, and the second is the one that trial 7 of the ECO gave in the working build, whose sign-off figures therefore hold for this layout too.

The ECO
-------

.. code-block:: text

   comparing the patched netlist with the released one
   # 137 changed points
   cone cells: 2080
   cone inputs: 1062
   cone cells reused: 377, new: 1703
   cells removed: 874
   cells added or resized: 2344
   nets to route again: 4010
   nets to route again: 1271

The second count of nets is the repair stage's. The frozen check's figures, against the goals that the cones set before the first trial:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - run 040
   * - cells_added
     - at most 3,406
     - 2,854
   * - cells_removed
     - at most 3,347
     - 873
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - no goal
     - 0
   * - nets_rerouted
     - at most 8,859
     - 7,786

Sign-off
--------

The release's configuration, on the rebuilt released layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 4214 s
   SIGNOFF PASS gunnera_sas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 034's, and ``--record`` left its rows of ``runs/signoff.csv`` as they were.

The ECO's configuration, on the ECO's layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  slack        45 of 45 items passed, 884 s
   PASS  frozen       7 of 7 items passed, 968 s
   PASS  rtl          6 of 6 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 4738 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS gunnera_sas_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 layout
     - release 1.2 layout
   * - setup slack at ss, func (ns)
     - +1.100
     - +0.559, ``u_tx_buffer0.free_count[5]`` to ``u_resp_router.g_port[0].u_builder.tx_data[8]``
   * - setup slack at ss, shift (ns)
     - +5.354
     - +5.289
   * - hold slack, every mode and corner (ns)
     - +0.135
     - +0.135
   * - standard cells after synthesis
     - 53,410
     - 53,623
   * - cell area (um²), utilization
     - 1,001,497, 53.6%
     - 1,014,028, 53.8%
   * - power (mW), of it clock trees
     - 124.4, 45.2
     - 125.2, 45.3
   * - static IR drop
     - 0.43%
     - 0.43% (7.69 mV)
   * - coverage, lines and branches
     - 99.14%, 98.59%
     - 99.14%, 98.59%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - longest testbench run (cycles)
     - 37,580 (workload)
     - 59,575 (crc_error with ``short_task``)

The setup slack fell by 0.54 ns. The worst path now runs from the transmit buffer's free count through new cells of port 0's frame builder to its data register.
Of the ECO's mutants, mutant 10 still survives (``doc/testbench.rst``).

The project's own scripts
-------------------------

``make signoff`` ran the clock report, the timing per domain pair, the scan shift and the reset check on each layout, and each passed.
On the ECO's layout, clock insertion at ss is 3.14 to 3.29 ns in both modes, 1.70 to 1.83 ns at tt and 1.14 to 1.24 ns at ff, skew within a domain is at most 0.437 ns and across crossings 0.346 ns.
The scan shift measured all eight chains at their lengths (1,589, 2,379 and 244 registers), and the reset check passed its 858 checks on the patched RTL.

The ECO's timing per domain pair ran at the same time as ``make eco1-handoff``, whose own run of the same script shares its report folder, and the handoff's table came out without its func rows.
Both were run again in the same clone, one after the other: ``make eco1-domain-timing`` passed with all 64 rows, and ``make eco1-handoff`` passed every view check and wrote the full table, which the README gives.

Release check
-------------

``signoff run signoff/gunnera_sas_eco1.toml --release`` was first started in the clone of run 040 when ``make signoff`` reached the ECO's own scripts.
It had passed 28 groups, with none failed and DRC still running, when the machine was stopped, and it ended without a verdict.

Run 041 repeated the release on a new machine, in a fresh clone of 46e0ae9 with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/gunnera_sas_eco1.toml --release --out build/signoff/eco1_release
   make eco1-views
   make eco1-handoff

The release check started once ``make signoff`` had recorded the ECO's figures, and the views were written once ``make signoff`` had ended.
The flow took 5 minutes from the clone to the released GDS and the ECO 6 minutes to its GDS.
``make signoff`` took 3 hours 24 minutes in all, with DRC at 4,373 s for the release and 4,279 s for the ECO.

Both DEF files came out with the sums above, so run 041 signed off the same two layouts as run 040.
Both configurations ended SIGNOFF PASS, with the same groups as in run 040, and every own script passed on both layouts with run 040's figures.
``--record`` left ``runs/signoff.csv`` as run 040 had written it.
The release check then ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 712 s
   PASS  frozen       7 of 7 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 4809 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gunnera_sas_eco1: 31 passed; not applicable: rebuilt, levels, faults

It took 81 minutes.
The views of the ECO's layout passed every check with run 040's figures: the LEF's 858 pins and 1,098 shapes match the DEF, the Liberty arcs lie within 8.6 ps at ss and 5.3 ps at ff, and the SDC of each mode reads back with the layout's slack.

The mutants check is the only one whose result differed between the three runs of the ECO's configuration.
Each caught 29 of 30 over all modules, with mutant 10 the survivor.
In control logic ``make signoff`` of run 040 caught 17 of 20, ``make signoff`` of run 041 caught 18 of 20, with two others proved equivalent and mutants 96 and 97 surviving, and the release check of run 041 caught 17 of 20, with two others proved equivalent and mutants 91, 96 and 97 surviving.
The set of mutants that the check sets aside and draws again changed between the runs, so the counts are not of one draw.
