# ==============================================================================
# rxc_1000_eco1.frozen.toml : what the ECO of rxc_1000 keeps
# ==============================================================================
# Written by flow/eco_frozen.py from the change list of run signoff-15
# (build/rxc_1000_eco1/handoff/changes.txt).

[frozen]
start  = "build/rxc_1000/flow/results/asap7/rxc/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The patched cones replace each engine's accept select and the next-state logic of first_id, result_first and result_valid, and of hrdata_q[8] to [10], so the 608 released cells that drove only those are removed. The 80 registers accept_hit_late and accept_id_late are added as sinks of the engines' gated clock trees, off the scan chains."
except = [
  "g_engine*.u_engine.accept_hit_late*",
  "g_engine*.u_engine.accept_id_late*",
  "_42491_",
  "_42493_",
  "_42495_",
  "_47284_",
  "_47285_",
  "_47286_",
  "_47287_",
  "_47288_",
  "_47289_",
  "_47290_",
  "_47291_",
  "_47292_",
  "_47293_",
  "_47294_",
  "_47295_",
  "_47296_",
  "_47297_",
  "_47298_",
  "_47299_",
  "_47300_",
  "_47301_",
  "_47302_",
  "_47303_",
  "_47304_",
  "_47305_",
  "_47306_",
  "_47307_",
  "_47308_",
  "_47309_",
  "_47310_",
  "_47311_",
  "_47312_",
  "_47313_",
  "_47314_",
  "_47315_",
  "_47316_",
  "_47317_",
  "_47318_",
  "_47319_",
  "_47320_",
  "_47321_",
  "_47325_",
  "_47326_",
  "_47327_",
  "_47328_",
  "_47330_",
  "_47331_",
  "_47332_",
  "_47333_",
  "_47334_",
  "_47335_",
  "_47336_",
  "_47337_",
  "_47338_",
  "_47339_",
  "_47340_",
  "_47341_",
  "_47342_",
  "_47343_",
  "_47344_",
  "_47345_",
  "_47346_",
  "_47347_",
  "_47348_",
  "_47349_",
  "_47350_",
  "_47351_",
  "_47352_",
  "_47353_",
  "_47354_",
  "_47355_",
  "_47356_",
  "_47357_",
  "_47358_",
  "_47359_",
  "_47360_",
  "_47361_",
  "_47362_",
  "_47363_",
  "_47367_",
  "_47368_",
  "_47369_",
  "_47370_",
  "_47371_",
  "_47372_",
  "_47373_",
  "_47374_",
  "_47375_",
  "_47376_",
  "_47377_",
  "_47378_",
  "_47379_",
  "_47380_",
  "_47381_",
  "_47382_",
  "_47383_",
  "_47384_",
  "_47385_",
  "_47386_",
  "_47387_",
  "_47388_",
  "_47389_",
  "_47390_",
  "_47391_",
  "_47392_",
  "_47393_",
  "_47394_",
  "_47395_",
  "_47396_",
  "_47397_",
  "_47398_",
  "_47399_",
  "_47400_",
  "_47401_",
  "_47402_",
  "_47403_",
  "_47404_",
  "_47408_",
  "_47409_",
  "_47410_",
  "_47411_",
  "_47413_",
  "_47414_",
  "_47415_",
  "_47416_",
  "_47417_",
  "_47418_",
  "_47419_",
  "_47420_",
  "_47421_",
  "_47422_",
  "_47423_",
  "_47424_",
  "_47425_",
  "_47426_",
  "_47427_",
  "_47428_",
  "_47429_",
  "_47430_",
  "_47431_",
  "_47432_",
  "_47433_",
  "_47434_",
  "_47435_",
  "_47436_",
  "_47437_",
  "_47438_",
  "_47439_",
  "_47440_",
  "_47441_",
  "_47442_",
  "_47443_",
  "_47444_",
  "_47445_",
  "_47446_",
  "_47450_",
  "_47451_",
  "_47452_",
  "_47453_",
  "_47455_",
  "_47456_",
  "_47457_",
  "_47458_",
  "_47460_",
  "_47461_",
  "_47462_",
  "_47464_",
  "_47465_",
  "_47466_",
  "_47467_",
  "_47468_",
  "_47469_",
  "_47470_",
  "_47471_",
  "_47472_",
  "_47473_",
  "_47474_",
  "_47475_",
  "_47476_",
  "_47477_",
  "_47478_",
  "_47479_",
  "_47480_",
  "_47481_",
  "_47482_",
  "_47483_",
  "_47484_",
  "_47485_",
  "_47486_",
  "_47488_",
  "_47492_",
  "_47493_",
  "_47494_",
  "_47495_",
  "_47496_",
  "_47497_",
  "_47498_",
  "_47499_",
  "_47501_",
  "_47502_",
  "_47503_",
  "_47504_",
  "_47505_",
  "_47506_",
  "_47507_",
  "_47508_",
  "_47509_",
  "_47510_",
  "_47511_",
  "_47512_",
  "_47513_",
  "_47514_",
  "_47515_",
  "_47516_",
  "_47517_",
  "_47518_",
  "_47519_",
  "_47520_",
  "_47521_",
  "_47522_",
  "_47523_",
  "_47524_",
  "_47525_",
  "_47526_",
  "_47527_",
  "_47528_",
  "_47529_",
  "_47533_",
  "_47534_",
  "_47535_",
  "_47536_",
  "_47538_",
  "_47539_",
  "_47540_",
  "_47541_",
  "_47542_",
  "_47543_",
  "_47544_",
  "_47545_",
  "_47546_",
  "_47547_",
  "_47548_",
  "_47549_",
  "_47551_",
  "_47552_",
  "_47553_",
  "_47555_",
  "_47556_",
  "_47557_",
  "_47558_",
  "_47559_",
  "_47560_",
  "_47561_",
  "_47562_",
  "_47563_",
  "_47564_",
  "_47565_",
  "_47566_",
  "_47567_",
  "_47568_",
  "_47569_",
  "_47570_",
  "_47571_",
  "_47576_",
  "_47577_",
  "_47578_",
  "_47579_",
  "_47581_",
  "_47582_",
  "_47583_",
  "_47584_",
  "_47585_",
  "_47588_",
  "_47589_",
  "_47590_",
  "_47592_",
  "_47593_",
  "_47594_",
  "_47595_",
  "_47596_",
  "_47601_",
  "_47602_",
  "_47603_",
  "_47604_",
  "_47607_",
  "_47608_",
  "_47611_",
  "_47612_",
  "_48464_",
  "_48465_",
  "_48466_",
  "_48467_",
  "_48468_",
  "_48469_",
  "_48470_",
  "_48471_",
  "_48472_",
  "_48474_",
  "_48475_",
  "_48476_",
  "_48477_",
  "_48478_",
  "_48479_",
  "_48480_",
  "_48481_",
  "_48482_",
  "_48484_",
  "_48485_",
  "_48486_",
  "_48487_",
  "_48488_",
  "_48489_",
  "_48490_",
  "_48491_",
  "_48492_",
  "_48494_",
  "_48495_",
  "_48496_",
  "_48497_",
  "_48498_",
  "_48499_",
  "_48500_",
  "_48501_",
  "_48502_",
  "_48504_",
  "_48505_",
  "_48506_",
  "_48507_",
  "_48508_",
  "_48509_",
  "_48510_",
  "_48511_",
  "_48512_",
  "_48514_",
  "_48515_",
  "_48516_",
  "_48517_",
  "_48518_",
  "_48519_",
  "_48520_",
  "_48521_",
  "_48522_",
  "_48523_",
  "_48525_",
  "_48526_",
  "_48527_",
  "_48528_",
  "_48529_",
  "_48530_",
  "_48531_",
  "_48532_",
  "_48533_",
  "_48536_",
  "_48537_",
  "_48538_",
  "_48539_",
  "_48540_",
  "_48541_",
  "_48542_",
  "_48543_",
  "_48544_",
  "_48545_",
  "_48546_",
  "_51486_",
  "_68503_",
  "_68505_",
  "_68506_",
  "_68508_",
  "_68510_",
  "_68512_",
  "_68514_",
  "hold10005",
  "hold10016",
  "hold10019",
  "hold10022",
  "hold10030",
  "hold10038",
  "hold10046",
  "hold10048",
  "hold10065",
  "hold10496",
  "hold10498",
  "hold10500",
  "hold10515",
  "hold10518",
  "hold10523",
  "hold10525",
  "hold10526",
  "hold10527",
  "hold10539",
  "hold10545",
  "hold10547",
  "hold20458",
  "hold20597",
  "hold20623",
  "hold20627",
  "hold20638",
  "hold20656",
  "hold20677",
  "hold20679",
  "hold20681",
  "hold20686",
  "hold20696",
  "hold20720",
  "hold20724",
  "hold20728",
  "hold20733",
  "hold20761",
  "hold20776",
  "hold21086",
  "hold21087",
  "hold21154",
  "hold21155",
  "hold21166",
  "hold21167",
  "hold21192",
  "hold21193",
  "hold21198",
  "hold21199",
  "hold21200",
  "hold21201",
  "hold21269",
  "hold21270",
  "hold21291",
  "hold21292",
  "hold21295",
  "hold21296",
  "hold21299",
  "hold21300",
  "hold21307",
  "hold21308",
  "hold21327",
  "hold21328",
  "hold21345",
  "hold21346",
  "hold21367",
  "hold21368",
  "hold21397",
  "hold21398",
  "hold21416",
  "hold21417",
  "hold21459",
  "hold21460",
  "hold21485",
  "hold21486",
  "hold21548",
  "hold21549",
  "hold21670",
  "hold21671",
  "hold21686",
  "hold21687",
  "hold21692",
  "hold21693",
  "hold21722",
  "hold21723",
  "hold9422",
  "hold9423",
  "hold9454",
  "hold9455",
  "hold9505",
  "hold9506",
  "hold9559",
  "hold9560",
  "hold9643",
  "hold9644",
  "hold9799",
  "hold9800",
  "hold9846",
  "hold9865",
  "hold9872",
  "hold9874",
  "hold9875",
  "hold9892",
  "hold9899",
  "hold9929",
  "load_slew7715",
  "rebuffer19816",
  "rebuffer19817",
  "rebuffer19887",
  "rebuffer19888",
  "rebuffer19890",
  "rebuffer19891",
  "rebuffer19971",
  "rebuffer19972",
  "rebuffer19973",
  "rebuffer19975",
  "rebuffer2894",
  "rebuffer2895",
  "rebuffer2906",
  "rebuffer2910",
  "rebuffer3146",
  "rebuffer3149",
  "rebuffer3150",
  "rebuffer3151",
  "rebuffer3152",
  "rebuffer3153",
  "rebuffer3154",
  "rebuffer3184",
  "rebuffer3187",
  "rebuffer3188",
  "rebuffer3189",
  "rebuffer3200",
  "rebuffer3204",
  "rebuffer3205",
  "rebuffer3206",
  "rebuffer3207",
  "rebuffer3208",
  "rebuffer3215",
  "rebuffer3227",
  "rebuffer3235",
  "rebuffer4054",
  "rebuffer4055",
  "rebuffer4056",
  "rebuffer4057",
  "rebuffer4059",
  "rebuffer4060",
  "rebuffer4061",
  "rebuffer4063",
  "rebuffer4076",
  "rebuffer4156",
  "rebuffer4157",
  "rebuffer4159",
  "rebuffer4163",
  "rebuffer4164",
  "rebuffer4172",
  "rebuffer4176",
  "rebuffer4179",
  "rebuffer4183",
  "rebuffer4535",
  "rebuffer4541",
  "rebuffer4542",
  "rebuffer4546",
  "rebuffer4547",
  "rebuffer4548",
  "rebuffer4550",
  "rebuffer4551",
  "rebuffer4554",
  "rebuffer4557",
  "rebuffer4558",
  "rebuffer4563",
  "rebuffer5741",
  "rebuffer5881",
  "rebuffer5886",
  "rebuffer5887",
  "rebuffer5888",
  "rebuffer5889",
  "rebuffer5890",
  "rebuffer5891",
  "rebuffer5892",
  "rebuffer5893",
  "rebuffer5894",
  "rebuffer5895",
  "rebuffer6209",
  "rebuffer6210",
  "rebuffer6252",
  "rebuffer6306",
  "rebuffer641",
  "rebuffer6475",
  "rebuffer6476",
  "rebuffer6596",
  "rebuffer6597",
  "rebuffer6598",
  "rebuffer6599",
  "rebuffer6600",
  "rebuffer6601",
  "rebuffer7072",
  "rebuffer7073",
  "rebuffer7474",
  "rebuffer7591",
  "rebuffer7592",
  "rebuffer8055",
  "rebuffer8056",
  "rebuffer8277",
  "rebuffer8278",
  "rebuffer8280",
  "rebuffer8281",
  "rebuffer8282",
  "rebuffer8283",
  "rebuffer8284",
  "rebuffer8288",
  "rebuffer8289",
  "rebuffer8301",
  "rebuffer8303",
  "rebuffer8304",
  "rebuffer8305",
  "rebuffer8306",
  "rebuffer8308",
  "rebuffer8309",
  "rebuffer8310",
  "rebuffer8311",
  "rebuffer8312",
  "rebuffer8313",
  "rebuffer8316",
  "rebuffer8319",
  "rebuffer8320",
  "rebuffer8424",
  "remap19976",
  "remap19977",
  "remap19978",
  "remap8366",
  "remap8367",
  "remap8368",
  "remap8369",
  "remap8370",
  "remap8371",
  "remap8372",
  "remap8374",
  "remap8375",
]
