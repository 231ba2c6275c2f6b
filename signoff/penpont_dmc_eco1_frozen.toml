# written by scripts/eco_frozen.py from build/eco1/final/cells.txt; make eco1-frozen renews it
[frozen]
start = "build/final/penpont_dmc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new flip-flops of the clock tree: 3
  "u_cmd_path.u_retry.replay_window[0]$_DFF_P_",
  "u_cmd_path.u_retry.replay_window[1]$_DFF_P_",
  "u_cmd_path.u_retry.replay_window[2]$_DFF_P_",
  # gates that drive nothing after the patch: 870
  "_39667_",
  "_41827_",
  "_41887_",
  "_41923_",
  "_41924_",
  "_41925_",
  "_41926_",
  "_41927_",
  "_42231_",
  "_42233_",
  "_42283_",
  "_42296_",
  "_42297_",
  "_42298_",
  "_42299_",
  "_42311_",
  "_42316_",
  "_42317_",
  "_42318_",
  "_42319_",
  "_42324_",
  "_42325_",
  "_42338_",
  "_42339_",
  "_42340_",
  "_42341_",
  "_42342_",
  "_42354_",
  "_42359_",
  "_42360_",
  "_42361_",
  "_42362_",
  "_42366_",
  "_42378_",
  "_42379_",
  "_42380_",
  "_42381_",
  "_42382_",
  "_42383_",
  "_42397_",
  "_42398_",
  "_42399_",
  "_42400_",
  "_42401_",
  "_42402_",
  "_42412_",
  "_42416_",
  "_42417_",
  "_42418_",
  "_42419_",
  "_42431_",
  "_42434_",
  "_42435_",
  "_42436_",
  "_42437_",
  "_42453_",
  "_42454_",
  "_42455_",
  "_42456_",
  "_42457_",
  "_42458_",
  "_42459_",
  "_42470_",
  "_42471_",
  "_42472_",
  "_42473_",
  "_42474_",
  "_42475_",
  "_42487_",
  "_42488_",
  "_42489_",
  "_42490_",
  "_42491_",
  "_42492_",
  "_42504_",
  "_42508_",
  "_42509_",
  "_42510_",
  "_42511_",
  "_42527_",
  "_42528_",
  "_42529_",
  "_42530_",
  "_42531_",
  "_42532_",
  "_42546_",
  "_42550_",
  "_42551_",
  "_42552_",
  "_42553_",
  "_42567_",
  "_42569_",
  "_42570_",
  "_42571_",
  "_42572_",
  "_42573_",
  "_42583_",
  "_42605_",
  "_42610_",
  "_42611_",
  "_42612_",
  "_42613_",
  "_42624_",
  "_42628_",
  "_42629_",
  "_42630_",
  "_42631_",
  "_42641_",
  "_42645_",
  "_42646_",
  "_42647_",
  "_42648_",
  "_42658_",
  "_42662_",
  "_42663_",
  "_42664_",
  "_42665_",
  "_42678_",
  "_42679_",
  "_42681_",
  "_42698_",
  "_42699_",
  "_42700_",
  "_42701_",
  "_42702_",
  "_42712_",
  "_42716_",
  "_42717_",
  "_42718_",
  "_42719_",
  "_42731_",
  "_42735_",
  "_42736_",
  "_42737_",
  "_42738_",
  "_42751_",
  "_42752_",
  "_42753_",
  "_42754_",
  "_42755_",
  "_42765_",
  "_42769_",
  "_42770_",
  "_42771_",
  "_42772_",
  "_42783_",
  "_42787_",
  "_42788_",
  "_42789_",
  "_42790_",
  "_42791_",
  "_42792_",
  "_42802_",
  "_42806_",
  "_42807_",
  "_42808_",
  "_42809_",
  "_42813_",
  "_42824_",
  "_42825_",
  "_42826_",
  "_42827_",
  "_42828_",
  "_42841_",
  "_42842_",
  "_42843_",
  "_42844_",
  "_42845_",
  "_42846_",
  "_42858_",
  "_42862_",
  "_42863_",
  "_42864_",
  "_42865_",
  "_42875_",
  "_42879_",
  "_42880_",
  "_42881_",
  "_42882_",
  "_43616_",
  "_43617_",
  "_43626_",
  "_43628_",
  "_43965_",
  "_43974_",
  "_43975_",
  "_43976_",
  "_44036_",
  "_44037_",
  "_44038_",
  "_44053_",
  "_44054_",
  "_44068_",
  "_44069_",
  "_44070_",
  "_44084_",
  "_44085_",
  "_44099_",
  "_44100_",
  "_44117_",
  "_44132_",
  "_44133_",
  "_44148_",
  "_44149_",
  "_44164_",
  "_44165_",
  "_44333_",
  "_44338_",
  "_44346_",
  "_44347_",
  "_44348_",
  "_44349_",
  "_44350_",
  "_44355_",
  "_44356_",
  "_44362_",
  "_44369_",
  "_44370_",
  "_44373_",
  "_44374_",
  "_44376_",
  "_44377_",
  "_44378_",
  "_44380_",
  "_44383_",
  "_44384_",
  "_44386_",
  "_44388_",
  "_44389_",
  "_44390_",
  "_44391_",
  "_44392_",
  "_44393_",
  "_44396_",
  "_44397_",
  "_44398_",
  "_44399_",
  "_44400_",
  "_44401_",
  "_44402_",
  "_44403_",
  "_44404_",
  "_44405_",
  "_44406_",
  "_44407_",
  "_44408_",
  "_44409_",
  "_44410_",
  "_44411_",
  "_44412_",
  "_44413_",
  "_44434_",
  "_44435_",
  "_44437_",
  "_44439_",
  "_44440_",
  "_44441_",
  "_44442_",
  "_44443_",
  "_44444_",
  "_44445_",
  "_44446_",
  "_44447_",
  "_44451_",
  "_44453_",
  "_44454_",
  "_44501_",
  "_44503_",
  "_44505_",
  "_44507_",
  "_44508_",
  "_44509_",
  "_44510_",
  "_44511_",
  "_44512_",
  "_44513_",
  "_44514_",
  "_44515_",
  "_44516_",
  "_44517_",
  "_44518_",
  "_44520_",
  "_44521_",
  "_44547_",
  "_44548_",
  "_44572_",
  "_44573_",
  "_44574_",
  "_44575_",
  "_44577_",
  "_44579_",
  "_44580_",
  "_44581_",
  "_44582_",
  "_44583_",
  "_44584_",
  "_44587_",
  "_44588_",
  "_44589_",
  "_44590_",
  "_44591_",
  "_44617_",
  "_44619_",
  "_44623_",
  "_44625_",
  "_44626_",
  "_44628_",
  "_44629_",
  "_44630_",
  "_44631_",
  "_44632_",
  "_44633_",
  "_44634_",
  "_44635_",
  "_44636_",
  "_44637_",
  "_44638_",
  "_44660_",
  "_44663_",
  "_44664_",
  "_44666_",
  "_44668_",
  "_44669_",
  "_44670_",
  "_44671_",
  "_44672_",
  "_44673_",
  "_44674_",
  "_44675_",
  "_44676_",
  "_44679_",
  "_44680_",
  "_44704_",
  "_44706_",
  "_44708_",
  "_44709_",
  "_44710_",
  "_44711_",
  "_44712_",
  "_44713_",
  "_44714_",
  "_44715_",
  "_44716_",
  "_44717_",
  "_44720_",
  "_44721_",
  "_44722_",
  "_44723_",
  "_44724_",
  "_44726_",
  "_44728_",
  "_44730_",
  "_44731_",
  "_44732_",
  "_44733_",
  "_44734_",
  "_44735_",
  "_44736_",
  "_44737_",
  "_44738_",
  "_44739_",
  "_44740_",
  "_44769_",
  "_44770_",
  "_44771_",
  "_44816_",
  "_44817_",
  "_44821_",
  "_44822_",
  "_44824_",
  "_44825_",
  "_44826_",
  "_44827_",
  "_44828_",
  "_44829_",
  "_44830_",
  "_44831_",
  "_44832_",
  "_44833_",
  "_44834_",
  "_44836_",
  "_44837_",
  "_44838_",
  "_44839_",
  "_44840_",
  "_44859_",
  "_44860_",
  "_44862_",
  "_44864_",
  "_44866_",
  "_44867_",
  "_44868_",
  "_44869_",
  "_44870_",
  "_44874_",
  "_44875_",
  "_44876_",
  "_44877_",
  "_44878_",
  "_44879_",
  "_44880_",
  "_44881_",
  "_44883_",
  "_44884_",
  "_44885_",
  "_44916_",
  "_44918_",
  "_44920_",
  "_44921_",
  "_44922_",
  "_44923_",
  "_44924_",
  "_44925_",
  "_44926_",
  "_44927_",
  "_44928_",
  "_44930_",
  "_44931_",
  "_44934_",
  "_44936_",
  "_44980_",
  "_44981_",
  "_44982_",
  "_45014_",
  "_45015_",
  "_45030_",
  "_45031_",
  "_45074_",
  "_45075_",
  "_45104_",
  "_45106_",
  "_45107_",
  "_45108_",
  "_45109_",
  "_45111_",
  "_45113_",
  "_45114_",
  "_45115_",
  "_45116_",
  "_45117_",
  "_45118_",
  "_45119_",
  "_45120_",
  "_45122_",
  "_45123_",
  "_45124_",
  "_45159_",
  "_45174_",
  "_45175_",
  "_45191_",
  "_45192_",
  "_45208_",
  "_45209_",
  "_45214_",
  "_45219_",
  "_45224_",
  "_45225_",
  "_45239_",
  "_45240_",
  "_45241_",
  "_45251_",
  "_45256_",
  "_45257_",
  "_45258_",
  "_45268_",
  "_45273_",
  "_45274_",
  "_45289_",
  "_45290_",
  "_45305_",
  "_45306_",
  "_45395_",
  "_45967_",
  "_45969_",
  "_45970_",
  "_45984_",
  "_45994_",
  "_46000_",
  "_46005_",
  "_55330_",
  "_55331_",
  "_55333_",
  "_59578_",
  "_59579_",
  "_59580_",
  "_59581_",
  "_59582_",
  "_60164_",
  "_60165_",
  "_60170_",
  "_60328_",
  "_60329_",
  "_60330_",
  "_60333_",
  "_60335_",
  "_60336_",
  "_60339_",
  "_60340_",
  "_60341_",
  "_60344_",
  "_60345_",
  "_60346_",
  "_60351_",
  "_60354_",
  "_60367_",
  "_60374_",
  "_60376_",
  "_60377_",
  "_60378_",
  "_60382_",
  "_60386_",
  "_60387_",
  "_60391_",
  "_60394_",
  "_60395_",
  "_60397_",
  "_60398_",
  "_60402_",
  "_60406_",
  "_60410_",
  "_60412_",
  "_60413_",
  "_62402_",
  "_62792_",
  "_62794_",
  "_62795_",
  "_62796_",
  "_62797_",
  "_62798_",
  "_62799_",
  "_62801_",
  "_62802_",
  "_62803_",
  "_62806_",
  "_62807_",
  "_63069_",
  "_63070_",
  "_63708_",
  "_63709_",
  "_63710_",
  "_63712_",
  "_63713_",
  "_63823_",
  "_63829_",
  "_63830_",
  "_63831_",
  "_63839_",
  "_63846_",
  "_63847_",
  "_63848_",
  "_63857_",
  "_63858_",
  "_63862_",
  "_63863_",
  "_63864_",
  "_63869_",
  "_63870_",
  "_63871_",
  "_63876_",
  "_63877_",
  "_63878_",
  "_63885_",
  "_63886_",
  "_63891_",
  "_63892_",
  "_63898_",
  "_63899_",
  "_63905_",
  "_63906_",
  "_63912_",
  "_63913_",
  "_63914_",
  "_63918_",
  "_63919_",
  "_63920_",
  "_63927_",
  "_63928_",
  "_63934_",
  "_63935_",
  "_63940_",
  "_63941_",
  "_63946_",
  "_63947_",
  "_63948_",
  "_63953_",
  "_63959_",
  "_63960_",
  "_63961_",
  "_63965_",
  "_63966_",
  "_63967_",
  "_63972_",
  "_63973_",
  "_63978_",
  "_63979_",
  "_63984_",
  "_63985_",
  "_63986_",
  "_63991_",
  "_63992_",
  "_63996_",
  "_63997_",
  "_63998_",
  "_64002_",
  "_64003_",
  "_64004_",
  "_64008_",
  "_64009_",
  "_64010_",
  "_64016_",
  "_64017_",
  "_64021_",
  "_64022_",
  "_64023_",
  "_64026_",
  "_64027_",
  "_64028_",
  "_64037_",
  "_64038_",
  "_64043_",
  "_64051_",
  "_64056_",
  "_64057_",
  "_64059_",
  "_64060_",
  "_64062_",
  "_64068_",
  "_64069_",
  "_64070_",
  "_64072_",
  "_64076_",
  "_64077_",
  "_64078_",
  "_64079_",
  "_64080_",
  "_64081_",
  "_64082_",
  "_64083_",
  "_64085_",
  "_64086_",
  "_64087_",
  "_64090_",
  "_64093_",
  "_64095_",
  "_64096_",
  "_64098_",
  "_64101_",
  "_64102_",
  "_64103_",
  "_64104_",
  "_64105_",
  "_64106_",
  "_64109_",
  "_64110_",
  "_64112_",
  "_64113_",
  "_64114_",
  "_64115_",
  "_64116_",
  "_64117_",
  "_64118_",
  "_64120_",
  "_64121_",
  "_64122_",
  "_64123_",
  "_64124_",
  "_64125_",
  "_64126_",
  "_64127_",
  "_64128_",
  "_64129_",
  "_64130_",
  "_64131_",
  "_64132_",
  "_64137_",
  "_64139_",
  "_64141_",
  "_64142_",
  "_64143_",
  "_64144_",
  "_64145_",
  "_64146_",
  "_64147_",
  "_64149_",
  "_64150_",
  "_64151_",
  "_64152_",
  "_64155_",
  "_64157_",
  "_64159_",
  "_64161_",
  "_64163_",
  "_64165_",
  "_64167_",
  "_64169_",
  "_64171_",
  "_64173_",
  "_64175_",
  "_64177_",
  "_64179_",
  "_64180_",
  "_64182_",
  "_64183_",
  "_64185_",
  "_64187_",
  "_64189_",
  "_64192_",
  "_64194_",
  "_64196_",
  "_64198_",
  "_64200_",
  "_64202_",
  "_64204_",
  "_64206_",
  "_64208_",
  "_64209_",
  "_64211_",
  "_64213_",
  "_64215_",
  "_64217_",
  "_64219_",
  "_64222_",
  "rebuffer2346",
  "rebuffer2347",
  "rebuffer2389",
  "rebuffer2397",
  "rebuffer2410",
  "rebuffer3034",
  "rebuffer3139",
  "rebuffer3140",
  "rebuffer3202",
  "rebuffer3220",
  "rebuffer3225",
  "rebuffer3253",
  "rebuffer3258",
  "rebuffer4137",
  "rebuffer5765",
  "rebuffer5800",
  "rebuffer5847",
  "rebuffer5859",
  "rebuffer5869",
  "remap5103",
  "remap5219",
  "remap5220",
  "remap5222",
  "remap5236",
  "remap5237",
  "remap5262",
  "remap5273",
  "remap5275",
  "remap5276",
  "remap5277",
  "remap5278",
  "remap5280",
  "remap5282",
  "remap5283",
  "remap5284",
  "remap5285",
  "remap5302",
  "remap5303",
  "remap5356",
  "remap5357",
  "remap5361",
  "remap5362",
  "remap6217",
  "remap6925",
  "remap6926",
  "remap7039",
  "remap7173",
  "remap7186",
  "remap7187",
  "remap7189",
  "remap7190",
  "remap7191",
  "remap7193",
  "remap7220",
  "remap7224",
  "remap7314",
  "remap7315",
  "remap7318",
  "remap7319",
  "remap7320",
  "remap7335",
  "remap7338",
  "remap7393",
  "remap7394",
  "remap7395",
  "remap7449",
  "remap7450",
  "remap7452",
  "remap7454",
  "remap7455",
  "remap7456",
  "remap7457",
  "remap7458",
  "remap7459",
  "remap7460",
  "remap7461",
  "remap7462",
  "remap7464",
  "remap7466",
  "remap7467",
  "remap7468",
  "remap7469",
  "remap7470",
  "remap7471",
  "remap7472",
  "remap7474",
  "remap7475",
  "remap7476",
  "remap7477",
  "remap7479",
  "remap7481",
  "remap7482",
  "remap7484",
  "remap7485",
  "remap7487",
  "remap7489",
  "remap7490",
  "remap7491",
  "remap7493",
  "remap7494",
  "remap7508",
  "remap7509",
  "remap7510",
  "remap7511",
  "remap7512",
  "remap7513",
  "remap7514",
  "remap7515",
  "remap7584",
  "remap7585",
  "remap7586",
  "remap7587",
  "remap7590",
  "remap7591",
  "remap7624",
  "remap7625",
  "remap7626",
  "remap7627",
  "remap7628",
  "remap7629",
  "remap7640",
  "remap7913",
  "remap8028",
  "remap8037",
  "remap8046",
  "remap8061",
  "remap8062",
  "remap8092",
  "remap8093",
  "remap8094",
  "remap8095",
  "remap8096",
  "remap8104",
  "remap8105",
  "remap8106",
  "remap8107",
  "remap8108",
  "remap8109",
  "remap8141",
  "remap8142",
  "remap8143",
  "remap9928",
  "remap9929",
  "remap9961",
  "remap9962",
  "remap9967",
  "remap9968",
  "remap9973",
  # cells resized and legalized by timing repair: 4
  "_44352_",
  "rebuffer2379",
  "rebuffer5623",
  "u_cmd_path.u_retry.restored[13]$_DFFE_PP_",
]
reason = "the ECO keeps the release's ports, pins, pin order, outline, placement and clock tree; the new flip-flops join the tree on leaf nets of the core clock, the removed gates drive nothing once the changed cones are rewired, and the moved cells were resized by timing repair and legalized"
