run,level,stage,cells,cell_area_um2,die_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,record
1,hdb_partition,synthesis,48522,928978,-,-,-,-,-,-,first_synthesis.rst
1,padma_hdb,synthesis,43420,839378,-,-,-,-,-,-,first_synthesis.rst
1,hdb_partition,placement,-,-,1840.32 x 1120,-0.846,-73.251,-0.681,-,-,first_placement.rst
1,padma_hdb,placement,-,-,8899.36 x 1140,-4.277,-265.944,-0.753,-,-,first_placement.rst
2,padma_hdb,clock tree,-,-,9138.40 x 1140,-1.612,-4.067,0.145,-,-,clock_trees.rst
3,hdb_partition,synthesis,44441,885987,-,-,-,-,-,-,clock_trees.rst
3,padma_hdb,synthesis,51344,955522,-,-,-,-,-,-,clock_trees.rst
3,hdb_partition,placement,-,932126,1777.44 x 1120,-0.348,-8.691,-0.765,-,-,clock_trees.rst
3,padma_hdb,placement,-,1068713,9117.28 x 1140,-2.734,-583.556,-0.754,-,-,clock_trees.rst
3,hdb_partition,clock tree,-,970149,1777.44 x 1120,0.000,0.000,0.163,-,-,clock_trees.rst
3,padma_hdb,clock tree,-,1114232,9117.28 x 1140,-1.146,-3.276,0.113,-,-,clock_trees.rst
4,hdb_partition,synthesis,44640,888187,-,-,-,-,-,-,clock_trees.rst
4,padma_hdb,synthesis,31398,545162,-,-,-,-,-,-,clock_trees.rst
4,hdb_partition,placement,-,934868,1799.52 x 1120,-0.603,-15.720,-0.654,-,-,clock_trees.rst
4,padma_hdb,placement,-,634209,8594.56 x 1140,-6.301,-122.143,-0.530,-,-,clock_trees.rst
4,hdb_partition,clock tree,-,976131,1799.52 x 1120,0.000,0.000,0.186,-,-,clock_trees.rst
4,padma_hdb,clock tree,-,654241,8594.56 x 1140,-1.129,-2.438,0.163,-,-,clock_trees.rst
5,hdb_partition,global route,18097,-,1064.64 x 1120,-,-,-,12318,-,partition_route.rst
6,hdb_partition,global route,18097,-,1064.64 x 1120,-,-,-,16180,-,partition_route.rst
7,hdb_partition,detailed route,18097,-,1054.56 x 1120,-,-,-,1426,666,partition_route.rst
8,hdb_partition,detailed route,18097,-,1054.56 x 1120,-0.796,-42.040,-0.010,79,0,partition_route.rst
9,hdb_partition,detailed route (stopped),18097,-,1054.56 x 1120,-,-,-,-,5412,partition_route.rst
10,hdb_partition,detailed route (stopped),18097,-,1054.56 x 1120,-,-,-,50,10002,partition_route.rst
11,hdb_partition,timing ECO,18097,-,1054.56 x 1120,-0.350,-19.550,0.018,79,0,partition_route.rst
12,hdb_partition,detailed route (stopped),18097,-,1054.56 x 1120,-,-,-,-,9261,partition_route.rst
13,hdb_partition,whole sign-off,18092,439440,1054.56 x 1120,-0.402,-20.380,0.017,79,0,partition_route.rst
12,padma_hdb,global route,31937,-,5813.60 x 1140,-,-,-,10540,-,top_route.rst
13,padma_hdb,timing ECO,31937,-,5813.60 x 1140,-0.174,-,-0.032,39,1274,top_route.rst
14,hdb_partition,whole sign-off,18092,448450,1054.56 x 1120,-0.511,-19.040,-0.037,20,0,partition_route.rst
14,padma_hdb,timing ECO,31937,-,5894.88 x 1140,-4.096,-,0.061,0,293,top_route.rst
15,padma_hdb,timing ECO,31937,-,5894.88 x 1140,-0.237,-,0.103,0,387,top_route.rst
16,padma_hdb,timing ECO,31937,-,5894.88 x 1140,-0.009,-,0.104,4242,666,top_route.rst
15,hdb_partition,timing ECO,-,-,1054.56 x 1120,-2.148,-157.895,0.053,0,0,partition_route.rst
17,padma_hdb,detailed routing,-,-,5894.88 x 1140,-1.219,-,0.050,1945,11,top_route.rst
16,hdb_partition,timing ECO,-,-,1054.56 x 1120,-0.858,-68.775,0.028,0,0,partition_route.rst
17,hdb_partition,timing ECO,-,-,1054.56 x 1120,-1.060,-64.252,0.073,312,0,partition_route.rst
18,hdb_partition,whole sign-off,18092,436394,1054.56 x 1120,-0.908,-72.910,0.018,81,0,partition_route.rst
18,padma_hdb,detailed routing,-,-,5894.88 x 1140,-,-,-,2402,57,top_route.rst
19,padma_hdb,timing ECO,31822,-,5894.88 x 1140,0.159,0.000,0.043,2263,0,top_route.rst
20,hdb_partition,timing ECO,-,-,1054.56 x 1120,-2.660,-346.239,0.052,-,0,partition_route.rst
21,hdb_partition,detailed routing (stopped),-,-,1054.56 x 1120,-,-,-,-,46,partition_route.rst
22,hdb_partition,global route (stopped),-,-,1054.56 x 1120,-,-,-,12791,-,partition_route.rst
23,hdb_partition,timing ECO,-,-,1054.56 x 1120,-2.005,-216.656,0.047,0,0,partition_route.rst
24,hdb_partition,timing ECO,-,-,1054.56 x 1120,-0.824,-57.322,0.048,0,0,partition_route.rst
20,padma_hdb,detailed routing,-,-,5894.88 x 1140,-0.487,-,0.084,-,0,top_route.rst
25,hdb_partition,whole sign-off (release),18105,450499,1054.56 x 1120,-0.882,-72.28,-0.013,12,0,partition_route.rst
21,padma_hdb,whole sign-off (release),31822,-,5894.88 x 1140,0.075,-,-0.034,1611,0,top_route.rst
26,hdb_partition,timing ECO,-,-,1054.56 x 1120,-0.898,-46.232,0.064,-,0,partition_route.rst
26,hdb_partition,timing ECO (high effort and second pass),-,-,1054.56 x 1120,0.043,0.000,0.096,-,0,partition_route.rst
26,hdb_partition,whole sign-off (weak vias; replaced),18212,459453,1054.56 x 1120,-0.213,-2.461,-0.024,-,0,partition_route.rst
22,padma_hdb,timing ECO (weak vias; replaced),-,-,5894.88 x 1140,0.151,0.000,0.087,-,0,top_route.rst
26,hdb_partition,timing ECO (corrected vias; high effort and second pass),-,-,1054.56 x 1120,-0.329,-21.487,0.062,1660,0,partition_route.rst
26,hdb_partition,whole sign-off,18212,455039,1054.56 x 1120,-0.263,-10.54,-0.020,1660,0,partition_route.rst
22,padma_hdb,timing ECO (corrected vias; high effort; replaced),-,-,5894.88 x 1140,0.135,0.000,0.055,1926,0,top_route.rst
23,padma_hdb,timing ECO,-,-,5894.88 x 1140,0.133,0.000,0.105,1629,0,top_route.rst
23,padma_hdb,whole sign-off,31822,803430,5894.88 x 1140,0.180,-,0.065,1629,0,top_route.rst
28,hdb_partition,useful skew at 118 registers in the ECO (stopped; not taken),-,-,1054.56 x 1120,-0.233,-2.342,0.028,-,14,partition_route.rst
28,hdb_partition,timing ECO pass on the shift constraints (hold in shift),-,-,1054.56 x 1120,-,-,0.062,1660,0,partition_route.rst
28,hdb_partition,whole sign-off,18212,455229,1054.56 x 1120,-0.263,-10.54,0.055,1660,0,partition_route.rst
24,padma_hdb,first finish: timing ECO before the clock nets were split (sign-off electrical failed: fanout 11 and 9),-,-,5894.88 x 1140,0.177,0.000,0.107,92,0,top_route.rst
24,padma_hdb,timing ECO with the clock nets split,-,-,5894.88 x 1140,0.059,0.000,0.087,92,0,top_route.rst
24,padma_hdb,whole sign-off,31822,813800,5894.88 x 1140,0.058,-,0.083,92,0,top_route.rst
29,hdb_partition,planned useful skew at the tree (trial in a clone; ECO second pass),-,-,1054.56 x 1120,-0.128,-0.322,0.093,45,0,partition_route.rst
29,hdb_partition,sign-off slack electrical clocks only (trial in a clone),-,-,1054.56 x 1120,-0.112,-0.129,-,45,0,partition_route.rst
25,padma_hdb,timing ECO on partition run 29 (trial in a clone; after the clock net split),-,-,5894.88 x 1140,-0.232,-0.440,0.008,-,0,top_route.rst
29,hdb_partition,whole sign-off in the clone (not recorded),18212,462390,1054.56 x 1120,-0.112,-0.129,0.087,45,0,partition_route.rst
29,hdb_partition,repeaters on late long nets (trial session; ECO extraction),-,-,1054.56 x 1120,-1.036,-19.371,0.076,-,0,partition_route.rst
26,padma_hdb,timing ECO on partition run 29 with the split before routing (trial in a clone),-,-,5894.88 x 1140,0.158,-,0.053,-,0,top_route.rst
31,hdb_partition,release number at 3.5 ns in synthesis and layout (trial in a clone; ECO second pass; stopped),-,-,1054.56 x 1120,-0.310,-17.943,0.092,9,0,partition_route.rst
29,hdb_partition,late-clock pass on the shift pass's database (trial session; ECO extraction on the partition's budgets),-,-,1054.56 x 1120,-0.042,-,0.085,-,0,partition_route.rst
32,hdb_partition,rebuild of run 29 from the checkout (clone; detailed routing at the hour's bound; stopped after the ECO's first extraction),-,-,1054.56 x 1120,-0.420,-,0.048,45,11,partition_route.rst
33,hdb_partition,late-clock pass on run 29 (ECO extraction on the partition's budgets),-,-,1054.56 x 1120,-0.042,-,0.085,45,0,partition_route.rst
33,hdb_partition,whole sign-off (SIGNOFF PASS),18212,462390,1054.56 x 1120,0.004,-,0.087,45,0,partition_route.rst
27,padma_hdb,timing ECO on partition run 33 (first pass),-,-,5894.88 x 1140,0.114,-,0.100,0,0,top_route.rst
27,padma_hdb,whole sign-off (SIGNOFF OPEN: partitions' minimum period from their views),31822,806820,5894.88 x 1140,0.186,-,0.069,0,0,top_route.rst
34,hdb_partition,synthesis (the arrival and fill-start RTL without the lookups' bound),18674,771865,-,-,-,-,-,-,partition_route.rst
34,hdb_partition,clock tree (planned skew of run 26's list; stopped in detailed routing for an RTL change),-,-,1054.56 x 1120,-0.003,-0.005,0.204,91,-,partition_route.rst
35,hdb_partition,synthesis (with the lookups' 16-cycle bound),18805,774764,-,-,-,-,-,-,partition_route.rst
35,hdb_partition,timing ECO (two passes; ECO extraction),-,-,1054.56 x 1120,-0.598,-,0.043,1,0,partition_route.rst
35,hdb_partition,sign-off (stopped after the slack and clock checks; not recorded),-,-,1054.56 x 1120,-2.838,-931.6,-0.141,1,0,partition_route.rst
28,padma_hdb,floorplan on partition run 35 (stopped: top logic at 63.4% of its region; then stopped for partition run 36),-,-,5894.88 x 1140,-,-,-,-,-,top_route.rst
36,hdb_partition,clock tree (planned delays off),-,-,1054.56 x 1120,-0.138,-1.601,0.272,0,-,partition_route.rst
36,hdb_partition,timing ECO and late-clock pass (ECO extraction on the partition's budgets),-,-,1054.56 x 1120,-0.403,-28.588,0.068,0,0,partition_route.rst
36,hdb_partition,whole sign-off (SIGNOFF FAIL: setup only),18800,460763,1054.56 x 1120,-0.343,-20.71,0.063,0,0,partition_route.rst
29,padma_hdb,whole sign-off (SIGNOFF FAIL: electrical; open slack and levels),32780,813330,5894.88 x 1140,0.102,-,0.027,245,0,top_route.rst
37,hdb_partition,synthesis (arrival number apart from the release input; status event registers one bit wide),18814,775083,-,-,-,-,-,-,partition_route.rst
37,hdb_partition,global routing (121 planned delays from run 36),-,-,1054.56 x 1120,-,-,-,506,-,partition_route.rst
37,hdb_partition,detailed routing (stopped: 1059 violations after 45 minutes),-,-,1054.56 x 1120,-,-,-,506,1059,partition_route.rst
38,hdb_partition,synthesis (run 37's RTL without the status change),18779,774517,-,-,-,-,-,-,partition_route.rst
38,hdb_partition,clock tree (121 planned delays from run 36),-,-,1054.56 x 1120,0.030,0.0,-,-,-,partition_route.rst
38,hdb_partition,detailed routing,-,-,1054.56 x 1120,-,-,-,54,0,partition_route.rst
38,hdb_partition,timing ECO and late-clock pass (ECO extraction on the partition's budgets),-,-,1054.56 x 1120,-0.583,-,0.030,54,0,partition_route.rst
38,hdb_partition,sign-off slack and clocks only (not recorded),-,-,1054.56 x 1120,-0.539,-20.78,-,54,0,partition_route.rst
39,hdb_partition,clock tree (repairs aim 0.3 ns beyond setup),-,-,1054.56 x 1120,0.226,0.0,-,-,-,partition_route.rst
39,hdb_partition,detailed routing (stopped: 718 violations after 33 minutes),-,-,1054.56 x 1120,-0.299,-,-,193,718,partition_route.rst
40,hdb_partition,timing ECO with strong drive and late-clock pass on run 38's routing (ECO extraction),-,-,1054.56 x 1120,-0.295,-5.537,0.030,-,0,partition_route.rst
40,hdb_partition,whole sign-off (SIGNOFF OPEN: setup only),18774,461830,1054.56 x 1120,-0.235,-2.325,0.088,-,0,partition_route.rst
30,padma_hdb,timing ECO without strong drive on partition run 40's views (ECO extraction),32792,972132,5894.88 x 1140,-0.514,-4.6,0.098,0,0,top_route.rst
31,padma_hdb,timing ECO with strong drive and late-clock pass on run 30's routing (ECO extraction),-,-,5894.88 x 1140,-0.034,-0.055,0.097,0,0,top_route.rst
31,padma_hdb,whole sign-off (SIGNOFF OPEN: the partitions' minimum period and levels),32780,821260,5894.88 x 1140,0.003,-,0.046,0,0,top_route.rst
41,hdb_partition,whole sign-off (SIGNOFF FAIL: sdc configuration; setup open),18683,464900,1054.56 x 1120,-0.144,-1.599,0.085,0,0,partition_route.rst
42,hdb_partition,timing ECO without planned clock delays (trial stopped; ECO extraction),-,-,1054.56 x 1120,-0.679,-62.2,0.098,0,0,partition_route.rst
43,hdb_partition,timing ECO with a lookup bound in synthesis and layout (trial stopped; ECO extraction on the bound),18741,-,1054.56 x 1120,-0.583,-36.6,-0.055,68,6,partition_route.rst
44,hdb_partition,timing ECO with bounded planned clock delays (ECO extraction),-,-,1054.56 x 1120,0.007,0,0.065,0,0,partition_route.rst
32,padma_hdb,sign-off check on partition run 41's views (not recorded; open: the partitions' minimum period and levels),32780,-,5894.88 x 1140,0.136,-,-,0,0,top_route.rst
33,padma_hdb,timing ECO with strong drive and late-clock pass on partition run 44's views (ECO extraction),-,-,5894.88 x 1140,-0.193,-,0.113,0,0,top_route.rst
44,hdb_partition,whole sign-off (SIGNOFF PASS),18683,467270,1054.56 x 1120,0.092,0,0.070,0,0,partition_route.rst
33,padma_hdb,whole sign-off (SIGNOFF PASS),32780,825190,5894.88 x 1140,0.026,0,0.115,0,0,top_route.rst
45,hdb_partition,timing ECO on the deskew number check (stopped: the check's declaration moved),-,-,1054.56 x 1120,-,-,-,0,0,partition_route.rst
46,hdb_partition,timing ECO on the deskew number check (ECO extraction),18839,-,1054.56 x 1120,-0.060,-0.39,0.045,0,0,partition_route.rst
46,hdb_partition,whole sign-off (SIGNOFF PASS),18839,470230,1054.56 x 1120,0.048,0,0.030,0,0,partition_route.rst
34,padma_hdb,synthesis with a state for each store entry (trial stopped at the floorplan: 64.7% of the top logic),37549,1030232,5894.88 x 1140,-,-,-,-,-,top_route.rst
35,padma_hdb,sign-off check on partition run 46's views (not recorded; late-clock bound 40),32750,-,5894.88 x 1140,-0.036,-1.54,-,0,0,top_route.rst
36,padma_hdb,sign-off check (not recorded; late-clock bound 80),-,-,5894.88 x 1140,-0.032,-0.362,-,0,0,top_route.rst
37,padma_hdb,sign-off check (not recorded; split buffer at SRAM clocks on buf_16),-,-,5894.88 x 1140,-0.013,-0.043,-,0,0,top_route.rst
38,padma_hdb,timing ECO with the late-clock pass at 0.07 ns (ECO extraction),32750,970993,5894.88 x 1140,-0.002,-0.002,0.104,0,0,top_route.rst
38,padma_hdb,whole sign-off (SIGNOFF PASS),32738,808320,5894.88 x 1140,0.002,0,0.102,0,0,top_route.rst
39,padma_hdb,timing ECO on the store's placeholders of commit e891c46 (ECO extraction; not signed off),-,-,5894.88 x 1140,0.018,-,0.093,0,0,top_route.rst
40,padma_hdb,sign-off slack and clocks only (not recorded; engine of commit 749d2b2),-,-,5894.88 x 1140,0.123,0,0.104,0,0,top_route.rst
41,padma_hdb,timing ECO on the engine of commit 930ac6d (ECO extraction),33889,-,5894.88 x 1140,0.143,0,0.080,0,0,top_route.rst
41,padma_hdb,whole sign-off (SIGNOFF PASS),33889,826798,5894.88 x 1140,0.240,0,0.086,0,0,top_route.rst
46,hdb_partition,whole sign-off again on the top's RTL and bench of run 41 (SIGNOFF PASS),18839,470230,1054.56 x 1120,0.048,0,0.030,0,0,partition_route.rst
47,hdb_partition,timing ECO with SRAM keep-outs of 2.2 um off the pin edge and the clock balanced on a trial route (ECO extraction),18839,-,1054.56 x 1120,-0.019,-,0.086,118,0,partition_route.rst
47,hdb_partition,sign-off slack clocks and electrical only (not recorded),18839,-,1054.56 x 1120,0.013,0,0.098,118,0,partition_route.rst
48,hdb_partition,timing ECO with 10 um keep-outs at the SRAMs' ends as well (ECO extraction; finishing stage not run),18839,-,1054.56 x 1120,-0.199,-6.403,0.090,59,0,partition_route.rst
42,padma_hdb,global routing with SRAM keep-outs of 2 um off the pin edge (stopped in detailed routing),35148,-,5894.88 x 1140,-,-,-,-,-,top_route.rst
43,padma_hdb,detailed routing with 10 um keep-outs at the SRAMs' ends (route check on estimated wires; no ECO),35148,-,5894.88 x 1140,-1.232,-,-0.026,0,0,top_route.rst
44,padma_hdb,timing ECO on the engine of commit da7599d and partition run 46's views (ECO extraction),35232,-,5894.88 x 1140,0.136,0,0.102,0,0,top_route.rst
44,padma_hdb,whole sign-off (SIGNOFF FAIL: electrical; one SRAM data pin's slew),35232,840642,5894.88 x 1140,0.166,0,0.041,0,0,top_route.rst
49,hdb_partition,timing ECO with 10 um keep-outs at the SRAMs' ends and planned cells bounded after routing (ECO extraction; stopped before its finishing stage),18839,-,1054.56 x 1120,-0.292,-14.705,0.085,182,0,partition_route.rst
50,hdb_partition,timing ECO with 2.2 um keep-outs at the SRAMs' ends and planned cells bounded after routing (ECO extraction),18839,-,1054.56 x 1120,-0.009,-0.009,0.062,72,0,partition_route.rst
50,hdb_partition,whole sign-off (SIGNOFF PASS),18839,468413,1054.56 x 1120,0.029,0,0.059,72,0,partition_route.rst
51,hdb_partition,timing ECO from synthesis in an empty build folder (ECO extraction),18839,-,1054.56 x 1120,-0.009,-0.009,0.062,72,0,partition_route.rst
51,hdb_partition,whole sign-off (SIGNOFF PASS),18839,468413,1054.56 x 1120,0.029,0,0.059,72,0,partition_route.rst
45,padma_hdb,timing ECO on partition run 50's views (detailed routing stopped at 71 violations over the stores; finishing stage failed),35232,-,5894.88 x 1140,-,-,-,-,430,top_route.rst
46,padma_hdb,detailed routing with half of Metal5 and TopMetal1 over the stores (stopped at 646 violations),35232,-,5894.88 x 1140,-,-,-,-,646,top_route.rst
47,padma_hdb,detailed routing as run 45 (71 violations; stopped in its ECO),35232,-,5894.88 x 1140,-,-,-,-,71,top_route.rst
48,padma_hdb,timing ECO with soft placement blockages between the pairs (ECO extraction),35232,-,5894.88 x 1140,0.032,0,0.062,0,0,top_route.rst
48,padma_hdb,final ECO (gate moved up the tree; scan-out buffers; ECO extraction),35232,-,5894.88 x 1140,-0.035,-,0.062,0,0,top_route.rst
48,padma_hdb,whole sign-off after the final ECO (SIGNOFF PASS),35232,841250,5894.88 x 1140,0.075,0,0.051,0,0,top_route.rst
49,padma_hdb,run 48's flow rebuilt with a first gate step that moved no gate (final ECO; ECO extraction),35232,-,5894.88 x 1140,-0.035,-,0.062,0,0,top_route.rst
50,padma_hdb,clock spread step with delay cells only (stopped in detailed routing),35232,-,5894.88 x 1140,-,-,-,-,-,top_route.rst
51,padma_hdb,timing ECO after the clock spread step (ECO extraction),35232,-,5894.88 x 1140,0.041,0,0.063,0,0,top_route.rst
51,padma_hdb,final ECO without the gate move (nothing to change; ECO extraction),35232,-,5894.88 x 1140,0.041,0,0.063,0,0,top_route.rst
51,padma_hdb,whole sign-off (SIGNOFF PASS),35232,839568,5894.88 x 1140,0.115,0,0.062,0,0,top_route.rst
52,padma_hdb,timing ECO on partition run 51's views (ECO extraction),35232,-,5894.88 x 1140,-0.050,-0.158,0.062,0,0,top_route.rst
52,padma_hdb,final ECO (nothing to change; ECO extraction),35232,-,5894.88 x 1140,0.012,0,0.062,0,0,top_route.rst
52,padma_hdb,whole sign-off (SIGNOFF PASS),35232,840568,5894.88 x 1140,0.107,0,0.054,0,0,top_route.rst
