# ==============================================================================
# rxc_eco1.frozen.toml : what the ECO of rxc keeps
# ==============================================================================
# Written by flow/eco_frozen.py from the change list of run signoff-15
# (build/rxc_eco1/handoff/changes.txt).

[frozen]
start  = "build/rxc/flow/results/asap7/rxc/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The patched cones replace each engine's accept select and the next-state logic of first_id, result_first and result_valid, and of hrdata_q[8] to [10], so the 420 released cells that drove only those are removed. The 80 registers accept_hit_late and accept_id_late are added as sinks of the engines' gated clock trees, off the scan chains."
except = [
  "g_engine*.u_engine.accept_hit_late*",
  "g_engine*.u_engine.accept_id_late*",
  "_42898_",
  "_42900_",
  "_42902_",
  "_45757_",
  "_47727_",
  "_47728_",
  "_47729_",
  "_47730_",
  "_47732_",
  "_47733_",
  "_47734_",
  "_47735_",
  "_47736_",
  "_47737_",
  "_47738_",
  "_47739_",
  "_47740_",
  "_47741_",
  "_47742_",
  "_47743_",
  "_47744_",
  "_47745_",
  "_47746_",
  "_47747_",
  "_47748_",
  "_47749_",
  "_47750_",
  "_47751_",
  "_47752_",
  "_47753_",
  "_47754_",
  "_47755_",
  "_47756_",
  "_47757_",
  "_47758_",
  "_47759_",
  "_47760_",
  "_47761_",
  "_47762_",
  "_47763_",
  "_47764_",
  "_47765_",
  "_47769_",
  "_47770_",
  "_47771_",
  "_47772_",
  "_47774_",
  "_47775_",
  "_47776_",
  "_47777_",
  "_47778_",
  "_47779_",
  "_47780_",
  "_47781_",
  "_47782_",
  "_47783_",
  "_47784_",
  "_47785_",
  "_47786_",
  "_47787_",
  "_47788_",
  "_47789_",
  "_47790_",
  "_47791_",
  "_47792_",
  "_47793_",
  "_47794_",
  "_47795_",
  "_47796_",
  "_47797_",
  "_47798_",
  "_47799_",
  "_47800_",
  "_47801_",
  "_47802_",
  "_47803_",
  "_47804_",
  "_47805_",
  "_47806_",
  "_47807_",
  "_47811_",
  "_47812_",
  "_47813_",
  "_47814_",
  "_47816_",
  "_47817_",
  "_47818_",
  "_47819_",
  "_47820_",
  "_47821_",
  "_47822_",
  "_47823_",
  "_47824_",
  "_47825_",
  "_47826_",
  "_47827_",
  "_47828_",
  "_47829_",
  "_47830_",
  "_47831_",
  "_47832_",
  "_47833_",
  "_47834_",
  "_47835_",
  "_47836_",
  "_47837_",
  "_47838_",
  "_47839_",
  "_47840_",
  "_47841_",
  "_47842_",
  "_47843_",
  "_47844_",
  "_47845_",
  "_47846_",
  "_47847_",
  "_47848_",
  "_47849_",
  "_47853_",
  "_47854_",
  "_47855_",
  "_47856_",
  "_47857_",
  "_47858_",
  "_47859_",
  "_47860_",
  "_47861_",
  "_47862_",
  "_47863_",
  "_47864_",
  "_47865_",
  "_47866_",
  "_47867_",
  "_47868_",
  "_47869_",
  "_47870_",
  "_47871_",
  "_47872_",
  "_47873_",
  "_47874_",
  "_47875_",
  "_47876_",
  "_47877_",
  "_47878_",
  "_47879_",
  "_47880_",
  "_47881_",
  "_47882_",
  "_47883_",
  "_47884_",
  "_47885_",
  "_47886_",
  "_47887_",
  "_47888_",
  "_47889_",
  "_47890_",
  "_47894_",
  "_47895_",
  "_47896_",
  "_47897_",
  "_47899_",
  "_47900_",
  "_47901_",
  "_47902_",
  "_47903_",
  "_47904_",
  "_47905_",
  "_47906_",
  "_47907_",
  "_47908_",
  "_47909_",
  "_47910_",
  "_47911_",
  "_47912_",
  "_47913_",
  "_47914_",
  "_47915_",
  "_47916_",
  "_47917_",
  "_47918_",
  "_47919_",
  "_47920_",
  "_47921_",
  "_47922_",
  "_47923_",
  "_47924_",
  "_47925_",
  "_47926_",
  "_47927_",
  "_47928_",
  "_47929_",
  "_47930_",
  "_47931_",
  "_47932_",
  "_47936_",
  "_47937_",
  "_47938_",
  "_47939_",
  "_47941_",
  "_47942_",
  "_47943_",
  "_47944_",
  "_47945_",
  "_47946_",
  "_47947_",
  "_47948_",
  "_47949_",
  "_47950_",
  "_47951_",
  "_47952_",
  "_47953_",
  "_47954_",
  "_47955_",
  "_47956_",
  "_47957_",
  "_47958_",
  "_47959_",
  "_47960_",
  "_47961_",
  "_47962_",
  "_47963_",
  "_47964_",
  "_47965_",
  "_47966_",
  "_47967_",
  "_47968_",
  "_47969_",
  "_47970_",
  "_47971_",
  "_47972_",
  "_47973_",
  "_47974_",
  "_47978_",
  "_47979_",
  "_47980_",
  "_47981_",
  "_47983_",
  "_47984_",
  "_47985_",
  "_47986_",
  "_47988_",
  "_47989_",
  "_47990_",
  "_47992_",
  "_47993_",
  "_47994_",
  "_47996_",
  "_47997_",
  "_47998_",
  "_48000_",
  "_48001_",
  "_48002_",
  "_48003_",
  "_48004_",
  "_48005_",
  "_48006_",
  "_48007_",
  "_48008_",
  "_48009_",
  "_48010_",
  "_48011_",
  "_48012_",
  "_48013_",
  "_48014_",
  "_48016_",
  "_48021_",
  "_48022_",
  "_48024_",
  "_48026_",
  "_48027_",
  "_48028_",
  "_48029_",
  "_48031_",
  "_48033_",
  "_48034_",
  "_48035_",
  "_48037_",
  "_48038_",
  "_48039_",
  "_48040_",
  "_48041_",
  "_48042_",
  "_48043_",
  "_48045_",
  "_48046_",
  "_48047_",
  "_48048_",
  "_48049_",
  "_48051_",
  "_48052_",
  "_48053_",
  "_48054_",
  "_48055_",
  "_48056_",
  "_48057_",
  "_48059_",
  "_48933_",
  "_48934_",
  "_48935_",
  "_48936_",
  "_48937_",
  "_48938_",
  "_48939_",
  "_48940_",
  "_48941_",
  "_48943_",
  "_48944_",
  "_48945_",
  "_48946_",
  "_48947_",
  "_48948_",
  "_48949_",
  "_48950_",
  "_48951_",
  "_48953_",
  "_48954_",
  "_48955_",
  "_48956_",
  "_48957_",
  "_48958_",
  "_48959_",
  "_48960_",
  "_48961_",
  "_48963_",
  "_48964_",
  "_48965_",
  "_48966_",
  "_48967_",
  "_48968_",
  "_48969_",
  "_48970_",
  "_48971_",
  "_48973_",
  "_48974_",
  "_48975_",
  "_48976_",
  "_48977_",
  "_48978_",
  "_48979_",
  "_48980_",
  "_48981_",
  "_48983_",
  "_48984_",
  "_48985_",
  "_48986_",
  "_48987_",
  "_48988_",
  "_48989_",
  "_48990_",
  "_48991_",
  "_48993_",
  "_48994_",
  "_48995_",
  "_48996_",
  "_48997_",
  "_48998_",
  "_48999_",
  "_49000_",
  "_49001_",
  "_49003_",
  "_49004_",
  "_49005_",
  "_49006_",
  "_49007_",
  "_49008_",
  "_49009_",
  "_49010_",
  "_49011_",
  "_49012_",
  "_49013_",
  "_69445_",
  "_69447_",
  "_69449_",
  "_69451_",
  "_69453_",
  "_69455_",
  "_69457_",
  "rebuffer2947",
  "rebuffer2949",
  "rebuffer2951",
  "rebuffer2953",
  "rebuffer2955",
  "rebuffer2959",
  "rebuffer2969",
  "rebuffer2973",
  "rebuffer3097",
  "rebuffer3106",
  "rebuffer3136",
  "rebuffer3137",
  "rebuffer3148",
  "rebuffer3149",
  "rebuffer3150",
  "rebuffer3151",
  "rebuffer3152",
  "rebuffer3153",
  "rebuffer3154",
  "rebuffer3155",
  "rebuffer3610",
  "rebuffer3611",
  "rebuffer3612",
  "rebuffer3613",
  "rebuffer3614",
  "rebuffer3615",
  "rebuffer3616",
  "rebuffer3617",
  "rebuffer3618",
  "rebuffer3763",
  "rebuffer3766",
  "rebuffer3767",
  "rebuffer3770",
  "rebuffer3771",
  "rebuffer3976",
  "rebuffer4038",
  "rebuffer4039",
  "rebuffer4040",
  "rebuffer4041",
  "rebuffer5039",
  "rebuffer5613",
  "rebuffer5641",
  "rebuffer7789",
]
