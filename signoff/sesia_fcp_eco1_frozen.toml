# [frozen] table of the first ECO, written by eco/flow/frozen.py from the patch stage's
# lists (make eco1-frozen); do not edit by hand.
[frozen]
start = "$start_db"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # 3 registers that the patch adds: they join the clock tree
  "u_egress/drain_count[0]$_SDFFE_PP0P_",
  "u_egress/drain_count[1]$_SDFFE_PN0P_",
  "u_egress/drain_count[2]$_SDFFE_PN0P_",
  # 367 gates that the patch swept: they drive nothing once the new cones are in
  "_58831_",
  "_73178_",
  "_94006_",
  "_94016_",
  "_94027_",
  "_94037_",
  "_94043_",
  "_94052_",
  "_94062_",
  "_94070_",
  "_94074_",
  "_94080_",
  "_94094_",
  "_94103_",
  "_94108_",
  "_94115_",
  "_94123_",
  "_94129_",
  "_94137_",
  "_94142_",
  "_94147_",
  "_94150_",
  "_94157_",
  "_94162_",
  "_94166_",
  "_94170_",
  "_94174_",
  "_94178_",
  "_94183_",
  "_94187_",
  "_94192_",
  "_94201_",
  "_94927_",
  "_94934_",
  "_94954_",
  "_94960_",
  "_94966_",
  "_94971_",
  "_94976_",
  "_94982_",
  "_94985_",
  "_94988_",
  "_94991_",
  "_94999_",
  "_95004_",
  "_95008_",
  "_95012_",
  "_95016_",
  "_95020_",
  "_95024_",
  "_95029_",
  "_95032_",
  "_95039_",
  "_95049_",
  "_95053_",
  "_95059_",
  "_95063_",
  "_95067_",
  "_95071_",
  "_95074_",
  "_95307_",
  "_95310_",
  "_95313_",
  "_95316_",
  "_95319_",
  "_95322_",
  "_95325_",
  "_95329_",
  "_95332_",
  "_95335_",
  "_95338_",
  "_95341_",
  "_95344_",
  "_95348_",
  "_95351_",
  "_95353_",
  "_95356_",
  "_95361_",
  "_95364_",
  "_95367_",
  "_95371_",
  "_95374_",
  "_95377_",
  "_95381_",
  "_95384_",
  "_95387_",
  "_95390_",
  "_95396_",
  "_95398_",
  "_95401_",
  "_95405_",
  "_95409_",
  "_95413_",
  "_95417_",
  "_95421_",
  "_95424_",
  "_95427_",
  "_95432_",
  "_95436_",
  "_95441_",
  "_95445_",
  "_95448_",
  "_95455_",
  "_95459_",
  "_96940_",
  "_98611_",
  "_98617_",
  "_98623_",
  "_98629_",
  "_98637_",
  "_98643_",
  "_98650_",
  "_98656_",
  "_98664_",
  "_98670_",
  "_98677_",
  "_98683_",
  "_98689_",
  "_98696_",
  "_98704_",
  "_58830_",
  "place4577",
  "_94040_",
  "_94091_",
  "_94101_",
  "_94106_",
  "_94120_",
  "_94122_",
  "_94127_",
  "_94135_",
  "_94136_",
  "_94140_",
  "_94141_",
  "_94145_",
  "_94148_",
  "_94155_",
  "_94160_",
  "_94161_",
  "_94164_",
  "_94168_",
  "_94172_",
  "_94173_",
  "_94176_",
  "_94181_",
  "_94182_",
  "_94185_",
  "_94190_",
  "_94199_",
  "_94200_",
  "_94922_",
  "_94926_",
  "_94931_",
  "_94933_",
  "_94951_",
  "_94953_",
  "_94957_",
  "_94959_",
  "_94964_",
  "_94965_",
  "_94968_",
  "_94970_",
  "_94974_",
  "_94975_",
  "_94979_",
  "_94980_",
  "_94983_",
  "_94984_",
  "_94986_",
  "_94987_",
  "_94989_",
  "_94990_",
  "_94997_",
  "_94998_",
  "_95001_",
  "_95002_",
  "_95006_",
  "_95007_",
  "_95010_",
  "_95011_",
  "_95014_",
  "_95015_",
  "_95018_",
  "_95019_",
  "_95022_",
  "_95023_",
  "_95036_",
  "_95046_",
  "_95048_",
  "_95305_",
  "_95308_",
  "_95311_",
  "_95312_",
  "_95314_",
  "_95317_",
  "_95318_",
  "_95320_",
  "_95323_",
  "_95327_",
  "_95330_",
  "_95333_",
  "_95334_",
  "_95336_",
  "_95337_",
  "_95339_",
  "_95340_",
  "_95346_",
  "_95349_",
  "_95358_",
  "_95393_",
  "_95395_",
  "_95403_",
  "_95404_",
  "_95407_",
  "_95408_",
  "_95411_",
  "_95412_",
  "_95415_",
  "_95416_",
  "_95418_",
  "_95419_",
  "_95422_",
  "_95423_",
  "_95425_",
  "_95426_",
  "_95430_",
  "_95431_",
  "_95434_",
  "_95435_",
  "_95438_",
  "_95440_",
  "_95442_",
  "_95444_",
  "_95446_",
  "_95447_",
  "_95452_",
  "_95454_",
  "_95457_",
  "_95458_",
  "place4640",
  "place4641",
  "place4644",
  "_96936_",
  "_96938_",
  "_96939_",
  "_98609_",
  "_98615_",
  "_98616_",
  "_98621_",
  "_98627_",
  "_98628_",
  "_98635_",
  "_98648_",
  "_98662_",
  "_98675_",
  "_98676_",
  "_98681_",
  "_98682_",
  "_98687_",
  "_98688_",
  "_98694_",
  "_98695_",
  "_98701_",
  "_98703_",
  "_58829_",
  "place7607",
  "place5025",
  "_94921_",
  "_94923_",
  "_94925_",
  "_94928_",
  "_94930_",
  "_94932_",
  "_94958_",
  "_94963_",
  "_94967_",
  "_94969_",
  "_94973_",
  "_94977_",
  "_95000_",
  "_95005_",
  "_95009_",
  "_95013_",
  "_95045_",
  "_95047_",
  "_95392_",
  "_95406_",
  "_95410_",
  "_95414_",
  "_95428_",
  "_95429_",
  "_95433_",
  "_95437_",
  "_95439_",
  "_95443_",
  "_95451_",
  "_95453_",
  "_95456_",
  "_96888_",
  "_96900_",
  "_96924_",
  "_96935_",
  "_98702_",
  "_58827_",
  "_58828_",
  "_73176_",
  "_96864_",
  "_96868_",
  "_96872_",
  "_96887_",
  "_96899_",
  "_96905_",
  "_96914_",
  "_96923_",
  "_96934_",
  "_96860_",
  "_96863_",
  "_96866_",
  "_96867_",
  "_96871_",
  "_96874_",
  "_96882_",
  "_96886_",
  "_96892_",
  "_96898_",
  "_96901_",
  "_96904_",
  "_96907_",
  "_96910_",
  "_96913_",
  "_96916_",
  "_96922_",
  "_96933_",
  "_96859_",
  "_96870_",
  "_96873_",
  "_96877_",
  "_96881_",
  "_96884_",
  "_96885_",
  "_96890_",
  "_96891_",
  "_96894_",
  "_96895_",
  "_96896_",
  "_96897_",
  "_96903_",
  "_96906_",
  "_96909_",
  "_96912_",
  "_96915_",
  "_96918_",
  "_96921_",
  "_96932_",
  "_96857_",
  "_96858_",
  "_96865_",
  "_96878_",
  "_96879_",
  "_96883_",
  "_96889_",
  "_96893_",
  "_96902_",
  "_96908_",
  "_96911_",
  "_96917_",
  "_96920_",
  "_96919_",
]
reason = "release 1.1's final database is the start; the first ECO adds the three drain_count registers of the egress (clock tree: new sinks on clknet_leaf_121_clock_trunk_regs) and sweeps the gates that drive nothing once the changed registers' new cones are in (placement: removed cells)"
