include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]

# Release 1.3: the first-reject capture, made as an ECO (eco/first_reject) on the routed database of the
# base run. The design is the patched copy of the frozen RTL and bench that make writes.
design = "build/flow/first_reject/design.json"

[files]
synth = "build/flow/first_reject/synth/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/first_reject/6_final.odb"
gds = "build/flow/results/asap7/mrt/first_reject/6_final.gds"

[frozen]
start = "build/flow/results/asap7/mrt/eco/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the old read multiplexer of u_csr.u_core.reply_data that nothing else reads, and adds 68 registers and the clock gates built for them to the clock tree"
# The names come from the lists that the ECO writes into its results (change_cells_removed.txt and
# change_registers_added.txt), by eco/first_reject/frozen_except.py; the gates removed depend only on the
# start and the resynthesized netlist.
# begin of the exceptions written by eco/first_reject/frozen_except.py from the ECO's lists; do not edit
# 568 gates removed, 7 register names and the change's clock gates added
except = [
  "u_csr.u_core.error_clear*",
  "u_csr.u_core.error_handle*",
  "u_csr.u_core.error_reason*",
  "u_csr.u_core.error_tag*",
  "u_csr.u_core.error_valid*",
  "u_desc.checked_key*",
  "u_desc.compare_key*",
  "eco_reject_gate_*",
  "place8156",
  "_48172_",
  "_48171_",
  "_48170_",
  "_48169_",
  "_48168_",
  "_48167_",
  "_48166_",
  "_48165_",
  "_48163_",
  "_48162_",
  "_48161_",
  "_48160_",
  "_48159_",
  "_48158_",
  "_48157_",
  "_48155_",
  "_48154_",
  "_48153_",
  "_48152_",
  "_48151_",
  "_48150_",
  "_48147_",
  "_48146_",
  "_48145_",
  "_48144_",
  "_48143_",
  "_48142_",
  "_48141_",
  "place8182",
  "_47817_",
  "place8297",
  "_47816_",
  "_47803_",
  "_47802_",
  "_47798_",
  "_47797_",
  "_47794_",
  "_47790_",
  "_47789_",
  "_47786_",
  "_47785_",
  "_47783_",
  "_47782_",
  "_47781_",
  "_47778_",
  "place8183",
  "_47775_",
  "place8298",
  "_47774_",
  "_47773_",
  "_47772_",
  "_47771_",
  "_47770_",
  "_47767_",
  "_47766_",
  "_47765_",
  "_47764_",
  "_47761_",
  "_47760_",
  "_47756_",
  "_47755_",
  "_47754_",
  "_47753_",
  "_47752_",
  "_47751_",
  "_47750_",
  "_47749_",
  "_47748_",
  "_47747_",
  "place8184",
  "_47746_",
  "place8299",
  "_47745_",
  "_47744_",
  "_47743_",
  "_47742_",
  "_47741_",
  "_47738_",
  "_47737_",
  "_47736_",
  "_47734_",
  "_47731_",
  "_47730_",
  "_47722_",
  "_47721_",
  "_47720_",
  "_47716_",
  "_47715_",
  "_47713_",
  "_47708_",
  "place8185",
  "_47706_",
  "place8300",
  "_47705_",
  "_47704_",
  "_47703_",
  "_47702_",
  "_47701_",
  "_47698_",
  "_47697_",
  "_47696_",
  "_47695_",
  "_47692_",
  "place8186",
  "_47676_",
  "place8301",
  "_47675_",
  "_47674_",
  "_47673_",
  "_47672_",
  "_47671_",
  "_47668_",
  "_47667_",
  "_47666_",
  "_47665_",
  "_47661_",
  "_47660_",
  "_47652_",
  "_47644_",
  "_47643_",
  "_47633_",
  "place8302",
  "_47632_",
  "_47625_",
  "_47624_",
  "_47619_",
  "place8187",
  "_47608_",
  "place8303",
  "_47607_",
  "_47605_",
  "_47604_",
  "_47602_",
  "_47600_",
  "_47593_",
  "_47592_",
  "_47591_",
  "_47590_",
  "_47585_",
  "_47584_",
  "_47576_",
  "_47575_",
  "_47570_",
  "_47569_",
  "_47568_",
  "_47567_",
  "_47566_",
  "_47563_",
  "_47560_",
  "place8304",
  "_47559_",
  "_47552_",
  "_47551_",
  "_47550_",
  "_47549_",
  "_47548_",
  "_47547_",
  "_47546_",
  "_47530_",
  "place8305",
  "_47529_",
  "_47518_",
  "_47517_",
  "_47516_",
  "_47515_",
  "_47514_",
  "_47513_",
  "_47512_",
  "place8188",
  "_47487_",
  "place8306",
  "_47486_",
  "_47485_",
  "_47482_",
  "_47481_",
  "_47480_",
  "_47479_",
  "_47476_",
  "_47475_",
  "_47474_",
  "_47473_",
  "_47472_",
  "_47468_",
  "_47466_",
  "_47465_",
  "_47464_",
  "_47463_",
  "_47462_",
  "place8157",
  "_48139_",
  "_48138_",
  "_48137_",
  "_48136_",
  "_48134_",
  "_48133_",
  "_48132_",
  "_48130_",
  "_48129_",
  "_48128_",
  "_48127_",
  "_48126_",
  "_48125_",
  "_48124_",
  "_48123_",
  "_48122_",
  "_48121_",
  "_48120_",
  "_48119_",
  "_48118_",
  "_48117_",
  "_48114_",
  "_48113_",
  "_48112_",
  "_48111_",
  "_48110_",
  "_48109_",
  "_48108_",
  "place8189",
  "_47455_",
  "place8307",
  "_47454_",
  "_47453_",
  "_47450_",
  "_47449_",
  "_47448_",
  "_47447_",
  "_47444_",
  "_47443_",
  "_47442_",
  "_47441_",
  "_47440_",
  "_47431_",
  "_47423_",
  "_47422_",
  "place8190",
  "_47411_",
  "_47410_",
  "_47408_",
  "_47407_",
  "_47403_",
  "_47398_",
  "_47390_",
  "place8308",
  "_47389_",
  "_47388_",
  "_47384_",
  "_47383_",
  "_47382_",
  "_47381_",
  "_47375_",
  "_47374_",
  "_47372_",
  "place8191",
  "_47371_",
  "place8309",
  "_47370_",
  "_47369_",
  "_47366_",
  "_47365_",
  "_47364_",
  "_47363_",
  "_47360_",
  "_47359_",
  "_47358_",
  "_47357_",
  "_47356_",
  "_47348_",
  "_47340_",
  "_47339_",
  "_47337_",
  "_47336_",
  "_47335_",
  "_47332_",
  "place8192",
  "_47329_",
  "place8310",
  "_47328_",
  "_47327_",
  "_47324_",
  "_47323_",
  "_47322_",
  "_47321_",
  "_47318_",
  "_47316_",
  "_47315_",
  "_47313_",
  "_47312_",
  "_47304_",
  "_47303_",
  "_47302_",
  "_47300_",
  "_47297_",
  "_47296_",
  "_47294_",
  "_47293_",
  "_47292_",
  "_47288_",
  "place8193",
  "_47287_",
  "place8311",
  "_47286_",
  "_47285_",
  "_47279_",
  "_47272_",
  "_47271_",
  "_47263_",
  "_47255_",
  "_47254_",
  "place8194",
  "_47243_",
  "place8312",
  "_47242_",
  "_47241_",
  "_47235_",
  "_47229_",
  "_47228_",
  "_47219_",
  "_47215_",
  "_47214_",
  "_47211_",
  "_47210_",
  "place8195",
  "_47199_",
  "place8313",
  "_47198_",
  "_47197_",
  "_47191_",
  "_47185_",
  "_47184_",
  "_47176_",
  "_47168_",
  "_47167_",
  "place8196",
  "_47157_",
  "place8314",
  "_47156_",
  "_47155_",
  "_47149_",
  "_47143_",
  "_47142_",
  "_47134_",
  "_47125_",
  "_47124_",
  "place8197",
  "_47114_",
  "place8315",
  "_47113_",
  "_47112_",
  "_47106_",
  "_47100_",
  "_47099_",
  "_47090_",
  "_47081_",
  "_47080_",
  "place8198",
  "_47069_",
  "place8316",
  "_47068_",
  "_47067_",
  "_47061_",
  "_47055_",
  "_47041_",
  "_47040_",
  "place8454",
  "place8158",
  "_48106_",
  "_48105_",
  "_48104_",
  "_48103_",
  "_48100_",
  "_48096_",
  "_48095_",
  "_48093_",
  "_48092_",
  "_48091_",
  "_48088_",
  "_48086_",
  "_48085_",
  "_48082_",
  "_48081_",
  "_48080_",
  "_48079_",
  "place8379",
  "_48078_",
  "_48077_",
  "_48076_",
  "_48073_",
  "_48072_",
  "_48071_",
  "_48070_",
  "_48069_",
  "_48068_",
  "_48067_",
  "place8199",
  "_47025_",
  "place8317",
  "_47024_",
  "_47018_",
  "_47002_",
  "_46981_",
  "_46980_",
  "_46964_",
  "_46946_",
  "_46945_",
  "place8176",
  "_50310_",
  "place8294",
  "_50309_",
  "_50308_",
  "_50307_",
  "_50306_",
  "_50305_",
  "_50302_",
  "_50301_",
  "_50300_",
  "_50299_",
  "_50296_",
  "_50295_",
  "_50291_",
  "_50287_",
  "_50286_",
  "place8177",
  "_48065_",
  "_48064_",
  "_48063_",
  "_48062_",
  "_48061_",
  "_48060_",
  "_48057_",
  "_48056_",
  "_48053_",
  "_48052_",
  "_48051_",
  "_48050_",
  "_48049_",
  "_48048_",
  "_48047_",
  "_48046_",
  "_48045_",
  "_48044_",
  "_48043_",
  "_48040_",
  "_48039_",
  "_48038_",
  "_48035_",
  "_48034_",
  "_48033_",
  "_48032_",
  "_48030_",
  "place8178",
  "_48029_",
  "_48028_",
  "_48015_",
  "_48014_",
  "_48010_",
  "_48009_",
  "_48006_",
  "_48002_",
  "_48001_",
  "_47999_",
  "_47998_",
  "_47997_",
  "_47994_",
  "place8179",
  "_47993_",
  "_47992_",
  "_47979_",
  "_47978_",
  "_47974_",
  "_47973_",
  "_47970_",
  "_47966_",
  "_47965_",
  "_47962_",
  "_47960_",
  "_47959_",
  "_47958_",
  "_47955_",
  "place8180",
  "_47952_",
  "place8295",
  "_47951_",
  "_47938_",
  "_47937_",
  "_47933_",
  "_47931_",
  "_47930_",
  "_47928_",
  "_47927_",
  "_47925_",
  "_47924_",
  "_47922_",
  "_47921_",
  "place8296",
  "_47920_",
  "_47528_",
  "_47907_",
  "_47906_",
  "_47905_",
  "_47904_",
  "_47903_",
  "_47902_",
  "_47901_",
  "_47900_",
  "_47899_",
  "_47898_",
  "_47897_",
  "_47896_",
  "_47895_",
  "_47894_",
  "_47893_",
  "place8378",
  "_47891_",
  "_47890_",
  "_47889_",
  "_47888_",
  "_47885_",
  "_47881_",
  "_47880_",
  "_47878_",
  "_47877_",
  "_47876_",
  "_47873_",
  "_47872_",
  "_47871_",
  "_47870_",
  "_47867_",
  "_47865_",
  "_47864_",
  "_47861_",
  "_47860_",
  "_47859_",
  "_47858_",
  "_47855_",
  "place8181",
  "_47854_",
  "_47853_",
  "_47852_",
  "_47851_",
  "_47850_",
  "_47849_",
  "_47848_",
  "_47847_",
  "place9255",
  "place8455",
  "_47845_",
  "_47844_",
  "_47843_",
  "_47840_",
  "_47839_",
  "_47838_",
  "_47837_",
  "_47834_",
  "_47833_",
  "_47409_",
  "_46921_",
  "_46919_",
  "_46917_",
  "_47832_",
  "_47829_",
  "_47828_",
  "_47827_",
  "_47825_",
  "_47824_",
  "_47823_",
  "_47822_",
  "_47821_",
]
# end of the written exceptions

# The change adds 68 registers and their clock gates. Expected before the first run on the fixed database:
# 852 cells of the change, as in its trial on release 1.2, and up to 150 repair buffers. The first try on
# run 16 added 1,011 (Release 1.3 ECO record); the goal stands as written.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "hold_slack_ns"
min = 0.006
