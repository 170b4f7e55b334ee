First functional ECO
====================

Release 1.2 changes the answer to a TASK frame of the wrong length (interface specification, Frames that the block receives) as an ECO on the routed database of release 1.1.
The RTL patch touches four files (``eco/eco1/rtl.patch``): the intake answers a TASK frame that failed the dispatcher's length check with a new response code and asks for no purge, the frame builder turns that code into response code ``02``, and the dispatcher drops a TASK frame that ends before dword 4.
The patched copy synthesizes to 53,623 cells, and the register-by-register comparison with the released netlist finds 137 changed points: the intake's command and rejection registers, both rejection queues and frame builders, the purge's event registers, the two dispatchers' ``cmd_valid`` and the enables of the 16 nexus-table entries.
Their fan-in cones in the patched netlist hold 2,080 cells, of which 377 were found in the released database with the same function and inputs, and 1,703 are new.

Every trial ran ``flow/eco_function.tcl`` and the stages after it at eight threads on the released database, which the working build had rebuilt from commit e4d2ff4 with the release's MD5 sum (``22259e684ed2bed2acfe5993a3045d81``).
Trials 2, 6 and 7 were judged with ``signoff run signoff/gunnera_sas_eco1.toml --only frozen,equiv,rtl``, and trials 3 and 7 with ``--only slack,electrical``.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - trial
     - change
     - result
   * - 2 (run 035)
     - First RTL patch (135 points). New cells at the middle of all the pins on their nets, connected to the root of each released signal, repair with no setup margin, then the release's ECO stage
     - Flow setup -0.09 ns, hold +0.14 ns. Sign-off: frozen placement failed with 621 changes, the removed cells and 25 resized released cells that legalization had moved (``_043550_`` was 2477.56 783.36 R0, is 2478.94 786.08 MX). Equivalence failed on 1,387 nexus-table registers, because the copies of the changed clock gates kept the old enable: the database escapes the brackets that the netlist gives plainly, so the copies were not found by name.
   * - 3 (run 036)
     - New cells legalized and timed on placement estimates, setup margin 0.3 ns
     - After the change -2.33 ns and -310 ns total: new cells loaded register outputs across the die (``u_resp_router.in_tag[7]`` had 0.23 pF and a 3.0 ns slew). Flow -0.02 ns at the end. Sign-off slack +0.226 ns setup, +0.136 ns hold.
   * - 4
     - A repair stage with the same margin on the routed change (``flow/eco_repair.tcl``)
     - Flow +0.28 ns.
   * - 5 (run 037)
     - New cells pulled between their drivers and loads, and each released input taken from the nearest net of its buffer tree (181 inputs moved)
     - After the change -0.87 ns and -10.6 ns total, after repair +0.29 ns, flow +0.29 ns at the end.
   * - 6 (run 038)
     - RTL patch with the header-cut frames dropped (137 points), every released cell held (``dont_touch``), copies of changed gates found by their plain names
     - Frozen: moved 0, resized 0, 873 removed cells, the only placement changes. Equivalence failed with 19 loops through new nets and 1,531 registers: two new buffers on one net had each taken the other's output as the nearest copy of their input.
   * - 7 (run 039)
     - Buffer trees walked through released buffers only
     - Equiv and rtl passed. Frozen failed on one item only, a removed antenna diode in the except list that matched no change. Slack and electrical passed with +0.559 ns setup and +0.136 ns hold. The clock report, timing per domain pair, scan shift and the reset check passed on the layout.

In ``runs/runs.csv`` the slacks of runs 035 to 039 are the flow's own at the end of the ECO stage, and the sign-off figures stand in the stage column where a trial had them.
