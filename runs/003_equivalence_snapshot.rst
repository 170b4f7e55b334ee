Equivalence check against a moving RTL
======================================

The first equivalence check of the full design ended after 15 minutes with no answer.
It found 25 points that differ, with registers paired by name or behaviour, and registers without a partner on the reference side, and could not relate the registers of the two sides (the checker's lines are in ``tools/log_excerpts.rst``).

The differing points were ``u_tag_state.listed`` and the unpartnered registers ``u_rx_dispatch0.burst_done_offset`` and ``u_rx_dispatch1.burst_done_offset``.
``rtl/hazard_check.sv`` had been edited two minutes after synthesis read it and before the reference was written, so the check compared the netlist with a newer RTL.

Fix: the synthesis step copies the RTL into ``build/flow/synth/rtl`` before it reads it, and the equivalence reference is written from that copy, so both sides see the same text whatever changes during a run.
The next run proved the placed netlist, with scan chains stitched, scan outputs removed and ``scan_en`` held at 0, equal to its RTL in about one minute, with the registers left free rather than paired one to one.
   (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off ...;
   boxes, compared at their pins alone: 8

Under ``control_rule: off`` glitches on clocks and resets and the clock-domain crossings are not checked by this job.
