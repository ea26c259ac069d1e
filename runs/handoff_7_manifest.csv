file,level,source,database,run,commit,bytes,sha256
twc_lane/twc_lane.lef,twc_lane,build/twc_lane/twc_lane.lef,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,61644,7c1e03f26e19026e58ee1152d727408fd5ff906f0f04a753cf5fd17b38f045eb
twc_lane/twc_lane_slow.lib,twc_lane,build/twc_lane/twc_lane_slow.lib,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,276698,74f89a064b3de12c75fdcc5a49b222932f1a020b67ca7e732592e98e6acb4f97
twc_lane/twc_lane_typ.lib,twc_lane,build/twc_lane/twc_lane_typ.lib,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,276701,19f5b02bce71db9dda657eb7499e7d35650a5e10822673887fa05c6ced9b6e31
twc_lane/twc_lane_fast.lib,twc_lane,build/twc_lane/twc_lane_fast.lib,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,276706,e049aa5edf9ab1edf06dbda4a69e38c255571a0700838a898669c63687578cc8
twc_lane/twc_lane.gds,twc_lane,build/twc_lane/final.gds,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,39734066,f262f8068080389773e4cbfced3831ae411312e07a92fddae572cbca64cb0ec3
twc_lane/twc_lane.v,twc_lane,build/twc_lane/final.v,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,8040850,a3ccc4843f2cf12c65bcbb1721c10c263eefd4abb510ebcf708603b663979615
twc_lane/twc_lane_slow.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,31437093,7205bc6a09377a32ed7d7ed3ca98566d714dcf87aff23d89bdb08146915c754a
twc_lane/twc_lane_typ.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,31442978,0341acc81c3a6c0c9bc4960ac30dcb8aeadaa919c59236806737664066c3200d
twc_lane/twc_lane_fast.spef,twc_lane,flow/handoff/level_parasitics.tcl,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,31457345,f2866dfb5188849364eea55bd842f81871d1a1009ad8e658442aee44aec320c2
twc_lane/twc_lane.func.sdc,twc_lane,flow/handoff/mode_sdc.tcl,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,159061,a36e48b08d64be938abef023e49cb280646059c6351cd731cc69f2e4e23108e5
twc_lane/twc_lane.shift.sdc,twc_lane,flow/handoff/mode_sdc.tcl,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,162707,dd77fd4328ad5a7fa7c7459979c541b16d1e16a97ebd1dab94cbe2d513d1058a
twc_lane/twc_lane_port_budgets.csv,twc_lane,flow/handoff/port_budgets.py,build/twc_lane/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,13519,f9a0afdf409c2f2b132c5a77730b5fc18a30e06a55c7c77005357c40990cfef0
twc_top/twc_top.gds,twc_top,build/twc_top/final.gds,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,52471948,f05581fea8e3eb88d2edb070edb4ba8da2d70d6b542a702853dd6cfb86147a6a
twc_top/twc_top.v,twc_top,build/twc_top/final.v,,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,664247,f1a2cd9c635ba325854ed505c53cfc95dcb62044312ed8e2a05f7a18533a563d
twc_top/twc_top.lef,twc_top,flow/handoff/top_abstract.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,55953,fc829b7d7b48afde75367c93806a035933ff800a77660048f4554e619644b4ab
twc_top/twc_top_slow.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,201885,85b578ed759190b10a0f2b61cdf87913a1e3831c4a4aec33c2db2c672f8d0c75
twc_top/twc_top_typ.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,201883,289d49c4a87d137716bd745947dea6827e91d00848855c858738d876e69c6298
twc_top/twc_top_fast.lib,twc_top,flow/handoff/top_timing_view.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,201885,d15ad0ffe76fb284e110d9da0b77e57c17672548d6898be78d95eeb31e75bb51
twc_top/twc_top_slow.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,6434460,11a9ef6112f369c54c91ef5c5aa759761bfab262cbe98a45e40c32da46a9783f
twc_top/twc_top_typ.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,6436035,594ce75ba8240409f794ac3cfd2936310c5f3d5f834d6709db7d1f6f0923c83d
twc_top/twc_top_fast.spef,twc_top,flow/handoff/level_parasitics.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,6438731,67ce03dd88aa28874e26a3aba1410a708774b50b8cf1491dea89d24c4a73861d
twc_top/twc_top.func.sdc,twc_top,flow/handoff/mode_sdc.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,108864,c45d2a041558049bb68f7f9fd2542dab14574931bb841b67032a4c6788be9cd8
twc_top/twc_top.shift.sdc,twc_top,flow/handoff/mode_sdc.tcl,build/twc_top/final.odb,release_1_1_3,f7fb33da3ee000c3c66057c0f880b0c584be2dea,111552,9f89f47db7969ce8930d40d868e94c698c5cca408b2667641ce01b3405fdc778
