run,placement,stage_reached,source,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_edges,router_violations,drc_markers,area_um2,record
core_be_1,NBINS 32,route,signoff slack and electrical,1.801,0,-1.460,3,0,,1576257,core_backend.rst
core_be_2,NBINS 32,global route (gate),flow,-7.033,-7.084,-0.062,2,,,,core_backend.rst
core_be_2_walk,NBINS 32,route,flow extracted,0.287,0,0.058,4,0,,,core_backend.rst
core_1,NBINS 36,global route (gate),flow,-6.869,-6.869,0.100,22,,,1606318,core_backend.rst
core_be_3,NBINS 36,final and GDS,signoff full,-6.837,-7.068,0.053,22,0,0,1608270,core_backend.rst
core_2,NBINS 36,whole sign-off PASS,signoff full (build/signoff/gunnlod_core),0.157,0,0.053,25,0,0,1608270,signoff_core.txt
chip_1,core_2 views,whole sign-off PASS,signoff full (build/signoff/gunnlod),1.292,0,0.214,,0,0,,chip.rst
core_3,NBINS 36 stitch heads off own link clock; tester 9 to 11 ns (rejected),route (flow),flow extracted (89938b2),1.747,0,0.089,11,0,,,flat_timing.rst
core_4,NBINS 36 CORE_SIDE fixed; SRAM clock fanout 8,layout and timing sign-off (no function),signoff --only (3e38290),1.970,0,0.074,1,0,0,,flat_timing.rst
chip_2,core_4 views; diodes past nearest core edge,layout and timing sign-off,signoff --only (3e38290): slack FAIL (rst_n pad bound 1.0 ns) and sdc FAIL (tester 9 to 11 ns against locked 0 to 10 ns),,,,0,0,,,flat_timing.rst
core_5,NBINS 36 tester 0 to 10 ns; scan entries 40 ns,whole sign-off but record,signoff full (ff47d23),1.648,0,0.074,2,0,0,,flat_timing.rst
chip_3,core_5 views,layout and timing sign-off; DRC alone,signoff --only (ff47d23); flat timing PASS every mode,1.485,0,0.459,0,0,0,,flat_timing.rst
release_core,NBINS 36 release 1.0,whole sign-off PASS,make signoff from a clean checkout (54f5264),1.648,0,0.074,2,0,0,1609409,release_1.0.rst
release_chip,release_core views,whole sign-off PASS,make signoff from a clean checkout (54f5264),1.461,0,0.454,0,0,0,,release_1.0.rst
place_g_none,NBINS 36 no guides (release 1.0 flow),placement,flow (build/runs_place/g_none),1.161,0,-0.735,1,,,1574230,core_place_guides.rst
place_g_none_seed2,no guides; placer seed 2,placement,flow (build/runs_place/g_none_seed2),1.161,0,,3,,,1573958,core_place_guides.rst
place_guides_first,all guides; full-band boxes kept through legalisation,detailed placement stopped 26020 sites short,flow,,,,,,,,core_place_guides.rst
place_guides_second,all guides; full-band boxes released before legalisation,placement,flow,0.512,0,,5993,,,,core_place_guides.rst
place_g_output,output group,placement,flow (build/runs_place/g_output),1.162,0,,41,,,1573876,core_place_guides.rst
place_g_out_fr_co,output; framer; scanner,placement,flow (build/runs_place/g_out_fr_co),1.162,0,,38,,,1577461,core_place_guides.rst
place_g_ofcs,output; framer; scanner; histogram and sort in one box,placement,flow (build/runs_place/g_ofcs),1.047,0,,126,,,1579016,core_place_guides.rst
place_g_ofcsm,output; framer; scanner; merge; sort,placement,flow (build/runs_place/g_ofcsm),0.928,0,,122,,,1581743,core_place_guides.rst
place_g_ofcs2,output; framer; scanner; sort,placement,flow (build/runs_place/g_ofcs2),1.162,0,,23,,,1580257,core_place_guides.rst
place_g_ofcl,output; framer; scanner; links,placement,flow (build/runs_place/g_ofcl),0.773,0,,32,,,1575950,core_place_guides.rst
place_g_plan2,all guides; boxes over the whole band,placement,flow (build/runs_place/g_plan2),-1.555,-44.481,,7387,,,1605378,core_place_guides.rst
place_g_plan3,all guides; boxes at 0.5 fill,placement,flow (build/runs_place/g_plan3),1.162,0,,84,,,1582805,core_place_guides.rst
place_g_plan3_inc,all guides at 0.5 fill; incremental pass,placement,flow (build/runs_place/g_plan3_inc),1.162,0,,8,,,1576142,core_place_guides.rst
place_g_plan5,all guides at 0.5 fill; incremental pass; output chains in their pins' rows (6c3972d),placement,flow and make core-timing,1.162,0,-0.736,10,,,1576164,core_place_guides.rst
core_guides,g_plan5 placement (6c3972d),route,signoff --only slack (build/so_place/core),1.679,0,0.060,3,0,,1607464,core_place_guides.rst
chip_guides,core_guides views,route,signoff --only slack (build/so_place/chip),1.644,0,0.232,,,,,core_place_guides.rst
place_g_plan6,g_plan5 and output port buffers kept (cc0131e),placement,flow and make core-timing,1.162,0,-0.736,10,,,1576266,core_place_guides.rst
core_guides_ports,g_plan6 placement (cc0131e),route,signoff --only slack (build/so_place/core6),1.634,0,0.073,7,0,,1607207,core_place_guides.rst
chip_guides_ports,core_guides_ports views,route,signoff --only slack (build/so_place/chip6); flat timing PASS every mode,2.051,0,0.222,,,,,core_place_guides.rst
place_p2_a,g_plan6 with ring and station guides and the rst_n split (d67d468),placement,flow (build/runs_place/p2_a),1.161,0,,10,,,,core_place_guides.rst
core_split_reset,place_p2_a placement (d67d468),route,signoff --only slack (build/so_x/core),1.721,0,0.060,7,0,,,core_place_guides.rst
chip_split_reset,core_split_reset views,route,signoff --only slack (build/so_x/chip); flat timing PASS every mode,1.625,0,0.370,,,,,core_place_guides.rst
core_read_mux_boxes,place_p2_b placement (bf5a8d9; withdrawn),route,flow (global route gate; build/exp),1.647,,,1,,,,core_place_guides.rst
core_sram_1,NBINS 36 release placement; SRAM channel feeds on the placement estimate; fewest buffers near 0.6 ns,route; slack and electrical,signoff --only slack and electrical (ac76894),1.688,0,0.056,1,0,,1608950,core_sram_clocks.rst
core_sram_2,NBINS 36 release placement; feeds nearest 0.6 ns on the placement estimate,route; slack and electrical,signoff --only slack and electrical (working copy after ac76894),1.621,0,0.056,5,0,,1609925,core_sram_clocks.rst
core_sram_3,NBINS 36 release placement; feeds nearest 0.66 ns on the placement estimate,route; slack and electrical,signoff --only slack and electrical (working copy after ac76894),1.710,0,0.060,2,0,,1610110,core_sram_clocks.rst
core_sram_4,NBINS 36 release placement; feeds on global routes kept for repair (rejected),route,flow extracted (working copy after ac76894),1.669,0,0.088,1,0,,1619287,core_sram_clocks.rst
core_sram_5,NBINS 36 release placement; feeds nearest 0.55 ns on global routes,route; slack and electrical,signoff --only slack and electrical (5735153),1.744,0,0.069,2,0,,1607992,core_sram_clocks.rst
core_sram_6,NBINS 36 release placement; core_sram_5 with outline checks (final DEF equal to core_sram_5's),final and GDS; clocks and power,signoff --only clocks and power (39ed284); slack from core_sram_5,1.744,0,0.069,2,0,,1607992,core_sram_clocks.rst
release_1_1,NBINS 36 guided placement; commit 00bb808,final; whole sign-off,make signoff from a clean checkout,1.572,0,0.064,2,0,0,1629928,release_1.1.rst
release_1_1_first,NBINS 36 guided placement; commit 65f715f,final; whole sign-off,make signoff from a clean checkout,1.630,0,0.069,2,0,0,,release_1.1.rst
trial_aim_055,65f715f placement (release 1.1's); SRAM_CLOCK_AIM 0.55 with an earlier clock tree stage,route (stopped: 3 SRAM clocks outside 0.6 +/- 0.1 ns),flow extracted (scratch build trial55),1.612,0,0.080,2,0,,,sram_advance_check.rst
cts_stop_tol_009,release 1.1 placement; SRAM_CLOCK_TOLERANCE 0.09; flow scripts of e902ec4,clock tree (stopped once legal: B3 0.612 ns outside 0.52 +/- 0.09 ns),flow legal placement estimate,1.541,0,0.100,,,,,sram_advance_check.rst
chip_core_views,release 1.1 chip on build/core/views; commit c228444,final; whole sign-off,signoff run signoff/gunnlod.toml,2.117,0,0.327,0,0,0,6150400,chip_core_views.rst
eco_edit_route,release 1.1 routed core; metal-only ECO routed in the edit session; fill redrawn run by run,ECO stage (40 nets changed: 8 clock and 3 signal nets besides the 29),make eco-core at 6fbf4cd (release 1.2),1.569,0,0.090,,0,,,eco_reroute.rst
eco_held_plain,release 1.1 routed core; scratch route with every other net special; fill redrawn over the block,ECO stage trial (29 nets; 5 new shapes under a held clock net's rule spacing),make eco-stage-trial on the working tree before d3a863f,1.570,0,0.091,,0,,,eco_reroute.rst
eco_held_rule,release 1.1 routed core; scratch route with held rule nets widened to their spacing; fill redrawn over the block,ECO stage (29 nets; sign-off count 30 with the fill),make eco-core at d3a863f,1.570,0,0.091,,0,,,eco_reroute.rst
eco_held_fill,release 1.1 routed core; scratch route with held nets and release 1.1's fill held,ECO stage (29 nets; fill equal to release 1.1's),make eco-core at fd18f48,1.571,0,0.093,,0,,,eco_reroute.rst
eco_signoff_core,release 1.1 routed core; ECO stage of fd18f48 (held nets and fill),whole core sign-off: SIGNOFF PASS (31 passed),signoff run signoff/gunnlod_core_eco.toml at 7c78b78,1.572,0,0.064,,0,0,,eco_reroute.rst
compact_a1,compact die 2350 um; 40 um channel; core 1537.92 x 1538.46 um (65.1%); density 0.60; guides 0.62,placement (dropped: spine overflow),flow placement estimate,1.155,0,,193,,,1586929,compact.rst
compact_a2,compact_a1 with a 130 um spine and density 0.55,placement (dropped: spine and margin overflow),flow placement estimate,1.163,0,,682,,,1586871,compact.rst
compact_a3,compact die 2350 um; 20 um channel; core 1576.32 x 1576.26 um (62.0%); density 0.60; guides 0.62,placement (dropped: reset recovery chain),flow placement estimate,-1.054,-13.638,,39,,,,compact.rst
compact_a4,compact_a3 with density 0.55 and guides 0.57,placement (taken),flow placement estimate,1.160,0,,41,,,1587689,compact.rst
compact_a5,compact_a4 with a guide for each channel's bank registers,placement (dropped),flow placement estimate,-0.955,-10.801,,46,,,,compact.rst
compact_core,compact_a4 placement; commit 113f7f3,route; final with TopMetal1 and Activ fill,flow extracted,1.687,0,0.057,47,0,,1620689,compact.rst
compact_core_signoff,compact_a4 placement; commit 8900564 (TopMetal1 fill 6 um off routes),final; whole sign-off,signoff run signoff/gunnlod_core_compact.toml,1.703,0,0.050,47,0,0,2532970,compact.rst
compact_chip_signoff,compact chip on the compact core's views; commit 8900564,final; whole sign-off,signoff run signoff/gunnlod_compact.toml,1.824,0,0.379,0,0,0,5522500,compact.rst
compact_core_route,compact_a4 placement; commit b7015ec; route stage with the router's overflow stop,"route; router overflow 0 gcell edges; the 47 edges over the adjusted capacity lie in the spine (42), channel B (3), the logic band (1) and the bank array (1)",flow global route after repair,1.674,0,,47,0,,,compact.rst
revb_core_signoff,revision B attempt 1 on the compact outline; layout at commit 1fd1db3,final; whole sign-off at commit 87c3489,signoff run signoff/gunnlod_core_revb.toml,1.538,0,0.046,41,0,0,2532968,revb_layout.rst
revb_chip_signoff,revision B chip on revision B's core views; commit 87c3489,final; whole sign-off,signoff run signoff/gunnlod_revb.toml,2.181,0,0.348,0,0,0,5522500,revb_layout.rst
