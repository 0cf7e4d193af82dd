run,stage,lanes,cells,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
place_plain_gp_lanes4,detailed placement,4,160916,21342.6,62,-959.3,-2650398.1,-63984.3,,,global_placement.rst
place_timing_gp_lanes4,detailed placement,4,167469,20503.8,60,-532.2,-1515729.5,-3.6,,,global_placement.rst
place_lanes3,detailed placement,3,102858,14617.7,57,-316.3,-51205.6,-0.8,,,lanes3_placement.rst
place_abc_default,detailed placement,3,102324,14611.4,57,-176.3,-30076.5,-10.2,,,synthesis_script.rst
place_abc_dch_nf,detailed placement,3,96911,14339.2,58,-175.4,-6467.4,-6.0,,,synthesis_script.rst
place_abc_dch_nf_repair,placement with setup repair,3,96934,,58,-3.1,-15.5,,,,synthesis_script.rst
cts_tree_stage6,clock tree before repair,3,104056,15053.5,,-339.6,-77895.7,-139.2,,,cts.rst
place_final,placement with setup repair,3,96211,14303.9,58,6.3,0.0,-6.9,,,place_final.rst
cts_stage6,clock tree with setup and hold repair,3,121219,16308.3,62,-204.7,-14485.8,2.3,,,cts.rst
cts_split_roots,clock tree with setup and hold repair,3,,,61,-24.2,-180.3,7.2,,,cts.rst
route_first_grt,global route with setup and hold repair,3,106154,,61,-42.6,-995.6,0.4,0,,route.rst
route_first,detailed route,3,106154,,61,,,,0,0,route.rst
signoff_first,final layout with sign-off,3,106154,15257.8,61,-173.6,-13950.0,-11.1,0,0,signoff_first.rst
eco_first,ECO with full reroute,3,106524,,61,-139.0,-5176.6,-42.7,0,0,eco.rst
signoff_clean_place,placement with setup repair,3,96263,14306.6,58,2.5,0.0,-30.0,,,signoff_clean.rst
signoff_clean_cts,clock tree with setup and hold repair,3,,,61,-39.6,-325.6,7.2,,,signoff_clean.rst
signoff_clean_grt,global route with setup and hold repair,3,108339,,61,-169.9,-556.1,1.3,0,,signoff_clean.rst
signoff_clean_route,detailed route extracted,3,108339,,61,-126.3,-5346.5,-3.5,0,0,signoff_clean.rst
signoff_clean_eco,ECO with full reroute,3,108522,,61,-120.9,-6908.7,-52.2,0,0,signoff_clean.rst
signoff_clean,final layout with sign-off,3,108522,15448.0,61,-120.9,-6931.0,-53.9,0,0,signoff_clean.rst
eco_incremental,incremental ECO on signoff_clean's routed layout,3,108459,,61,-97.4,-2085.4,5.5,0,0,eco_incremental.rst
cts_skew_final,clock tree trial (gates split at 20 um),3,,,,-26.4,-297.8,7.1,,,cts_skew.rst
cts_skew_count_split,clock tree trial (gates split by count),3,,,60,-25.6,-207.4,7.8,,,cts_skew.rst
signoff_copies_grt,global route after repair,3,108202,,62,-20.2,-24.0,-0.4,0,,signoff_copies.rst
signoff_copies_route,detailed route extracted,3,108202,,62,-77.4,-3332.2,-10.3,0,0,signoff_copies.rst
signoff_copies_eco,incremental ECO,3,108320,,62,-27.0,-232.7,-2.5,0,0,signoff_copies.rst
signoff_copies,final layout with sign-off,3,108320,15602.0,62,-27.0,-232.7,-36.8,0,0,signoff_copies.rst
cts_span_t1,clock tree trial (calibrated RC),3,,,,-50.9,-504.8,6.5,,,cts_span.rst
cts_span_t3,clock tree trial (gates split at 45 um),3,,,61,-93.9,-954.6,5.6,,,cts_span.rst
cts_span_t4,clock tree trial (45 um split without clustering),3,,,61,-41.9,-332.9,5.0,,,cts_span.rst
signoff_trim_place,placement with setup repair,3,95167,14358.0,58,2.7,0.0,-29.7,,,signoff_trim.rst
signoff_trim_cts,clock tree with setup and hold repair,3,,,61,-198.6,-4975.1,0.3,,,signoff_trim.rst
signoff_trim_grt,global route after repair,3,107365,,62,-36.7,-349.7,-35.0,0,,signoff_trim.rst
signoff_trim_route,detailed route extracted,3,,,62,-59.4,-1088.9,-30.5,0,0,signoff_trim.rst
signoff_trim_eco,incremental ECO,3,107486,,62,-26.2,-88.4,3.6,0,0,signoff_trim.rst
signoff_trim,final layout with sign-off,3,107486,15533.2,62,-26.2,-77.3,-9.5,0,0,signoff_trim.rst
signoff_eco2_nocopy_1,ECO first round without clock driver copies (variant),3,,,62,-10.3,-10.3,-0.6,0,0,signoff_eco2.rst
signoff_eco2_nocopy_2,ECO second round without clock driver copies (variant),3,,,62,8.4,0.0,-0.6,0,0,signoff_eco2.rst
signoff_eco2_eco1,ECO first round on signoff_trim's routed layout,3,107646,,62,-10.2,-10.2,0.8,0,0,signoff_eco2.rst
signoff_eco2_eco2,ECO second round,3,107682,,62,9.8,0.0,3.5,0,0,signoff_eco2.rst
signoff_eco2,final layout with sign-off,3,107682,15549.8,62,9.8,0.0,5.7,0,0,signoff_eco2.rst
clean_rebuild_place,placement with setup repair (clean checkout of c36180e),3,95087,14357.8,58,3.0,0.0,-29.7,,,clean_rebuild.rst
clean_rebuild_cts,clock tree with setup and hold repair,3,,,61,-130.9,-1346.1,0.8,,,clean_rebuild.rst
clean_rebuild_grt,global route after repair (estimate of one net from stale guides),3,106863,,62,-178.8,-276.3,2.7,0,,clean_rebuild.rst
clean_rebuild_route,detailed route extracted,3,,,62,-61.7,-735.9,-5.3,0,0,clean_rebuild.rst
clean_rebuild_eco,ECO first round (three attempts),3,,,62,8.4,0.0,4.3,0,0,clean_rebuild.rst
clean_rebuild_eco2,ECO second round,3,107059,,62,11.7,0.0,4.3,0,0,clean_rebuild.rst
clean_rebuild,final layout with sign-off (SIGNOFF FAIL: clocks port skew and record),3,107059,15497.4,62,11.7,0.0,4.1,0,0,clean_rebuild.rst
clean_chain_ends_grt,global route after repair,3,106718,,62,-18.4,-35.9,3.3,0,,clean_chain_ends.rst
clean_chain_ends_route,detailed route extracted,3,,,62,-56.7,-502.6,-2.0,0,0,clean_chain_ends.rst
clean_chain_ends_eco,ECO first round,3,,,62,10.8,0.0,2.0,0,0,clean_chain_ends.rst
clean_chain_ends_eco2,ECO second round,3,106855,,62,10.8,0.0,2.0,0,0,clean_chain_ends.rst
clean_chain_ends,final layout with sign-off (SIGNOFF PASS),3,106855,15493.1,62,13.2,0.0,3.8,0,0,clean_chain_ends.rst
release_check,final layout with sign-off (SIGNOFF PASS),3,107322,,62,13.1,0.0,0.8,0,0,release_check.rst
flow_repeat_a,global route after repair,3,,,62,-18.4,-36.6,3.3,0,,flow_repeat.rst
flow_repeat_b,global route after repair,3,,,62,-15.3,-33.6,2.6,0,,flow_repeat.rst
gate_roots_entry,clock tree after repair,3,,,,-358.8,-13492.3,3.9,,,gate_roots.rst
gate_roots_centre,clock tree after repair,3,,,61,-135.4,-1679.7,3.0,,,gate_roots.rst
gate_roots,clock tree after repair,3,,,58,0.4,0.0,5.6,,,gate_roots.rst
eco_rounds,ECO first round,3,106933,,62,14.7,0.0,2.0,0,0,eco_rounds.rst
release_build_tree_450,clock tree after repair,3,,,,-104.7,-1078.0,-150.4,,,release_build.rst
release_build_tree_units,clock tree after repair,3,,,59,-43.1,-543.3,-147.8,,,release_build.rst
release_build_tree,clock tree after repair,3,,,58,-28.0,-143.0,9.4,,,release_build.rst
release_build_grt,global route after repair,3,100182,,,-3.1,-3.1,13.2,0,,release_build.rst
release_build_route,detailed route extracted,3,,,,-64.3,-137.2,6.6,0,0,release_build.rst
release_build_eco,ECO first round (rejected),3,100341,,,-28.6,-34.4,-3.2,0,0,release_build.rst
release_build_eco2,ECO second round (rejected before routing; stage failed),3,,,,-28.6,-34.4,-3.2,,,release_build.rst
eco_estimate,ECO round 1 replayed on release_build's routed layout (rejected),3,,,,2.7,0.0,-1.6,0,0,eco_estimate.rst
release_build2_tree,clock tree after repair,3,,,58,-28.0,-143.0,9.4,,,release_build2.rst
release_build2_grt,global route after repair,3,100182,,,-3.1,-3.1,13.2,0,,release_build2.rst
release_build2_route,detailed route extracted,3,,,,-64.3,-137.2,6.6,0,0,release_build2.rst
release_build2_eco_ad89bb7,ECO round 2 at commit ad89bb7 (margins met; clock pins over 60 ps at TT),3,100328,14382.6,58.4,14.8,0.0,6.6,0,0,release_build2.rst
release_build2_eco_25b5f34,ECO round 2 at commit 25b5f34 (under the closing setup margin),3,100388,,,7.4,0.0,8.0,0,0,release_build2.rst
release_build2_eco,ECO round 3 at commit d319be8 (margins met),3,100392,,,14.9,0.0,9.0,0,0,release_build2.rst
release_build2,final layout with sign-off (SIGNOFF PASS),3,100392,14388,58.4,15.8,0.0,7.4,0,0,release_build2.rst
release_rebuild,final layout with sign-off (SIGNOFF PASS; one make from an empty build folder; equal to release_build2; build lost before --release),3,100392,14388,58.4,15.8,0.0,7.4,0,0,release_rebuild.rst
release_rebuild2,final layout with sign-off (SIGNOFF PASS; one make from an empty build folder; --release SIGNOFF PASS),3,100392,14388,58.4,15.8,0.0,7.4,0,0,release_rebuild.rst
release13_build,release 1.3 ECO final layout with sign-off (SIGNOFF PASS under huambo_rbf-ctx_clear; --release SIGNOFF PASS; not one clean make),3,100473,14396,58.5,15.6,0.0,7.6,0,0,ctx_clear_eco.rst
lanes_resign,final layout with sign-off on the mended RTL (SIGNOFF PASS; one make signoff-1.2 from an empty build folder; databases equal to release_rebuild2; release 1.3 make signoff on the same build SIGNOFF PASS),3,100392,14388,58.4,15.8,0.0,7.4,0,0,lanes_resign.rst
