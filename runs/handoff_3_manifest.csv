# build/handoff/MANIFEST.csv (written by flow/handoff/manifest.py) of 'make handoff HANDOFF_RUN=release_1'
# in 'make release' at commit 0e03028. Run handoff_3.
file,level,source,database,run,commit,bytes,sha256
twc_lane/twc_lane.lef,twc_lane,build/twc_lane/twc_lane.lef,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,61644,7c1e03f26e19026e58ee1152d727408fd5ff906f0f04a753cf5fd17b38f045eb
twc_lane/twc_lane_slow.lib,twc_lane,build/twc_lane/twc_lane_slow.lib,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,276697,a4778114df17022e1c42bd92f5ec8d171a171e1230435120a35b4b0ecd5b1f30
twc_lane/twc_lane_typ.lib,twc_lane,build/twc_lane/twc_lane_typ.lib,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,276679,1a1061a0817fd394b18050fa1b0955f6939100a08bf88415f52bf433e3bc51cc
twc_lane/twc_lane_fast.lib,twc_lane,build/twc_lane/twc_lane_fast.lib,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,276665,82f900f3b8bf54e93e58cc1f71fc2273caae35be3d4447934d40fadc7b95b945
twc_lane/twc_lane.gds,twc_lane,build/twc_lane/final.gds,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,40389702,3148be4f9b46dc6e56353e31be7d2e60c06ade36191e63eba1a6ca83c8c745f8
twc_lane/twc_lane.v,twc_lane,build/twc_lane/final.v,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,7767903,8e20cfff04df7960dc7c33050a2f85b84c66c977dd1c71bda7e09e2b9ad7fd0d
twc_lane/twc_lane_slow.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,32994167,b4c3b563e93c0cc41d4044f0a4eede8b3bce1989eef741c5b095ad9f1fea0ac9
twc_lane/twc_lane_typ.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,33001274,f18cbe12b7e4a0ea2328ddb3bd2a070fed5677c0607aed40940379e9cb03f0d3
twc_lane/twc_lane_fast.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,33018479,cbbe4d67f5ae375eddf84a864dbc55dae45b51a51c4b9bef5d95df742517dcb3
twc_lane/twc_lane.func.sdc,twc_lane,flow/handoff/mode_sdc.tcl,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,155761,84a4b27744f62b0c046e1a335dc06dc53de8c0cf62818924681e3c2bf8fd4b6c
twc_lane/twc_lane.shift.sdc,twc_lane,flow/handoff/mode_sdc.tcl,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,159112,91854d271e19514361c0776f49ec0c1ad461ff516e24378475a6252f0d7b4ed3
twc_lane/twc_lane_port_budgets.csv,twc_lane,flow/handoff/port_budgets.py,build/twc_lane/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,13441,32106ac47db47abccb62a6b805764462fc33ad1b357604373c92e6ca6a4bfac2
twc_top/twc_top.gds,twc_top,build/twc_top/final.gds,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,53023042,e07186edd162c533c8d6146a6918bcd9e4c9e73a3b6c4a1c7f8d1263897ce98d
twc_top/twc_top.v,twc_top,build/twc_top/final.v,,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,652783,0b2d03e78a7f02008164bcad394e6eac66ba97f91be9c1ba99875adcc838789b
twc_top/twc_top.lef,twc_top,flow/handoff/top_abstract.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,55953,fc829b7d7b48afde75367c93806a035933ff800a77660048f4554e619644b4ab
twc_top/twc_top_slow.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,201884,9cf840e8dc380a0c77de6de5d651c2d4eff245a176cd7847e873dc6783e76d48
twc_top/twc_top_typ.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,201883,5fcea73946122f1799c45140003ae204a11925443629c6898675165665293dd4
twc_top/twc_top_fast.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,201885,10f37ab699f012351559767df58312c7f4fbc8200b1618262fceb91c6cf6b245
twc_top/twc_top_slow.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,6307889,f55581879a48eb408184c0ebf065e81294558ef663466c2a413a6a4a5af650f5
twc_top/twc_top_typ.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,6309510,25bb691152f9cc31f9b94358a54401ad3db862e9a515fdc0b9a91fc6078857bf
twc_top/twc_top_fast.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,6312185,c94029a270648caff6f137d70ee9389fc4768b3803a63337b36462cad0d477df
twc_top/twc_top.func.sdc,twc_top,flow/handoff/mode_sdc.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,109856,048cde2dcfb07e5443f96c7592448f6862ec48e30691e8b04b384823af648fdd
twc_top/twc_top.shift.sdc,twc_top,flow/handoff/mode_sdc.tcl,build/twc_top/final.odb,release_1,0e03028fbf7eedc1c056209263cc3774ad6254a5,112276,4167c01b4da59746019d85889a2fcaed63409181cf1fe6cfb3caf7ff80c4d49f
