run,record,netlist_cells,stage_reached,place_density,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow_edges,routes,drc,equivalence
001a,001_first_placement,81241,detailed placement,0.55,1391583,51.4,-5.565,-73.696,0.326,0,yes,-,not run
001b,001_first_placement,81241,detailed placement,0.55,1394586,51.4,-4.417,-55.882,0.320,0,no,-,not run
002a,002_placement_density,82473,detailed placement,0.55,1392289,51.2,-5.941,-65.999,0.542,713,no,-,not run
002b,002_placement_density,82473,detailed placement,0.45,1392921,51.2,-5.270,-120.015,0.533,468,no,-,not run
002c,002_placement_density,82473,detailed placement,0.40,1431961,51.8,-4.358,-48.335,0.470,0,crowded,-,not run
002d,002_placement_density,82473,detailed placement,0.35,1452347,52.2,-2.495,-70.732,0.312,0,yes,-,not run
002e,002_placement_density,82473,detailed placement,0.30,1444967,52.1,-4.943,-82.030,0.311,0,yes,-,not run
002f,002_placement_density,81734,detailed placement,0.35,1431618,51.8,-3.810,-60.796,0.313,612,no,-,not run
002g,002_placement_density,81734,detailed placement,0.30,1449836,52.1,-4.643,-67.884,0.313,0,yes,-,not run
002h,002_placement_density,81734,detailed placement,0.25,1449911,52.1,-3.520,-75.602,0.326,0,yes,-,not run
003,003_equivalence_snapshot,81453,detailed placement,0.30,1442519,52.2,-5.232,-76.568,0.370,0,yes,-,equivalent
004,004_check_failures,81453,floorplan check on a flipped copy,0.30,-,-,-,-,-,-,-,-,-
005,005_early_signoff,81453,early sign-off,0.30,-,-,-,-,-,-,-,-,-
006,006_full_design,53088,detailed placement,0.30,868497,50.0,-3.253,-104.421,0.330,0,yes,-,equivalent
007a,007_port_buffers,53088,detailed placement,0.30,-,-,-4.177,-105.046,0.331,0,yes,-,equivalent
007b,007_port_buffers,53088,detailed placement,0.30,-,-,-3.640,-143.691,-,0,yes,-,not run
007c,007_port_buffers,53088,detailed placement,0.30,-,-,-4.131,-102.331,-,0,yes,-,not run
007d,007_port_buffers,53088,detailed placement,0.30,-,-,-3.695,-126.410,-,0,yes,-,not run
007e,007_port_buffers,53088,detailed placement,0.30,-,-,-3.084,-104.321,-,0,yes,-,not run
008,006_full_design,52756,detailed placement,0.30,866632,49.9,-2.964,-91.672,0.323,0,yes,-,equivalent
009,004_check_failures,52756,placement checks with a bad SDC and a broken database,0.30,-,-,-,-,-,-,-,-,-
010,010_tag_count,52144,synthesis,-,567965,-,-,-,-,-,-,-,-
011,008_clock_tree,52671,clock tree trials at placement,0.30,-,-,-,-,-,-,-,-,-
012,009_route_to_gds,52658,GDS,0.30,-,51.1,-1.470,-102.530,0.180,0,yes,0,equivalent
013,011_own_checks,52658,clock and domain reports on bad inputs,0.30,-,-,-,-,-,-,-,-,-
014,012_eco_limits,52658,ECO trial with sign-off slack and limits,0.30,-,-,-2.049,-182.5,0.058,0,yes,-,not run
015,013_first_signoff,52658,full sign-off,0.30,863004,51.1,-2.038,-182.5,0.058,0,yes,0,equivalent
016,014_scan_shift,52658,scan shift on the final netlist and bad copies,0.30,-,-,-,-,-,-,-,-,-
017,015_reset_x,-,reset from X on the RTL and a bad copy,-,-,-,-,-,-,-,-,-,-
018,016_read_input_register,52144,detailed placement,0.30,-,-,-0.211,-,-,-,-,-,-
019,017_current_rtl_route,53142,GDS,0.30,854939,50.9,0.599,0.0,0.044,0,yes,-,equivalent
020,019_signoff_freeze,53310,full sign-off,0.30,847281,50.8,1.171,0.0,0.014,0,yes,0,equivalent
021,018_clock_tree_structure,53310,clock tree trials at placement and routing,0.30,-,-,-,-,-,-,-,-,-
022,020_long_wires,53310,routing with a wire length limit and sign-off slack and electrical,0.30,852400,49.8,0.522,-,-0.028,0,yes,-,not run
023,021_second_signoff,53310,full sign-off,0.30,846848,50.8,1.111,0.0,0.060,0,yes,0,equivalent
024,022_clock_redesign,53410,clock tree and global routing trials of a divided-domain region and designed trees,0.30,-,-,-,-,-,overflow,no,-,not run
025,023_routed_repair,53410,full sign-off stopped after 22 groups; slack and electrical of an ECO trial,0.30,-,52.0,-,-,-0.032,0,yes,-,equivalent
026,025_release_signoff,53410,full sign-off,0.30,876528,51.3,0.922,0.0,0.061,0,yes,0,equivalent
027,024_handoff_views,53410,hand-off views and their checks on the layout of run 026,-,-,-,0.843,-,0.049,-,-,-,not run
028,023_routed_repair,53410,larger drivers of long routes after the last routing on two layouts; slack and electrical,0.30,-,51.6,0.923,-,0.058,0,yes,-,not run
029,026_synchronizer_stitch,53410,routing with the floorplan check; scan shift and crossings,0.30,-,50.8,-,-,-,0,yes,-,equivalent
030,027_extraction_correlation,53410,routing and ECO stages on run 026's clock tree database with per-corner extraction; slack and electrical,0.30,893372,52.0,1.136,0.0,0.146,0,yes,-,not run
031,028_scripted_clock_tree,53410,routed trial r1 of the scripted trees; clock report; sign-off equiv and rtl,0.30,-,-,1.22,0.0,0.18,0,yes,-,equivalent
032,028_scripted_clock_tree,53410,routed trial r2; clock report; sign-off slack electrical and clocks,0.30,-,-,0.746,0.0,0.020,0,yes,-,not run
033,028_scripted_clock_tree,53410,routed trial r3; clock report at ss,0.30,-,-,1.21,0.0,0.16,0,yes,-,not run
034,029_release_1_1,53410,full sign-off of release 1.1 with hand-off views,0.30,1001497,53.6,1.100,0.0,0.135,0,yes,0,equivalent
035,030_functional_eco_1,53627,ECO trial 2 routed; sign-off frozen equiv and rtl,0.30,-,-,-0.09,-0.09,0.14,0,yes,-,failed
036,030_functional_eco_1,53627,ECO trial 3 routed; sign-off slack (+0.226 ns setup),0.30,-,-,-0.02,-0.04,0.14,0,yes,-,not run
037,030_functional_eco_1,53627,ECO trial 5 routed,0.30,-,-,0.29,0.0,0.14,0,yes,-,not run
038,030_functional_eco_1,53623,ECO trial 6 routed; sign-off frozen equiv and rtl,0.30,-,-,0.25,0.0,0.14,0,yes,-,failed
039,030_functional_eco_1,53623,ECO trial 7 routed; sign-off frozen equiv rtl slack (+0.559 ns setup) and electrical; own scripts,0.30,-,-,0.25,0.0,0.14,0,yes,-,equivalent
040,031_release_1_2,53623,full sign-off of release 1.2 (released layout rebuilt and ECO 1) with hand-off views,0.30,1014028,53.8,0.559,0.0,0.135,0,yes,0,equivalent
041,031_release_1_2,53623,full sign-off of release 1.2 again on a new machine and the ECO's release check (SIGNOFF PASS) with hand-off views,0.30,1014028,53.8,0.559,0.0,0.135,0,yes,0,equivalent
042,032_extraction_in_openroad,53623,full flow of eaa2806 with OpenROAD's extraction; sign-off slack and electrical,0.30,-,-,1.1855,0.0,0.136,0,yes,-,not run
043,033_clock_tree_rebuild,53623,spare-cell stage on eaa2806: flow to the final layout; floorplan check and early sign-off pass,0.30,-,53.3,1.04,0.0,0.14,0,yes,-,equivalent
044,033_clock_tree_rebuild,53623,tree trial t5 routed (r1); sign-off power and slack pass; electrical and clocks fail,0.30,-,-,1.192,0.0,0.140,0,yes,-,not run
045,033_clock_tree_rebuild,53623,tree trial t7 routed (r2); clock report fails clk_link skew; sign-off clocks fails,0.30,-,-,1.238,0.0,0.142,0,yes,-,not run
046,033_clock_tree_rebuild,53623,tree trial t10 routed with the trim (r3); sign-off clocks fails,0.30,-,-,0.934,0.0,0.139,0,yes,-,not run
047,033_clock_tree_rebuild,53623,trim of every level on r3's routing (e1); clock report fails skew,0.30,-,-,0.93,0.0,0.13,0,yes,-,not run
048,033_clock_tree_rebuild,53623,tree trial t11 stopped in the ECO stage (trunk slew 1.21 ns),0.30,-,-,1.13,0.0,-0.07,0,yes,-,not run
049,033_clock_tree_rebuild,53623,tree trial t12 routed (r4); clock report and sign-off power slack electrical clocks placement pass,0.30,899190,50.7,1.130,0.0,0.125,0,yes,-,not run
050,033_clock_tree_rebuild,53623,commit 3304afc routed (r5); clock report and 22 sign-off groups pass (not drc or goals); views and handoff pass,0.30,905027,51.8,1.318,0.0,0.105,0,yes,-,equivalent
051,033_clock_tree_rebuild,53631,branch release-2.0-spare-mix routed; clock report passes; sign-off electrical fails two signal pins,0.30,-,51.8,1.12,0.0,0.09,0,yes,-,not run
052,034_release_2_0,53623,working tree of run 051's spares and margin with a tie cell for each constant input and one trim round; sign-off power slack electrical clocks placement pass; clock report fails clk_link skew 0.621 ns at ss,0.30,908996,51.9,1.412,0.0,0.110,0,yes,-,not run
053,034_release_2_0,53623,commit 62a0f22 with three trim rounds; clock report and sign-off power slack electrical clocks placement pass; final DEF equal to run 054's,0.30,912640,52.0,1.456,0.0,0.137,0,yes,-,not run
054,034_release_2_0,53623,make signoff of a clean clone of 62a0f22; SIGNOFF PASS 29 groups and every own script passes; 370 pins moved from release 1.2 so not released,0.30,912640,52.0,1.456,0.0,0.137,0,yes,0,equivalent
055,034_release_2_0,53623,commit dfc8408 with the pin plan; pins_plan passes; clock report fails clk_link skew 0.634 ns at ss,0.30,-,-,1.20,0.0,0.15,0,yes,-,not run
056,034_release_2_0,53623,clean clone of dfc8408; stopped in the ECO stage after run 055's skew miss,0.30,-,-,-,-,-,-,-,-,not run
057,034_release_2_0,53623,clean clone of 3c86dde; stopped in the first trim round of the ECO stage after 30 minutes of leaf trials,0.30,-,-,-,-,-,-,-,-,not run
058,034_release_2_0,53623,release 2.0: make signoff of a clean clone of 7d3de03; SIGNOFF PASS 29 groups and every own script passes; pins on release 1.2 places,0.30,914612,52.0,0.930,0.0,0.148,0,yes,0,equivalent
059,035_functional_eco_2,-,ECO 2 trial without the tag release (new cells pulled between drivers and loads; changed nets routed again); floorplan check failed on clk_link chain lengths,-,-,-,-2.530,-426.370,0.15,-,yes,0,not run
060,035_functional_eco_2,55942,ECO 2: new cells placed at density 0.75; incremental route rested at 16768 violations; stopped,0.75,-,-,0.010,0.0,0.15,40934,no,16768,not run
061,035_functional_eco_2,55942,ECO 2: density 0.6 and every signal net routed again; repair stage +0.23 ns; stopped in the final stage's slew and load round after 40 minutes,0.6,-,53.0,0.230,0.0,0.15,-,yes,0,not run
062,035_functional_eco_2,55942,ECO 2 layout of commit 9fd6a9d; sign-off stopped in DRC: equiv fails 2103 registers; gatesim 11 of 24; electrical 230 slew and 4 load pins; port skew 1.447 ns; slack passes,0.6,-,53.0,0.230,0.0,0.15,-,yes,0,not equivalent
063,035_functional_eco_2,55942,ECO 2 with proved nets checked on the layout; routed change passes sign-off equiv and rtl (6 of 6 each) and gatesim but credit_hold; frozen fails on 1796 moved cells; repair stage still routing at hand-off,0.6,-,-,0.320,0.0,0.05,-,no,1034,equivalent (routed change)
064,035_functional_eco_2,55942,ECO 2: added registers clocked again after the placer's spread (three tries of the leaf choice); stopped in the change stage,0.6,-,-,-,-,-,-,no,-,not run
065,035_functional_eco_2,56330,ECO 2 with the SOF patch: change stage routed with 0 violations; 2641 released cells moved by the route's antenna repair; stopped in the repair stage,0.6,-,-,0.750,0.0,0.10,-,yes,0,not run
066,035_functional_eco_2,56330,ECO 2: 1838 released cells moved in the repair on the global routes; repair stage left 6 shorts; final stage's route did not close in 50 minutes; stopped; routed change passes sign-off's function and equivalence groups,0.6,-,-,0.550,0.0,0.15,-,yes,6,equivalent (routed change)
067,035_functional_eco_2,56330,ECO 2 layout of commit 578a142: no released cell moved; 0 violations; floorplan check passes; partial sign-off passes slack equiv routing antenna and fails electrical (12 slew and 1 load pins) clocks (154 clock pins over 150 ps at tt) and frozen clock_tree (58 new clock cells unlisted),0.6,-,53.4,0.470,0.0,0.15,-,yes,0,equivalent
068,035_functional_eco_2,56330,ECO 2 final stage with clock-pin slew and slew-limit fixes on run 067's repair stage: 0 clock pins over 147 ps at tt; 0 slew and load violations; no released cell moved but 20 resized clock cells; whole eco-signoff SIGNOFF FAIL on goals (cell area 993890 um2 against 980000; 7 released clock cells moved) and the clock report (clk_link insertion and skew at ss at a new leaf on a trim delay cell),0.6,-,53.4,0.580,0.0,0.12,-,yes,0,equivalent
069,035_functional_eco_2,56330,ECO 2 on a rebuilt release database: new feeds taken ahead of single-leaf trim delays; released clock cells step only in place else hand the ECO's loads to a copy; final stage clean; clock report fails at ss (clk_link insertion 3.574 skew 0.718 crossing 0.630),0.6,991573,-,0.760,0.0,0.15,-,yes,0,not run
070,035_functional_eco_2,56330,ECO 2 with a copy of each released tap for its new cells and a 0.1 ns change-stage margin: a tap copy on a balance delay cell read 1.85 ns at its input; stopped in the final stage,0.6,-,-,0.530,0.0,0.09,-,yes,-,not run
071,035_functional_eco_2,56330,ECO 2 with tap copies only on strongly fed taps; change stage without setup margin and with scan_en low and 10/5 percent slew and load margins: 978381 um2 after the change stage; sizing down taken back in the repair stage; tap copies loaded branch nets; stopped in the final stage,0.6,-,-,0.110,0.0,0.15,-,yes,-,not run
072,035_functional_eco_2,56330,ECO 2 without tap copies; feeds that drive a balance delay cell passed over: 32 clock leaf inputs over the slew limit on clk_link_tap4; clock report 3.828/0.975/0.766,0.6,981865,-,0.110,0.0,0.12,-,yes,0,not run
073,035_functional_eco_2,56330,ECO 2 with clock nets over the slew limit mended in the final stage: setup -0.67 ns after the final slew repair; sizing down taken back,0.6,981849,-,-0.670,-1.14,0.14,-,yes,0,not run
074,035_functional_eco_2,56330,ECO 2 with setup repaired behind the final slew repair: 0 violations setup +0.10 ns; sizing down taken back with released cells locked,0.6,981861,-,0.100,0.0,0.14,-,yes,0,not run
075,035_functional_eco_2,56330,ECO 2 with sizing down in the repair stage (0.1 ns margin; released cells held only by their mark): whole eco-signoff SIGNOFF PASS (30 groups; goals 13 of 13); clock report fails 8 rows at ss (clk_link insertion 3.616 skew 0.772; clk_cmd insertion 3.504; crossing 0.650),0.6,978161,53.2,0.110,0.0,0.14,-,yes,0,equivalent
076,035_functional_eco_2,56330,ECO 2 final stage moving late new clock cells and added registers to earlier released feeds and leaves (not committed): 0 violations; clock report worse (clk_cmd insertion 3.657 skew 0.689; clk_link insertion 3.635 skew 0.789; crossing 0.655),0.6,978190,53.2,0.100,0.0,0.10,-,yes,0,not run
077,035_functional_eco_2,56330,ECO 2 final stage on run 075's repair database with late released clock drivers handing their new loads to copies beside them (not committed): clock report clk_cmd 3.471 pass; clk_link insertion 3.816 skew 0.961; crossing 0.815,0.6,978931,-,-,-,-,-,yes,-,not run
078,035_functional_eco_2,56330,as 077 with each copy fed through a copy of the balance delay chain above its driver (not committed): clk_cmd 3.465; clk_link 3.796 skew 0.993; crossing 0.797; branch and trunk copies from the net slew repair,0.6,978587,-,-,-,-,-,yes,-,not run
079,035_functional_eco_2,56330,as 078 with four loads a copy; copies keep their kind; taps on branch nets keep their loads (not committed): clk_cmd 3.509; clk_link 4.031 skew 1.165; crossing 0.680,0.6,978623,-,-,-,-,-,yes,-,not run
080,035_functional_eco_2,56486,ECO 2 with the first form of the fifth patch and the sixth: change stage 994914 um2 (global-route setup repair from -3.57 ns on 1067 endpoints); repair stage 988302 um2; stopped in the final stage,0.6,-,-,0.140,0.0,0.15,-,yes,-,not run
081,035_functional_eco_2,56520,ECO 2 with all six patches (give-back registered; reset case on both ports): whole eco-signoff SIGNOFF FAIL (29 groups passed; goals on cell area and record failed); clock report fails 10 rows at ss (clk_cmd 3.550; clk_link 3.692 skew 0.791; crossings 0.700 and 0.622),0.6,992032,53.4,0.219,0.0,0.131,-,yes,0,equivalent
082,035_functional_eco_2,56520,as 081 without setup repair on the change stage's global routes (scratch flow copy at six threads): change stage 969536 um2 at -1.71 ns on the extracted wires; repair stage 988087 um2 and -0.26 ns; stopped,0.6,-,-,-0.262,-2.0,-,-,yes,-,not run
083,035_functional_eco_2,56520,change stage of 081 in a scratch flow at three or four threads stopped after repair on the global routes; 16 settings (density; repair margins and prices; layer adjustments; placement modes; effort; leaf limits; seeds): 984105 to 1012478 um2 against 993000 for 081's settings,0.6,984105,-,0.01,0.0,-,-,no,-,not run
084,035_functional_eco_2,56520,as 081 with repair on the change stage's global routes left to the extracted wires (scratch flow; eight threads): routed change 948220 um2 at -20.95 ns; repair stage 985321 um2 at -0.21 ns; 56 of 70 failing registers fed from nexus_select over 2.6 to 4.8 mm of wire,0.6,-,-,-0.211,-1.8,-,-,yes,-,not run
085,035_functional_eco_2,56520,as 081 with released leaves taking added registers up to 10 loads (scratch flow; eight threads; not kept): final 989909 um2; clock report clk_link 3.714 skew 0.849; clk_cmd 3.547; crossings 0.735 and 0.625,0.6,989909,-,-0.07,-,0.12,-,yes,-,not run
086,035_functional_eco_2,56520,as 081 with patched nets read as complements of released nets through inverters (commit db8bcd4; not kept): whole eco-signoff SIGNOFF FAIL (28 groups passed; electrical on 3 slew pins up to 4.064 ns and goals on cell area); clock report fails 8 rows (clk_cmd 3.523; clk_link 3.557 skew 0.674; crossing 0.609),0.6,981230,53.2,0.127,0.0,0.132,-,yes,0,equivalent
087,035_functional_eco_2,56520,three trials on 086's change in a scratch flow at six or seven threads: final-stage sizing 981806 um2; layer adjustments 986576 um2 after the repair stage; repair-stage setup margin 0.10 ns 980342 um2 with 3 slew violations (clk_link 3.539 skew 0.660; clk_cmd 3.557),0.6,980342,-,0.07,0.0,0.14,-,yes,-,not run
088,035_functional_eco_2,56520,make ECO=eco2 eco at f93e9f5 rebuilt run 081's layout: database DEF and netlist equal to 081's byte for byte and 992032 um2,0.6,992032,53.4,0.219,0.0,0.131,-,yes,0,equivalent
089,035_functional_eco_2,56520,sizing the released logic cells down measured in scratch sessions without routing: on release 2.0's final layout margins of 0.1 0.3 and 0.5 ns taken back whole and 50% of paths at 0.2 ns gave back 32326 um2 at +0.216 ns with 19 slew pins; on run 081's change database 0.25 ns with the layout tool's options gave back 23480 um2 at +0.25 ns,-,-,-,-,-,-,-,no,-,not run
090,035_functional_eco_2,56520,repair stage with that sizing in a scratch flow at six threads (not kept): detailed route stopped on 3 pins without access; with wider kinds given back it ended after 29 minutes at 327 VPWR/VGND shorts on met1 from 412 released cells put back without their orientation,0.6,-,-,-0.01,-,0.15,-,yes,327,not run
091,035_functional_eco_2,56520,repair and final stages with the orientation put back (scratch flow at six threads on 081's change database): repair route 40 violations in the crowded change which the final stage closed; 0 slew and load violations; clock report fails 10 rows at ss (clk_link 3.750 skew 0.846; clk_cmd 3.530; crossings 0.756 and 0.684),0.6,973136,53.1,0.04,0.0,0.11,-,yes,0,not run
092,035_functional_eco_2,56520,make ECO=eco2 eco at 100d8ea's scripts (eight threads): final DEF equal to run 091's; whole eco-signoff SIGNOFF PASS (30 groups; goals 13 of 13 with cell area 973140 um2); clock report fails 10 rows at ss (clk_link 3.750 skew 0.846; clk_cmd 3.530; crossings 0.756 and 0.684),0.6,973140,53.1,0.042,0.0,0.109,-,yes,0,equivalent
093,036_release_3_0,56520,release 3.0 sources (commit 5470640) to the final layout in the working build; clock report passes (clk_cmd 3.431 ns at ss); sign-off electrical fails 2 clock tap inputs at ss (0.7596 and 0.757 ns) after the trim sped their taps,0.30,-,52.7,1.353,0.0,0.151,0,yes,0,not run
094,036_release_3_0,56520,ECO stage of commit c24a4c1 alone on run 093's routed database (scratch build); 0 slew and load violations; electrical 19 of 19 and slack 45 of 45; clock report passes (clk_cmd 3.497 ns at ss),0.30,-,52.7,1.353,0.0,0.151,0,yes,0,not run
095,036_release_3_0,56520,release 3.0: make signoff of a clean clone of c24a4c1; SIGNOFF PASS 29 groups and every own script passes; final DEF equal to run 094's,0.30,953496,52.7,1.353,0.0,0.151,0,yes,0,equivalent
