Runs
====

One row for each run that decided something. Timing is setup WNS and TNS at
the slow corner (SS, 0.63 V, 100 C) and hold WNS at the fast corner, in ns.
Area is the standard-cell area in um2 without the macros. A dash means that
the stage did not produce the figure.

.. csv-table::
   :header: "Run", "Level", "Stage reached", "Cells", "Area", "WNS", "TNS", "Hold", "Overflow", "DRC", "Record"
   :widths: 8 8 12 8 8 7 8 7 8 6 14

   "s01", "umq_slice", "synthesis, 512 slots", "45,915", "5,319", "-", "-", "-", "-", "-", ":doc:`s01_slice_synthesis`"
   "s02", "umq_slice", "synthesis, 256 slots", "27,989", "3,366", "-", "-", "-", "-", "-", ":doc:`s01_slice_synthesis`"
   "s03", "umq_slice", "placement, run 1", "30,306", "4,113.7", "-0.146", "-283.3", "-0.007", "-", "-", ":doc:`s02_slice_placement`"
   "s04", "umq_slice", "placement, run 2", "30,317", "4,126.2", "-0.022", "-0.022", "-0.007", "none (probe)", "-", ":doc:`s02_slice_placement`"
   "s05", "umq_slice", "placement, run 4", "29,055", "4,032.6", "-0.003", "-0.005", "-0.007", "none (probe)", "-", ":doc:`s02_slice_placement`"
   "t01", "umq_top", "synthesis", "9,635", "-", "-", "-", "-", "-", "-", ":doc:`t02_top_floorplan_place`"
   "t02", "umq_top", "placement, place 1", "10,754", "1,482.7", "-0.146", "-32.7", "-0.010", "-", "-", ":doc:`t02_top_floorplan_place`"
   "t03", "umq_top", "placement, place 4", "10,693", "1,477.9", "+0.027", "0", "-0.010", "-", "-", ":doc:`t02_top_floorplan_place`"
   "f01", "both", "coverage, lines and branches", "-", "-", "-", "-", "-", "-", "-", ":doc:`f01_coverage`"
   "s06", "umq_slice", "clock tree, run 5", "34,543", "4,531.5", "+0.018", "0", "+0.010", "-", "-", ":doc:`s03_slice_route`"
   "s07", "umq_slice", "global route, run 6", "34,773", "4,548.9", "-0.001", "-0.001", "+0.010", "0", "-", ":doc:`s03_slice_route`"
   "s08", "umq_slice", "GDS and sign-off, run 7", "34,773", "4,548.9", "-0.007", "-0.011", "+0.005", "0", "0", ":doc:`s03_slice_route`"
   "s09", "umq_slice", "route repair, run 8 (withdrawn)", "34,773", "4,548.9", "+0.012", "0", "+0.003", "-", "49 opens", ":doc:`s03_slice_route`"
   "t04", "umq_top", "clock tree", "12,357", "-", "+0.015", "0", "+0.009", "-", "-", ":doc:`t04_top_route`"
   "t05", "umq_top", "GDS and sign-off", "12,720", "1,697.0", "+0.023", "0", "+0.003", "0", "0 (router)", ":doc:`t04_top_route`"
   "f02", "both", "gate simulation from random starts", "-", "-", "-", "-", "-", "-", "-", ":doc:`f02_gatesim`"
   "s10", "umq_slice", "global route, run 9 (frozen RTL)", "34,899", "-", "-0.008", "-0.008", "-0.013", "0", "-", ":doc:`s04_slice_rebuild`"
   "s11", "umq_slice", "global route, run 10 (leaf padding)", "34,539", "4,635.9", "+0.018", "0", "+0.010", "0", "-", ":doc:`s04_slice_rebuild`"
   "s12", "umq_slice", "GDS and sign-off, run 10", "34,539", "4,635.9", "+0.001", "0", "+0.002", "0", "0", ":doc:`s04_slice_rebuild`"
   "t06", "umq_top", "GDS and sign-off, run 11 (early LEF)", "12,220", "1,642.3", "+0.024", "0", "-0.005", "0", "-", ":doc:`t06_top_rebuild`"
   "t07", "umq_top", "GDS, run 12", "13,758", "1,753.4", "+0.025", "0", "+0.007", "0", "0 (router)", ":doc:`t06_top_rebuild`"
   "t08", "umq_top", "global route, run 13 (M6 capacitance)", "-", "-", "+0.015", "0", "+0.020", "0", "-", ":doc:`t08_top_slew_ir`"
   "t09", "umq_top", "GDS and sign-off, run 13", "13,756", "1,753.8", "+0.016", "0", "+0.007", "0", "0", ":doc:`t08_top_slew_ir`"
   "c01", "both", "make signoff from an empty build folder, a351850: slice PASS, top OPEN (ir)", "34,539 and 13,756", "4,635.9 and 1,753.8", "+0.001 and +0.016", "0", "+0.002 and +0.007", "0", "0", ":doc:`c01_clean_signoff`"
   "c02", "umq_slice", "GDS and sign-off, routed repair by Vt swaps, 74764c9", "-", "-", "+0.009", "0", "+0.004", "0", "0", ":doc:`c02_closure`"
   "c02", "umq_top", "GDS and sign-off, ba5c1f4: setup, slew and a port buffer missed", "-", "-", "-0.030", "-0.755", "+0.002", "0", "-", ":doc:`c02_closure`"
   "t10", "umq_top", "GDS, run 14 on c02's placement, ea39f88 (setup, slew, port buffer and clock slew met)", "18,526 with fill", "1,832.9", "+0.045", "0", "+0.004", "0", "0 (router)", ":doc:`t10_top_timing`"
   "c03", "umq_slice", "GDS and sign-off from an empty build folder (e680e55, sign-off at fd030a4): hold and slew missed", "33,633", "4,581.2", "+0.005", "0", "-0.010", "0", "0", ":doc:`c03_closure`"
   "c03", "umq_top", "GDS and sign-off (c50d71a): slew and hold on scan_in[5] missed, ir open", "11,851", "1,624.5", "+0.047", "0", "-0.004", "0", "0", ":doc:`c03_closure`"
   "t11", "umq_top", "global route, run 15 on c03's placement (input hold margin)", "19,069 with fill", "-", "+0.035", "0", "-", "-", "-", ":doc:`t11_top_input_hold`"
   "c04", "umq_slice", "make signoff from an empty build folder, 1dac420: setup missed (hold-only pin uncertainty)", "36,340", "4,785.6", "-0.030", "-1.506", "+0.006", "0", "0", ":doc:`c04_closure`"
   "c04", "umq_top", "make signoff, 1dac420: every check but levels passed, ir open", "12,752", "1,692.2", "+0.031", "0", "+0.006", "0", "0", ":doc:`c04_closure`"
   "s13", "umq_slice", "global route, rebuild from c04's placement at 47d18a6 (setup uncertainty at the SRAM pins)", "-", "-", "-0.016", "-0.039", "-", "-", "-", ":doc:`c04_closure`"
   "c05", "umq_slice", "make signoff from an empty build folder, 47d18a6: stopped at the routed repair (resize); repaired by hand, setup and one input hold missed", "-", "4,779.2", "-0.004", "-0.004", "-0.001", "0", "0", ":doc:`c05_slice`"
   "c06", "umq_slice", "make signoff from an empty build folder, 0a8cc22: SIGNOFF PASS", "35,385", "4,716.6", "+0.010", "0", "+0.001", "0", "0", ":doc:`c06_closure`"
   "c06", "umq_top", "make signoff, 0a8cc22: SIGNOFF OPEN (ir, tool); flat setup missed by 22.0 ps on scan_in[1]", "-", "1,695.2", "+0.028", "0", "+0.003", "0", "0", ":doc:`c06_closure`"
   "s14", "umq_slice", "global route, c06's placement, clock tree stage repaired on global route parasitics (not adopted)", "-", "-", "-0.010", "-0.014", "-", "-", "-", ":doc:`c06_closure`"
   "t12", "umq_top", "GDS on c06's slice, long-wire repeaters (b00f67c): flat timing passed", "-", "-", "+0.012 (flow)", "0", "0.000 (flow)", "0", "0", ":doc:`c06_closure`"
   "c07", "umq_slice", "make signoff from an empty build folder, b00f67c: SIGNOFF PASS", "35,385", "4,716.6", "+0.010", "0", "+0.001", "0", "0", ":doc:`c07_closure`"
   "c07", "umq_top", "make signoff, b00f67c: SIGNOFF OPEN (ir, tool only); every own check passed", "13,026", "1,714.4", "+0.008", "0", "+0.008", "0", "0", ":doc:`c07_closure`"
   "e01", "umq_slice", "ECO B on c06's routed slice (d4aa5ab): 105 cells added, 69 removed; routing stalled", "-", "-", "+0.001 (flow)", "-", "-0.024 (flow)", "-", "2,737 (router)", ":doc:`e01_eco_route`"
   "e02", "both", "base rebuilt from an empty build folder (base inputs of b00f67c): slice SIGNOFF PASS, top SIGNOFF OPEN (ir, tool only), own checks passed; figures as c07", "35,385 and 13,026", "4,716.6 and 1,714.4", "+0.010 and +0.008", "0", "+0.001 and +0.008", "0", "0", ":doc:`e02_eco_route`"
   "e02", "umq_slice", "ECO A on the rebuilt slice, kept wires with guides: 99 cells added, 6 removed; routing stalled", "-", "-", "-0.427 (flow, over shorts)", "-", "-0.020 (flow)", "-", "3,873 (router)", ":doc:`e02_eco_route`"
   "e02", "umq_slice", "ECO A, probe with every net routed again (not adopted): 0 router violations; setup missed on ten levels of new logic", "-", "-", "-0.436 (flow)", "-480.0 (flow)", "-0.014 (flow)", "-", "0 (router)", ":doc:`e02_eco_route`"
   "e03", "umq_slice", "ECO A, RTL search rank from the engines' state, comparison with shared patterns, every net routed again: 64 cells added, 9 moved; setup missed on the removal selects", "-", "-", "-0.041 (flow)", "-", "-0.010 (flow)", "-", "0 (router)", ":doc:`e03_eco_closure`"
   "e03", "umq_slice", "ECO A with the removal selects rebuilt: 73 cells added, 19 removed; sign-off timing probe", "-", "-", "+0.012", "0", "-0.013", "-", "0 (router)", ":doc:`e03_eco_closure`"
   "e03", "umq_slice", "ECO B alone on the base: 96 cells added, 60 removed", "-", "-", "+0.012 (flow)", "-", "-0.014 (flow)", "-", "0 (router)", ":doc:`e03_eco_closure`"
   "e03", "umq_slice", "ECO revision (A, then B): SIGNOFF FAIL (slack, electrical, parasitics, power, ir, mutants); 168 cells added, 79 removed", "35,474", "4,728.5", "-0.020", "-0.145", "-0.004", "-", "0", ":doc:`e03_eco_closure`"
   "e03", "umq_top", "ECO revision (B): SIGNOFF FAIL (electrical, parasitics, power, ir, levels); 35 cells added, 20 removed", "-", "1,716.1", "+0.013", "0", "+0.002", "-", "0", ":doc:`e03_eco_closure`"
   "e03", "umq_slice", "ECO revision (A, then B) with the mended stage: SIGNOFF FAIL (slack, electrical, mutants, record); 175 cells added, 79 removed", "35,481", "4,729.0", "-0.002", "-0.005", "+0.000", "-", "0", ":doc:`e03_eco_closure`"
   "e03", "umq_top", "ECO revision (B) with the mended stage: SIGNOFF FAIL (ir, tool; levels, from the slice; record); 41 cells added, 20 removed", "-", "1,716.9", "+0.014", "0", "+0.008", "-", "0", ":doc:`e03_eco_closure`"
   "e04", "umq_slice", "ECO revision (A, then B), stage with its own global route and repair: SIGNOFF OPEN (hold, mutants); 185 cells added or moved", "-", "4,730.7", "+0.010", "0", "-0.002", "0", "0", ":doc:`e04_eco_grt`"
   "e04", "umq_top", "ECO revision (B): SIGNOFF OPEN (ir, tool; levels); 43 cells added", "-", "1,717.3", "met", "0", "met", "0", "0", ":doc:`e04_eco_grt`"
   "e05", "umq_slice", "ECO revision (A, then B), routed repair with RVT hold swaps (11 cells): SIGNOFF PASS; 185 cells added, 5 moved", "-", "4,730.7", "+0.010", "0", "+0.001", "0", "0", ":doc:`e05_hold_vt`"
   "e05", "umq_top", "ECO revision (B), on the e05 slice: SIGNOFF OPEN (ir, tool); 43 cells added", "-", "-", "met", "0", "met", "0", "0", ":doc:`e05_hold_vt`"
   "r01", "both", "release rehearsal from an empty build folder (149dbec, then two make fixes): base as c07 (slice PASS, top OPEN on tool rows, own checks pass); ECO revision as e04 (OPEN, hold)", "-", "4,716.6", "+0.010", "0", "+0.001", "-", "0", ":doc:`r01_release_rehearsal`"
   "r02", "both", "release 1.0: make signoff from an empty build folder on e01e504, 3 h 45 min: base and ECO slices PASS, base and ECO tops OPEN on the two tool drop rows only, every own check passes", "-", "4,716.6 and 4,730.7", "+0.010", "0", "+0.001", "-", "0", ":doc:`r02_release_1_0`"
   "e06", "umq_slice", "router probes on r02's routed slice with its wires kept: 228 markers, 222 of them the clock rule's spacing; two scan enable pins stop the router", "-", "-", "-", "-", "-", "-", "228", ":doc:`e06_eco_markers`"
   "e07", "umq_slice", "ECO A with the base's wires kept: 74 cells added, 150 signal nets routed again, 2 leaves stitched, clock wires kept; no sign-off run", "-", "-", "+0.011 (flow)", "-", "-", "0", "0", ":doc:`e07_eco_kept_wires`"
   "e07", "umq_top", "ECO B with the base's wires kept: 41 cells added, 150 nets routed again (sign-off frozen check), clock wires kept", "-", "-", "+0.016 (flow)", "-", "-", "0", "0", ":doc:`e07_eco_kept_wires`"
   "m01", "both", "mutants by the top-level bench alone with new slice 0 cases: slice 83.3% on both revisions, ECO top control 100%", "-", "-", "-", "-", "-", "-", "-", ":doc:`m01_mutants`"
   "r03", "both", "the short core reset fix laid out again (make signoff on aa757d2, stopped in ECO B after A): base slice FAIL on slew at FF (325.8 ps against 320), base top FAIL on setup (-9.7 ps, resp_ready into the response port register); ECO A routed with 0 violations", "-", "4,836.5 and 1,717.9", "-0.010", "-0.104", "+0.001", "0", "0", ":doc:`r03_reset_rebuild`"
   "p01", "umq_slice", "probe from placement on r03: loads split 24 to a driver in the placement repair; electrical and slack checks only, both pass (slew 317.8 ps at SS)", "-", "-", "+0.006", "0", "+0.007", "-", "-", ":doc:`r03_reset_rebuild`"
   "p02", "umq_top", "probe from r03's placed top: resp_ready's load tree rebuilt, hold repair in calls; the flow's routed repair read (no sign-off check ran)", "-", "-", "+0.024", "0", "-", "-", "0 (router)", ":doc:`p02_top_load_tree`"
   "r04", "both", "make signoff in two parts (8ba068c, then 0baf761 with all three port load trees rebuilt): base slice SIGNOFF PASS, base top SIGNOFF OPEN on the two tool drop rows (after the stale setup row went, d10d7f1); ECO A routed with 0 violations, ECO B after A stopped at 10 markers on kept clock wires", "110,552 at synthesis", "4,893.1 and 1,701.1", "+0.006", "0", "+0.004", "0", "0", ":doc:`r04_reset_signoff`"
   "p03", "umq_slice", "probe of ECO B after A on r04's ECO A: new cells kept off kept clock wires, router calls cut at 16 passes; stopped with 1 marker (a rerouted net at a new cell's input pin under a clock wire, found in p04)", "-", "-", "-", "-", "-", "-", "1 (router)", ":doc:`p03_eco_clock_wires`"
   "p04", "umq_slice", "router calls on p03's last database: the clock leaf routed again clears the marker (not adopted, clock wires are kept), 33 signal nets around it do not; the placement guard then also moves new cells with M1 pins under clock wires", "-", "-", "-", "-", "-", "-", "0 and 1 (router)", ":doc:`p04_eco_pin_access`"
   "r05", "both", "ECO part of make signoff on r04's build (028697a, then 4dba785 with the stitch call that keeps the leaves in view): ECO slice SIGNOFF PASS, ECO top SIGNOFF OPEN on the two tool drop rows; ECO proofs, own checks and hand-off pass", "111,894 at synthesis", "4,909.7 and 1,702.9", "+0.005", "0", "+0.004", "0", "0", ":doc:`r05_eco_revision`"
   "r06", "both", "make signoff at 15e2158 from an empty build folder: every routed database equal to r04's and r05's; base and ECO slice SIGNOFF PASS, base and ECO top SIGNOFF OPEN on the two tool drop rows; own checks pass", "110,552 and 111,894 at synthesis", "4,893.1 and 1,701.1", "+0.006", "0", "+0.004", "0", "0", ":doc:`r06_one_commit`"
